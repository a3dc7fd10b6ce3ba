Twenty-second run: the mended register crossings through sign-off
==================================================================

This record covers run route_twentysecond, the first layout of the mended register crossings (the RTL of commit
3b660b3, unchanged since) that reached a sign-off run, and trial n2, which carried run route_twentyfirst's placement on
nominal wire estimates through the same stages beside it. It also records the reset assertion windows of the two
crossings, measured on route_twentysecond's final database.

How the runs were built
-----------------------

Both runs started from the clock-tree databases of the previous record's runs, since their stages' inputs had not
changed: the RTL, the constraints and every script of synthesis, floorplan, grid, placement and tree are the same at
commit 5e59c37 as at 3b660b3, except the placement stage's default for wide-net trees, which commit 115c382 set to the
resizer's trees that both runs had used. Each run's checkout is a clean clone of commit 5e59c37 with the earlier stages'
files copied into its build folder and made newer than their inputs, so that make went on from the global route.

* Route_twentysecond continued trial w1 (wire estimates scaled to sign-off's RC corners, the flow's default): placement
  -0.139 ns and tree -0.511 ns at ss on the flow's estimates. It ran ``make -j2 signoff GROUTE_GATE=warn`` with
  ``FLOW_THREADS=6``.
* Trial n2 continued run route_twentyfirst (``WIRE_RC=nominal``): placement +0.381 ns and tree -0.018 ns. It ran the same
  command with ``WIRE_RC=nominal FLOW_THREADS=8``, at a lower scheduling priority once route_twentysecond was ahead. A
  first start without ``WIRE_RC=nominal`` was stopped in its first minute and its stage files removed.

The global-route stage repeated the previous record's figures exactly up to the point where those runs were stopped
(-6.806 and -3.014 ns for n2, -9.221 ns for the first route of route_twentysecond), as the pinned thread counts make it.

Global route
------------

================================ ================== ==================
Stage, setup at ss (ns)          route_twentysecond n2
                                 (scaled)           (nominal)
================================ ================== ==================
First route                      -9.221             -6.806
Fresh route                      -3.238             -6.444
Fresh route, repaired for slew   -2.305             -3.014
Last route                       -3.944             -3.572
After the last repair            -4.552             -4.665
Gate, after the antenna diodes   -1.597, TNS -12.7  -2.661, TNS -161.9
Gate hold at ff                  -0.439             -0.591
Gate overflow                    11                 13
Gate port paths (intake inputs)  1.340              0.694
================================ ================== ==================

The gate of route_twentysecond failed on overflow, setup and 5 slew misses; its port paths had 1.340 ns on the intake's
inputs against the 1.0 ns margin. The worst path runs from ``u_table_update.s3_row_candidate_index[1]_reg`` to
``u_defer_buffer.head_row[9]_reg`` across the die through six wire buffers, and loses 0.88 ns to the clock (launch
5.717 ns, capture 4.838 ns). The repair of n2's fresh route (setup, hold and the incremental route after them) took 37 minutes, against 11 for
route_twentysecond's; a stack sample during it showed the hold repair in an incremental global route for each inserted
hold cell (``RepairHold::makeHoldDelay`` in ``GlobalRouter::updateDirtyRoutes``).

Detailed route and timing ECO
-----------------------------

Route_twentysecond's detailed route ended its first pass after 24 rounds with 30 router violations. The antenna check
then found 92 nets; after the first round of diodes 3 were left and after the second none, and the route ended with 64
violations, all shorts at SRAM pins 0.3 um from unconnected output pins (``dout0``), where the pin stage works.

On that database, extracted at each corner in a session of its own, setup at ss read -2.049 ns (TNS -54.1 ns) and hold
at ff -0.575 ns. The ECO's first round delayed the capture clocks of 132 setup misses in three rounds, which took setup
to -1.298 ns (TNS -27.7 ns) on the same parasitics, and inserted 124 hold buffers and 10 delay gates. Its reroute of the
427 changed nets met three register reset pins without an access point (DRT-1231), each of whose nets it routed again,
and ended at 897 router violations, shorts and spacing in the mid channel, unchanged from its 6th to its 12th round.
The second round, on the first round's extracted parasitics (setup -1.299 ns, TNS -25.9 ns, hold -0.017 ns), delayed 4
more capture clocks and inserted 7 cells, and its route of 12 changed nets ended at 4 violations, all at the SRAM pins
``dout0[3]`` and ``dout0[9]`` of ``u_col_table.u_bank0``.

The pin stage found 24 connected SRAM pins within 0.35 um of an unconnected one and router markers at two of them
(``din0[11]`` beside ``dout0[3]`` and ``din0[24]`` beside ``dout0[9]`` of ``u_col_table.u_bank0``). It brought both
nets onto their pins on met3 with a via3 beside the macro, and its check in a session of its own found no marker at
the 24 close pins. The final database, its GDS and the views were then built, and the sign-off run and the project's
own scripts ran in the same checkout.

Trial n2's detailed route ended its first pass at 30 router violations, as route_twentysecond's did, took 85 antenna nets to 8 and then none
in its two rounds, and ended with 38 violations, all shorts.

On its routed database, extracted at each corner in a session of its own, trial n2 read setup -3.956 ns at ss (TNS
-295.3 ns) and hold -0.548 ns at ff, against -2.049 ns (TNS -54.1 ns) and -0.575 ns for route_twentysecond. It was
stopped there, in its first ECO round, to free the machine. On extracted parasitics the wire estimates scaled to
sign-off's RC corners thus led to the better routed database, by 1.9 ns of setup and 241 ns of TNS, though n2's
placement had read better on its own estimates (+0.381 against -0.139 ns).

Sign-off
--------

The make target's sign-off run, with the pending list of commit 5e59c37, gave::

    SIGNOFF FAIL inlet_ra (not signed off): 26 passed; failed: antenna, clocks, record; open: slack, electrical; not applicable: frozen, rebuilt, levels

* Antenna failed only on its pending row: no net breaks the ratio any more, and the check asks for the row to go.
* Clocks failed on the port skew of ``clk_core``: 1.217 ns at ss (limit 0.5 in func, 1.2 in shift) and 0.694 ns at tt,
  from one port register, ``u_defer_buffer.entry_row[18]_reg``, clocked at 6.231 ns against a mean of 5.015 ns. Its
  leaf hangs behind ``balance_delay25006``, a clkbuf_2 of the tree's balance step that takes 1.142 ns at ss; a timing
  report of the routed database before the ECO, on its own extraction, shows the same clock path to the picosecond.
  Clock pin slew passes (133.06 ps at tt).
* Record failed because runs/signoff.csv held route_nineteenth's figures: cell area 475,913 against 431,970 um2, setup
  -1.306 against -0.556 ns, wire 4.345 against 3.920 m.
* Slack: setup at ss in func -1.306 ns on 50 of 10,984 endpoints (TNS -25.3 ns), from
  ``u_table_update.s3_col_candidate_index[0]_reg`` to ``u_defer_buffer.head_col[9]_reg``; +2.599 ns at tt and +3.561 ns
  at ff; hold +0.232 ns at ss, +0.017 ns at ff and -0.032 ns at tt, on two scan shift endpoints
  (``u_defer_buffer.entry_col[65]_reg`` to ``entry_col[321]_reg/SCD``) in both modes. The timing ECO loads only the ss and
  ff extractions, so it did not see the tt miss.
* Electrical: 58 pins over the slew limit at ss in both modes, worst 2.21 ns against 1.5 at ``_33343_/A1`` and
  ``ANTENNA_465/DIODE``; no capacitance miss.
* Passed: lock, design, size, structure, crossings (6 of 6, on the mended RTL's final database), equivalence, bench (16
  of 16), coverage (99.83% of lines, 98.02% of branches), parasitics, grid, corners, placement, constraints, exceptions,
  SDC, macros, routing (no router violation), gatesim (24 of 24), RTL, mutants (27 of 30 and 16 of 20, survivors 8, 15,
  29, 94, 98, 101 and 105 as before), power (97.25 mW), IR drop (0.866%), LVS and DRC (0 violations on the kit's deck;
  density not checked, SRAMs black boxes). The DRC took 2,618 s of the run.

Sign-off counted 48,076 placed cells and 0.476 mm2 of standard-cell area, against 48,769 cells and 0.432 mm2 for
route_nineteenth, and 4.345 m of wire against 3.920 m.

``make views-check`` then read the views back in the same checkout: the LEF, both netlists and the GDS load and agree
(48,084 cells, 171 ports, the 8 SRAMs placed as in the netlist, the layout's extent that of the abstract), and the
timing models' setup and hold equal the flat block's at ss and ff, with clock-to-output 0.02 to 0.08 ns later in the
models.

A second sign-off run read the same databases in the same checkout, moved to commit 7915b6b, whose pending list drops
the antenna row and adds the clocks row, with ``--record`` so that runs/signoff.csv holds this run's figures::

    SIGNOFF OPEN inlet_ra (not signed off): 27 passed; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, record

Its figures equal the first run's, all but the RTL simulation's run time; its DRC took 3,060 s beside a CI run.

The project's own scripts, run by the same target on the final database:

* Four-state reset simulation: pass (2,270 samples, no unknown control output).
* Floorplan and scan check: pass, so the fine clock gate in a pin strip of route_nineteenth is gone.
* Scan shift: pass, 8 chains of 720, 720, 720, 720, 720, 720, 717 and 164 flops.
* Clock report: fail at ss, SRAM clock lead 0.669 ns at ``u_col_table.u_bank1.u_macro/clk1`` against 0.30 ns, with 8 of
  the 16 SRAM clock pins over; pass at ff, 0.289 ns at worst.
* Idle power: the script stopped before any figure, because Verilator 5.046 crashed while building the netlist bench
  (``Internal Error: tb/inlet_ra_tb.sv:2200:7: ../V3Localize.cpp:210: AstVarRef not under function``, at the
  ``fork ... join_none`` of the status crossing test). A trial build with ``-fno-localize``
  added stopped with an internal fault instead (``Verilator internal fault, sorry``); the script is unchanged, and the
  item is open.

Reset assertion windows
-----------------------

The hold registers of both crossings load when a start term is high: for CONFIG, the request low, the synchronized
acknowledge low and the dirty mark set; for the snapshot, the request and the synchronized acknowledge low. A reset
of the sending side asserts at once through its reset synchronizer and clears the request while it sets the
acknowledge synchronizer (and the dirty mark). While the other side has not yet acknowledged, the request's fall can
reach the start term ahead of the acknowledge's rise, so that the term pulses high, and a clock edge inside the pulse
loads the hold register from sources that the same reset is clearing, while the other side can still see the request.
Synthesis gave the snapshot's 107 flops a clock gate, whose enable is then the term's endpoint, and CONFIG's six flops
a data-pin hold path.

``scripts/reset_window.tcl`` (``make reset-window``) times the reset's fall from its port, with no input delay, to the
hold register through each of those flops, one corner to a session, on the final database and the views' extracted
parasitics. It turns on the timing of preset and clear arcs, which OpenSTA leaves off by default.

============================== ================ ================ ================ ================
Window on the final database   CONFIG, ss       CONFIG, ff       snapshot, ss     snapshot, ff
============================== ================ ================ ================ ================
Term opened from (ns)          5.260            1.756            5.796            1.909
Term closed from / by (ns)     4.942 / 5.773    1.597 / 1.853    5.681 / 6.287    1.818 / 2.012
Pulse, at most (ns)            0.513            0.097            0.491            0.103
With setup and hold (ns)       0.754            0.195            0.654            0.115
Data pins change (ns)          4.447 to 6.362   1.377 to 2.037   5.082 to 6.842   1.655 to 2.222
Request flop reset by (ns)     3.909            1.301            5.137            1.687
============================== ================ ================ ================ ================

A clock edge of the sending side that falls in the pulse, widened by the register's setup and hold, can load a mixed
word. The placed database of run route_twentyfirst, on placement estimates, gave 0.846 and 0.242 ns at ss. The script
failed, as it should, when it was given a parasitics file that does not exist (``RESET_WINDOW FAIL missing
/nonexistent.spef``). It does not judge the windows: the block has no remedy for them, and the figures stand in the
interface description and the README as an open weakness.

What is open
------------

* Setup at ss (-1.306 ns), hold at tt (-0.032 ns), 58 slew pins at ss, ``clk_core`` port skew (1.217 ns) and the SRAM
  clock lead at ss (0.669 ns), each in signoff/pending.
* The idle power script cannot build its netlist bench with Verilator 5.046 since the status crossing test was added.
* The global-route stage ends short of its gate: 11 overflowed routing cells, -1.597 ns and 5 slew misses.
* The first ECO round's reroute stalled at 897 router violations; only the second round's route cleaned them.
* The reset assertion windows above have no remedy in the RTL.
