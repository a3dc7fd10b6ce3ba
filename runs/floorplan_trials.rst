Floorplan trials at the corrected outline
=========================================

Run route_third showed that the 3.36 mm2 die of the first plan could not be routed on met1 to met4, and that the plan had
measured starting utilization as standard cells over the core less the macros and halos (DR15). The outline is now sized
as the tools measure it, the area of every instance entering placement over the core, which gives a die of about 2,922
by 1,948 um. These trials set the width of the spine between the inner macro columns and the placement density in the
larger core, before the first full run at that outline.

Every trial ran the frozen netlist of commit 1a3392e (the deferral buffer before the DR16 change), with the floorplan
of commit c490599 and the spine width and placement density that its row gives, in a build folder of its own. The first
two rows used the placement of that commit without the port-register step. The last three moved the port registers to
their pins, but still had the long pin spans of the first plan and one fine clock gate per group of registers. Overflow
is counted at the global-route reserves that the detailed router needs (50%, 35%, 10% and 10% of met1 to met4). Setup
is at ss in the functional mode. "Read path" is the worst slack through the read data of the table banks after
placement, with ideal clocks.

============ ======= ======= ========= ========= =========================== ========= ==============================
Trial        Spine   Density Placement Read path Overflow                    After the Global route
             (um)            WNS (ns)  (ns)                                  tree (ns)
============ ======= ======= ========= ========= =========================== ========= ==============================
s300_d55     299.22  0.55    -0.028    +0.02     still repairing after 22    -0.380    stopped, not converging
                                                 rounds
s200_d55     198.94  0.55    .         .         still repairing after 18    -0.297    stopped, not converging
                                                 rounds
s300_d45     299.22  0.45    -0.445    +0.02     38 (placement, 8 rounds)    .         clock tree step failed
s300_d35     299.22  0.35    -0.309    +0.02     31 (placement, 8 rounds);   -0.685    33 after 50 rounds
                                                 33 with the tree
s200_d35     198.94  0.35    -0.118    +0.01     0 with the tree; 9 after    -0.283    -6.003 before repair, -3.458
                                                 repair                                after setup repair
============ ======= ======= ========= ========= =========================== ========= ==============================

At 0.55 the placer packed the logic into one block about 1,800 by 180 um in the mid channel, and global routing with
the clock tree was still removing overflow when it was stopped. At 0.35 the logic fills the cross of the mid channel
and the spine, and the strips stay empty. The 200 um spine routed with no overflow on its first pass, where the 300 um
spine left 33 overflowed routing cells after 50 rounds, all along the west edge of the inner column where the entry
store's nets enter the mid channel (doc/images/congestion_trial_spine300.png). The narrower spine also left the least
setup to repair after placement and after the tree. The read path met in every trial, because placement repair sizes it
to its slack, so it did not separate the trials; with the banks 199 um apart it needs no fallback (DR19). The flow takes
the 200 um spine and a density of 0.35 (commit 86354c1). doc/images/placed_trial_spine200.png is the placed picture of
trial s200_d35, and doc/images/congestion_trial_spine200.png its congestion map after the first repair pass, with the 9
overflowed routing cells.

What the last trial showed
--------------------------

Trial s200_d35 went on through the global-route repair and showed three faults of the flow, each fixed before the full
run:

* Setup was -6.003 ns before repair and -3.458 ns after it, on the deferral lookup (``u_table_update.s2_defer_hit_reg``).
  The intake's port registers stood by the west pins, up to 700 um from their fine clock gate, so the gate got a tree of
  its own and clocked them about 2.4 ns after the median register. Commit 5f1eb8b copies such a gate for each 300 um
  square of its registers, and the data pins of each interface now keep to a span of 120 um (160 um for APB), so the port
  registers cluster. On the placement of run route_fourth the core port registers then lie between 4.545 and 5.043 ns at
  ss against a median of 4.755 ns, where they had spread from 4.8 to 7.9 ns.
* The overflow count after each repair read a report that the incremental route never wrote, because an incremental
  route writes to the file named by the first one. It reported no overflow where 9 routing cells overflowed. Commit
  f2ea6ce counts each pass from its own report.
* The antenna repair at global route put in 311 diodes, after which the timing report could not estimate parasitics
  from the global routes (EST-0005) and the stage stopped. Commit 5c8cc08 reports the timing first.

Run route_fourth
----------------

The first full run at the new outline, ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit fd77850
with the deferral-buffer change, reached the global route and was stopped there. Its placement missed setup by 2.070 ns
with ideal clocks, from ``u_intake.ir_valid_reg`` to ``u_defer_buffer.head_index[2]_reg``: the new issue head masked
the entry that the arrival lets issue before the 64-entry priority select, so the arrival's valid flag ran through the
whole select and field mux. Commit 1fdf212 finds the entry after the head from registers alone, and the arrival only
chooses between the two. The bench passes all 16 runs cycle for cycle with the change. Its clock tree (the flow before
commit 5f1eb8b) left the intake's port registers at 7.2 to 7.9 ns against a median of 5.371 ns.

Run route_fifth
---------------

Run route_fifth took commit 1fdf212 from a clean checkout, with the clock-tree script of commit 5f1eb8b pulled before
its clock tree ran. Its placement still missed by 1.542 ns with ideal clocks, now from ``head_index[1]`` through the
index decode and the flat 64-way select into ``head_row[8]``, with 1.7 ns of wire buffers on the way. The tree copied
183 spread fine gates, and after the tree's repair setup missed by 2.765 ns on the clock-gating checks of the deferral
entries' write enables: the copies stood among their registers, far from the logic that computes the enables. Global
routing was still removing overflow after 30 rounds when the run was stopped. Commit 833859b takes the two-level select
of the issue head, which finds the lowest waiting entry of each group of eight from a one-hot copy of the head, and
commit acb8e0d copies only the gates of port registers.

Run route_sixth_d45
-------------------

Beside run route_sixth (runs/route_sixth.rst), the same checkout ran at a placement density of 0.45, to see whether the
tighter placement shortens the deferral buffer's wires. It did at placement: setup missed by 0.099 ns with ideal
clocks, on the search engine's ``col_change`` loop, against 0.657 ns at 0.35. Global routing with the tree left 6
overflowed routing cells after its rounds, and before repair setup read -18.214 ns and hold -3.920 ns on the global
routes' parasitics, far worse than the -6.946 ns of run route_sixth. The run was stopped there, and the flow keeps 0.35.
