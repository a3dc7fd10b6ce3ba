Inlet-RA integration
====================

Inlet-RA is the redundancy analyzer of one device-under-test site, hardened as a flat block on sky130 (sky130_fd_sc_hd)
with eight sky130_sram_2kbyte_1rw1r_32x512_8 macros inside it. The ASIC carries four of them, one for each site, and all
four instances use the same views. You place the block as a hard macro, feed its met5 straps from the chip grid at both
ends and time it from its Liberty models. The ports and registers are specified in the interface description, and the
function, floorplan and clocking in the specification.

The sizes, places and clock figures on this page were measured in run route_tenth, a clean checkout of commit e2c5748,
on its floorplan, power grid, placement and clock tree databases. Pins, macros, the grid and the placement blockages are
set at the floorplan, and they read the same from the placement and clock tree databases of that run. The run's clock
tree stage ended with setup short by 1.303 ns at ss (placement parasitics), and its global route had not finished when
these figures were taken. At this outline there is therefore no global or detailed route, no extracted parasitics, no
view, no sign-off run and no IR drop or idle power figure, and the block is not signed off. Each section below says
what is missing.

Two later changes move some of these figures, and this page is measured again on the next full run. The met4 grid now
has 9 strap pairs on a 345.69 um pitch in place of 21 on 138.18 um (commit 6966e79). The search engine gained registers
(commit b5133ef), so the netlist entering placement has 33,331 cells and 316,695 um2, and the die derived from it is
2,927.02 by 1,951.35 um (5,711,640 um2) at 45.84% starting utilization, with the feed points in
``signoff/inlet_ra.power.toml`` written again for it (floorplan and power grid stages at commit 4f38970).

Outline and pins
----------------

The die is 2,924.70 by 1,949.80 um (5,702,580 um2, 3:2). The core runs from (5.06, 8.16) to (2,919.62, 1,939.36) um,
which is 2,914.56 by 1,931.20 um, and starting utilization is 45.99% of instance area with the SRAMs included (run
route_tenth, floorplan log and database). The specification's Floorplan section derives these sizes.

The signal pins sit on the die edge. West and east pins are met3 rectangles of 0.80 by 0.30 um, and north and south pins
are met2 rectangles of 0.14 by 0.485 um. The table gives the span of the pin centres along each edge, measured from the
die's lower left corner (run route_tenth, floorplan database).

===== ===== ========================================================================= ======================
Edge  Layer Ports                                                                     Span (um)
===== ===== ========================================================================= ======================
West  met3  ``flt_valid``, ``flt_ready``, ``flt_data[31:0]``                          y 952.34 to 997.22
East  met3  ``rep_valid``, ``rep_ready``, ``rep_data[31:0]``                          y 952.34 to 997.22
North met2  ``clk_apb`` (x 1,450.15), ``rst_apb_n`` and the ``apb_*`` ports           x 1,437.27 to 1,542.15
South met2  ``clk_core`` (x 1,463.03), ``rst_core_n``, ``scan_en``, ``test_mode``     x 1,461.19 to 1,463.95
South met2  ``scan_out[7:0]``                                                         x 1,382.99 to 1,389.43
South met2  ``scan_in[7:0]``                                                          x 1,390.35 to 1,396.79
===== ===== ========================================================================= ======================

The intake and repair buses enter the block at the centre height of its mid channel, and APB, clocks, resets and scan
enter its spine from the north and the south. You should bring each bus to the block at that place. Inside the block
signals use met1 to met4, and the grid uses met4 and met5.

Macro placement
---------------

The eight SRAMs are turned 90 degrees, so each stands 683.10 um tall and 416.54 um wide, and they stand in four columns
of two. The south row spans y 28.40 to 711.50 um and the north row y 1,235.90 to 1,919.00 um. The mid channel between
them is 524.40 um tall and runs the full core width. The table gives each macro's lower left corner and the long edge
that its read data and its write data face (run route_tenth, floorplan log and database).

================================= ==================== ================== =========== =================== ===== =====
Instance                          Array and bank       Place              Orientation Lower left (um)     Read  Write
================================= ==================== ================== =========== =================== ===== =====
``u_entry_store.u_bank0.u_macro`` Entry store, bank 0  West outer, north  R270        179.86, 1,235.90    East  West
``u_entry_store.u_bank1.u_macro`` Entry store, bank 1  West outer, south  MXR90       179.86, 28.40       East  West
``u_row_table.u_bank0.u_macro``   Row table, bank 0    West inner, north  R270        946.22, 1,235.90    East  West
``u_col_table.u_bank0.u_macro``   Column table, bank 0 West inner, south  MXR90       946.22, 28.40       East  West
``u_row_table.u_bank1.u_macro``   Row table, bank 1    East inner, north  MYR90       1,561.70, 1,235.90  West  East
``u_col_table.u_bank1.u_macro``   Column table, bank 1 East inner, south  R90         1,561.70, 28.40     West  East
``u_link_store.u_bank0.u_macro``  Link store, bank 0   East outer, north  MYR90       2,328.06, 1,235.90  West  East
``u_link_store.u_bank1.u_macro``  Link store, bank 1   East outer, south  R90         2,328.06, 28.40     West  East
================================= ==================== ================== =========== =================== ===== =====

Each macro turns its read address and read clock toward the mid channel, and its write address, write clock and port
controls toward the core edge at its other short edge. The write data and mask face the long edge opposite the read
data.

The places follow the data flow. The row and column tables sit in the inner columns with their read ports facing each
other across a spine of 198.94 um, because the one-cycle table loop and the half-cycle read path run from the banks on
both sides to the decide register between them. The spine is as narrow as the placement and global route trials allowed.
The entry and link stores are read only by the list walks and the matrix load, so they take the outer columns, with
their read ports toward the channel beside the tables, on the side nearer the logic. The read addresses come from the
lookup in the mid channel, which is why each macro's read address end faces it.

Each macro has a halo of 20 um on all sides. The floorplan cuts the rows there, and the grid keeps its core straps out
of it. Beside each macro long edge, beyond the halo, a strip of powered rows holds the buffers that the read data pins
need within 200 um, and the repeaters and antenna diodes of the write data and mask nets, which run 1.6 to 2.4 mm from the
logic. In the macro rows the rows stand at these places (run route_tenth, floorplan database):

======================= =================================================================================
Rows, x (um)            Purpose
======================= =================================================================================
5.06 to 159.62          Strip on the write side of the entry store
616.40 to 925.98        Two strips, on the read side of the entry store and the write side of table bank 0
1,382.76 to 1,541.46    Spine, with a 20 um strip on each side for the table read pins
1,998.24 to 2,307.82    Two strips, on the write side of table bank 1 and the read side of the link store
2,764.60 to 2,919.62    Strip on the write side of the link store
======================= =================================================================================

Soft placement blockages cover the macro rows (y 8.16 to 711.50 um and 1,235.90 to 1,939.36 um) from x 5.06 to 946.22 um
and from 1,978.24 to 2,919.62 um, and the two 20 um strips inside the spine (x 1,382.76 to 1,402.76 um and 1,521.70 to
1,541.70 um). Global placement leaves them empty, and legalization still places the pin buffers, repeaters and diodes
there. In the placement of run route_tenth they also hold, besides taps and buffers, 70 tie cells and 6 inverters on
SRAM inputs and 19 small logic cells wired to SRAM pins directly or through buffers (the floorplan check counts these as pin cells). The mid channel and the centre of the spine are open to
logic, so the logic forms a cross. The macros are placed FIRM, and none of these keep-outs is seen at the block
boundary.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS`` at 1.8 V. The SRAM pins ``vccd1`` and ``vssd1`` and the standard
cells' ``VPWR`` and ``VGND`` are joined to them inside the block. The grid was measured on the power grid database of run
route_tenth.

===== ================================================================================================================
Layer Straps
===== ================================================================================================================
met1  Rails 0.48 um wide on each standard-cell row
met4  21 pairs of ``VSS`` and ``VDD``, 1.6 um wide and 1.8 um apart, on a 138.18 um pitch from x 77.91 um. Nine pairs
      run the full core height (one in each outer strip, three in each channel beside an inner column and one in the
      centre of the spine). The other 12 cross only the mid channel and stop 20 um short of the macro rows
met5  146 straps 1.6 um wide across the full die width, 73 of ``VDD`` and 73 of ``VSS``. 138 of them alternate between
      the nets on a 13.6 um pitch. The other eight lie on the SRAMs' met4 supply bars in pairs 3.4 um apart, centred at
      y 30.63 and 34.03, 705.87 and 709.27, 1,238.13 and 1,241.53, and 1,913.37 and 1,916.77 um
===== ================================================================================================================

You must feed each met5 strap at both of its ends, on the west and the east edge of the block. The static IR analysis
takes those 292 points (146 on ``VDD`` and 146 on ``VSS``, at x 0.80 and 2,923.90 um) as its only sources, with each SRAM
taken as 6 mW, and the specification's limit is 3% of the supply on each rail. The points are listed in
``signoff/inlet_ra.power.toml``, which is identical to the file that the grid stage of run route_tenth wrote. No IR drop
has been analysed at this outline. The drop in your grid up to the feed points adds to the block's, so your share of the
3% is what the block's figure leaves, and it is not known until that figure exists.

Clocks
------

========== ============== ============== ======================= ============================================
Port       Functional     Scan shift     Pin                     Reaches
========== ============== ============== ======================= ============================================
clk_core   12.5 ns        40 ns          South, x 1,463.03 um    The SRAMs, the core registers, chains 0 to 6
clk_apb    25 ns          40 ns          North, x 1,450.15 um    The APB registers and chain 7
========== ============== ============== ======================= ============================================

The two clocks are asynchronous. Each has a tree inside the block that starts at its port. The Liberty models carry
the tree's insertion delay as the minimum and maximum clock tree arcs of each clock pin, so your tree can balance
against them. The clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells, held open during scan shift by ``scan_en``.

The figures below are the clock tree stage's, read from the clock tree database of run route_tenth in a separate
session, with placement parasitics and the functional constraints. No routed or signed-off clock figure exists at this
outline. The latency table leaves out the 5% on-chip variation derates, as the models do. It gives the rising-edge
latency from the port, in ns, to the 4,983 registers of ``clk_core`` and the 164 of ``clk_apb``, to the 16 SRAM clock
pins, and to the port registers (91 and 41).

========== ====== ======================== ================= =================
Clock      Corner Registers (min, median,  SRAM clock pins   Port registers
                  max)
========== ====== ======================== ================= =================
clk_core   ss     4.172, 5.169, 5.951      5.554 to 6.104    4.866 to 5.359
clk_core   ff     1.570, 1.938, 2.249      2.075 to 2.277    1.799 to 2.017
clk_apb    ss     1.536, 2.219, 2.412      .                 1.929 to 2.412
clk_apb    ff     0.620, 0.861, 0.872      .                 0.706 to 0.872
========== ====== ======================== ================= =================

With the block's derates at ss, the core port registers lie from 0.257 ns before to 0.261 ns after the mean register
arrival (5.366 ns), and the APB port registers from 0.240 ns before to 0.266 ns after theirs (2.266 ns). The
specification holds port skew to 0.5 ns on ``clk_core`` and 0.75 ns on ``clk_apb``. The stage log printed a median
register latency of 5.374 ns on ``clk_core``, before the stage's last legalization. Read back from the database with the
same derates, the median is 5.427 ns and the port registers lie 0.318 ns before to 0.200 ns after it. The difference has
not been traced, and this page gives the read-back figures.

The specification lets an SRAM clock pin lead the registers that capture its read data by no more than 0.30 ns at any
corner. The table gives each read clock (``clk1``) against the latest of those registers, with the block's derates, in
ns. A positive lead means that the SRAM is clocked first.

================================= =========== ============ ========= =========== ============ =========
Macro                             Read clock, Latest       Lead, ss  Read clock, Latest       Lead, ff
                                  ss          capture, ss            ff          capture, ff
================================= =========== ============ ========= =========== ============ =========
``u_row_table.u_bank0.u_macro``   6.382       6.150        -0.232    2.128       2.125        -0.004
``u_row_table.u_bank1.u_macro``   6.401       6.150        -0.251    2.134       2.125        -0.010
``u_col_table.u_bank0.u_macro``   6.384       6.150        -0.234    2.145       2.125        -0.020
``u_col_table.u_bank1.u_macro``   6.388       6.150        -0.238    2.146       2.125        -0.022
``u_entry_store.u_bank0.u_macro`` 5.878       5.957        +0.079    1.999       2.033        +0.034
``u_entry_store.u_bank1.u_macro`` 5.860       5.957        +0.097    1.983       2.033        +0.050
``u_link_store.u_bank0.u_macro``  5.834       6.014        +0.180    1.976       2.054        +0.078
``u_link_store.u_bank1.u_macro``  5.858       6.014        +0.156    1.971       2.054        +0.083
================================= =========== ============ ========= =========== ============ =========

The largest lead is 0.180 ns (link store, bank 0, at ss), within the limit. The read clocks of all four table banks
arrive 0.232 to 0.251 ns after their latest capture register at ss, and the half-cycle read path pays for that lag.

Resets
------

Each reset is asserted asynchronously, at any time, and released through a two-flop synchronizer on its clock. You can
release it with no relation to its clock, because the synchronizer takes it in. The constraints bound the path from the
pin to the synchronizer to one core period. No port accepts a transfer while the logic behind it is in reset. The table
states what a reset of one domain alone does, as the interface description specifies it.

============== ================================== ==================================== ==================================
Reset          While asserted                     After release                        Other domain
============== ================================== ==================================== ==================================
``rst_core_n`` ``flt_ready`` and ``rep_valid``    The core sweeps its tables for 1,024 The APB side keeps running and
               are low. The region in progress    cycles with ``flt_ready`` low. With  ``apb_pready`` stays high. It sees
               and any result not yet taken are   ``rst_core_n`` rising between edges  the core leave reset and sends the
               lost                               *a* - 1 and *a*, ``flt_ready`` is    configuration again, which lands
                                                  first high in cycle *a* + 1025. The  during the sweep
                                                  next beat accepted opens a new
                                                  region, and the status counters
                                                  restart at 0
``rst_apb_n``  ``apb_pready`` is low and the      ``apb_pready`` rises when the        The core carries on with its
               registers take their reset values  internal reset ends, two ``clk_apb`` region. CONFIG is sent again at
               (CONFIG 0x44)                      edges after ``rst_apb_n`` rises. A   0x44 and applies from the core's
                                                  read whose setup cycle fell inside   next region. Snapshot registers
                                                  the reset completes with             read 0 until the next snapshot
                                                  ``apb_prdata`` 0 and no error        arrives
============== ================================== ==================================== ==================================

``test_mode`` bypasses both synchronizers, so during test the resets reach the registers directly. Hold both resets
deasserted while you shift, as the shift constraints assume.

Port budgets
------------

The constraints give the outside world the following share of each path, in ns. Each share is counted from the clock
edge as it reaches the block's registers, at their mean arrival. The minimum input and output delays are 0.

=========================================== =========== ============ ===============
Ports                                       Clock       Input        Output
=========================================== =========== ============ ===============
``flt_valid``, ``flt_data``, ``flt_ready``  clk_core    5.0          5.0
``rep_valid``, ``rep_data``, ``rep_ready``  clk_core    6.0          6.0
``apb_*``                                   clk_apb     10.0         10.0
``scan_in[6:0]``, ``scan_out[6:0]``         clk_core    3.125        3.125
``scan_in[7]``, ``scan_out[7]``             clk_apb     6.25         6.25
``scan_en``, ``test_mode``                  both        3.125, 6.25  .
``rst_core_n``                              clk_core    3.125        .
``rst_apb_n``                               clk_apb     6.25         .
All ports in scan shift                     its clock   10.0         10.0
=========================================== =========== ============ ===============

Outside these budgets, the chip must meet the following:

* An input must reach its pin within its budget after the clock edge at the block's registers, and must not change
  before that edge. An output gives you its budget for the wire and the setup time of your register, and it can change
  at that edge, so any hold time that your register needs must come from the path outside the block.
* The clocks must have the periods above, with ``clk_core`` and ``clk_apb`` asynchronous. The block's constraints already
  hold 0.35 ns of setup and 50 ps of hold uncertainty on its internal paths.
* ``scan_en`` and ``test_mode`` must stay at 0 in functional operation, and both at 1 during shift.
* The budgets assume a ``sky130_fd_sc_hd__buf_4`` driving each input and 20 fF on each output. With another driver or
  load, time the ports from the Liberty models with yours.

Scan
----

Full scan has eight chains, stitched in placement order and each on one clock. Chain *i* runs from ``scan_in[i]`` to
``scan_out[i]``. You shift with ``scan_en`` and ``test_mode`` at 1 and both clocks at 25 MHz (40 ns), with both resets
deasserted, and you hold both controls at 0 in functional operation. No chain crosses from one clock to the other, so
the chains carry no lockup latches. The table gives the chains that the placement of run route_tenth stitched.

======= ========= ====== ================================================ ================================================
Chain   Clock     Flops  First flop                                       Last flop
======= ========= ====== ================================================ ================================================
0       clk_core  712    ``u_intake.ir_row[0]_reg``                       ``u_defer_buffer.entry_row[220]_reg``
1       clk_core  712    ``u_defer_buffer.entry_row[226]_reg``            ``u_defer_buffer.entry_col[126]_reg``
2       clk_core  712    ``u_defer_buffer.entry_col[136]_reg``            ``u_defer_buffer.head_valid_reg``
3       clk_core  712    ``u_list_manager.decrement_address[7]_reg``      ``u_region_control.sparse_row_list[24]_reg``
4       clk_core  712    ``u_search_engine.rows_used[0]_reg``             ``u_search_engine.row_open[9]_reg``
5       clk_core  712    ``u_search_engine.scan_row_covered[9]_reg``      ``u_search_engine.matrix[417]_reg``
6       clk_core  711    ``u_search_engine.matrix[444]_reg``              ``u_repair_output.rep_data[2]_reg``
7       clk_apb   164    ``u_apb_regs.u_ack_sync.meta_reg``               ``u_apb_regs.apb_prdata[0]_reg``
======= ========= ====== ================================================ ================================================

The order changes with each placement, so you read it from the netlist view of the build that you receive. The shift
simulation and the shift-mode timing have not been run at this outline.

Idle power
----------

The specification requires that, with no region active and both clocks running, the block's standard-cell power is at
most 15% of its power under full load. Keep ``scan_en`` at 0 while the block idles, because it opens all clock gates.
The SRAMs are deselected when idle, and their power is not part of the figure.

``make idle-power`` measures it. It writes a netlist from the final database, runs the testbench's sustained workload on
it and dumps the activity of two windows, a busy one of 160 mixed regions at one fault every two cycles and an idle one
of 400 core cycles after the last result. The standard-cell power of each window, the SRAMs left out, is computed at tt,
1.80 V, 25 C from the typical-RC parasitics that ``make signoff`` extracts, and the idle window must be at most 15% of
the busy one.

There is no idle power figure at this outline, because no final database has been built. The last figure, 11.9% (1.542
mW idle against 12.984 mW busy), comes from run route_third at the withdrawn 3.36 mm2 outline and the RTL before the
second freeze, so it does not describe the block as you receive it.

Views
-----

You build the views with ``make views`` from the routed and filled database ``build/flow/6_final.odb``, and ``make
signoff`` builds them too. They are written to ``build/flow/views/``. None has been built at this outline.

=============================== ====================================================================================
File                            Contents
=============================== ====================================================================================
``inlet_ra.gds``                Layout, with the standard cells and SRAMs merged in
``inlet_ra.lef``                Abstract with pins, supply straps and obstructions on all layers that the block uses
``inlet_ra.v``                  Netlist without supply pins, fill, taps and decap cells
``inlet_ra.pg.v``               Netlist with supply pins, taps and decap cells, for LVS
``inlet_ra_ss_100C_1v60.spef``  Parasitics extracted with the kit's maximum RC rules
``inlet_ra_ff_n40C_1v95.spef``  Parasitics extracted with the kit's minimum RC rules
``inlet_ra_func_<corner>.lib``  Timing model of functional mode at one corner
``inlet_ra_shift_<corner>.lib`` Timing model of scan shift at one corner
``inlet_ra_func.sdc``           Constraints of functional mode
``inlet_ra_shift.sdc``          Constraints of scan shift
=============================== ====================================================================================

Use the views of the corner that you analyse:

============= ================================ ===================================== ===============================
Analysis      Corner                           Liberty model                         SPEF
============= ================================ ===================================== ===============================
Setup         ss, 1.60 V, 100 C, maximum RC    ``inlet_ra_func_ss_100C_1v60.lib``    ``inlet_ra_ss_100C_1v60.spef``
Hold at ss    ss, 1.60 V, 100 C, maximum RC    ``inlet_ra_func_ss_100C_1v60.lib``    ``inlet_ra_ss_100C_1v60.spef``
Hold at ff    ff, 1.95 V, -40 C, minimum RC    ``inlet_ra_func_ff_n40C_1v95.lib``    ``inlet_ra_ff_n40C_1v95.spef``
============= ================================ ===================================== ===============================

For scan, use the shift models of the same corners. The functional models hold ``scan_en`` and ``test_mode`` at 0, as
the functional constraints do.

Note these rules when you time the block from its models:

* Time the models with propagated clocks. With ideal clocks, OpenSTA takes the model's clock tree arcs off each setup
  and clock-to-output arc, which the read-back of the views showed.
* The models carry no on-chip variation derate. The block's constraints derate cells and nets by 5% and the SRAMs
  by 10%, so you must apply your own derates to the block's arcs.
* Each corner's model is written in a session that holds that corner alone. Load only the model of the corner that you
  analyse, because a model written with both corners loaded would take the slow corner's clock-to-output at the fast
  corner and hide hold misses.
* The SRAM release has only a typical view (1.8 V, 25 C), which stands in at both corners. Arcs that pass through an
  SRAM, and any slack that rests on one, are estimates.
* The models leave out the drive cells of the block's constraints, because the model writer would otherwise add the
  clock port's driver to each arc. You time the ports with your drivers and loads.

The SDC views are written by the timer from the committed constraints. Their port delays refer to the register pin
nearest the mean clock arrival (``-reference_pin``), which is only meaningful with the block's netlist and SPEF.

``make views-check`` reads each view back in a fresh session. It checks the abstract against the netlist's ports and
supplies, links both netlists, annotates each corner's SPEF on the flat netlist, times each corner's functional model in
a one-instance wrapper with propagated clocks, and reads the GDS's top cell, extent and SRAMs. It then compares, for each
port group and corner, the model's setup and hold requirements and clock-to-output with those of the flat block, and
writes the table to ``build/flow/views/readback.txt``. That table will be given here from the final database, which has
not been built at this outline.
