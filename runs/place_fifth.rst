Fifth placement: the scan select and the staged column
======================================================

Run route_twelfth missed setup on the global routes by 1.451 ns, and part of that was the length of the logic itself.
Placement of the RTL of e121027 (run place_fifth_a) was timed with ideal clocks at ss_100C_1v60, functional mode, for
the four longest families of paths. Two of them are shorter in the RTL of commit 7c5a3a2 (run place_fifth_b), which
changes no port in any cycle. Both runs used the stage scripts of e121027 at 4 threads, each from its own synthesis.

Scan select
-----------

The sparse allocation reads one deferral entry a cycle through the 6-bit scan index, which reaches the read mux of every
entry. Placement gave bit 0 a buffer tree eight levels deep before the first gate of the read::

    0.671    0.671 ^ u_region_control.scan_index[0]_reg/Q (sky130_fd_sc_hd__sdfrtp_1)
    ...
    0.807    6.717 ^ place2046/X (sky130_fd_sc_hd__buf_2)
    0.315    7.032 v _34935_/Y (sky130_fd_sc_hd__a21oi_1)
   ...
            11.009   data arrival time

Region control now keeps a one-hot select beside the index, loaded from the index's next value, and the buffer reads its
entry through an AND-OR. Each select bit reaches the 21 bits of one entry. A first version with two selects of eight
still gave each low select bit a tree of five levels (11.312 ns), so the select is one-hot over all 64 entries.

Staged column
-------------

A loaded cell is counted one cycle after the load unless it is already set. That check read the matrix twice in one
cycle, first the rows that are read and then the staged column, and its result enabled all 54 live counters. The matrix
column under the next load is now a register, built from the next-state matrix beside the load, so that the check is one
AND-OR over the rows that are read. The register is loaded on every cycle, because the staged write flag masks the check
when no load is staged. Its load path is now the longest at placement (``staged_column[1]``, 11.430 ns, -0.010 ns after
repair). A version that also registered the cell itself missed by 0.54 ns there, and one that loaded the column only
with a load missed by 0.31 ns.

Results
-------

=================================================================== =================== ===================
Path family, data delay at placement (ns)                           place_fifth_a       place_fifth_b
=================================================================== =================== ===================
``scan_index`` or ``scan_select`` to ``sparse_col_list``            11.009              8.236
Any start to the sparse lists and counts                            11.009              8.739
``staged_row_select`` to ``row_live``, ``col_live``, ``live_total`` 11.688              9.080
``ir_valid`` to ``s2_repeat``, ``s2_defer_hit``                     11.152              11.407
``staged_groups``, ``matrix`` to ``col_open``, ``col_change``       11.386              11.422
WNS after placement repair (ns)                                     -0.003              -0.010
TNS after placement repair (ns)                                     -0.003              -0.010
Cells entering placement                                            33,331              32,890
Standard-cell area entering placement (um2)                         316,695             320,192
Die (um)                                                            2,927.02 x 1,951.35 2,927.03 x 1,951.36
=================================================================== =================== ===================

The intake-to-lookup family and the search loop are unchanged. Inverted copies of ``ir_valid`` that drove separate
search muxes for each half of the entries (two placements) moved the paths from the copies to 9.99 and 10.85 ns, but
``ir_row`` and ``ir_col`` then led at 11.39 ns through the same muxes. The mux output reaches 32 or 64 comparators
through three to five buffer levels (2.2 to 4.1 ns), and the 64-input OR that follows drives a long wire to the decide
stage. A search key register beside the comparators would remove the mux and its tree, but the deferral buffer runs on
its unit clock gate, which is off in the cycle that accepts the first beat of a region, so such a register would miss
that arrival. The copies were removed. In the search loop every start (``matrix``, ``col_open``, ``staged_groups``,
``staged_row_select``, ``rows_used``, ``cols_used``) lies within 0.3 ns of the same arrival, because each node's
first-live-cell search reads the open columns that the previous node wrote. A register loaded from next-state values
there lengthens the previous node by as much as it saves.

Checks
------

A Yosys check of the top level against its text at e121027 (``equiv_make``, ``equiv_simple -seq 2``,
``equiv_induct -seq 2``, ``equiv_status -assert``, SRAMs and clock gate cells as black boxes) proves all 9,699 matched
signals, every output among them. The search engine alone proves 4,638 and region control alone 491, its scan index and
select ports set aside. The check of a staged cell is now named ``staged_present``, because it differs from the old
``cell_present`` when no load is staged, and ``load_new``, which uses it, is proven. The deferral buffer has no check of
its own, because its scan input changed, and is covered by the top level. A copy that decodes the select from the
current index in place of the next one leaves 21 signals unproven at the top level (the scan read among them), and a
copy whose staged column leaves out the staged cell leaves ``load_new`` unproven in the search engine. The induction
treats every register as clocked on one clock and does not check the initial state. Each new register is therefore
clocked with the registers whose next state it copies, and the reset values match. Bounded miter checks from reset (10
cycles for region control, 6 for the search engine) found no difference, and the one of 6 cycles finds the faulty search
engine copy. No bounded check was made at the top level, where 10 cycles from reset stay inside the 1,024-cycle sweep.
The check scripts are not in the repository.

``signoff run signoff/inlet_ra.toml --only lock,design,bench,coverage,mutants`` passes with the bench at 16 of 16 runs,
coverage at 99.83% of lines and 98.0% of branches, and the mutant draw at 28 of 30 and 16 of 20 (27 and 16 at e121027).
The draw now takes three mutants in the new scan read, all caught, in place of three others, one of them the survivor
in the sparse column count of beat 2, so the extra catch comes from the draw and not from a better test.
Timing after the clock tree and on the global routes was not run at this commit.

Withdrawn
---------

The change was merged (commit e06ebf5) and withdrawn again (commit 1a8f2ac), because it costs routing. Detailed
placement of its netlist ends at 3.33 m of HPWL against 3.02 m for that of e121027, and the first global route after the
clock tree overflows about a hundred times as many routing cells. Each row below is one global route with the flow's
reserves and five congestion rounds (``global_route -congestion_iterations 5``), without repair, on a clock-tree
database.

=============================== ====================== ================= =================== ===============
Netlist                         Macro places           Wire length (m)   Demand (tracks)     Overflowed cells
=============================== ====================== ================= =================== ===============
d072a50 (trial t1 database)     before be3d2c0         4.92              562,327             43
e06ebf5                         before be3d2c0         5.71              662,030             4,755
be3d2c0                         be3d2c0                5.70              660,953             4,990
=============================== ====================== ================= =================== ===============

On the global routes of trial t1 the two families that the change shortened were not among the worst paths after
repair, which were the intake's ``ir_valid`` into ``s2_repeat`` and the search engine's open columns.
