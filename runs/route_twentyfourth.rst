Twenty-fourth run: critical nets in the global routes
=====================================================

This record covers run route_twentyfourth, the second layout of the RTL whose register crossings send each word in
three cycles (commit 2deac5a), and trial c60 beside it. The machine started with an empty build cache, so every stage
was built again from committed files.

How the runs were built
-----------------------

A clean clone of commit 54025f5, whose flow scripts are those of commit 9c0ceda, ran ``make -j2 cts`` with the flow's
default of 8 threads. Synthesis, floorplan, grid, placement and tree repeated run route_twentythird's figures exactly
(tree after repair -0.090 ns at ss, hold +0.051 ns), as the pinned thread counts make it. The tree database was then
copied into a second build folder, and each folder ran the global-route stage with ``GROUTE_GATE=warn``.

The first start of the stage gave every route ``-critical_nets_percentage 10`` (commit fb99ee4). Its first route read
exactly as route_twentythird's: -2.802 ns at ss, TNS -624.2 ns, 15 clock nets far round their pins. The router's own
default share of critical nets is 10%, so the option changed nothing, and that start was stopped. Commit 051b0be sets
the share to 30%. Route_twentyfourth ran the stage with 30% (``CRITICAL_NETS=30`` on the scripts of fb99ee4, the same
commands as 051b0be's default), and trial c60 with ``CRITICAL_NETS=60``.

Global route
------------

================================ ======================= ======================= =======================
Stage, setup at ss (ns)          route_twentythird       route_twentyfourth      c60
                                 (router default, 10%)   (30%)                   (60%)
================================ ======================= ======================= =======================
First route                      -2.802, TNS -624.2      -2.702, TNS -515.1      -3.056, TNS -598.5
Clock nets far round             15 (6.3 mm)            13 (5.4 mm)             5 (1.9 mm)
Fresh route                      -2.202, 29 cells        -2.308, 30 cells        -2.450, 27 cells
Fresh route, repaired for slew   -1.745                  -1.765                  -2.358
Last route                       -2.092, 6 cells         -1.869, 20 cells        -3.132, 17 cells
Signal nets far round            8 (12.1 mm)             9 (17.4 mm)             3 (5.3 mm)
After the last repair            -4.395                  -3.212                  -4.097
Signal nets far round after it   .                       20 (41.9 mm)            19 (45.0 mm)
Gate (repair after the diodes)   -3.187, TNS -22.5       -1.839, TNS -90.5       -2.039, TNS -44.3
Gate hold at ff                  +0.011                  -0.278                  +0.040
================================ ======================= ======================= =======================

Overflow is in global routing cells. Each row comes from the stage's own log. The gate row is that of the repair
session of commit 051b0be, which repaired slew and setup on the stored routes and routed the changed nets
incrementally.

The share of critical nets does not move the result in one direction: 30% gave the better first and last routes, 60%
the fewer detours but the worse slack. In both runs the stage's last repair sent setup back by 1 to 1.3 ns, and the
cause is not that repair but the incremental route of its changes: on route_twentyfourth it took the nets of the
repaired cells round the routes in place, and 20 signal nets then ran more than three times their span plus 300 um
(41.9 mm over their spans), against 9 after the full route before it. Read back in a session of its own, the stored
routes gave -2.198 ns with hold -0.278 ns at ff, a figure that the stage's own parasitics (-3.212 ns, hold +0.011 ns)
had not shown.

Routes after the diodes
-----------------------

Route_twentyfourth's stage database (after the diodes) was saved, and the repair session was run on it three ways:

======================================================== ============= ========== ========== ========= ==========
Repair session on the stage database                     Setup at ss   TNS (ns)   Hold at ff Overflow  Slew / cap
                                                         (ns)                     (ns)       cells     misses
======================================================== ============= ========== ========== ========= ==========
Stored routes, repair, incremental route (051b0be)       -1.839        -90.5      -0.278     20        1 / 0
Full route only (trial f1)                               -1.358        -3.2       +0.038     4         36 / 1
Full route, repair, incremental route (a6c1167)          -2.589        -15.5      -0.016     4         40 / 2
Full route, repair, full route (ee960e4)                 -0.819        -3.7       +0.046     4         26 / 4
======================================================== ============= ========== ========== ========= ==========

The full route of trial f1 left no signal net far round its pins. The repair after it took setup to -0.831 ns on its
own routes, and the incremental route of its 83 resized and 2 new cells took that back to -2.589 ns. Commit ee960e4
routes the repaired design from nothing a second time instead, and route_twentyfourth went on from that database. Its
gate missed on setup (-0.819 ns against a margin of +0.2 ns), 4 overflowed cells and 26 slew and 4 capacitance
misses, and the run went on with ``GROUTE_GATE=warn``. Its port paths kept 1.555 ns on the intake's inputs.

The gate's worst path runs from ``u_intake.ir_valid_reg`` to ``u_table_update.s2_defer_hit_reg``. It loses 0.665 ns to
the clock (launch 5.255 ns, capture 4.590 ns) and spends 3.2 ns in 11 wire buffers (``wire26013`` to ``wire26003``,
buf_6), which an earlier repair of the stage strung along a detour: the chain from ``wire26012`` covers 2,575 um of
path for 172 um between its driver and its load. Trial nc removed the five such chains that the stage database held
(33 buffers, each chain more than three times its span plus 300 um) before the same repair session, which gave
-1.055 ns (TNS -2.3 ns, hold +0.044 ns, 4 overflowed cells). The worst slack was 0.24 ns worse, so the chains stay
and the flow does not remove them.

The second full route leaves 26 slew and 4 capacitance misses. Trial s3 repaired them on its routes and routed the
design a third time from nothing: setup read -0.805 ns (TNS -3.7 ns) and hold +0.036 ns, but the misses rose to 47 and
4, since each full route lengthens other nets. The flow stops after the second full route.

The diodes of the stage were placed for its own routes. On route_twentyfourth's gate database, an antenna repair on the
global routes (trial a1, not part of the flow) found 731 violations before its first round and inserted 1,443 diodes
in four rounds, against 111 diodes in the stage.

Detailed route
--------------

Route_twentyfourth's detailed route started from that database with ``make -j2 signoff GROUTE_GATE=warn`` in the
same checkout, moved to commit ee960e4 with its global-route database kept. Its first pass ended after 24 rounds with 30
router violations (route_twentythird: 26). The antenna check then found 349 nets (route_twentythird: 127), because the
two full routes after the stage's diodes had moved the long nets. The first round of diodes (1,056) left 44 nets and
60 violations, the second (171 diodes) 11 nets and 90 violations. The detailed route took 88 minutes on 13 threads.

Timing ECO
----------

On the routed database, extracted at each corner in a session of its own, setup at ss read -1.292 ns (TNS -11.7 ns)
and hold at ff +0.039 ns, against -2.049 ns (TNS -54.1 ns) and -0.575 ns for route_twentysecond. The first ECO round,
with commit b34b677's rule that the 155 registers capturing SRAM read data keep their clocks, delayed 57 capture clocks
in three rounds, which took setup to -0.266 ns (TNS -1.3 ns) on the same parasitics, and inserted 5 hold buffers. Its
reroute of the 87 changed nets (route_twentysecond: 427) met a reset pin without an access point (DRT-1231), routed
that net again, and ended with 251 router violations after two rounds of antenna repair.

Extracted again, the first round's database read setup -0.226 ns at ss (TNS -0.98 ns) and hold +0.019 ns at ff. These
are the ECO's own figures on its extractions.

Second ECO round
----------------

The second round ran three ways on that database and its parasitics, and each went on through the pin stage, the final
database, the views and a sign-off run.

* Hold only (commit 2e7ab12). The round delayed 3 more capture clocks (-0.229 ns, TNS -0.87 ns, on its parasitics)
  and inserted 1 hold buffer. The route of its 8 changed nets ended at 12 router violations after two rounds of
  diodes, all shorts at ``u_col_table.u_bank0`` ``din0[11]`` and ``din0[24]`` beside ``dout0[3]`` and ``dout0[9]``,
  which the pin stage mended (4 markers before, none after).
* Trial t3: the same round with slew and capacitance repair (``ECO_REPAIR_DESIGN=1``, 4 flow and 6 route threads).
  Repair found 12 slew and 6 capacitance misses and resized 8 cells. The route ended at the same 12 shorts, which the
  pin stage mended, but one net into an output buffer (``net21640`` at ``output17476/A``) was still over the antenna
  ratio after two rounds of diodes: 5,278 against 5,208 on met3 side area, with 15 diodes on the net. The sign-off
  run failed antenna on it and was stopped after the clock checks.
* Commit d4c51c4, now the flow's second round: slew and capacitance repair as in t3, the wires of the 13 nets that
  missed on the extracted parasitics routed again (5 of them not already changed by the repair, one, ``net21578``,
  guided straight: 1,394 um of guides for 431 um of pins), and up to four rounds of diodes. The route ended at the same
  12 shorts after two rounds of diodes, with no antenna net left, and the pin stage mended the shorts. Its sign-off
  run (the rt24_two_rounds row of the run table) left 8 slew and 4 capacitance misses on four two-pin nets from a
  strong gate into a wire buffer (``_39009_``, a nor4_4, into ``wire20524`` 125 um away), whose routes carry about 100
  to 120 fF. Resizing cannot mend them, because the drivers are the largest of their kind, and the reroute of their
  nets left them as they were.

Third ECO round
---------------

Two third rounds were tried on d4c51c4's database, with parasitics extracted from it.

* Trial t4, setup repair by sizing (``ECO_SETUP_REPAIR=1``). Repair resized 3 cells and swapped the pins of one, and
  read +0.005 ns on its own parasitics, but the sign-off run of that layout read -0.197 ns (TNS -0.295 ns) against
  -0.181 ns (TNS -0.278 ns) without it. That run was stopped after the routing check, and the round is not in the
  flow.
* Trial t5, now the flow's third round (commit 4306777, stage 5_4_eco3, 4 flow and 8 route threads). Each net over
  its capacitance limit on the extracted parasitics gets a buffer (buf_8) beside its driver, which then drives only
  that buffer: ``_39009_``, ``_40663_``, ``_32425_`` and ``_39523_``, 4 cells in all. The reroute of their 8 nets ended at
  4 router violations, the shorts at the close SRAM pins, which the pin stage mended, with no antenna net. This is
  route_twentyfourth's final database.

Sign-off
--------

=============================== ================ =============== =============== =============== ================
Sign-off figure, at ss unless   release 1.1      hold only       trial t3        two rounds      route_twentyfourth
named                           (route_nine-     (2e7ab12)                       (d4c51c4)       (4306777)
                                teenth)
=============================== ================ =============== =============== =============== ================
Setup, func (ns)                -0.556, 34 endp. -0.222, 7 endp. -0.181, 3 endp. -0.181, 3 endp. -0.181, 3 endp.
Setup TNS (ns)                  .                -0.794          -0.279          -0.278          -0.278
Hold at ff / tt (ns)            met / met        +0.035 / +0.082 met             +0.035 / +0.082 +0.035 / +0.082
Slew misses (pins)              11               66              8               8               0
Capacitance misses (pins)       2                11, and 1 at tt 4               4               1
Antenna nets                    1                0               1               0               0
clk_core port skew (ns)         0.297            0.294           met             0.294           0.293
Routing, DRC, LVS               clean            clean           not run         clean           clean
=============================== ================ =============== =============== =============== ================

A dot means that the record of that run does not give the figure. Route_twentyfourth's sign-off run, ``make -j2
signoff GROUTE_GATE=warn SIGNOFF_ARGS=--record`` in a clean checkout of commit 4306777 with the stage files of the
runs above, gave::

    SIGNOFF OPEN inlet_ra (not signed off): 28 passed; open: slack, electrical

    fail setup/func/ss_100C_1v60: -0.18136 ns (at least 0), u_search_engine.staged_row_select[1]_reg/Q to
         u_search_engine.col_open[18]_reg/D; 3 of 10992 endpoints miss, by 0.2781 ns in all
    fail capacitance/func/ss_100C_1v60: 1 pins over; worst _35363_/Y 83.19 fF (at most 82.41)
    pass port_skew/func/ss_100C_1v60/clk_core 0.29301 ns (at most 0.5)
    pass slew/func/tt_025C_1v80 135.87 ps (at most 150)
    pass drop/VDD 0.86506 % (at most 3)
    pass top/inlet_ra compared 417747 instances, 43566 nets and 173 ports

Setup at tt is +2.753 ns and at ff +3.805 ns, and the shift mode passes at every corner. Hold is +0.035 ns at ff,
+0.082 ns at tt and +0.201 ns at ss. The three setup misses end at the search engine's ``col_open`` register, on paths from ``staged_row_select``,
``staged_groups`` and ``col_open`` itself through the column pick. Their capture registers launch paths that are as
tight, so the ECO found no room for a capture clock delay there. The one capacitance miss, ``_35363_/Y`` at 83.19 fF
against 82.41 fF, was not among the misses of the two-round layout, so the third round's reroute added it.

.. image:: ../doc/images/routed_route_twentyfourth.png

The picture shows route_twentyfourth's final database, drawn by ``flow/place_image.py``.

The project's own scripts
-------------------------

The make target ran the project's own scripts on the final database after the sign-off run:

========================================= ======================================================================
Script                                    Result on route_twentyfourth's final database
========================================= ======================================================================
Four-state reset simulation               XCHECK PASS, 2,270 samples, no unknown control output
Reset skew bench (RTL)                    RESET_SKEW PASS, 36 cases
Floorplan and scan check                  PASS, starting utilization 45.84%, die 2,926.74 by 1,951.16 um
Scan shift                                SCAN_SHIFT PASS, 8 chains (7 of 720 or 719 flops, 1 of 166), 976 bits
Clock report                              FAIL at ss: SRAM clock lead 0.427 ns (limit 0.30); PASS at ff, 0.186 ns
Reset window                              PASS at ss and ff: no order of the reset's arrival raises either load term
Idle power                                IDLE_POWER PASS, 12.1% (1.946 of 16.085 mW, limit 15%)
========================================= ======================================================================

At ss the SRAM clock lead is over its limit at the four read clocks ``clk1`` of the row and column tables (0.370 to
0.427 ns), against 0.669 ns for route_twentysecond and 0.489 ns for release 1.1. The reset window check reads the
hold registers' data pins changing from 4.673 to 6.027 ns (CONFIG) and 3.931 to 5.306 ns (snapshot) after the
sending reset's fall at ss, and the load terms come from ``config_load`` and ``status_load``, which that reset clears.
``make views-check`` on the views of the final database passes: the timing models' setup and hold equal the flat
block's at ss and ff, and their clock-to-output figures are 0.024 to 0.085 ns later.

The final databases of the two-round and hold-only layouts (rows rt24_two_rounds and rt24_hold_only of the run table)
gave the same clock report (0.427 ns at ss) and reset window figures and 12.1% of idle power. The make target exits
with an error on each database, because the clock report fails.

Rebuild from a clean checkout
-----------------------------

Run rt24_rebuild built every stage again in one clean checkout, on a machine with an empty build cache and 15 cores.
A clone of commit 80cc125 ran ``make build/flow/4_cts.odb``, and the same checkout, moved to commit 75c1d52 before the
tree was done, then ran ``make -j3 signoff SIGNOFF_ARGS=--record`` without ``GROUTE_GATE``. Commit 75c1d52 changes only
the gate's handling in the make files, the pending list and the README, none of them an input of a stage before the
gate, and its flow, scripts and pending list are those of the commit that carries this record.

Every stage repeated route_twentyfourth's figures, as read from each stage's log: tree after repair -0.090 ns at ss and
hold +0.051 ns; global route first -2.702 ns (TNS -515.1 ns), fresh -2.308 ns with 30 overflowed cells, last -1.869 ns
with 20; the stored routes -2.198 ns with hold -0.278 ns; the gate::

    Overflow from the last full route on: 4 cells
    Setup at ss, func, global-route parasitics: WNS -0.819 ns, TNS -3.678 ns (margin 0.20 ns)
    Hold at ff, func: WNS 0.046 ns
    Electrical: 26 slew, 4 capacitance, 0 fanout misses
    GATE FAIL: 4 overflowed global routing cells, setup WNS -0.819 ns at ss, under the 0.20 ns margin, 26 slew misses, 4 capacitance misses
    gate: the miss is on record in build/flow/reports/5_1_groute_gate.txt, and the run goes on (GROUTE_GATE=record)

Then the detailed route ended with 90 violations after two rounds of diodes; the first ECO round read -1.292 ns (TNS
-11.7 ns) before it, delayed 57 capture clocks and routed 87 changed nets to 251 violations; the second read -0.226 ns
before it; the third -0.179 ns on its own parasitics, split 4 nets and ended at 4 violations; and the pin stage found 4
markers at the close pins and its check none. The sign-off run gave the same verdict as route_twentyfourth's, item for
item as quoted above::

    SIGNOFF OPEN inlet_ra (not signed off): 28 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, record

It wrote runs/signoff.csv, and the file did not change. The own scripts gave the results of the table above, and the
global-route gate, one of them since commit 75c1d52, failed with the gate's report. The command exited with status 2.
The run took 5 hours 14 minutes: synthesis to the tree 32 minutes, the global-route stage 2 hours 8 minutes, the
detailed route 59 minutes, the three ECO rounds 57 minutes, and the pin stage, final database, views, sign-off run and
own scripts 38 minutes.

Open
----

* Setup at ss, -0.181 ns on 3 endpoints (TNS -0.278 ns), at the search engine's ``col_open`` register.
* One pin over capacitance at ss, ``_35363_/Y`` at 83.19 fF against 82.41 fF.
* The SRAM clock lead at ss, 0.427 ns against 0.30 ns, at the read clocks of the row and column tables.
* The global-route gate misses on setup (-0.819 ns), 4 overflowed cells and 26 slew and 4 capacitance misses, which
  the second full route leaves after the last repair. The flow records the miss and goes on, and the own check
  ``make groute-gate`` fails on it.
* The stage's incremental routes after each repair still send changed nets far round, and its own parasitics do not
  show what the stored routes give in a session of their own.
* The whole flow takes over five hours from a clean checkout (rt24_rebuild: 5 hours 14 minutes, 2 hours 8 minutes
  of them in the global-route stage).
