Clock balance, scan order and write selects through the base layout
===================================================================

This record follows the three remedies that the analysis of the signed-off
layout proposed (``hold-clock-analysis.rst``) through the clock-tree and
global-route stages of a development build, and then through detailed
routing to a base layout that sign-off judged in part. It is not a release:
no ECO round ran, and the layout is not signed off.

The changes
-----------

- The write crossbar's selects are registered a cycle ahead as seven one-hot
  bits per memory (``rtl/line_store.sv``, commit f0cc175). Synthesis gives
  98,672 cells and 13,663 scan flops (99,839 and 13,614 before), 13,445.6 um2
  with the memories' 10,192.5 (``synth_cells.txt`` of the build).
- ``flow/scan_stitch.tcl`` keeps the 15 west-to-east shares of the
  ``clk_core`` flops and walks each share one clock branch after the other
  (ungated tree first, then the classifier's, horizontal filter's, vertical
  filter's and register bank's gated branches), each part a serpentine of its
  own with 2 to 8 columns, whichever is shortest.
- ``flow/scan_reorder.tcl``, sourced by ``flow/post_cts.tcl`` after the tree
  is built and before repair, orders each branch part of a chain by leaf
  clock buffer: a nearest-neighbour tour with 2-opt over the leaves' centres,
  and the same over the flops of each leaf. Only SI pins move.
- Each memory clock buffer has its own tap beside the driver of its leaf's
  feed, fed from that driver's input, and the channel wire hangs on the tap
  alone (``flow/post_cts.tcl``). Where the memory still comes more than 15 ps
  after the registers' mean at the slow corner, its tap moves one more level
  up, at most twice (``flow/clock_balance.tcl``).
- A chain of BUFx4 delay buffers in front of each clock gate's clock pin
  moves its branch to the ungated registers' mean at the slow corner, sized
  on placement parasitics after the tree and again on global-route
  parasitics (``flow/clock_balance.tcl``, called from ``post_cts.tcl`` and
  ``route_global.tcl``).

The build
---------

One development build into an empty build folder, at 8 threads, of commit
f0cc175 with the flow scripts of this record (commit 4e94479): synthesis
and floorplan 03:15 to 03:22, placement to 03:43, tree to 03:48. Its first
global-route stage stopped on EST-0104 after balancing (below); the tree
stage was then run again with the memory taps raised, and global route from
it. The trials named t0 to t3 below ran the tree stage alone (``CTS_TREE_ONLY``)
at 4 threads on copies of a placement: t0 and t1 on the placement of the 1.0
RTL and stitch (same synthesis MD5 516ee91c as release 1.0), t3 on the
build's own placement. Hold endpoints before repair are counted by
``flow/tree_hold.tcl`` on the tree's database before repair
(``4_1_cts_tree.odb``): the mode's sign-off constraints at the fast corner,
placement parasitics with the flow's clock wire model, and in shift the case
value of ``scan_en`` on the flops' SE pins as in ``runs/analysis``.

At the tree
-----------

=====================================  ============  ==========  ========================  =====================
run                                    < 0 ps func   < 8 ps      scan SI / D / memory      hold buffers at the
                                       / shift                   (func, < 0 ps)            tree's repair
=====================================  ============  ==========  ========================  =====================
t0: 1.0 RTL, stitch and tree script    2431 / 2433   3392        1484 / 358 / 589          not run
t1: as t0, memory taps one level up    2424 / 2424   3348        1492 / 362 / 570          not run
build, taps one level up               903 (flow)    \-          \-                        2346
t3 and build: taps raised as needed    597 / 597     1083        44 / 319 / 234            1746
=====================================  ============  ==========  ========================  =====================

The figure of 1.0 at this stage is the same as the 2,434 endpoints that the
analysis found on the routed database with its hold buffers set to zero
delay, and 1.0's tree repair inserted 5,582 hold buffers. The flow's own
count (``clock_balance: tree, before repair``, the flow constraints with
``scan_en`` free) gives 2,424 for t1 and 600 for t3.

The reorder at the tree of the build (``scan_reorder.txt``):

==========================  ==================  ===================
hop                         after the stitch    after the reorder
==========================  ==================  ===================
same leaf                   8866                12501
same branch, other leaf     4742                1107
gated to ungated            0                   0
ungated to gated            15                  15
between two gated           24                  24
scan wire (um)              28038               26691
==========================  ==================  ===================

The 1.0 stitch had 7,652 hops within a leaf, 3,821 within a branch and 2,125
across branches (969, 969 and 187), with 25,846 um of scan wire at the tree.

On placement parasitics the gated branches already match the ungated tree
(at the slow corner: ungated 355.8 ps, classifier 360.2, horizontal filter
351.9, register bank 348.8, vertical filter 344.4), so the tree step adds no
delay stage. The memory taps one level up left the memories at 371.8 to
410.0 ps against the registers' mean of 354.4, because their channel wires of
96 to 163 um now hang on the taps' outputs. Raised once or twice more they
come at 355.0 to 381.5 ps.

``make clock-tree`` on the tree's database (``4_cts.odb``, placement
parasitics, both modes alike):

========  =====  =====  =====  ======  ================
corner    min    max    mean   spread  worst clock slew
========  =====  =====  =====  ======  ================
SS        330.2  386.7  354.5  56.5    51.1
TT        238.3  288.4  258.6  50.0    42.0
FF        185.7  231.8  203.9  46.1    38.4
========  =====  =====  =====  ======  ================

(ps at the register and memory clock pins; 1.0's tree read 320.9 to 398.2 ps
at SS at this stage in its own log.)

At global route
---------------

A global route of t1's tree (an experiment script, not part of the flow)
gave the branches at the slow corner as 373.0 ps ungated and 347.2 to
368.3 ps gated, against 336.4 and 334.5 to 346.7 ps on the tree's placement
estimate: the routes add twice as much to the ungated tree's long nets as to
the gated branches. No wire model at the tree reproduced that (M4 and M5
instead of M5 and M6 moved every branch alike), so the gates' chains are
sized again at global route, on the routes.

The build's global-route stage (``5_1_grt.log``), after the tree's repair:

======================================  =================  =================
at the slow corner, global-route RC     before balancing   after
======================================  =================  =================
ungated registers' mean (ps)            397.7              399.5
classifier branch                       385.0              384.7 (0 stages)
horizontal filter branch                374.1              399.2 (1 stage)
register bank branch                    363.3              385.6 (1 stage)
vertical filter branch                  364.1              389.6 (1 stage)
memories                                373.5 to 423.0     381.8 to 409.7
hold endpoints below 0 ps at FF         371                257
======================================  =================  =================

A BUFx4 stage gave 28.9 ps at the slow corner on the routes (25.7 ps on the
tree's estimate). Three taps moved one more level up (``g_line[1]``,
``g_line[4]`` and ``g_line[6]``), against the registers' mean of 397.4 ps.
Repair at global route then added 643 hold buffers, and the stage ended at
+20.3 ps of setup slack at SS and +8.0 ps of hold slack at FF on global-route
parasitics, with no congested gcell.

Counted in the database after global route (release 1.0's build in
brackets, from ``hold-clock-analysis.rst``):

==========================================  ===============  ==================
cells                                       this build       1.0
==========================================  ===============  ==================
standard cells (no taps)                    99,256           \-
tree buffers (clkbuf and delaybuf)          846              824
memory clock buffers and taps               8 + 8            8
leaf siblings                               3                4
clock gate delay buffers                    3                0
hold buffers from the tree's repair         1,746            5,582
hold buffers from global route's repair     643              4,317
==========================================  ===============  ==================

The tree, hold and repair cells at this stage come to 3,288 with the 31
repair buffers added after the tree, against DR-11's budget of 9,000; the
detailed route and the ECO rounds, which added 344 hold buffers in 1.0, are
still to come.

Routed, before the ECO rounds
-----------------------------

The build then ran ``make -C flow final`` (04:56 to 06:11): detailed routing
went from 50,895 markers after its first iteration to 0 after its ninth, and fill, the final
report and the GDS followed. Detailed routing took 61 minutes (3,636 s) over nine
iterations (release 1.0's base: 38). ``tree-and-scan.png`` is the layout
picture of this base layout (``make -C flow layout-picture``). The ECO
rounds were not run. Sign-off judged
this base layout with ``signoff run signoff/dbf.toml -D variant=base --only
parasitics,slack,clocks,electrical,power,ir,routing,equiv,rtl -j 8`` (23 min):

===========  ======  ==========================================================
check        result  figures
===========  ======  ==========================================================
equiv        PASS    final netlist against the synthesized one
rtl          PASS    171 of 42,754 compare points on 20,000 random cycles
routing      PASS    0 markers, 788,208 um of wire
clocks       PASS    clock-pin slew 49.3 ps at TT; port skew 25.1 ps at SS
power        PASS    77.30 mW at TT on the workload
ir           PASS    19.5 mV (2.79%) VDD, 18.0 mV (2.58%) VSS, both at
                     ``memory_clkbuf_5`` (134.352, 181.2 um)
slack        FAIL    setup -7.6 ps at SS (2 endpoints), hold -3.2 ps at FF
                     (2 endpoints)
electrical   FAIL    103 slew pins over at SS, 16 ``scan_out`` ports without
                     a buffer
===========  ======  ==========================================================

Release 1.0's base layout, before its ECO rounds, read -41.1 ps of setup,
-16.2 ps of hold and 190 slew pins (``eco-rebuild.rst``); the ECO rounds
repair exactly these misses and buffer ``scan_out``. The worst setup path
now ends at ``memory_wdata[6][85]`` but starts at the slot phase: the write
enable (``!phase`` and ``write_now``) goes through an AND2 and three BUFx5
stages to the enable logic of 7 x 88 data flops (1.3 ns arrival). The
selects' old path is gone from the list.

``make clock-tree`` with sign-off's extraction of this layout:

========  =====  =====  =====  ======  ================
corner    min    max    mean   spread  clock-pin slew
========  =====  =====  =====  ======  ================
SS        344.5  430.4  381.6  86.0    56.9
TT        249.3  329.5  282.4  80.1    49.3
FF        195.7  272.3  226.1  76.6    46.2
========  =====  =====  =====  ======  ================

The spread at SS is 86.0 ps against the 75 ps aimed for (110.9 ps in
release 1.0). ``runs/analysis/clock_spread.tcl`` on the same layout and
extraction (func, SS) gives the branch means within 17 ps of each other
(ungated 386.9, horizontal filter 384.8, classifier 372.7, vertical filter
372.0, register bank 370.0 ps) and 98% of the flops between 340 and 410 ps.
The ends are two sub-trees. The classifier's gated tree alone spans 344.5 to
419.9 ps: its earliest leaves (``clkbuf_leaf_85`` to ``89`` and ``71``) and
its latest ones, below ``clkbuf_3_7__f_u_classifier.stats_clk``, are 75 ps
apart, which no delay in front of its gate can mend. At the late end of the
ungated tree are the leaves of ``clkbuf_5_15__f_clk_core_regs`` (430.4 ps
at ``clkbuf_leaf_122``), below ``clkbuf_1_0_0``, ``clkbuf_2_1_0``,
``clkbuf_3_3_0`` and ``clkbuf_4_7_0``. Six of the eight raised memory taps
hang their inputs on the outputs of the first three of those (two each), so
that sub-tree carries their load on every level. The memories sit at 354.8
to 390.6 ps, inside the flops' window.

Supply fed at the south edge alone
----------------------------------

``flow/ir_feed.tcl`` on the same layout with sign-off's instance power
(``power/instances.tsv`` of the run above, 77.297 mW with the memories'
25.7 mW): both edges fed, its worst drop equals sign-off's ir figure to
0.1 mV on each rail, against a stated tolerance of 10% of sign-off's
figure. With the north pins removed, as two instances abutted at the north
edge see it:

=====  ==================  ====================================  ===========
feed   rail                worst, where                          mean
=====  ==================  ====================================  ===========
both   VDD                 19.5 mV (2.79%), ``memory_clkbuf_5``  8.0 mV
both   VSS                 18.0 mV (2.58%), ``memory_clkbuf_5``  7.9 mV
south  VDD                 54.5 mV (7.79%), ``memory_clkbuf_5``  27.8 mV
south  VSS                 52.5 mV (7.50%), ``memory_clkbuf_3``  27.2 mV
=====  ==================  ====================================  ===========

``memory_clkbuf_5`` stands at (134.352, 181.17) um, in the band at the north
edge, and ``memory_clkbuf_3`` at (88.992, 180.90) um, at the band's west
edge. The south feed used 166 VDD and 164 VSS pin shapes, all at y = 0 to
1 um. Fed from one edge, the north half's current crosses the whole height,
and inside the band, which has no M7, it must come sideways on M6.

What failed
-----------

- The first global-route stage of the build balanced the branches (ungated
  407.4 ps, gated 399.1 to 410.9 ps at SS) and then stopped in
  ``repair_design`` with EST-0104 (inconsistent parasitics state), after an
  incremental route of the new chains and, in a second attempt, after a full
  route. The chains are edited in the database directly, which leaves their
  nets marked stale in the estimator, and only a placement estimate clears
  that mark. A session on the tree's database that made one such edit and
  then ran ``repair_design`` stopped on EST-0104, and ran once
  ``estimate_parasitics -placement`` had come between. Each balancing round
  now ends with a placement estimate before the global-route one.
