Placement with the restructured search engine
=============================================

This run took commit 173b9f5 (MATRIX_SIZE 32) through synthesis and placement with the flow of the first clock-tree run:
the delay script in ABC, ABC's buffers removed at the floorplan, and timing repair without rebuffering. Only the search
engine changed from the previous run.

================================== ===================== =====================
Item                               clock_tree_first      place_second
================================== ===================== =====================
Cells entering placement           35,444                34,400
Cells placed, taps excluded        41,235                40,744
Cell area placed (mm2)             0.481                 0.494
Starting utilization               45.4%                 45.9%
WNS at placement (ns)              -4.637                -2.930
TNS at placement (ns)              -1,474                -91
================================== ===================== =====================

The worst path runs from the search engine's column-change
register back to itself, through a ripple of nor2 and inverter pairs::

    u_search_engine.col_change[5]_reg/Q   0.966  0.966
    _47584_/Y (nor3_4)                    0.549  6.712
    _47586_/Y (nor2_8) ... _47742_/Y (nor2_8)   11.197
    _50906_/Y (nor2_1)                    0.086 13.644
    u_search_engine.col_change[3]_reg/D
    slack -2.930

All other endpoints outside the search engine have positive slack. The placement goal of -0.63 ns is not met.

Placed runs of the search engine alone show the cause. With the flow's ABC script of this run (``dc2`` and ``map -D
12500``), ABC rebuilds the two-level searches as ripple chains that its own estimate calls fast, and the unit misses by
about 3.7 ns. Mapping to a 3.5 ns target without ``dc2`` gave +0.46 ns on the unit alone, for 4.6% more cells in the unit.
The flow now maps that way, and the next placement of the whole block judges it.

The placed cell count, 40,744, is above the 36,000 that MATRIX_SIZE is meant to approach. Synthesis alone gives 31,071
cells at MATRIX_SIZE 24, 34,171 at 28 and 37,717 at 32 (with the previous search engine and ABC's buffers), about 830
cells for each step of one. The size is to be set once design repair stops inflating the cell area (run
clock_tree_first), because the placed count depends on it.
