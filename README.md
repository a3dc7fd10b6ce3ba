# Inlet-RA

Inlet-RA is the redundancy analyzer of one device-under-test site in a memory-tester failure-capture ASIC. It takes the
failing cells that the compare logic streams in over a 32-bit valid/ready link and, for each repair region of 1,024 rows
by 1,024 columns, returns up to four spare rows and four spare columns that repair it, or reports that the region cannot
be repaired. The block is implemented on sky130 (sky130_fd_sc_hd) at 80 MHz with eight sky130_sram_2kbyte_1rw1r_32x512_8
macros, two for each of its four 1,024-word arrays.

Version 1.1 is the current release, at commit f5ecce8, and doc/release_notes.rst gives its release run and what is
open. The block is not signed off: the items in signoff/pending are open. Since 1.1 the two register crossings keep
their hold registers still through a reset of the sending side, and since commit 2deac5a each crossing sends its word in
three cycles, so that a reset that reaches the crossing's flops at different times can stop a send but never load a
word that the other side takes (the interface description, Clock-domain crossings). Run route_twentyfourth lays this
RTL out through sign-off, and the layout figures below are its (runs/route_twentyfourth.rst).

![Routed layout](doc/images/routed_route_twentyfourth.png)

The picture shows the final database of run route_twentyfourth: the eight SRAMs turned 90 degrees in four columns of
two, the logic in the cross of the mid channel and the 200 um spine and partly in the open channels beside the west
columns, and the narrow strips of pin cells beside the macro edges. It is drawn by `flow/place_image.py`.

## Targets and results

The function figures below come from a sign-off run of lock, design, bench, coverage and mutants on this commit's RTL,
testbench and model, and from route_twentyfourth's sign-off run, and the reset checks from the project's own scripts.
The layout figures come from run route_twentyfourth. Its synthesis, floorplan, grid, placement and clock tree were built
in a clean checkout of commit 54025f5 with the flow's 8 threads, its global route with the scripts of commit ee960e4,
its first two timing ECO rounds with those of commit d4c51c4, and its third ECO round, pin stage, final database,
views, sign-off run and the project's own scripts with those of commit 4306777, each stage from the files of the one
before (runs/route_twentyfourth.rst). The scripts of those stages are this commit's, and run rt24_rebuild, every
stage in one clean checkout of commit 75c1d52, repeated route_twentyfourth's figures at every stage and at sign-off.
The global-route gate missed (4 overflowed routing cells, setup -0.819 ns at ss, 26 slew and 4
capacitance misses), and the run went on past it. The sign-off run gave SIGNOFF OPEN: 28 checks pass, and slack and
electrical are open. The block is not signed off.

To rebuild route_twentyfourth, run `make -j2 signoff` in a clean checkout of this commit. The flow records the
global-route gate's miss in build/flow/reports/5_1_groute_gate.txt and goes on through the detailed route, the timing
ECO, the final database and the views to the sign-off run, and then runs the project's own scripts. The command exits
non-zero when the sign-off run fails or any own script fails, which today the global-route gate (`make groute-gate`) and the clock report do, each
listed in signoff/pending. Run rt24_rebuild did this in a clean checkout of commit 75c1d52, whose flow, scripts and
pending list are this commit's, with `make -j3 signoff SIGNOFF_ARGS=--record` (its stages up to the clock tree with
`make build/flow/4_cts.odb` at commit 80cc125, whose stage scripts are the same), in 5 hours 14 minutes on this machine's 15 cores. It recorded the gate's miss and went on, its sign-off run
gave SIGNOFF OPEN with 28 checks passing, slack and electrical open, and rewrote runs/signoff.csv without a change, and
the command exited with status 2 after the own scripts, of which the global-route gate and the clock report failed and
the others passed (runs/route_twentyfourth.rst, Rebuild from a clean checkout). `make test` passes on commit 75c1d52 (a
clean clone with an empty home through `.ci/run`, 38 minutes beside the layout run). The later commits change only
documents and run records, and lock and design pass on this one.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 12.5 ns at ss, 1.60 V, 100 C, OCV, 0.35 ns uncertainty | -0.181 ns at ss in the functional mode, 3 of 10,992 endpoints, TNS -0.278 ns (missed; release 1.1: -0.556 ns on 34). The three misses end at the search engine's `col_open` register. +2.753 ns at tt, +3.805 ns at ff; the shift mode passes | route_twentyfourth, sign-off |
| Hold | every corner in both modes, 50 ps uncertainty | +0.035 ns at ff, +0.082 ns at tt and +0.201 ns at ss (met) | route_twentyfourth, sign-off |
| Fault rate | one fault every 2 cycles within a region | 2.0 cycles (`bench_fault_interval_cycles`) | route_twentyfourth, sign-off |
| Cycle match with the reference model | every port, every cycle | all 16 bench items pass, and all 24 gate-level items on the synthesized and final netlists | this commit, sign-off of lock to mutants; route_twentyfourth, sign-off |
| Crossings under a skewed reset | a region uses only 0x44, the value held or a value written, and a read returns only a snapshot that crossed whole | the reset skew bench passes all 36 cases (it fails 6 on the RTL of 3b660b3); the reset window check finds no load term that a reset can raise on the final database at ss and ff (route_twentysecond's final database: 0.513 ns at ss, fails) | this commit, `make reset-skew`; route_twentyfourth, `make reset-window` |
| Equivalence | final netlist against synthesis | all 6 items pass | route_twentyfourth, sign-off |
| Register crossings | every crossing qualified | all 6 items pass on the final database | route_twentyfourth, sign-off |
| Coverage | 90% of lines and branches | 99.83% of lines, 98.02% of branches | this commit, sign-off of lock to mutants |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | this commit, sign-off of lock to mutants |
| Starting utilization | 46% of instance area over the core | 45.84% (2,592,597 um2 over 5,655,950 um2) | route_twentyfourth, floorplan check |
| Outline | 3:2, die at most 5,720,000 um2 | 2,926.74 by 1,951.16 um, 5,710,538 um2 | route_twentyfourth, floorplan |
| Cells | about 36,000 placed | 33,332 entering placement (0.316 mm2); 47,399 on the final database (0.466 mm2), taps and fill excluded | route_twentyfourth, floorplan and sign-off |
| Global route | no overflow at the router's reserves, setup met with margin, no electrical miss | 4 overflowed routing cells at the gate (missed); setup -0.819 ns at ss on global-route parasitics, TNS -3.7 ns (missed); 26 slew and 4 capacitance misses (missed); hold +0.046 ns at ff; port paths 1.555 ns and more | route_twentyfourth, global-route gate (`make groute-gate`) |
| Detailed route and LVS | clean | no router violation, short or open, and LVS clean (met) | route_twentyfourth, sign-off |
| DRC | clean on the kit's deck | clean (met); density was not checked | route_twentyfourth, sign-off |
| Antennas | no net over the rule | none (met) | route_twentyfourth, sign-off |
| Slew and capacitance | the library and SDC limits | no pin over the slew limit, and 1 over capacitance at ss, `_35363_/Y` at 83.19 fF against 82.41 fF (missed; release 1.1: 11 and 2) | route_twentyfourth, sign-off |
| Port skew | 0.5 ns on `clk_core`, 0.75 ns on `clk_apb` | `clk_core` 0.293 ns and `clk_apb` 0.193 ns at ss (met) | route_twentyfourth, sign-off |
| Clock pin slew | 150 ps at tt | 135.87 ps, worst of the clock pins (met) | route_twentyfourth, sign-off |
| SRAM clock lead | at most 0.30 ns (plan, DR11) | 0.427 ns at ss (`clk1` of a column table bank; 4 of the 16 SRAM clock pins over 0.30 ns, the read clocks of the row and column tables) and 0.186 ns at ff on extracted parasitics (missed at ss; release 1.1: 0.489 ns) | route_twentyfourth, clock report |
| Idle power | at most 15% of full load | 12.1% of busy standard-cell power (1.946 of 16.085 mW) on the final database with extracted tt parasitics (met; release 1.1: 12.6%) | route_twentyfourth, idle power script |
| IR drop | 3% of the supply per rail | 0.865% at worst, static, fed at 144 and 148 strap ends (met) | route_twentyfourth, sign-off |

## RTL freeze and outline

The RTL was frozen first at commit 7bc2a8a with MATRIX_SIZE 27, and again at commit 833859b, after the deferral buffer
became the insertion queue (DR16, DR17, DR21). Commits 0772a9d and b5133ef restructured the issue head's load, the
in-flight compare and the search engine's node path for timing. The bench, the mutant draw and a Yosys equivalence
check of each changed unit show no change of function. Commit 7c5a3a2 shortened two more path families the same way,
but its netlist placed with 10% more wire and overflowed the first global route by 4,755 routing cells, so commit
1a8f2ac returned to the RTL of b5133ef. Runs route_sixteenth to route_nineteenth carry that RTL through sign-off, and
no register was duplicated for release 1.1. After 1.1, commits f88e401, 785bdeb and 3b660b3 mend the register crossings
under reset: both hold registers lost their reset and both acknowledge synchronizers come out of reset high. Two bench
tests sweep a reset across every point of each handshake; they failed on the RTL before the mend and pass on it. The
RTL of 3b660b3 enters placement with 33,331 cells and 0.316 mm2 of standard-cell area. At 46% of instance area, the
eight SRAMs included, that gives the 2,926.71 by 1,951.14 um die above, under the 5.72 mm2 goal of the locked limits by
0.17%. The die is derived in the specification's floorplan section. Commit 2deac5a then adds a load and a held flop to
each crossing, so that a reset can stop a send but never load a word that the other side takes. A unit bench of the
APB registers that delays the reset of some crossing flops by 0.3 ns fails on the RTL before it and passes on it. That
RTL enters placement with 33,332 cells and 0.316 mm2, and its die is 2,926.74 by 1,951.16 um. The freeze moves to
commit 2deac5a, which runs route_twentythird and route_twentyfourth lay out.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | The landing checks, as CI runs them: sign-off of lock, design, bench, coverage and mutants, the flow through global placement with its constraint and supply checks, the floorplan and scan check on the placed database, the early sign-off check, the four-state reset simulation and the reset skew bench |
| `make bench` | The testbench against the reference model, through `signoff` |
| `make place`, `make cts`, `make route`, `make finish` | The flow up to that stage, each stage saving its database under build/flow/ |
| `make views` | The hand-off views from the final database: GDS, abstract LEF, netlists, SPEF and Liberty at the slow and fast corners, and each mode's SDC, in build/flow/views/ |
| `make signoff` | Every stage from a clean checkout to GDS, the views, the full sign-off run and the project's own scripts |
| `DROUTE_ITERATIONS=N REPAIR_DROUTE_ITERATIONS=N ANTENNA_ROUNDS=N make ...` | Route settings: the detailed route's last round index and that of each route after a repair (24 and 12 unless set; each route stops earlier once clean), and the rounds of antenna repair after detailed routing (2 unless set). `FINAL_SOURCE=5_4_eco` or `5_3_eco` builds the final database after the second or the first timing ECO round without the pin stage, and `FINAL_SOURCE=5_route` without the timing ECO |
| `ECO_SETUP_REPAIR=1 ECO_REPAIR_DESIGN=1 ECO_ANTENNA_BUFFERS=1 ECO_CROSSING_REROUTE=1 ECO_REROUTE=all make ...` | Repairs that the timing ECO leaves out unless set: setup repair, slew and capacitance repair, and buffers in front of SRAM inputs that break the antenna ratio, the reroute of every net whose guides cross a changed net's, and with `ECO_REROUTE=all` a fresh global and detailed route of every net. Without them the first round delays the capture clocks of setup misses, inserts hold cells and routes the changed nets (runs/route_eighteenth.rst and runs/route_nineteenth.rst give the reasons), the second round also repairs slew and capacitance, routes the nets that miss again and has up to four rounds of diodes, and the third splits the nets still over capacitance with a buffer beside the driver (runs/route_twentyfourth.rst); `ECO_USEFUL_SKEW=0` leaves the clock delays out. |
| `GROUTE_GATE=enforce make ...` | Holds the detailed route back when the global-route gate misses (overflow, setup at ss under 0.2 ns, port paths under 1 ns, an electrical miss or a bare SRAM input): the stage fails and its database is renamed `5_1_groute_missed.odb`. The default, `GROUTE_GATE=record`, keeps the database with the miss in build/flow/reports/5_1_groute_gate.txt, and the run goes on. A gate that ends without a verdict fails the stage either way |
| `make groute-gate` | Prints the global-route gate's report and fails unless its verdict is GATE PASS; one of the own checks that `make signoff` runs |
| `make clock-report`, `make slack-stages` | The clock report at ss and ff (latency spread over all `clk_core` sinks, SRAM clock lead, skew lost on the 100 worst setup paths) and a table of the worst sign-off endpoints' slack at placement, after the tree, at global route and at sign-off |
| `make reset-window CLOCK_SPEF_DIR=build/flow/views` | Checks at ss and ff on the final database that the load term of neither register crossing's hold register can pulse while a reset of the sending side spreads (limit 0 ns), and reports over what time the hold registers' data pins change. With `CLOCK_ODB=build/flow/3_place.odb` and no `CLOCK_SPEF_DIR` it runs on the placed database with placement estimates |
| `SPINE_WIDTH=um PLACE_DENSITY=x FLOW_THREADS=n make ...` | Floorplan and placement trials in a build folder of their own (defaults 200 um, 0.35 and 8 threads) |
| `make power-sources` | Copies the feed points that the grid stage wrote into signoff/inlet_ra.power.toml, after a change that moves the die |
| `make ir-image` | The IR drop picture doc/images/ir_drop.png from the last sign-off run (route_nineteenth's is kept as ir_drop_route_nineteenth.png) |
| `make xcheck` | The four-state reset simulation in Icarus |
| `make reset-skew` | The APB registers alone in Icarus, with the sending side's reset reaching the acknowledge synchronizer and part of CONFIG or of the counters 0.3 ns late, at every edge of a send; a region may use only 0x44, the value held or a value written, and a read only a snapshot that crossed whole |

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

The layout figures above are from run route_twentyfourth, on this commit's RTL. Its sign-off run gave SIGNOFF OPEN: 28
checks passed, and the failures of two (slack and electrical) are in signoff/pending with their figures and causes. Of
the project's own scripts on its final database, the four-state reset simulation, the reset skew bench, the floorplan
and scan check, the scan shift, the reset window check and the idle power script pass, and the clock report fails at
ss (SRAM clock lead). The global-route gate, one of the own checks, missed on that run. The block is not signed off. Only SIGNOFF PASS is.

Against release 1.1 (run route_nineteenth), route_twentyfourth misses setup by -0.181 ns on 3 endpoints instead of
-0.556 ns on 34, meets hold at every corner, has no slew miss instead of 11, one capacitance miss instead of 2 and
no antenna net instead of one, and its `clk_core` port skew is 0.293 ns against 0.297 ns. Its SRAM clock lead at ss is
0.427 ns against 0.489 ns, over the limit in both.

Closed:

* Function: the bench matches the reference model cycle for cycle in all its runs, at RTL and on the synthesized and
  final netlists, the final netlist is proven equal to the synthesized one, coverage passes and the mutant draw meets
  both bars. The register crossings keep their hold registers through a reset of the sending side and send each word
  in three cycles, two bench tests sweep a reset across every point of each handshake, the reset skew bench delays
  the reset of some crossing flops by 0.3 ns at every edge of a send, and the reset window check finds no load term
  that a reset can raise on the final database.
* The outline at 46% of instance area, with a 200 um spine, pin strips of 30 um beside the macro long edges and of five
  rows beyond the short edges on the core boundary, and the channels between columns open to logic (DR25, DR30).
* Routing, LVS, DRC on the kit's deck (density was not checked), antennas, hold at every corner, port skew and clock
  pin slew, the shift mode, IR drop, idle power and the placement, grid, crossing, constraint and equivalence checks
  of sign-off.
* The hand-off views, built by `make views` from the final database of route_twentyfourth, and their read-back by
  `make views-check` on them: every step passes, the timing models' setup and hold equal the flat block's, and their
  clock-to-output figures are 0.024 to 0.085 ns later.

Open (each in signoff/pending):

* Setup at ss in the functional mode, -0.181 ns on 3 endpoints (TNS -0.278 ns). The misses end at the search engine's
  `col_open` register, on paths from `staged_row_select`, `staged_groups` and `col_open` through the column pick.
  Their capture registers launch paths that are as tight, so the timing ECO finds no room for a capture clock delay
  there. A third ECO round with setup repair by sizing (trial t4) read -0.197 ns at sign-off and is not in the flow.
* One pin over capacitance at ss, `_35363_/Y` at 83.19 fF against 82.41 fF. The timing ECO's third round split the
  four nets that the second left over their limits (about 100 to 120 fF from drivers that are the largest of their
  kind) with a buffer beside each driver, which took the slew misses from 8 to none and the capacitance misses from 4
  to this one.
* The SRAM clock lead at ss, 0.427 ns against 0.30 ns on extracted parasitics, at the read clocks of the row and column
  tables (the project's clock report fails; 0.186 ns at ff passes). The routes of the clock nets to the SRAM clock
  buffers add it, which the tree's balancing does not see.
* The global-route gate misses: 4 overflowed routing cells, setup -0.819 ns at ss on global-route parasitics and 26
  slew and 4 capacitance misses, which the second full route of the stage leaves after its last repair. The flow
  records the miss and goes on, and `make groute-gate` fails on it.

Also open, and not in signoff/pending:

* The stage's incremental routes after each repair still send changed nets far round their pins, and its own
  parasitics do not show what the stored routes give in a session of their own (runs/route_twentyfourth.rst).
* The timing ECO's routes of the changed nets end at 4 to 12 router violations at two pairs of close SRAM pins, which the
  pin stage mends. A flow whose ECO rounds had nothing to change would have kept them.
* The full flow takes over five hours from a clean checkout (run rt24_rebuild: 5 hours 14 minutes).
