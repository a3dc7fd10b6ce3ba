First clock tree and global route
=================================

The second flow run took the RTL of commit f20d4a4 (MATRIX_SIZE 32) through placement, the clock tree with timing repair,
and global routing. Detailed routing was not started, because global routing overflowed.

Changes from the first placement
--------------------------------

* ABC maps with the delay script ``strash; dc2; balance; dch -f; map -D 12500; topo; buffer; upsize; dnsize``, which left
  the slowest path 3.4 ns shorter before placement for the same area. The floorplan removes ABC's 2,349 buffers, whose
  ladders cost 3.7 ns on the lookup nets.
* Timing repair no longer rebuffers, which removed the 40-buffer chains of the first run.
* The unit clock gates are fixed next to their clock port, and an SRAM clock pin that ran ahead of its capturing
  registers gets one to three small clock buffers. No SRAM clock pin now leads.
* Hold repair no longer chases removal checks from ``test_mode``, which is static in every mode.

Figures
-------

Setup is at ss_100C_1v60 and hold at ff_n40C_1v95, in the functional mode.

=========================== ======== ============== ===================== ==========
Stage                       Cells    Cell area mm2  Setup WNS / TNS (ns)  Hold WNS
=========================== ======== ============== ===================== ==========
Synthesis                   37,717   0.308          .                     .
Entering placement          35,444   0.335          .                     .
Placement, ideal clocks     41,235   0.481          -4.637 / -1,474       .
Clock tree and repair       45,067   0.536          -6.228 / -2,218       +0.042
=========================== ======== ============== ===================== ==========

The die is 2264.6 by 1509.8 um, with a starting utilization of 45.4%, because the macro rows snap to the 6.9 um grid.

Global routing reported::

    total overflow 165,135 (met1 62,750, met2 47,326, met3 38,123, met4 16,936), usage 98.9%

Diagnosis
---------

The congestion fills the whole spine and pushes routes over the macros. Three causes add up:

* Design repair resized about 15,800 gates and grew the cell area from 0.348 to 0.484 mm2, so the spine reached 69 to
  77% cell utilization after the tree, and the mid-channel rows 82 to 92%.
* The search engine and the deferral buffer carry 6.4 m of wire between them, nearly all of it in the spine.
* Signals are limited to met1 to met4, and the macros block those layers.

The worst setup paths are the search engine's node path (``col_covered`` to ``col_live`` and ``row_covered``) and the
enables of synthesized clock gates, which lose about 1.6 ns after the tree because each gate is clocked earlier than its
registers. Clock latency at the slow corner is 7 to 8.7 ns.

What was not run
----------------

Detailed routing, antenna repair, fill, the final database, the GDS and the full sign-off run. The next run takes the
search engine's restructured node path and a MATRIX_SIZE set from the cell count, and keeps design repair from inflating
the cell area.
