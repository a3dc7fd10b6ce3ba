Inlet-RA integration
====================

Inlet-RA is the redundancy analyzer of one device-under-test site, hardened as a flat block on sky130 (sky130_fd_sc_hd)
with eight sky130_sram_2kbyte_1rw1r_32x512_8 macros inside it. The ASIC carries four of them, one for each site, and all
four instances use the same views. You place the block as a hard macro, feed its met5 straps from the chip grid at both
ends and time it from its Liberty models. The ports and registers are specified in the interface description, and the
function, floorplan and clocking in the specification.

Every measured figure on this page comes from run route_sixteenth, a checkout of commit 4fc57cc (release 1.0). Its
stages up to and including the first timing ECO round are those of run route_fifteenth, which ran them from the files
of commit 82e89d3, and their databases were copied into the run. The scripts of those stages are the same files at
both commits, except that the ECO script of 4fc57cc can also run a second round. In the run,
``make -j2 signoff SIGNOFF_ARGS=--record`` built the second ECO round (stage ``5_4_eco``), the final database
``build/flow/6_final.odb`` and the views, and ran the sign-off command and the project's check scripts. Then
``make views-check`` read the views back. Each table names the report or log that it was read from.

The sign-off verdict of the run is OPEN, so the block is not signed off. Twenty-two checks pass, and routing, antennas,
DRC, LVS, slack, clocks and the electrical checks are open (see Sign-off status). Setup at ss misses by 3.236 ns, and
the routing and LVS checks each find 4 shorts at SRAM pins. The project's check scripts all pass. Pins, macros, the
grid and the placement blockages are set at the floorplan and power grid stages, which route_sixteenth shares with
route_fifteenth. They were read from route_fifteenth's floorplan and grid logs and its floorplan database, and from the
abstract and the final database of route_sixteenth where this page names them.

Outline and pins
----------------

The die is 2,927.02 by 1,951.35 um (5,711,640 um2, 3:2). The core runs from (5.06, 8.16) to (2,921.92, 1,947.52) um,
which is 2,916.86 by 1,939.36 um (5,656,842 um2). The netlist entering placement has 33,331 standard cells of 316,695
um2, and with the SRAMs (2,276,308 um2) starting utilization is 45.84% (floorplan log of run route_fifteenth, and the
floorplan check on the final database of route_sixteenth). On that final database the sign-off placement check counts
48,038 standard cells of 452,983 um2 besides taps, decaps and fill, and a utilization of 49.13% with the taps and the
SRAMs (``build/signoff/inlet_ra/report.json``). The floorplan check's figure on the same database, 93.33%, counts the
fill cells too. The specification's Floorplan section derives these sizes.

The signal pins sit on the die edge. West and east pins are met3 rectangles of 0.80 by 0.30 um, and north and south pins
are met2 rectangles of 0.14 by 0.485 um. The table gives the span of the pin centres along each edge, measured from the
die's lower left corner (abstract view ``inlet_ra.lef`` of run route_sixteenth).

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
that its read data and its write data face (floorplan log of run route_fifteenth). All eight stand at these places
and orientations, placed FIRM, in the final database of route_sixteenth.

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
  on the 0.68 um met3 grid, 0.34 um from its origin (floorplan database of run route_fifteenth).
* The global-route stage blocks met4 across each long edge, from 0.6 um outside to 0.62 um inside, except within 0.5 um
  of each pin's centre line, so the router can only enter a pin straight or with a via on it. The stage created 840
  such obstructions (global-route log of run route_fifteenth), and all 840 are in the final database of
  route_sixteenth.

Each macro has a halo of 20 um on all sides. The floorplan cuts the rows there, and the grid keeps its core straps out
of it. The floorplan check finds no row and no cell inside a halo on the final database of route_sixteenth. Beside
each macro long edge, beyond the halo, a strip of powered rows holds the buffers that the read data pins need within
200 um, and the repeaters and antenna diodes of the write data and mask nets, which run 1.6 to 2.4 mm from the logic.
In the macro rows the rows stand at these places (floorplan database of run route_fifteenth):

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
there. On the final database of run route_sixteenth the floorplan check finds, besides those cells, 24 logic cells
wired to SRAM pins in the strips outside the spine and 2 logic cells in the strips inside it. The mid channel and the
centre of the spine are open to logic, so the logic forms a cross. None of these keep-outs is seen at the block
boundary.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS`` at 1.8 V. The SRAM pins ``vccd1`` and ``vssd1`` and the standard
cells' ``VPWR`` and ``VGND`` are joined to them inside the block. The grid was measured on the power grid database of
run route_fifteenth, which route_sixteenth shares, and the grid stage log reports all four supply bars of every SRAM
connected.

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
in ``signoff/inlet_ra.power.toml``, and the make of run route_sixteenth found that file identical to the one that the
grid stage of route_fifteenth wrote.

The sign-off IR check of run route_sixteenth solves the static drop on the final database with ideal supplies at those
points. Both rails pass (``report.json``, and ``ir/VDD.log`` and ``ir/VSS.log`` of the sign-off run).

===== ================= ===== =========================================================
Rail  Worst drop        Limit Worst node
===== ================= ===== =========================================================
VDD   16.1 mV, 0.89%    3%    ``u_row_table.u_bank0.u_macro``, at (1,155.29, 1,584.74) um
VSS   16.4 mV, 0.91%    3%    ``u_col_table.u_bank1.u_macro``, at (1,771.23, 370.26) um
===== ================= ===== =========================================================

The currents come from the sign-off power check, which gives 96.46 mW for the testbench's workload in the functional
mode at tt, 1.80 V, 25 C (``report.json`` of run route_sixteenth). The SRAMs account for 81.55 mW of it. Their Liberty
view gives 4.15 to 4.24 mW each (``power/instances.tsv`` of the sign-off run), and the other 48.00 mW equals 6 mW for
each of the eight, the SRAM power of the specification. Each SRAM is therefore taken at 10.15 to 10.24 mW, which is
more than the 6 mW that the limit assumes, so the drop is taken at a higher SRAM load. The activity comes from a
simulation without cell delays, so glitch power is left out, and the SRAM view is typical only, so the figure is an
estimate.

The drop in your grid up to the feed points adds to the block's. Your share of the 3% is what the block leaves, which
is 2.11% of the supply (37.9 mV) on ``VDD`` and 2.09% (37.6 mV) on ``VSS``.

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

The figures below come from the final database of run route_sixteenth with the extracted parasitics of its SPEF views.
The latency and SRAM tables were read from the project's clock report (``build/scripts/clock_report/ss_100C_1v60.log``
and ``ff_n40C_1v95.log``), which runs one session for each corner with the functional constraints, and therefore with
their derates (5% on cells and nets, 10% on the SRAMs). The latency table gives the late rising-edge arrival from the
port, in ns, at the registers of each clock and at the port registers, which are the registers that capture an input
port or launch an output port.

============================ ===== ============================ ============================
Registers                    Count ss, min to max (mean)        ff, min to max (mean)
============================ ===== ============================ ============================
``clk_core``, all            5,037 3.546 to 5.108 (4.026)       1.283 to 1.822 (1.461)
``clk_apb``, all             164   1.502 to 2.616 (2.262)       0.591 to 0.929 (0.843)
Capture of ``flt_*``         56    3.779 to 4.318 (4.062)       1.399 to 1.555 (1.479)
Launch of ``flt_ready``      1     3.780                        1.399
Capture of ``rep_ready``     3     4.161 to 4.198 (4.173)       1.482 to 1.486 (1.484)
Launch of ``rep_*``          33    4.056 to 4.198 (4.095)       1.427 to 1.482 (1.449)
Capture of ``apb_*``         40    2.121 to 2.616 (2.517)       0.757 to 0.929 (0.893)
Launch of ``apb_*``          34    2.260 to 2.616 (2.589)       0.772 to 0.929 (0.918)
============================ ===== ============================ ============================

The sign-off clocks check measures port skew as the distance of each port register's arrival from the mean arrival of
its clock, and it counts the scan ports too (``report.json``). Its mean arrivals agree within 2 ps with those of the
latency table without the 5% late derate. The table gives the functional mode, in ns.

========== ====== ============ ========== ===== ================================================
Clock      Corner Mean arrival Port skew  Limit Farthest port register
========== ====== ============ ========== ===== ================================================
clk_core   ss     3.836        0.810      0.5   ``u_region_control.must_repair_rows[2]_reg``, fails
clk_core   tt     2.121        0.458      0.5   ``u_region_control.must_repair_rows[2]_reg``
clk_core   ff     1.392        0.323      0.5   ``u_region_control.must_repair_rows[2]_reg``
clk_apb    ss     2.154        0.337      0.75  ``u_apb_regs.apb_prdata[8]_reg``
clk_apb    tt     1.194        0.149      0.75  ``u_apb_regs.apb_prdata[8]_reg``
clk_apb    ff     0.803        0.082      0.75  ``u_apb_regs.config_cols[1]_reg``
========== ====== ============ ========== ===== ================================================

Port skew on ``clk_core`` at ss fails the specification's 0.5 ns. Only one of the 103 core port registers is over the
limit, ``u_region_control.must_repair_rows[2]_reg`` at 4.645 ns in the check's figures, and it is the last flop of
chain 2, which launches ``scan_out[2]``. The registers of the fault intake and the repair output lie within 3.779 to
4.318 ns in the latency table. In scan shift the limit is 1.2 ns, and every clock passes at every corner with the same
figures.

The same check holds the slew at every register clock pin to 150 ps, which it measures at tt only. Two of the 5,201
pins are over, in both modes, the worst ``u_intake.flt_ready_reg/CLK`` at 159.95 ps, so this item fails too.

The specification balances each SRAM clock pin with the registers that capture its read data, because the macro holds
its read data for only 1 ns after the next rising edge, and the clock report fails a lead of more than 0.30 ns at either
corner. The table gives each read clock (``clk1``) against the latest of those registers, with the block's derates, in
ns. A positive lead means that the SRAM is clocked first.

================================= =========== ============ ========= =========== ============ =========
Macro                             Read clock, Latest       Lead, ss  Read clock, Latest       Lead, ff
                                  ss          capture, ss            ff          capture, ff
================================= =========== ============ ========= =========== ============ =========
``u_row_table.u_bank0.u_macro``   4.769       4.621        -0.148    1.723       1.660        -0.063
``u_row_table.u_bank1.u_macro``   4.767       4.621        -0.146    1.722       1.660        -0.062
``u_col_table.u_bank0.u_macro``   4.515       4.621        0.106     1.623       1.660        0.037
``u_col_table.u_bank1.u_macro``   4.512       4.621        0.109     1.621       1.660        0.039
``u_entry_store.u_bank0.u_macro`` 4.423       4.494        0.071     1.568       1.668        0.100
``u_entry_store.u_bank1.u_macro`` 4.471       4.494        0.023     1.587       1.668        0.081
``u_link_store.u_bank0.u_macro``  4.558       3.914        -0.644    1.622       1.416        -0.206
``u_link_store.u_bank1.u_macro``  4.530       3.914        -0.616    1.612       1.416        -0.196
================================= =========== ============ ========= =========== ============ =========

The clock report passes at both corners. The largest lead is 0.109 ns at ss (``u_col_table.u_bank1.u_macro``) and
0.100 ns at ff (``u_entry_store.u_bank0.u_macro``), within the 0.30 ns limit. The link store's read clocks arrive about
0.6 ns after their 10 capture registers at ss, and its read path pays for that lag. At ss the write clocks (``clk0``)
arrive 0.086 to 0.429 ns after the read clocks.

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
the final netlist of run route_sixteenth, which hold all 5,201 scan flops (chain trace of the scan shift script, in the
make log).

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

On run route_sixteenth the project's scan shift script shifted 976 bits through every chain of the final netlist
(``build/flow/6_final.v``), and no chain returned a wrong bit (make log of the run). The sign-off run times scan shift
at 40 ns on both clocks and passes at every corner, with setup slack of at least 10.258 ns at ss and hold slack of at
least 0.038 ns at ff (``report.json``).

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

On run route_sixteenth the figure passes (idle-power lines of the make log, and ``build/scripts/idle_power/power.txt``).
The netlist was written from ``build/flow/6_final.odb``, the parasitics are those of ``inlet_ra_tt_025C_1v80.spef``,
and the activity of each window is annotated on all 162,112 pins. The busy window runs from 13,000 to 323,300 ns and the
idle window from 324,588 to 329,588 ns, and the workload on the netlist matches the reference model.

====== ==================== ================================ ====================
Window Standard cells (mW)  Clock network, included (mW)     SRAMs, left out (mW)
====== ==================== ================================ ====================
Busy   15.367               8.542                            35.258
Idle   1.644                1.323                            0.142
====== ==================== ================================ ====================

The idle window draws 10.7% of the busy standard-cell power, against the limit of 15%. The clock network, as the power
report of the timer groups it, takes 1.323 mW of the idle figure (80%), which is 8.6% of the busy power. The branches
below a closed gate do not toggle, so in the idle window this is essentially the ungated part of the network, which the
specification counts against the idle budget. The rest of the logic draws 0.321 mW, 2.1% of the busy power.

Views
-----

You build the views with ``make views`` from the routed and filled database ``build/flow/6_final.odb``, and ``make
signoff`` builds them too. They are written to ``build/flow/views/``. Run route_sixteenth wrote every file below from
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

On the views of run route_sixteenth every step passes (``build/flow/logs/8_readback_*.log``). The abstract has 171
signal pins on met2 and met3 (34 west, 34 east, 83 north and 20 south) and the supply pins ``VDD`` and ``VSS`` on met5.
Each port of ``inlet_ra.v`` has a pin of the same direction, and the supply pins match the supply ports of
``inlet_ra.pg.v``. The netlist links with 48,046 cells, eight of them SRAMs, and each SPEF annotates 41,315 of the
41,970 drivers, the 655 drivers without loads being left out. The layout step writes no log of its own. In the output
of ``make views-check`` it reports the single top cell ``inlet_ra``, an extent equal to the abstract's 2,927.02 by
1,951.35 um and the eight SRAM placements of the netlist.

The table is ``build/flow/views/readback.txt`` of run route_sixteenth, in ns. The flat figures are timed from the
netlist, SPEF and constraints views without drive cells or derates, as the models are written, and the derated column
keeps the derates of the constraints view. Ports counts the ports with a timed path. The ``apb_in`` group has 19 of
its 47 ports timed, because the block reads no other APB input bit.

============= ============ =================== ====== ====== ========== ======= =====
Group         Corner       Figure              Model  Flat   Difference Derated Ports
============= ============ =================== ====== ====== ========== ======= =====
``flt_in``    ss_100C_1v60 setup               2.521  2.521  0.000      2.931   33
``flt_in``    ss_100C_1v60 hold                3.090  3.090  0.000      3.291   33
``rep_ready`` ss_100C_1v60 setup               -0.032 -0.032 0.000      0.243   1
``rep_ready`` ss_100C_1v60 hold                1.895  1.895  0.000      2.164   1
``apb_in``    ss_100C_1v60 setup               4.242  4.242  0.000      4.632   19
``apb_in``    ss_100C_1v60 hold                0.941  0.941  0.000      1.103   19
``flt_ready`` ss_100C_1v60 clock to output max 4.961  4.893  0.067      5.138   1
``flt_ready`` ss_100C_1v60 clock to output min 4.921  4.875  0.046      4.632   1
``rep_out``   ss_100C_1v60 clock to output max 5.317  5.268  0.049      5.532   33
``rep_out``   ss_100C_1v60 clock to output min 4.710  4.642  0.067      4.410   33
``apb_out``   ss_100C_1v60 clock to output max 4.768  4.719  0.049      4.955   34
``apb_out``   ss_100C_1v60 clock to output min 3.370  3.296  0.074      3.131   34
``flt_in``    ff_n40C_1v95 setup               0.665  0.665  0.000      0.804   33
``flt_in``    ff_n40C_1v95 hold                1.144  1.144  0.000      1.217   33
``rep_ready`` ff_n40C_1v95 setup               -0.071 -0.071 0.000      0.026   1
``rep_ready`` ff_n40C_1v95 hold                0.730  0.730  0.000      0.825   1
``apb_in``    ff_n40C_1v95 setup               1.276  1.276  0.000      1.402   19
``apb_in``    ff_n40C_1v95 hold                0.370  0.370  0.000      0.414   19
``flt_ready`` ff_n40C_1v95 clock to output max 1.762  1.732  0.030      1.819   1
``flt_ready`` ff_n40C_1v95 clock to output min 1.738  1.719  0.019      1.633   1
``rep_out``   ff_n40C_1v95 clock to output max 1.828  1.808  0.020      1.898   33
``rep_out``   ff_n40C_1v95 clock to output min 1.633  1.603  0.030      1.523   33
``apb_out``   ff_n40C_1v95 clock to output max 1.634  1.613  0.021      1.694   34
``apb_out``   ff_n40C_1v95 clock to output min 1.160  1.129  0.031      1.073   34
============= ============ =================== ====== ====== ========== ======= =====

The models give exactly the flat setup and hold requirements of every input group at both corners. Their
clock-to-output is 0.019 to 0.074 ns later than the flat block's, most at ss, so the models are pessimistic by that
much for your setup and optimistic by as much for your hold.

Sign-off status
---------------

Run route_sixteenth ends with ``SIGNOFF OPEN``, so the block is not signed off (last SIGNOFF line of the make log, and
``report.json``). Twenty-two checks pass: design, size, structure, equiv, rtl, crossings, bench, gatesim, coverage,
mutants, placement, macros, grid, parasitics, corners, constrained, sdc, exceptions, power, ir, goals and faults. The
checks lock, frozen, rebuilt, levels and record do not apply to this run. The project's check scripts all pass (make log
of the run): the floorplan and scan check, the scan shift simulation, the four-state simulation after reset, the clock
report at ss and ff, and idle power. The equivalence checks compare the functional mode only (``scan_en`` and
``test_mode`` at 0) and leave the scan outputs out.

Seven checks are open. Each row gives the failing items of ``report.json``.

=========== ==========================================================================================================
Check       Open in run route_sixteenth
=========== ==========================================================================================================
slack       Setup at ss in the functional mode misses by 3.236 ns (limit 0 ns), on 158 of 10,987 endpoints and by
            84.3 ns in all. The worst path runs from ``u_defer_buffer.head_select[0]_reg`` to
            ``u_defer_buffer.head_col[4]_reg``. Every other slack passes, hold by 0.038 ns at ff at worst, and scan
            shift at every corner
clocks      Port skew of 0.810 ns on ``clk_core`` at ss (limit 0.5 ns), and a clock pin slew of 159.95 ps at tt in both
            modes (limit 150 ps, 2 of 5,201 pins), as in Clocks
electrical  Slew and capacitance in both modes at every corner. At ss 94 pins are over the slew limit (worst 4.136 ns
            at ``_38207_/C1`` against 1.5 ns) and 18 over their capacitance limit (worst 361.4 fF at ``_38197_/Y``
            against 138.3 fF). At tt 6 and 2 pins are over, at ff 2 and 1. Fanout passes
routing     8 met4 short markers, which make 4 shorts. The net on ``din0[11]`` or ``din0[24]`` of
            ``u_row_table.u_bank0.u_macro`` and ``u_col_table.u_bank0.u_macro`` touches the unconnected pin beside it,
            ``dout0[3]`` or ``dout0[9]``. No net is open. The router's checker skips some LEF58_ENCLOSURE rules
lvs         The same 4 shorts. The SRAMs are compared as black boxes
drc         One npc.2 spacing marker at (2,468.90, 1,081.46) um. Density was not checked, and the SRAMs were not checked
            inside
antenna     2 nets over their ratio: ``row_read_address[1]`` on met4 at ``u_row_table.u_bank0.u_macro/addr1[1]``
            (2,937 against 400) and ``net3949`` on met4 at ``u_link_store.u_bank1.u_macro/addr1[1]`` (17,596
            against 400)
=========== ==========================================================================================================

Paths through an SRAM, and the power and IR figures, rest on the SRAM's typical view alone and are estimates.
