Eighteenth run: the pin stage, and timing ECOs that route every net again
=========================================================================

Run route_eighteenth takes route_seventeenth's flow through the detailed route unchanged, and answers two of its
misses: the four met4 shorts at the close SRAM data pins, and the slew, capacitance and setup repair that the timing
ECO had left out because the reroute of the changed nets stuck. The stages up to the detailed route ran once, in a
clean checkout of commit 96f0904, on a new machine, and gave the same global route (13 overflowed cells, -1.958 ns) and
the same detailed route (26 violations after two antenna rounds) as route_seventeenth. Three ECO trials and the final
run started from that routed database and its extracted parasitics, each in a clean checkout of its own commit whose
stage scripts up to the detailed route are the same files.

Timing ECO with every net routed again
--------------------------------------

Commit bf4d517 adds ``ECO_REROUTE=all`` to the ECO: after the repairs, the wires of every routed signal and clock net
are destroyed and the detailed route starts afresh from the kept guides, with the 24 rounds of a first route. Trials r1
and r2 ran both ECO rounds so, with slew, hold and setup repair, on 7 threads each; r2 also buffered the SRAM inputs
over the antenna ratio (``ECO_ANTENNA_BUFFERS=1`` added to the flow's ECO settings). The route converged in both, where the reroute of changed nets alone had
stuck at 807 and 4,367 violations in route_seventeenth::

    eco: 466 new or resized cells
    eco: wires of 40039 nets destroyed for a route from the guides, 0 nets without guides keep theirs
    eco: 67 violations left                                   (r1, first round)
    eco: 26 violations left                                   (r2, first round)

Setup did not survive it. At the second round's extraction, setup at ss read -6.860 ns (r1) and -7.014 ns (r2), against
-2.503 ns on the detailed route. The worst path of r1 runs through ``_30129_``, a nor3_4 whose net the incremental
global route had taken from 264 um to 3,084 um of wire (93 guides, 541 fF, 8.4 ns of slew). The changed nets' guides
come from that incremental route, which detours round the SRAM corners when the channels are full.

Commit 62b5e68 therefore routes every net globally again, with the layer adjustments of the global-route stage,
before the full reroute. Trial r3 ran it: the global route ended with 73 overflowed cells in the first round and 102
in the second, the detailed routes ended at 26 and 56 violations, all at the SRAM pins, and setup at ss read -3.887 ns
before the second round. Its worst path still has two long nets at the table update (``_30179_``, a221oi_1, 66 fF and
3.35 ns of slew on a single load, and ``_30180_``, 134 fF). The second round's repair left -1.963 ns by its own
estimate, and its route took that back to -3.545 ns at sign-off.

Pin stage
---------

Every detailed route so far reaches ``din0[11]`` and ``din0[24]`` of the two west inner SRAMs through met4 across the
unconnected neighbour pins ``dout0[3]`` and ``dout0[9]``, 0.3 um away. In trial r2 the router comes along met3 on the
neighbour's centre line, rises to met4 0.8 um outside the edge and runs down to its own pin::

    net3045 ( u_col_table.u_bank0.u_macro din0[11] ) ( wire3053 X )
      met3 (931.58, 208.95) - (946.37, 209.25)
      met4 (946.07, 208.95) - (947.29, 209.25)
      met4 (946.99, 208.42) - (947.29, 209.25)

Commit da5daa6 adds stage 5_5. It lists the 24 routed SRAM pins within 0.35 um of an unconnected one, counts the
router's markers in a window round each pair (``drt::check_drc``), and gives each shorted net met3 along its own pin's
centre line and a via3 on the pin, at the access point the router had chosen. The via's met4 pad lies inside the pin.
A check in a session of its own then counts the markers again and fails the stage on any. On trial r2's first round::

    pins: before, 8 markers at the close pins
    pins: net3045 at u_col_table.u_bank0.u_macro/din0[11] reaches its pin on met3 at y 208.420 um, via3 at x 947.140 um
    pins: 4 nets mended, 0 left as they were
    pins: check, 0 markers at the close pins

The same check on the unmended database failed with the 8 markers. On r2's second round the router's own report had
listed 64 markers at the close pins of all eight SRAMs, but its checker found 8, all at the west inner column, and the
stage mended those four nets. In trial r3 it did the same, and r3's sign-off found no router violation, no short and no
LVS fault (``routing``: 0 violations, 0 shorts; ``lvs``: 419,104 instances, 42,232 nets, 0 shorts, 0 opens).

Final run
---------

The full reroute cost setup, slew and antennas (r3 against route_seventeenth below), so commit 694ac32 returns the ECO
to hold repair with a reroute of the changed nets, and keeps the full reroute as an option. Run route_eighteenth is a
clean checkout of that commit, moved to commit 19ee7b7 (pending list only) before its sign-off, built with
``make -j2 signoff SIGNOFF_ARGS=--record`` from the detailed route that the trials started from.

The ECO rounds gave route_seventeenth's figures again: -2.506 ns of setup at ss and +0.021 ns of hold at ff on the
routed database, 6 hold buffers, and 30 and 24 router violations, all at the SRAM pins. The pin stage mended the same
four nets as in the trials, and its check found no marker at the 24 close pins. The sign-off run reads
``SIGNOFF OPEN``: 26 checks pass, and antenna, slack and electrical are open, each under its pending row::

    PASS  routing      6 of 6 items passed, 362 s
    PASS  lvs          10 of 10 items passed, 617 s
    SIGNOFF OPEN inlet_ra (not signed off): 26 passed; open: antenna, slack, electrical; not applicable: lock,
    frozen, rebuilt, levels, record

======================= ============================= ============================= =============================
Check                   route_seventeenth             trial r3                      route_eighteenth
======================= ============================= ============================= =============================
Setup, func, ss         -2.511 ns, 249 endpoints,     -3.545 ns, 230 endpoints,     -2.511 ns, 249 endpoints,
                        TNS -161.6 ns                 TNS -333.1 ns                 TNS -161.6 ns
Setup, func, tt and ff  +2.641 ns and +3.693 ns       +2.313 ns and +3.400 ns       +2.641 ns and +3.693 ns
Hold, every corner      +0.020 ns                     +0.027 ns                     +0.020 ns
Routing (sign-off)      8 markers, 4 shorts           0 violations, 0 shorts        0 violations, 0 shorts
LVS                     the same 4 shorts             clean                         clean
DRC (kit's deck)        clean                         clean                         clean; density not checked
Antenna                 2 nets                        4 nets                        2 nets (``web0``, ``addr1[1]``)
Slew over limit at ss   424 pins (worst 3.093 ns)     479 pins (worst 3.973 ns)     424 pins (worst 3.093 ns)
Capacitance over at ss  69 pins (worst 590.9 fF)      60 pins (worst 659 fF)        69 pins (worst 590.9 fF)
Port skew, ``clk_core`` 0.387 ns                      0.393 ns                      0.387 ns
Clock pin slew at tt    144.05 ps                     not read                      144.05 ps
IR drop                 0.895% VDD, 0.919% VSS        0.895% VDD, 0.919% VSS        0.895% VDD, 0.919% VSS
Idle power              10.5% of busy                 10.4% of busy                 10.5% of busy
Cells (sign-off)        47,980, 0.453 mm2             48,393, 0.458 mm2             47,980, 0.453 mm2
======================= ============================= ============================= =============================

The worst path of each mode and corner (``report.json`` and ``build/signoff/inlet_ra/timing``) is the same as in
route_seventeenth, where the worst setup path is traced clock by clock:

===== ============ ===== ========== ===============================================================================
Mode  Corner       Check Slack      Path
===== ============ ===== ========== ===============================================================================
func  ss_100C_1v60 setup -2.511 ns  ``u_intake.ir_valid_reg`` to ``u_table_update.s2_repeat_reg``
func  ss_100C_1v60 hold  +0.294 ns  ``u_search_engine.matrix[56]_reg`` to ``u_search_engine.matrix[30]_reg``
func  tt_025C_1v80 setup +2.641 ns  ``u_row_table.u_bank0.u_macro`` to ``u_table_update.s3_row_head[4]_reg``
func  tt_025C_1v80 hold  +0.077 ns  ``u_search_engine.matrix[56]_reg`` to ``u_search_engine.matrix[30]_reg``
func  ff_n40C_1v95 setup +3.693 ns  ``u_col_table.u_bank0.u_macro`` to ``u_table_update.s3_col_head[8]_reg``
func  ff_n40C_1v95 hold  +0.020 ns  ``u_search_engine.matrix[56]_reg`` to ``u_search_engine.matrix[30]_reg``
shift ss_100C_1v60 setup +10.275 ns ``u_apb_regs.config_send[2]_reg`` to ``u_apb_regs.cfg_spare_rows[2]_reg``
shift ss_100C_1v60 hold  +0.294 ns  ``u_search_engine.matrix[56]_reg`` to ``u_search_engine.matrix[30]_reg``
shift tt_025C_1v80 setup +11.437 ns ``u_region_control.core_alive_reg`` to ``u_apb_regs.u_alive_sync.meta_reg``
shift tt_025C_1v80 hold  +0.077 ns  ``u_search_engine.matrix[56]_reg`` to ``u_search_engine.matrix[30]_reg``
shift ff_n40C_1v95 setup +11.847 ns ``u_region_control.core_alive_reg`` to ``u_apb_regs.u_alive_sync.meta_reg``
shift ff_n40C_1v95 hold  +0.020 ns  ``u_search_engine.matrix[56]_reg`` to ``u_search_engine.matrix[30]_reg``
===== ============ ===== ========== ===============================================================================

The static IR drop is drawn in doc/images/ir_drop_route_eighteenth.png by ``make ir-image``, and the routed picture is
doc/images/routed_route_eighteenth.png:

.. image:: ../doc/images/ir_drop_route_eighteenth.png

The project's own scripts passed: four-state reset simulation, floorplan check, scan shift of 8 chains (976 bits
each), clock report (SRAM clock lead -0.061 ns at ss and 0.008 ns at ff) and idle power (1.679 mW of 16.038 mW).
The pending list of 19ee7b7 was written before the sign-off run, from trial r3's sign-off, and ``--record`` renewed
runs/signoff.csv with no change. ``make views-check`` then read the views back and passed, with the same 24-row
read-back table as route_seventeenth.

What failed or went unchecked: setup at ss in the functional mode, two antenna nets into SRAM inputs, 424 slew and 69
capacitance misses at ss (6 slew misses at tt), and the 13 overflowed cells at the end of the global-route stage. The DRC deck ran without its density checks, and the SRAMs are black boxes
to DRC and LVS. The trials' second rounds of r1 and r2 were not carried to sign-off.
