Placement with the 3.5 ns mapping target
========================================

This run took commit 9eeb856 (MATRIX_SIZE 32) through synthesis and placement. The only change from place_second is the
ABC script: ``map`` and the sizing steps target 3.5 ns instead of the period, and ``dc2`` is left out.

Figures
-------

================================== ===================== =====================
Item                               place_second          place_third
================================== ===================== =====================
Cells at synthesis                 .                     37,404
Cells entering placement           34,400                35,480
Cells placed, taps excluded        40,744                41,905
Cell area placed (mm2)             0.494                 0.499
Die (um)                           2264.6 by 1509.7      2273.8 by 1515.9
Starting utilization               45.9%                 46.0%
WNS at placement (ns)              -2.930                -0.306
TNS at placement (ns)              -91                   -1.1
================================== ===================== =====================

Synthesis by unit: search engine 18,957 cells, deferral buffer 13,021, region control 2,312, list manager 734, APB
registers 452, intake 246.

Worst paths
-----------

Only two endpoints fail, both on the SRAM read path into the commit stage::

    u_col_table.u_bank0.u_macro/clk1 (fall)        6.250
    u_col_table.u_bank0.u_macro/dout1[27]   0.447  6.697
    wire6408/X ... wire6404/X (5 buffers)   1.273  7.970
    _31044_/X (mux2_8, bank select)         0.791  8.761
    ... count and limit logic ...                 11.737
    u_table_update.s3_col_count[0]_reg/D   required 11.431
    slack -0.306

The row table's bank 0 follows at -0.259 ns. The search engine's node loop, the worst path of the previous runs, now has
positive slack (+0.043 ns on ``col_change``). The placement goal of -0.63 ns is met.

The read data of the column table's bank 0 passes five repeaters (1.27 ns) before it reaches the bank select, so the
table logic sits far from that bank's read pins. Pulling the commit-stage registers toward the read ports, or placing
the read-data buffers of DR9 at the pins, is the next fix.

What was not run
----------------

The clock tree, routing and sign-off were not run on this netlist. The placed cell count is 5,905 above the 36,000 that
MATRIX_SIZE is meant to approach, and MATRIX_SIZE has not been changed yet.
