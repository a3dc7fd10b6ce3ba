# Inlet-RA

Inlet-RA is the redundancy analyzer of one device-under-test site in a memory-tester failure-capture ASIC. It takes the
failing cells that the compare logic streams in over a 32-bit valid/ready link and, for each repair region of 1,024 rows
by 1,024 columns, returns up to four spare rows and four spare columns that repair it, or reports that the region cannot
be repaired. The block is implemented on sky130 (sky130_fd_sc_hd) at 80 MHz with eight sky130_sram_2kbyte_1rw1r_32x512_8
macros, two for each of its four 1,024-word arrays.

Version 1.0 is the last release (commit 4fc57cc), and its release notes list what it delivers. This commit is later
than 1.0: it closes the DRC, clock, routing and LVS checks that were open in 1.0. The block is not signed off: the items
in signoff/pending are open.

![Routed layout](doc/images/routed_route_eighteenth.png)

The picture shows the routed block of run route_eighteenth: the eight SRAMs turned 90 degrees in four columns of two,
the logic in the cross of the mid channel and the 200 um spine, and the strips of rows beside the macro long edges,
which hold only pin cells. It is drawn by `flow/place_image.py` from the final database.

## Targets and results

The figures below come from run route_eighteenth. It is a clean checkout of commit 694ac32, moved to commit 19ee7b7,
which changes only the pending list, before its sign-off run. Its stages up to the detailed route were built once in a
clean checkout of commit 96f0904, whose scripts for those stages are the same files, and `make -j2 signoff
SIGNOFF_ARGS=--record` built the timing ECO, the pin stage, the final database, the views and the sign-off run from
there. The sign-off run gives SIGNOFF OPEN (26 checks pass). The block is not signed off. The run record is
runs/route_eighteenth.rst.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 12.5 ns at ss, 1.60 V, 100 C, OCV, 0.35 ns uncertainty | -2.511 ns at ss in the functional mode, 249 of 10,994 endpoints, TNS -161.6 ns (missed). The worst path runs from the intake's `ir_valid` into the table update, whose capture register is clocked about 1.1 ns before the launch. +2.641 ns at tt, +3.693 ns at ff; the shift mode passes | route_eighteenth, sign-off |
| Hold | every corner in both modes, 50 ps uncertainty | +0.020 ns at ff, worst of both modes (met) | route_eighteenth, sign-off |
| Fault rate | one fault every 2 cycles within a region | 2.0 cycles (`bench_fault_interval_cycles`) | route_eighteenth, sign-off |
| Cycle match with the reference model | every port, every cycle | all 16 bench items pass on the RTL, and all 12 gate-level runs pass on both the synthesized and the final netlist (24 items) | route_eighteenth, sign-off |
| Equivalence | final netlist against synthesis | 68 outputs, 5,203 registers and 472 macro inputs proved equal | route_eighteenth, sign-off |
| Coverage | 90% of lines and branches | 99.83% of lines, 98.0% of branches | route_eighteenth, sign-off |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | route_eighteenth, sign-off |
| Starting utilization | 46% of instance area over the core | 45.84% (2,593,003 um2 over 5,656,842 um2) | route_eighteenth, floorplan |
| Outline | 3:2, die at most 5,720,000 um2 | 2,927.02 by 1,951.35 um, 5,711,640 um2 | route_eighteenth, floorplan |
| Cells | about 36,000 placed | 33,331 entering placement (0.317 mm2); 47,980 on the final database (0.453 mm2), taps and fill excluded | route_eighteenth, sign-off |
| Global route | no overflow at the router's reserves | none on the first route after the tree; 13 cells over at the end of the stage (missed) | route_eighteenth, global route |
| Detailed route and LVS | clean | no router violation, short or open, and LVS clean (met), once the pin stage has given the two SRAM data pins beside unconnected neighbours, 0.3 um apart, on the two macros of the west inner column their own access | route_eighteenth, sign-off |
| DRC | clean on the kit's deck | clean (met); the stream-out merged one npc gap under 0.27 um; density was not checked | route_eighteenth, sign-off |
| Antennas | no net over the rule | 2 nets into SRAM inputs (missed) | route_eighteenth, sign-off |
| Slew and capacitance | the library and SDC limits | 424 pins over the slew limit and 69 over capacitance at ss, 6 over slew at tt (missed); the timing ECO's slew repair is off in this run, and with it on and every net routed again (trial r3) there were 479 and 60 | route_eighteenth, sign-off |
| Port skew | 0.5 ns on `clk_core`, 0.75 ns on `clk_apb` | `clk_core` 0.387 ns, `clk_apb` 0.408 ns at ss (met) | route_eighteenth, sign-off |
| Clock pin slew | 150 ps at tt | 144.05 ps, worst of 5,201 clock pins (met) | route_eighteenth, sign-off |
| SRAM clock lead | at most 0.30 ns (plan, DR11) | -0.061 ns at ss, 0.008 ns at ff, the worst of the 16 SRAM clock pins (met) | route_eighteenth, clock report |
| Idle power | at most 15% of full load | 10.5% (1.679 mW idle against 16.038 mW busy standard-cell power at tt) (met) | route_eighteenth, idle power script |
| IR drop | 3% of the supply per rail | 0.895% on VDD, 0.919% on VSS, static, fed at the 292 strap ends (met) | route_eighteenth, sign-off |

## RTL freeze and outline

The RTL was frozen first at commit 7bc2a8a with MATRIX_SIZE 27, and again at commit 833859b, after the deferral buffer
became the insertion queue (DR16, DR17, DR21). Commits 0772a9d and b5133ef restructured the issue head's load, the
in-flight compare and the search engine's node path for timing. The bench, the mutant draw and a Yosys equivalence
check of each changed unit show no change of function. Commit 7c5a3a2 shortened two more path families the same way,
but its netlist placed with 10% more wire and overflowed the first global route by 4,755 routing cells, so commit
1a8f2ac returned to the RTL of b5133ef. That netlist enters placement with 33,331 cells and 0.317 mm2 of standard-cell
area. At 46% of instance area, the eight SRAMs included, that gives the 2,927.02 by 1,951.35 um die above, under the
5.72 mm2 goal of the locked limits by 0.15%. The die is derived in the specification's floorplan section. Runs
route_sixteenth to route_eighteenth carry this RTL through sign-off, so the freeze stands at commit b5133ef.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | The landing checks, as CI runs them: sign-off of lock, design, bench, coverage and mutants, the flow through global placement with its constraint and supply checks, the floorplan and scan check on the placed database, the early sign-off check and the four-state reset simulation |
| `make bench` | The testbench against the reference model, through `signoff` |
| `make place`, `make cts`, `make route`, `make finish` | The flow up to that stage, each stage saving its database under build/flow/ |
| `make views` | The hand-off views from the final database: GDS, abstract LEF, netlists, SPEF and Liberty at the slow and fast corners, and each mode's SDC, in build/flow/views/ |
| `make signoff` | Every stage from a clean checkout to GDS, the views, the full sign-off run and the project's own scripts |
| `DROUTE_ITERATIONS=N REPAIR_DROUTE_ITERATIONS=N ANTENNA_ROUNDS=N make ...` | Route settings: the detailed route's last round index and that of each route after a repair (24 and 12 unless set; each route stops earlier once clean), and the rounds of antenna repair after detailed routing (2 unless set). `FINAL_SOURCE=5_4_eco` or `5_3_eco` builds the final database after the second or the first timing ECO round without the pin stage, and `FINAL_SOURCE=5_route` without the timing ECO |
| `ECO_SETUP_REPAIR=1 ECO_REPAIR_DESIGN=1 ECO_ANTENNA_BUFFERS=1 ECO_REROUTE=all make ...` | Repairs that the timing ECO leaves out unless set: setup repair, slew and capacitance repair, and buffers in front of SRAM inputs that break the antenna ratio, and with `ECO_REROUTE=all` a fresh global and detailed route of every net. Without them the ECO inserts hold cells only and routes the changed nets (runs/route_seventeenth.rst and runs/route_eighteenth.rst give the reasons). |
| `SPINE_WIDTH=um PLACE_DENSITY=x FLOW_THREADS=n make ...` | Floorplan and placement trials in a build folder of their own (defaults 200 um, 0.35 and 8 threads) |
| `make power-sources` | Copies the feed points that the grid stage wrote into signoff/inlet_ra.power.toml, after a change that moves the die |
| `make ir-image` | The IR drop picture doc/images/ir_drop.png from the last sign-off run (route_eighteenth's is kept as ir_drop_route_eighteenth.png) |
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

The figures above are from the runs and commits that they name. Run route_eighteenth gives SIGNOFF OPEN with the
pending list of commit 19ee7b7: 26 checks pass, the failures of three (antenna, slack and electrical) are all in
signoff/pending with their figures and causes, and the project's own scripts pass. The block is not signed off.
Only SIGNOFF PASS is. Release 1.0 (run route_sixteenth) had seven checks open.

Closed:

* Function: the bench matches the reference model cycle for cycle in all its runs, at RTL and on the synthesized and
  final netlists, the final netlist is proven equal to the synthesized one, coverage passes and the mutant draw meets
  both bars. The deferral buffer holds every lonely fault up to its 64 entries (DR16, DR17, DR21).
* The outline is sized from instance area at 46% (DR15, DR18), with a 200 um spine and strips of rows beside every
  macro long edge for pin cells (DR19, DR20). The floorplan and scan checks pass on the final database.
* Routing and LVS, once the pin stage (commit da5daa6) gives the two SRAM data inputs that stand 0.3 um from an
  unconnected pin, on the two macros of the west inner column, their own met3 access. The router had crossed the
  neighbour pin on met4 in every run since route_fifteenth.
* DRC on the kit's deck, once the stream-out merges the npc gaps under 0.27 um that abutting cells leave (commit
  2771e7d). Density was not checked.
* Clocks: port skew on both clocks and clock pin slew, once the scan chains' last registers get port trunks and wide
  port groups get a clkbuf_8 (commit c22756a), and the SRAM clock lead.
* Hold at every corner in both modes, the shift mode, IR drop, idle power and the placement, grid, crossing,
  constraint and equivalence checks of sign-off.
* The hand-off views are built by `make views`. The integration notes give their figures and the read-back table of
  `make views-check` for run route_seventeenth. Route_eighteenth ran its stages up to the timing ECO from the same
  files, with the same router counts and ECO figures, and adds the pin stage's four nets. Its views pass `make
  views-check`, and the read-back table equals route_seventeenth's in all 24 rows.

Open (each in signoff/pending):

* Setup at ss in the functional mode, -2.511 ns. The worst path runs from the intake's `ir_valid` register into the
  table update, and the intake's port trunk clocks its launch about 1.1 ns after the capture. No RTL, floorplan, clock
  tree or repair change tried has closed it. Setup repair in the timing ECO, with every net routed again (trial r3),
  gave -3.545 ns, because the global routes of changed nets detour round the SRAMs.
* Two antenna nets into SRAM inputs, and 424 pins over the slew limit and 69 over capacitance at ss. Slew repair with
  every net routed again (trial r3) left 479 and 60. Antenna buffers with every net routed again (trial r2) left no
  antenna net by the flow's check, but setup at ss read -7.014 ns before its second round.
* The global-route stage ends with 13 overflowed routing cells, where the specification asks for none.
