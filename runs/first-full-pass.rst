First full pass
===============

This is the first run of ``dbf`` from synthesis to GDS and the full sign-off.
It took the RTL of commit 8c99a00 (unchanged since the trial netlist) through
the flow of ``flow/config.mk`` and ``flow/route.mk`` at ten threads, with the
outline that is now frozen in ``flow/outline.mk``. Three trial runs on the way
changed the floorplan, the memories' clock buffers and the reduced platform.
Each is described below, and the figures in the tables come from the final run
unless a column says otherwise.

.. image:: first-full-pass.png
   :width: 600

Floorplan
---------

In the first route trial the line buffer groups were spread evenly along the
north edge, and the placer filled the gaps between them with logic. We first
put the groups side by side and left the rest of the row open. The placer then
put 4,451 cells into the pocket under the statistics memory and more into the
strip east of the last group, and the line store's write crossbar ran from the
pocket to the east strip and back. Its nets could only cross the row over the
macros, and global-route timing showed it (run A below). The write data of
line buffer 0, for example, went from a slot register at x = 212 um to a mux
at x = 44 um, back east to x = 243 um and then to its register in the pocket
at x = 20 um.

The fix keeps the whole macro row free of logic with one soft blockage, so the
crossbar is placed below the row, where every memory's channel opens. The
logic then fills the 94 um below the row at about 55%, and the target density
went from 0.58 to 0.62. The groups were first one grid step apart, which left
three slivers of row, 0.65 um wide, between back-to-back macros. Their end caps
and taps were not reached by the grid (PSM-0069 on VDD in the flow's own
check), so the groups now abut. Their x is no longer on the 2.16 um grid, and
only their y, which keeps the M4 pins on the tracks, still is.

==========================================  ===============  ===============  ===============
global route, before and after its repair   first trial      A: row open      final
==========================================  ===============  ===============  ===============
setup WNS at SS before repair (ps)          -1,786           -874             -95
setup TNS at SS before repair (ps)          -274,450         -112,579         -3,151
hold WNS at FF before repair (ps)           -245             -73              -72
overflow                                    58 to 1,560      0                0
setup WNS at SS after repair (ps)           not repaired     -137 (stopped)   -4.2
hold WNS at FF after repair (ps)            not repaired     not reached      -12.9
==========================================  ===============  ===============  ===============

Run A's setup repair took 23 minutes and ended at -137 ps with 281 endpoints
still failing, all on the line store's write data, so we stopped it.

Clock tree
----------

The tree was built as the first trial proposed: clusters of at most 20 sinks
within 50 um, no dummy loads, BUFx12 on an M5 and M6 wire model, and an 8 ps
hold margin from the tree on. The memories' clock pins are taken off before
the tree and hung on it afterwards, each from a copy of the leaf buffer nearest
its pin. In the trials that copy stood beside the leaf buffer and drove up to
90 um of wire into the pin's 25 fF, and the memories' clock pins had 95 ps of
slew at typical against sign-off's 60 ps. The copy now stands at the clock pin,
at the top of the channel, with the long wire on its input.

=====================================  ==================  ==================
after the tree and its repair          first trial         final
=====================================  ==================  ==================
tree buffers (and memory copies)       2,661               823 (8)
flop insertion at SS (ps)              345 to 428          331 to 414
flop insertion at FF (ps)              199 to 264          187 to 248
memories at SS (ps)                    410 to 461          388 to 410
memory clock-pin slew, typical (ps)    95                  22
hold cells after the tree              10,666              5,582
hold cells added at global route       not run             1,438
setup WNS at SS, legalized (ps)        +19.2               +20.3
hold WNS at FF, legalized (ps)         +12.4               +5.8
=====================================  ==================  ==================

The memory slews are from ``checks/clock_tree.tcl`` on the tree database with
placement parasitics. Tree, hold and repair cells come to about 7,950, inside
the 9,000 of DR-11.

Global routing
--------------

``flow/route_global.tcl`` routes once with congestion allowed and stops on any
overflow. Otherwise it repairs slew, setup and hold at global-route parasitics,
each followed by legalization and an incremental route. Pin access and routing
took about 11 minutes and the repair 13, most of it hold. The final run's
repair added 48 buffers for slew, 30 buffers and 88 resized cells for setup and
1,438 hold buffers. It left one hold endpoint at -12.9 ps
(``g_line[3]`` ``wd_in[64]`` at FF) and two write-data registers of
``g_line[1]`` at -4.2 and -1.5 ps at SS, with no overflow.

Demand over raw tracks from the global-route guides, per 2.28 um bin and worst
layer (``flow/heatmap.py``), peaks at 0.88 on M2 in the lower half. Macro and
strap blockages are not subtracted, so this is an estimate:

.. image:: first-full-pass-congestion.png
   :width: 600

Reduced platform
----------------

The first detailed route stopped in track assignment with signal 11
(``FlexTAWorker::initFixedObjs``). With M8 and M9 removed, the kit's Pad layer
and V9 sat directly above M7, so Pad became the eighth routing level. The
reduced platform now drops them too, and the stack and the extraction rules end
at M7.

Detailed routing
----------------

Detailed routing ran on the global route's guides at twelve threads. The
markers fell quickly and then stopped at 78:

=========  ==========
iteration  markers
=========  ==========
0          73,582
1          about 16,000
2          15,177
3          1,584
4          431
5          239
6          143
7          97
8 to 10    78
=========  ==========

The 78 are 72 M3 spacing and 3 M3 corner spacing markers between signal wires
and VSS, and 3 V5 cut spacing markers. The only VSS shapes on M3 are the pads
of the grid's via stacks from the M2 rails to the M5 straps, so the wires
crowd those stacks. In the first attempt the router then started its
stubborn-tile rounds, grew from 20 GB to over 48 GB and was killed with no
database written. ``route.mk`` now ends detailed routing after the tenth
iteration. The second attempt ran the same ten iterations from the same guides
at twelve threads and ended with the same 78 markers, in 36 minutes. Fill,
the final report and the GDS took six minutes more.

The routed design before fill, with the soft blockage over the macro row
(hatched), the M7 band (red) and the supply pins (green):

.. image:: first-full-pass.png
   :width: 600

Sign-off
--------

``signoff run signoff/dbf.toml -j 12 --record`` took 21 minutes and ended
OPEN: 23 checks pass, five are open in ``signoff/pending``, and six do not
apply (antenna, since ASAP7 has no antenna rules, record, since this run wrote
``runs/signoff.csv``, frozen, rebuilt, levels and faults). The first run ended
FAIL only because rows for checks that now pass were still pending; the
second, with those rows removed, wrote the same figures.

==============  ====================================================================
check           result
==============  ====================================================================
slack           setup at SS -48.9 ps, 53 endpoints, all ``u_line_store.memory_wdata``
                (worst ``memory_wdata[3][46]``); hold at FF -9.9 ps, 10 endpoints,
                memory inputs (worst ``g_line[6]`` ``ce_in``), the same in ``shift``,
                whose setup passes at 10 ns. Every check at TT passes
electrical      36 pins over Liberty's 320 ps slew at SS, 15 at TT, 42 at FF (worst
                417.5 ps at ``clone21983/A``); 16 ``scan_out`` ports without a buffer
routing         78 markers, as above
drc             one V5 spacing marker at (146.51, 112.50), on the net of the
                router's V5 markers
rtl             registers that synthesis merged or renamed have no partner, so
                10,047 next states and 5 outputs stay unproved
equiv, gatesim  final netlist proved equal to the synthesized one; all 9 bench runs
                pass on it from three random starts and all ones
lvs             clean
power, ir       76.9 mW on the workload; worst drop 17.3 mV (2.47%) on VDD and
                16.1 mV on VSS, fed only at the north and south M7 pins
clocks          pass: clock-pin slew and port registers near the mean at every corner
==============  ====================================================================

The drop maps from sign-off's node voltages (``flow/heatmap.py``, worst node
per 2.28 um bin) show the VDD drop highest in the M7 band, where the only path
to the supply pins is sideways on M6:

.. image:: first-full-pass-ir-vdd.png
   :width: 500

.. image:: first-full-pass-ir-vss.png
   :width: 500

The worst paths at SS and FF in both modes are in
``first-full-pass-paths.txt``, cut from sign-off's timing reports. The worst
setup path shows where the slack went. It loses 278 ps in one buffer,
``clone21983`` (BUFx4, 8.8 fF of load), whose input is the worst slew miss of
the electrical check (417.5 ps), at the end of 43.7 fF driven by a BUFx6f::

   4   43.7190    0.0391    0.0371    0.7445 ^ place12127/Y (BUFx6f_ASAP7_75t_SL)
  12    8.8493    0.0575    0.2785    1.0230 ^ clone21983/Y (BUFx4_ASAP7_75t_R)
                                                  -0.0489   slack (VIOLATED)

The clone was added by setup repair at global route, and the net to it was
only routed in detail afterwards. A slew repair of that one net would recover
most of the 48.9 ps.

Project checks
--------------

=================================  ==========================================================
check                              result on the final database, netlist and GDS
=================================  ==========================================================
``checks/reset_x.py``              PASS on the RTL and on the final netlist
``checks/scan_flush.py``           PASS, 16 chains, 1,049 shift cycles
``checks/band_m7.tcl``             PASS, 0 shapes on M7 in x 92.196 to 184.392 um
``checks/gds_layers.py``           PASS, no shape on M8, M9, V7 or V8
``checks/layout_figures.tcl``      PASS, SLVT 0.18% of 105,908 cells, utilization 49.57%
``checks/clock_tree.tcl``          PASS; clk_core 343 to 421 ps at SS (skew 78 ps),
                                   248 to 321 ps at TT, 195 to 265 ps at FF; worst
                                   clock-pin slew 49.4 ps at TT
=================================  ==========================================================

Next
----

- A scripted ECO on the routed database at sign-off's parasitics: slew repair
  first (it holds the worst setup path), then setup on the 53 write-data
  endpoints and hold on the 10 memory inputs.
- A buffer at each ``scan_out`` port, added where the chains are stitched.
- Keep register names through synthesis, so that the proof against the RTL
  can pair them.
- Keep signal wires off the grid's M3 via pads, or thin the M2 to M5 stacks
  where the markers sit.

Not checked
-----------

``make signoff`` was not run end to end from a clean checkout. The stages
were run one at a time, and the layout was built in a work folder of its own
and then moved into ``build/flow``. Their times add up to about two hours at
ten to twelve threads: placement 16 minutes, tree 3, global routing and
repair 22, detailed routing 36, fill, report and GDS 6, sign-off 20 and the
project checks about 8. The memories' timing rests on their typical-only view.
