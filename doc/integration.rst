Inlet-RA integration
====================

Inlet-RA is one redundancy analyzer of the failure-capture ASIC, hardened as a flat block on sky130 (sky130_fd_sc_hd)
with eight sky130_sram_2kbyte_1rw1r_32x512_8 macros inside it. You place it as a hard macro, feed its supply straps from
the chip grid and time it at the chip level from its Liberty models. The ports and registers are specified in the
interface description, and the function, floorplan and clocking in the specification.

The sizes and places on this page were measured in run route_third (flow of commit 92c3f5c), on its floorplan and
power grid databases. Pins, macros and the power grid are fixed at the floorplan and do not move in later stages. The
views of that run were written from a final database whose detailed route is unfinished, so none of them is signed
off, and this page gives no timing or parasitic figure from them. The IR drop of that run, 12.0 mV or 0.67% of the
supply from the feed points below, is an estimate on the SRAMs' typical-only views.

Those sizes belong to the first outline, a 2244.80 by 1496.54 um die, which the specification's floorplan section has
replaced with a 2,927.03 by 1,951.35 um die at 46% of instance area, with a 200 um spine and strips of rows beside every
macro long edge. The arrangement by array and bank, the pin edges and the grid's construction stay as described here,
but the die size, macro coordinates, channel widths, strap counts and feed points below are those of the first outline
until a routed database at the new outline is measured.

Views
-----

You build the views with ``make views`` from the routed and filled database ``build/flow/6_final.odb``. ``make signoff``
builds them too. The views are written to ``build/flow/views/``.

=============================== ====================================================================================
File                            Contents
=============================== ====================================================================================
``inlet_ra.gds``                Layout, with the standard cells and SRAMs merged in
``inlet_ra.lef``                Abstract with pins, supply straps and obstructions on every layer that the block uses
``inlet_ra.v``                  Netlist without supply pins, fill, taps and decap cells
``inlet_ra.pg.v``               Netlist with supply pins, taps and decap cells, for LVS
``inlet_ra_ss_100C_1v60.spef``  Parasitics extracted with the kit's maximum RC rules
``inlet_ra_ff_n40C_1v95.spef``  Parasitics extracted with the kit's minimum RC rules
``inlet_ra_func_<corner>.lib``  Timing model of functional mode at one corner
``inlet_ra_shift_<corner>.lib`` Timing model of scan shift at one corner
``inlet_ra_func.sdc``           Constraints of functional mode, as the block was signed off
``inlet_ra_shift.sdc``          Constraints of scan shift, as the block was signed off
=============================== ====================================================================================

The SDC views are written by the timer from the committed constraints, so they stand alone. Their port delays refer to
a register pin inside the block (``-reference_pin``), which is only meaningful with the block's netlist and SPEF.

Outline and pins
----------------

The die is 2244.80 um by 1496.54 um (3:2) and the core 2234.68 um by 1482.40 um. The signal pins sit on the die
edge. The table gives the pins of each edge with the span of their centres along that edge, measured from the die's
lower left corner.

======== ===== =============================================================== ==================
Edge     Layer Ports                                                           Span (um)
======== ===== =============================================================== ==================
West     met3  ``flt_valid``, ``flt_ready``, ``flt_data[31:0]``                y 725.22 to 770.10
East     met3  ``rep_valid``, ``rep_ready``, ``rep_data[31:0]``                y 725.22 to 770.10
North    met2  ``clk_apb``, ``rst_apb_n``, the ``apb_*`` ports                 x 1072.95 to 1306.63
South    met2  ``clk_core``, ``rst_core_n``, ``scan_en``, ``test_mode``        x 1120.79 to 1123.55
South    met2  ``scan_in[7:0]``, ``scan_out[7:0]``                             x 938.63 to 952.43
======== ===== =============================================================== ==================

The fault intake and the repair output enter the block through the horizontal channel at mid-height, so you should
route those buses to the west and east edges at that height. Signal routing inside the block uses met1 to met4 only.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS`` at 1.8 V. The SRAM pins ``vccd1`` and ``vssd1`` and the standard
cells' ``VPWR`` and ``VGND`` are joined to them inside the block.

================ ===================================================================================================
Layer            Grid
================ ===================================================================================================
met1             Standard-cell rails
met4             Vertical strap pairs of ``VDD`` and ``VSS``, 1.6 um wide and 1.8 um apart, 16 pairs on a 145.10 um
                 pitch, kept at least 19.9 um clear of the SRAMs. Four pairs run the full core height (one in each
                 strip between an outer and an inner column and two in the spine, 72 um either side of its centre
                 line), and the other 12 only cross the mid channel. The pitch leaves the spine's vertical tracks to
                 signals (runs/route_second.rst)
met5             Horizontal straps 1.6 um wide across the full die width, 59 of ``VDD`` and 54 of ``VSS``. Eight
                 of them lie on the SRAMs' met4 supply bars (four of each net), and the rest alternate between the
                 nets 13.6 um apart
================ ===================================================================================================

The met5 straps are the block's supply pins in the abstract. You must feed each met5 strap at both of its ends, on the
west and the east edge of the block, because static IR drop is analysed with those 226 points (118 on ``VDD`` and 108 on
``VSS``) as the only sources. The points are listed in ``signoff/inlet_ra.power.toml``. The block's drop from those
points must stay within 3% of the supply on each rail, with each SRAM taken as 6 mW. Any drop in your grid up to the
feed points adds to it, so the chip must share the limit between its grid and the block.

Macro placement
---------------

The eight SRAMs are turned 90 degrees, so each stands 683.10 um tall and 416.54 um wide, and they stand in four columns
of two. The row table's banks face each other across the north half of the logic spine between the two inner columns,
and the column table's banks across the south half, each with its read port toward the spine. The entry store fills
the west column and the link store the east column. Each macro is placed with its read address and clock toward the
horizontal mid channel.

================================= ====== ===== =========== ======================== ================
Instance                          Column Row   Orientation Origin x, y (um)         Read data faces
================================= ====== ===== =========== ======================== ================
``u_entry_store.u_bank0.u_macro`` 0      North R270        25.30, 787.40            East
``u_entry_store.u_bank1.u_macro`` 0      South MXR90       25.30, 28.40             East
``u_row_table.u_bank0.u_macro``   1      North R270        497.26, 787.40           East
``u_col_table.u_bank0.u_macro``   1      South MXR90       497.26, 28.40            East
``u_row_table.u_bank1.u_macro``   2      North MYR90       1331.24, 787.40          West
``u_col_table.u_bank1.u_macro``   2      South R90         1331.24, 28.40           West
``u_link_store.u_bank0.u_macro``  3      North MYR90       1803.20, 787.40          West
``u_link_store.u_bank1.u_macro``  3      South R90         1803.20, 28.40           West
================================= ====== ===== =========== ======================== ================

Each macro has a 20 um halo, in which no standard cell is placed. The channel between an outer and an inner column is
55.42 um wide (two halos and a 15 um strip of rows that carries a met4 strap pair), the spine is 417.44 um wide and the mid
channel 75.90 um tall. No macro edge is flush with the core edge, because each edge of the turned macro carries pins.
All macros are placed FIRM by the floorplan script, and you must not move them within the block.

Soft placement blockages cover both channels between an outer and an inner column, and the mid channel on each side of
the spine. They keep the logic in the spine, because the nets that pass the columns run in these channels and the macros
block met1 to met4. The blockages are soft, and placement still legalizes some of the block's cells there, most of
them buffers. The keep-outs are inside the block and change nothing that you see at its boundary.

Clocks and resets
-----------------

========== ============== ============== =============================================================================
Port       Functional     Scan shift     Notes
========== ============== ============== =============================================================================
clk_core   12.5 ns        40 ns          Reaches the SRAMs, the core registers and scan chains 0 to 6
clk_apb    25 ns          40 ns          Asynchronous to ``clk_core``, reaches the APB registers and scan chain 7
rst_core_n Asynchronous   Bypassed       Active low, released through a synchronizer on ``clk_core``
rst_apb_n  Asynchronous   Bypassed       Active low, released through a synchronizer on ``clk_apb``
========== ============== ============== =============================================================================

Each clock has a tree inside the block, and each tree begins at its port. The Liberty models carry the tree's
insertion delay as the minimum and maximum clock tree path of each clock pin, so your tree can balance against it.
Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells, which are held open during scan shift by ``scan_en``.

You can assert either reset at any time with no relation to a clock. Its release is bounded to 12.5 ns in the
constraints, and it is taken in by the block's synchronizer. No port accepts a transfer while the logic behind it
is in reset (``flt_ready`` and ``apb_pready`` are low). What each reset does to a region in progress is given in the
interface description.

Port budgets
------------

The constraints give the outside world the following share of each path, measured from the mean clock arrival at the
block's registers.

=========================================== =========== ============ ===============
Ports                                       Clock       Input (ns)   Output (ns)
=========================================== =========== ============ ===============
``flt_*``                                   clk_core    5.0          5.0
``rep_*``                                   clk_core    6.0          6.0
``apb_*``                                   clk_apb     10.0         10.0
``scan_in[6:0]``, ``scan_out[6:0]``         clk_core    3.125        3.125
``scan_in[7]``, ``scan_out[7]``             clk_apb     6.25         6.25
All ports in scan shift                     its clock   10.0         10.0
=========================================== =========== ============ ===============

The inputs are assumed to be driven by ``sky130_fd_sc_hd__buf_4``, and the outputs to see 20 fF.

Scan
----

Full scan has eight chains. Chain *i* runs from ``scan_in[i]`` to ``scan_out[i]``. You shift with ``scan_en`` and
``test_mode`` both at 1, and hold both at 0 in functional operation. ``test_mode`` also bypasses the reset
synchronizers, so the resets reach the registers directly during test. Hold both resets deasserted while you shift, as
the shift mode's constraints assume.

======= ========= ======================
Chain   Clock     Flops
======= ========= ======================
0 to 5  clk_core  726 each
6       clk_core  723
7       clk_apb   164
======= ========= ======================

The chains are stitched by placement, so their order follows the layout and is read from the netlist view.

Timing models
-------------

One model is written for each mode and corner, each in a timing session that holds that corner alone. With both
corners in one session, the fast model would take the slow corner's clock-to-output and hide hold misses at the chip
level.

================= ======================== ============ ======================================================
Corner            Standard cells           RC           SRAM
================= ======================== ============ ======================================================
``ss_100C_1v60``  ss, 1.60 V, 100 C        Maximum      Typical view (1.8 V, 25 C), derated by 10%
``ff_n40C_1v95``  ff, 1.95 V, -40 C        Minimum      Typical view (1.8 V, 25 C), derated by 10%
================= ======================== ============ ======================================================

The models include the 5% on-chip variation derate of the block's constraints on cells and nets. Note that the SRAM
release has only a typical view, which stands in at both corners. Arcs that pass through an SRAM, and any slack or
budget that rests on one, are therefore estimates.

The models leave out the drive cells of the block's constraints, because the model generator would otherwise add the
clock port's driving cell to every arc. You time the ports with your own drivers and loads. The functional models have
no arcs on the scan ports and ``test_mode``, which are held at 0 in that mode, so you time chip-level scan with the
shift models.
