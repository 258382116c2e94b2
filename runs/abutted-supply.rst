Supply of an abutted pair: what a denser grid would give
========================================================

Two instances abutted at their north edges share that edge, and on the M1 to
M7 stack no chip strap can reach it, so each block is fed at its south pins
alone. Release 1.1 then drops 54.3 mV (7.76%) on VDD and 52.3 mV (7.48%) on
VSS against the 3% per rail of the requirements (integration notes, Supply).
These runs size the grid that would be needed. They change no design file.

``runs/abutted-supply/run.sh`` runs ``flow/ir_feed.tcl`` with the south feed
on release 1.1's round-four database and sign-off's instance power of the
release run (77.50 mW at TT), in the release clone of commit 798fdec. Each
variant scales the resistance of grid layers, through ``IR_LAYER_SCALE``, after
the platform's ``setRC.tcl``. Halving a layer's resistance stands for twice
its strap metal, at the same strap positions. The M1 and M2 rails, the vias
below V5 and the band, which has no M7 strap, are left as they are. The
per-rail shares of the grid today are M5 23%, M6 25% and M7 25% (of the outer
thirds), so 50% on each layer, both rails together, is every track.

=============================================  ===============  ===============
variant (resistance factor)                    VDD worst        VSS worst
=============================================  ===============  ===============
release 1.1 grid                               54.3 mV (7.76%)  52.3 mV (7.48%)
M5 x 0.5                                       41.1 mV (5.87%)  38.9 mV (5.55%)
M6 x 0.5                                       49.6 mV (7.08%)  48.5 mV (6.92%)
M7 x 0.5                                       40.8 mV (5.83%)  38.8 mV (5.54%)
M5, M6, M7 x 0.5                               29.1 mV (4.16%)  28.2 mV (4.03%)
every M5, M6, M7 track (x 0.46, 0.5, 0.5)
and V5, V6 x 0.5                               28.0 mV (4.00%)  27.1 mV (3.87%)
M5, M6, M7 x 0.33                              20.3 mV (2.90%)  19.7 mV (2.82%)
M5, M6, M7, V5, V6 x 0.33                      20.0 mV (2.86%)  19.5 mV (2.78%)
=============================================  ===============  ===============

The worst points stay at the same two memory clock buffers by the north edge
(134.352, 181.170 um on VDD, in the band, and 88.992, 180.900 um on VSS).
M5 and M7, which carry the current north, matter most. M6 matters only
inside the band. The drop falls nearly in proportion, and about 3.9 mV of the 54.3 mV
is in the layers left as they are (54.3 and 29.1 mV at factors 1 and 0.5).

A south-fed block meets 3% only with about three times the M5 to M7 strap
metal of release 1.1. That is more than the layers hold. A grid of every M5,
M6 and M7 track, with no signal left on them, still drops 4.00% on VDD. So
no grid on M1 to M7 lets an abutted pair meet 3% per rail at this power and
height, and the pair needs a feed at the shared edge (a supply channel
between the two instances, which the requirement's abutment rules out) or a
drop limit above 3% for the pair, which only the requirements can set.

A variant that names a layer the platform does not set (``M9=0.5``) stops
with "ir_feed: FAIL IR_LAYER_SCALE names M9, which setRC.tcl does not set".
The scaling is a model of a denser grid and not a grid. Via counts, strap
spacing rules and the routing that a denser grid would displace were not
checked. The lines of each run are in ``runs/abutted-supply/results.txt`` (``run.sh`` at 2 threads a variant, 5 min 37 s in all).
