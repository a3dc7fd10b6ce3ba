Runs
====

Each row is one run of the flow on the full design at MATRIX_SIZE 32. Setup slack is at ss_100C_1v60 in the functional
mode, hold slack at ff_n40C_1v95. Area is the standard-cell area at the last stage reached, taps excluded. A dot means
that the stage was not reached.

=================== ======= =============== ========= ========== ========= ========== ===== ============
Run                 Commit  Stage reached   WNS (ns)  TNS (ns)   Hold (ns) Overflow   DRC   Area (mm2)
=================== ======= =============== ========= ========== ========= ========== ===== ============
place_first         f6f89eb placement       -6.658    -3,062     .         .          .     0.496
clock_tree_first    f20d4a4 global route    -6.228    -2,218     +0.042    165,135    .     0.536
place_second        173b9f5 placement       -2.930    -91        .         .          .     0.494
place_third         9eeb856 placement       -0.306    -1.1       .         .          .     0.499
=================== ======= =============== ========= ========== ========= ========== ===== ============

Records:

* place_first.rst: the first placement, the repair buffer chains and the search engine's ripple.
* clock_tree_first.rst: the first clock tree and the global route that overflowed.
* place_second.rst: placement with the restructured search engine.
* place_third.rst: placement with ABC mapping to a 3.5 ns target.
* mutants.rst: the mutant runs and their survivors.
