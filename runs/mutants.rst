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

========================================= ============= ==============
Run                                       All modules   Control logic
========================================= ============= ==============
Bench as first written                    19 of 30      15 of 20
Directed tests for survivors added        23 of 30      17 of 20
Search engine restructured (173b9f5)      21 of 30      14 of 20
MATRIX_SIZE 25 (3d18349)                  21 of 30      14 of 20
Column slot 17 revisit added              22 of 30      14 of 20
========================================= ============= ==============

The added tests check each port at the asynchronous assertion of its reset, send two CONFIG writes back to back before a
one-fault region, load 32 matrix columns with later rows revisiting slots 16 to 31, reach a deep search node whose first
live row is slot 11, and walk a must-repair row and column whose faults sit at entries 128 to 137. The random runs also
switch a row level in row slot 3 to a column while the row's other cell sits in column slot 25 or 26, and load a cell into
column slot 17 after all 25 column slots are taken. The run at 3d18349 already had the switch regions, and the last row
was run at the commit that adds these tests.

Note that a mutant draw depends on the matrix size. MATRIX_SIZE 25 drew a new set from the search engine, while the
survivors in the other units are the same mutants under new numbers.

Survivors at MATRIX_SIZE 32
---------------------------

The restructured search engine left seven new survivors. Two of them can be reached. Survivor 14 (bit 0 of
``first_open_group`` inverted in the scan of column slot 25) and survivor 2 (``scan_bits[26]`` stuck at 0) hide the first
live column after a row level in row slots 0 to 3 is switched to a column, when that row's other cell sits in column slot
25 or 26. The two switch regions do this. Each mutant was applied by hand to a copy of the RTL, and both random
runs then fail on its region, because the result comes later than the model's::

    [  35325.5 ns] MISMATCH flt_ready: dut 00000000 model 00000001 (core cycle 2826, apb cycle 1413)
    [  38750.5 ns] MISMATCH flt_ready: dut 00000000 model 00000001 (core cycle 3100, apb cycle 1550)

The unchanged RTL passes every run. The switch regions need at least 27 matrix columns and overflow at 25.

A forward node has at most four rows and four columns taken, of at most four cells each, so the first live row is never
past row slot 20. Only the first live row is ever covered, so the count of a row above slot 20 is never read. Survivors
17, 21, 25 and 98 depend on such rows, and 103 is equivalent.

====== ==================================================================================================================
Mutant Reason no input reaches it
====== ==================================================================================================================
17     Cell (row slot 25, column slot 5) in the count update of row slot 25, whose count is never read
21     The group term of column slot 12 for row slots 24 to 27, used only when the first open row lies there
25     The live cells of row slot 28 in column slots 20 to 23, used only when row slot 28 is the first open row
98     The count update of row slot 22 when a column changes, whose count is never read
103    The live total step while the engine is idle. No line changes then, so the step adds zero
====== ==================================================================================================================

Survivors at MATRIX_SIZE 25
---------------------------

Survivor 2 of the new draw (the column match of column slot 17 stuck at 0) is caught by the revisit region. With the
mutant the revisit needs a 26th column slot, so the load overflows (cause 4 instead of 5)::

    [  40350.5 ns] MISMATCH flt_ready: dut 00000001 model 00000000 (core cycle 3228, apb cycle 1614)

Two survivors are still open, because neither a test nor a proof exists for them. Survivor 15 inverts the group term of
column slot 14 for row slots 16 to 19, which matters only when the first open row lies there. Survivor 22 holds bit 2 of
the count of row slot 14 at 1, which matters only when row slot 14 is covered. Both need a search that closes at least
14 rows before it covers one, and a random search of 200,000 matrices against the search engine alone did not reach
survivor 22.

The survivors below change no port under any input. The number in the earlier draw is given in parentheses. The proof
that signoff attempts for each did not finish on a design of this size, so they stay survivors, and the 26 of 30 bar is
missed.

========= ===============================================================================================================
Mutant    Reason no input reaches it
========= ===============================================================================================================
3 (3)     The pending flag of deferral entry 30 in the column promotion. A region defers at most R + C (8) lonely faults,
          lowest free entry first, and aborts on the next, so entries 8 to 63 are never valid
8 (8)     The write enable of entry-store bank 1, which holds indices 512 and up. A region that stores that many faults
          either aborts at 1,024 or overflows the matrix, and neither outcome depends on the entry words
14 (16)   A column-candidate index bit of deferral entry 60, which is never valid
19 (23)   A row compare bit of deferral entry 58, which is never valid
26        The sparse-column select of slot k at or above the sparse count, whose field is 0 either way
27        One extra entry-store read in the check cycle, which the walk or load replaces before its data is used
92 (92)   Place 3 of the insertion queue's index, which keeps its value on a pop. After a pop from four faults place 3 is
          past the count. The densest promotions that R + C lonely faults allow (the DR4 sequence) fill the queue to
          four in simulation, so place 4 never holds a fault, but this bound is not proved
95 (95)   The I/O field loaded into deferral entry 26, which is never valid. An I/O field never reaches a port
96 (96)   The row field loaded into deferral entry 20, which is never valid
97 (98)   The count update of row slot 22 when a column changes, whose count is never read
99 (99)   The walk's line select, set one cycle early, while the walk is idle
103 (103) The live total step while the engine is idle. No line changes then, so the step adds zero
========= ===============================================================================================================

Note that survivors 3, 14, 19, 95 and 96 come from one weakness of the plan. The deferral buffer holds 64 entries, as
the requirements ask, but the abort on more than R + C lonely faults means that at most eight are ever used.
