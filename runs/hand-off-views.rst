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
