First placement at full size
============================

The first complete run of the flow took the RTL of commit f6f89eb (MATRIX_SIZE 32) through synthesis, floorplan, power
grid, scan stitching and placement at the 12.5 ns core clock.

Figures
-------

================================== =========================================
Item                               Value
================================== =========================================
Cells at synthesis                 32,129 (search engine 17,387, deferral buffer 10,200)
Cells entering placement           31,999, 0.341 mm2, 5,645 scan flops
Die                                2267.8 by 1511.9 um (3:2)
Starting utilization               46.0%
Cells placed, taps excluded        39,679 (35,131 before timing repair)
WNS, TNS at ss, ideal clocks       -6.66 ns, -3,062 ns
================================== =========================================

Worst paths
-----------

The worst path ran from the insertion queue's head pointer to the decide stage's promotion flags::

    u_defer_buffer.queue_head[1]_reg/Q   0.739  0.739
    _28001_/X (mux4_4)                   1.199  3.407
    rebuffer7718/X (buf_1)               0.220  4.315
    ... 40 buf_1 cells in series ...
    rebuffer7603/X (buf_1)               0.383 12.458
    _33981_/X (or4_4)                    1.221 18.080
    u_table_update.s2_row_candidate_valid_reg/D
    slack -6.658

Its logic is about 9 ns: the 8:1 mux of the queue head, the fan-out of the lookup row to 64 comparators and the OR of
their hits. Timing repair added a chain of 40 single-drive buffers, 8.7 ns in all, on the lookup row net. The second
family was the search engine's node path (-5.5 ns), where the lowest-one search of the first live row came out of ABC
as a ripple of nor4 and nand4 cells::

    u_search_engine.col_covered[3]_reg/Q   1.052  1.052
    _38017_/Y (nor4_4) ... _38033_/Y (nor4_4)    8.718
    _46705_/Y (nor4_4)                     1.265 15.262
    u_search_engine.level_col[37]_reg/D   16.907
    slack -5.458

Diagnosis and fixes
-------------------

* The buffer chain is a fault of the repair step, not of the logic. Timing repair now runs without its rebuffering
  move, and design repair still buffers the high-fanout nets.
* The lookup fault now comes from registers with no pointer mux.
* The search engine's lowest-one searches are built in two explicit levels, groups of four lines and a group priority,
  so that synthesis cannot form the ripple. The node loop is cut at registers holding the lines that the current node
  changes, and the next first live cell is found in parallel for the row-push and column-push outcomes.
* Synthesis maps with a delay script in ABC, whose mapping target of 3.5 ns (not the period) keeps the searches from
  being rebuilt as ripples.

The mid channel came out at 89.7 um, not the 120 um of the plan, because the cell area is 0.341 mm2 rather than the
0.40 mm2 that the plan assumed, and the 46% starting utilization binds. The floorplan check was first written with a
floor of 100 um and failed on this run.
