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
========================================= ============= ==============

The added tests check each port at the asynchronous assertion of its reset, send two CONFIG writes back to back before a
one-fault region, load 32 matrix columns with later rows revisiting slots 16 to 31, reach a deep search node whose first
live row is slot 11, and walk a must-repair row and column whose faults sit at entries 128 to 137.

Survivors
---------

The restructured search engine changed the draw. Its new survivors (2, 14, 17, 21 and 25 over all modules, 98 and 103 in
control logic) are in the two-level first-cell search, the column-change step of the live counts and the live total, and
have not been analysed yet. Survivor 92 of the new control draw sits in the insertion queue's shift, and 3, 95 and 96 in
deferral entries 20, 26 and 30, which are never used. The table below holds the survivors of the second run.

The survivors below change no port under any input, so no test can catch them. The proof that signoff attempts for each
did not finish on a design of this size, so they stay survivors, and the 26 of 30 bar is missed.

====== ==================================================================================================================
Mutant Reason no input reaches it
====== ==================================================================================================================
3      A column-candidate index bit of a deferral entry above 7. A region defers at most R + C (8) lonely faults, lowest
       free entry first, and aborts on the next, so entries 8 to 63 are never valid
8      The write enable of entry-store bank 1, which holds indices 512 and up. A region that stores that many faults
       either aborts at 1,024 or overflows the matrix, and neither outcome depends on the entry words
16     The stage of the lowest-free search for entry 63, which matters only when entries 0 to 62 are all valid
18     A row compare bit of deferral entry 58, which is never valid
24     The sparse-column select of slot k at or above the sparse count, whose field is 0 either way
25     One extra entry-store read in the check cycle, which the walk or load replaces before its data is used
28     The first-cell logic of matrix row slot 27. A forward node has at most four rows and four columns taken, of at
       most four cells each, so the first live row is never past slot 20
93     The I/O field of a queued fault, which is stored but never reaches a port
95     The walk's line select, set one cycle early, while the walk is idle
108    The lower bound of the narrow prune compare. The live-cell excess never falls below -36, so the compare with -64
       always holds
====== ==================================================================================================================

Note that survivors 3, 16 and 18 come from one weakness of the plan. The deferral buffer holds 64 entries, as the
requirements ask, but the abort on more than R + C lonely faults means that at most eight are ever used.
