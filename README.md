# Inlet-RA

Inlet-RA is the redundancy analyzer of one device-under-test site in a memory-tester failure-capture ASIC. It takes the
failing cells that the compare logic streams in over a 32-bit valid/ready link and, for each repair region of 1,024 rows
by 1,024 columns, returns up to four spare rows and four spare columns that repair it, or reports that the region cannot
be repaired. The block is implemented on sky130 (sky130_fd_sc_hd) at 80 MHz with eight sky130_sram_2kbyte_1rw1r_32x512_8
macros, two for each of its four 1,024-word arrays.

![Routed layout](doc/images/routed.png)

The picture shows the routed block of run route_third: the eight SRAMs turned 90 degrees in four columns, the logic
spine in the middle and the channels between and across the columns. It is drawn by `flow/place_image.py`. The route is
not finished, and the block is not signed off (see Status).

## Targets and results

The RTL is frozen at commit 7bc2a8a with MATRIX_SIZE 27. Layout, timing, power and sign-off figures are from run
route_third: one `make signoff SIGNOFF_ARGS=--record` from a clean checkout of commit 92c3f5c, which built every stage
to the GDS with the detailed route bounded to two rounds, the timing ECO and no antenna repair, the views, the full
`signoff run` and the project's own scripts (runs/route_third.rst). The deferral buffer was changed after the freeze
for design review findings DR16, DR17 and DR21 (commits 8a6c6cf to ef54249), so the layout, timing, power and
gate-level figures predate that change. The bench, coverage and mutant figures are from `signoff run --only` runs of
bench, coverage and mutants on commit c120210.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 12.5 ns at ss, 1.60 V, 100 C, OCV, 0.35 ns uncertainty | WNS -5.317 ns, 508 of 11,075 endpoints (missed) | route_third, sign-off |
| Hold | ss and ff, 50 ps uncertainty | met at every corner in both modes, +0.049 ns worst | route_third, sign-off |
| Fault rate | one fault every 2 cycles within a region | 2.0 cycles (`bench_fault_interval_cycles`) | bench, workload |
| Cycle match with the reference model | every port, every cycle | 12 runs of 12 pass on the RTL; before the deferral change each passed on the synthesized and the final netlist from four starting states | bench, gatesim (route_third) |
| Coverage | 90% of lines and branches | 99.83% of lines, 97.90% of branches | coverage |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | mutants |
| Starting utilization | 46% | 46.0% | route_third |
| Outline | 3:2 | 2244.80 by 1496.54 um die | route_third |
| Cells | about 36,000 placed | 31,828 entering placement; 35,635 legalized by the detailed placer after placement repair; 0.404 mm2 of cells in the final database | route_third |
| Idle power | at most 15% of full load | 11.9% (1.542 of 12.984 mW) on the final netlist with extracted parasitics | idle_power, route_third |
| SRAM clock lead | none beyond 0.30 ns (plan, DR11) | 0.370 ns at ss (missed), 0.103 ns at ff | clock_report, route_third |
| Global route | no overflow | no overflow at the flow's reserves; 16,314 overflowed routing cells at reserves near the router's needs (missed) | route_third and its trials |
| Detailed route, DRC, LVS | clean | 15,763 routing markers; 40,303 DRC markers; 191 LVS shorts (missed) | route_third, sign-off |
| Antennas | clean | 396 nets over the ratio, no repair run (missed) | route_third, sign-off |
| IR drop | 3% of the supply per rail | 12.0 mV, 0.67% | route_third, sign-off |
| Power | not specified | 94.23 mW on the workload (estimate, typical-only SRAM views) | route_third, sign-off |

## RTL freeze and outline

The RTL was frozen at commit 7bc2a8a, with MATRIX_SIZE 27. With the flow of commit 08f9889 and later its netlist enters
placement with 31,828 cells and 0.309 mm2 of standard-cell area (run route_third repeats both). At 46% starting
utilization, counting each SRAM with its 20 um halo as blocked, that gives a 3:2 die of 2244.80 by 1496.54 um (3.359
mm2) with a core of 2234.68 by 1482.40 um. That die area is the goal to be fixed with the locked limits. Three routing
attempts show that this outline leaves the spine short of met1 to met4 tracks (see Status), so the die area needs the
owner's decision before it is fixed.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | The landing checks, as CI runs them: sign-off of lock, design, bench, coverage and mutants, the flow through global placement with its constraint and supply checks, the floorplan and scan check on the placed database, the early sign-off check and the four-state reset simulation |
| `make bench` | The testbench against the reference model, through `signoff` |
| `make place`, `make cts`, `make route`, `make finish` | The flow up to that stage, each stage saving its database under build/flow/ |
| `make views` | The hand-off views from the final database: GDS, abstract LEF, netlists, SPEF and Liberty at the slow and fast corners, and each mode's SDC, in build/flow/views/ |
| `make signoff` | Every stage from a clean checkout to GDS, the views, the full sign-off run and the project's own scripts |
| `DROUTE_ITERATIONS=1 REPAIR_DROUTE_ITERATIONS=0 ANTENNA_ROUNDS=0 make ...` | The route settings, here at their defaults: the detailed route's last round index (two rounds), that of each route after a repair (one round) and the antenna repair rounds (none). `FINAL_SOURCE=5_route` builds the final database without the timing ECO |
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
| runs/ | The run table and a record of each run that decided something |

## Status

The figures above are from the commits and runs that they name. The design is not signed off: the full `signoff run`
of run route_third ended SIGNOFF OPEN, and each of its misses stands in signoff/pending with its figure. The route
is the third well-founded attempt that misses, so it stays listed with its best figure and cause, and the views of
run route_third are the ones to hand off, marked as not signed off.

Closed:

* The RTL of every unit at full size (MATRIX_SIZE 27, eight 512x32 SRAMs, the 64-entry deferral buffer), frozen at
  7bc2a8a, with the specification, interface description, integration notes, reference model and testbench.
* The testbench passes all twelve runs against the model cycle for cycle, on the RTL and on the synthesized and final
  netlists. Coverage passes, and runs in CI.
* The flow from synthesis to the GDS: scan chains (seven on `clk_core`, one on `clk_apb`), the macro grid on the SRAM
  supply bars, channel keep-outs, met4 straps that leave the spine's vertical tracks to the signals, the clock tree,
  global routing without overflow at the flow's reserves and repair on its parasitics, a bounded detailed route, the
  timing ECO on the routed database with per-corner parasitics, fill, the GDS and every hand-off view, run by one `make
  signoff` from a clean checkout.
* Sign-off passes lock, design, size, structure, placement, crossings, equivalence of the final and synthesized
  netlists, the RTL match, grid, macros, parasitics, corners, the constraint checks (sdc, constrained, exceptions),
  coverage, bench, gate-level simulation, power, IR drop (0.67%), goals and faults. Hold passes at every corner in
  both modes, and the shift mode's timing passes.
* The project's scripts on the final database: the four-state reset check, the floorplan and scan check (routing
  layers included), the scan shift simulation of all eight chains and the idle power script (11.9%) pass.

Open:

* The detailed route. The spine's met1 to met4 tracks are too few for the search engine and the deferral buffer at
  this outline: at reserves near those that the router needs, global routing overflows 16,314 routing cells at 46%,
  7,780 at 40% and 3,744 at 36% starting utilization. The router left 122,068 violations after two rounds, and the
  checker finds 15,763 markers on the final database, after the timing ECO's own route round. DRC (40,303 markers), LVS (191 shorts) and antennas (396 nets,
  repair off because its diodes find no site in the spine) stay open with it. The next step is the owner's: a larger
  outline than 46% gives, or fewer wires in the spine (DR13).
* Setup misses by 5.317 ns at ss (508 endpoints) through long routes in the spine, and slew, capacitance, port skew
  and clock pin slew miss with them.
* The SRAM clock lead is 0.370 ns at ss on the final database (limit 0.30 ns).

