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

STATUS_TABLE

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

STATUS_TEXT
