Inlet-RA integration
====================

Inlet-RA is the redundancy analyzer of one device-under-test site, hardened as a flat block on sky130 (sky130_fd_sc_hd)
with eight sky130_sram_2kbyte_1rw1r_32x512_8 macros inside it. The ASIC carries four of them, one for each site, and all
four instances use the same views. You place the block as a hard macro, feed its met5 straps from the chip grid at both
ends and time it from its Liberty models. The ports and registers are specified in the interface description, and the
function, floorplan and clocking in the specification.

Every measured figure on this page comes from run route_fourteenth, a clean checkout of commit 1a8f2ac built with
``make build/flow/5_route.odb`` (``FLOW_THREADS=8``, ``ANTENNA_ROUNDS=0``). Each table names the database, log or report
that it was read from. Pins, macros, the grid and the placement blockages are set at the floorplan and power grid
stages, and they read the same from the placement and clock tree databases. The clock tree stage of the run ended with
setup short by 0.184 ns at ss (TNS -0.289 ns, placement parasitics) and hold met at ff by 43 ps (clock tree repair log).
Its global-route stage ended with setup short by 5.683 ns and 26 overflowed routing cells, so the detailed router
refused its guides, and the run has no routed or final database. The routed and extracted figures, the views, the power
and IR figures and the DRC and LVS results are therefore not on this page. Each of them has a marked place below, and the
block is not signed off until they exist.

Outline and pins
----------------

The die is 2,927.02 by 1,951.35 um (5,711,640 um2, 3:2). The core runs from (5.06, 8.16) to (2,921.92, 1,947.52) um,
which is 2,916.86 by 1,939.36 um (5,656,842 um2). The netlist entering placement has 33,331 standard cells of 316,695
um2, and with the SRAMs (2,276,308 um2) starting utilization is 45.84% (floorplan log and floorplan database of run
route_fourteenth). On the clock tree database, with taps, the tree and the repair cells, the floorplan check counts
48.54%. The specification's Floorplan section derives these sizes.

The signal pins sit on the die edge. West and east pins are met3 rectangles of 0.80 by 0.30 um, and north and south pins
are met2 rectangles of 0.14 by 0.485 um. The table gives the span of the pin centres along each edge, measured from the
die's lower left corner (floorplan database of run route_fourteenth).

===== ===== ============================================================================ ======================
Edge  Layer Ports                                                                        Span (um)
===== ===== ============================================================================ ======================
West  met3  ``flt_valid``, ``flt_ready``, ``flt_data[31:0]``                             y 953.70 to 998.58
East  met3  ``rep_valid``, ``rep_ready``, ``rep_data[31:0]``                             y 953.70 to 998.58
North met2  ``clk_apb`` (x 1,466.71), ``rst_apb_n`` (x 1,478.67) and the ``apb_*`` ports x 1,439.11 to 1,543.07
South met2  ``clk_core`` (x 1,463.03), ``rst_core_n``, ``scan_en``, ``test_mode``        x 1,462.11 to 1,464.87
South met2  ``scan_out[7:0]``                                                            x 1,383.91 to 1,390.35
South met2  ``scan_in[7:0]``                                                             x 1,391.27 to 1,397.71
===== ===== ============================================================================ ======================

The intake and repair buses enter the block at the centre height of its mid channel (y 977.50 um), and APB, clocks,
resets and scan enter its spine, whose centre is at x 1,463.26 um, from the north and the south. You should bring each
bus to the block at that place. Inside the block signals use met1 to met4, and the grid uses met4 and met5.

Macro placement
---------------

The eight SRAMs are turned 90 degrees, so each stands 683.10 um tall and 416.54 um wide, and they stand in four columns
of two. The south row spans y 28.71 to 711.81 um and the north row y 1,243.19 to 1,926.29 um. The mid channel between
them is 531.38 um tall and runs the full core width. The table gives each macro's lower left corner and the long edge
that its read data and its write data face (floorplan log and floorplan database of run route_fourteenth). All eight are
placed FIRM.

================================= ==================== ================== =========== =================== ===== =====
Instance                          Array and bank       Place              Orientation Lower left (um)     Read  Write
================================= ==================== ================== =========== =================== ===== =====
``u_entry_store.u_bank0.u_macro`` Entry store, bank 0  West outer, north  R270        180.20, 1,243.19    East  West
``u_entry_store.u_bank1.u_macro`` Entry store, bank 1  West outer, south  MXR90       180.20, 28.71       East  West
``u_row_table.u_bank0.u_macro``   Row table, bank 0    West inner, north  R270        947.02, 1,243.19    East  West
``u_col_table.u_bank0.u_macro``   Column table, bank 0 West inner, south  MXR90       947.02, 28.71       East  West
``u_row_table.u_bank1.u_macro``   Row table, bank 1    East inner, north  MYR90       1,562.96, 1,243.19  West  East
``u_col_table.u_bank1.u_macro``   Column table, bank 1 East inner, south  R90         1,562.96, 28.71     West  East
``u_link_store.u_bank0.u_macro``  Link store, bank 0   East outer, north  MYR90       2,329.78, 1,243.19  West  East
``u_link_store.u_bank1.u_macro``  Link store, bank 1   East outer, south  R90         2,329.78, 28.71     West  East
================================= ==================== ================== =========== =================== ===== =====

Each macro turns its read address and read clock toward the mid channel, and its write address, write clock and port
controls toward the core edge at its other short edge. The write data and mask face the long edge opposite the read
data.

The places follow the data flow. The row and column tables sit in the inner columns with their read ports facing each
other across a spine of 199.40 um, because the one-cycle table loop and the half-cycle read path run from the banks on
both sides to the decide register between them. The spine is as narrow as the placement and global route trials allowed.
The entry and link stores are read only by the list walks and the matrix load, so they take the outer columns, with
their read ports toward the channel beside the tables, on the side nearer the logic. The read addresses come from the
lookup in the mid channel, which is why each macro's read address end faces it.

The macro signal pins are met4 rectangles on the long edges, which met4, the vertical layer, meets side-on. Three rules
give the router clean access to them:

* Every macro stands 0.12 um west of a site boundary (each lower left x is 0.34 um past a multiple of the 0.46 um site),
  which puts a met4 track or half track 0.12 um inside both long edges.
* The macro rows are moved up so that every pin centre sits on a met3 track. All 107 met4 pin centres of each macro lie
  on the 0.68 um met3 grid, 0.34 um from its origin (floorplan database of run route_fourteenth).
* The global-route stage blocks met4 across each long edge, from 0.6 um outside to 0.62 um inside, except within 0.5 um
  of each pin's centre line, so the router can only enter a pin straight or with a via on it. The stage created 840
  such obstructions (global-route log of run route_fourteenth), and they stay in the routed database.

Each macro has a halo of 20 um on all sides. The floorplan cuts the rows there, and the grid keeps its core straps out
of it. The floorplan check finds no row and no cell inside a halo on the clock tree database. Beside each macro long
edge, beyond the halo, a strip of powered rows holds the buffers that the read data pins need within 200 um, and the
repeaters and antenna diodes of the write data and mask nets, which run 1.6 to 2.4 mm from the logic. In the macro rows
the rows stand at these places (floorplan database of run route_fourteenth):

======================= =================================================================================
Rows, x (um)            Purpose
======================= =================================================================================
5.06 to 160.08          Strip on the write side of the entry store
616.86 to 926.90        Two strips, on the read side of the entry store and the write side of table bank 0
1,383.68 to 1,542.84    Spine, with a 20 um strip on each side for the table read pins
1,999.62 to 2,309.66    Two strips, on the write side of table bank 1 and the read side of the link store
2,766.44 to 2,921.92    Strip on the write side of the link store
======================= =================================================================================

Soft placement blockages cover the macro rows (y 8.16 to 711.81 um and 1,243.19 to 1,947.52 um) from x 5.06 to 947.02 um
and from 1,979.50 to 2,921.92 um, and the two 20 um strips inside the spine (x 1,383.56 to 1,403.56 um and 1,522.96 to
1,542.96 um). Global placement leaves them empty, and legalization still places the pin buffers, repeaters and diodes
there. On the clock tree database of run route_fourteenth the floorplan check finds, besides those cells, 24 logic cells
wired to SRAM pins in the strips outside the spine and 2 logic cells in the strips inside it. The mid channel and the
centre of the spine are open to logic, so the logic forms a cross. None of these keep-outs is seen at the block
boundary.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS`` at 1.8 V. The SRAM pins ``vccd1`` and ``vssd1`` and the standard
cells' ``VPWR`` and ``VGND`` are joined to them inside the block. The grid was measured on the power grid database of
run route_fourteenth, and the grid stage log reports all four supply bars of every SRAM connected.

===== ================================================================================================================
Layer Straps
===== ================================================================================================================
met1  Rails 0.48 um wide on each standard-cell row (1,425 on each net)
met4  5 pairs of ``VSS`` and ``VDD``, 1.6 um wide and 1.8 um apart, on a 691.38 um pitch, centred at x 80.50, 771.88,
      1,463.26, 2,154.64 and 2,846.02 um. There is one in each outer strip, one in each channel between an outer and an
      inner column and one in the centre of the spine, and all five run the full core height
met5  146 straps 1.6 um wide across the full die width, 74 of ``VDD`` and 72 of ``VSS``. 138 of them alternate between
      the nets on a 13.6 um pitch. The other eight lie on the SRAMs' met4 supply bars in pairs 3.4 um apart, centred at
      y 30.94 and 34.34, 706.18 and 709.58, 1,245.42 and 1,248.82, and 1,920.66 and 1,924.06 um
===== ================================================================================================================

You must feed each met5 strap at both of its ends, on the west and the east edge of the block. The static IR analysis
takes those 292 points (148 on ``VDD`` and 144 on ``VSS``, at x 0.80 and 2,926.22 um) as its only sources, with each
SRAM taken as 6 mW, and the specification's limit is 3% of the supply on each rail. The points are listed in
``signoff/inlet_ra.power.toml``, which is identical to the file that the grid stage of run route_fourteenth wrote.

The IR drop of each rail comes from the final database and is not yet measured. The drop in your grid up to the feed
points adds to the block's, so your share of the 3% is what the block's figure leaves, and it is not known until that
figure exists.

Clocks
------

========== ============== ============== ======================= ============================================
Port       Functional     Scan shift     Pin                     Reaches
========== ============== ============== ======================= ============================================
clk_core   12.5 ns        40 ns          South, x 1,463.03 um    The SRAMs, 5,037 registers, chains 0 to 6
clk_apb    25 ns          40 ns          North, x 1,466.71 um    164 APB registers and chain 7
========== ============== ============== ======================= ============================================

The two clocks are asynchronous. Each has a tree inside the block that starts at its port. The unit clock gates stand
next to the clock root, and the registers on port paths are clocked from trunks of their own, chains of clock buffers
from the root to a tap among them. The Liberty models carry the tree's insertion delay as the minimum and maximum clock
tree arcs of each clock pin, so your tree can balance against them. The clock gates are ``sky130_fd_sc_hd__sdlclkp``
cells, held open during scan shift by ``scan_en``.

The figures below are flow figures on placement parasitics. They were read from the clock tree database of run
route_fourteenth in separate sessions, one for each corner, with the functional constraints and the project's clock
report. The latency table leaves out the 5% on-chip variation derates, as the models do. It gives the rising-edge
latency from the port, in ns, to the registers of each clock, to the 16 SRAM clock pins, and to the port registers,
which are the registers that capture an input port or launch an output port.

========== ====== ======================== ================= =================
Clock      Corner Registers (min, median,  SRAM clock pins   Port registers
                  max)
========== ====== ======================== ================= =================
clk_core   ss     3.398, 3.759, 4.721      4.323 to 4.699    3.398 to 3.948
clk_core   ff     1.312, 1.459, 1.829      1.667 to 1.804    1.418 to 1.512
clk_apb    ss     1.511, 2.264, 2.606      .                 2.199 to 2.606
clk_apb    ff     0.611, 0.883, 0.946      .                 0.804 to 0.946
========== ====== ======================== ================= =================

With the block's derates at ss, the late arrival at the core port registers lies from 0.416 ns before to 0.161 ns after
the mean register arrival (3.984 ns), and at the APB port registers from 0.061 ns before to 0.366 ns after theirs
(2.370 ns). The specification holds port skew to 0.5 ns on ``clk_core`` and 0.75 ns on ``clk_apb``.

The specification balances each SRAM clock pin with the registers that capture its read data, because the macro holds
its read data for only 1 ns after the next rising edge, and the clock report fails a lead of more than 0.30 ns at either
corner. The table gives each read clock (``clk1``) against the latest of those registers, with the block's derates, in
ns. A positive lead means that the SRAM is clocked first.

================================= =========== ============ ========= =========== ============ =========
Macro                             Read clock, Latest       Lead, ss  Read clock, Latest       Lead, ff
                                  ss          capture, ss            ff          capture, ff
================================= =========== ============ ========= =========== ============ =========
``u_row_table.u_bank0.u_macro``   4.886       4.599        -0.287    1.853       1.784        -0.069
``u_row_table.u_bank1.u_macro``   4.886       4.599        -0.287    1.853       1.784        -0.069
``u_col_table.u_bank0.u_macro``   4.886       4.599        -0.287    1.853       1.784        -0.069
``u_col_table.u_bank1.u_macro``   4.885       4.599        -0.287    1.853       1.784        -0.069
``u_entry_store.u_bank0.u_macro`` 4.549       4.476        -0.073    1.755       1.740        -0.015
``u_entry_store.u_bank1.u_macro`` 4.548       4.476        -0.072    1.754       1.740        -0.014
``u_link_store.u_bank0.u_macro``  4.540       3.993        -0.546    1.750       1.514        -0.236
``u_link_store.u_bank1.u_macro``  4.539       3.993        -0.546    1.750       1.514        -0.236
================================= =========== ============ ========= =========== ============ =========

No SRAM leads its capture registers at either corner. Every read clock arrives 0.072 to 0.546 ns after the latest
capture register at ss, and the half-cycle read path pays for that lag. At ss the write clocks (``clk0``) arrive 0.036
to 0.048 ns after the read clocks.

The routed and extracted clock figures, at both corners and with the same derates, come from the final database and are
not yet measured. Until they exist, the figures above are the only clock figures of this outline.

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
the chains carry no lockup latches. No chain ends on the first stage of a synchronizer. The table gives the chains of
the clock tree database of run route_fourteenth, which hold all 5,201 scan flops.

======= ========= ====== ====================================================== ================================================
Chain   Clock     Flops  First flop                                             Last flop
======= ========= ====== ====================================================== ================================================
0       clk_core  720    ``u_intake.ir_row[2]_reg``                             ``u_defer_buffer.entry_col[384]_reg``
1       clk_core  720    ``u_defer_buffer.entry_col[388]_reg``                  ``u_defer_buffer.entry_issued[58]_reg``
2       clk_core  720    ``u_defer_buffer.entry_pending[57]_reg``               ``u_region_control.must_repair_rows[2]_reg``
3       clk_core  720    ``u_region_control.must_repair_row_list[28]_reg``      ``u_repair_output.held[27]_reg``
4       clk_core  720    ``u_repair_output.held[94]_reg``                       ``u_search_engine.stack_row[26]_reg``
5       clk_core  720    ``u_search_engine.stack_row[20]_reg``                  ``u_search_engine.top_col[8]_reg``
6       clk_core  717    ``u_search_engine.top_col[25]_reg``                    ``u_repair_output.rep_data[0]_reg``
7       clk_apb   164    ``u_apb_regs.shadow_status[0]_reg``                    ``u_apb_regs.shadow_status[5]_reg``
======= ========= ====== ====================================================== ================================================

The order changes with each placement, so you read it from the netlist view of the build that you receive. The shift
simulation and the shift-mode timing come from the final database and are not yet measured.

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

The idle and busy power come from the final database and are not yet measured.

Views
-----

You build the views with ``make views`` from the routed and filled database ``build/flow/6_final.odb``, and ``make
signoff`` builds them too. They are written to ``build/flow/views/``. Run route_fourteenth stops at the routed database,
so it wrote no views.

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
a one-instance wrapper with propagated clocks, and reads the GDS's top cell, extent and SRAMs. It then compares, for
each port group and corner, the model's setup and hold requirements and clock-to-output with those of the flat block,
and writes the table to ``build/flow/views/readback.txt``. The read-back port timing against the sign-off timing comes
from the final database and is not yet measured.

Sign-off status
---------------

The table lists what this page still lacks. Each figure comes from the final database, which run route_fourteenth does
not build, and is not yet measured.

============================================ ========================================================================
Figure                                       Where it comes from
============================================ ========================================================================
Routed and extracted clock figures           Clock report on ``build/flow/6_final.odb`` with the extracted SPEF
Liberty read-back port timing                ``build/flow/views/readback.txt``
Scan shift simulation and shift-mode timing  The shift simulation and the sign-off run in the shift mode
Idle power                                   ``make idle-power`` on the final database
IR drop on each rail                         The sign-off run's power grid check
DRC and LVS                                  The sign-off run on the GDS
============================================ ========================================================================
