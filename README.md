# Inlet-RA

Inlet-RA is the redundancy analyzer of one device-under-test site in a memory-tester failure-capture ASIC. It takes the
failing cells that the compare logic streams in over a 32-bit valid/ready link and, for each repair region of 1,024 rows
by 1,024 columns, returns up to four spare rows and four spare columns that repair it, or reports that the region cannot
be repaired. The block is implemented on sky130 (sky130_fd_sc_hd) at 80 MHz with eight sky130_sram_2kbyte_1rw1r_32x512_8
macros, two for each of its four 1,024-word arrays.

Version 1.0. The block is not signed off: the items in signoff/pending are open, and the release notes list what this
release delivers.

![Placed layout](doc/images/placed_route_fourteenth.png)

The picture shows the placed block of run route_fourteenth: the eight SRAMs turned 90 degrees in four columns of two, the
logic in the cross of the mid channel and the 200 um spine, and the strips of rows beside the macro long edges, which
hold only pin cells. It is drawn by `flow/place_image.py`. No layout at this outline has a final database yet, and the
block is not signed off (see Status).

## Targets and results

The RTL was frozen again at commit 833859b after the deferral-buffer change of design review DR16, DR17 and DR21.
Commits 0772a9d and b5133ef then restructured the intake-to-issue-head chain and the search engine's node path for
timing, each without a change of function, interface or model. A third such change (commit 7c5a3a2) was merged and
withdrawn again at commit 1a8f2ac, because its netlist overflowed the global route (runs/place_fifth.rst), so the RTL
is that of b5133ef. The figures below come from commit 1a8f2ac and its run route_fourteenth (a clean checkout, built up
to the detailed route) unless a row says otherwise. Bench, coverage and mutants are from the CI checks of 71841d2, whose
RTL is the same. No run at this outline has reached the final database or a sign-off run. The route, power and IR
figures of the last sign-off run, route_third, belong to the withdrawn 3.36 mm2 outline and are given only where no newer
figure exists.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 12.5 ns at ss, 1.60 V, 100 C, OCV, 0.35 ns uncertainty | no sign-off figure at this outline. On the global routes -5.683 ns (missed, through one gate that repair left with 7.5 ns of output slew; the next worst path reads -1.261 ns); after the clock tree, on placement parasitics, -0.184 ns. Trial t1 reached -1.053 ns on the global routes of route_twelfth's tree. Last sign-off -5.317 ns, at the withdrawn outline | route_fourteenth, global route and clock tree; t1; route_third |
| Hold | ss and ff, 50 ps uncertainty | on the global routes +0.051 ns at ff (flow figure, not sign-off). Last sign-off +0.049 ns at every corner, at the withdrawn outline | route_fourteenth, global route; route_third |
| Fault rate | one fault every 2 cycles within a region | 2.0 cycles (`bench_fault_interval_cycles`) | bench, 71841d2 |
| Cycle match with the reference model | every port, every cycle | all bench runs (16 items) pass on the RTL; the gate-level runs were last made on the synthesized netlist of e2c5748 (all 12 pass), and the final netlist's item has no database yet (error) | bench, 71841d2; gatesim on route_tenth's synthesis |
| Coverage | 90% of lines and branches | 99.83% of lines, 98.0% of branches | coverage, b5133ef |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | mutants, b5133ef |
| Starting utilization | 46% of instance area over the core | 45.84% (2,593,003 um2 over 5,656,842 um2) | route_fourteenth, floorplan |
| Outline | 3:2, die at most 5,720,000 um2 | 2,927.02 by 1,951.35 um, 5,711,640 um2 | route_fourteenth, floorplan |
| Cells | about 36,000 placed | 33,331 entering placement, 0.317 mm2 | route_fourteenth, floorplan |
| Global route | no overflow at the router's reserves | none on the first route after the tree, 26 overflowed cells after the last setup repair (missed), so the detailed router refused the guides (DRT-0352) | route_fourteenth |
| Detailed route, DRC, LVS, antennas | clean | not reached at this outline with the macro pin fix: in route_fourteenth the detailed router stopped on the congested guides after pin access, which generated 2,184 access points on the macro pins, all planar and valid, and left no macro pin without one. Run route_twelfth, before the macro pin fix, left 746 router violations after 64 rounds, all on met4 at the macro pins. No DRC, LVS or sign-off antenna figure at this outline. At the withdrawn outline 15,763 routing markers, 40,303 DRC markers, 191 LVS shorts and 396 antenna nets | route_fourteenth; route_twelfth; route_third |
| Port skew | 0.5 ns on `clk_core`, 0.75 ns on `clk_apb` | not yet measured by sign-off. On the clock tree database at ss, with derates, the core port registers lie 0.416 ns before to 0.161 ns after their mean and the APB port registers 0.061 ns before to 0.366 ns after (flow figures, placement parasitics); the fault-intake capture registers span 0.511 ns | route_fourteenth, clock tree (integration notes) |
| SRAM clock lead | at most 0.30 ns (plan, DR11) | no SRAM clock leads its capture registers on the clock tree database (flow figure, placement parasitics); not measured on a routed database at this outline | route_fourteenth, clock tree |
| Idle power | at most 15% of full load | not measured at this outline. 11.9% at the withdrawn outline | idle_power, route_third |
| IR drop | 3% of the supply per rail | not measured at this outline. 0.67% at the withdrawn outline | route_third, sign-off |

## RTL freeze and outline

The RTL was frozen first at commit 7bc2a8a with MATRIX_SIZE 27, and again at commit 833859b, after the deferral buffer
became the insertion queue (DR16, DR17, DR21). Commits 0772a9d and b5133ef restructured the issue head's load, the
in-flight compare and the search engine's node path for timing. The bench, the mutant draw and a Yosys equivalence
check of each changed unit show no change of function. Commit 7c5a3a2 shortened two more path families the same way,
but its netlist placed with 10% more wire and overflowed the first global route by 4,755 routing cells, so commit
1a8f2ac returned to the RTL of b5133ef. That netlist enters placement with 33,331 cells and 0.317 mm2 of standard-cell
area. At 46% of instance area, the eight SRAMs included, that gives the 2,927.02 by 1,951.35 um die above, under the
5.72 mm2 goal of the locked limits by 0.15%. The die is derived in the specification's floorplan section. The freeze is
declared again once a run with this RTL reaches sign-off.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | The landing checks, as CI runs them: sign-off of lock, design, bench, coverage and mutants, the flow through global placement with its constraint and supply checks, the floorplan and scan check on the placed database, the early sign-off check and the four-state reset simulation |
| `make bench` | The testbench against the reference model, through `signoff` |
| `make place`, `make cts`, `make route`, `make finish` | The flow up to that stage, each stage saving its database under build/flow/ |
| `make views` | The hand-off views from the final database: GDS, abstract LEF, netlists, SPEF and Liberty at the slow and fast corners, and each mode's SDC, in build/flow/views/ |
| `make signoff` | Every stage from a clean checkout to GDS, the views, the full sign-off run and the project's own scripts |
| `DROUTE_ITERATIONS=N REPAIR_DROUTE_ITERATIONS=N ANTENNA_ROUNDS=N make ...` | Route settings: the detailed route's last round index and that of each route after a repair (24 and 12 unless set; each route stops earlier once clean), and the rounds of antenna repair after detailed routing (2 unless set). `FINAL_SOURCE=5_3_eco` builds the final database after the first of the two timing ECO rounds, and `FINAL_SOURCE=5_route` without the timing ECO |
| `SPINE_WIDTH=um PLACE_DENSITY=x FLOW_THREADS=n make ...` | Floorplan and placement trials in a build folder of their own (defaults 200 um, 0.35 and 8 threads) |
| `make power-sources` | Copies the feed points that the grid stage wrote into signoff/inlet_ra.power.toml, after a change that moves the die |
| `make ir-image` | The IR drop picture doc/images/ir_drop.png from the last sign-off run |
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
| doc/release_notes.rst | What release 1.0 delivers and what is open in it |
| runs/ | The run table and a record of each run that decided something |

## Status

The figures above are from the commits and runs that they name. The design is not signed off: no run at the corrected
outline has reached the final database, so no full `signoff run` has been made there, and the misses of the last one
(run route_third, at the withdrawn outline) stand in signoff/pending with their figures.

Closed:

* The deferral buffer holds every lonely fault up to its 64 entries and serves as the insertion queue, with the
  specification, interface description, reference model, RTL and tests changed in that order (DR16, DR17, DR21). The
  bench passes all its runs cycle for cycle, coverage passes, and the mutant draw meets both bars.
* The outline is sized from instance area at 46% (DR15, DR18). Placement and global-route trials set a 200 um spine and
  a placement density of 0.35, and strips of rows beside every macro long edge are held for pin cells (DR19, DR20).
  The floorplan and scan check passes on the placed database.
* The congestion of route_tenth's placement had two causes: met4 strap pairs in the mid channel and the traffic at the
  outer edge of the west inner column. With the straps about 690 um apart and a partial blockage in front of that edge
  during global placement, the first global route after the tree has no overflow (runs route_twelfth and
  route_fourteenth, runs/route_eleventh.rst).
* The met4 violations that route_twelfth's detailed route could not remove lie at the turned SRAMs' signal pins, which
  met4 meets side-on. The router reached most pins with a via3 or a met4 stub too close to the macro's obstruction,
  because it drops the spacing cost round the pin of the net that it routes. The macros now stand 0.12 um off the site
  grid and at heights that put every pin centre on a met3 track, and met4 is blocked across each long edge except in
  line with the pins (commit be3d2c0). On a one-macro test case the router's count after five rounds fell from 93 to 128
  to none in all four turned orientations (runs/route_thirteenth.rst). On the full design the fix is proven only as far as pin access (route_fourteenth), since its detailed route did not start.
* The clock tree balances each unit's registers against those behind its fine gates and clocks the port registers from
  trunks of their own (setup after the tree -0.184 ns in route_fourteenth).
* The hand-off views can be read back in fresh sessions (`make views-check`), and the integration notes give the
  outline, pins, macros, strips, grid, feed points, clocks and scan chains of run route_fourteenth.

Open:

* Setup on the global routes: route_fourteenth ended its global-route stage at -5.683 ns with 26 overflowed cells. Its worst path runs through a nor4_4 that drives 0.373 pF with 7.5 ns of slew after the last setup repair, which is followed by no slew repair; the next path is -1.261 ns. Trial t1 on route_twelfth's tree ended at -1.053 ns (intake ``ir_valid`` into ``s2_repeat``). The stage needs a slew repair after its last setup repair (added at commit 56af318, which no run has used yet) and a route that ends without overflow before the detailed route can run.
* Antenna repair on the global routes does not converge (about 160 diodes a round after five rounds in trial t1), and the
  detailed route's antenna rounds were left out of route_fourteenth.
* DRC, LVS, antennas, port skew, clock pin slew, electrical checks, IR drop, idle power and the SRAM clock lead have no
  sign-off figure at this outline, and the integration notes mark the figures that need the final database.
* Gate-level simulation of the final netlist, equivalence by the sign-off command and the views need a final database,
  which no run at this outline has built. The gate-level runs were last made on the synthesized netlist of commit
  e2c5748, where all 12 pass.
* The misses of the last full sign-off run (route_third, at the withdrawn outline) stand in signoff/pending.
