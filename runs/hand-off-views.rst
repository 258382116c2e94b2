Hand-off views and the outline goal
===================================

The locked limits gained a goal, the outline of the RTL freeze (``die_area_um2``
between 51,005 and 51,006), and the hand-off views got a make target of their
own. Both were judged on the signed-off layout, ECO round four of the build of
commit 2bb9a73 (``runs/one-run-rebuild.rst``), without a new layout.

Views
-----

``make view-files -j3`` (the part of ``make views`` after the layout) ran at
commit 233ec3d on that build in 10 min 10 s, with other jobs on the machine.
Most of it is sign-off's own export and extraction
(``signoff run --only parasitics``, about six minutes, which also times both
modes at every corner). Each Liberty model then took about a minute in a
session of its own, the abstract 10 s and each SDC 40 s.

==================  ==============================================================
file                what it is
==================  ==============================================================
``dbf.gds``         the streamed round-four layout
``dbf.lef``         ``write_abstract_lef -bloat_occupied_layers``, obstructions kept
                    on M1 to M7 only, M7 written as the two outer thirds and the
                    band (x 92.196 to 184.392 um) as a rectangle of its own
``dbf_SS.lib``      ``write_timing_model`` of the functional mode, one corner per
``dbf_TT.lib``      session, sign-off's extraction, no ``set_driving_cell``, source
``dbf_FF.lib``      latency 0; 116 setup, 114 hold and 92 clock-to-output arcs
``dbf.v``           sign-off's netlist of the layout (physical-only cells removed)
``dbf_*.spef``      sign-off's extraction, one per corner
``dbf_func.sdc``    ``write_sdc`` of each mode, with the reason of each of the 11
``dbf_shift.sdc``   exceptions copied from the constraint files above it
==================  ==============================================================

Two runs of the abstract from the same database gave the same bytes, and the
SS model written at 12:24 from ``build/signoff/dbf/parasitics`` equals the one
written later from the views' own extraction, apart from its header. The clock
arcs of the TT model give 202.8 to 357.5 ps of insertion for ``clk_core``
(min and max clock tree path, rise and fall, with the derates in).

Sign-off with the new lock and the views
----------------------------------------

``signoff run signoff/dbf.toml -j 6 --out /var/cache/dbf-signoff-check`` at
commit 233ec3d, on the same build, took 34 min 36 s beside other jobs and
ended ``SIGNOFF PASS dbf: 30 passed; not applicable: frozen, antenna, levels,
faults``. The lines that are new since the last run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s

The goal reads ``die_area_um2/min: 51006 (at least 51005)`` and
``die_area_um2/max: 51006 (at most 51006)``; the die is 276.588 x 184.410 um,
51,005.6 um2. The rebuilt check found ``views/dbf.lef`` equal to the built one
and 0 entries that differ in each of the three models. Every figure of
``runs/signoff.csv`` was met within 2% (record), so it was not recorded again.

Own checks of the views
-----------------------

``make views-checks`` at commit 0348f1f on the rebuilt views took 4 min 14 s.
The abstract matches the database in all 250 pins and 908 pin shapes, with
VDD's 332 and VSS's 328 shapes at the north and south edges outside the band,
the band under the M7 obstruction and nothing on M8, M9, V7 or V8. The models
agree with the flat block in all 2,472 comparisons (206 ports, setup and
hold, each with and without derates, at three corners):

======  ==============================  =============================  ================================
corner  setup, model less flat (ps)     hold, model less flat (ps)     least margin
======  ==============================  =============================  ================================
SS      -2.2 to +28.6                   +1.3 to +38.2                  ``out_tready`` hold, 38.2 of 41.3
TT      -5.0 to +25.1                   +3.2 to +27.8                  ``out_tready`` hold, 27.8 of 34.8
FF      -5.5 to +22.3                   +4.0 to +21.3                  ``out_tready`` hold, 21.3 of 31.2
======  ==============================  =============================  ================================

The inputs' differences grow by 4.1 to 4.9% of the path when the derates are
on, and not at all without them: ``write_timing_model`` leaves the derates
out of the arcs. The first header of the models said the opposite and was
corrected; the figures did not change. The reset pins are listed but not
compared, since their 1 ns bound ignores clock latency and the model's check
does not. Out of ``make selftests``, the broken abstract (``clk_core`` moved
by 0.192 um, the band rectangle removed, an M8 rectangle added) and the broken
SS model (the setup arc of ``cur_tvalid`` removed, the clock-to-output tables
of ``out_tvalid`` scaled by 1.2) fail as they should::

    views_lef: FAIL obstruction on M8 (1 rectangles), which the block leaves to the chip
    views_lef: FAIL pin clk_core: M5 (138.288 0.000 138.312 0.084) moved to M5 (138.480 0.000 138.504 0.084)
    views_lef: FAIL the band x 92.196 to 184.392 um is not covered by an M7 obstruction (2 rectangles on M7)
    views_lib: FAIL SS cur_tvalid setup: constrained in the flat block only (flat 122.47, model -)
    views_lib: FAIL SS out_tvalid setup: model 90.62 ps against flat 209.35 ps, -118.73 ps outside 47.4 ps
    views_lib: FAIL SS out_tvalid hold: model 337.00 ps against flat 213.78 ps, +123.22 ps outside 43.1 ps

Not checked here: the netlist and SDC views against the layout, pin access
under the abstract's M4 and M5 obstructions, and errors in a model smaller
than the tolerance (a single setup value off by 20% is about 10 to 20 ps).
