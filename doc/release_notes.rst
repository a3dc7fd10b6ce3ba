Inlet-RA release notes
======================

Release 1.1
-----------

Inlet-RA 1.1 is the second hand-off of the redundancy analyzer as a hard macro, at the commit that marks version 1.1 in the README. Its release run is
route_nineteenth (runs/route_nineteenth.rst). The RTL, the function and the ports are those of 1.0. The die is
2,926.72 by 1,951.15 um.

This release is not signed off. The release run gives SIGNOFF OPEN with 26 checks passing, every failure in
signoff/pending with its figure and cause, and the project's own scripts do not all pass: the floorplan check and the clock report fail (a fine clock gate in a pin strip, and the SRAM clock lead at ss), while the four-state reset, scan shift and idle power scripts pass. Against the release bars the same
database gives SIGNOFF FAIL: 27 checks pass, and antenna, slack and electrical fail, as nothing may stay open against the release bars (``signoff run signoff/inlet_ra.toml --release --out build/release``). The open items are:

* Setup at ss, 1.60 V, 100 C in the functional mode: -0.556 ns on 34 endpoints, against -3.236 ns on 158 in 1.0. The
  worst path loses 0.73 ns to the clock between the ungated branch and a twice-gated capture.
* One antenna net, on the input of an SRAM pin cell, and 11 pins over the slew limit and 2 over capacitance at ss.
* The register crossings of 1.1 clear their hold registers with the sending side's reset. A region opened during an
  APB reset that falls within about two core cycles of a CONFIG request can use 0 spare rows and 0 spare columns, and a
  read of STATUS, REGIONS, BEATS or LAST just after a core reset falls can return 0 or a mix of bits. The RTL after 1.1
  mends both, and since commit 2deac5a each crossing sends its word in three cycles. Run route_twentyfourth lays that
  RTL out through sign-off (runs/route_twentyfourth.rst); no release holds it yet.

What changed since 1.0:

* Placement is timing-driven and keeps the port registers in the logic, repair keeps a setup margin before the route,
  and every SRAM input has a pin cell in the strip in front of it.
* The strips hold only pin cells (30 um beside the long edges, five rows beyond the short edges on the core boundary),
  and the rest of each channel is open to logic. The macro rows moved 13.6 um inward.
* The core clock runs as one trunk to a root at the crossing of the spine and the mid channel, with the unit gates
  there, and every sink is built to one latency target. The port trunks are gone.
* The global-route stage ends with a gate, and a repair after its antenna diodes. Run route_nineteenth reached it with
  no overflowed cell and no electrical miss, and with setup met but under the gate's margin.
* The closed routing, LVS, DRC, clock, IR, idle power and hold checks of 1.0 and of run route_eighteenth stay closed.

The views are the same set as in 1.0 (below), built by ``make views`` from route_nineteenth's final database. The
integration notes give the new macro placement, clock, port and read-back figures.

Release 1.0
-----------

Inlet-RA 1.0 is the first hand-off of the redundancy analyzer as a hard macro. The block takes the failing cells of one
device-under-test site over a 32-bit valid/ready link and, for each repair region of 1,024 rows by 1,024 columns,
returns up to four spare rows and four spare columns that repair it, or reports that the region cannot be repaired. It
runs its core at 80 MHz and its register port on APB, on sky130 (sky130_fd_sc_hd) with eight
sky130_sram_2kbyte_1rw1r_32x512_8 macros inside a 2,927.02 by 1,951.35 um die.

Status of 1.0
~~~~~~~~~~~~~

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
~~~~~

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
