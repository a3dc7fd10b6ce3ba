Mutant runs
===========

``signoff run signoff/inlet_ra.toml --only mutants`` draws 30 mutants over all modules and 20 more in control logic. The
bars are 26 of 30 and 14 of 20.

First run
---------

The first run stopped before any mutant, because the workload failed on the RTL as Yosys reads it::

    error run: with no mutant on, run test=workload of inlet_ra_tb does not pass on the RTL as Yosys reads it:
    BENCH FAIL: region repairable: cause 5, expected 0

Region control was the only unit whose Yosys reading failed the bench (each unit was swapped in alone). Its must-repair
and sparse line lists were written through a variable part-select (``list[count * 10 +: 10] <= line``), and the Yosys
front end dropped every write but the first. The synthesized design therefore walked one must-repair line of five, loaded
cells that the other lines cover, and pruned the search at its first node. Each list slot is now written under its own
compare, and the same netlist bug no longer reaches synthesis.

Results
-------

============================================ ============= ==============
Run                                          All modules   Control logic
============================================ ============= ==============
Bench as first written                       19 of 30      15 of 20
Directed tests for survivors added           23 of 30      17 of 20
Search engine restructured (173b9f5)         21 of 30      14 of 20
MATRIX_SIZE 25 (3d18349)                     21 of 30      14 of 20
Column slot 17 revisit added                 22 of 30      14 of 20
MATRIX_SIZE 27 (7bc2a8a)                     21 of 30      14 of 20
Row slot 16 and five-fault queue added       23 of 30      15 of 20
============================================ ============= ==============

The added tests check each port at the asynchronous assertion of its reset, send two CONFIG writes back to back before a
one-fault region, load 32 matrix columns with later rows revisiting slots 16 to 31, reach a deep search node whose first
live row is slot 11, and walk a must-repair row and column whose faults sit at entries 128 to 137. The random runs also
switch a row level in row slot 3 to a column while the row's other cell sits in column slot 25 or 26, revisit column
slot 17 after all 27 column slots are taken, and reach row slot 16 as the first open row. The DR4 run fills the
insertion queue to five faults. The run at 3d18349 already had the switch regions, the revisit row was run at
MATRIX_SIZE 25, and the last row was run at the commit that adds these tests.

Note that a mutant draw depends on the matrix size. Each size draws a new set from the search engine, while the
survivors in the other units are the same mutants under new numbers.

Survivors at MATRIX_SIZE 27
---------------------------

The draw at 7bc2a8a left nine survivors over all modules and six in control logic. Three of them can be reached, and
each now has a region that fails with the mutant and passes without it. Each mutant was applied by hand to a copy of the
RTL, and the runs below then failed on its region.

====== ======================================================= ==================================================
Mutant Change                                                  Region that catches it
====== ======================================================= ==================================================
13     Column match of column slot 17 stuck at 0               Column slot 17 revisited (random runs)
18     Group term of column slot 14 for row slots 16 to 19     Row slot 16 after three columns (random runs)
92     Place 3 of the queue's entry index kept on a pop        Promotions that fill the queue to five (DR4 run)
====== ======================================================= ==================================================

The revisit region now fills all 27 column slots before row 606 revisits column 717 in slot 17. With mutant 13 the
revisit takes a 28th slot, and the load overflows with cause 4 instead of 5. The row slot 16 region also
catches it, because its second column of four sits in slot 17.

The row slot 16 region gives rows 100 to 103 four cells each in column slots 0 to 15, and three columns of four cells
(520 to 522) clear row slots 4 to 15. Row 130 in slot 16 has one cell, in column slot 15. The search takes the four rows,
then the three columns, and after the third column the first open row is slot 16. Mutant 18 sets the term of the open
column slot 14 there. The fourth column push then takes slot 14 instead of 15, and the search ends without a cover after
42 nodes instead of a cover after 9.

Mutant 92 was listed as unreached because the queue seemed never to hold more than four faults. The DR4 sequence
reaches only four because its last promoting arrival is the last beat, so its pushes meet a pop. One more arrival holds
the lookup stage in that cycle, and the queue reaches five. The mutant then hands the last promoted fault the entry index
of the one before it, and that fault's own deferral entry is never freed. A later repeat of cell (7,7) then hits that
entry and is dropped, where the model stores it again (13 entries instead of 14). The first mismatch of each run::

    [  41550.5 ns] MISMATCH rep_data: dut 0000020b model 00000000 (core cycle 3324, apb cycle 1662)
    [  42175.5 ns] MISMATCH rep_data: dut 002a028b model 00000000 (core cycle 3374, apb cycle 1687)
    [  18800.5 ns] MISMATCH rep_data: dut 00099043 model 00000000 (core cycle 1504, apb cycle 752)

The first line is mutant 13 with the row slot 16 region left out. The unchanged RTL passes every run. You can repeat a
check by editing the mutant into a copy of the RTL and building the testbench against that copy.

The other twelve survivors change no port under any input. The proof that signoff attempts for each did not finish on a
design of this size. They stay survivors, and the 26 of 30 bar is missed with 23, while control logic meets its bar with
15 of 20. The number in the draw at
MATRIX_SIZE 25 is given in parentheses.

A forward node of the search has at most four rows and four columns taken, and a column in the matrix holds at most R
cells. At most 20 rows are therefore dead before the first live row, which is never past row slot 20. Only the first live
row is ever covered, and the live count of a row past slot 20 is never read.

========= ===============================================================================================================
Mutant    Reason no input reaches it
========= ===============================================================================================================
3 (3)     The pending flag of deferral entry 30 in the column promotion. A region defers at most R + C (8) lonely faults,
          lowest free entry first, and aborts on the next, so entries 8 to 63 are never valid
8 (8)     The write enable of entry-store bank 1, which holds indices 512 and up. A region that stores that many faults
          either aborts at 1,024 or overflows the matrix, and neither outcome depends on the entry words
16        Cell (row slot 25, column slot 5) in the count update of row slot 25, whose count is never read
17 (14)   A column-candidate index bit of deferral entry 60, which is never valid
22 (19)   A row compare bit of deferral entry 58, which is never valid
28 (26)   The sparse-column select of slot k at or above the sparse count. That field is 0, and the line that belongs
          in the same beat field is assigned after it
29 (27)   One extra entry-store read in the check cycle, which the walk or load replaces before its data is used
95 (95)   The I/O field loaded into deferral entry 26, which is never valid. An I/O field never reaches a port
96 (96)   The row field loaded into deferral entry 20, which is never valid
97 (97)   The count update of row slot 22 when a column changes, whose count is never read
99 (99)   The walk's line select, set one cycle early, while the walk is idle
103 (103) The live total step while the engine is idle. No line changes then, so the step adds zero
========= ===============================================================================================================

Note that survivors 3, 17, 22, 95 and 96 come from one weakness of the plan. The deferral buffer holds 64 entries, as
the requirements ask, but the abort on more than R + C lonely faults means that at most eight are ever used.

Survivors at MATRIX_SIZE 32
---------------------------

The restructured search engine left seven new survivors at 32. Two of them hide the first live column after a row level
in row slots 0 to 3 is switched to a column whose other cell sits in column slot 25 or 26, and the two switch regions
catch them. These regions need at least 27 matrix columns. The other five depend on row slots past 20 or on the idle
engine, and change no port.

Survivors at MATRIX_SIZE 25
---------------------------

At 25 the revisit region caught the column match of column slot 17, and two search survivors had no test: the group term
of column slot 14 for row slots 16 to 19, which is mutant 18 at 27, and bit 2 of the live count of row slot 14, which the
draw at 27 does not hold.
