Inlet-RA 1.0 release notes
==========================

Inlet-RA 1.0 is the first hand-off of the redundancy analyzer as a hard macro. The block takes the failing cells of one
device-under-test site over a 32-bit valid/ready link and, for each repair region of 1,024 rows by 1,024 columns,
returns up to four spare rows and four spare columns that repair it, or reports that the region cannot be repaired. It
runs its core at 80 MHz and its register port on APB, on sky130 (sky130_fd_sc_hd) with eight
sky130_sram_2kbyte_1rw1r_32x512_8 macros inside a 2,927.02 by 1,951.35 um die.

Status
------

This release is not signed off. Its release run, route_sixteenth, gives SIGNOFF OPEN: 22 checks pass, every failure is
in signoff/pending with its best figure and cause, and the project's own scripts pass. The hand-off goes on from this
routed database, as the requirements allow once a target has resisted well-founded attempts.

Against the release bars, which leave nothing open, the same database gives SIGNOFF FAIL (``signoff run --release``:
23 checks pass, 7 fail). The open items are:

* Setup at ss, 1.60 V, 100 C in the functional mode: -3.236 ns on 158 endpoints. The worst path crosses a short net that
  the timing ECO's global route sent round an SRAM. Setup passes at tt and ff, and hold passes at every corner in both
  modes.
* Four met4 shorts between SRAM write-data pins and their unconnected read-data neighbours, 0.3 um apart, on the two
  macros of the west inner column. LVS finds these and nothing else.
* One npc.2 DRC marker, two antenna nets into SRAM read-address pins, 94 pins over the slew limit at ss, one core port
  register outside the 0.5 ns port skew, and two clock pins at 160 ps at tt against 150 ps.

What is closed at this release:

* The function: the testbench matches the reference model cycle for cycle on every port, at RTL and on the final
  netlist, which is proven equal to the synthesized one, with 99.83% of lines and 98.0% of branches covered and the
  mutant draw over both bars.
* The outline, the macro placement and the grid of the specification's Floorplan section, IR drop, idle power and the
  SRAM clock lead.

The README's targets table gives each figure with its run and commit, and the run record of route_fifteenth and
route_sixteenth gives the causes.

Views
-----

``make views`` builds the views from the final database into build/flow/views. None of them is committed.

================================ =================================================================================
View                             Files
================================ =================================================================================
Layout                           ``inlet_ra.gds``, with metal fill
Abstract                         ``inlet_ra.lef``: size, signal pins on met2 and met3 by edge, supply pins on met4
                                 and met5, obstructions
Netlist                          ``inlet_ra.v`` and ``inlet_ra.pg.v`` (with power pins)
Parasitics                       ``inlet_ra_ss_100C_1v60.spef`` and ``inlet_ra_ff_n40C_1v95.spef``
Timing models                    ``inlet_ra_func_*.lib`` and ``inlet_ra_shift_*.lib`` at ss_100C_1v60 and
                                 ff_n40C_1v95, each corner written in a session of its own
Constraints                      ``inlet_ra_func.sdc`` and ``inlet_ra_shift.sdc``
================================ =================================================================================

``make views-check`` reads each view back in a fresh session. The integration notes give the macro placement, pins,
supplies, clocks, port budgets, scan chains and the read-back figures, and say which view to use at which corner.
