Third routing attempt
=====================

This run took the frozen RTL (commit 7bc2a8a, ``MATRIX_SIZE`` 27) to the GDS, the hand-off views, the full ``signoff
run`` and the project's own scripts, in one ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit
92c3f5c. An earlier attempt of the same flow, begun from commit 4d093da, stopped in the route stage's first antenna
round, which put 2,271 diodes on 578 nets and found no site in the spine for 14 of them (DPL-0036), so the stage wrote
no database. Commit 92c3f5c leaves antenna repair off and routes two rounds. A second attempt from the route stage
reached the ECO's repair and was then cut off by a machine restart, and the run below starts again from synthesis.

The flow differs from that of run route_second in five ways, each judged first on the clock-tree database or at
global routing:

* The strips between the outer and inner columns shrink from 20 to 15 um, so the spine is 377.44 um between halos
  instead of 368.24 um, at the same outline.
* Placement repair no longer uses buf_12, buf_16 or clkbuf_16, and the buffers below fine clock gates and on split
  leaf nets are sized by the registers that they drive (clkbuf_4 for six or fewer, where every one was a clkbuf_8).
* The flow times the reset bypass and scan enable with the shift mode's budget. With the test controls free, the
  core-period bound sent repair after paths that no mode has: scan enable to its 5,453 loads missed by 2.3 ns, and
  ``rst_apb_n`` to ``apb_pready`` through the bypass by 8.6 ns.
* The detailed route stops after two rounds, and the ECO's route after one, so that the whole run ends within a
  working day (run route_second took 20 minutes a round and did not converge). Antenna repair is off.
* The timing ECO mends the hold misses that its repair leaves with delay gates.

The sign-off constraints changed too (commit cdc847c): the shift mode times the resets as its own ports, so the bound
of one core period, which no register could meet through the bypass, holds in the functional mode only.

Trials on the clock-tree database
---------------------------------

Each trial repeated the flow from the stage that it changed, in a folder of its own, and stopped after the first
global route. "Spine" is the share of the spine's rows that cells and taps fill.

=============================================== ========= ========== ========== ============== ===================
Flow                                            Spine     Hold cells Overflow   Detoured nets  Setup at global
                                                                                               route, ss (ns)
=============================================== ========= ========== ========== ============== ===================
route_second (a4a4785)                          71.0%     471        1          181            -26.501
Smaller buffers in placement repair             70.3%     478        .          .              .
Those, the narrower strips and clock buffers    68.0%     373        2          147            -19.226
All of this run's changes                       67.8%     348        .          .              .
=============================================== ========= ========== ========== ============== ===================

Detoured nets are those whose route spans more than twice their pins' span plus 200 um. The changes lowered the
spine's fill by 3.2 points and took 34 of the long detours away, but the global route's picture did not change.

Routing capacity of the spine
-----------------------------

Global routing reserves 25% of met1, 20% of met2 and 5% of met3 and met4 for pin access (commit a4a4785 and
earlier). With those reserves it leaves one or two overflowed routing cells, and the detailed router then finds
135,761 violations in its first round (run route_second), most of them met1 shorts and spacing in the spine. With
reserves of 50%, 35%, 10% and 10%, close to those that the sign-off command's notes on closing give for a flat sky130hd
block with SRAMs, global routing shows how far the spine is short of tracks:

=============================================== ========= ======================= ================= ================
Flow and outline                                Spine     Overflowed routing      Detoured nets     Setup at global
                                                          cells                                     route, ss (ns)
=============================================== ========= ======================= ================= ================
route_second, 46%                               71.0%     16,534                  186               -13.127
Smaller buffers in placement repair, 46%        70.3%     16,800                  191               -12.940
Smaller buffers, routability placement, 46%     70.2%     at least 20,000         165               -46.148
Smaller buffers, strips, clock buffers, 46%     68.0%     16,314                  183               -18.777
The same, 40% (die 2279.77 by 1519.84 um)       62.1%     7,780                   194               -15.401
The same, 36% (die 2306.03 by 1537.35 um)       57.6%     3,744                   161               -12.913
=============================================== ========= ======================= ================= ================

The 40% and 36% trials ran their clock-tree stages after the flow began to time the reset bypass and scan enable with
the shift budget, and their placement before, so they differ from the 46% row above them in that and in the outline
alone. The 36% outline is the one that the plan first estimated (about 2,300 by 1,530 um, with a 480 um spine), and it
still leaves 3,744 overflowed routing cells.

Detailed routing therefore cannot finish at this outline with any of these flows: the cells and taps in the spine are
not the limit, the tracks are. The search engine's matrix and the deferral buffer's compares are wired densely enough
that their wires need more than met1 to met4 give over the spine, and the SRAMs block all four layers.

doc/images/congestion_reserves.png, drawn by ``flow/congestion_image.py`` from the 46% trial with the narrower strips
and clock buffers, shows the overflowed routing cells at the higher reserves. They fill the spine from end to end, and
the routes that find no track there are laid over the inner columns, whose capacity on met1 to met4 is zero.

Stages of this run
------------------

Setup is at ss_100C_1v60 and hold at ff_n40C_1v95, in the functional mode, from the flow's own reports. Until the ECO
the parasitics are placement or global-route estimates.

=============================== ===================== ============ ====================================================
Stage                           Setup WNS / TNS (ns)  Hold WNS     Other
=============================== ===================== ============ ====================================================
Placement, ideal clocks         +0.009 / 0            .            31,828 cells entering, 46.0% starting utilization
Clock tree, after repair        +0.013 / 0            +0.050       348 hold cells, spine rows 67.8% full
Global route, before repair     -16.781 / -5,040      -0.546       no overflow, 4.19 m of wire
Global route, after repair      -6.719 / -1,025       -0.088       297 buffers, 1,338 cells resized, 59 hold buffers;
                                                                   no overflow
Detailed route, two rounds      .                     .            126,537 and 122,068 violations by the router
Before the ECO, extracted       -9.121 / -2,909       -0.085       per-corner SPEF of the routed database
After the ECO's repair          -7.204 / -2,382       +0.025       19 buffers, 1,214 cells resized, 20 hold buffers,
                                                                   no delay gate needed; 351 endpoints still miss
ECO's route, one round          .                     .            3,082 nets rerouted; 409,076 violations by the
                                                                   router's count
Sign-off, final database        -5.317 / -504.4       +0.049       15,763 routing markers by the checker; 0.404 mm2 of
                                                                   cells
=============================== ===================== ============ ====================================================

The first attempt of this run routed a third round, which left 120,621 violations, before it stopped in the antenna
round. The rounds repeat exactly: the second attempt's first two rounds gave the same counts.

The stages up to the ECO's repair gave the same figures as in the attempt that the restart cut off, so the flow
repeats exactly at a pinned thread count. Routing took 33 minutes for global routing and repair, 58 for the two
rounds of detailed routing and 106 for the ECO, most of it in its route round.

The ECO's route round counts 409,076 violations where the route before it counted 122,068, because it reworks the
whole routed database and stops after its first pass. The sign-off checker does not see that difference. To judge
the ECO, the final database was also built from the detailed route without it (``FINAL_SOURCE=5_route``, in a folder
of its own) and signed off the same way:

=========================== =========================== =============================
Check                       Final database with the ECO Final database without it
=========================== =========================== =============================
Setup at ss, func           -5.317 ns, 508 endpoints    -9.127 ns, 1,362 endpoints
Hold, worst of all corners  +0.049 ns (ff)              -0.178 ns (tt), -0.089 ns (ff)
Output hold                 met                         -0.084 ns (tt), -0.076 ns (ff)
Routing markers             15,763                      15,656
DRC markers                 40,303                      17,581
LVS shorts                  191                         648
Antenna nets                396                         582
Slew over the limit, ss     100 pins                    1,170 pins
Port skew, clk_core at ss   0.950 ns                    1.461 ns
SRAM clock lead, ss         0.370 ns                    1.141 ns
Idle power                  11.9%                       13.4%
=========================== =========================== =============================

The ECO is kept in the flow. It meets hold, cuts the setup miss and the LVS shorts, and leaves the routing markers
where they were. Its route round adds met1 and met2 area and spacing markers (m1.7 rises from 1,136 to 7,004), which
the kit's deck counts and the router's own checker does not.

Sign-off run
------------

``make signoff`` ran ``signoff run signoff/inlet_ra.toml --record`` on the final database, the GDS and the synthesized
netlist in about 30 minutes, and wrote runs/signoff.csv. Its verdict was SIGNOFF OPEN, with 22 checks passed:

============ ======= =========================================================================================
Check        Result  Figures
============ ======= =========================================================================================
lock         PASS    .
design       PASS    .
size         PASS    31,737 cells in the synthesized netlist, against 72,000 planned at most
structure    PASS    28 listed unread inputs
placement    PASS    legal, every cell within 15 um of a tap
crossings    PASS    .
equiv        PASS    final netlist equal to the synthesized one (scan enable and test mode at 0)
rtl          PASS    final netlist matches the RTL
grid         PASS    .
macros       PASS    .
antenna      OPEN    396 nets over the ratio, worst net3934 on met4 into ``u_entry_store.u_bank0`` ``wmask0[3]``
                     (2,962 against 400)
parasitics   PASS    every loaded net extracted
corners      PASS    .
electrical   OPEN    100 pins over the slew limit at ss (worst 4.7 ns), 27 over their capacitance limit (worst 259 fF)
slack        OPEN    setup -5.317 ns at ss in func (508 endpoints, TNS -504.4 ns); every other item passes
clocks       OPEN    port skew 0.950 ns on ``clk_core`` (limit 0.5) and 0.909 ns on ``clk_apb`` (limit 0.75) at ss;
                     clock pin slew 199 ps at tt (limit 150, 44 pins)
exceptions   PASS    .
constrained  PASS    .
sdc          PASS    .
coverage     PASS    99.82% of lines, 97.87% of branches
bench        PASS    12 runs, clocks and reset
mutants      OPEN    23 of 30 over all modules (bar 26), 15 of 20 in control logic
gatesim      PASS    12 runs on the synthesized and 12 on the final netlist, each from four starting states
power        PASS    94.23 mW on the workload (estimate, since the SRAMs have typical-only views)
ir           PASS    worst static drop 11.0 mV on VDD and 12.0 mV on VSS, 0.67% of the supply (limit 3%)
routing      OPEN    15,763 markers (met1 spacing 4,999, met1 shorts 3,511, met2 spacing 2,294, met2 shorts 1,931,
                     via cut shorts 1,425 and others)
drc          OPEN    40,303 markers (m1.2 19,315, m2.2 9,917, m1.7 7,004, m3.2 1,541, m2.7 1,179 and others);
                     density not checked
lvs          OPEN    191 shorts
goals        PASS    .
faults       PASS    .
record       N/A     18 figures written to runs/signoff.csv
============ ======= =========================================================================================

The antenna check also counts the met4 nets into the SRAMs' write-mask and address pins. Antenna repair stays off,
since its first round found no site in the spine for some of its diodes.

Worst paths
-----------

From the slack check of the sign-off run, by mode and corner:

====== ============== =========== ==============================================================================
Mode   Check          Slack (ns)  Path
====== ============== =========== ==============================================================================
func   setup, ss      -5.317      ``u_search_engine.col_change[4]_reg`` to ``u_search_engine.col_change[3]_reg``
func   setup, tt      +1.769      ``flt_data[14]`` to a clock gate's enable
func   setup, ff      +3.545      ``u_col_table.u_bank1`` ``dout1[30]`` to ``u_table_update.s3_col_count[0]_reg``
func   hold, ss       +0.227      ``u_apb_regs.cfg_spare_cols[2]_reg`` to ``u_region_control.spare_cols[2]_reg``
func   hold, tt       +0.124      ``u_region_control.end_step[0]_reg`` to ``u_list_manager.walk_index[4]_reg``
func   hold, ff       +0.049      ``u_list_manager.entry_count[0]_reg`` to ``u_region_control.tag[5]_reg``
func   output, ss     +4.389      ``u_repair_output.rep_valid_reg`` to ``rep_valid``
func   out. hold, ff  +0.079      ``u_apb_regs.apb_prdata[7]_reg`` to ``apb_prdata[7]``
func   recovery, ss   +3.672      ``rst_apb_n`` to ``u_apb_reset_sync.held_reg``
shift  setup, ss      +10.156     ``u_apb_regs.config_send[2]_reg`` to ``u_apb_regs.cfg_spare_rows[2]_reg``
shift  output, ss     +26.142     ``u_search_engine.matrix[473]_reg`` to ``scan_out[3]``
shift  hold, ff       +0.049      the same path as in func
====== ============== =========== ==============================================================================

The setup miss stays in the search engine's column-change logic, whose nets the global route sends along the crowded
spine. At tt the same design passes by 1.769 ns.

Project's scripts
-----------------

On the final database, with the views' extracted parasitics:

================ ======= ======================================================================================
Script           Result  Figures
================ ======= ======================================================================================
xcheck           PASS    2,270 samples, no unknown control output
check_floorplan  PASS    46.0% starting utilization, pins by edge, macro orientations, eight chains (726 flops on
                         six, 723 and 164), signals on met1 to met4 and the grid on met4 and met5
scan_shift       PASS    all eight chains shift
idle_power       PASS    1.542 mW idle against 12.984 mW busy standard-cell power, 11.9% (limit 15%)
clock_report     FAIL    worst SRAM clock lead 0.370 ns at ss (``u_row_table.u_bank0`` ``clk1``, limit 0.30 ns);
                         0.103 ns at ff passes
================ ======= ======================================================================================

IR drop
-------

doc/images/ir_drop.png, drawn by ``flow/ir_image.py`` from the node voltages of the sign-off run, shows the static
drop of ``VDD`` above and the rise of ``VSS`` below, from 0 (blue) to 12.0 mV (red). The spine carries nearly all of
the standard-cell current, and its worst points lie in the rows either side of the mid channel and at the spine's
ends, farthest from the met5 straps' feed points at the west and east edges.

What was not run
----------------

Antenna repair did not run. The detailed route has two rounds and the ECO's route one, so the route is unfinished.
Density rules were not checked by the drc check. The hand-off views were written from this final database, which is
not clean, so none of them is signed off.

Next steps
----------

This is the third well-founded routing attempt at this outline to miss, so the route, DRC, LVS and antennas stay
listed with the figures above. The trials at higher reserves show the cause, which is the spine's tracks and not its
cells. The outline of 46% starting utilization is a requirement, so the next step is the owner's: a larger outline,
or fewer wires in the spine (DR13 notes that only eight of the deferral buffer's 64 entries are ever written). Until
then the SRAM clock lead and the port skew can be balanced after routing, and antenna repair can move ahead of the
detailed route.
