Design review
=============

The plan was reviewed against the requirements alone, by working concrete cases through it: area and pin counts against
the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards.
Each finding below was checked against the plan and the macro views, and the plan carries its fix. A second reading of
the plan added DR11 and DR12, the mutant runs showed DR13, and the global routing trials of the fourth placement showed
DR14. A second round, after the first full run, reviewed the corrected outline and the deferral buffer as the insertion
queue (DR15 to DR21). A third round, after release 1.0, read the run records, the flow scripts and the worst paths of run
route_eighteenth (DR22 to DR28), and reviewed the changed floorplan, clocking and closure order once more (DR29 to DR32).
R and C are the spare rows and spare columns, four each in the examples. The last column names the bench run
(``+test=NAME``) or the flow check that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR1
     - f1 (5,5) and f2 (9,9) are deferred, f3 (5,9) promotes both, and f4 (20,30) arrives while they are inserted. f5
       (20,31) misses f4, which is not yet in the buffer, and is deferred in the same row. Five more lone faults then make
       a region that four rows and four columns repair look unrepairable.
     - serious
     - Every lookup is compared with the faults in the decide and commit stages and in the insertion queue, and a match
       stops either fault from being deferred. A promoted entry stays in the buffer, pending, until its own commit.
     - ``dr1``
   * - DR2
     - Row 100 fails at all 1,024 columns, then (7,7) and (7,8) arrive. Indices 1,024 and 1,025 would wrap onto 0 and 1,
       and the walk of row 100 would mark the row-7 faults covered.
     - serious
     - A fault on a line already past its limit is dropped and not counted on its other line, so a repairable region
       stores at most 72 faults. An insertion that finds all 1,024 indices used aborts the region (cause 3).
     - ``dr2``
   * - DR3
     - Five words fail on all 32 I/O bits at (10,10) to (50,50). Counted by bit, five rows pass the limit and the region is
       reported unrepairable, although four rows and one column repair it.
     - serious
     - Cells are counted, not bits. The intake merges a beat with the row and column of the previous beat, a repeat that
       hits one deferred entry on both fields is dropped, and a later repeat of a stored cell is counted again.
     - ``dr3``
   * - DR4
     - 64 diagonal faults, then 32 arrivals that each promote two. A short queue would drop the intake rate to one fault
       every three cycles.
     - moderate
     - First an abort on more than R + C lonely faults, with an eight-place queue. Since DR16 and DR17 every promoted
       fault keeps its buffer entry as its place in the queue, and ``flt_ready`` never falls for queue room.
     - ``dr16_full``, and the workload's ``fault_interval_cycles``
   * - DR5
     - Spare counts written twice leave a toggle request at its idle level, and a reset of the core alone is never
       followed by a new edge, so later regions run on the reset values.
     - serious
     - A four-phase request and acknowledge that returns to idle after a reset of either side, and a full resend after an
       APB reset and when the core leaves reset.
     - ``core_reset`` and ``apb_reset``, each after an even and an odd number of CONFIG writes
   * - DR6
     - With the crossings behind a unit clock gate that is off between regions, a configuration written while idle waits
       at an unclocked synchronizer, and a status read stalls.
     - moderate
     - Synchronizers and handshake flops on ungated clocks. The APB register bank is gated by ``apb_psel``.
     - ``dr6``
   * - DR7
     - The banks finish their sweep in 512 cycles. Raising ``flt_ready`` then breaks the cycle match with the model after
       every core reset and epoch wrap.
     - moderate
     - ``flt_ready`` stays low for exactly 1,024 cycles.
     - ``epoch_wrap`` (300 regions, one wrap) and ``core_reset`` (a reset during the sweep), with the ``flt_ready`` timing checked in every run
   * - DR8
     - With 20 um channels round each macro, a 2,200 by 1,470 um core leaves 0.593 mm2 for 0.40 mm2 of cells (67%), and
       the mid channel shrinks to 64 um.
     - serious
     - The halos count as blocked. The outline grows to about 2,300 by 1,530 um, with a 120 um mid channel.
     - Floorplan check on the final database of run route_third: starting utilization 46.0% (0.309 mm2 of cells
       entering placement), die 2244.80 by 1496.54 um, spine 417.44 um between macros, mid channel 75.90 um; every
       floorplan, scan and routing-layer target passes. At this outline the spine's tracks are short (global routing
       at realistic reserves overflows 16,314 routing cells), and the route stays open
   * - DR9
     - Read data reaches the pin about 6.83 ns into the cycle. Buffer, bank select, bypass, epoch check, lonely AND,
       fan-out to 64 deferral entries and a D mux need 6.29 ns, 1.42 ns more than is left.
     - serious
     - The lonely decision is registered as one flag beside both entries built as if inserted. The deferral write moves
       to cycle 3, and the lookup compares with the fault held there.
     - Routed timing of the sign-off run of route_third: the worst setup path at ss (-5.317 ns) lies in the search
       engine, and at ff the worst setup path is a read path, ``u_col_table.u_bank1`` ``dout1[30]`` to
       ``u_table_update.s3_col_count[0]``, with +3.545 ns. The read paths' own slack at ss was not reported in that
       run; in run route_second the worst missed by 0.581 ns
   * - DR10
     - Turned 90 degrees, the SRAM's met4 supply bars run parallel to met5, so no strap of a regular grid crosses them and
       all 16 supply pins stay open.
     - moderate
     - A macro grid lays a met5 strap on each bar, across each macro row.
     - Grid and IR checks of the sign-off run of route_third: grid PASS (every supply pin on the grid), IR drop
       12.0 mV, 0.67% of the supply (limit 3%)
   * - DR11
     - With the SRAM clocks 1 ns ahead of the table registers, the register samples read data just as the macro's model
       stops holding it (1 ns after its next rising edge). Timing analysis sees only the falling-edge arc and reports a
       safe margin.
     - serious
     - No clock lead. The SRAM clock pins are balanced with the registers that capture their read data, and the read
       budget is computed without a lead.
     - The clock report, which measures each SRAM clock pin against its capturing registers. On the clock-tree database
       of run route_first_g8 the worst lead was 0.027 ns at ss and 0.079 ns at ff. On the final database of run
       route_third with extracted parasitics it was 0.370 ns at ss (``u_row_table.u_bank0`` ``clk1``), over the
       limit, and 0.103 ns at ff. On the final database of run route_seventeenth it is -0.061 ns at ss and 0.008 ns
       at ff, within the limit. On that of run route_twentyfourth it is 0.427 ns at ss, over the limit and listed as
       open, and 0.186 ns at ff
   * - DR12
     - Turned as first planned, the entry and link stores face their read ports onto a 40 um channel of halos or the 20
       um strip at the core edge. Neither has a cell site, so most of their 128 read pins are beyond reach of a buffer.
     - serious
     - The channels between outer and inner macro columns are 55 um, with a 15 um strip of powered rows between the
       halos, and the outer read ports face them. The width comes from the spine.
     - Floorplan check (read pin sides) and the capacitance check of the sign-off run
   * - DR13
     - A region aborts as soon as it has more than R + C lonely faults, lowest free entry first, so at most eight of the
       64 deferral entries are ever written. Entries 8 to 63, with their row and column compares, never hold a fault.
     - minor
     - None at first. The 64 entries are a requirement, and the abort kept the insertion queue short (DR4). The fix of
       DR16 later removed the abort, so every entry can hold a fault.
     - Mutant run at MATRIX_SIZE 27, survivors 3, 17, 22, 95 and 96 of that draw. The same faults in the new buffer
       are caught by the DR16 runs (mutant runs' record)
   * - DR14
     - Global placement fills the strips beside the outer columns and the mid channel with logic that is wired to the
       spine. Those nets can only cross an inner column through the mid channel, which they fill, so global routing
       sends the rest over the macros, where met1 to met4 have no capacity (25,974 overflowed routing cells at
       MATRIX_SIZE 27).
     - serious
     - Soft blockages keep logic out of both channels between the columns and out of the mid channel beside them. The
       buffers of the outer read ports and the port buffers are still legalized there.
     - Global routing of the placed design in run place_fourth (1,749 overflowed routing cells with the blockages)
   * - DR15
     - At the 3.36 mm2 die of the first plan the spine was 64% full at the start and 80% after repair. Global routing at
       the router's reserves overflowed 16,314 routing cells, the route left 15,763 markers, and the tools' own measure
       read 78%, because the plan counted standard cells over the core less the macros and halos.
     - serious
     - Starting utilization is the area of every instance entering placement, the SRAMs included, over the core, as
       ``initialize_floorplan -utilization`` measures it. The die becomes 2,927.03 x 1,951.35 um (5.712 mm2) at the
       second freeze and 2,924.70 x 1,949.80 um (5.703 mm2) after the issue head's restructure, under the 5.72 mm2
       goal.
     - Floorplan check (starting utilization 45.82% and die area in run route_sixth, 45.99% in run route_tenth);
       placement and global-route trials in
       runs/floorplan_trials.rst (no overflow at the router's reserves with a 200 um spine); runs route_sixteenth and
       route_seventeenth route the outline and reach sign-off (runs/route_fifteenth.rst, runs/route_seventeenth.rst)
   * - DR16
     - A region aborts on its ninth lonely fault (R = C = 4), lowest free entry first, so no entry above 7 is ever
       written, about 56 of the 64 entries serve nothing, and their mutants survive.
     - serious
     - The buffer holds every lonely fault up to its 64 entries, and a lonely fault that finds no free entry aborts the
       region (cause 6). The analysis compares the faults left deferred with the spares left after must-repair (cause 2,
       DR21). The eight-place queue and its ``flt_ready`` term are gone (DR17).
     - ``dr16_full`` (64 diagonal lonely faults and 32 arrivals that each promote two, accepted every 2.000 cycles, 96
       faults stored), ``dr16_overflow`` (a 65th lonely fault, two freed entries refilled), ``dr21``, and the mutant
       run at c120210 (27 of 30 and 16 of 20 caught, mutant runs' record). The issue head's restructure for timing
       (commit 0772a9d) added the region "lower entry promoted by its column", in which a column candidate is pushed
       in a free lookup slot while a higher entry waits
   * - DR17
     - R = C = 4. A = (1,1) is deferred, and after a pause B = (1,5) with last promotes it at its commit in cycle 13. With
       pending entries served as the queue until their commit, A takes the free lookup slots 14, 15 and 16, and three
       indices hold it. With R = 1, C = 2 and row 7 must-repair, the second copy makes row 1 must-repair, and a
       repairable region aborts with cause 1.
     - serious
     - Entries are free, deferred, pending or issued. A free lookup slot takes the lowest pending entry through a
       registered issue head and marks it issued, and its own commit frees it. A fault promoted at the commit of cycle
       *t* can take the slot of cycle *t* + 1.
     - ``dr17``: both sequences repaired, with 2 and 5 faults stored and beat 0 at 80 and 95 cycles after the last beat
   * - DR18
     - The core was sized from a cell area that included about 0.011 mm2 of taps. At the larger core the taps grow to
       about 0.049 mm2, so a figure that counts them reads 46.7%, and a cell count with taps rises by about 30,000.
     - moderate
     - Starting utilization counts the netlist entering placement without taps, end caps or fill. The sign-off figure,
       with taps and repair cells, is reported beside it.
     - Floorplan check: 46.00% starting and 48.03% with taps and repair cells on the placed trial s200_d35
   * - DR19
     - The count and epoch bits sit 153 to 290 um from each table bank's port-1 end. With the banks 1,000 um apart the
       decide register would be about 960 um from one bank, which costs the half-cycle read path 0.1 to 0.3 ns.
     - moderate
     - The spine is only as wide as its routing needs (199.40 um between the banks) and the rest of the width goes to
       strips. The read path is recomputed at placement, and one verdict per table beside its banks stays the fallback.
     - Read-path slack after placement in every trial of runs/floorplan_trials.rst (+0.01 ns at ss with the 200 um
       spine), so the fallback is not used
   * - DR20
     - Every macro has read data on one long edge and write data and mask on the other. The tables' write pins face the
       channel to the outer column and the outer stores' write pins face a 20 um gap at the core edge, so commit writes
       run 1.6 to 2.4 mm partly with no rows for repeaters or antenna diodes (worst antenna ratio 2,962 against 400 on
       the entry store's ``wmask0[3]`` in run route_third).
     - moderate
     - A powered strip of rows beside every macro long edge, the outer columns' core-edge sides included (155.12 um
       outside the spine, 20 um inside it), held for pin cells by soft blockages. Antenna diodes go in at global route.
     - Floorplan check (rows and a soft blockage in each of the 12 strips, no other logic in them); the antenna, slew
       and capacitance checks of sign-off run route_seventeenth, where no write data or mask net breaks the antenna
       rule and 2 nets into SRAM inputs do, the read address ``addr1[1]`` of a link store bank and the write enable
       ``web0`` of a row table bank (listed as open)
   * - DR21
     - With the abort on lonely faults moved to the analysis, a region with more lonely faults than spares runs the
       walk, the matrix load and the first search node before it is reported, and keeps ``flt_ready`` low for up to
       about 1,200 cycles.
     - minor
     - The faults left deferred are compared with the spares left in the last walk cycle, or in the check cycle when no
       line is must-repair, and a region over the bound goes to the result (cause 2). The search keeps the same bound.
     - ``dr21``: nine lonely faults with two promoted give cause 2 with beat 0 eleven cycles after the last beat and no
       search node, and a must-repair row with eight lonely faults gives cause 2 after the walk, at 24 cycles
   * - DR22
     - The placement stage moved every register fed by an input port to its pin. The intake register then drove the
       deferral search and the four table banks' read addresses in cycle 1 from the west edge, about 1.4 mm from the
       spine: the worst path of route_eighteenth (``u_intake.ir_valid_reg`` to ``u_table_update.s2_repeat_reg``) carried
       13.2 ns of data at ss, while the ``flt_*`` input path had about 7 ns for nothing but a wire.
     - serious
     - Global placement is timing-driven and leaves the port registers in the logic beside the paths that they feed. The
       global-route stage repairs the intake inputs against 1 ns more input delay, and its gate asks for 1 ns of slack
       at ss on the ``flt_*`` and ``rep_*`` port paths. No register was duplicated: the intake register's paths kept
       +0.07 ns or more through the global route, and what they lose at sign-off is the clock's (DR23).
     - Sign-off run of route_nineteenth: the intake port paths keep 1.323 ns at the global-route gate, and the worst
       path (``ir_valid_reg`` to ``s2_repeat_reg``) reads -0.556 ns at ss against -2.511 ns, its loss now the clock's
       (listed as open)
   * - DR23
     - Every unit gate sat by the ``clk_core`` pin, so each gated tree crossed the die, and port groups got delay cells to
       meet the median. On the worst path of route_eighteenth the launch was clocked at 4.624 ns behind a port trunk and
       the capture at 3.527 ns, which cost 1.10 ns.
     - serious
     - One ungated trunk from the south pin to a root at the crossing of the spine and the mid channel, the unit gates at
       the root, and every ``clk_core`` sink built to one target, the latest sink. The port trunks and every delay step
       aimed at a median are gone.
     - Clock report of route_nineteenth at ss: latency spread over all 5,053 ``clk_core`` sinks 0.888 ns against
       1.606 ns, skew lost on the worst path 0.73 ns against 1.10 ns, port skew 0.297 and 0.081 ns, clock pin slew
       134.37 ps, hold +0.050 ns; the SRAM clock lead reads 0.489 ns at ss (listed as open)
   * - DR24
     - Global placement ran without timing, and placement repair aimed at 0.0 ns of margin with ideal clocks. Placement
       read -0.003 ns and the design lost about 2.5 ns after the tree and the route.
     - serious
     - Timing-driven global placement, placement repair with a 0.5 ns margin, and setup repair at global route with a
       0.3 ns margin.
     - ``make slack-stages`` on route_nineteenth: the worst endpoint reads +0.715 ns at placement, +0.068 ns after the
       tree, +0.070 ns at the global-route gate and -0.554 ns at sign-off (runs/route_nineteenth.rst)
   * - DR25
     - Twelve strips of 155 by 683 um (about 1.27 mm2) held only pin cells, so all the logic sat in the 531 um mid channel
       and the 200 um spine. The 13 overflowed routing cells and the stuck ECO reroutes of route_eighteenth lay in the
       west half of the mid channel.
     - serious
     - The strips are 30 um wide beside each macro long edge outside the spine and 20 um inside it, and the rest of each
       channel between two columns is open to logic. Logic that legalization spills into a strip is moved back out.
     - Global route of route_nineteenth: no overflowed cell in any pass of the stage, against 13 at the end of
       route_eighteenth's; placed picture and congestion map in doc/images
   * - DR26
     - The global-route stage ended at -1.958 ns with 13 overflowed routing cells, and the detailed route started from it.
     - serious
     - A gate in a session of its own after the stage: no overflow at the router's reserves, setup at ss at least 0.2 ns
       on global-route parasitics, 1 ns on the port paths, no slew, capacitance or fanout miss against the sign-off
       limits and a pin cell in front of every SRAM input. A miss is written to the gate's report and the own check
       ``make groute-gate`` of a full run fails on it; with ``GROUTE_GATE=enforce`` the stage fails instead and its
       database is set aside. A gate that ends without a verdict fails the stage.
     - The gate failed on trials p1 (-0.519 ns, 241 slew pins), p2 (-0.122 ns, 51) and p3 (4 slew pins), on
       route_nineteenth's database (+0.070 ns under the 0.2 ns margin), which went on past it, and on
       route_twentyfourth's (4 overflowed cells, -0.819 ns, 26 slew and 4 capacitance misses; listed in
       signoff/pending)
   * - DR27
     - Slew, capacitance, setup and antenna repair were switched off in the timing ECO, because the reroute of changed nets
       stuck at hundreds of router violations, and the cause was not found.
     - serious
     - The ECO no longer destroys the changed nets' wires before its incremental global route ends, which had
       counted them as blockage and guided the nets round their own old wires (a net of 269 um took 3,126 um). With
       ``ECO_CROSSING_REROUTE=1`` the nets that cross the changes are routed again too. The flow's rounds still
       repair hold only.
     - ECO of route_eighteenth's routed database with slew, capacitance and setup repair: 4,482 router violations with
       the changed nets alone, 42 with the crossing nets routed again (listed as open; route_nineteenth's rounds
       inserted 5 hold buffers and left only the 4 markers that the pin stage mends)
   * - DR28
     - ``web0`` of a row table bank and ``addr1[1]`` of a link store bank stayed over the antenna ratio, because diode
       repair cannot add a second diode to a net that has one (GRT-0243).
     - moderate
     - Every SRAM input but the clocks gets a buffer in the strip in front of its pin at placement. The short net from the
       buffer to the pin is kept from timing repair, the global-route stage puts back any buffer that repair took out,
       and its gate counts the bare inputs.
     - Sign-off antenna check of route_nineteenth: no net into an SRAM input breaks the rule, one net into a pin
       cell does (listed as open); the gate counts 0 bare SRAM inputs
   * - DR29
     - Synthesis-inserted fine gates could lack the test enable on ``scan_en``, which would corrupt every chain through an
       enabled register in shift.
     - checked, no change
     - None. The scan shift simulation of route_eighteenth shifted all eight chains (976 bits each) through the final
       netlist without a miss.
     - Scan shift simulation of route_nineteenth: all eight chains shift 976 bits through the final netlist without
       a miss
   * - DR30
     - Each turned SRAM has one short edge on the core boundary, which carries one port's clock, select, write enable and
       upper address bits (``web0`` about 50 um from the corner, ``addr0[8]`` about 184 um). Only about 21 um of halo
       lay there and no rows, so the nearest pin cell was 70 to 205 um away.
     - serious
     - An edge strip of five rows (13.6 um) beyond the halo of every macro short edge on the core boundary, taken from
       the mid channel's height (504 um now), under a soft blockage for pin cells.
     - Floorplan check (eight edge strips with rows under a soft blockage); sign-off antenna and slew checks of
       route_nineteenth, where no SRAM input pin misses either
   * - DR31
     - The macro Liberty gives ``addr0``, ``addr1`` and ``wmask0`` a 0.04 ns slew limit (176 pins), which no cell meets, so
       a pre-route gate on the Liberty limits could never pass.
     - moderate
     - The gate counts misses against the sign-off limits with the same exception: the flow's run-time copy of the view
       drops the 0.04 ns limit, and the SDC holds those pins to the standard cells' 1.5 ns.
     - The gate of route_nineteenth counts 0 slew misses on global-route parasitics; sign-off lists the 176 macro
       pins as held to the SDC's limits
   * - DR32
     - With the root at the crossing, the outer stores' clock pins are still about 3.3 mm from the pin, so no tree
       reaches an insertion of 2.5 ns.
     - moderate
     - The tree is judged by the latency spread over all ``clk_core`` sinks, the SRAM clock lead and the skew lost on the
       worst setup paths, which the clock report gives, and not by insertion.
     - Clock report of route_nineteenth: insertion 4.475 to 5.363 ns over the ``clk_core`` sinks at ss, judged by
       its 0.888 ns spread, the SRAM clock lead and the skew lost on the 100 worst paths
