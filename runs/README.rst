Runs
====

Each row is one run of the flow on the full design, at MATRIX_SIZE 32 up to place_third and at the size that the row
names after it. Setup slack is at ss_100C_1v60 in the functional mode, hold slack at ff_n40C_1v95. Area is the
standard-cell area at the last stage reached, taps excluded. A dot means that the stage was not reached. For a placement
row the overflow comes from a global routing trial of the placed database, without a clock tree. Run place_fourth_d
added the strip keep-outs by hand to the flow of 76f48c4. The flow builds the same placement from commit 454b487 on, and
route_first is that placement. Run route_first_g8 ran the stage scripts of 000bfb0 with the two settings that 08f9889
commits, in a folder of its own. Run route_second is the first to reach the GDS and a full sign-off run: its setup and hold
slack are the sign-off run's, its DRC count that of the kit's deck on its GDS, and its route has two rounds only.

=================== ======= =============== ========= ========== ========= ========== ====== ============
Run                 Commit  Stage reached   WNS (ns)  TNS (ns)   Hold (ns) Overflow   DRC    Area (mm2)
=================== ======= =============== ========= ========== ========= ========== ====== ============
place_first         f6f89eb placement       -6.658    -3,062     .         .          .      0.496
clock_tree_first    f20d4a4 global route    -6.228    -2,218     +0.042    165,135    .      0.536
place_second        173b9f5 placement       -2.930    -91        .         .          .      0.494
place_third         9eeb856 placement       -0.306    -1.1       .         .          .      0.499
place_fourth_a (25) 3d18349 placement       -0.259    -0.59      .         > 20,000   .      0.420
place_fourth_b (25) 76f48c4 placement       -0.012    -0.01      .         15,743     .      0.359
place_fourth_c (27) 76f48c4 placement       -1.023    -8.0       .         25,974     .      0.374
place_fourth_d (27) 76f48c4 placement       -0.006    -0.006     .         1,749      .      0.365
clock_tree_second   7f4d25f global route    -0.039    -0.039     +0.044    25,792     .      0.369
route_first (27)    66e1e2a global route    +0.007    0          +0.026    8,022      .      0.365
route_first_g8 (27) 08f9889 global route    -0.379    -0.586     +0.050    4,395      .      0.364
route_second (27)   a4a4785 sign-off        -8.103    -3,205     -0.459    1          18,383 0.415
route_third (27)    92c3f5c sign-off        -5.317    -504       +0.049    0          40,303 0.404
s300_d35 (27)       c490599 global route    -0.685    .          +0.050    33         .      .
s200_d35 (27)       c490599 global route    -3.458    -612.8     +0.050    0 (9)      .      .
route_fourth (27)   fd77850 global route    -2.070    -34.2      .         .          .      0.311
route_fifth (27)    1fdf212 global route    -2.765    -118.1     +0.050    .          .      0.311
route_sixth         833859b global route    -4.732    -979.4     -0.124    17         .      0.316
route_sixth_d45     833859b global route    -18.214   -21,371    -3.920    6          .      0.316
route_seventh       350975b global route    -7.603    -1,008     -0.805    36         .      0.316
route_eighth        7438c42 global route    -4.840    -1,132     -0.194    33         .      0.316
route_ninth         1b5ab4c global route    -2.803    -361.4     -0.108    18         .      0.457
route_tenth         e2c5748 clock tree      -1.303    -20.1      +0.050    833        .      .
pdn_691_band        0c4c79a clock tree      -0.476    -1.4       +0.044    0          .      .
route_eleventh      56412bc clock tree      -0.140    -0.1       +0.038    162        .      .
route_twelfth       d072a50 detailed route  -1.451    -156.5     +0.044    6          .      .
place_fifth_a       e121027 placement       -0.003    -0.003     .         .          .      0.317
place_fifth_b       7c5a3a2 placement       -0.010    -0.010     .         .          .      0.320
q                   d072a50 detailed route  -2.758    -543.0     -0.037    0          808    .
t1                  087b078 global route    -1.053    -2.9       +0.054    0 (3)      .      .
route_thirteenth    be3d2c0 global route    -0.419    -8.5       +0.029    4,876      .      .
route_fourteenth    1a8f2ac global route    -5.683    -35.1      +0.051    26         .      .
c                   6c1fcd4 global route    -2.167    -17.8      +0.025    27         .      .
d                   6c1fcd4 global route    -1.405    -21.8      -0.003    8          .      .
e                   364c653 detailed route  .         .          .         .          106    .
route_fifteenth     82e89d3 sign-off        -3.730    -136.2     +0.036    8          1      0.451
route_sixteenth     4fc57cc sign-off        -3.236    -84.3      +0.038    8          1      0.453
h                   2771e7d timing ECO      -2.335    -68.1      +0.039    .          24     .
k                   32ce5b0 detailed route  .         .          .         .          9      .
k2                  68cfae8 detailed route  .         .          .         .          9      .
route_seventeenth   68cfae8 sign-off        -2.511    -161.6     +0.020    13         0      0.453
r1                  bf4d517 timing ECO      -6.860    -887.8     +0.017    .          67     .
r2                  bf4d517 timing ECO      -7.014    -890.5     +0.021    .          26     .
r3                  da5daa6 sign-off        -3.545    -333.1     +0.027    13         0      0.458
route_eighteenth    694ac32 sign-off        -2.511    -161.6     +0.020    13         0      0.453
p1                  ab56502 global route    -0.519    -8.5       +0.049    0          .      .
p2                  b4b1d4e global route    -0.122    -0.3       +0.037    0          .      .
p3                  df29234 global route    +0.248    0          +0.037    0          .      .
route_nineteenth    c814308 sign-off        -0.556    -5.8       +0.050    0          0      0.432
n1                  f5ecce8 detailed route  -2.270    -82.9      -0.292    26         95     .
q1                  f5ecce8 placement       -0.589    -15.3      .         .          .      .
q1b                 0c7b2b7 placement       -0.156    -0.156     .         .          .      .
e2                  e36e8b9 timing ECO      -2.270    -66.1      -0.047    .          18     .
e4                  cef547b timing ECO      -1.440    -39.3      -0.023    .          18     .
e4_2                cef547b timing ECO      -1.345    -25.6      +0.017    .          6      .
route_twentieth     e36e8b9 global route    -4.587    -432.1     -0.367    290        .      .
v1                  785bdeb detailed route  -1.324    -28.2      -0.369    10         30     .
v2                  785bdeb detailed route  -2.759    -12.8      -0.230    7          32     .
v3                  785bdeb global route    -4.488    -362.3     -0.939    84         .      .
route_twentyfirst   3b660b3 global route    -3.014    -247.2     -0.666    14         .      .
w1                  3b660b3 global route    -9.221    -1,552     -0.385    3          .      .
route_twentysecond  5e59c37 sign-off        -1.306    -25.3      +0.017    11         0      0.476
n2                  5e59c37 detailed route  -3.956    -295.3     -0.548    13         38     .
route_twentythird   9c0ceda global route    -3.187    -22.5      +0.011    6          .      .
r24b                9c0ceda global route    -2.193    -70.0      +0.049    36         .      .
c60                 051b0be global route    -2.039    -44.3      +0.040    17         .      .
f1                  051b0be global route    -1.358    -3.2       +0.038    4          .      .
nc                  ee960e4 global route    -1.055    -2.3       +0.044    4          .      .
s3                  ee960e4 global route    -0.805    -3.7       +0.036    4          .      .
route_twentyfourth  4306777 sign-off        -0.181    -0.278     +0.035    4          0      0.466
rt24_rebuild        75c1d52 sign-off        -0.181    -0.278     +0.035    4          0      0.466
rt24_two_rounds     d4c51c4 sign-off        -0.181    -0.278     +0.035    4          0      0.466
rt24_hold_only      2e7ab12 sign-off        -0.222    -0.794     +0.035    4          0      0.466
t3                  f3a59d5 sign-off        -0.181    -0.279     .         4          .      .
t4                  472263b sign-off        -0.197    -0.295     .         4          .      .
=================== ======= =============== ========= ========== ========= ========== ====== ============

Records:

* place_first.rst: the first placement, the repair buffer chains and the search engine's ripple.
* clock_tree_first.rst: the first clock tree and the global route that overflowed.
* place_second.rst: placement with the restructured search engine.
* place_third.rst: placement with ABC mapping to a 3.5 ns target.
* place_fourth.rst: the matrix size, placement repair without gain buffering and the channel keep-outs.
* route_first.rst: the clock tree and global routing of the frozen RTL, the congestion left in the spine, and the clock
  tree trials that led to gating groups of eight (route_first_g8).
* route_second.rst: the strap pitch trials, repair at global route, the bounded detailed route, the first full
  sign-off run and its worst paths.
* route_third.rst: the third routing attempt, the spine's routing capacity at three outlines, the timing ECO with and
  without its route round, and the full sign-off run.
* floorplan_trials.rst: the spine width and placement density at the corrected outline (trials s300_d55 to s200_d35),
  and run route_fourth, the first full run at that outline, stopped at the global route. The trial rows give the
  setup after the clock tree, or after the global-route repair where reached; the overflow in brackets is that after
  the first repair pass. The route_fourth row gives the placement's setup with ideal clocks and its standard-cell area
  entering placement, the route_fifth row the setup after the tree's repair, and the route_sixth_d45 row the timing on
  the global routes before repair. Runs route_fifth and route_sixth_d45 are recorded there too.
* route_sixth.rst: the second RTL freeze at the corrected outline through global routing, the clock skew and the
  lookup wires that leave setup short there, runs route_seventh (port registers fixed before placement) and
  route_eighth (clock subtrees balanced in small steps), and the changes that follow. Their rows give the timing that
  the global-route stage reports, which a fresh route of the same database reads 2 to 5 ns better.
* route_ninth.rst: the slew repair after the tree, the fresh route that ends global routing, the intake-to-issue-head
  chain and the skew inside unit trees that leave setup short, the clock-tree trials v3 and v4, the issue head's
  restructure, and run route_tenth with its congested placement. The route_ninth row gives the standard-cell area on
  the global routes, with 0.010 mm2 of antenna diodes, taps excluded. The route_tenth row gives the timing after the
  tree's repair and the overflow of the first global route after the tree.
* route_eleventh.rst: the met4 strap columns and the corner of the west inner column that caused route_tenth's
  overflow, the trials pdn_345 to pdn_691_band, the unit-tree balance and port trunks, the search engine's registered
  open columns, run route_eleventh (stopped at its first global route) and run route_twelfth, the first detailed route
  at this outline. The trial row ran the stage scripts of 0c4c79a with the changes that the record names, on route_tenth's
  netlist. The route_eleventh row gives the timing after the tree's repair and the overflow of the first global route,
  the route_twelfth row the timing and overflow at the end of the global-route stage.
* place_fifth.rst: the scan select of the sparse allocation and the search engine's staged column, which shorten two of
  the four longest path families at placement, and the two families left as they were. Both rows give the setup after
  placement repair with ideal clocks and the standard-cell area entering placement.
* route_thirteenth.rst: the met4 violations at the turned macros' pins and their fix, the repair on the fresh global
  routes, and runs route_thirteenth and route_fourteenth. Trial q routed route_twelfth's clock-tree database with one
  global route and no repair, for nine detailed-route rounds: its row gives the timing of that global route and the
  router's count after the last round. Trial t1 ran the global-route stage of 087b078 on the same database. The
  route_thirteenth row gives the timing after the tree's repair and the first global route's overflow, after which the
  run was stopped. The route_fourteenth row gives the end of its global-route stage, after which the detailed router
  refused the congested guides.
* route_fifteenth.rst: the guides that the detailed router refused, the slew repair's wire bound (trials c and d), the
  first detailed route at this outline, the shorts at the SRAM data pins that stand 0.3 um apart (trials e and f), the
  two timing ECO rounds, the net that the first round detoured (trial g), and the sign-off runs of route_fifteenth and
  route_sixteenth, the release run of 1.0. Trials c and d ran the global-route stage of 6c1fcd4 (c with
  ``MAX_WIRE_LENGTH=600``) on route_fourteenth's clock-tree database, and trial e rerouted the nets at those pins on
  route_fifteenth's routed database; its row gives the router's count. The route_fifteenth and route_sixteenth rows give
  the sign-off run's setup and hold, the overflow at the end of the global-route stage, the DRC count of the kit's deck
  on the GDS and sign-off's cell area (standard cells without taps and fill). Run route_sixteenth is route_fifteenth
  with a second timing ECO round.
* route_seventeenth.rst: port trunks for the scan chains' last registers, wider port clock drivers, the npc merge at
  stream-out, straight guides and antenna buffers in the timing ECO, the six ECO attempts of route_seventeenth and its
  sign-off runs. Trial h ran the ECO of 2771e7d on route_fifteenth's routed database; its row gives the setup and hold
  at the next round's extraction and the router's count after its antenna rounds. Trials k and k2 routed
  route_seventeenth's routed database again without a change (k2 after the incremental global route's start and end);
  their rows give the router's count. The route_seventeenth row gives the sign-off run's setup and hold, the overflow at
  the end of the global-route stage, the DRC count of the kit's deck and sign-off's cell area.
* route_eighteenth.rst: timing ECOs that route every net again (trials r1 to r3), the pin stage at the close SRAM data
  pins, and the sign-off run of route_eighteenth. Trials r1 and r2 ran the ECO of bf4d517 (r2 with antenna buffers) on
  route_eighteenth's routed database; their rows give the setup and hold at the second round's extraction and the
  router's count after the first round's antenna rounds. Trial r3 ran the flow of da5daa6 from the same database to
  sign-off; its row and the route_eighteenth row give the sign-off run's setup, TNS and hold, the overflow at the end of
  the global-route stage, the DRC count of the kit's deck and sign-off's cell area.
* route_nineteenth.rst: closure before the route. Timing-driven placement with the port registers in the logic, pin
  strips of 30 um and edge strips, a pin cell at every SRAM input, one clock trunk to a root at the crossing, and the
  global-route gate. Trials p1 to p3 are that gate's first three databases: p1 and p2 ran the stages to the global
  route, p3 ran the repair after the antenna diodes on p2's database. Their rows give the gate's setup, TNS and hold
  on global-route parasitics and the stage's last overflow. The route_nineteenth row gives the sign-off run's figures.
* route_twentieth.rst: the rebuild after release 1.1. Trial n1 rebuilt the scripts of release 1.1 (commit f5ecce8,
  without the placer's trial buffers) to the detailed route; its row gives the setup, TNS and hold of its routed
  database on extracted parasitics, the overflow of its global-route stage's last full route and the router's count.
  Trials q1 and q1b rebuilt the wide-net buffer trees from n1's global placement (q1 with every tree by area, which no
  commit keeps; q1b with commit 0c7b2b7's placement stage on nominal estimates). Trials e2, e4 and e4_2 ran the timing
  ECO's capture clock delays on n1's routed database (e2 with an uncommitted earlier version of the step on e36e8b9);
  their rows give the first round's database on extracted parasitics and the router's count. Run route_twentieth built
  commit e36e8b9 with the corner-scaled wire estimates through the global-route gate; its row gives the gate's figures
  on those estimates and the overflow after the stage's last repair.
* route_twentyfirst.rst: the register crossings under reset and their bench tests, trials v1 to v3 (wire estimates and
  wide-net trees, on the RTL of 785bdeb), run route_twentyfirst and trial w1 (the mended RTL of 3b660b3, nominal and
  scaled estimates). The v1 and v2 rows give the global-route gate's setup, TNS and hold on their own estimates, its
  overflow and the router's count at the end of the first detailed route, before the antenna rounds. The v3 row gives the fresh global route after the first
  repairs, where it was stopped, and the w1 row the first global route, after which it was stopped to free the machine.
  The route_twentyfirst row gives the last figures of its global-route stage that it reached, the fresh route after its slew repair.
* route_twentysecond.rst: the first layout of the mended register crossings through sign-off, and the reset assertion
  windows of the crossings. Run route_twentysecond took trial w1's tree database (RTL of 3b660b3, scaled estimates) and
  trial n2 route_twentyfirst's (nominal estimates) through the global-route stage and the detailed route in clean
  checkouts of commit 5e59c37. The route_twentysecond row gives the sign-off run's setup, TNS and hold, the overflow at
  the global-route gate, the DRC count of the kit's deck and sign-off's cell area. The n2 row gives its routed database
  on extracted parasitics (setup at ss, hold at ff), the gate's overflow and the router's count after its antenna
  rounds, after which it was stopped.
* route_twentythird.rst: the first layout of the three-cycle crossings (RTL of commit 2deac5a). The clock net that set
  route_twentysecond's port skew went 3.9 mm round an SRAM, and resistance-aware global routes cut such clock nets from
  41 to 9 on that run's database. Run route_twentythird carried the RTL through the global-route stage with them, and
  trial r24b beside it with clock nets held to met3 and met4 until its last route. The route_twentythird row gives the
  global-route gate, the r24b row its last route. The record also gives the typical corner of the timing ECO, tried on
  route_twentysecond's routed database, and the reset window and idle power checks on the placed and tree databases.
* route_twentyfourth.rst: critical nets in the global routes, and full routes in place of the incremental routes after
  the repair that follows the antenna diodes. Trial c60 ran the stage with 60% critical nets beside it. Trials f1, nc
  and s3 are repair sessions on route_twentyfourth's stage database: f1 a full route alone, nc the flow's session after
  the removal of five detoured wire buffer chains, and s3 the flow's session with a third full route after a slew
  repair. The route_twentyfourth row gives its sign-off run's setup, TNS and hold, the gate's overflow, the DRC count
  of the kit's deck and sign-off's cell area. Rows rt24_two_rounds, rt24_hold_only, t3 and t4 are the same layout
  with other timing ECO rounds (without the third round; a second round of hold only, as at commit 2e7ab12; slew
  repair with two rounds of diodes; a third round with setup repair), each through its own sign-off run; the t3 and t4
  runs were stopped after the clock and routing checks. Trial t5 is route_twentyfourth's third round. Row
  rt24_rebuild is every stage of route_twentyfourth built again in one clean checkout, with the gate's miss recorded
  and the run going on by default; every figure equals route_twentyfourth's. The c60 row gives the global-route gate, the f1, nc and s3 rows the end of their sessions.
* mutants.rst: the mutant runs and their survivors.
