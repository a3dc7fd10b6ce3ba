First routing attempt
=====================

This run took the frozen RTL (commit 7bc2a8a, ``MATRIX_SIZE`` 27) through the flow of commit 66e1e2a: the channel
keep-outs, the rebuilt clock tree and global routing with 50 congestion rounds. Global routing still overflows, so the
run did not reach a clean detailed route, the GDS or the full sign-off run.

Figures
-------

Setup is at ss_100C_1v60 and hold at ff_n40C_1v95, in the functional mode. Until global routing the parasitics are
placement estimates.

=============================== ======== ============== ===================== ============ ===========================
Stage                           Cells    Cell area mm2  Setup WNS / TNS (ns)  Hold WNS     Other
=============================== ======== ============== ===================== ============ ===========================
Entering placement              31,591   0.308          .                     .            46.0% starting utilization
Placement, ideal clocks          35,454   0.365          -0.006 / -0.006       .            .
Clock tree, before repair       .        .              -1.952 / -115.6       -0.368       .
Clock tree, after repair        .        .              +0.007 / 0            +0.026       337 hold cells, 3,814 um2
Global route, 50 rounds         .        .              .                     .            8,022 overflow, usage 62.0%
=============================== ======== ============== ===================== ============ ===========================

Cell counts exclude the 8,681 taps. The tree has 264 fine clock gates from synthesis with 439 buffers below them, and
84 nets get a tree of their own. Register clock latency at ss is 3.35 to 5.56 ns (mean 4.55), and 1.24 to 2.08 ns at ff.
The project's scripts on the clock-tree database, with placement parasitics:

========================= ==============================================================================================
Script                    Result
========================= ==============================================================================================
clock_report              PASS. The worst SRAM clock pin leads its capture registers by 0.179 ns at ss and 0.080 ns at ff
                          (limit 0.30 ns)
idle_power                PASS. 1.580 mW idle against 11.798 mW busy, 13.4% (limit 15%)
scan_shift                PASS on the placed netlist. Eight chains of 726, 726, 726, 726, 726, 726, 723 and 164 flops
========================= ==============================================================================================

Global routing
--------------

Global routing reported::

    met1   252785  143845  56.90%   1769
    met2   231470  170029  73.46%   1742
    met3   191569  116117  60.61%   2647
    met4   122531   65227  53.23%   1864
    Total  798355  495218  62.03%   8022     (6,052 routing cells, 4.69 m of wire)

Before the clock tree the same placement overflowed 1,749 times, so the tree's buffers and the hold cells took most of
the remaining tracks. The overflow sits in two places in the spine. The northern one covers the search engine, whose
2,040 flops fill the spine from 800 to 1,500 um, and the southern one the deferral buffer, whose 1,990 flops fill it from
0 to 600 um. Global placement reported a minimum feasible density of 0.64 (340,334 um2 of cells and taps in 535,901 um2
of free rows), so the spine has no room to spread either unit. Routes that find no track there are sent over the inner
columns, whose capacity on met1 to met4 is zero.

Three changes were tried against it, each judged at global routing of the clock-tree database:

=========================================== ===============================================================
Change                                      Result
=========================================== ===============================================================
Routability mode of global placement        25,792 overflow (16,154 routing cells, 5.18 m of wire): worse
20 congestion rounds instead of 50          24,858 overflow, setup WNS -19.3 ns at the global route: worse
Antenna repair after global routing         871 violations, 2,315 diodes, and the reroute of 3,678 nets did not end
                                            within 20 minutes on one thread
=========================================== ===============================================================

Antenna repair is therefore not run in the flow until global routing is clean, and the first two changes were undone.

Diagnosis
---------

The spine holds 85% of the logic at a density of 0.64, because the channels beside the macros carry the nets that must
pass the columns (DR14) and the outline is set by 46% starting utilization. The search engine's incidence matrix and the
deferral buffer's 64-entry compare are the densest wiring of the block, and met1 to met4 do not carry it at that density.
A lower starting utilization or a fifth signal layer would give the room, but both are targets of the specification, so
neither is changed here.

Cell area does not move much with the mapping. Synthesis with ABC's default area-weighted script gave 27,176 cells and
0.271 mm2, and with ``map -a`` 32,850 cells and 0.278 mm2, against 33,294 cells and 0.283 mm2 with the flow's delay
script (ABC's buffers included in all three). The clock tree is the larger lever, since it took the overflow from 1,749
to 8,022: 264 fine clock gates each bring a clock net and a subtree, and clock nets are held to met3 and met4, the two
layers that overflow most. Fewer, larger fine gates and clock routing on met2 to met4 are the next changes to judge at
global routing, before a second detailed routing attempt.

Clock tree trials
-----------------

Two trials followed on the clock tree, judged at global routing like the changes above. Each ran the committed stage
scripts in a folder of its own with four threads, with the one change named:

=============================================== =============== ============ =============== ======================
Trial                                           Fine gates      Overflow     Setup / hold    Idle power
=============================================== =============== ============ =============== ======================
route_first as it stands                        264             8,022        +0.007 / +0.026 13.4%
Clock nets routed on met1 to met4               264             7,363        (same tree)     (same tree)
Fine gates on groups of 16 registers or more    118             2,622        -0.140 / +0.050 16.0% (limit 15%)
Groups of 8 or more, clock nets on met1 to met4 203             4,395        -0.379 / +0.050 12.2%
=============================================== =============== ============ =============== ======================

Setup and hold are after the tree's repair, and idle power is on the clock-tree database with placement parasitics.
With groups of 16, synthesis gives 34,881 cells, 33,065 enter placement (0.314 mm2), the die grows to 2252.63 by 1501.76
um and 36,838 cells are placed. Global routing then overflows mainly in met3 and met4 (991 and 908), in the same two
units, and hardly any route crosses a macro. The idle limit is lost, because the registers of the groups below 16 run
ungated.

The flow now gates groups of eight or more and routes clock nets on met1 to met4 (the last trial, run route_first_g8).
There, synthesis gives 33,512 cells, 31,828 enter placement (0.309 mm2), the die is 2244.80 by 1496.54 um, and 35,522
cells are placed (0.364 mm2) with WNS +0.010 ns. After the tree and its repair setup misses by 0.379 ns (TNS -0.586
ns) with 471 hold cells (4,732 um2), register clock latency at ss is 3.49 to 5.55 ns, the worst SRAM clock lead is
0.027 ns at ss and 0.079 ns at ff, and idle power is 12.2% (1.594 of 13.051 mW). Global routing overflows 4,395 times
(met1 830, met2 1,226, met3 1,610, met4 729). The picture doc/images/congestion.png shows its overflowed routing cells,
drawn by ``flow/congestion_image.py``.

Detailed routing
----------------

The routing script stopped at once on its first use (``DRT-0509``: the layer options of ``detailed_route`` are gone from
this OpenROAD), so the layers now come from ``set_routing_layers`` alone. Detailed routing of the route_first database
(8,022 overflow) was then started with eight threads, to measure the router on it. Its first round reported::

    Completing 60% with 86096 violations.
    Completing 70% with 86096 violations.

It was stopped there, in its first round, after about 45 minutes, because the flow had moved on to gating groups of
eight and no later round could have ended before this record was written.

What was not run
----------------

Detailed routing finished no run, so there is no DRC count, routed timing, GDS, hand-off view or full sign-off run. The
timing ECO stage (5_3_eco) has never run. The project's scripts ran on the clock-tree and placed databases, not on a
final netlist with extracted parasitics, and the scan shift simulation did not run on route_first_g8.
