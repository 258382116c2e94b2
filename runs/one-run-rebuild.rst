Rebuild of the whole target in one make run
============================================

This run rebuilt ``dbf`` from a clean clone of commit 2bb9a73 with
``make signoff NUM_CORES=8``: synthesis, the flow to the base GDS, all four
ECO rounds of ``flow/Makefile``, ``signoff run signoff/dbf.toml -j 8
--record`` and ``make -k own-checks``, in one make run into an empty build
folder. It is the first time that rounds two to four ran inside the make run;
in the ECO rebuild (``eco-rebuild.rst``) they had been run one at a time,
outside a make run, on that run's build. Nothing else ran on the machine beside it.

The make run exited with status 0 after 4 hours 11 minutes (07:19:23 to
11:30:28, wall clock from ``/usr/bin/time -v``), with a peak resident set of
21.2 GB (detailed routing of the base).

Result
------

Sign-off's verdict at the end of the run::

    SIGNOFF PASS dbf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff/pending`` was empty, and the figures that ``--record`` wrote to
``runs/signoff.csv`` are the same, line for line, as those of the earlier
round four at commit c18095a: setup +19.9 ps at SS, hold +7.9 ps at FF,
76.65 mW, cell area 14,265 um2, wire 749,862 um. Every own check passed, with
the same figures as on the earlier layout::

    reset_x: PASS
    reset_x_tb: PASS
    scan_flush: PASS
    band_m7: PASS (0 shapes on M7 in x 92.196..184.392 um)
    gds_layers: PASS (no shapes on M8, M9, V7, V8, layers 75, 80, 85, 90 of any datatype)
    layout_figures: PASS (SLVT 0.24% of 108269 cells, utilization 49.88%, 16 chains of 61 to 904 flops)
    clock_tree: clk_core func  slow  323.0  433.9  363.0  110.9  51.6  51.6  322.07  220.12  SS.spef
    clock_tree: PASS (12 clock, mode and corner rows)

(the clock_tree columns are the minimum, maximum and mean insertion delay at
the flops, their spread, the clock-pin slew at flops and at flops and
memories, and report_clock_skew's setup and hold figures, all in ps).

The database of round four (``build/flow/results/asap7/dbf/eco4/6_final.odb``)
has the same MD5 sum as that of the earlier build, and the base layout's
detailed route gave the same wire length (749,416 um) and via count
(1,169,087). At a fixed eight threads the flow repeated itself exactly, so
the figures, layout picture and path reports of ``eco-rebuild.rst`` stand for
this run as well. The GDS files differ in their bytes; they were not compared
shape by shape.

Stages
------

Times from the logs' and results' modification times:

================================  =======  =========================================
stage                             minutes  result
================================  =======  =========================================
synthesis and scan replacement    3.0
floorplan and power grid          1.7
placement                         11.0
clock tree and its repair         3.1
global route and repair           28.0     0 overflow
detailed route                    35.9     0 markers, 20.5 GB
fill, final report, GDS           6.0      base GDS at 88.6 minutes
ECO round one                     40.0     extraction 3.4, repair 4.3, routing 26.4
                                           in two attempts (the first stopped with
                                           DRT-1231 on the SI pin of
                                           u_line_store.centre_item[20], as in the
                                           ECO rebuild), fill and GDS 5.9; 352
                                           cells added, 23 resized
ECO round two                     28.9     one routing attempt, 0 markers
ECO round three                   27.5     one routing attempt, 0 markers
ECO round four                    29.4     one routing attempt, 0 markers
sign-off                          24.3     PASS
own checks                        12.5     all pass
================================  =======  =========================================

Slack that each round's repair read at sign-off's extraction of the layout
before it (from ``5_4_eco.log`` of each round, SS setup / FF hold / slew
pins), the same as in the ECO rebuild: base -41.1 / -16.2 / 190, round one
-30.1 / -2.5 / 0, round two +9.0 / -2.7 / 19, round three +19.9 / -2.8 / 2.

Not done in this run: no shape-by-shape comparison of the GDS with the
earlier one, and no second run at another thread count.
