Fifteenth and sixteenth runs: the first routed sign-off at the corrected outline
================================================================================

Run route_fifteenth is the first run at the corrected outline that reaches the detailed route, the timing ECO, the
final database and a full sign-off run. It is a clean checkout of commit 6c1fcd4, built with ``FLOW_THREADS=8`` through
the global-route stage. The checkout was then fast-forwarded to commit 364c653 before the detailed route and to the
flow of commit 82e89d3 before the timing ECO, and ``make -j2 signoff SIGNOFF_ARGS=--record`` built the rest. Each step
changed only the scripts of stages that had not yet run, so every stage ran from the same files as in a clean checkout
of 82e89d3. The RTL, constraints, floorplan, placement and clock tree scripts are those of run route_fourteenth, and the
run repeats its figures up to the first global route exactly. Run route_sixteenth then added a second ECO round to the
same databases (below).

Global route
------------

Run route_fourteenth's detailed route refused the design (DRT-0352) because the guides were marked congested. Reading
its global-route database shows 93,716 marked guides on 3,613 nets. A route made with ``-allow_congestion`` stores its
guides unmarked, and every route of the stage had that flag except the antenna repair's own route, which marked the
guides of every net that it found in an overflowed cell. Commit 6c1fcd4 gives the antenna repair the flag too (and the
antenna repairs after detailed routing, and the ECO's route), and ends the stage with a route of the whole design made
afresh.

Trials c and d ran the stage on route_fourteenth's clock-tree database, c with the 600 um wire bound of the slew repair
and d without it, each at 4 threads. The bound inserted 1,383 repeaters in its first pass, which left setup at -4.022 ns
where d's pass left -3.067 ns, and it ended the stage 0.76 ns worse with three times the overflow:

============================== ================== ==================
Global-route stage             Trial c (600 um)   Trial d (no bound)
============================== ================== ==================
Before repair                  -2.420 ns          -2.420 ns
After the first slew repair    -4.022 ns          -3.067 ns
End of stage, setup (TNS)      -2.167 ns (-17.8)  -1.405 ns (-21.8)
End of stage, hold at ff       +0.025 ns          -0.003 ns
Overflowed cells at the end    27                 8
Guides marked congested        .                  0
============================== ================== ==================

Commit 6c1fcd4 drops the bound. Run route_fifteenth's global-route stage repeats trial d's figures exactly. Its
overflow, each cell over by one track (five horizontal, three vertical), lies in the west half of the mid channel, at x
704 to 780 um and y 862 to 1,035 um.
The last route of the stage, with 150 rounds of negotiation in place of 50, left the same 8 cells as the incremental
route before it. The antenna repair on the global routes inserted 3,224, 1,089, 481, 257 and 202 diodes in its five
rounds and did not converge.

The worst path of the stage runs from the intake's fault register to the table update's repeat flag::

    Startpoint: u_intake.ir_col[3]_reg
    Endpoint: u_table_update.s2_repeat_reg
      4.012    4.012   clock network delay (propagated)
      0.298    0.724    0.643    5.705 ^ wire4692/X (sky130_fd_sc_hd__buf_8)
      0.312    0.484    1.012    6.717 ^ wire7375/X (sky130_fd_sc_hd__buf_16)
      0.368    0.558    0.711    8.671 ^ wire7369/X (sky130_fd_sc_hd__buf_16)
      3.326   15.826   clock network delay (propagated)
                                    -1.405   slack (VIOLATED)

The intake's column bits cross the mid channel on three wires of 0.3 pF each, and the capture register is clocked
0.686 ns before the launch register. The next paths run from ``s3_row_candidate_index`` into the issue head (-1.073 ns)
and from the search engine's staged row select into ``col_live`` (-0.606 ns).

Detailed route
--------------

Trial d's detailed route (no round limit) fell to 35 violations by round 10 and to 32 by round 12, held 32 to round 40
and then rose to 128 to 198 from round 41 on. Commit 364c653 therefore stops the first route after round 24 and each
route after a repair after round 12, where the router stops earlier once it is clean. Run route_fifteenth's route:

======== ======== ======== ======== ======== ======== ======== ======== ======== ======== ======== ========
Round    0        1        2        3        4        5        6        8        10       12       24       
======== ======== ======== ======== ======== ======== ======== ======== ======== ======== ======== ========
Count    31,501   18,842   17,647   4,563    1,020    342      155      77       35       32       32
======== ======== ======== ======== ======== ======== ======== ======== ======== ======== ======== ========

The 32 left after round 24 are all met4 shorts at the SRAM pins. Two antenna rounds followed: the first found 140 nets
and inserted 931 diodes, and its route ended at 40; the second found 35 nets and inserted 261 diodes, and its route
ended at 48 violations, all met4 shorts. Eight nets still break the antenna rule, among them ``row_read_address[1]``,
whose met4 into the row table's ``addr1[1]`` pins reads 2,918.8 against 400 on side area.

Every one of the 48 shorts lies at one of 16 pairs of SRAM data pins: ``din0[11]`` beside ``dout0[3]`` and ``din0[24]``
beside ``dout0[9]`` on each of the eight macros. These pins stand 0.68 um apart centre to centre (0.3 um apart), where
all others stand 1.36 um or more apart. The router reaches ``din0[11]`` with a via3 on the met4 track 0.12 um inside
the macro edge, on the pin's centre line::

    - net3733 ( u_entry_store.u_bank1.u_macro din0[11] ) ( wire3741 X ) + USE SIGNAL
      NEW met3 ( 171350 208420 ) ( 180320 * )
      NEW met3 ( 180320 208420 ) M3M4_PR ;

The via's met4 pad (0.33 um square, 0.109 um2) is below met4's minimum area of 0.24 um2, and the router extends it
along the edge, into ``dout0[3]``, which spans y 208.91 to 209.29 um. Trial e tried a via3 obstruction over these pins,
from 1.2 um outside the edge to the pin's inner end, and routed their 36 nets again for 12 rounds on the routed
database: the router placed its vias inside the obstructions anyway and ended at 106 violations, so the obstruction is
not used. The shorts stand as a miss.

Trial e also found that a detailed route of the routed database, read back from disk, stops at a standard-cell pin for
which pin access found no access point (DRT-1231, ``u_defer_buffer.entry_col[235]_reg/RESET_B``), although that pin's
net is routed. Pin access reports four such pins. Commit 0b27932 makes the timing ECO catch the stop, destroy the wire
of the pin's net and route again.

Timing ECO
----------

The first ECO session stopped at its placement check (DPL-0011): four tie cells of SRAM inputs had an antenna diode
beside them, placed by the detailed-route stage's antenna repair without the tie cells' padding. Commit 82e89d3 checks
the ECO's placement without that padding, and the ECO then ran through. On parasitics extracted from the routed
database, in a session of their own for each corner, setup stood at -2.454 ns (TNS -205.6 ns) and hold at -0.003 ns.
Slew repair fixed 89 slew and 28 capacitance misses (75 cells resized, 10 buffers), hold repair added 3 buffers, and
setup repair resized 448 cells and swapped pins on 109. The route of the 1,315 changed nets, after the DRT-1231 retry
on ``net1606``, fell from 15,972 to 8 violations in 12 rounds, and two antenna rounds (35 nets and 151 diodes, then 8
nets and 59 diodes) ended at 24 violations, all met4 shorts, and 3 nets over the antenna rule. The reroute cleared the
shorts at the six outer and east macros. Those at the two macros of the west inner column remain (``din0[11]`` and
``din0[24]`` of ``u_row_table.u_bank0`` and ``u_col_table.u_bank0``): each of those nets now runs met3 along the
centre line of the unconnected neighbour pin to 0.8 um outside the edge, then met4 into the edge and down to its own
pin, across the neighbour. Routing those four nets again alone left the same 8 markers (trial f).

Sign-off
--------

The sign-off run reads ``SIGNOFF OPEN``: 22 checks passed, every failure was on the pending list, and the project's
own scripts passed (four-state reset simulation, floorplan check, scan shift of 8 chains, clock report, idle power).
The lock check had nothing to compare in the run folder, which has no lock beside it; ``signoff lock`` passes in the
repository.

======================= ============================================================================================
Check                   route_fifteenth
======================= ============================================================================================
Setup, func, ss         -3.730 ns, 213 of 10,987 endpoints, TNS -136.2 ns (``head_select[0]`` to ``head_col[4]``)
Setup, func, tt and ff  +2.493 ns and +3.555 ns
Hold, every corner      +0.036 ns at ff, worst of both modes
Shift mode              setup +10.259 ns, hold +0.036 ns
Routing                 8 met4 short markers, 4 shorts to unconnected SRAM pins
LVS                     the same 4 shorts, nothing else
DRC (kit's deck)        1 marker, npc.2 at (2,468.90, 1,081.46) um; density not checked
Antenna                 3 nets, into SRAM address pins
Electrical              115 pins over the slew limit at ss (worst 4.094 ns), 24 over capacitance (worst 358.2 fF)
Port skew               ``clk_core`` 0.811 ns (1 of 103 port registers over 0.5), ``clk_apb`` 0.337 ns
Clock pin slew          159.95 ps at tt on 2 of 5,201 pins (``u_intake.flt_ready_reg``)
SRAM clock lead         0.106 ns at ss, 0.093 ns at ff (clock report, limit 0.30)
IR drop                 0.893% on ``VDD``, 0.911% on ``VSS``
Power, idle             96.46 mW total on the workload at tt; idle 10.7% of busy standard-cell power
Gate-level simulation   24 of 24 items, equivalence 6 of 6
======================= ============================================================================================

The worst setup path runs through one net that the ECO's route left far too long::

    Startpoint: u_defer_buffer.head_select[0]_reg
    Endpoint: u_defer_buffer.head_col[4]_reg
         1  358.2203    3.8489    2.5298   12.1975 ^ _38197_/Y (sky130_fd_sc_hd__a21oi_4)
         1   40.0103    0.8065    2.1949   14.3924 v _38207_/Y (sky130_fd_sc_hd__o2111ai_4)
                                           -3.7295   slack (VIOLATED)

The a21oi_4 drives one load over 358 fF with 3.8 ns of slew, and that stage and the next take 4.7 ns. The same net
heads the slew and capacitance lists. Commit 3fda4ad adds a second ECO round on the first round's database, with
parasitics extracted from it, so that slew repair sees the routes that the first round made.

Second ECO round (run route_sixteenth)
--------------------------------------

Run route_sixteenth is the release run. It is a checkout of commit 4fc57cc (release 1.0) into which route_fifteenth's
databases up to the first ECO round were copied, with their dates set in stage order, so that
``make -j2 signoff SIGNOFF_ARGS=--record`` built only the second ECO round (stage 5_4_eco), the final database, the
views, the sign-off run and the project's scripts. The stages before the second round read the same files in both
commits. The ECO script gained only the choice of source and stage, which leaves the first round as it ran.

The second round read -3.728 ns on its own extraction, within 2 ps of route_fifteenth's sign-off. Slew repair found 34
slew and 27 capacitance misses and inserted 5 buffers, hold needed nothing, and setup repair resized 281 cells and
swapped pins on 119. The route of the 659 changed nets fell from 11,636 to 8 violations, and two antenna rounds (15 and
4 nets) ended at the same 24 short markers at the west inner column, with 2 nets over the antenna rule.

=========================== ========================== ==========================
Sign-off                    route_fifteenth (1 round)  route_sixteenth (2 rounds)
=========================== ========================== ==========================
Setup, func, ss             -3.730 ns, 213 endpoints   -3.236 ns, 158 endpoints
Setup TNS, func, ss         -136.2 ns                  -84.3 ns
Hold, worst corner          +0.036 ns                  +0.038 ns
Slew over limit at ss       115 pins                   94 pins
Capacitance over at ss      24 pins                    18 pins
Antenna nets                3                          2
Shorts (routing and LVS)    4                          4
=========================== ========================== ==========================

The worst path is still the one through ``_38197_``, whose net (``_01590_``) now reads 361 fF. The net connects two
cells 143 um apart in the mid channel (``_38197_`` at x 619.6 um and ``_38207_`` at x 476.1 um, both near y 1,160 um).
After the detailed route it ran straight along y 1,160 um. The first ECO round swapped the pins of its load, and the
net, routed again, then went round the entry store's north macro, up the macro's east strip to y 1,928 um, across the
top and down its west strip, about 2.5 mm of wire. Slew repair in the second round left it as it was, and the cause of
that was not looked into. Trial g destroyed the net's wire on the second round's database and ran the incremental global
route and 12 detailed rounds. The net kept its 36 guides, the highest at y 1,932 um, and the detailed route followed
them again, so the detour lies in the guides that the first round's incremental global route gave it. The stage's
global-route overflow lay in the same west half of the mid channel. The next run should check each net that the ECO
routes again against its bounding box, and route a detoured one again globally.

The worst path of each mode and corner in route_sixteenth's sign-off run (``build/signoff/inlet_ra/timing``):

===== ============ ===== ========== ===============================================================================
Mode  Corner       Check Slack      Path
===== ============ ===== ========== ===============================================================================
func  ss_100C_1v60 setup -3.236 ns  ``u_defer_buffer.head_select[0]_reg`` to ``u_defer_buffer.head_col[4]_reg``
func  ss_100C_1v60 hold  +0.256 ns  ``u_search_engine.col_open[23]_reg`` to ``u_search_engine.matrix[47]_reg``
func  tt_025C_1v80 setup +2.494 ns  ``u_link_store.u_bank1.u_macro`` to ``u_list_manager.walk_next[0]_reg``
func  tt_025C_1v80 hold  +0.082 ns  ``u_search_engine.col_open[23]_reg`` to ``u_search_engine.matrix[47]_reg``
func  ff_n40C_1v95 setup +3.556 ns  ``u_link_store.u_bank1.u_macro`` to ``u_list_manager.walk_next[0]_reg``
func  ff_n40C_1v95 hold  +0.038 ns  ``flt_data[11]`` to ``u_intake.previous_col[1]_reg``
shift ss_100C_1v60 setup +10.259 ns ``u_apb_regs.config_send[2]_reg`` to ``u_apb_regs.cfg_spare_rows[2]_reg``
shift ss_100C_1v60 hold  +0.256 ns  ``u_search_engine.col_open[23]_reg`` to ``u_search_engine.matrix[47]_reg``
shift tt_025C_1v80 setup +11.436 ns ``u_region_control.core_alive_reg`` to ``u_apb_regs.u_alive_sync.meta_reg``
shift tt_025C_1v80 hold  +0.082 ns  ``u_search_engine.col_open[23]_reg`` to ``u_search_engine.matrix[47]_reg``
shift ff_n40C_1v95 setup +11.847 ns ``u_region_control.core_alive_reg`` to ``u_apb_regs.u_alive_sync.meta_reg``
shift ff_n40C_1v95 hold  +0.038 ns  ``flt_data[11]`` to ``u_intake.previous_col[1]_reg``
===== ============ ===== ========== ===============================================================================

What failed or went unchecked: setup at ss in the functional mode, the four shorts at the unconnected SRAM pins of the
west inner column, two antenna nets into SRAM read-address pins, 94 pins over the slew limit, one core port register
0.81 ns off the mean, two clock pins at 160 ps at tt, and one npc.2 marker. The DRC deck ran without its density
checks, and the SRAMs are black boxes to DRC and LVS. Lock was not compared in the run folder.

Route_sixteenth's own scripts passed: four-state reset simulation, floorplan check, scan shift of 8 chains, SRAM clock
lead 0.109 ns at ss and 0.100 ns at ff, and idle power 10.7% of busy standard-cell power. Its static IR drop is 0.893%
on ``VDD`` and 0.911% on ``VSS``, drawn in doc/images/ir_drop_route_sixteenth.png by ``make ir-image``:

.. image:: ../doc/images/ir_drop_route_sixteenth.png

The routed picture is doc/images/routed_route_sixteenth.png.


Release bars
------------

``signoff run signoff/inlet_ra.toml --release``, with its own output folder, on route_sixteenth's database gives
``SIGNOFF FAIL``: 23 checks pass, and routing, antenna, DRC, LVS, slack, clocks and electrical fail, because the release
bars leave nothing open. The figures are those of the table above.
