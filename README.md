# Inlet-RA

Inlet-RA is the redundancy analyzer of one device-under-test site in a memory-tester failure-capture ASIC. It takes the
failing cells that the compare logic streams in over a 32-bit valid/ready link and, for each repair region of 1,024 rows
by 1,024 columns, returns up to four spare rows and four spare columns that repair it, or reports that the region cannot
be repaired. The block is implemented on sky130 (sky130_fd_sc_hd) at 80 MHz with eight sky130_sram_2kbyte_1rw1r_32x512_8
macros, two for each of its four 1,024-word arrays.

![Placed layout](doc/images/placed.png)

The picture shows the placed block: the eight SRAMs turned 90 degrees in four columns, the logic spine in the middle, the
mid-height channel and the cell strips beside the outer columns. It is written by `flow/place_image.py`.

## Targets and results

Figures come from the runs named in the last column. The records are in runs/; bench, coverage and mutant figures are
from `signoff run` at commit 173b9f5, and the placement figures from commit 9eeb856, which changed only the flow's ABC
script.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 12.5 ns at ss, 1.60 V, 100 C, OCV, 0.35 ns uncertainty | WNS -0.306 ns, TNS -1.1 ns at placement (missed) | place_third |
| Placement goal on the way | WNS no worse than -0.63 ns at placement | -0.306 ns (met) | place_third |
| Hold | ss and ff, 50 ps uncertainty | +0.042 ns at ff after the clock tree | clock_tree_first |
| Fault rate | one fault every 2 cycles within a region | 2.0 cycles (`bench_fault_interval_cycles`) | bench, workload |
| Cycle match with the reference model | every port, every cycle | 12 runs of 12 pass | bench |
| Coverage | 90% of lines and branches | 99.8% of lines, 97.9% of branches | coverage |
| Mutants | 26 of 30, 14 of 20 | 21 of 30 (missed), 14 of 20 | runs/mutants.rst |
| Starting utilization | 46% | 46.0% | place_third |
| Outline | 3:2 | 2273.8 by 1515.9 um die | place_third |
| Cells | about 36,000 placed | 41,905 placed, taps excluded (MATRIX_SIZE 32) | place_third |
| Idle power | at most 15% of full load | 22.3% on the clock-tree database (missed) | idle_power, clock_tree_first |
| SRAM clock lead | none (plan, DR11) | up to 1.386 ns at ss (missed) | clock_report, clock_tree_first |
| Global route | no overflow | 165,135 overflow (missed) | clock_tree_first |
| IR drop, DRC, LVS, antennas, extracted timing | 3% per rail, clean | not run | . |


## Using the repository

| Command | What it does |
|---|---|
| `make test` | The landing checks, as CI runs them: sign-off of lock, design, bench and mutants, the flow through global placement with its constraint and supply checks, the floorplan and scan check on the placed database, and the early sign-off check |
| `make bench` | The testbench against the reference model, through `signoff` |
| `make place`, `make cts`, `make route`, `make finish` | The flow up to that stage, each stage saving its database under build/flow/ |
| `make signoff` | Every stage from a clean checkout to GDS, the full sign-off run and the project's own scripts |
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
| doc/design_review.rst | The review findings with their fixes and the test or run that covers each |
| runs/ | The run table and a record of each run that decided something |

## Status

The figures above are from commits 173b9f5 and 9eeb856 and the runs that they name. The design is not signed off, and no full
`signoff run` has been made yet.

Closed:

* The RTL of every unit at full size (MATRIX_SIZE 32, eight 512x32 SRAMs, the 64-entry deferral buffer), with the
  specification, interface description, reference model and testbench.
* The testbench passes all twelve runs against the model cycle for cycle, on the RTL and on the synthesized netlist of
  the clock-tree run from three random starts and from all ones (`signoff run --only gatesim`; the final netlist does
  not exist yet). Coverage passes.
* The flow through placement and the clock tree, with scan chains (seven on `clk_core`, one on `clk_apb`), the macro
  grid on the SRAM supply bars, and checks in CI of the constraints, the floorplan and the scan targets.
* The four-state reset check and the scan shift simulation pass (the latter on the placed and clock-tree netlists).

Open:

* Setup timing misses by 0.306 ns at placement, on two SRAM read paths into the commit stage (runs/place_third.rst). The
  clock tree and routing have not been run on this netlist.
* Global routing overflows across the spine (runs/clock_tree_first.rst). Detailed routing, the GDS, the hand-off views
  and the full sign-off run have not been made.
* MATRIX_SIZE is still 32. It is to be set from the placed cell count once design repair stops inflating the cell area.
* Mutants: the all-modules draw misses its bar, partly through logic that no input reaches (DR13).
* Idle power and the SRAM clock lead miss their limits on the clock-tree database.
* Each miss stands in signoff/pending with its figure.

