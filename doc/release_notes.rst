Inlet-RA 1.0 release notes
==========================

Inlet-RA 1.0 is the first hand-off of the redundancy analyzer as a hard macro. The block takes the failing cells of one
device-under-test site over a 32-bit valid/ready link and, for each repair region of 1,024 rows by 1,024 columns,
returns up to four spare rows and four spare columns that repair it, or reports that the region cannot be repaired. It
runs its core at 80 MHz and its register port on APB, on sky130 (sky130_fd_sc_hd) with eight
sky130_sram_2kbyte_1rw1r_32x512_8 macros inside a 2,927.02 by 1,951.35 um die.

Status
------

This release is not signed off. It goes on from the best routed database while the items in signoff/pending stay open,
each with its best figure and cause. Setup at ss, 1.60 V, 100 C in the functional mode is the main miss: run
route_fifteenth's global-route stage ended 1.405 ns short on the intake path from ``ir_col`` into the table update's
``s2_repeat`` register, and no RTL, floorplan, clock tree or repair change tried so far has closed it. The detailed
route of the same run leaves 48 shorts at the 16 pairs of SRAM data pins that stand 0.3 um apart (``din0[11]`` beside
``dout0[3]`` and ``din0[24]`` beside ``dout0[9]`` on every macro), where the router's via pad on one pin is extended to
the minimum met4 area into its neighbour. The release run
and its figures are in the run record of route_fifteenth, and the README's targets table gives each figure with its run
and commit.

What is closed at this release:

* The function: the testbench matches the reference model cycle for cycle on every port in all its runs, with 99.83% of
  lines and 98.0% of branches covered and the mutant draw over both bars.
* The outline, the macro placement and the grid of the specification's Floorplan section, and the floorplan and scan
  check on the placed database.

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
