Hold buffers, clock spread and the worst setup path of the signed-off layout
============================================================================

This record analyses three misses of the signed-off layout, ECO round four
(``build/flow/results/asap7/dbf/eco4/6_final.odb``, MD5
``835fe09b57792d5e1b27ad6ab48529e4``, the database of ``one-run-rebuild.rst``),
with sign-off's extraction (``build/signoff/dbf/parasitics/{SS,TT,FF}.spef``):
the 10,243 hold buffers, the 110.9 ps spread of ``clk_core`` at SS, and the
worst setup path at SS. No flow setting, flow script or RTL was changed.

The figures come from the scripts in ``runs/analysis``, each headed by a
comment. ``runs/analysis/run.sh`` makes them all again into
``build/analysis`` (or a folder given to it): ``hold_stages.tcl``
reads the stage databases, then six timing sessions, two at a time, load the
layout as ``checks/clock_tree.tcl`` and sign-off's timing do (``load.tcl``:
the platform's Liberty of the corner as ``checks/layout.mk`` lists it, the
database, the SPEF, ``source /opt/signoff/sdc.tcl``, ``set ::clock_tree_built
1``, ``constraints/dbf_{func,shift}.sdc``, propagated clocks, removal and
clock-gate checks on, and the SPEF read again after the SDC) and run
``hold_chains.tcl`` and ``clock_spread.tcl`` in both modes at FF, TT and SS,
and ``setup_path.tcl`` and ``setup_whatif.tcl`` in func at SS. Then
``hold_summary.py`` and ``clock_summary.py`` write the tables below. Each
session took 2 to 3 minutes at ``-threads 3`` (100 s of it loading) and
2.1 GB; the whole run about 10 minutes. A second run into a fresh folder gave
the same summaries byte for byte.

The sessions read sign-off's slack: setup +19.92 ps at SS and hold +7.93 ps
at FF in func, as signed off (+19.9 and +7.9).

Item 1: the 10,243 hold buffers
-------------------------------

Which cells they are
~~~~~~~~~~~~~~~~~~~~

A hold buffer is a cell whose name is ``hold`` and a number (the name that
``repair_timing -hold`` gives) or ``eco_hold_0`` (the targeted buffer of ECO
round four, ``flow/eco.tcl``), on a BUFx2 master. Every
``BUFx2_ASAP7_75t_R`` of the layout is one of them; the other BUFx2 cells are
``L`` and named ``input``, ``output``, ``place`` or ``rebuffer``, and no HB
delay cell is placed. The 15 ``SL`` ones are hold buffers that ECO round two
swapped to a faster threshold voltage for setup.

==============  ======================  =======
name            master                  buffers
==============  ======================  =======
``eco_hold_0``  ``BUFx2_ASAP7_75t_R``   1
``holdN``       ``BUFx2_ASAP7_75t_R``   10227
``holdN``       ``BUFx2_ASAP7_75t_SL``  15
==============  ======================  =======

``hold_stages.tcl`` reads the database of each stage and names the stage
that added each buffer. No stage removed one:

============  =======  ==============================================
stage         buffers  the repair step's own message
============  =======  ==============================================
tree          5582     Inserted 5582 hold buffers
global_route  4317     Inserted 746 hold buffers
eco1          329      Inserted 207 hold buffers
eco2          7        Inserted 7 hold buffers
eco3          7        Inserted 7 hold buffers
eco4          1        hold buffer eco_hold_0 at ...g_line[4]...we_in
total         10243
============  =======  ==============================================

The messages of the global route's and round one's repairs count fewer
buffers than the databases gained, as the design review found for the
rebuild. Every hold repair of this build ran with an 8 ps margin
(``-hold_margin 8`` in ``4_1_cts.log``, ``5_1_grt.log`` and the ECO logs):
``flow/route.mk`` sets ``HOLD_SLACK_MARGIN`` to 8 over ``config.mk``'s 15,
and the placement stage repairs setup only (``flow/repair_timing.tcl``). The
15 ps margin below is a what-if. The buffers take 747 um2, 5.2% of the
standard cell area.

Chains and endpoints
~~~~~~~~~~~~~~~~~~~~

A chain is a tree of hold buffers below one head, whose input another cell
drives. The 10,243 buffers form 5,195 chains: 3,274 single buffers, 602 of
two, 392 of three, 335 of four, 362 of five and 230 of six or more (the
longest, of ten, in front of a scan input). Each buffer's endpoints are the
timing endpoints in the fanout of its output (``get_fanout -endpoints_only``),
through further buffers and logic. Of the 5,698 endpoints reached that way,
4,880 get a higher hold slack from the buffers in some mode and corner; the
rest are reached through logic but their worst hold path does not pass a
buffer. A buffer is counted once, for the endpoint that called for it: of
the endpoints whose slack it raises, the one with the lowest slack before
repair (below).

============  =========  ========================  ============  =======
kind          in fanout  driven by a hold buffer   slack raised  buffers
============  =========  ========================  ============  =======
scan SI       2616       2615                      2616          6654
functional D  2405       209                       1587          1469
memory input  676        311                       676           2119
output port   1          1                         1             1
other         0          0                         0             0
total         5698       3136                      4880          10243
============  =========  ========================  ============  =======

Scan inputs call for two thirds of the buffers. Most functional D pins are
reached through the logic in front of them (a buffer on a register's QN that
feeds an inverter or a multiplexer), and 1,731 buffers raise endpoints of
more than one kind, mostly a buffer on a register's output that feeds a
memory or scan input and the register's own enable feedback to its D.

Method
~~~~~~

Each session times every endpoint's worst hold path as routed, then sets the
cell delay of all 10,243 buffers to zero (``set_assigned_delay -cell`` from
A to Y) and times them again: that slack stands for the slack before repair.
From that worst path it takes the launch clock's early arrival at the
launching register (or the port's arrival) and the capture clock less CRPR
(required time less library hold and the 8 ps uncertainty); their difference
is the skew the path sees, and slack plus skew is the zero-skew estimate.
The endpoint with the lowest slack before repair, at FF in func
(``hold_example_func_fast.txt``), is a scan hop from a horizontal-filter lane
into the line store::

   Startpoint: u_horizontal_filter.g_lane[3].u_lane.out_samples[49]$_DFF_P_
   Endpoint: u_line_store.read_data[3][79]$_DFFE_PP_
    183.3  183.3   clock network delay (propagated)
     27.6  210.9 v ...out_samples[49]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     13.4  224.4 v hold24944/Y (BUFx2_ASAP7_75t_R)
    ... eight more hold buffers of 11.4 to 13.4 ps ...
     11.5  332.5 v hold20822/Y (BUFx2_ASAP7_75t_R)
      0.1  332.6 v u_line_store.read_data[3][79]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
    292.5  292.5   clock network delay (propagated)
      8.0  300.5   clock uncertainty
      0.0  300.5   clock reconvergence pessimism
      6.4  306.9   library hold time
            25.7   slack (MET); with the buffers at zero delay, 211.9 arrival and -95.0 (VIOLATED)

The capture clock comes 109 ps after the launch clock, the path itself is
28 ps, and ten buffers (121.6 ps) turn -95.0 into +25.7 ps.

The limits: the slack before repair keeps the routed wires, the buffers'
input loads and their output slews, so it is an estimate of the layout
without them, not of the layouts on which repair ran (placement estimates
after the tree, global-route estimates, then sign-off's extraction in the
ECO rounds). Zeroing all buffers at once also lowers endpoints that share a
branched chain. The zero-skew estimate moves one path's capture clock onto
its launch clock and keeps everything else; it does not model a different
tree. In shift mode the platform's Liberty, which ``checks/layout.mk`` lists
and these sessions read, lets the ICG's clock through only ``when :
"(ENA) + (!ENA * SE)"``, and OpenSTA then passes no clock through a gate whose
SE is held at 1 (as ``checks/clock_tree.tcl`` notes): with
``constraints/dbf_shift.sdc`` read as it is, 3,204 of the 5,698 endpoints
have no hold check and only 888 are negative at FF. Sign-off's own copy of
the SEQ Liberty drops that condition, and its shift run times 28,087 hold
endpoints, as its func run does. For the shift figures below
``hold_chains.tcl`` moves the case value of ``scan_en`` from the port to the
13,614 scan flops' SE pins, so that the gates pass the clock as in sign-off.

Which mode and corner called for them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Endpoints whose slack the buffers raise, by their slack before repair:

=====  ======  ====  ====  ====  ============  =========
mode   corner  < 0   < 8   < 15  worst before  worst now
=====  ======  ====  ====  ====  ============  =========
func   FF      2429  3108  3324  -95.0         8.1
func   TT      1968  2443  3060  -96.4         15.2
func   SS      1446  1706  2098  -94.8         29.9
shift  FF      2425  3104  3321  -95.0         8.1
shift  TT      1967  2441  3058  -96.4         15.2
shift  SS      1445  1706  2098  -94.8         29.9
=====  ======  ====  ====  ====  ============  =========

FF called for them: 2,434 endpoints are negative in some mode and corner,
2,430 of them at FF, 4 at SS only and none at TT only. The modes agree to a
handful (6 at FF): hold checks the same clock edge, so the clock periods do
not matter, and with the gates passing the clock the shift view differs only
in the case value on the SE pins. At SS the spread is larger (below), yet the
data paths slow down more, so fewer endpoints fail there.

The split
~~~~~~~~~

Each endpoint is placed by its lowest slack before repair over both modes
and three corners, and each buffer by the endpoint that called for it:

===================  =========  =======  ============  ============  =======
slack before repair  endpoints  scan SI  functional D  memory input  buffers
===================  =========  =======  ============  ============  =======
needed (< 0)         2434       1311     520           602           8356
0 to 8 ps            700        480      187           33            719
8 to 15 ps           254        157      85            12            312
15 ps or more        1492       668      795           29            856
===================  =========  =======  ============  ============  =======

(The one output port, ``scan_out[8]``, is needed.) With no margin,
700 endpoints and 719 buffers of the 8 ps margin would need no buffer; with
the 15 ps margin of placement it would be 954 endpoints and 1,031 buffers.
Another 1,492 endpoints with 856 buffers are at 15 ps or more without them.
All 856 came from the repair after the tree, on placement parasitics:

=================  ====  ============  ====  ====  ====  ====
before repair      tree  global_route  eco1  eco2  eco3  eco4
=================  ====  ============  ====  ====  ====  ====
needed (< 0)       3965  4114          264   6     6     1
0 to 8 ps          473   179           65    1     1     0
8 to 15 ps         288   24            0     0     0     0
15 ps or more      856   0             0     0     0     0
=================  ====  ============  ====  ====  ====  ====

Of the 3,692 chains that serve one endpoint (7,611 buffers), 1,327 buffers
are more than the 8 ps margin asks in any mode and corner at sign-off's
parasitics; a buffer is 12 to 22 ps (10% and 90%) at the worst corner of its
endpoint.

Clock skew explains nearly all of them. Of the 2,434 endpoints that need
a buffer, 2,362 pass at zero skew (1,295 scan inputs, 546 memory inputs, 520
D pins and the port), and they called for 8,046 buffers:

=====  ======  ====  =================  ====  ====================  =============================
mode   corner  < 0   pass at zero skew  < 8   reach 8 at zero skew  skew of the < 0, 10/50/90%
=====  ======  ====  =================  ====  ====================  =============================
func   FF      2429  2357               3108  2795                  24.9 / 53.8 / 74.8
func   TT      1968  1952               2443  2427                  32.5 / 62.4 / 83.0
func   SS      1446  1430               1706  1690                  55.6 / 78.0 / 98.0
shift  FF      2425  2355               3104  2791                  24.9 / 51.6 / 74.8
shift  TT      1967  1951               2441  2425                  32.5 / 62.1 / 83.0
shift  SS      1445  1429               1706  1690                  52.3 / 78.0 / 98.0
=====  ======  ====  =================  ====  ====================  =============================

Where the launching and capturing clock pins sit in the tree
(``clock_spread.tcl``'s leaf and clock gate of each pin, at each endpoint's
worst mode and corner):

=================================  ======  ======  =============  =================  ====================
launch and capture                 raised  needed  their buffers  pass at zero skew  skew 10/50/90% (ps)
=================================  ======  ======  =============  =================  ====================
gated to ungated                   1467    1181    4881           1181               54.8 / 67.1 / 83.7
memory clock at one end            676     602     2072           546                24.3 / 31.8 / 63.4
launched from a port               182     161     464            145                20.6 / 51.6 / 55.8
same branch (ungated), other leaf  435     150     220            150                16.4 / 25.1 / 60.2
between two gated branches         246     147     222            147                26.6 / 35.0 / 53.0
ungated to gated                   1194    132     369            132                26.9 / 36.7 / 44.0
same branch (gated), other leaf    253     61      128            61                 17.9 / 45.0 / 58.3
same leaf                          427     0       0              0                  \-
=================================  ======  ======  =============  =================  ====================

Paths from a gated branch (the clock gates of the vertical and horizontal
filters, the classifier and the register bank) into the ungated register
tree call for nearly half of the buffers: the gated branches are clocked 27
to 50 ps ahead of the ungated tree on average (item 2). On top of that, the gated and ungated
trees share no cell below the port, so CRPR credits nothing and the 5%
derate adds its full share: at FF the median skew of those paths is 67.0 ps
against a 38.6 ps difference of the midway latencies that
``checks/clock_tree.tcl`` reports (``hold_summary.txt``). No endpoint whose
launch and capture flops share a leaf needs a buffer.

The scan chains make most of these crossings. In stitch order
(``build/flow/results/asap7/dbf/base/scan_chains.txt``), 15.6% of the hops
change clock branch, and those hops call for 5,861 buffers:

==========================  =====  ===================  ==============================
hop                         hops   SI needing a buffer  buffers called for by their SI
==========================  =====  ===================  ==============================
same leaf                   7652   0                    0
same branch, other leaf     3821   196                  713
gated to ungated            969    942                  4312
ungated to gated            969    68                   1315
between two gated branches  187    89                   234
total                       13598  1295                 6574
==========================  =====  ===================  ==============================

``flow/scan_stitch.tcl`` orders each chain by place alone, before the tree,
and the gated domains lie among the ungated registers, so the chains leave
and re-enter the gated branches 969 times.

Two what-ifs in ``hold_summary.py`` bound the remedies. Moving each gated
branch to the ungated tree's mean insertion (by +27 to +50 ps) makes it
worse, 2,891 endpoints instead of 2,434, because the 1,194 paths the other
way lose what the offset gives them: the skew that matters is between the
registers that talk to each other, not the global spread. Clocking the
memories earlier at FF leaves 515, 373 and 220 of the 602 memory inputs
negative for 10, 20 and 30 ps.

Item 2: the clk_core spread at SS
---------------------------------

``clock_spread.tcl`` measures every register clock pin as
``checks/clock_tree.tcl`` does (midway between early and late), with the
tree above it from the port, and every tree cell's arrival, slew and nets;
``clock_summary.py`` makes the tables. It gives the same ends as the check:

========  ======  =====  =====  =====  =====  ======  ==============
clock     corner  flops  min    mean   max    spread  memories
========  ======  =====  =====  =====  =====  ======  ==============
clk_core  SS      13557  323.0  363.0  433.9  110.9   393.5 to 450.6
clk_core  TT      13557  233.6  270.8  339.2  105.6   293.9 to 352.9
clk_core  FF      13557  184.1  218.8  285.2  101.1   237.5 to 296.9
clk_reg   SS      65     121.4  122.8  125.6  4.2     \-
========  ======  =====  =====  =====  =====  ======  ==============

Both modes give the same figures (shift with the gates passing the clock).

The two ends
~~~~~~~~~~~~

The earliest flops are 173 register-bank flops behind the bank's clock gate,
the latest 120 line-store flops below one feed of the ungated register tree:

=====  ==========================================  =====  =============  ==================================  =====  ===========  ========  ==================
end    register                                    ps     x, y (um)      leaf                                depth  leaf fanout  leaf net  leaf in / out (ps)
=====  ==========================================  =====  =============  ==================================  =====  ===========  ========  ==================
early  u_reg_bank.shadow[0][77]$_DFFE_PP_          323.0  195.14, 24.16  clkbuf_4_15_0_u_reg_bank.gated_clk  10     9            9.25 um   289.7 / 322.8
late   u_line_store.memory_wdata[5][24]$_DFFE_PP_  433.9  146.00, 94.64  clkbuf_leaf_122_clk_core_regs       8      20           37.59 um  378.0 / 430.1
=====  ==========================================  =====  =============  ==================================  =====  ===========  ========  ==================

The early end's path is ten cells: ``clkbuf_0_clk_core``, ``delaybuf_5``,
``clkbuf_1_1__f_clk_core``, the tree builder's four delay buffers
``delaybuf_0`` to ``delaybuf_3`` (23 ps each), the bank's ICG at 226.4 ps,
``clkbuf_0_u_reg_bank.gated_clk`` (16 loads on 59.4 um) and the leaf at
(195.16, 22.00) um, whose 9 flops lie within 4.5 um of it. Nothing in it is slow;
the gated branches are simply short. The late end's path is eight cells::

   level  cell                           x, y (um)      in (ps)  out (ps)  in slew  fanout  net (um)
   1      delaybuf_6_clk_core            138.56, 43.06  36.5     78.5      88.5     1       44.12
   2      clkbuf_regs_0_clk_core         138.40, 86.53  82.5     108.4     23.2     1       2.15
   3      clkbuf_0_clk_core_regs         136.57, 86.81  108.6    134.9     12.7     2       159.27
   4      clkbuf_1_0_0_clk_core_regs     101.47, 86.81  171.0    218.9     119.1    2       56.87
   5      clkbuf_2_1_0_clk_core_regs     72.14, 73.31   227.0    260.8     37.4     2       40.83
   6      clkbuf_3_3_0_clk_core_regs     63.77, 78.17   264.1    295.4     24.5     4       64.03
   7      clkbuf_5_15_0_clk_core_regs    98.98, 83.56   304.1    340.1     37.5     10      175.50
   8      clkbuf_leaf_122_clk_core_regs  136.51, 92.47  378.0    430.1     130.9    20      37.59

Two nets make it late. The trunk net of the ungated tree
(``clkbuf_0_clk_core_regs``, 159 um to two loads) costs 36 ps of wire and
leaves 119 ps of slew, for every ungated flop. The feed
``clknet_5_15_0_clk_core_regs`` (175.5 um, 10 loads) also carries
``memory_clkbuf_5``, the sibling that clocks ``g_line[4]``'s memory from the
top of its channel (134.35, 181.03) um, with the channel wire on the feed:
the leaf's input comes 38 ps after its driver at 131 ps of slew, and the leaf
stage takes 52 ps instead of about 37.

Siblings and tree levels
~~~~~~~~~~~~~~~~~~~~~~~~

The four leaf siblings of ``post_cts.tcl`` set neither end. Their six flops
sit at 357.7 to 381.7 ps, and without them the spread is still 110.9 ps. The
memory siblings (``memory_clkbuf_*``, which the rebuild had too) do set the
late end, through the feeds they share with flops' leaves:

=======================  ======  =====  ==================  ========================  ==================  ==========================
ungated leaves           leaves  flops  flop ps mean / max  leaf input ps mean / max  leaf stage ps mean  leaf input slew mean / max
=======================  ======  =====  ==================  ========================  ==================  ==========================
beside a leaf sibling    6       107    384.1 / 388.4       344.1 / 345.4             37.9                48.2 / 50.8
beside a memory sibling  60      1174   393.6 / 433.9       350.1 / 378.0             41.9                68.3 / 130.9
no sibling on the feed   267     5328   378.3 / 398.3       340.3 / 355.3             36.5                41.5 / 61.1
=======================  ======  =====  ==================  ========================  ==================  ==========================

Without the leaves on a sibling's feed the flops span 323.0 to 398.3 ps
(75.3 ps). The rebuild's database is gone, so it is compared by its record
(347.6 to 414.6 ps, 67.0): all 120 flops above 414.6 ps are on the six leaves
of ``clknet_5_15_0``, and the 4,362 below 347.6 ps are all behind clock gates
(vertical filter 2,278, horizontal filter 1,138, classifier 773, register
bank 173). The spread grew at both ends, and mostly at the early one, as a
whole population.

By branch and by depth the tree is two families:

=======================  =====  =====  =====  =====  ======
branch                   flops  min    mean   max    spread
=======================  =====  =====  =====  =====  ======
u_reg_bank               173    323.0  331.3  337.1  14.1
u_vertical_filter        2466   325.0  338.0  352.9  27.9
u_horizontal_filter      2355   336.2  348.1  361.8  25.6
u_classifier             1953   332.1  354.1  386.8  54.7
ungated (clk_core_regs)  6610   361.0  381.1  433.9  72.9
=======================  =====  =====  =====  =====  ======

=====  =====  =====  =====  =====  =====  ======
depth  gates  flops  min    mean   max    spread
=====  =====  =====  =====  =====  =====  ======
8      0      6610   361.0  381.1  433.9  72.9
8      1      1953   332.1  354.1  386.8  54.7
9      1      4821   325.0  342.9  361.8  36.8
10     1      173    323.0  331.3  337.1  14.1
=====  =====  =====  =====  =====  =====  ======

The ungated tree is no deeper than the gated ones and still the latest: its
level-4 buffers get
the clock at 167 to 171 ps, behind the trunk net above, where the gated
tree's level-4 cells get it at 133 to 145 ps; at the leaves' outputs the
ungated tree averages 379.7 ps and the gated leaves 340 ps. After the tree,
on placement parasitics, ``4_1_cts.log`` read 320.9 to 398.2 ps at SS for the
registers and memories; the routed trunk and feed wires added the rest.

Histogram of clk_core flop insertion at SS, 5 ps bins (``g`` behind a clock
gate, ``u`` on the ungated register tree; one character is about 26 flops)::

     320-325      20  g
     325-330     422  gggggggggggggggg
     330-335     578  gggggggggggggggggggggg
     335-340    1064  gggggggggggggggggggggggggggggggggggggggg
     340-345    1563  ggggggggggggggggggggggggggggggggggggggggggggggggggggggggggg
     345-350    1204  ggggggggggggggggggggggggggggggggggggggggggggg
     350-355    1013  gggggggggggggggggggggggggggggggggggggg
     355-360     525  gggggggggggggggggggg
     360-365     404  ggggggguuuuuuuu
     365-370     600  guuuuuuuuuuuuuuuuuuuuuu
     370-375    1188  ggguuuuuuuuuuuuuuuuuuuuuuuuuuuuuuuuuuuuuuuuuu
     375-380    1589  gggguuuuuuuuuuuuuuuuuuuuuuuuuuuuuuuuuuuuuuuuuuuuuuuuuuuuuuuu
     380-385    1325  gggguuuuuuuuuuuuuuuuuuuuuuuuuuuuuuuuuuuuuuuuuuuuuu
     385-390    1158  gguuuuuuuuuuuuuuuuuuuuuuuuuuuuuuuuuuuuuuuuuuuu
     390-395     362  uuuuuuuuuuuuuu
     395-400     226  uuuuuuuuu
     400-405     139  uuuuu
     405-410      44  uu
     410-415      13  u
     415-420      42  uu
     420-425      49  uu
     425-430       9  u
     430-435      20  u

Item 3: the worst setup path at SS
----------------------------------

The path (``setup_path_func_slow.txt``, ``report_checks -path_delay max
-format full_clock_expanded -fields {slew cap fanout input_pins}``, data part;
the launch clock reaches the register at 386.4 ps through eight cells, the
capture clock ``memory_wdata[0][58]`` at 1376.0 ps)::

   Fanout    Cap   Slew  Delay   Time   Description
        3    3.4   49.0   79.4  465.8 v u_line_store.horizontal_wait_read[0]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
                   49.0    0.7  466.5 v place14555/A (BUFx10_ASAP7_75t_SL)
        3   31.4   20.5   34.3  500.8 v place14555/Y (BUFx10_ASAP7_75t_SL)
                  181.5   60.1  560.8 v place14554/A (BUFx12f_ASAP7_75t_SL)
        3   20.3   24.5   43.1  604.0 v place14554/Y (BUFx12f_ASAP7_75t_SL)
                   99.5   31.8  635.8 v _139995_/B (AND2x4_ASAP7_75t_SL)
        1    1.2   14.7   34.0  669.7 v _139995_/Y (AND2x4_ASAP7_75t_SL)
        2    1.8   60.0   17.0  686.9 ^ _139996_/Y (AOI21x1_ASAP7_75t_SL)
        2   10.4   69.4   42.2  729.1 ^ _139998_/Y (AO21x2_ASAP7_75t_SL)
                   71.5    6.9  736.0 ^ place11316/A (BUFx6f_ASAP7_75t_SL)
        2   34.8   57.0   27.6  763.6 ^ place11316/Y (BUFx6f_ASAP7_75t_SL)
                  243.8   80.5  844.1 ^ place11315/A (BUFx12f_ASAP7_75t_SL)
        6   17.3   30.2   31.5  875.6 ^ place11315/Y (BUFx12f_ASAP7_75t_SL)
                   46.9   11.7  887.3 ^ place11307/A (BUFx24_ASAP7_75t_L)
       94   68.9   40.8   39.4  926.7 ^ place11307/Y (BUFx24_ASAP7_75t_L)
                  193.6   63.4  990.1 ^ _167648_/A (NOR2x1_ASAP7_75t_L)
        1    0.7   49.2   34.3 1024.3 v _167648_/Y (NOR2x1_ASAP7_75t_L)
        2    1.2   21.0   34.4 1058.8 v _167649_/Y (AO21x1_ASAP7_75t_L)
        1    0.6   12.8   28.6 1087.5 v _168807_/Y (OR2x2_ASAP7_75t_L)
        2    2.5   22.1   25.1 1112.7 v _168808_/Y (OA21x2_ASAP7_75t_L)
        1    0.5   24.9   13.7 1126.7 ^ _168809_/Y (NAND2x1_ASAP7_75t_L)
        1   17.5  107.1   55.4 1182.2 ^ _168810_/Y (OA211x2_ASAP7_75t_SL)
                  125.7   24.3 1206.5 ^ place10599/A (BUFx6f_ASAP7_75t_L)
        1   23.4   56.4   42.9 1249.5 ^ place10599/Y (BUFx6f_ASAP7_75t_L)
                  128.6   40.2 1289.7 ^ _168811_/B (AO21x1_ASAP7_75t_L)
        1    0.6   15.8   29.9 1319.5 ^ _168811_/Y (AO21x1_ASAP7_75t_L)
                   15.8    0.0 1319.6 ^ u_line_store.memory_wdata[0][58]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                               1319.6   data arrival time
                               1339.5   data required time (uncertainty -30.0, CRPR +16.6, setup -23.1)
                                 19.9   slack (MET)

The data path takes 933 ps, 320 ps of it in wires: the read pointer's
buffer tree (114.4 and 96.5 um), the select's buffer tree (38.5, 150.3, 57.6
and 74.1 um) and the multiplexed word's way to the register (90.4 and
107.4 um). The 94-load net is ``net11301`` of ``place11307`` (BUFx24), whose
pins span 18.8 by 6.7 um; it is one branch of a 25-buffer tree below the
signal ``_073517_`` from ``_139998_``. That signal's fanin starts at
``horizontal_wait[0..2][2]`` and ``horizontal_wait_read[0..1]``, and through
25 buffers it reaches 619 logic inputs (539 AO21x1 and 80 NOR2x1): 88 bits of
each of the seven ``memory_wdata`` words and three ``memory_ce``.

What makes the fanout (``rtl/line_store.sv``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Row 7 and the flags wait for the horizontal filter in a three-entry FIFO,
``horizontal_wait`` (lines 715 to 761), read by the two-bit pointer
``horizontal_wait_read``: ``assign horizontal_done =
horizontal_wait[horizontal_wait_read]`` is a 3:1 multiplexer of the whole
148-bit entry. The entry's ``base`` field (bits 3:1, after ``event_line``) is
the rotation of the window: ``write_base = horizontal_done.base`` (line 767),
and ``write_rotated = rotate_up(write_rows, write_base)`` (line 435) rotates
the seven 88-bit words in three steps of 1, 2 and 4 rows (lines 136 to 149),
each step a row of 616 two-input multiplexers selected by one bit of
``write_base``, before ``memory_wdata[j] <= {40'b0, write_rotated[j]}`` (line
465). Bit 2 of the entry is ``base[1]``, the select of the two-row step. The
synthesized multiplexers want the select and its complement, so each base
bit is made twice at the FIFO's output, and each of the six signals reaches
about 618 inputs across the seven memories' words:

===========  ====================  ========================  ==============
base bit     read mux output       logic inputs reached      buffers
===========  ====================  ========================  ==============
``base[0]``  _140017_, _140006_    618, 618                  28, 17
``base[1]``  _139998_, _140037_    619, 620                  25, 22
``base[2]``  _140051_, _140047_    618, 618                  33, 25
===========  ====================  ========================  ==============

So the worst path is the pointer's decode of the FIFO entry (3:1 multiplexer)
followed by a broadcast of its result to 1,236 to 1,239 select inputs per bit
across the write crossbar, all in the cycle before the write.
``setup_whatif.tcl`` takes those paths out of timing (``set_disable_timing``
on the six read multiplexer outputs), and then also the read pointer's:

=======================================  ========  ==============================  ======================
paths at SS (func)                       worst     memory_wdata D: worst, median   endpoints within 60 ps
=======================================  ========  ==============================  ======================
as routed                                +19.9 ps  +19.9, +90.8 ps                 247
without paths through the base selects   +31.0 ps  +63.0, +204.0 ps                106
and without paths from the read pointer  +31.0 ps  +114.2, +256.1 ps               106
=======================================  ========  ==============================  ======================

Without the selects the worst path is
``u_horizontal_filter.g_lane[1].u_lane.strong_stage1[9]`` at +31.0 ps, then
``u_output.out_tdata[20]`` at +32.0 and ``vertical_wait_read[0]``'s paths at
+33.1 ps (the vertical FIFO has the same form).

The RTL change
~~~~~~~~~~~~~~

The base of the entry to be written is in the FIFO six cycles before the
write (written at ``process_stage[VERTICAL_LATENCY]``, read at
``process_stage[HORIZONTAL_DONE]``), and slots are two cycles apart, so the
pointer does not move in the cycle before the write. A register loaded at
``process_stage[HORIZONTAL_DONE-1]`` from
``horizontal_wait[horizontal_wait_read].base`` holds the same value at the
write and keeps the latency: the 3:1 multiplexer and the decode move into the
cycle before. Two forms:

- one-hot selects per memory: for each memory j, seven registered bits
  ``write_select[j][r] = ((j - base) mod 7 == r)``, each driving the 88 bits
  of that memory's word through a 7:1 AND-OR in place of the rotation. 49
  flops (about 18 um2), and by cell areas about 320 um2 of AND-OR (two
  AO222, an AND2 and an OR3 a bit) against about 200 um2 for today's 1,848
  two-input multiplexers, so some 140 um2 (1%) in all. Each select net stays
  beside its memory's 88 registers, and the registers are all distinct, so
  synthesis keeps them.
- duplicated binary selects: the three ``base`` bits registered in seven
  copies, one per row of each rotation step, 21 flops (about 8 um2), with the
  rotation kept; the copies need a keep attribute against merging.

Either removes the pointer decode and the select buffer trees (150 buffers
today) from the path. The new register's own path is a clock-to-Q, one
buffer and today's 330 ps from the multiplexer input to ``memory_wdata``;
from the stages above, that leaves about 440 ps of slack. The what-if above
is the expected gain: the memory_wdata endpoints from +19.9 to +63.0 ps, the
block from +19.9 to +31.0 ps at SS, set then by the horizontal filter. The
data bits of the FIFO entry still pass the pointer's 3:1 multiplexer;
registering the whole head (148 more flops, about 54 um2) would take the
memory_wdata endpoints to +114.2 ps but not the block past +31.0 ps. The
change is to frozen RTL and needs its reason in the commit; the equivalence
and bench runs of sign-off cover it.

Proposals for the open items
----------------------------

- Hold buffers: stitch the scan chains by clock gate first and by place
  within it (``flow/scan_stitch.tcl``'s ``clock_port`` already walks each
  flop's clock through the gates), and after the tree by leaf. The 2,125 hops that change
  branch today call for 5,861 buffers; as hops within a branch (0.19 buffers
  each today) they would need about 400, so about 5,400 fewer buffers and
  some 5,900 tree, hold and repair cells against DR-11's 9,000.
- Clock spread: give each memory sibling a buffer of its own at the tap,
  fed from the net one level above its leaf's feed, so that the channel wire
  hangs on no net that feeds flops' leaves and the memory keeps about its
  latency. The 1,174 flops on those feeds would join the rest, and the SS
  spread would go from 110.9 to about 75 ps; the remaining gap between the
  gated branches and the ungated tree's long trunk net is for a shared
  trunk, not for delaying the gates, which the hold what-if shows to cost
  hold.
- Worst setup path: register the write crossbar's rotation select one cycle
  ahead as one-hot selects per memory (49 flops), keeping the latency. At SS
  the memory_wdata endpoints would go from +19.9 to +63.0 ps and the block to
  +31.0 ps, with the 247 endpoints within 60 ps down to 106.
