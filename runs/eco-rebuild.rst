Rebuild with the narrow grid stacks, the leaf siblings and the ECO rounds
==========================================================================

This run rebuilt ``dbf`` from a clean checkout of commit c4902b5 with
``make signoff NUM_CORES=8``, the first time that one make run went from the
checkout through the ECO, sign-off and the own checks. Three changes to the
flow since the last rebuild (``rebuild.rst``) were judged by it:

- the power grid's M2 to M5 via stacks are two cuts wide instead of sixteen
  (``flow/pdn.tcl``), for the 70 router markers against their M3 bars;
- after the clock tree, registers more than 50 um from their leaf buffer get
  a sibling of that buffer at their centre (``flow/post_cts.tcl``), for the
  four classifier flops with slow clock pins;
- the ECO ends before detailed routing and routes each attempt in a session
  of its own (``flow/eco_route.tcl``), with the nets of the cells beside every
  changed cell routed anew.

The ECO's later rounds were added after this run, from what it showed, and
were run one at a time, outside a make run, on the same build with the scripts of the commits named
below. A later make run of the whole target at commit 2bb9a73
(``one-run-rebuild.rst``) repeated all four rounds and gave the same
round-four database.

.. image:: eco-rebuild.png
   :width: 600

The make run
------------

At eight threads, with ECO trials and a CI run beside it for part of the time:

================================  =============  ====================================
stage                             minutes        result
================================  =============  ====================================
synthesis and scan replacement    3.3            99,839 cells
floorplan and power grid          1.7            26,764 VDD and 26,978 VSS stacks of
                                                 two cuts
placement                         11.6           16 chains stitched
clock tree and its repair         3.1            824 tree buffers, 8 memory and 4 leaf
                                                 siblings, 5,582 hold buffers (its
                                                 count); +21.1 ps setup, +6.4 ps hold
global route and repair           30.5           0 overflow; -116.1 / -62.9 ps before
                                                 repair, +6.8 / -3.5 ps after (746
                                                 hold buffers took 22.5 minutes)
detailed route                    35.4           0 markers after ten iterations,
                                                 20.9 GB
fill, final report, GDS           5.7
sign-off's extraction of base     0.8
ECO round one, repair             5.0            352 cells added, 23 resized
ECO round one, routing            23.5           two attempts (below), 0 markers
ECO round one, fill and GDS       7.5
sign-off                          about 23       FAIL, see below
own checks                        about 10       all pass
================================  =============  ====================================

That is 161 minutes (02:03 to 04:44), 91 of them to the base GDS. The make
run ended with exit status 2 because sign-off's verdict was FAIL: the routing,
clocks and electrical rows of ``signoff/pending`` had nothing left to cover
(those checks now pass), and a pending row that covers nothing fails the
verdict. Slack was the one open check.

The base layout
---------------

Detailed routing ended with no marker, against 70 on M3 in the last rebuild.
All 70 had been spacing between a scan-enable net's M2 to M3 via, on the track
beside a VSS rail, and the 0.56 um M3 bar of a sixteen-cut stack under an M5
strap; the two-cut stacks leave room for those vias. Sign-off's ir check went
from 17.4 mV (2.49%) to 19.3 mV (2.76%) on the worst rail with the narrower
stacks, inside the 3% of the specification.

The tree builder left four leaves with registers more than 50 um away, and
each got a sibling: one register of ``clk_core``, one of a horizontal-filter
lane and two pairs of the classifier's gated clock. Sign-off's clocks check
now passes; on round one's layout the own check reads at most 51.5 ps of clock-pin slew at SS and
43.6 ps at TT. The spread of ``clk_core`` arrivals at the flops is 323.0 to
433.7 ps at SS (110.7 ps; the last rebuild had 67.0 ps): the siblings stand
at the far registers and their inputs hang on the leaf buffers' feeds, so
those registers are clocked later. No skew limit applies, and hold repair
covers it.

Demand over raw tracks from the global route's guides, worst layer per
2.28 um bin (``flow/heatmap.py``), peaks at 0.91 on M2 near the middle of the
logic area:

.. image:: eco-rebuild-congestion.png
   :width: 600

ECO round one
-------------

The ECO read sign-off's extraction of the base (``signoff run --only
parasitics -D variant=base``): -41.1 ps setup (TNS -325 ps), -16.2 ps hold at
FF (TNS -740 ps) and 190 slew pins. Repair took that to +22.8 ps and +8.0 ps
with no slew pin, adding 352 cells and resizing 23. The nets of 375 changed
cells and of their 913 neighbours in the same row were routed again (753 and
1,084 nets).

The first routing attempt stopped nine minutes in on the SI pin of
``u_line_store.centre_item[20]`` (DRT-1231), a flop that was neither changed
nor beside a changed cell. The second attempt, from the same saved database
with that pin's net stripped, went on to no marker. In
the router's source, that error comes when none of a pin's access points
falls inside the worker's box; on this build it stopped once.

Sign-off's extraction of round one read -30.1 ps setup on 14 endpoints
(TNS -191 ps), -2.5 ps hold on one memory's write enable and no slew pin,
which the sign-off run of the make run confirmed. The worst path, from
``horizontal_wait_read[0]`` to ``memory_wdata[0][24]``, runs through a wire
buffer that repair had put at the driver of an 87-load net across the write
crossbar: estimated from placement, the wire to the critical load cost
32.2 ps, and routed it cost 138.7 ps. Repair estimates every net it changes
from placement, and for a net of that size and span the estimate is far
below the routed wire.

ECO round two
-------------

Round two (commit 6fa1f07) starts from round one's layout at sign-off's
extraction of it, and keeps setup repair to cells of the same footprint, that
is threshold-voltage swaps, at a 30 ps margin. A second round with every move
stopped in rebuffering on a net that round one had changed, whose global
route reached one of its three pins (RSZ-0074), and an earlier form stopped on
EST-0104 until the parasitics were loaded again after global routing started.
Repair made 99 swaps and added 7 hold buffers (+30.4 ps and +8.0 ps before
routing); the nets of the swapped cells and of their 235 neighbours were
routed again, in one attempt, to no marker.

At sign-off's extraction of round two, setup passes at +9.0 ps. Hold misses
by 2.7 ps at the same memory pin, and pins exceed the 320 ps slew limit (2
at SS up to 321.3 ps, 4 at TT, 17 at FF up to 337.2 ps), on two nets that only lay
beside swapped cells and were routed again: the 72-load net of ``place11213``
and the 5-load net of ``place11993``.

ECO round three
---------------

Round three (commit dbdd6f4) starts from round two's layout and keeps
repair_design to the same footprint as well. It compares cells by footprint,
the master's name without its threshold-voltage suffix, so that a swap keeps
its nets' wires, and a neighbour's net of more than 16 pins keeps its wires
too. repair_design took the slew pins from 19 to 2 (one buffer and swaps), and
setup swaps and 7 hold buffers gave +31.0 ps and +8.0 ps before routing; 18
changed nets and 23 of neighbours were routed, in one attempt, to no marker.

At sign-off's extraction of round three, setup passes at +19.9 ps and slew at
FF passes, but two pins on the 5-load net of ``place11993`` stay 1.3 ps over
the limit at SS, and the memory pin misses hold by 2.8 ps. The routed path to
it (``memory_we[4]``, an inverter and two wire buffers) is the same as before
the round: repair_timing -hold had read the miss as mended by a buffer on
another branch of the net, whose new parasitics it estimated from placement.

ECO round four
--------------

Round four (commit a66e313) repairs, by targeted edits, only what sign-off
still failed: the driver of the slew net, ``place11993``, is sized up from BUFx5 to BUFx6f,
and a BUFx2 (``eco_hold_0``) goes in front of the memory's ``we_in``. Before
routing that read +19.9 ps setup, +7.9 ps hold and no slew pin; 4 changed nets
and 2 of neighbours were routed again. It routed in one
attempt to no marker. At sign-off's extraction, setup is +19.9 ps, hold
+7.9 ps, and no pin is over the slew limit.

Sign-off
--------

``signoff run signoff/dbf.toml -j 8 --record`` on round four, at commit
c18095a with ``signoff/pending`` empty, took 23 minutes and ended
**SIGNOFF PASS**: 28 checks pass and six do not apply (frozen, antenna,
rebuilt, levels, faults, record). The same run on round two (commit 192155a)
had ended OPEN with slack and electrical open, and the make run's sign-off
on round one FAIL as described above.

==============  ====================================================================
check           result on round four
==============  ====================================================================
slack           setup at SS +19.9 ps, hold at FF +7.9 ps, both modes
electrical      no pin over the slew or capacitance limits at SS, TT or FF
clocks          pass; clock-pin slew at most 43.6 ps at TT
routing         0 markers; no opens, shorts or wires outside the die
rtl             pass: 186 of 42,607 points on 20,000 random cycles, the rest proved
drc, lvs        pass, clean
power, ir       76.7 mW on the workload; worst drop 19.3 mV (2.76%) on VDD and
                17.8 mV (2.55%) on VSS, fed only at the north and south M7 pins
==============  ====================================================================

The worst paths at SS and FF in both modes are in ``eco-rebuild-paths.txt``.
The drop maps from sign-off's node voltages (worst node per 2.28 um bin):

.. image:: eco-rebuild-ir-vdd.png
   :width: 500

.. image:: eco-rebuild-ir-vss.png
   :width: 500

Own checks
----------

``make -k own-checks CLOCK_SPEF_DIR=build/signoff/dbf/parasitics`` on round
four (11 minutes, beside sign-off): all pass. The reset check passes on the RTL
and on the final netlist, all 16 chains flush (1,048 shift cycles), the band
holds no block shape on M7, the GDS has no shape on M8, M9, V7 or V8, SLVT is
0.24% of 108,269 cells, utilization 49.88%, chains of 61 to 904 flops, and
the clock check gives the insertion and skew above. ``make selftests`` was
not run; the checks did not change.

Before and after
----------------

======================================  ======================  ======================
figure                                  rebuild (base layout)   this run (ECO round 4)
======================================  ======================  ======================
placed standard cells                   106,417                 108,269
standard cell area (um2)                14,153.4                14,265.1
router markers                          70 (all M3)             0
setup WNS at SS, sign-off (ps)          -32.4, 39 endpoints     +19.9
hold WNS at FF, sign-off (ps)           -19.8, 27 endpoints     +7.9
slew pins over the limit at SS          157                     0
clock-pin slew at TT (ps)               111.0 on 4 flops        43.6
clk_core spread at SS (ps)              67.0                    110.9
tree, hold and repair cells             9,086                   11,287
power (mW)                              77.17                   76.65
IR drop VDD / VSS (mV)                  17.4 / 16.9             19.3 / 17.8
wire length (um)                        802,904                 749,862
sign-off verdict                        OPEN, 4 open            PASS
======================================  ======================  ======================
