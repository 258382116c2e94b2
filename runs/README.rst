Runs
====

Each run that decided something about the flow has a record here, failed ones
included. Figures are at the slow corner with placement parasitics and ideal
clocks unless the record says otherwise, and every one that involves the
memories rests on their typical-only view, so it is an estimate. Overflow is
the global placer's routing congestion estimate until global routing has run.

=========================  ==================  =========  ========  ========  ==========  =====  =============
run                        stage reached       WNS (ps)   TNS (ps)  hold(ps)  overflow    DRC    area (um2)
=========================  ==================  =========  ========  ========  ==========  =====  =============
`pdn-second-pass`_         power grid, hung    n/a        n/a       n/a       n/a         n/a    n/a
`scan-swap-constraints`_   macro placement     n/a        n/a       n/a       n/a         n/a    n/a
`first-synthesis`_         synthesis           n/a        n/a       n/a       n/a         n/a    18,022
`first-placement`_         detailed placement  -2.11      -9.97     -12.95    1.18        0      14,149
`grid-density`_            placement, IR       n/a        n/a       n/a       n/a         n/a    14,149
`second-placement`_        detailed placement  +0.62      0         -12.81    1.17        0      13,444
`third-placement`_         detailed placement  +22.24     0         -12.14    1.18        0      13,468
`first-route`_             global route        -1,786     -274,450  -245      1,560       n/a    n/a
`first-full-pass`_         GDS and sign-off    -48.9      -933      -9.9      0           78     14,115
`rebuild`_                 GDS and sign-off    -32.4      -460      -19.8     0           70     14,153
`eco-rebuild`_             ECO and sign-off    +19.9      0         +7.9      0           0      14,265
`one-run-rebuild`_         ECO and sign-off    +19.9      0         +7.9      0           0      14,265
`hold-clock-analysis`_     analysis, round 4   +19.9      0         +7.9      0           0      14,265
`size-by-unit`_            synthesis           n/a        n/a       n/a       n/a         n/a    13,399
`hand-off-views`_          views, sign-off     +19.9      0         +7.9      0           0      14,265
`release-1.0`_             release, sign-off    +19.9      0         +7.9      0           0      14,265
`tree-and-scan`_           base route, part    -7.6       -15.0     -3.2      0           0      13,900
`hist-after-cut`_          RTL simulation      n/a        n/a       n/a       n/a         n/a    n/a
`release-1.1`_             release, sign-off   +25.1      0         +7.5      0           0      13,772
`abutted-supply`_          analysis, IR        n/a        n/a       n/a       n/a         n/a    13,772
=========================  ==================  =========  ========  ========  ==========  =====  =============

Area is the standard cell area without memories (10,193 um2 more). The DRC
column counts placement violations (``check_placement``) until the design is
routed, and router markers after. The first full pass gives sign-off's slack,
with extracted parasitics and propagated clocks, as do the rebuild and the
ECO rebuild (its fourth ECO round, signed off). The one-run rebuild repeated
the whole target in one make run and gave the same round-four database.
The hold and clock analysis ran no flow: it times that database again with
sign-off's extraction to explain its hold buffers, its clock spread and its
worst setup path. The hand-off views were built from that database, and
sign-off judged it again with the outline goal and the views. Release 1.0
was built from an empty build folder, signed off and passed the release run,
with the same round-four database.
The tree-and-scan record is a development build of the release 1.1 changes
through the base layout, before any ECO round, with the slack of a part of
sign-off (global route read +20.3 ps and +8.0 ps on its own parasitics).
The histogram record measures, in simulation of the RTL, when the bins load
after a line cut by a TUSER beat. Release 1.1 was built from an empty build
folder with those changes and the mends of frame settings, memory checks,
shift constraints and abstract, signed off and passed the release run.
The abutted-supply record reads release 1.1's drop fed from the south alone
with the grid layers' resistance scaled, to size the grid an abutted pair
would need.

.. _pdn-second-pass: pdn-second-pass.rst
.. _scan-swap-constraints: scan-swap-constraints.rst
.. _first-synthesis: first-synthesis.rst
.. _first-placement: first-placement.rst
.. _grid-density: grid-density.rst
.. _first-route: first-route.rst
.. _first-full-pass: first-full-pass.rst
.. _rebuild: rebuild.rst
.. _eco-rebuild: eco-rebuild.rst
.. _one-run-rebuild: one-run-rebuild.rst
.. _hold-clock-analysis: hold-clock-analysis.rst
.. _size-by-unit: size-by-unit.rst
.. _hand-off-views: hand-off-views.rst
.. _release-1.0: release-1.0.rst
.. _tree-and-scan: tree-and-scan.rst
.. _hist-after-cut: hist-after-cut.rst
.. _release-1.1: release-1.1.rst
.. _abutted-supply: abutted-supply.rst
.. _second-placement: second-placement.rst
.. _third-placement: third-placement.rst
