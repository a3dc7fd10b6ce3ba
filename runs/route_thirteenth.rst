Thirteenth and fourteenth runs: the macro pin violations, repair on the fresh routes and the withdrawn RTL
==========================================================================================================

Run route_twelfth left 746 router violations after 64 rounds, all on met4, and its record could not place them. This
record locates them at the turned SRAMs' pins and gives the fix, records the change to the global-route repair that took
setup on route_twelfth's global routes from -1.451 to -1.053 ns, and gives runs route_thirteenth and route_fourteenth.
Neither reached the detailed route, so no run at this outline has a final database or a sign-off run yet.

Met4 violations at the macro pins
---------------------------------

Trial q routed route_twelfth's clock-tree database (commit d072a50) with one global route and no repair, then ran the
detailed route for nine rounds at 7 threads with ``-output_drc``. The router's count fell as in route_twelfth and stood
at 808 after round 8::

    [INFO DRT-0199]   Number of violations = 808.
    Viol/Layer        met1   met2   met3   met4
    Metal Spacing       20      2     29    401
    NS Metal             0      0      0    270
    Short               34      6      4     42

Every met4 marker lies on a macro long edge, at x 180, 596, 947, 1,363, 1,563, 1,979, 2,329 and 2,745 um, and along
the whole height of each macro. The macros' signal pins are met4 rectangles 0.38 um tall and 1.06 um deep on those
edges, 0.68 um apart at the closest, and the macro's obstruction on met3 and met4 begins 0.62 um inside the edge.
Because the macros are turned, met4, the vertical layer, meets each pin side-on. Where the router reaches a pin along
its centre line with a horizontal met4 stub from outside, the connection is clean. For most pins it instead drops a via3
at an access point inside the pin, or runs a vertical met4 stub along the macro edge into the pin. The first leaves the
via's met3 pad 0.2 to 0.39 um from the macro's met3 obstruction, where wide-metal spacing needs 0.4 um. The second
overlaps the pin by 0.15 to 0.22 um only (NS Metal), or comes within 0.32 um of the met4 obstruction. The wire of
``din0[22]`` on the column table's bank 0 is typical::

    - net3389 ( u_col_table.u_bank0.u_macro din0[22] ) ( wire3397 X ) + USE SIGNAL
      NEW met3 ( 931500 270980 ) ( 947140 * )
      NEW met4 ( 947140 270980 ) ( * 272000 0 )
      NEW met3 ( 947140 270980 ) M3M4_PR ;

The pin spans y 271.84 to 272.22 um from the macro edge at x 947.14 um, so the stub ends inside it with an overlap of
0.15 by 0.16 um. The router keeps these connections round after round, so its count stops falling.

A test case with one macro (MXR90) and a register on each of its signal pins reproduced the effect: 85 to 135 markers
after five rounds, for every offset of the macro to the met3 and met4 tracks that was tried (pin centres on met3 tracks,
and the edge 0.07, 0.15, 0.23 and 0.46 um from a met4 track). Routing blockages on met4 and met3 over the macro's
edge band made it worse (189 and 396), ``-via_in_pin_bottom_layer`` and ``-via_in_pin_top_layer`` changed nothing, and
pre-routed escape stubs made the router leave those nets unrouted. The test case is not in the repository.

Two causes showed in the router's source (``initMazeCost_terms``, in the detailed router's initialization) and in the
test case. While the router routes a net, it drops the spacing cost, the macro's obstruction included, within about
0.45 um of that net's own pins, so it sees nothing wrong with a via3 or a met4 stub close beside the obstruction there.
And it drops a via3 at an access point on the pin whenever that is cheapest, which a routing blockage does not prevent.
Commit be3d2c0 answers both:

* Each macro stands 0.12 um west of a site boundary, which puts a met4 track or half track 0.12 um inside both of its
  long edges. A via3 there keeps its met3 enclosure 0.31 um from the macro's met3 obstruction (0.62 - 0.12 - 0.19 um),
  which is legal, though by 0.01 um only. The macro rows also move up by 0.31 and 0.39 um, so that every pin centre lies
  on a met3 track (all 107 met4 pin centres lie 0.19 um above a 0.68 um step from the macro's lower edge, in every turned
  orientation).
* Before global routing, met4 is blocked across each long edge, from 0.6 um outside to 0.62 um inside, except within
  0.5 um of each pin's centre line. The router can then only enter a pin straight or with a via on it.

=========== ================= ============ =============== ==================== ======================================
Orientation Before            Moved only   Blockages only  Moved and blockages  Wire length before and after (um)
=========== ================= ============ =============== ==================== ======================================
MXR90       93                8            38              0                    28,007 and 27,777
R90         112               43           85              0                    32,691 and 32,695
R270        107               .            .               0                    28,909 and 28,938
MYR90       128               .            .               0                    33,610 and 33,598
=========== ================= ============ =============== ==================== ======================================

The counts are the router's own after five rounds on the one-macro test case with met1 rails, at x 100.67 um before the
move and 100.62 um after, at 2 threads. ``check_drc`` with the blockages removed again found no marker in the four
finished layouts, and 112 in the R90 layout before the change. The equal wire lengths show that every net was routed.
The blockages stay in the database, so later routes (antenna repair, the timing ECO) keep them.

Repair on the fresh routes
--------------------------

Trial t1 ran the global-route stage of commit 087b078 on route_twelfth's clock-tree database (commit d072a50), at 8
threads. Two changes against route_twelfth: slew repair also splits wires longer than 600 um, and setup and hold are
repaired again, with rebuffering allowed, after the fresh route, followed by one more incremental route. The two were
judged together, so their shares are not known apart. The router warns that 600 um is below the length at which it
would place repeaters by its own model (``RSZ-0065 max wire length less than 2912u increases wire delays``), and slack
after the fresh route's slew repair was indeed worse than route_twelfth's, while the total was better.

=================================== ============================== ==============================
Global-route stage (ns, ss)         route_twelfth (d072a50)        t1 (087b078 stage script)
=================================== ============================== ==============================
Before repair                       -2.758, TNS -543.0             -2.758, TNS -543.0
After the fresh route               -2.541                         -2.202, TNS -186.6
After the fresh route's slew repair -1.451, TNS -156.5             -2.005, TNS -82.4
After the new setup repair          .                              -1.053, TNS -2.9
Overflowed cells at the end         6                              0 (3 before antenna repair)
=================================== ============================== ==============================

The worst paths left in t1 are the intake's ``ir_valid`` into ``s2_repeat`` and ``s2_defer_hit`` (-1.053 and -1.003 ns),
then ``col_open[19]`` to ``col_open[11]`` (-0.210 ns). Antenna repair on the global routes inserted 2,309, 726, 211,
158 and 161 diodes in its five rounds, with 284 jumpers in the first, and had not converged.

Run route_thirteenth
--------------------

``make signoff SIGNOFF_ARGS=--record FINAL_SOURCE=5_route`` from a clean checkout of commit be3d2c0, with
``FLOW_THREADS=8`` and ``ANTENNA_ROUNDS=0``. That commit carried the scan select and staged column of commit 7c5a3a2
(runs/place_fifth.rst). Setup after the tree's repair read -0.419 ns (TNS -8.5 ns, the column table's read path into
``s3_col_head``) and hold +0.029 ns, with 156 hold buffers. The first global route overflowed 4,876 routing cells, so
the run was stopped during the repair that follows. The global-route trials in runs/place_fifth.rst traced the overflow
to that netlist, not to the macro moves or the pin channels (4,990 overflowed cells without the channels, 5,087 with
them, on the same database), and commit 1a8f2ac withdrew it.

Run route_fourteenth
--------------------

``make build/flow/5_route.odb`` from a clean checkout of commit 1a8f2ac, with ``FLOW_THREADS=8`` and
``ANTENNA_ROUNDS=0``, to judge the pin fix on the full design. It stops at the detailed route: no timing ECO, final
database, GDS, views or sign-off run was made in it.

=================================== ============================== ==========================================
Stage                               Setup at ss, hold at ff (ns)   Notes
=================================== ============================== ==========================================
Placement (ideal clocks)            -0.038                         HPWL 3.07 m after detailed placement
Clock tree, after repair            -0.184 and +0.043              156 hold buffers; ``s3_col`` into
                                                                   ``head_col``
Global route, before repair         -2.420 and -0.253              840 met4 obstructions; no overflow on the
                                                                   first route
After the first repair              .                              11, then 14 overflowed cells
Fresh route                         -2.696 and +0.051              14 overflowed cells
After its slew repair               -6.780 and +0.051              14 overflowed cells
After its setup repair              -5.683 and +0.051              26 overflowed cells; TNS -35.1 ns
=================================== ============================== ==========================================

The worst path after the last repair runs from ``u_table_update.s3_row_candidate_index[0]`` to
``u_defer_buffer.head_col[6]``, through a nor4_4 that drives 0.373 pF::

     1    0.373    7.523    5.944   15.894 ^ _37964_/Y (sky130_fd_sc_hd__nor4_4)
     1    0.076    0.335    2.011   17.905 ^ wire2955/X (sky130_fd_sc_hd__buf_6)
                                  -5.683   slack (VIOLATED)

The setup repair after the fresh route is followed by no slew repair, so a long wire that it left on a gate stands in
the final timing. The next paths read -1.261 ns (the same start into ``head_row[0]``) and -1.157 ns (``scan_index[0]``
into ``sparse_col_list[7]``). Antenna repair on the global routes inserted 2,186, 733, 206, 200 and 171 diodes in its
five rounds.

The detailed route then stopped at once::

    #macroGenAp            = 2184
    #macroValidPlanarAp    = 2184
    #macroValidViaAp       = 0
    #macroNoAp             = 0
    [ERROR DRT-0352] Input route guides are congested.

Pin access found a valid planar access point for every access point generated on the macro pins and left no macro pin
without one, which agrees with the test case. The router refuses guides that the global router marked as congested, so
the 26 overflowed cells stop the stage, as the flow's own bar for detailed routing requires. The pin fix is therefore
shown on the full design only as far as pin access.

Open after this run
-------------------

* The global-route stage must end with a slew repair after its last setup repair (added at commit 56af318, not yet
  run), and without overflow. The 600 um wire
  limit of commit 087b078 was judged only together with the second setup repair in trial t1, and route_fourteenth's
  slew repair made setup worse (-2.696 to -6.780 ns), so it needs a trial of its own.
* Antenna repair on the global routes leaves about 170 diodes a round after five rounds.
* No detailed route, final database, views or sign-off run exists at this outline with the pin fix.
