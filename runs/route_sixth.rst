Sixth run: the corrected outline to global route
================================================

Run route_sixth is the first run of the second RTL freeze (commit 833859b) at the corrected outline. It started from a
clean checkout of commit 833859b, with the clock-tree script of commit acb8e0d pulled before the clock tree ran, and
built ``build/flow/5_1_groute.odb`` with ``FLOW_THREADS=3``. It stopped there by plan: the detailed route starts only
from a global route with no overflow and setup nearly met, and this one had neither.

Floorplan and placement
-----------------------

::

    floorplan: 33725 cells entering placement, 315737 um2
    floorplan: core needed (315737 + 2276308) / 0.46 = 5634879 um2
    floorplan: die 2927.03 x 1951.35 um (3:2), 5711660 um2, core 2916.86 x 1939.36 um, 5656842 um2
    floorplan: starting utilization 45.82%
    floorplan: spine 199.40 um between macros, 155.12 um strips outside it, 20.00 um inside
    floorplan: mid channel 531.30 um

The die is 0.15% under the 5.72 mm2 goal. Starting utilization reads 45.82% rather than 46.00%, because the macro rows
keep their top edges on the 6.9 um routing grid and the core grows to the next step. The floorplan check passed on the
placed database (the CI run of commit f957a64 on the same netlist and flow): 12 strips with rows under soft blockages,
no logic in the eight strips outside the spine, 5,147 scan flops on eight chains.

Placement met the read path and missed setup by 0.657 ns with ideal clocks, on the issue-head select
(``u_table_update.s3_row_candidate_index[0]`` to ``u_defer_buffer.head_select[59]``).

Clock tree
----------

The tree copied three spread fine gates of port registers. After balancing, the core's port registers lay between 5.399
and 5.967 ns at ss against a median register of 5.629 ns, and the APB's between 2.062 and 2.323 ns. After the tree's
repair, setup missed by 1.947 ns (TNS -64.4 ns) and hold was met (+0.049 ns, 390 hold buffers). The worst paths were the
intake's clock-gate enable from ``flt_valid`` and the search engine's ``col_change`` loop (-1.084 ns).

Global route
------------

================================= ================== ===================================
Pass                              Overflow           Setup at ss, hold at ff (ns)
================================= ================== ===================================
First route                       0                  -6.946 and -0.656, before repair
After slew and capacitance repair 7                  .
After setup and hold repair       17                 -4.732 and -0.124
================================= ================== ===================================

The overflow is counted at the router's reserves (50%, 35%, 10%, 10%). Setup repair on the global routes ran 33 minutes
and ended at -3.565 ns before its incremental route, and the route then read -4.732 ns. The worst paths::

    u_search_engine.col_covered[7]_reg -> u_search_engine.col_change[6]_reg      -4.732
    u_intake.ir_valid_reg -> u_table_update.s2_row_candidate_index[1]_reg       -4.705
    u_defer_buffer.entry_valid[51]_reg -> u_defer_buffer.head_select[51]_reg    -4.626

The 17 overflowed routing cells are scattered over the west half of the mid channel, where the deferral buffer's 64
comparators sit (doc/images/congestion_route_sixth.png). The antenna repair on the global routes then inserted 297 and
233 diodes in two rounds and left no overflow in its own reroute.

The intake path shows the two causes. Its launch register is clocked at 6.633 ns and its capture register at 4.759 ns,
so 1.874 ns of the cycle goes to skew: the port registers were balanced to the median register, while the table
update's unit gate runs its registers about 0.9 ns earlier than that median. The data path then runs from the intake
register by the west pins, about 600 um, to the 64 deferral comparators and on to the table update in the spine, and one
of its gates (``_34792_``, nand4_4) drives 0.463 pF with a 4.0 ns slew that repair left.

Runs route_seventh and route_eighth
-----------------------------------

Two changes were tried on the same netlist, each through the global route:

* Run route_seventh (clean checkout of commit 350975b, ``FLOW_THREADS=4``) fixes the port registers at their pins before
  global placement. Placement then missed by 1.033 ns with ideal clocks (``u_intake.ir_valid_reg`` to
  ``u_defer_buffer.head_select``), against 0.657 ns in run route_sixth, and after the tree's repair by 2.685 ns. The
  tree's subtree balance added one clkdlybuf4s25_1 to each subtree that was 0.3 ns early, and each such cell added about
  1.5 ns at ss, so the deferral buffer's registers ended 1.45 ns after the table update's (5.891 against 4.440 ns).
* Run route_eighth took the placement of run route_seventh (its stages through placement copied, with the inputs of
  commit 7438c42 unchanged up to there) and rebuilt the clock tree and global route with commit 7438c42, which balances
  the subtrees with clkbuf_2 steps over four rounds. The subtree medians then lie between 4.647 and 4.968 ns, the core
  port registers between 4.657 and 5.192 ns (median 4.951 ns), and setup after the tree's repair missed by 2.031 ns,
  all of it on the intake's clock-gate enable from ``flt_valid``.

====================== ============= ================ ================== ========================================
Run                    Placement WNS After the tree  Overflow after     Timing reported by the stage (setup, hold)
                       (ns)          (ns)            repair
====================== ============= ================ ================== ========================================
route_sixth            -0.657        -1.947           17                 -4.732, -0.124
route_seventh          -1.033        -2.685           36                 -7.603, -0.805
route_eighth           -1.033        -2.031           33                 -4.840, -0.194
====================== ============= ================ ================== ========================================

The stage's own timing report is not a fair reading. It uses the state of the last incremental route, and on run
route_seventh its worst path runs through a nand2_2 that drives 0.811 pF with a 6.7 ns slew. Each database was also
routed again from scratch in a session of its own, with the same reserves and five rounds of overflow repair, and read
at the same corners, before and after a further repair of slew and capacitance:

============= ======================= ===============================
Run           Fresh route (setup,      After slew and capacitance
              hold, ns)                repair (setup, TNS, ns)
============= ======================= ===============================
route_sixth   -2.299, -0.015          -2.160, -291.3
route_seventh -2.560, -0.088          -2.560, -362.6
route_eighth  -2.918, -0.055          -2.662, -532.7
============= ======================= ===============================

Cause and next step
-------------------

Setup at the global route is still short by 2.3 to 2.9 ns on a fresh route. Balancing the subtrees (route_eighth)
did not recover what the earlier fixing of the port registers cost (route_seventh), so the placement of route_sixth
stays the better one. The worst paths after the tree and in the stages' reports are three: the intake's clock-gate enable
from ``flt_valid``, the deferral lookup and issue-head select from the intake registers, and the search engine's
``col_change`` loop. These changes follow from the runs above and have not been run yet:

* The global-route stage should end with a fresh route of the repaired design, so that its timing report and the guides
  that the detailed router follows come from one clean route, not from the last incremental one.
* The intake's fine clock gate takes its enable from ``flt_valid`` through the acceptance logic and has 5 ns of input
  delay, the gate's early clock and its setup time against it. Copied to the port registers by the west pins, it sits
  far from that logic.
* The port registers fixed at their pins drew the intake and the deferral buffer toward the west edge only by wire
  length, and the lookup grew longer (route_seventh), so commit 08bc0a2 moves them to their pins after placement
  again, as in route_sixth. Keeping the deferral buffer in a region beside the intake is still untried.

Detailed routing, the timing ECO, the views and the sign-off run were not reached at this outline. DRC, LVS, antennas,
IR drop, idle power and the SRAM clock lead have no figure at this outline yet.
