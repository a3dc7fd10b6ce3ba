# Inlet-RA

Inlet-RA is the redundancy analyzer of one device-under-test site in a memory-tester failure-capture ASIC. It takes the
failing cells that the compare logic streams in over a 32-bit valid/ready link and, for each repair region of 1,024 rows
by 1,024 columns, returns up to four spare rows and four spare columns that repair it, or reports that the region cannot
be repaired. The block is implemented on sky130 (sky130_fd_sc_hd) at 80 MHz with eight sky130_sram_2kbyte_1rw1r_32x512_8
macros, two for each of its four 1,024-word arrays.

![Placed layout](doc/images/placed.png)

The picture shows the placed block of run route_first: the eight SRAMs turned 90 degrees in four columns and the logic
spine in the middle. Soft blockages keep logic out of the mid-height channel and the channels between the columns, whose
rows hold 1,027 cells, nearly all of them buffers, tie cells and clock cells. It is written by `flow/place_image.py`.

## Targets and results

The RTL is frozen at commit 7bc2a8a with MATRIX_SIZE 27. Bench, coverage and mutant figures are from `signoff run` at
commit bb58985 (the frozen RTL with the last tests). Layout figures are from run route_first_g8, which ran the flow
settings of commit 08f9889 through global routing, and the records are in runs/.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 12.5 ns at ss, 1.60 V, 100 C, OCV, 0.35 ns uncertainty | WNS -0.379 ns, TNS -0.586 ns after the clock tree (placement parasitics); not measured after routing | route_first_g8 |
| Placement goal on the way | WNS no worse than -0.63 ns at placement | +0.010 ns (met) | route_first_g8 |
| Hold | ss and ff, 50 ps uncertainty | +0.050 ns at ff after the clock tree (placement parasitics) | route_first_g8 |
| Fault rate | one fault every 2 cycles within a region | 2.0 cycles (`bench_fault_interval_cycles`) | bench, workload |
| Cycle match with the reference model | every port, every cycle | 12 runs of 12 pass | bench |
| Coverage | 90% of lines and branches | 99.82% of lines, 97.87% of branches | coverage |
| Mutants | 26 of 30, 14 of 20 | 23 of 30 (missed), 15 of 20 | runs/mutants.rst |
| Starting utilization | 46% | 46.0% | route_first_g8 |
| Outline | 3:2 | 2244.80 by 1496.54 um die | route_first_g8 |
| Cells | about 36,000 placed | 35,522 placed, taps excluded (MATRIX_SIZE 27) | route_first_g8 |
| Idle power | at most 15% of full load | 12.2% on the clock-tree database with placement parasitics; not measured on the final netlist | idle_power, route_first_g8 |
| SRAM clock lead | none beyond 0.30 ns (plan, DR11) | 0.027 ns at ss, 0.079 ns at ff on the clock-tree database | clock_report, route_first_g8 |
| Global route | no overflow | 4,395 overflow (missed) | route_first_g8 |
| IR drop, DRC, LVS, antennas, extracted timing | 3% per rail, clean | not run | . |

## RTL freeze and outline

The RTL was frozen at commit 7bc2a8a, with MATRIX_SIZE 27. With the flow of commit 08f9889 its netlist enters placement
with 31,828 cells and 0.309 mm2 of standard-cell area. At 46% starting utilization, counting each SRAM with its 20 um
halo as blocked, that gives a 3:2 die of 2244.80 by 1496.54 um (3.359 mm2) with a core of 2234.68 by 1482.40 um. That
die area is the goal to be fixed with the locked limits.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | The landing checks, as CI runs them: sign-off of lock, design, bench, coverage and mutants, the flow through global placement with its constraint and supply checks, the floorplan and scan check on the placed database, the early sign-off check and the four-state reset simulation |
| `make bench` | The testbench against the reference model, through `signoff` |
| `make place`, `make cts`, `make route`, `make finish` | The flow up to that stage, each stage saving its database under build/flow/ |
| `make views` | The hand-off views from the final database: GDS, abstract LEF, netlists, SPEF and Liberty at the slow and fast corners, and each mode's SDC, in build/flow/views/ |
| `make signoff` | Every stage from a clean checkout to GDS, the views, the full sign-off run and the project's own scripts |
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

The figures above are from the commits and runs that they name. The design is not signed off, and no full `signoff run`
has been made, because no run has finished detailed routing.

Closed:

* The RTL of every unit at full size (MATRIX_SIZE 27, eight 512x32 SRAMs, the 64-entry deferral buffer), frozen at
  7bc2a8a, with the specification, interface description, integration notes, reference model and testbench.
* MATRIX_SIZE set from the placed cell count: 35,522 placed cells at 27 (runs/place_fourth.rst, runs/route_first.rst).
* The testbench passes all twelve runs against the model cycle for cycle. Coverage passes, and runs in CI.
* The flow through placement, the clock tree and global routing, with scan chains (seven on `clk_core`, one on
  `clk_apb`), the macro grid on the SRAM supply bars, channel keep-outs, and checks in CI of the constraints, the
  floorplan and the scan targets. Placement meets setup at its own estimate, and the clock tree meets hold.
* Scripts for the detailed route, a timing ECO on the routed database, fill, the GDS and every hand-off view, run by
  `make signoff`. Only the detailed route has started on this design, and it was stopped. The view scripts were tried on
  a placed database.
* On the clock-tree database the clock report (SRAM clock lead) and the idle power script pass, and the scan shift
  simulation passes on the placed netlist of run route_first. The four-state reset check passes.

Open:

* Global routing overflows (4,395 with the flow of 08f9889) in the two densest units of the spine, the search engine and
  the deferral buffer. The spine is filled at a density of 0.64 by the 46% starting utilization, and signals are held
  to met1 to met4 (runs/route_first.rst).
* Setup misses by 0.379 ns after the clock tree with the present flow.
* Detailed routing, antenna repair, the ECO, the GDS, the views and the full sign-off run have not been completed. The
  one detailed route started, on the earlier database with 8,022 overflow, was stopped in its first round.
* Mutants: the all-modules draw misses its bar through logic that no input reaches (DR13, runs/mutants.rst).
* Idle power and the SRAM clock lead pass on the clock-tree database but are not yet measured on the final netlist.
* Each miss stands in signoff/pending with its figure.
