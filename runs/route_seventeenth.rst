Seventeenth run: port trunks for the scan ends, straight ECO guides and antenna buffers
=====================================================================================

Run route_seventeenth is a clean checkout of commit c22756a, built with ``make -j2 signoff SIGNOFF_ARGS=--record``.
The checkout was fast-forwarded during the detailed route to take the ECO and stream-out changes of commits 2771e7d to
24ec9d5, and again after each ECO attempt that failed (below), up to commit 68cfae8, and ``make`` then carried on from
the ECO. No stage that had already run changed its scripts, so every stage ran from the same files as a clean checkout
of 68cfae8.

It answers five misses of run route_sixteenth (runs/route_fifteenth.rst):

======================================= ================================================================= ===========
Miss in route_sixteenth                 Change                                                            Commit
======================================= ================================================================= ===========
Port skew 0.810 ns on ``clk_core``      The scan chains' last registers, which drive ``scan_out``, count  c22756a
                                        as port registers in the clock tree stage and get port trunks
Clock pin slew 159.95 ps at tt          A port clock driver over a group wider than 100 um is a clkbuf_8  c22756a
Worst path through a 2.5 mm detour      The ECO guides the worst detoured nets straight over their pins   c22756a,
                                        (trial h; this run's ECO changes no routed net, so it does not    d674c91
                                        use them)
Two antenna nets into SRAM pins         The ECO buffers each SRAM input that breaks the antenna ratio,    2771e7d,
                                        in the strip beside the macro (left out by default since 68cfae8, e7e449c,
                                        below)                                                            24ec9d5
One npc.2 marker                        The stream-out merges npc gaps under 0.27 um                      2771e7d
======================================= ================================================================= ===========

Clock tree
----------

The chain ends add six port trunks to the two of route_sixteenth, each of one to four registers. The tree stage aimed
all trunks at 3.934 ns, and their latest registers came to 3.882 to 4.042 ns (``4_1_cts.log``)::

    cts: port trunk buffer_clk               west    1 sinks,   1 port registers, 3 stages over 1974 um to 469 988
    cts: port trunk search_clk               east    1 sinks,   1 port registers, 3 stages over 1886 um to 2261 1096
    cts: 97 port registers of clk_core on 16 leaf nets, aimed at 3.934 ns, target 3.934 ns

Global and detailed route
-------------------------

The global-route stage ended at -1.958 ns (TNS -28.5 ns) with 13 overflowed cells, against -1.405 ns and 8 cells in
route_fifteenth. Its worst path is the intake's ``ir_valid`` into the table update's ``s2_defer_hit``: the intake's
west port trunk reaches the launch register at 4.513 ns and the capture register is clocked at 3.406 ns, so the path
loses 1.1 ns to skew, where route_fifteenth's lost 0.69 ns. The tree stage's estimate put that trunk at 3.997 ns.

The detailed route fell to 10 violations by round 9 of its first route and held there to round 24. Two antenna rounds
(151 nets and 914 diodes, then 32 nets and 279 diodes) ended at 26 violations, all met4 shorts at the SRAM data pins
0.3 um apart, with 9 nets over the antenna rule.

Timing ECO
----------

Trial h ran the ECO of commit c22756a, with straight guides and antenna buffers, on route_fifteenth's routed database.
Sixteen changed nets got straight guides, among them ``_01590_`` (1,228 um of guides for 148 um of pins). The route
fell from 15,425 to 8 violations, and at the next round's extraction setup read -2.335 ns (TNS -68.1 ns), where
route_fifteenth's first round had left -3.728 ns (TNS -135.6 ns). The antenna buffers of that trial did not go in: the
script escaped the brackets of the SRAM's bus pin, found no pin, and insert_buffer only warned (RSZ-3015). Commit
e7e449c names the pin as STA does and stops the stage if a buffer does not go in. Trial i ran the new stream-out on
route_sixteenth's final DEF and merged exactly one npc gap, at the o21ai_0 and and2_0 edge of its DRC marker.

Route_seventeenth's ECO took six attempts, each stopped as soon as its route stuck, and each commit below takes
out what the attempt before it showed to fail:

======================================== ============================================================================
Attempt (commit)                         Result
======================================== ============================================================================
Antenna buffer 15 um outside the pin's   Placement failed (DPL-0036): a buffer 15 um above a pin on a macro's north
edge (e7e449c)                           edge found no row within reach. Commit 24ec9d5 puts it in the strip beside
                                         the nearer long edge, level with the pin.
Straight guides for changed nets over    472 new or resized cells, 1,298 nets routed again, 37 of them guided
twice their pins' span (24ec9d5)         straight. The route fell from 21,347 to 4,367 by round 10 and stayed there,
                                         with shorts between nets in the west half of the mid channel.
Straight guides only for nets of up to   7 nets guided straight. The route fell from 22,739 to 4,705 by round 8 and
four pins over three times their span    stayed there, in the same area and with the same long repair nets among the
(d674c91)                                shorts (``net575``, ``net616``).
No setup repair (32ce5b0)                87 new or resized cells (75 resized by slew repair), 291 nets routed again.
                                         The route fell from 4,045 to 791 by round 5 and stayed there, and ended at
                                         807 after the antenna rounds: 744 shorts between a rerouted net and an
                                         unchanged one, 28 between rerouted nets.
No slew repair (e51b65e)                 6 antenna buffers and 6 hold buffers, 11 nets routed again. The route fell
                                         from 200 to 60 and ended at 68: besides the SRAM pin shorts, shorts along
                                         the channels between the macros and the die edge (y 25.35 um below the south
                                         macros, y 1,934.8 um above the north ones) and on the buffered read-address
                                         net ``net3949``.
Hold repair only (68cfae8)               6 hold buffers. The route fell from 40 to 14, and two antenna rounds (9
                                         nets and 77 diodes, then 5 nets and 46 diodes) ended at 30 violations, 2
                                         nets over the antenna rule.
======================================== ============================================================================

Two trials read the routed database back without changing it. Trial k routed it again for three rounds and ended at
9 violations, and trial k2 first ran the incremental global route's start and end, as the ECO does, and also ended at
9. So neither the read-back nor the incremental global route stops the router. What stops it is the reroute of
changed nets in this run's route, whatever their number: with 1,298, 291 or 11 of them, the count stuck within a few
rounds, and most of the stuck shorts lie between a rerouted net and a net that was not touched. Route_fifteenth's
first ECO round, with 1,315 changed nets on a route with 8 overflowed cells, closed to 8, and the cause of the
difference was not found in this run. The straight guides were not the cause: the attempt with 7 straight nets stuck
where the one with 37 did.

The setup repair had also cost more than it gained in route_fifteenth (-2.454 ns on the routed database, -3.730 ns at
sign-off). The ECO of commit 68cfae8 therefore inserts hold cells only, and ``ECO_SETUP_REPAIR=1``,
``ECO_REPAIR_DESIGN=1`` and ``ECO_ANTENNA_BUFFERS=1`` bring back setup repair, slew repair and the antenna buffers.
The straight guides stay in the script for the nets that those repairs change.

Sign-off
--------

The ECO's second round found no hold miss, changed no cell and routed only the two nets of the DRT-1231 retry. Its
route ended at 8 violations, and its two antenna rounds at 24 markers, all at the four SRAM pin shorts, with 2 nets
over the antenna rule. The stream-out merged one npc gap::

    finish: 1 npc gaps under 0.27 um merged, 0 left beside a diffusion contact

The first sign-off run read ``SIGNOFF FAIL``, because the DRC and clock checks passed under pending rows that said
they were open ("nothing fails under the pending row ...: remove the row"). Commit 5854048 removes those two rows and
gives the other rows this run's figures, and ``signoff run signoff/inlet_ra.toml --record`` on the same database then
read ``SIGNOFF OPEN``: 24 checks pass, and routing, antenna, LVS, slack and electrical are open. Every figure below is
the same in both runs.

======================= ============================================== ==============================================
Check                   route_sixteenth (release 1.0)                  route_seventeenth
======================= ============================================== ==============================================
Setup, func, ss         -3.236 ns, 158 endpoints, TNS -84.3 ns         -2.511 ns, 249 endpoints, TNS -161.6 ns
Setup, func, tt and ff  +2.494 ns and +3.556 ns                        +2.641 ns and +3.693 ns
Hold, every corner      +0.038 ns                                      +0.020 ns
Shift mode              setup +10.259 ns                               setup +10.275 ns
Routing and LVS         4 shorts at unconnected SRAM pins              the same 4 shorts
DRC (kit's deck)        1 npc.2 marker                                 clean; density not checked
Antenna                 2 nets into SRAM read-address pins             2 nets into SRAM inputs (``web0``, ``addr1[1]``)
Slew over limit at ss   94 pins (worst 4.136 ns)                       424 pins (worst 3.093 ns)
Capacitance over at ss  18 pins (worst 361.4 fF)                       69 pins (worst 590.9 fF)
Port skew, ``clk_core`` 0.810 ns (1 of 103 over)                       0.387 ns (0 of 103 over)
Port skew, ``clk_apb``  0.337 ns                                       0.408 ns
Clock pin slew at tt    159.95 ps (2 of 5,201 over)                    144.05 ps (0 over)
SRAM clock lead         0.109 ns at ss, 0.100 ns at ff                 -0.061 ns at ss, 0.008 ns at ff
IR drop                 0.893% ``VDD``, 0.911% ``VSS``                 0.895% ``VDD``, 0.919% ``VSS``
Idle power              10.7% of busy standard-cell power              10.5% of busy standard-cell power
Cells (sign-off)        48,038, 0.453 mm2                              47,980, 0.453 mm2
======================= ============================================== ==============================================

The scan-end trunks and the wider port clock drivers close both clock misses, and the npc merge closes DRC. Setup at
ss improves by 0.73 ns, because no ECO reroute detours a net of the worst path, but TNS grows and slew and capacitance
are far worse, because the ECO no longer repairs them.

The worst setup path starts at the intake's valid register on the west port trunk::

    Startpoint: u_intake.ir_valid_reg
    Endpoint: u_table_update.s2_repeat_reg
         4   45.4546    0.1129    0.9335    3.7373 ^ port_trunk_tap5478/X (sky130_fd_sc_hd__clkbuf_16)
         1    5.2209    0.1081    0.5365    4.2738 ^ port_clock_delay6837/X (sky130_fd_sc_hd__clkdlybuf4s25_1)
         2   59.5122    0.1775    0.3449    4.6187 ^ port_clock_driver6827/X (sky130_fd_sc_hd__clkbuf_8)
                        0.1778    0.0051    4.6238 ^ u_intake.ir_valid_reg/CLK (sky130_fd_sc_hd__sdfrtp_1)
        28  230.6771    0.7165    0.9926   11.4259 ^ place404/X (sky130_fd_sc_hd__buf_6)
         1  192.2460    0.8890    1.2587   14.0096 ^ _31522_/X (sky130_fd_sc_hd__and3_4)
                                           17.8180   data arrival time
                        0.2043    0.0078   16.0267 ^ u_table_update.s2_repeat_reg/CLK (sky130_fd_sc_hd__sdfrtp_1)
                                           -2.5108   slack (VIOLATED)

The launch register is clocked at 4.624 ns, behind one delay cell that the tree stage's port balancing put in front of
the intake group, and the capture register at 3.527 ns, so the path loses 1.10 ns to skew before its 13.2 ns of data
delay. The port balancing aims port registers at the median register of the core clock, and the table update's
registers sit well before that median on their gated tree. The next step is to aim each port group at the registers
that it feeds, not at the median, or to let the capture tree of the table update run later.

The worst path of each mode and corner (``build/signoff/inlet_ra/timing``):

===== ============ ===== ========== ===============================================================================
Mode  Corner       Check Slack      Path
===== ============ ===== ========== ===============================================================================
func  ss_100C_1v60 setup -2.511 ns  ``u_intake.ir_valid_reg`` to ``u_table_update.s2_repeat_reg``
func  ss_100C_1v60 hold  +0.294 ns  ``u_search_engine.matrix[56]_reg`` to ``u_search_engine.matrix[30]_reg``
func  tt_025C_1v80 setup +2.641 ns  ``u_row_table.u_bank0.u_macro`` to ``u_table_update.s3_row_head[4]_reg``
func  tt_025C_1v80 hold  +0.077 ns  ``u_search_engine.matrix[56]_reg`` to ``u_search_engine.matrix[30]_reg``
func  ff_n40C_1v95 setup +3.693 ns  ``u_col_table.u_bank0.u_macro`` to ``u_table_update.s3_col_head[8]_reg``
func  ff_n40C_1v95 hold  +0.020 ns  ``u_search_engine.matrix[56]_reg`` to ``u_search_engine.matrix[30]_reg``
shift ss_100C_1v60 setup +10.275 ns ``u_apb_regs.config_send[2]_reg`` to ``u_apb_regs.cfg_spare_rows[2]_reg``
shift ss_100C_1v60 hold  +0.294 ns  ``u_search_engine.matrix[56]_reg`` to ``u_search_engine.matrix[30]_reg``
shift tt_025C_1v80 setup +11.437 ns ``u_region_control.core_alive_reg`` to ``u_apb_regs.u_alive_sync.meta_reg``
shift tt_025C_1v80 hold  +0.077 ns  ``u_search_engine.matrix[56]_reg`` to ``u_search_engine.matrix[30]_reg``
shift ff_n40C_1v95 setup +11.847 ns ``u_region_control.core_alive_reg`` to ``u_apb_regs.u_alive_sync.meta_reg``
shift ff_n40C_1v95 hold  +0.020 ns  ``u_search_engine.matrix[56]_reg`` to ``u_search_engine.matrix[30]_reg``
===== ============ ===== ========== ===============================================================================

What failed or went unchecked: setup at ss in the functional mode, the four shorts at the unconnected SRAM pins of the
west inner column, two antenna nets into SRAM inputs, 424 slew and 69 capacitance misses at ss (6 slew misses at tt),
and the 13 overflowed cells at the end of the global-route stage. The DRC deck ran without its density checks, and the
SRAMs are black boxes to DRC and LVS. Lock was not compared in the run folder, which has no lock beside it. Why the
ECO's reroute stuck in this run and closed in route_fifteenth was not found.

The project's own scripts passed: four-state reset simulation, floorplan check, scan shift of 8 chains (976 bits each),
clock report and idle power. The static IR drop is drawn in doc/images/ir_drop_route_seventeenth.png by
``make ir-image``:

.. image:: ../doc/images/ir_drop_route_seventeenth.png

The routed picture is doc/images/routed_route_seventeenth.png.
