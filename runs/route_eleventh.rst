Eleventh and twelfth runs: strap columns, unit-tree balance and the first route at this outline
=================================================================================================

Run route_tenth's placement overflowed 58 global routing cells before the clock tree and 833 on the first route after
it. This record traces the overflow to two causes, both on the west side of the mid channel, and records the clock-tree
and search-engine changes that brought setup after the tree from -1.303 to -0.121 ns. Run route_eleventh stopped at
its first global route, and run route_twelfth is the first run at this outline to reach the detailed route.

Trials
------

Each trial ran the stage scripts of commit 0c4c79a, with the change that its row names, from route_tenth's floorplan
database (netlist of commit e2c5748), at 4 threads. Its overflow comes from ``scripts/quick_groute.tcl`` at the flow's
reserves and 50 congestion iterations, on the placed database or on the database after the tree's repair. The clock
tree of trials cts_v5 to pdn_691_band is the one that commit 898d4b8 takes into the flow.

=================== ============================================ ============ ============ ============ ===========
Trial               Change                                       Placement    After tree   Setup after  Hold
                                                                 overflow     overflow     tree (ns)    buffers
=================== ============================================ ============ ============ ============ ===========
route_tenth         none (138.18 um met4 pitch)                  58           735 (701)    -1.303       401
pdn_345             met4 pitch 345.46 um                         2            94           .            .
pdn_345_caps        and 15% density within 150 um of the macro   4            .            .            .
                    rows at x 850 to 1,150 um
cts_v5              pdn_345 and the new clock tree               2            68           -0.594       147
band_cap            cts_v5 and 10% density at x 860 to 960 um    .            38           -0.476       144
pdn_691             cts_v5 at met4 pitch 690.92 um               .            65           -0.594       147
pdn_691_band        band_cap at met4 pitch 690.92 um             .            0            -0.476       144
=================== ============================================ ============ ============ ============ ===========

The route_tenth row gives the overflow after the tree itself and, in brackets, after its repair. Trial pdn_345_caps
stopped at detailed placement, where the placement check failed on every cell under the partial blockages, and it was
not repeated because its placement overflowed more than pdn_345's.

Met4 straps
    The overflowed cells of route_tenth's placement stood in one column of routing cells, x 900 to 920 um, across the
    mid channel, with a horizontal capacity of 13 to 16 tracks where a free cell has about 19. A met4 strap pair stood
    there at x 909.5 um. At every met1 rail its via stacks take a met3 track and a met2 track, so each routing cell under a
    pair loses about a quarter of its horizontal capacity. At a pitch of 345 um the column moved to the next pair in the
    mid channel (x 1,117 um in trial band_cap). The grid now has five full-height pairs about 690 um apart (one in each
    outer strip, one in the middle of each channel beside an inner column, one in the centre of the spine) and none in
    the mid channel alone. A rail then lies at most about 345 um from a strap, which at 35 mW/mm2 of standard-cell power
    drops about 1 mV (commits 6966e79 and d072a50).

Corner of the west inner column
    The rest of the overflow lay in the routing cells just west of the west inner column's outer edge (x 900 to 950 um,
    doc/images/congestion_trial_cts_v5.png), among the deferral buffer's cells, where the write data and mask of the west
    table banks turn round the macro corners into the channel beside them. The cell and pin density there is no higher
    than elsewhere in the mid channel (about 40% of the area and 16 pins per 100 um2 in 20 um columns), so the cause is
    the traffic through that column. A partial blockage of 10% from 86 um west of that edge to 14 um east of it, during
    global placement only, clears it (commit d072a50). The placement check fails on cells under a partial blockage, so
    the flow removes it before detailed placement.

Clock tree
    The tree of the trials v3 and v4 (run route_ninth's record) balances the registers on each unit gate against those
    behind its fine gates, and clocks the port registers from trunks of their own. In v4 the trunks took their unit net's
    subtree delay as well and ended 0.30 ns late. The subtree delay now leaves the trunk heads out. In trial cts_v5 the
    four trunks end within 0.11 ns of their target, the unit medians within 0.1 ns of one another, and the hold buffers
    fall from 401 to 147. The misses left were the search engine's node loop, from ``col_covered`` and ``col_change``
    back into ``col_change``, with 11.8 ns of data delay (commit 898d4b8).

Search engine
-------------

Commit b5133ef registers the search engine's open columns (``col_open``, neither covered nor changed) and the first
open row after a row push (``skip_row``), both loaded from next-state values, and finds the first group of open rows
from register-only terms. A Yosys check of the unit against its previous text (``equiv_make``, ``equiv_induct -seq 2``,
``equiv_status -assert``) proves all 4,187 matched signals, every output among them, and fails with 27 unproven signals
on a copy with one deliberate error. ``equiv_induct`` does not check the initial state. The reset values match in both
texts, and a bounded miter check of 6 cycles from reset passed, while one of 16 cycles did not finish in 12 minutes and
is undecided. The bench passes 16 of 16 runs, coverage reads 99.83% of lines and 98.0% of branches, and the mutant draw
27 of 30 and 16 of 20, as before. The check script is not in the repository.

============================================ ============ ============
Placement at ss, ideal clocks                e2c5748 RTL  b5133ef RTL
============================================ ============ ============
Worst path into ``col_change`` (data)        12.381 ns    11.344 ns
Search loop (data)                           12.381 ns    11.416 ns
WNS, TNS after placement repair              -0.587,      -0.017,
                                             -4.833 ns    -0.017 ns
Cells and area entering placement            32,726,      33,331,
                                             312,559 um2  316,695 um2
============================================ ============ ============

The die, derived from the area entering placement, grows from 5,702,580 to 5,711,640 um2, under the 5.72 mm2 goal
(commit 56412bc).

Run route_eleventh
------------------

``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit 56412bc, with ``FLOW_THREADS=8``, at the 345 um
strap pitch. After the tree's repair setup read -0.140 ns (the column table's read path into ``s3_lonely``) and hold
+0.038 ns, with 162 hold buffers. Its first global route overflowed 162 cells, and the run was stopped during the
repair that follows, because trial pdn_691_band had shown the cause.

Run route_twelfth
-----------------

``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit d072a50, with ``FLOW_THREADS=8``.

=================================== ============================== ==========================================
Stage                               Setup at ss, hold at ff (ns)   Notes
=================================== ============================== ==========================================
Placement (ideal clocks)            -0.003                         .
Clock tree, after repair            -0.121 and +0.015              153 hold buffers; ``ir_valid`` to
                                                                   ``s2_repeat``
Global route, before repair         -2.758 and -0.037              no overflow on the first route
After repair, fresh route           -2.541 and +0.044              6 overflowed cells
After the last slew repair          -1.451 and +0.044              6 overflowed cells
=================================== ============================== ==========================================

The six overflowed cells lie in the deferral buffer's logic (x 552 to 1,000 um, y 890 to 1,076 um), none in a strap
column or at the column corner. Antenna repair on the global routes inserted 3,049, 1,140, 352, 270 and 189 diodes in
its five rounds, so it had not converged.

The worst paths on the global routes are the search engine's matrix load, from ``staged_row_select[12]`` to the
``row_live`` and ``col_live`` counters (12.9 ns of data, -1.451 ns), where repair left an inv_1, a nand2_1 and an o21ai_0
on the path and an a22oi_2 with 1.24 ns of output slew, and the intake's ``ir_valid`` to ``s2_repeat`` (-1.374 ns).

The global route did not meet the flow's own bar for detailed routing (no overflow, timing nearly met), but the run
went on into the detailed route, and it was let run, since it is the first detailed route at this outline.

============================== ==================== ==================================================
Detailed route pass            Router violations    Notes
============================== ==================== ==================================================
First route, 64 rounds         746                  all on met4: spacing, minimum step, 35 shorts;
                                                    136 nets over the antenna ratio
After 847 diodes, 64 rounds    1,492                .
After 243 diodes               about 2,250          run stopped in this pass
============================== ==================== ==================================================

The rounds were about a minute each from the 10th on, and the count stood between 740 and 760 from the 17th round on,
so the router did not converge on met4. The violations were not located, because the router writes its report at the
end of the stage. No timing ECO, final database, GDS or sign-off run was made.
