Release 1.1
===========

Release 1.1 is commit 798fdec. It mends four faults of release 1.0 and
carries the flow work of ``runs/tree-and-scan.rst``. It was built from a clean
clone with an empty build folder at ten threads, signed off with ``make
signoff`` and judged with ``signoff run signoff/dbf.toml --release``.

What changed
------------

- Frame settings. A frame's first beat (TUSER) waited in the two-entry skid
  buffer while the line store was stopped, and the frame start, with its
  shadow load and FRAME_COUNT, was decided only when that beat reached the
  head. A register write made during the wait reached the frame it was not
  meant for. The register bank now holds the staged copy for each skid slot
  when a TUSER beat is accepted at the pins, and counts FRAME_COUNT and
  STATUS.FRAME_PARITY there (commit e5168d2). The bench runs ``accept_wait``
  and ``accept_two`` fail on the RTL before it and pass now.
- Memory checks. The memories' typical-only views were derated in their delays
  but not in their 50 ps setup and hold checks. ``-cell_check`` derates of 1.10
  now give 55 ps at SS and FF (commit 71b3a0a, ``checks/memory_derate.tcl``).
- Shift constraints. ``scan_en`` held at 1 on the port stops the clock of the
  kit's ICG in OpenSTA, so that read with the kit's Liberty every register
  behind the four clock gates lost its clock. The case value now goes on the
  scan flops' SE pins, and ``scan_en`` gets the 4 ns scan budget for the
  gates' own SE pins (commit 71b3a0a). On the placed database
  ``flow/check_flow.tcl`` counts 0 unconstrained endpoints or unclocked
  registers in shift, and 11,232 with the old constraints.
- Abstract. The abstract's whole-die obstructions on M1 to M6 covered every
  signal pin. It now has an opening at each pin on its layer and the layers
  above and below (commit da0a7b3), and ``checks/views_pin_access.tcl`` finds
  access to every signal pin in a small top.

How the run went
----------------

The clone was made at commit 71b3a0a, the last commit that changes what the
layout reads, and ``make layout NUM_CORES=10`` started on the empty build
folder at 13:03:07. When the layout had finished, its views were built and
committed (commit 7492783) and the clone was moved there by a fast-forward,
where ``make signoff NUM_CORES=10`` found every flow stage up to date and ran
the views, the sign-off with ``--record`` and the own checks. The recorded
figures were committed as 798fdec, the clone moved there, and the release run
followed in the same folder. Between the two commits no file that the
layout reads changed: the diff touches the bench and its cases,
``design.json``'s run list, ``checks/``, the top ``Makefile``, ``.ci/run``,
``flow/check_flow.tcl`` and the views' scripts, ``doc/``, ``runs/``,
``views/`` and the README.

=====================================  ===========  ========  ==========================
step                                   end          minutes   result
=====================================  ===========  ========  ==========================
synthesis                              13:07:47     4.7       99,092 cells, 13,782 scan flops
floorplan and placement                13:28:04     20.3
clock tree                             13:34:36     6.5       1,516 hold buffers in its repair
global route and repair                13:56:43     22.1      +20.4 / +7.7 ps, 0 congestion
detailed route                         14:34:48     38.1      0 markers
fill, report, GDS                      14:41:27     6.7
ECO round one                          15:09:57     28.5      one routing attempt
ECO round two                          15:37:18     27.4      one routing attempt
ECO round three                        16:00:50     23.5      nothing to change
ECO round four                         16:26:21     25.5      two drivers sized up
views (``make views``)                 16:40        9         abstract written again after the fast-forward
sign-off (``--record``)                17:00        18        SIGNOFF PASS
own checks                             17:14:27     14        all PASS
release run                            17:29:57     26.7      SIGNOFF PASS
=====================================  ===========  ========  ==========================

The layout took 3 h 23 min 14 s, against 3 h 56 min 47 s for release 1.0's
at eight threads. Global route and repair took 22 minutes, with two rounds
of the clock-gate balance and a full route after each, and detailed routing 38
minutes at ten threads. Every ECO round routed at its first attempt. The
views were first built at commit 71b3a0a, whose abstract script was still the
old one, so after the fast-forward ``make views`` wrote the abstract again and
left the models, netlist, parasitics and constraints as they were.

Layout figures
--------------

Counted in the database of ECO round four (``runs/analysis/hold_stages.tcl``
for the hold buffers, the cells' names for the rest), against release 1.0's
(``runs/hold-clock-analysis.rst``):

=============================================  ===========  ===========
figure                                         1.0          1.1
=============================================  ===========  ===========
placed standard cells                          108,269      99,751
cell area (um2)                                14,265       13,772
tree buffers                                   824          829
memory clock buffers and taps                  8            8 + 8
leaf siblings and clock-gate delay buffers     4 + 0        3 + 2
hold buffers (tree / global route / ECO)       10,243       2,196 (1,516 / 474 / 206)
repair cells after the tree                    208          241
tree, hold and repair cells (DR-11: 9,000)     11,287       3,287
clk_core at SS, flops (ps)                     323.0-433.9  341.8-403.0
clk_core spread at SS, TT, FF (ps)             110.9        61.2, 53.7, 51.7
memories' clock pins at SS (ps)                393.5-450.6  351.0-380.6
clock-pin slew at TT (ps)                      43.6         46.4
setup slack at SS (ps)                         +19.9        +25.1
hold slack at FF (ps)                          +7.9         +7.5
power at TT on the workload (mW)               76.65        77.50
IR drop VDD, VSS (%)                           2.76, 2.55   2.77, 2.56
wire length (um)                               749,862      791,812
layout time (``make layout``)                  3 h 57 min   3 h 23 min
=============================================  ===========  ===========

The chains change clock branch 37 times (15 from the ungated tree into a
gated branch, 22 between two gated ones; release 1.0: 2,125). The reorder
after the tree (``build/flow/reports/asap7/dbf/base/scan_reorder.txt``) took
the hops within one leaf from 9,086 to 12,620 and those to another leaf of
the same branch from 4,643 to 1,109, and the scan wire from 28,109 to 26,434
um.

Sign-off on the base layout (``-D variant=base --only
parasitics,slack,electrical,clocks,routing``) read -14.2 ps of setup (9
endpoints, the output's read pointer into ``out_tdata``) and -9.7 ps of hold
(12 endpoints, the memory inputs with their 55 ps derated checks), 25 pins
over the slew limit at SS and the 16 ``scan_out`` ports without a buffer,
with clocks and routing passing (0 markers). Round one repaired all of it but
20 slew pins (+3.9 ps setup, +4.4 ps hold at sign-off's extraction of its
layout), round two took setup to +30.4 ps and hold to +8.0 ps, round three
found nothing to change within its footprint rules, and sign-off on it still
failed electrical with 13 pins on two nets (a BUFx5 driving 17 pins over 88
um and a BUFx16f driving 31 pins over 59 um, by up to 11.6 ps). Round four
sized those two drivers up (BUFx6f, BUFx24), and sign-off passed on it with
+25.1 ps of setup and +7.5 ps of hold. The flow's own count still showed 13
slew pins after round four, because it is taken before the nets are routed
again.

Verdicts
--------

``make signoff`` ran ``signoff run signoff/dbf.toml -j 10 --record`` at
commit 7492783 (a first start, whose lock check found no lock to compare
from the clone's folder, was stopped after a minute and started again)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  slack        42 of 42 items passed, 372 s
    PASS  drc          3 of 3 items passed, 1029 s
    PASS  rtl          7 of 7 items passed, 1032 s
    PASS  mutants      2 of 2 items passed, 1104 s
    figures: ... cell_area_um2=13772 wire_length_um=7.9181e+05 power_mw=77.501 period_ns=1
      setup_slack_ns=0.025118 hold_slack_ns=0.007541 ...
    SIGNOFF PASS dbf: 29 passed; not applicable: frozen, antenna, levels, faults, record

The own checks then passed, and the target exited 0 at 17:14:27::

    reset_x: PASS (RTL and final netlist)
    memory_derate: PASS 4 memory checks at 55.00 ps (50 ps x 1.10) at SS (and FF)
    scan_flush: PASS
    band_m7: PASS (0 shapes on M7 in x 92.196..184.392 um)
    layout_figures: PASS (SLVT 0.28% of 99751 cells, utilization 48.87%, 16 chains of 61 to 915 flops)
    clock_tree: PASS (12 clock, mode and corner rows)
    views_lef: PASS (250 pins, 908 pin shapes, ...)
    views_lib: PASS (2472 comparisons at SS, TT, FF)
    views_pin_access: PASS 248 signal pins of 250 pins accessed, 1240 access points, in 1.4 s

``signoff run signoff/dbf.toml --release -j 6`` at commit 798fdec, in the
same folder, from 17:03:17::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1449 s
    PASS  mutants      2 of 2 items passed, 1591 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dbf: 30 passed; not applicable: frozen, antenna, levels, faults

It exited 0 at 17:29:57 after 26 min 40 s, with the figures of the run before
it. The whole run, from the empty build folder to the release verdict, took
4 h 27 min (13:03:07 to 17:29:57). Both sign-off runs caught 26 of 30 and 16
of 20 mutants, with the eight survivors of release 1.0.

Sign-off's shift run with the constraints of commit 118bf12 (case value on
``scan_en``, ``build/check-old/old-shift.toml`` in the clone, ``--only
parasitics,slack``) gave the same 21 shift items of the slack check, word for
word, as the run above, so the new shift constraints leave sign-off's shift
timing as it was.

``make -C flow ir-feed`` on this database with sign-off's instance power gave
19.4 mV (2.77%) and 17.9 mV (2.56%) with both edges fed, as sign-off's ir,
and 54.3 mV (7.76%) on VDD and 52.3 mV (7.48%) on VSS with the south pins
alone, the case of an abutted pair (integration notes, Supply).

Power by part, made afterwards from the release run's folder (clone at
commit 798fdec) with ``runs/analysis/power_split.py build/views/dbf.v
build/signoff/dbf/power/instances.tsv --memory-extra-mw 25.70``. The clock
network is traced from the clock pins through buffers and clock gates in the
final netlist; the 169,301 taps, fillers and decaps are in the table at 0 mW
and not in the netlist::

    part                 cells    internal  switching  leakage   total (mW)
    clock network            854      2.98       3.77     0.00      6.75
    flops                  13790     10.68       0.69     0.04     11.41
    combinational logic    85107      4.92       7.93     0.07     12.93
    memories                   8     19.56       0.11     1.03     20.71
    from Liberty                     38.14      12.52     1.15     51.80
    memories, added                                                25.70
    total                                                          77.50

The script stops with "FAIL: no clock cell found from clk_core or clk_reg"
on the netlist cut to its first 5 MB.

``doc/integration/pins.tcl`` on the same round-four database, read
afterwards, gives the nearest block shapes to the north edge below M7: an M3
signal wire at 2.101 um, an M2 signal wire at 2.106 um, an M5 strap at 2.137
um, and standard cells at 2.160 um::

    pins: nearest signal shape on M2 to the north edge: 2.106 um
    pins: nearest signal shape on M3 to the north edge: 2.101 um
    pins: nearest supply shape on M5 to the north edge: 2.137 um
    pins: nearest standard cell to the north edge: 2.160 um

The pin-access check, moved to the flow's M1 to M7 platform (its technology
LEF and tracks, 15 layers against the kit's 21), passes on release 1.1's
abstract, ``views/dbf.lef``, and its self-test still fails the abstract
without openings::

    views_pin_access: PASS 248 signal pins of 250 pins accessed, 1240 access points, in 1.4 s
    views_pin_access: FAIL [ERROR DRT-0073] No access point for u_dbf/clk_core (dbf).

Not compared: the GDS against release 1.0's.

