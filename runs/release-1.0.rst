Release 1.0
===========

Release 1.0 is commit 994fcb4. It was built from a clean clone with an empty
build folder at eight threads, signed off with ``make signoff`` and judged with
``signoff run signoff/dbf.toml --release``.

How the run went
----------------

The clone was made at commit a9ef1ab, the first commit with the views, and
``make layout NUM_CORES=8`` started on the empty build folder at 12:54:02.
While it ran, the own checks of the views and the documents were committed.
When the layout had finished, the clone was moved to commit 994fcb4 by a
fast-forward (no local change), and ``make signoff NUM_CORES=8`` ran there.
Between the two commits no file that the layout reads changed: the diff
touches the top ``Makefile`` (own-check targets only), ``checks/``,
``doc/``, ``runs/``, ``views/`` and ``flow/views_lib.tcl``, which only the
views read. ``make signoff`` found every flow stage up to date, as the log
shows (``Nothing to be done`` for floorplan, global placement and placement,
no stage run again), and built the views, the sign-off and the own checks at
994fcb4. The release run followed in the same folder.

=====================================  ===========  ========  ==========
step                                   end          minutes   result
=====================================  ===========  ========  ==========
synthesis                              12:57:59     4.0       99,839 cells, same MD5 as before
floorplan                              13:00:00     2.0
placement                              13:14:12     14.2
clock tree                             13:17:59     3.8
global route and repair                13:58:05     40.1
detailed route                         14:35:39     37.6      0 markers
fill, report, GDS                      14:42:57     7.3
ECO round one (two routing attempts)   15:25:34     42.6
ECO round two                          15:53:51     28.3
ECO round three                        16:20:28     26.6
ECO round four                         16:50:49     30.4
views                                  16:58:18     7.1
sign-off (``--record``)                17:19:22     21.1      SIGNOFF PASS
own checks                             17:35:19     16.0      all PASS
release run                            17:59:02     23.7      SIGNOFF PASS
=====================================  ===========  ========  ==========

The layout took 3 h 56 min 47 s and peaked at 21.0 GB, ``make signoff``
44 min 9 s. Global routing took 12 minutes longer than in the one make run
of ``runs/one-run-rebuild.rst``, because a sign-off run of the earlier build,
the views' checks and a CI dry run shared the machine then. The first routing
attempt of ECO round one stopped on DRT-1231 at
``u_line_store.centre_item[20]$_DFFE_PP_/SI``, as in the earlier builds, and
the second routed clean.

The same database
-----------------

The synthesized netlist has the MD5 sum 516ee91cd142b3e7da292d1330ac2b60, as
before the LANES edit, the base route the same wire length and via count
(1,169,087 vias), and the round-four ``6_final.odb`` the MD5 sum
835fe09b57792d5e1b27ad6ab48529e4 of the database signed off before. The
views equal those built from the earlier build byte for byte (abstract,
models, netlist and both SDC files); the SPEF files differ only in their date
line, and the GDS bytes were not compared shape by shape.

Verdicts
--------

``make signoff`` ran ``signoff run signoff/dbf.toml -j 8 --record``::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: bench_output_pixels_per_cycle=1.9846 bench_latency_cycles=3592 synth_cells=99839
      die_area_um2=51006 core_area_um2=49033 cell_area_um2=14265 wire_length_um=7.4986e+05
      power_mw=76.653 period_ns=1 setup_slack_ns=0.019918 hold_slack_ns=0.007931 ...
    SIGNOFF PASS dbf: 29 passed; not applicable: frozen, antenna, levels, faults, record

``runs/signoff.csv`` came out unchanged. The own checks::

    reset_x: PASS (RTL and final netlist)
    scan_flush: PASS
    band_m7: PASS (0 shapes on M7 in x 92.196..184.392 um)
    gds_layers: PASS (no shapes on M8, M9, V7, V8, layers 75, 80, 85, 90 of any datatype)
    layout_figures: PASS (SLVT 0.24% of 108269 cells, utilization 49.88%, 16 chains of 61 to 904 flops)
    clock_tree: PASS (12 clock, mode and corner rows)
    views_lef: PASS (250 pins, 908 pin shapes, supply on M7 at the north and south edges outside the band, ...)
    views_lib: PASS (2472 comparisons at SS, TT, FF)

The clock check gave the same insertion and slew as before (clk_core 323.0
to 433.9 ps at SS, worst clock-pin slew 43.6 ps at TT), and the model check
the same differences (SS setup -2.17 to +28.55 ps, hold +1.32 to +38.18 ps).

``signoff run signoff/dbf.toml -j 8 --release``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1327 s
    PASS  mutants      2 of 2 items passed, 1410 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dbf: 30 passed; not applicable: frozen, antenna, levels, faults

It exited 0 at 17:59:02 after 23 min 43 s, with the same figures as the run
before it. The whole run, from the empty build folder to the release verdict,
took 5 h 5 min (12:54:02 to 17:59:02).
