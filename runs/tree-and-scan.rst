Clock balance, scan order and write selects at the tree and global route
========================================================================

This record follows the three remedies that the analysis of the signed-off
layout proposed (``hold-clock-analysis.rst``) through the clock-tree and
global-route stages of a development build. It is not a release: no detailed
route, ECO round or sign-off run of these changes is reported here.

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
