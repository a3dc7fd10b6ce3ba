Fourth placement: matrix size and placement repair
==================================================

These runs set ``MATRIX_SIZE`` from the placed cell count and changed how placement repair buffers the netlist. All are
full-design runs of the committed flow stages, with global routing tried on the placed database to judge each change.

Matrix size
-----------

Synthesis was run with ``MATRIX_SIZE`` set on the command line (``MATRIX_SIZE=N make synth`` into separate folders),
with the synthesis script of commit 48a4bbb.

=========== ================ ===================================================
MATRIX_SIZE Synthesis cells  Placed cells (taps excluded)
=========== ================ ===================================================
24          31,218           .
25          31,770           35,600 with gain buffering, 34,279 without
26          32,616           .
27          33,294           35,865 (commit 7bc2a8a, flow of commit 76f48c4)
28          33,930           .
32          37,404           41,905 with gain buffering (place_third)
=========== ================ ===================================================

Each step of the parameter moves synthesis by about 700 cells. With gain buffering, placement added 12% to the
synthesized count, and 25 came nearest 36,000. Without it placement adds 8%, so 27 is nearest, and the flow now places
35,865 cells at 27. ``MATRIX_SIZE`` is 27 from commit 7bc2a8a.

Placement repair
----------------

At ``MATRIX_SIZE`` 25 the gain buffering of ``repair_design -buffer_gain`` inserted 5,289 buffers in 15,452 nets and grew
the cell area from 0.296 to 0.420 mm2. Global routing of that placement ended with more than 20,000 overflowed routing
cells (the report stops there) and routes spread over every macro. Limiting the buffers to ``buf_6`` or to ``buf_4``
changed nothing (0.417 and 0.423 mm2), because the smaller buffers came in larger numbers.

Design repair alone, without gain buffering, strings the reset and scan enable nets into chains of 20 buffers. The flow
now builds a buffer tree (``rsz::fully_rebuffer``) on the 185 nets of more than 32 loads and repairs the rest with plain
``repair_design``:

======================================= ============ =============== ============== ==================================
Placement at MATRIX_SIZE 25             Cells        Cell area mm2   WNS / TNS (ns) Global route overflow
======================================= ============ =============== ============== ==================================
Gain buffering                          35,600       0.420           -0.259 / -0.59 more than 20,000 cells
Trees on nets of more than 32 loads     34,279       0.359           -0.012 / -0.01 15,743 (usage 66.0%)
======================================= ============ =============== ============== ==================================

Global routing of these trials used layer adjustments of 0.25, 0.2, 0.05 and 0.05 on met1 to met4, against 0.45, 0.35,
0.1 and 0.1 before. A second ``repair_design`` now follows placement's timing repair, because a cloned nand4 was left
at 1.9 ns of slew, 0.8 ns past the limit.

Congestion
----------

The overflow left at 25 was mostly routes forced over the inner columns, whose capacity is zero on met1 to met4. The
nets were logic nets between the spine and cells that global placement had put in the mid channel and the strips beside
the outer columns, and the intake nets from the west edge. Soft blockages now keep logic out of the mid channel beside
the columns. At 27 the placement gives:

============================= ============================================================
Item                          Value
============================= ============================================================
Cells entering placement      31,591, 0.308 mm2
Die                           2244.37 by 1496.24 um, starting utilization 46.0%
Spine, mid channel            407.78 um between macros, 75.90 um between macro rows
Placed cells                  35,865 (8,681 taps excluded), 0.374 mm2
Setup at ss, ideal clocks     WNS -1.023 ns, TNS -8.0 ns
Global route trial            25,974 overflow (met1 14,847, met2 7,999, met3 2,220, met4 908), usage 71.6%
============================= ============================================================

The worst paths are SRAM reads of the column table's bank 0 into the commit stage::

    u_col_table.u_bank0.u_macro/dout1[30]   6.737   (falling edge)
    wire4212 .. wire4209 (4 repeaters)      7.642
    _27537_/X (mux2_4, bank select)         8.503
    u_table_update.s3_col_count[3]_reg/D   12.706   slack -1.023

Overflow grew from 25 to 27. The picture of the trial still shows routes over all four columns, and the 443 nets that
cross macros include logic that placement put in the strips beside the outer columns, so a trial with soft blockages
over the strips followed (run place_fourth_d). It took the overflow to 1,749 and placed WNS to -0.006 ns, and the flow
has kept those blockages since. The mid channel is 75.9 um tall, below the plan's 120 um, because the outline follows
the cell area at 46% starting utilization.

What was not run
----------------

Detailed routing on these trial databases. The global route trials read the placed database without a clock tree.
