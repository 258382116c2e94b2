Rebuild from a clean checkout, and the first ECO trials
========================================================

This run rebuilt ``dbf`` from a clean checkout of commit e5a5fbe with
``make signoff NUM_CORES=10``, after two changes to the flow. Synthesis now
keeps register arrays word by word, so that the final netlist's flops carry
the RTL's names, and a new stage, ``flow/eco.tcl``, repairs the routed
database at sign-off's own parasitics. The flow stages from synthesis to the
base GDS ran in that one make run, and no later commit changes them. The ECO
stage (with ``flow/eco.tcl`` of commit 24bffc8) did not route clean, so the
run was stopped there, and sign-off and the own checks were run on the base
layout of the same build, with the configuration of commit f9a90c9, which
points them back at it.

.. image:: rebuild.png
   :width: 600

Synthesis and the rtl proof
---------------------------

In the first full pass the rtl check paired 10,047 of 13,591 registers with
nothing or with the wrong RTL bit. Synthesis was the cause. The memory pass of
``synth`` widened 18 register arrays whose words are written together (for
example ``u_vertical_filter.stage2_main`` by two, ``window_centre`` by four and
``filtered_columns`` by eight), so netlist ``stage2_main[0][159]`` was RTL
``stage2_main[1][0]``. It also dropped the constant lanes 54, 55, 61, 62, 68
and 69 of ``u_reg_bank.shadow`` and renumbered the rest, pulled 14 address
registers into read ports, where they lost their names, and fsm recoded three
state machines to one-hot. ``flow/synth.tcl`` now runs the coarse steps of
``synth`` itself, without fsm and with ``memory_collect`` and ``memory_map``,
as the check reads the RTL. On a netlist from the new script the rtl check
passed in 374 s, also after scan replacement and stitching. Cells went from
99,415 to 99,847 (+0.4%), flops from 13,637 to 13,622, and the synthesized
area by 0.2%, inside the frozen outline.

Flow stages
-----------

All stages ran at ten threads, beside the ECO trials below and a CI run, so
their times are upper bounds:

===============================  ========  =======================================
stage                            minutes   result
===============================  ========  =======================================
synthesis and scan replacement   3
floorplan and power grid         2
placement                        14        scan chains stitched (16)
clock tree and its repair        3         835 tree buffers, 5,701 hold buffers;
                                           +20.3 ps setup, +7.1 ps hold legalized
global route and repair          21        0 overflow; -93.5 ps setup and -69.0 ps
                                           hold before repair, +13.3 ps and
                                           -3.6 ps after
detailed route                   38        70 markers after ten iterations, 23.5 GB
fill, final report, GDS          6
===============================  ========  =======================================

That is 87 minutes from the checkout to the GDS (21:53 to 23:20). The global
route's repair added 60 buffers for slew, 49 buffers, 160 resized cells and 2
clones for setup, and 838 hold buffers. The first full pass had ended its
global route at -4.2 ps and -12.9 ps.

All 70 router markers are on M3, between signal wires and the M3 bars of the
grid's via stacks from the M2 rails to the M5 straps (69 spacing and one
corner spacing). Each bar is 0.56 um wide, under every strap at every rail.
The marker nets are mostly scan-enable nets. The three V5 markers of the first
pass did not come back.

Demand over raw tracks from the global route's guides, worst layer per 2.28 um
bin (``flow/heatmap.py``), peaks at 0.86 on M2 along the south edge:

.. image:: rebuild-congestion.png
   :width: 600

ECO on the routed database
--------------------------

``flow/eco.tcl`` reads sign-off's extraction of the routed base layout
(``signoff run --only parasitics -D variant=base``, 5 minutes), repairs slew,
buffers each ``scan_out`` port, repairs setup and then hold, legalizes only the
new and resized cells, and routes only the nets whose pins changed, the nets
with router markers and the 261 scan-enable nets. It read the same slack as
sign-off. On the first full pass's layout that was -48.87 ps setup and
-9.94 ps hold against sign-off's -48.9 and -9.9.

It was tried four times on the first full pass's layout and once in the
rebuild. Repair went the same way each time: eight to ten buffers and some
resizing took setup to the 20 ps margin and slew misses to one or two pins,
and 300 to 400 hold buffers took hold to +8.0 ps. Routing undid it:

=====  =====================================  ======================================
trial  routing                                result, the flow's own extraction
=====  =====================================  ======================================
A      access points computed for every pin   every net routed again (73,000 markers
       first                                  in the first iteration); -47.0 ps
                                              setup, 73 slew pins
B      only the changed nets                  stopped on a flop's SE pin with no
                                              access point (DRT-1231)
C      as B, scan-enable nets routed anew     routed, 77 markers; -58.6 ps setup,
                                              85 slew pins
D      as C, repair with placement estimates  killed for memory, beside the
                                              rebuild's detailed route (48 GB)
E      as D, in the rebuild                   stopped twice on other pins (an SI
                                              and a D pin); the third attempt in
                                              the same session stayed near 9,000
                                              markers for ten iterations; -61.9 ps
                                              setup, 44 slew pins
=====  =====================================  ======================================

Two causes are known. In trials A to C repair had no wire model for the nets it
changed (EST-0027, wire load), so a new buffer's net counted as free. The
worst path runs from a slot-select register through a buffer of 91 loads
across the whole write crossbar, and its last wire alone costs about 100 ps.
Trial E estimated changed nets from placement, which did not change the
outcome, because the router again moved far more than the changed nets. The
second cause is that the router rips up untouched nets around the new cells,
and their pins have no access points unless the net is being routed. A
detailed route that stops on such a pin leaves its partial wiring in the
database, and the next attempt in the same session starts from that. The next
step is to write the database before detailed routing and to start each
attempt in a new session from it, with the nets of every stopping pin
stripped, and to judge the repair at global-route parasitics of the changed
nets rather than at placement estimates.

Sign-off of the rebuild
-----------------------

``signoff run signoff/dbf.toml -j 12 --record`` took 22 minutes. Its first
run ended FAIL for two reasons that were not misses of the design as listed:
the drc row in ``signoff/pending`` was stale, because drc now passes, and the
clock-pin slew of four flops was a new miss with no row. With the pending rows
brought up to date (commit 0af75d8) the run was repeated for the verdict
(OPEN: 24 checks pass, four are open and six do not apply, in 28 minutes
beside the own checks and a CI run).

==============  ====================================================================
check           result
==============  ====================================================================
slack           setup at SS -32.4 ps in func, 39 endpoints (worst
                ``vertical_wait_read[0]`` to ``g_lane[3].lane_samples[18]``); hold
                at FF -19.8 ps, 27 endpoints, in func and shift (worst
                ``memory_we[5]`` to the ``g_line[5]`` memory's ``we_in``)
electrical      157 pins over 320 ps of slew at SS, 119 at TT, 151 at FF (worst
                379 ps at SS, 406 ps at FF); 16 ``scan_out`` ports without a buffer
clocks          4 of 13,622 flop clock pins over 60 ps at TT (111.0 ps at
                ``u_classifier.alpha_q[9]``); port skew and the tree pass
routing         70 markers on M3, as above
rtl             pass: 78 outputs, every register and macro input proved, 180 of
                42,607 points on 20,000 random cycles (985 s)
drc             pass on the 107 of 532 windows that the deck drew
equiv, gatesim  pass
lvs             clean
power, ir       77.2 mW on the workload; worst drop 17.4 mV (2.49%) on VDD and
                16.9 mV (2.41%) on VSS, fed only at the north and south M7 pins
==============  ====================================================================

The four flops with slow clock pins hang on the leaf buffer
``clkbuf_leaf_87`` of the gated classifier clock, which stands at x = 196 um
beside 13 of its sinks and drives ``alpha_q[4]``, ``[5]``, ``[7]`` and ``[9]``
83 to 108 um to the west on the same net (33 fF of wire). The tree's sink
clusters are meant to stay within 50 um, so the cause is still to be found in
the tree stage's log. The first full pass had no such leaf.

The worst paths at SS and FF in both modes are in ``rebuild-paths.txt``. The
drop maps from sign-off's node voltages (worst node per 2.28 um bin):

.. image:: rebuild-ir-vdd.png
   :width: 500

.. image:: rebuild-ir-vss.png
   :width: 500

Before and after
----------------

======================================  ======================  ======================
figure                                  first full pass         rebuild
======================================  ======================  ======================
synthesized cells                       99,407                  99,839
placed standard cells                   105,908                 106,417
standard cell area (um2)                14,115.2                14,153.4
setup / hold at global route (ps)       -4.2 / -12.9            +13.3 / -3.6
router markers                          78 (3 on V5)            70 (all M3)
setup WNS at SS, sign-off (ps)          -48.9, 53 endpoints     -32.4, 39 endpoints
hold WNS at FF, sign-off (ps)           -9.9, 10 endpoints      -19.8, 27 endpoints
slew pins over the limit at SS          36                      157
clock-pin slew at TT (ps)               49.4                    111.0 on 4 flops
drc markers                             1                       0
rtl proof                               fails (names)           passes
power (mW)                              76.92                   77.17
IR drop VDD / VSS (mV)                  17.3 / 16.1             17.4 / 16.9
wire length (um)                        805,759                 802,900
======================================  ======================  ======================

Slack, slew and the clock pins will move with the ECO once it routes clean;
the slew misses come from nets that the global route's repair could not see in
detail. Not run in this record: ``make selftests`` (unchanged checks), and the
ECO's own sign-off.
