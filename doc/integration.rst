Inlet-RA integration
====================

Inlet-RA is the redundancy analyzer of one device-under-test site, hardened as a flat block on sky130 (sky130_fd_sc_hd)
with eight sky130_sram_2kbyte_1rw1r_32x512_8 macros inside it. The ASIC carries four of them, one for each site, and all
four instances use the same views. You place the block as a hard macro, feed its met5 straps from the chip grid at both
ends and time it from its Liberty models. The ports and registers are specified in the interface description, and the
function, floorplan and clocking in the specification.

Run route_eighteenth, from commit 694ac32, is the last run and the source of the sign-off status below. It ran its
stages up to the timing ECO from the same scripts as route_seventeenth, with the same router counts and ECO figures,
and its pin stage gives four nets at SRAM data pins a new access (runs/route_eighteenth.rst). Its views pass ``make views-check``,
and their read-back table equals the one below in all 24 rows. The other figures on this page were read from
route_seventeenth and not again from route_eighteenth.

Every other measured figure on this page comes from run route_seventeenth, built from commit 68cfae8. The run started from
a clean checkout of commit c22756a and was brought forward to 68cfae8 before its timing ECO, and again after each failed
ECO attempt. The two commits differ only in the ECO script and the GDS writer, so every stage ran from the same files as
a clean checkout of 68cfae8. In the run, ``make -j2 signoff SIGNOFF_ARGS=--record`` built the two timing ECO rounds
(stages ``5_3_eco`` and ``5_4_eco``), the final database ``build/flow/6_final.odb`` and the views, and ran the sign-off
command and the project's check scripts. The ECO rounds leave setup, slew and capacitance repair out, and the only cells
that they add are hold buffers and antenna diodes. Then ``make views-check`` read the views back. Each table names the
report or log that it was read from.

In route_seventeenth the routing and LVS checks each found 4 shorts at SRAM pins, which route_eighteenth's pin stage
removes. Setup at ss misses by 2.511 ns. DRC, port skew and clock pin slew pass. The project's check scripts all
pass. Pins, macros, the grid and the placement blockages are set at the floorplan and power grid stages, which
route_seventeenth ran itself, from scripts that are unchanged since route_fifteenth. They were read from
route_seventeenth's floorplan, grid and global-route logs, its abstract and its final DEF (``build/flow/6_final.def``)
where this page names them, and they read the same as in route_sixteenth.

Outline and pins
----------------

The die is 2,927.02 by 1,951.35 um (5,711,640 um2, 3:2). The core runs from (5.06, 8.16) to (2,921.92, 1,947.52) um,
which is 2,916.86 by 1,939.36 um (5,656,842 um2). The netlist entering placement has 33,331 standard cells of 316,695
um2, and with the SRAMs (2,276,308 um2) starting utilization is 45.84% (floorplan log of run route_seventeenth, and
the floorplan check on its final database). On that final database the sign-off placement check counts 47,980 standard
cells of 452,822 um2 besides taps, decaps and fill, and a utilization of 49.12% with the taps and the SRAMs
(``build/signoff/inlet_ra/report.json``). The floorplan check's figure on the same database, 93.33%, counts the
fill cells too. The specification's Floorplan section derives these sizes.

The signal pins sit on the die edge. West and east pins are met3 rectangles of 0.80 by 0.30 um, and north and south pins
are met2 rectangles of 0.14 by 0.485 um. The table gives the span of the pin centres along each edge, measured from the
die's lower left corner (abstract view ``inlet_ra.lef`` of run route_seventeenth).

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
that its read data and its write data face (floorplan log of run route_seventeenth). All eight stand at these places
and orientations, fixed, in its final DEF.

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
  on the 0.68 um met3 grid, 0.34 um from its origin (final DEF of run route_seventeenth, with the SRAM's abstract).
* The global-route stage blocks met4 across each long edge, from 0.6 um outside to 0.62 um inside, except within 0.5 um
  of each pin's centre line, so the router can only enter a pin straight or with a via on it. The stage created 840
  such obstructions (global-route log of run route_seventeenth), and all 840 are in its final DEF.

Each macro has a halo of 20 um on all sides. The floorplan cuts the rows there, and the grid keeps its core straps out
of it. The floorplan check finds no row and no cell inside a halo on the final database of route_seventeenth. Beside
each macro long edge, beyond the halo, a strip of powered rows holds the buffers that the read data pins need within
200 um, and the repeaters and antenna diodes of the write data and mask nets, which run 1.6 to 2.4 mm from the logic.
In the macro rows the rows stand at these places (final DEF of run route_seventeenth):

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
there. On the final database of run route_seventeenth the floorplan check finds, besides those cells, 23 logic cells
wired to SRAM pins in the strips outside the spine and 4 logic cells in the strips inside it. The mid channel and the
centre of the spine are open to logic, so the logic forms a cross. None of these keep-outs is seen at the block
boundary.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS`` at 1.8 V. The SRAM pins ``vccd1`` and ``vssd1`` and the standard
cells' ``VPWR`` and ``VGND`` are joined to them inside the block. The grid was measured on the final DEF of run
route_seventeenth, and the log of its grid stage reports all four supply bars of every SRAM connected.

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
takes those 292 points (148 on ``VDD`` and 144 on ``VSS``, at x 0.80 and 2,926.22 um) as its only sources. The
specification's limit is 3% of the supply on each rail, with each SRAM taken as 6 mW when active. The points are listed
in ``signoff/inlet_ra.power.toml``, and the make of run route_seventeenth found that file identical to the one that
its own grid stage wrote.

The sign-off IR check of run route_seventeenth solves the static drop on the final database with ideal supplies at those
points. Both rails pass (``report.json``, and ``ir/VDD.log`` and ``ir/VSS.log`` of the sign-off run).

===== ================= ===== =========================================================
Rail  Worst drop        Limit Worst node
===== ================= ===== =========================================================
VDD   16.1 mV, 0.89%    3%    ``u_row_table.u_bank0.u_macro``, at (1,155.29, 1,584.74) um
VSS   16.5 mV, 0.92%    3%    ``u_col_table.u_bank1.u_macro``, at (1,771.23, 370.26) um
===== ================= ===== =========================================================

The currents come from the sign-off power check, which gives 97.10 mW for the testbench's workload in the functional
mode at tt, 1.80 V, 25 C (``report.json`` of run route_seventeenth). The SRAMs account for 81.55 mW of it. Their Liberty
view gives 4.15 to 4.24 mW each (``power/instances.tsv`` of the sign-off run), and the other 48.00 mW equals 6 mW for
each of the eight, the SRAM power of the specification. Each SRAM is therefore taken at 10.15 to 10.24 mW, which is
more than the 6 mW that the limit assumes, so the drop is taken at a higher SRAM load. The activity comes from a
simulation without cell delays, so glitch power is left out, and the SRAM view is typical only, so the figure is an
estimate.

The drop in your grid up to the feed points adds to the block's. Your share of the 3% is what the block leaves, which
is 2.11% of the supply (37.9 mV) on ``VDD`` and 2.08% (37.5 mV) on ``VSS``.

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

The figures below come from the final database of run route_seventeenth with the extracted parasitics of its SPEF
views.
The latency and SRAM tables were read from the project's clock report (``build/scripts/clock_report/ss_100C_1v60.log``
and ``ff_n40C_1v95.log``), which runs one session for each corner with the functional constraints, and therefore with
their derates (5% on cells and nets, 10% on the SRAMs). The latency table gives the late rising-edge arrival from the
port, in ns, at the registers of each clock and at the port registers, which are the registers that capture an input
port or launch an output port.

============================ ===== ============================ ============================
Registers                    Count ss, min to max (mean)        ff, min to max (mean)
============================ ===== ============================ ============================
``clk_core``, all            5,037 3.760 to 5.366 (4.219)       1.311 to 1.923 (1.523)
``clk_apb``, all             164   1.509 to 2.773 (2.400)       0.591 to 1.022 (0.866)
Capture of ``flt_*``         56    4.250 to 4.623 (4.454)       1.545 to 1.692 (1.618)
Launch of ``flt_ready``      1     4.623                        1.692
Capture of ``rep_ready``     3     3.868 to 4.175 (3.971)       1.378 to 1.491 (1.416)
Launch of ``rep_*``          33    4.008 to 4.175 (4.047)       1.428 to 1.491 (1.450)
Capture of ``apb_*``         40    2.501 to 2.770 (2.654)       0.853 to 1.022 (0.935)
Launch of ``apb_*``          34    2.314 to 2.645 (2.628)       0.853 to 0.931 (0.926)
============================ ===== ============================ ============================

The sign-off clocks check measures port skew as the distance of each port register's arrival from the mean arrival of
its clock, and it counts the scan ports too (``report.json``). Its mean arrivals agree within 2 ps with those of the
latency table without the 5% late derate. The table gives the functional mode, in ns.

========== ====== ============ ========== ===== ================================================
Clock      Corner Mean arrival Port skew  Limit Farthest port register
========== ====== ============ ========== ===== ================================================
clk_core   ss     4.019        0.387      0.5   ``u_intake.flt_ready_reg``
clk_core   tt     2.217        0.257      0.5   ``u_intake.flt_ready_reg``
clk_core   ff     1.451        0.162      0.5   ``u_intake.flt_ready_reg``
clk_apb    ss     2.286        0.408      0.75  ``u_apb_regs.shadow_status[0]_reg``
clk_apb    tt     1.245        0.213      0.75  ``u_apb_regs.shadow_status[0]_reg``
clk_apb    ff     0.825        0.149      0.75  ``u_apb_regs.config_dirty_reg``
========== ====== ============ ========== ===== ================================================

Port skew passes the specification's limits on both clocks at every corner. None of the 103 core port registers and
none of the 43 APB port registers is over its limit. The farthest core port register at ss is
``u_intake.flt_ready_reg``, which launches ``flt_ready``, at 4.406 ns in the check's figures. The registers of the
fault intake and the repair output lie within 3.868 to 4.623 ns in the latency table. In scan shift the limit is 1.2 ns,
and every clock passes at every corner with the same figures.

The same check holds the slew at every register clock pin to 150 ps, which it measures at tt only. None of the 5,201
pins is over in either mode, and the worst is ``u_defer_buffer.entry_row[580]_reg/CLK`` at 144.05 ps.

The specification balances each SRAM clock pin with the registers that capture its read data, because the macro holds
its read data for only 1 ns after the next rising edge, and the clock report fails a lead of more than 0.30 ns at either
corner. The table gives each read clock (``clk1``) against the latest of those registers, with the block's derates, in
ns. A positive lead means that the SRAM is clocked first.

================================= =========== ============ ========= =========== ============ =========
Macro                             Read clock, Latest       Lead, ss  Read clock, Latest       Lead, ff
                                  ss          capture, ss            ff          capture, ff
================================= =========== ============ ========= =========== ============ =========
``u_row_table.u_bank0.u_macro``   5.154       4.821        -0.333    1.852       1.727        -0.125
``u_row_table.u_bank1.u_macro``   5.154       4.821        -0.333    1.852       1.727        -0.125
``u_col_table.u_bank0.u_macro``   4.885       4.821        -0.064    1.737       1.727        -0.010
``u_col_table.u_bank1.u_macro``   4.882       4.821        -0.061    1.736       1.727        -0.009
``u_entry_store.u_bank0.u_macro`` 4.721       4.489        -0.232    1.695       1.657        -0.038
``u_entry_store.u_bank1.u_macro`` 4.606       4.489        -0.117    1.649       1.657        0.008
``u_link_store.u_bank0.u_macro``  4.490       4.246        -0.244    1.606       1.536        -0.070
``u_link_store.u_bank1.u_macro``  4.489       4.246        -0.243    1.605       1.536        -0.068
================================= =========== ============ ========= =========== ============ =========

The clock report passes at both corners. The largest lead is -0.061 ns at ss (``u_col_table.u_bank1.u_macro``) and
0.008 ns at ff (``u_entry_store.u_bank1.u_macro``), within the 0.30 ns limit. At ss every read clock arrives after the
latest of its capture registers, by 0.061 to 0.333 ns, most on the row table, and the read paths pay for that lag. At
ss the write clocks (``clk0``) arrive 0.090 to 0.472 ns after the read clocks.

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
the final netlist of run route_seventeenth, which hold all 5,201 scan flops (chain trace of the scan shift script, in
the make log).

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

The order changes with each placement, so you read it from the netlist view of the build that you receive.

On run route_seventeenth the project's scan shift script shifted 976 bits through every chain of the final netlist
(``build/flow/6_final.v``), and no chain returned a wrong bit (make log of the run). The sign-off run times scan shift
at 40 ns on both clocks and passes at every corner, with setup slack of at least 10.275 ns at ss and hold slack of at
least 0.020 ns at ff (``report.json``).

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

On run route_seventeenth the figure passes (idle-power lines of the make log, and
``build/scripts/idle_power/power.txt``). The netlist was written from ``build/flow/6_final.odb``, the parasitics are
those of ``inlet_ra_tt_025C_1v80.spef``, and the activity of each window is annotated on all 162,316 pins. The busy
window runs from 13,000 to 323,300 ns and the idle window from 324,588 to 329,588 ns, and the workload on the netlist
matches the reference model.

====== ==================== ================================ ====================
Window Standard cells (mW)  Clock network, included (mW)     SRAMs, left out (mW)
====== ==================== ================================ ====================
Busy   16.038               9.180                            35.258
Idle   1.679                1.356                            0.142
====== ==================== ================================ ====================

The idle window draws 10.5% of the busy standard-cell power, against the limit of 15%. The clock network, as the power
report of the timer groups it, takes 1.356 mW of the idle figure (81%), which is 8.5% of the busy power. The branches
below a closed gate do not toggle, so in the idle window this is essentially the ungated part of the network, which the
specification counts against the idle budget. The rest of the logic draws 0.322 mW, 2.0% of the busy power.

Views
-----

You build the views with ``make views`` from the routed and filled database ``build/flow/6_final.odb``, and ``make
signoff`` builds them too. They are written to ``build/flow/views/``. Run route_seventeenth wrote every file below from
its final database, and the figures of this section come from those files.

=============================== ====================================================================================
File                            Contents
=============================== ====================================================================================
``inlet_ra.gds``                Layout, with the standard cells and SRAMs merged in
``inlet_ra.lef``                Abstract with pins, supply straps and obstructions on all layers that the block uses
``inlet_ra.v``                  Netlist without supply pins, fill, taps and decap cells
``inlet_ra.pg.v``               Netlist with supply pins, taps and decap cells, for LVS
``inlet_ra_ss_100C_1v60.spef``  Parasitics extracted with the kit's maximum RC rules
``inlet_ra_ff_n40C_1v95.spef``  Parasitics extracted with the kit's minimum RC rules
``inlet_ra_tt_025C_1v80.spef``  Parasitics extracted with the kit's nominal RC rules, written by ``make signoff`` for
                                the power figures. No timing model goes with it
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
and writes the table to ``build/flow/views/readback.txt``.

On the views of run route_seventeenth every step passes (``build/flow/logs/8_readback_*.log``). The abstract has 171
signal pins on met2 and met3 (34 west, 34 east, 83 north and 20 south) and the supply pins ``VDD`` and ``VSS`` on met5.
Each port of ``inlet_ra.v`` has a pin of the same direction, and the supply pins match the supply ports of
``inlet_ra.pg.v``. The netlist links with 47,988 cells, eight of them SRAMs, and each SPEF annotates 41,582 of the
42,218 drivers, the 636 drivers without loads being left out. The layout step writes no log of its own. In the output
of ``make views-check`` it reports the single top cell ``inlet_ra``, an extent equal to the abstract's 2,927.02 by
1,951.35 um and the eight SRAM placements of the netlist.

The table is ``build/flow/views/readback.txt`` of run route_seventeenth, in ns. The flat figures are timed from the
netlist, SPEF and constraints views without drive cells or derates, as the models are written, and the derated column
keeps the derates of the constraints view. Ports counts the ports with a timed path. The ``apb_in`` group has 19 of
its 47 ports timed, because the block reads no other APB input bit.

============= ============ =================== ====== ====== ========== ======= =====
Group         Corner       Figure              Model  Flat   Difference Derated Ports
============= ============ =================== ====== ====== ========== ======= =====
``flt_in``    ss_100C_1v60 setup               2.223  2.223  0.000      2.655   33
``flt_in``    ss_100C_1v60 hold                2.599  2.599  0.000      2.863   33
``rep_ready`` ss_100C_1v60 setup               -0.124 -0.124 0.000      0.149   1
``rep_ready`` ss_100C_1v60 hold                1.654  1.654  0.000      1.907   1
``apb_in``    ss_100C_1v60 setup               3.921  3.921  0.000      4.319   19
``apb_in``    ss_100C_1v60 hold                1.405  1.405  0.000      1.564   19
``flt_ready`` ss_100C_1v60 clock to output max 5.697  5.630  0.067      5.912   1
``flt_ready`` ss_100C_1v60 clock to output min 5.665  5.618  0.046      5.337   1
``rep_out``   ss_100C_1v60 clock to output max 5.297  5.248  0.049      5.510   33
``rep_out``   ss_100C_1v60 clock to output min 4.635  4.567  0.067      4.339   33
``apb_out``   ss_100C_1v60 clock to output max 5.903  5.854  0.049      6.146   34
``apb_out``   ss_100C_1v60 clock to output min 3.375  3.304  0.070      3.139   34
``flt_in``    ff_n40C_1v95 setup               0.546  0.546  0.000      0.692   33
``flt_in``    ff_n40C_1v95 hold                0.978  0.978  0.000      1.074   33
``rep_ready`` ff_n40C_1v95 setup               -0.128 -0.128 0.000      -0.034  1
``rep_ready`` ff_n40C_1v95 hold                0.637  0.637  0.000      0.726   1
``apb_in``    ff_n40C_1v95 setup               1.182  1.182  0.000      1.311   19
``apb_in``    ff_n40C_1v95 hold                0.545  0.545  0.000      0.599   19
``flt_ready`` ff_n40C_1v95 clock to output max 2.017  1.987  0.030      2.087   1
``flt_ready`` ff_n40C_1v95 clock to output min 1.997  1.978  0.019      1.879   1
``rep_out``   ff_n40C_1v95 clock to output max 1.836  1.816  0.021      1.906   33
``rep_out``   ff_n40C_1v95 clock to output min 1.625  1.595  0.030      1.516   33
``apb_out``   ff_n40C_1v95 clock to output max 1.997  1.971  0.026      2.070   34
``apb_out``   ff_n40C_1v95 clock to output min 1.160  1.129  0.031      1.073   34
============= ============ =================== ====== ====== ========== ======= =====

The models give exactly the flat setup and hold requirements of every input group at both corners. Their
clock-to-output is 0.019 to 0.070 ns later than the flat block's, most at ss, so the models are pessimistic by that
much for your setup and optimistic by as much for your hold.

Sign-off status
---------------

Run route_eighteenth ends with ``SIGNOFF OPEN``, so the block is not signed off (``report.json``). Twenty-six checks
pass: design, size, structure, equiv, rtl, crossings, bench, gatesim, coverage, mutants, placement, macros, grid,
parasitics, corners, constrained, sdc, exceptions, power, ir, drc, lvs, routing, clocks, goals and faults. The checks
lock, frozen, rebuilt, levels and record do not apply to this run. The project's check scripts all pass (make log of the
run): the floorplan and scan check, the scan shift simulation, the four-state simulation after reset, the clock report
at ss and ff, and idle power. The equivalence checks compare the functional mode only (``scan_en`` and ``test_mode`` at
0) and leave the scan outputs out. LVS compared 419,096 instances, 42,220 nets and 173 ports with no short or open, and
the router's checker found no violation on the final database.

Three checks are open. Each row gives the failing items of ``report.json``.

=========== ==========================================================================================================
Check       Open in run route_eighteenth
=========== ==========================================================================================================
slack       Setup at ss in the functional mode misses by 2.511 ns (limit 0 ns), on 249 of 10,994 endpoints and by
            161.6 ns in all. The worst path runs from ``u_intake.ir_valid_reg`` to
            ``u_table_update.s2_repeat_reg``. Every other slack passes, hold by 0.020 ns at ff at worst, and scan
            shift at every corner
electrical  Slew and capacitance at ss and slew at tt, in both modes. At ss 424 pins are over the slew limit (worst
            3.093 ns at ``_40261_/A2`` against 1.5 ns) and 69 over their capacitance limit (worst 590.9 fF at
            ``place769/X`` against 353.4 fF). At tt 6 pins are over the slew limit, and at ff none is over. Fanout
            passes. The timing ECO of this run leaves slew and capacitance repair out
antenna     2 nets over their ratio: ``net5157`` on met3 at ``u_row_table.u_bank1.u_macro/web0`` (1,309 against
            400) and ``net3949`` on met4 at ``u_link_store.u_bank1.u_macro/addr1[1]`` (19,028 against 400)
=========== ==========================================================================================================

The drc check passes with no marker, but density was not checked, and the SRAMs were not checked inside. Paths
through an SRAM, and the power and IR figures, rest on the SRAM's typical view alone and are estimates.
