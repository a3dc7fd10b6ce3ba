# Inlet-RA

Inlet-RA is the redundancy analyzer of one device-under-test site in a memory-tester failure-capture ASIC. It takes the
failing cells that the compare logic streams in over a 32-bit valid/ready link and, for each repair region of 1,024 rows
by 1,024 columns, returns up to four spare rows and four spare columns that repair it, or reports that the region cannot
be repaired. The block is implemented on sky130 (sky130_fd_sc_hd) at 80 MHz with eight sky130_sram_2kbyte_1rw1r_32x512_8
macros, two for each of its four 1,024-word arrays.

Version 1.1 is the current release, at commit f5ecce8, and doc/release_notes.rst gives its release run and what is
open. The block is not signed off: the items in signoff/pending are open. Since 1.1 the two register crossings keep
their hold registers still through a reset of the sending side (the interface description, Clock-domain crossings),
which changes `ra_apb_regs` and `ra_sync` and the reference model. No layout of this RTL has reached the detailed route
or a sign-off run (runs/route_twentyfirst.rst), so the figures below are still release 1.1's, of the RTL before that
change.

![Routed layout](doc/images/routed_route_nineteenth.png)

The picture shows the routed block of run route_nineteenth: the eight SRAMs turned 90 degrees in four columns of two,
the logic in the cross of the mid channel and the 200 um spine and partly in the open channel beside the west columns,
and the narrow strips of pin cells beside the macro edges. It is drawn by `flow/place_image.py` from the final database.

## Targets and results

The figures below come from run route_nineteenth, the release run of 1.1. Its placement was built in a clean checkout
of commit 6abe646, and its clock tree and global route in a clean checkout of commit df29234 from that placement. The
same checkout, moved to commit c814308, built the detailed route, the timing ECO, the final database and the views,
and ran `make -j2 signoff SIGNOFF_ARGS=--record GROUTE_GATE=warn`, because the global-route gate found setup met at ss
(+0.070 ns) but under its 0.2 ns margin. The sign-off run gives SIGNOFF OPEN (26 checks pass). The block is not
signed off. The run record is runs/route_nineteenth.rst. That run's RTL is the one before the crossing mend of this
commit; the bench, coverage and mutant figures below hold for both.

To rebuild release 1.1, run `make -j2 signoff GROUTE_GATE=warn` in a clean checkout of commit f5ecce8; without
`GROUTE_GATE=warn` the flow stops at the global-route gate. The scripts of f5ecce8 differ from the run's in four places:
the timing-driven placer keeps none of its trial buffers (commit 28008c6), the strip clearing also moves clock gates
(commit 88c68ac) and counts the cells left in the strips without moving them (commit d929ac0), and the ECO logs its
count of changed nets (commit 5662662). Trial n1 rebuilt f5ecce8 from an empty build folder up to the detailed route,
though its last global-route repair already read the corner-scaled estimates of commit 8c38e39
(runs/route_twentieth.rst). Without the trial buffers its placement ended at -0.269 ns where the run's had +0.163 ns,
and its routed database read -2.270 ns at ss on extracted parasitics, against -0.553 ns for the run's. `make test`
passes on this commit (a clean clone with an empty home through `.ci/run`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 12.5 ns at ss, 1.60 V, 100 C, OCV, 0.35 ns uncertainty | -0.556 ns at ss in the functional mode, 34 of 10,984 endpoints, TNS -5.8 ns (missed). The worst path runs from the intake's `ir_valid` into the table update and loses 0.73 ns to the clock. +2.921 ns at tt, +3.834 ns at ff; the shift mode passes | route_nineteenth, sign-off |
| Hold | every corner in both modes, 50 ps uncertainty | +0.050 ns at ff, worst of both modes (met) | route_nineteenth, sign-off |
| Fault rate | one fault every 2 cycles within a region | 2.0 cycles (`bench_fault_interval_cycles`) | route_nineteenth, sign-off |
| Cycle match with the reference model | every port, every cycle | all 16 bench items pass on the RTL, and all 24 gate-level items pass on the synthesized and the final netlist | route_nineteenth, sign-off |
| Equivalence | final netlist against synthesis | 68 outputs, 5,203 registers and 472 macro inputs proved equal | route_nineteenth, sign-off |
| Coverage | 90% of lines and branches | 99.83% of lines, 98.0% of branches | route_nineteenth, sign-off |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | route_nineteenth, sign-off |
| Starting utilization | 46% of instance area over the core | 45.85% (2,593,003 um2 over 5,655,950 um2) | route_nineteenth, floorplan |
| Outline | 3:2, die at most 5,720,000 um2 | 2,926.72 by 1,951.15 um, 5,710,470 um2 | route_nineteenth, floorplan |
| Cells | about 36,000 placed | 33,331 entering placement (0.317 mm2); 48,769 on the final database (0.432 mm2), taps and fill excluded | route_nineteenth, sign-off |
| Global route | no overflow at the router's reserves, setup met with margin, no electrical miss | no overflowed cell in any pass (met); setup +0.070 ns at ss on global-route parasitics, under the gate's 0.2 ns margin; no slew, capacitance or fanout miss; port paths 1.323 ns and more | route_nineteenth, global-route gate |
| Detailed route and LVS | clean | no router violation, short or open (43,455 signal nets), and LVS clean (met) | route_nineteenth, sign-off |
| DRC | clean on the kit's deck | clean (met); density was not checked | route_nineteenth, sign-off |
| Antennas | no net over the rule | 1 net, on a pin cell's input (missed); no net into an SRAM input | route_nineteenth, sign-off |
| Slew and capacitance | the library and SDC limits | 11 pins over the slew limit and 2 over capacitance at ss (missed) | route_nineteenth, sign-off |
| Port skew | 0.5 ns on `clk_core`, 0.75 ns on `clk_apb` | `clk_core` 0.297 ns, `clk_apb` 0.081 ns at ss (met) | route_nineteenth, sign-off |
| Clock pin slew | 150 ps at tt | 134.37 ps, worst of 5,201 clock pins (met) | route_nineteenth, sign-off |
| SRAM clock lead | at most 0.30 ns (plan, DR11) | 0.489 ns at ss (`clk1` of a column table bank) and 0.214 ns at ff on extracted parasitics (missed at ss; 0.105 ns at most on the tree's own estimate) | route_nineteenth, clock report |
| Idle power | at most 15% of full load | 12.6% (1.912 mW idle against 15.206 mW busy standard-cell power at tt) (met) | route_nineteenth, idle power script |
| IR drop | 3% of the supply per rail | 0.865% on VDD, 0.861% on VSS, static, fed at 144 and 148 strap ends (met) | route_nineteenth, sign-off |

## RTL freeze and outline

The RTL was frozen first at commit 7bc2a8a with MATRIX_SIZE 27, and again at commit 833859b, after the deferral buffer
became the insertion queue (DR16, DR17, DR21). Commits 0772a9d and b5133ef restructured the issue head's load, the
in-flight compare and the search engine's node path for timing. The bench, the mutant draw and a Yosys equivalence
check of each changed unit show no change of function. Commit 7c5a3a2 shortened two more path families the same way,
but its netlist placed with 10% more wire and overflowed the first global route by 4,755 routing cells, so commit
1a8f2ac returned to the RTL of b5133ef. That netlist enters placement with 33,331 cells and 0.317 mm2 of standard-cell
area. At 46% of instance area, the eight SRAMs included, that gives the 2,926.72 by 1,951.15 um die above, under the
5.72 mm2 goal of the locked limits by 0.17%. The die is derived in the specification's floorplan section. Runs
route_sixteenth to route_nineteenth carry this RTL through sign-off, so the freeze stands at commit b5133ef. No
register was duplicated for release 1.1. After 1.1, commits f88e401, 785bdeb and 3b660b3 mend the register crossings
under reset: both hold registers lost their reset and both acknowledge synchronizers come out of reset high. Two bench
tests sweep a reset across every point of each handshake; they failed on the RTL before the mend and pass on it.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | The landing checks, as CI runs them: sign-off of lock, design, bench, coverage and mutants, the flow through global placement with its constraint and supply checks, the floorplan and scan check on the placed database, the early sign-off check and the four-state reset simulation |
| `make bench` | The testbench against the reference model, through `signoff` |
| `make place`, `make cts`, `make route`, `make finish` | The flow up to that stage, each stage saving its database under build/flow/ |
| `make views` | The hand-off views from the final database: GDS, abstract LEF, netlists, SPEF and Liberty at the slow and fast corners, and each mode's SDC, in build/flow/views/ |
| `make signoff` | Every stage from a clean checkout to GDS, the views, the full sign-off run and the project's own scripts |
| `DROUTE_ITERATIONS=N REPAIR_DROUTE_ITERATIONS=N ANTENNA_ROUNDS=N make ...` | Route settings: the detailed route's last round index and that of each route after a repair (24 and 12 unless set; each route stops earlier once clean), and the rounds of antenna repair after detailed routing (2 unless set). `FINAL_SOURCE=5_4_eco` or `5_3_eco` builds the final database after the second or the first timing ECO round without the pin stage, and `FINAL_SOURCE=5_route` without the timing ECO |
| `ECO_SETUP_REPAIR=1 ECO_REPAIR_DESIGN=1 ECO_ANTENNA_BUFFERS=1 ECO_CROSSING_REROUTE=1 ECO_REROUTE=all make ...` | Repairs that the timing ECO leaves out unless set: setup repair, slew and capacitance repair, and buffers in front of SRAM inputs that break the antenna ratio, the reroute of every net whose guides cross a changed net's, and with `ECO_REROUTE=all` a fresh global and detailed route of every net. Without them the ECO delays the capture clocks of setup misses, inserts hold cells and routes the changed nets (runs/route_eighteenth.rst and runs/route_nineteenth.rst give the reasons); `ECO_USEFUL_SKEW=0` leaves the clock delays out. |
| `GROUTE_GATE=warn make ...` | Keeps the global-route database when its gate misses (overflow, setup at ss under 0.2 ns, port paths under 1 ns, an electrical miss or a bare SRAM input), so that the run can go on to sign-off with the miss on record. Without it the stage fails and its database is renamed `5_1_groute_missed.odb` |
| `make clock-report`, `make slack-stages` | The clock report at ss and ff (latency spread over all `clk_core` sinks, SRAM clock lead, skew lost on the 100 worst setup paths) and a table of the worst sign-off endpoints' slack at placement, after the tree, at global route and at sign-off |
| `SPINE_WIDTH=um PLACE_DENSITY=x FLOW_THREADS=n make ...` | Floorplan and placement trials in a build folder of their own (defaults 200 um, 0.35 and 8 threads) |
| `make power-sources` | Copies the feed points that the grid stage wrote into signoff/inlet_ra.power.toml, after a change that moves the die |
| `make ir-image` | The IR drop picture doc/images/ir_drop.png from the last sign-off run (route_nineteenth's is kept as ir_drop_route_nineteenth.png) |
| `make xcheck` | The four-state reset simulation in Icarus |

The test command is `make test`.

The project needs these installed tools: `signoff` (the project's sign-off command, which gives the verdict), Yosys with
its built-in `read_slang`, OpenROAD with OpenSTA, Verilator 5, Icarus Verilog, KLayout with its Python module, Python 3
and GNU make. The process kit is sky130A in `$PDK_ROOT`, with sky130_fd_sc_hd and sky130_sram_macros. The flow reads the
SRAM views from the installed release by script and writes its run-time copies under build/.

## Documents

| Document | Contents |
|---|---|
| doc/plan.rst | The specification: function unit by unit, pipeline, analysis sequence, search, clocking, floorplan and grid |
| doc/interface.rst | Ports, fault word, repair beats, registers, crossings and the outcome wherever requests meet |
| doc/integration.rst | Integration notes: views, pins by edge, supplies and feed points, macro placement, clocks, port budgets and scan |
| doc/design_review.rst | The review findings with their fixes and the test or run that covers each |
| doc/release_notes.rst | What releases 1.1 and 1.0 deliver and what is open in each |
| runs/ | The run table and a record of each run that decided something |

## Status

The figures above are from run route_nineteenth at the commits that it names. It gives SIGNOFF OPEN with the pending
list of this commit: 26 checks pass, the failures of three (antenna, slack and electrical) are all in
signoff/pending with their figures and causes, and the project's own scripts do not all pass: the floorplan check and the clock report fail (a fine clock gate in a pin strip, and the SRAM clock lead at ss), while the four-state reset, scan shift and idle power scripts pass. Against the release bars the same
database gives SIGNOFF FAIL: 27 checks pass, and antenna, slack and electrical fail, as nothing may stay open against the release bars. The block is not signed off. Only SIGNOFF PASS is.

Closed:

* Function: the bench matches the reference model cycle for cycle in all its runs, at RTL and on the synthesized and
  final netlists, the final netlist is proven equal to the synthesized one, coverage passes and the mutant draw meets
  both bars.
* The outline at 46% of instance area, with a 200 um spine, pin strips of 30 um beside the macro long edges and of five
  rows beyond the short edges on the core boundary, and the channels between columns open to logic (DR25, DR30). The
  scan chains shift through the final netlist, and the floorplan check passes on the placed database.
* Global routing with no overflowed cell in any pass, no electrical miss and 1 ns or more on the port paths at the
  global-route gate.
* Routing, LVS and DRC on the kit's deck (density was not checked), port skew and clock pin slew, hold at every corner in both modes, the shift mode, IR drop, idle power and the placement, grid, crossing,
  constraint and equivalence checks of sign-off.
* The hand-off views, built by `make views`, and their read-back by `make views-check` (every step passes on route_nineteenth's views).

Open (each in signoff/pending):

* Setup at ss in the functional mode, -0.556 ns on 34 endpoints (-2.511 ns on 249 in release 1.0). The worst path, from
  the intake's `ir_valid` register into the table update, loses 0.73 ns to the clock: its launch hangs on the ungated
  branch and its capture behind two gates, which share only the trunk and the root, so the 5% derate acts on about
  4.3 ns of each tree. The global-route gate found +0.070 ns, 0.13 ns short of its margin, and the run went on with
  `GROUTE_GATE=warn`.
* The SRAM clock lead at ss, 0.489 ns against 0.30 ns on extracted parasitics (the project's clock report fails), where
  the tree's own estimate read 0.105 ns at most. The routes of the clock nets to the SRAM clock buffers add the
  difference, which the tree's balancing does not see.
* One fine clock gate in a pin strip on the final database, which the floorplan check counts as logic. The strip
  clearing skipped clock gates in this run and moves them since commit 88c68ac.
* One antenna net, on the input of an SRAM pin cell, and 11 pins over the slew limit and 2 over capacitance at ss,
  which the detailed route's wires add after the gate found none. The timing ECO repairs hold only: its slew and setup
  repair with the crossing nets routed again reached 42 router violations on route_eighteenth's database, not zero.

Open in the flow of this commit (runs/route_twentieth.rst and runs/route_twentyfirst.rst). No sign-off run of it
exists, so these items are not in signoff/pending:

* No layout of the mended RTL got past the global route. Run route_twentyfirst (commit 3b660b3, nominal estimates)
  placed at +0.381 ns and met setup within 0.018 ns after the tree, and was stopped in its global-route stage at
  -3.014 ns with 14 overflowed routing cells, when this commit landed.
* Wide-net trees by square crowded the west half of the mid channel and overflowed global routing (route_twentieth, and
  trial v3 with 84 overflowed routing cells against 10 for the resizer's trees on the same placement), so they are
  off by default since commit 115c382.
* The global-route stage ends short of its gate with either wire estimate: trial v1 (nominal) at -1.324 ns and trial
  v2 (scaled to sign-off's corners) at -2.759 ns on their own estimates, with 10 and 7 overflowed routing cells.
  Both reached about 30 router violations after their first detailed route and were stopped in the routes after the
  antenna diodes, before any extraction, so which estimate serves sign-off better is still open.
* The timing ECO's capture clock delays were run on trial n1's routed database only, not through a sign-off run. Over
  the flow's two ECO rounds they took setup at ss from -2.270 to -1.345 ns and TNS from -82.9 to -25.6 ns on extracted
  parasitics, with hold met.
* The load enable of each crossing's hold register comes from flops that a reset sets or clears at once, so at the
  instant a reset is asserted the spread of their reset-to-output delays can open a load for a moment. No simulation
  shows it, and it was not analysed further. The crossing check of sign-off has not run on the mended RTL, because it
  reads the final database.
