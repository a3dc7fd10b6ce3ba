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
Deferral buffer as the queue (d606920)       25 of 30      16 of 20
Swapped lines and watched issue (c120210)    27 of 30      16 of 20
Scan select and staged column (7c5a3a2)      28 of 30      16 of 20
============================================ ============= ==============

The added tests check each port at the asynchronous assertion of its reset, send two CONFIG writes back to back before a
one-fault region, load 32 matrix columns with later rows revisiting slots 16 to 31, reach a deep search node whose first
live row is slot 11, and walk a must-repair row and column whose faults sit at entries 128 to 137. The random runs also
switch a row level in row slot 3 to a column while the row's other cell sits in column slot 25 or 26, revisit column
slot 17 after all 27 column slots are taken, and reach row slot 16 as the first open row. The DR4 run filled the
eight-place insertion queue to five faults, before that queue was removed. The run at 3d18349 already had the switch regions, the revisit row was run at
MATRIX_SIZE 25, and the last row was run at the commit that adds these tests.

Note that a mutant draw depends on the matrix size. Each size draws a new set from the search engine, while the
survivors in the other units are the same mutants under new numbers.

Survivors with the deferral buffer as the queue
-----------------------------------------------

The deferral buffer now holds every lonely fault in its 64 entries and serves as the insertion queue, with a registered
issue head. Its text changed, so its part of the draw is new, while the draw elsewhere kept its numbers. The last run
(``signoff run signoff/inlet_ra.toml --only mutants`` at c120210, folder build/so_mut) catches 27 of 30 over all
modules and 16 of 20 in control logic, which meets both bars. The first run of the new buffer, at d606920, left two
survivors in it that an input reaches. Each was applied by hand to a copy of the RTL, and the run of the DR16 to DR21
tests then failed on the region named below::

    [  21250.5 ns] MISMATCH flt_ready: dut 00000001 model 00000000 (core cycle 1700, apb cycle 850)
    [  46813.0 ns] MISMATCH flt_ready: dut 00000001 model 00000000 (core cycle 3745, apb cycle 1872)

====== ======================================================= ==================================================
Mutant Change                                                  Region that catches it
====== ======================================================= ==================================================
3      Column-candidate index of entry 60 read as 28           64 diagonal faults with the arrivals on swapped
                                                               lines (``dr16_full``)
24     Bit 4 of the row of group 4 in the next-pending select  Second pending entry of group 4 watched
                                                               (``dr16_full``)
====== ======================================================= ==================================================

In the first 64-fault region every column hit lands on an odd entry, so a fault in the column encoding of an even entry
was never used. With the lines swapped, entry 60's column hit promotes entry 28, which is already free, and one fault
fewer is stored. The watched regions fill both must-repair lists and give every row and column one bit away from the
second promoted fault exactly the limit, so a wrong bit on its way to the lookup flags a fifth must-repair line (cause
1 instead of 2). There is one such region for each group of eight entries.

The survivors that the plan's old abort left in deferral entries 30, 58 and 60 are not in the new draw, because their
code changed. The same faults were applied by hand to the new RTL: the pending flag of entry 30 inverted in the column
promotion, bit 0 of entry 60's column-candidate index inverted, and bit 3 of entry 58's row compare inverted. The
DR16 to DR21 run fails on each, the first two in the swapped-line region (core cycle 1700) and the third in the first
64-fault region (core cycle 1367).

The seven survivors below change no port under any input. The proof that signoff attempts for each did not finish on a
design of this size, so they stay survivors. The number in the draw at 7bc2a8a is given in parentheses.

A forward node of the search has at most four rows and four columns taken, and a column in the matrix holds at most R
cells. At most 20 rows are therefore dead before the first live row, which is never past row slot 20. Only the first live
row is ever covered, and the live count of a row past slot 20 is never read.

========= ===============================================================================================================
Mutant    Reason no input reaches it
========= ===============================================================================================================
8 (8)     The write enable of entry-store bank 1, which holds indices 512 and up. Each must-repair line stores at most
          five faults before later ones are dropped, so a region with 512 stored faults has more than 400 uncovered
          faults in its first 512 entries, on more rows than the matrix holds. It overflows the matrix, or aborts
          earlier, whatever the entry words of bank 1 hold
16 (16)   Cell (row slot 25, column slot 5) in the count update of row slot 25, whose count is never read
29 (28)   The sparse-column select of slot k at or above the sparse count. That field is 0, and the line that belongs
          in the same beat field is assigned after it
94 (95)   The I/O field loaded into deferral entry 26 while the entry is not the one selected. An I/O field goes to the
          entry store with its fault and never reaches a port
97 (97)   The count update of row slot 22 when a column changes, whose count is never read
100 (99)  The walk's line select, loaded one cycle early while the walk is idle. The must-repair counts it reads have
          settled by then, so it holds the same value at the start
103 (103) The live total step while the engine is idle. No line changes then, so the step adds zero
========= ===============================================================================================================

Survivors after the issue head's restructure
--------------------------------------------

Commit 0772a9d rewrote the order of a pushed candidate against the waiting entries as one compare with the lowest
waiting index. The first mutant run of that RTL left mutant 102 alive (``commit_col_candidate_index < waiting_index``
held at 0), so control logic fell to 15 of 20. No region pushed a column candidate in a free lookup slot while a
higher entry waited. The new DR16 region "lower entry promoted by its column" does, and the order in which the search
then reports the columns depends on which entry is issued first. Applied by hand to a copy of the RTL, the mutant
fails that region on ``rep_data``. The run of the full draw on the final RTL catches 27 of 30 and 16 of 20 again.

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

At 7c5a3a2 the draw took three mutants in the deferral buffer's new scan read, all caught, in place of three others,
among them the survivor in the sparse column count of beat 2. The extra catch in that row therefore comes from the draw.
That RTL was withdrawn at commit 1a8f2ac, so the draw of b5133ef (27 of 30, 16 of 20) is the current one.
