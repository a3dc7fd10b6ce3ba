Twenty-first run: the register crossings under reset
=====================================================

This record covers the layout runs after the mend of the two register crossings, and three trials that separated the
two placement changes that run route_twentieth carried into its global-route overflow. The build cache was empty, so
every stage of every run below was built from committed files. None of the runs reached a sign-off run.

The crossings under reset
-------------------------

An APB reset that fell while the core's request synchronizer already held the CONFIG request cleared the hold register
``config_send``, and the core then loaded 0 spare rows and 0 spare columns. A core reset cleared ``status_snap`` in the
same way while the APB side could still load it. Two bench tests sweep the reset across every point of each handshake.
On the RTL of commit 08b3af1 both failed at their first check::

    BENCH FAIL: region probe opened in the APB reset: result 000000a9 00000000 00000000 00100000 is not the one of CONFIG 23 33 44
    BENCH FAIL: STATUS read 00000000, setup ending at 27713.4 ns, a value not held between 27281.8 and 27638.4 ns

Commit f88e401 took both hold registers out of reset and loaded them only as their request rises. The status test still
failed for core reset pulses shorter than about two APB cycles (``STATUS read 00000100``), because the core loaded its
first snapshot after the reset while the APB side could still see the old request. Commit 785bdeb brings the core's
acknowledge synchronizer out of reset high, so that the first snapshot waits two more core cycles. A probe of the APB
side then showed ``config_send`` reloading 0x44 on every APB edge of the reset, while the core could still load it,
which simulation takes as 0x44 but a core edge in that window can take as a mix of two words. Commit 3b660b3 brings the
APB side's acknowledge synchronizer out of reset high too, so no send starts during the reset. The model follows the RTL
since commit 6dfdd76, and both tests compare every port with it. The bench passes 16 of 16 items, coverage 99.83% of
lines and 98.02% of branches, and the mutant draw 27 of 30 and 16 of 20.

The synthesized cells came to 316,134 um2, so the die of 46% is 2,926.71 by 1,951.14 um, 0.01 um narrower and shorter
than before, and the feed points of the grid moved with it (commit 92b4e15). The first attempt of trials v1 to v3
stopped at the feed-point check for that reason.

Trials v1 to v3: wire estimates and wide-net trees
--------------------------------------------------

Route_twentieth changed two things at once before it overflowed: wire estimates scaled to sign-off's RC corners
(commit 8c38e39) and wide-net trees rebuilt by squares (commit 0c7b2b7). Commit f12c0df lets a build choose each
(``WIRE_RC=nominal``, ``WIDE_NET_TREES``), and three clean checkouts of commit 785bdeb ran side by side with four
threads each, with ``make -j2 signoff GROUTE_GATE=warn``:

================================ ================== ================== ==================
Stage, setup at ss (ns)          v1: nominal,       v2: scaled,        v3: nominal,
                                 resizer trees      resizer trees      trees by square
================================ ================== ================== ==================
Placement (ideal clocks)         +0.188             -0.248             +0.123
Clock tree, after repair         +0.014             -0.769             +0.045
Global route, first route        -11.699            -12.076            -9.076
Overflow after the setup repair  10                 16                 84
Global route, last route         -0.916             -3.500             stopped
Gate, after the antenna diodes   -1.324, TNS -28.2  -2.759, TNS -12.8  .
Gate overflow                    10                 7                  .
================================ ================== ================== ==================

V3 built 99 of the 191 wide-net trees again by square with 2,694 buffers, and its global-route stage reached 84
overflowed routing cells after the first setup repair, against 10 for v1 on the same placement. It was stopped there.
With the resizer's trees the scaled estimates did not overflow either (v2, 7 cells at the gate, against 290 in
route_twentieth), so the overflow of route_twentieth came from the trees by square. Commit 115c382 makes the resizer's
trees the default and keeps the squares as an option.

V1's last global route read -0.916 ns. Its last repair then took the slew and capacitance misses of that route (383
slew and 62 capacitance violations) and routed the changed nets again, after which setup read -3.943 ns with 167 slew
misses. The repair after the antenna diodes brought it back to -1.324 ns, and the gate failed on overflow, setup and one
SRAM input left without its pin cell (``u_entry_store.u_bank1.u_macro/csb1``). V2's gate failed on overflow, setup, the
intake's port paths (0.361 ns against the 1.0 ns margin) and two slew misses.

Both went on to the detailed route with ``GROUTE_GATE=warn``. The first detailed route ended after 18 rounds with 30
router violations in v1 and 32 in v2. The antenna check then found 75 nets in v1 and 105 in v2 (after the route, before
the diodes), and the routes after the diodes were still running when the trials were stopped: v1's first at 2,318
violations in its third round, v2's second at 416 in its third round, after 64 at the end of its first. Neither reached
the timing ECO's extraction, so no trial of this record has setup on extracted parasitics, and the choice between the
two wire estimates is still open.

Runs route_twentyfirst and w1: the mended RTL
---------------------------------------------

The RTL of commit 3b660b3 differs from that of the trials by the APB side's acknowledge synchronizer. Two clean
checkouts of it ran with ``make -j2 signoff GROUTE_GATE=warn`` and the resizer's trees: route_twentyfirst with nominal
estimates and trial w1 with the scaled ones.

================================ ================== ==================
Stage, setup at ss (ns)          route_twentyfirst  w1
================================ ================== ==================
Placement (ideal clocks)         +0.381             -0.139
Clock tree, before repair        -2.182             -3.142
Clock tree, after repair         -0.018, TNS -0.023 -0.511, TNS -2.371
Global route, first route        -6.806             -9.221
Overflow after the slew repair   3                  3
Fresh route, repaired for slew   -3.014, TNS -247.2 .
Overflow, fresh route            14                 .
================================ ================== ==================

Route_twentyfirst placed and built its tree with better setup than any trial (+0.381 ns placed, -0.018 ns after the
tree's repair), and its first global route read -6.806 ns, against -11.699 ns for v1. Trial w1 was stopped after the
first slew repair of its global-route stage, to give the detailed routes of v1 and v2 the cores that they needed (the
machine's load had reached 27 on 15 cores). Route_twentyfirst was stopped in its global-route stage, at the fresh route
after the slew repair, with 14 overflowed routing cells and setup at -3.014 ns. Its checkout was moved to commit
115c382 while the stage ran. That changed the placement stage's default and the documents, model and bench, none of
which the stages after placement read. The placed picture is doc/images/placed_route_twentyfirst.png.

What is open
------------

* No layout of the mended RTL has reached the detailed route or a sign-off run, so the figures of release 1.1 in the
  README (run route_nineteenth) are of the RTL before the mend.
* The global-route stage ends short of its gate in every run of this record, on setup and a few overflowed routing
  cells. The last repair of v1 lost 3 ns on the changed nets' new routes.
* The load enable of each hold register comes from flops that a reset sets or clears at once. At the instant a reset is
  asserted, the spread of their reset-to-output delays can open a load for a moment, which no simulation here shows and
  which was not analysed further.
