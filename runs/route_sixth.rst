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

Cause and next step
-------------------

Three changes follow, and none of them has run through a global route yet:

* Commit 350975b fixes the port registers at their pins before global placement, so that the placer draws the intake
  and the deferral buffer toward them. Its placement (run route_seventh) missed by 1.033 ns with ideal clocks on
  ``u_intake.ir_valid_reg`` to ``u_defer_buffer.head_select``, against 0.657 ns here.
* The subtree balance of the clock tree has to bring the unit gates' registers to the same latency as the port
  registers, or the port registers have to be balanced to the subtrees that they talk to, not to the median.
* Slew repair has to run again after setup repair at the global route.

Detailed routing, the timing ECO, the views and the sign-off run were not reached. DRC, LVS, antennas, IR drop, idle
power and the SRAM clock lead have no figure at this outline yet.
