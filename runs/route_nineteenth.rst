Nineteenth run: closure before the route
========================================

Run route_nineteenth answers the third design review (DR22 to DR32). The slack of route_eighteenth was lost to choices
of the floorplan and the flow, not to logic depth: port registers moved to their pins, unit clock gates at the south
pin with port trunks balanced to medians, an untimed placement repaired to zero margin, strips that held 22% of the core
for pin cells, and a detailed route started at -1.958 ns with 13 overflowed routing cells. Every one of those changed
before this run. The stages up to the placement ran in a clean checkout of commit 6abe646 (trial p2). The clock tree
and global route ran in a clean checkout of commit df29234 from that placement, and the detailed route, the timing ECO,
the final database, the views and the sign-off run in the same checkout moved to commit c814308, with ``make -j2
signoff SIGNOFF_ARGS=--record GROUTE_GATE=warn``. Commits 6abe646 to c814308 leave the placement scripts as they
were in the run, but for a ``global_connect`` at the end of both placement stages (commit b067766), which commit
28008c6 replaced (below).

Placement
---------

Global placement is timing-driven and leaves the port registers in the logic. The placer's own repair ran at the
overflow steps and took the untimed placement's -403.8 ns before repair to -3.409 ns. Placement repair keeps a 0.5 ns
margin with ideal clocks and ended at +0.163 ns. Every SRAM input but the clocks has a buf_4 in the strip in front of
its pin (386 pins, the rest are tied), and 25 logic cells that legalization had spilled into the strips were moved out::

    place: 386 pin cells beside SRAM inputs
    strips: 25 logic cells moved out of the strips, 0 left
    place: after detailed placement, func at ss_100C_1v60, WNS 0.163 ns, TNS 0.000 ns

The strips are now 30 um wide outside the spine and 20 um inside it, with five rows beyond every macro short edge on the
core boundary, so the mid channel is 504 um. The placed picture (doc/images/placed_route_nineteenth.png) shows the logic
in the mid channel and the spine, and some of it now in the west channel between the entry store and the row and column
tables' bank 0, which is open.

Clock tree
----------

The core clock runs from its pin as one clkbuf_16 stage over 965 um to the root at 1,463 by 978 um, where the unit
gates stand. The port trunks and every median step are gone, and 701 delay cells bring early subtrees to the latest
sink (trial p1 on the same placement with the former tree: 166 delay cells and 119 group and port drivers). At
placement parasitics, from ``4_1_cts_latency.txt``::

    5037 register clock pins and 16 SRAM clock pins: min 4.850 ns, median 4.960 ns, max 5.254 ns, spread 0.404 ns
    flt_* clk_core              56   4.858   5.118   4.951   0.261     0.167
    rep_* clk_core              35   4.879   5.181   4.924   0.302     0.257

The former tree spread the same sinks over 1.091 ns. Each SRAM clock pin has a clkbuf_16 in the strip in front of it,
which trial p3 called for (below), and the SRAM leads are 0.105 ns at most. After the tree's repair setup read
+0.068 ns at ss and hold +0.054 ns at ff, with 40 hold buffers (137 with the former tree).

Global route and its gate
-------------------------

No pass of the stage left an overflowed routing cell, against 13 at the end of route_eighteenth's stage. Setup at ss
went from -2.711 ns on the first route to -0.049 ns after the stage's last repair, and the repair after the antenna
diodes ended at +0.070 ns. The gate then failed on the setup margin alone::

    Overflow after the last route: 0 cells
    Setup at ss, func, global-route parasitics: WNS 0.070 ns, TNS 0.000 ns (margin 0.20 ns)
    Port paths flt_valid, flt_data in: worst setup slack 1.323 ns at ss (margin 1.0 ns)
    Port paths rep_valid, rep_data out: worst setup slack 3.099 ns at ss (margin 1.0 ns)
    Electrical: 0 slew, 0 capacitance, 0 fanout misses
    SRAM inputs without a pin cell within 40 um: 0
    GATE FAIL: setup WNS 0.070 ns at ss, under the 0.20 ns margin

The run went on with ``GROUTE_GATE=warn``, so the detailed route started 0.13 ns short of the margin that the gate asks
for, with setup met on global-route parasitics. The congestion map (doc/images/congestion_route_nineteenth.png) is
empty, because the router wrote no overflow.

The gate was seen to fail on three databases before it, each of which led to a change:

================ ============================================= ========= ======== ==================================
Trial            Stage scripts                                 WNS (ns)  Slew     Change that followed
================ ============================================= ========= ======== ==================================
p1               commit ab56502's, without the strip clearing  -0.519    241      repair after the last fresh route,
                                                                                  port-path margin (0.719 ns there)
p2               commit b4b1d4e's                              -0.122    51       repair after the antenna diodes
p3               p2's database, repair after the diodes        +0.248    4        clkbuf_16 at every SRAM clock pin
route_nineteenth commit df29234's                              +0.070    0        none, run on with the gate's miss
================ ============================================= ========= ======== ==================================

In p1 and p2 the stage itself read -0.512 and +0.168 ns, before the antenna diodes, which the stage cannot time. The
gate reads the database in a session of its own, with the diodes in. The four slew misses of p3 were the outer stores'
write clock pins (``clk0``, 1.50 to 1.62 ns), reached round the macro corner from the channel side.

Detailed route, timing ECO and sign-off
---------------------------------------

The detailed route ended at 40 router violations after two antenna rounds, and setup at ss read -0.553 ns on its own
extraction with hold at -0.027 ns. The two hold-only ECO rounds inserted 5 hold buffers and left 12 markers, all four
of them (each listed three times) the met4 shorts at ``din0[11]`` and ``din0[24]`` of ``u_col_table.u_bank0`` that the
pin stage mends::

    pins: before, 4 markers at the close pins
    pins: 2 nets mended, 0 left as they were
    pins: check, 0 markers at the close pins

Commit c814308 changed the ECO's wire release before these rounds ran. Its log line counted the changed nets with wires
before the incremental route ends, which the hold buffers' new nets never have, so it read ``0 nets rerouted``; commit
5662662 counts the changed nets instead. The sign-off run gives SIGNOFF OPEN, with 26 checks passing::

    SIGNOFF OPEN inlet_ra (not signed off): 26 passed; open: antenna, slack, electrical
    fail setup/func/ss_100C_1v60: -0.5557 ns (at least 0), u_intake.ir_valid_reg/Q to u_table_update.s2_repeat_reg/D;
        34 of 10984 endpoints miss, by 5.801 ns in all
    fail slew/func/ss_100C_1v60: 11 pins over; worst ANTENNA_520/DIODE 1.538 ns (at most 1.5)
    fail capacitance/func/ss_100C_1v60: 2 pins over; worst _32305_/Y 172.1 fF (at most 167.6)
    fail nets: 1 nets break an antenna rule: row_read_address[5] on met1 at sram_pin_buffer15911/A (ratio 1029.25)

======================================== ===================== =====================
Figure                                   route_eighteenth      route_nineteenth
======================================== ===================== =====================
Setup at ss, func (sign-off)             -2.511 ns, 249 ends   -0.556 ns, 34 ends
TNS at ss                                -161.6 ns             -5.8 ns
Setup at tt / ff                         +2.641 / +3.693 ns    +2.921 / +3.834 ns
Hold, worst corner                       +0.020 ns             +0.050 ns
Overflow at the end of global routing    13 cells              0
Global-route setup, last figure          -1.958 ns             +0.070 ns (gate)
Router violations after the route        26                    40
Slew / capacitance pins at ss            424 / 69              11 / 2
Antenna nets                             2, into SRAM inputs   1, into a pin cell
Port skew clk_core / clk_apb             0.387 / 0.408 ns      0.297 / 0.081 ns
Clock pin slew at tt                     144.05 ps             134.37 ps
Latency spread over clk_core sinks, ss   1.606 ns              0.888 ns
SRAM clock lead at ss / ff               -0.061 / 0.008 ns     0.489 / 0.214 ns
IR drop VDD / VSS                        0.895 / 0.919%        0.865 / 0.861%
Cells on the final database              47,980, 0.453 mm2     48,769, 0.432 mm2
Idle power                               10.5%                 12.6%
======================================== ===================== =====================

The latency figures come from the project's clock report on the final database with the extracted parasitics of each
corner. The worst path of the sign-off run is the same pair of registers as in route_eighteenth, and now loses 0.73 ns
to the clock instead of 1.10 ns: the intake register hangs on the branch of the ungated registers, with 1.8 ns of
delay cells after the root, while the table update's register sits behind its unit gate and a fine gate. The two trees
share only the trunk and the root (0.85 ns), so the 5% derate acts on about 4.3 ns of each, and CRPR gives back only
0.08 ns. The clock report counts 99 of the 100 worst setup paths losing more than 0.2 ns to the clock at ss, the worst
of them into a fine gate's enable (1.864 ns, ``u_defer_buffer.entry_valid[9]_reg`` to ``_41804_/GATE``).

The SRAM read clocks ``clk1`` lead their capture registers by up to 0.489 ns at ss on the extracted parasitics, against
0.105 ns at most on the tree's own estimate, so the clock report fails at ss. The routes from the leaf nets to the new
SRAM clock buffers add the difference, and the balancing step does not see them.

The same endpoints' slack at ss from placement to sign-off (``make slack-stages``, 8 of the 20 worst shown) puts the
loss where the gate cannot see it. Placement kept its margin, the tree took 0.1 to 0.6 ns, and the global-route stage
held the slack roughly where the tree left it, but the detailed route and extraction took another 0.6 to 0.8 ns from
every endpoint, more than the gate's 0.2 ns margin::

    endpoint                                           place       cts    groute     final
    u_table_update.s2_repeat_reg/D                     0.715     0.068     0.070    -0.554
    u_table_update.s2_col_candidate_valid_reg/D        1.110     0.469     0.337    -0.398
    u_defer_buffer.head_col[0]_reg/D                   0.990     0.605     0.483    -0.371
    u_table_update.s2_row_candidate_index[0]_reg/D     0.851     0.210     0.572    -0.355
    u_defer_buffer.head_col[5]_reg/D                   0.534     0.165     0.381    -0.273
    u_region_control.sparse_col_list[38]_reg/D         1.969     1.494     0.541    -0.258
    u_defer_buffer.head_col[2]_reg/D                   0.553     0.141     0.443    -0.246
    u_defer_buffer.head_col[9]_reg/D                   0.708     0.276     0.333    -0.230
    WNS                                                0.163     0.068     0.070    -0.554
    TNS                                                0.000     0.000     0.000    -5.747

Not run or not checked
----------------------

* The global-route gate failed on its setup margin, and the run went on with ``GROUTE_GATE=warn``.
* The floorplan check fails on the final database: one fine clock gate (``_58184_``) stands in a pin strip, because the
  strip clearing of this run skipped clock gates. Commit 88c68ac moves them too, and no full run has used it yet.
* The clock report fails at ss on the SRAM clock lead (above).
* The timing ECO repaired hold only. Its changed-net reroute, with the wire release of commit c814308 and the crossing
  nets routed again (``ECO_CROSSING_REROUTE=1``), reached 42 router violations on route_eighteenth's routed database
  with slew, capacitance and setup repair, and was not run on this one.
* No register was duplicated by destination (DR22), because the placement kept the intake's port paths at 1.3 ns of
  slack or more. The worst path starts at the intake register all the same, and its loss is the clock's.
* Density was not checked by the DRC deck, and the SRAMs are black boxes to DRC and LVS. The lock check read N/A, since
  the run's checkout had no lock folder beside it.
* The placer of this run kept its trial buffers, whose supply pins the CI supply check found open on the placed
  database. Connecting them at the end of global placement (commit b067766) made the next stage's buffer trees run
  for over an hour in the CI run, so commit 28008c6 has the placer keep none of them.
