# Dapitan-DBF

`dbf` is the deblocking and deringing filter of the broadcast ingest SoC. It takes
decoded archive masters as vertical strips of 4:2:2 10-bit video (1,024 columns with
four halo columns each side) at two pixels per cycle, filters the 8x8 block edges in
both directions with H.264-style decisions, blends flat pixels near strong edges with
the previous cleaned frame, and sends out the 1,016 interior columns of each strip
line. It is one flat block in ASAP7 on the reduced M1 to M7 stack at 1.0 GHz, with
seven 256x128 line buffers and one 128x64 statistics memory.

<img src="runs/eco-rebuild.png" width="480" alt="routed dbf after ECO round four: line buffers back to back along the north edge, statistics memory north-west, logic below the macro row">

The design is described in `doc/spec.rst`, its ports and registers in
`doc/interface.rst`, and the findings of the plan's review in `doc/design_review.rst`.

## Status

The block was rebuilt from a clean checkout of commit 2bb9a73 with
`make signoff NUM_CORES=8` in one make run of 4 hours 11 minutes: the flow to
the base GDS, all four ECO rounds, sign-off and the own checks
(`runs/one-run-rebuild.rst`). It ends **SIGNOFF PASS**: 28 checks pass, six
do not apply, and `signoff/pending` is empty (figures in `runs/signoff.csv`).
Since the rebuild of `runs/rebuild.rst`:

- routing: the grid's M2 to M5 via stacks are two cuts wide; their sixteen-cut
  M3 bars had caused all 70 router markers. The base layout routes with none.
- clocks: registers more than 50 um from their leaf buffer get a sibling of it
  (four leaves on this build); no clock pin is over 60 ps of slew at typical.
- electrical and slack: four ECO rounds at sign-off's own extraction, each
  from the layout of the round before. The base layout read -41.1 ps setup,
  -16.2 ps hold and 190 slew pins; after round one -30.1 ps, -2.5 ps and none;
  after round two +9.0 ps, -2.7 ps and 19; after round three +19.9 ps, -2.8 ps
  and 2; after round four +19.9 ps, +7.9 ps and
  none.

Still open, outside sign-off: the tree, hold and repair cells come to 11,287
against the design review's 9,000 (DR-11), and the placed cells to about
twice the plan's 50,000 (below). The own checks all pass on the same layout.

The four ECO rounds were first run one at a time, outside a make run, on the
build of commit c4902b5, with the scripts of commits 6fa1f07, dbdd6f4 and
a66e313 (`runs/eco-rebuild.rst`), and signed off at commit c18095a. The one
make run at commit 2bb9a73 repeated them exactly: its round-four database has
the same MD5 sum, and sign-off recorded the same figures.

RTL freeze: the RTL of commit 8c99a00 (`rtl/` unchanged since) is frozen. The
synthesized standard cells of the freeze took 13,358.3 um2 and the macros
10,192.5 um2, which at 48% utilization and 3:2 give a die of 276.588 x
184.410 um (51,005 um2) and a core of 272.268 x 180.090 um. The flow takes
that outline from `flow/outline.mk`. The synthesis change since the freeze
adds 0.2% of area, inside it. Later RTL changes need a reason from a report, a
review or a failing test, given in their commit.

Figures below come from ECO round four, as signed off at commit c18095a on
the earlier build (`runs/eco-rebuild.rst`) and again in the one make run at
commit 2bb9a73 (`runs/one-run-rebuild.rst`), which gave the same database and
the same figures, unless the row says otherwise. The
memories have only a typical timing view, derated by 10%, so every figure that
involves them is an estimate.

| target (specification) | measured | status |
|---|---|---|
| throughput over 64 lines without back-pressure: at least 1.95 pixels/cycle | 1.9846 | met (bench `test=workload`) |
| latency: at most 7 x 512 + 32 = 3,616 cycles | 3,592 | met (bench `test=workload`) |
| clk_core 1.0 GHz at SS with 5% OCV and 30 ps uncertainty | +19.9 ps setup slack | met (sign-off slack) |
| hold at FF, 8 ps uncertainty | +7.9 ps | met (sign-off slack) |
| slew and capacitance within Liberty's limits | no pin over at SS, TT or FF | met (sign-off electrical) |
| about 50,000 placed cells | 108,269 placed standard cells, 14,265 um2 (99,839 after synthesis, 13,614 scan flops) | missed: about twice the plan, see `runs/first-synthesis.rst`; within the synthesized size limit of sign-off |
| SLVT at most 32% of cells | 0.24% | met (`checks/layout_figures.tcl`) |
| starting utilization 48%, 3:2 outline | 48% at floorplan, 49.88% routed; die 276.588 x 184.410 um | met; outline frozen |
| static IR drop at most 3% per rail, fed at the north and south M7 pins (DR-9) | 19.3 mV (2.76%) on VDD, 17.8 mV (2.55%) on VSS, at 76.7 mW | met (sign-off ir) |
| 16 scan chains of at most 1,000 flops | 15 x 904 (897) on clk_core, 61 on clk_reg; all 16 flush in the final netlist | met (`checks/scan_flush.py`) |
| no control output unknown after reset (DR-4) | none, on the RTL and on the final netlist | met (`checks/reset_x.py`) |
| M7 band empty, no M8 or M9 | 0 block shapes on M7 in the band; 0 shapes on M8, M9, V7, V8 in the GDS | met (`checks/band_m7.tcl`, `checks/gds_layers.py`) |
| clock-pin slew at most 60 ps at typical | 43.6 ps | met (sign-off clocks; `checks/clock_tree.tcl`) |
| tree, hold and repair cells within the 9,000 of the design review (DR-11) | 11,287: 824 tree buffers, 8 memory clock buffers, 4 leaf siblings, 10,243 hold buffers and 208 repair cells, counted in the database | missed; the last rebuild had 9,086, not about 7,500 as this table said, which came from the repair steps' messages |
| routing on M2 to M7 without overflow or markers | no global-route overflow; 0 router markers | met (sign-off routing) |
| DRC and LVS of the GDS | DRC clean on the deck's windows; LVS clean | met (sign-off drc, lvs) |
| final netlist equal to the RTL | proved, 186 of 42,607 points by 20,000 random cycles | met (sign-off rtl) |
| mutants: 26 of 30, and 14 of 20 in control logic | 26 of 30, 16 of 20; each of the 8 survivors was traced to a change that alters no output | met |
| coverage: 90% of lines and branches | 99.3% of lines, 99.3% of branches | met (also in CI) |

Skew and insertion of clk_core at SS are 323.0 to 433.9 ps (110.9 ps between
flops; 67.0 ps in the last rebuild), and 121.4 to 125.6 ps for clk_reg, the
same in both modes (`checks/clock_tree.tcl` on sign-off's extracted
parasitics). The leaf siblings stand at far registers and hang on their leaf
buffers' feeds, which adds spread; no skew limit applies, and hold repair
covers it. That check reports clock-pin slew as information and leaves the
limit to sign-off's clocks check.

The eight surviving mutants were each traced and found to change no output
(a clock-gate enable stuck on, reset values of rotation and tag registers that
are only read relative to or behind a valid bit, a compare bit that the mapped
logic ignores, and similar). The sign-off tool's own proof gave up on them in
its time limit, so they are counted as survivors.

## Build and test

Tools needed: `signoff` (the project's sign-off command; only its SIGNOFF PASS
counts as signed off), Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Verilator, Icarus Verilog, Python 3 with numpy, and GNU make. The
ASAP7 kit comes from `$FLOW_HOME/platforms/asap7`; the reduced M1 to M7 platform is
generated from it under `build/` at build time.

The test command, which CI runs through `.ci/run`:

    make test

It runs the model's own test, `signoff run signoff/dbf.toml --only
lock,design,bench,coverage,mutants`, the four-state reset check of the RTL
(`checks/reset_x.py`), the flow through global placement with its constraint
and supply checks, `signoff run --early` on the placed database, and the check of
the placed design against the floorplan and scan targets.

The full build and sign-off:

    make signoff NUM_CORES=8

It runs the flow from synthesis to the base GDS and then the four ECO rounds
(`make layout`), then `signoff run
signoff/dbf.toml --record`, which writes the figures to `runs/signoff.csv`,
and then the project's own checks of what the sign-off command does not
measure (`make own-checks`): the four-state reset check on the RTL and on the
final netlist (DR-4), a scan flush of all 16 chains in the final netlist, no
block shape on M7 inside the band, no shape on M8, M9 or their vias in the
GDS, the SLVT share, utilization and chain lengths traced in the netlist, and
insertion delay, skew and clock-pin slew of both clocks in both modes at SS, TT
and FF. The own checks run whatever the verdict, and the target fails if the
sign-off command or any own check failed. `make selftests` runs each own check
on a broken input, where it must fail.

`make signoff` was last run as one make run from a clean checkout of commit
2bb9a73, at eight threads with nothing else on the machine
(`runs/one-run-rebuild.rst`): 4 hours 11 minutes, exit status 0. The flow
took 89 minutes to the base GDS (synthesis 3, floorplan 2, placement 11,
clock tree 3, global routing and repair 28, detailed routing 36, fill, final
report and GDS 6), ECO round one 40 (its routing needs two attempts), rounds
two to four 27 to 29 each, sign-off 24 and the own checks 13. Detailed
routing of the base needs about 21 GB of memory (21.2 GB peak over the run),
and each ECO routing attempt about 20 GB.

Other targets: `make cases` regenerates the bench inputs and expected outputs in
`tests/cases/` from the reference model, `make place` runs the flow through
detailed placement and repair, and `make -C flow cts grt route final` run the
later stages one at a time. Each stage keeps its database in
`build/flow/results/asap7/dbf/base`. `make -C flow eco` runs the four ECO
rounds on the routed database into `build/flow/results/asap7/dbf/eco`, `eco2`,
`eco3` and `eco4`, and `signoff run signoff/dbf.toml -D variant=NAME` judges
any of those layouts or the base.
