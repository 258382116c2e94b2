# Dapitan-DBF

`dbf` is the deblocking and deringing filter of the broadcast ingest SoC. It takes
decoded archive masters as vertical strips of 4:2:2 10-bit video (1,024 columns with
four halo columns each side) at two pixels per cycle, filters the 8x8 block edges in
both directions with H.264-style decisions, blends flat pixels near strong edges with
the previous cleaned frame, and sends out the 1,016 interior columns of each strip
line. It is one flat block in ASAP7 on the reduced M1 to M7 stack at 1.0 GHz, with
seven 256x128 line buffers and one 128x64 statistics memory.

<img src="runs/rebuild.png" width="480" alt="routed dbf: line buffers back to back along the north edge, statistics memory north-west, logic below the macro row">

The design is described in `doc/spec.rst`, its ports and registers in
`doc/interface.rst`, and the findings of the plan's review in `doc/design_review.rst`.

## Status

The block was rebuilt from a clean checkout with the current flow and taken
through the full sign-off (`runs/rebuild.rst`). It is **not signed off**:
`signoff run signoff/dbf.toml` ends OPEN, with four checks open in
`signoff/pending`, 24 passing and six not applicable (figures in
`runs/signoff.csv`). Since the first full pass, synthesis keeps the
registers' RTL names, so the proof of the final netlist against the RTL (rtl)
now passes, and the V5 markers and the drc marker are gone. What is open:

- slack: setup at SS misses by 32.4 ps on 39 endpoints, and hold at FF by
  19.8 ps on 27 endpoints, the worst at a line-store memory's write enable.
- electrical: 157 pins over Liberty's slew limit at SS (worst 379 ps against
  320 ps), and the 16 `scan_out` ports have no buffer of their own.
- clocks: four flops of the gated classifier clock hang on a leaf buffer about
  100 um away, and their clock pins see up to 111 ps of slew at typical,
  against 60 ps.
- routing: 70 router markers on M3, between signal wires and the grid's via
  stacks.

An ECO stage on the routed database (`flow/eco.tcl`, `make -C flow eco`)
repairs slew, setup and hold at sign-off's own parasitics and buffers the
`scan_out` ports, but its incremental detailed routing does not yet end clean,
so `make signoff` does not run it. Its trials and the next step are in
`runs/rebuild.rst`.

RTL freeze: the RTL of commit 8c99a00 (`rtl/` unchanged since) is frozen. The
synthesized standard cells of the freeze took 13,358.3 um2 and the macros
10,192.5 um2, which at 48% utilization and 3:2 give a die of 276.588 x
184.410 um (51,005 um2) and a core of 272.268 x 180.090 um. The flow takes
that outline from `flow/outline.mk`. The synthesis change since the freeze
adds 0.2% of area, inside it. Later RTL changes need a reason from a report, a
review or a failing test, given in their commit.

Figures below come from the rebuild of commit e5a5fbe (flow stages unchanged
since) and from `signoff run signoff/dbf.toml --record` on it (commit
0af75d8, which only brought `signoff/pending` up to date), unless the row says
otherwise. The memories have only a typical timing view, derated by 10%, so
every figure that involves them is an estimate.

| target (specification) | measured | status |
|---|---|---|
| throughput over 64 lines without back-pressure: at least 1.95 pixels/cycle | 1.9846 | met (bench `test=workload`) |
| latency: at most 7 x 512 + 32 = 3,616 cycles | 3,592 | met (bench `test=workload`) |
| clk_core 1.0 GHz at SS with 5% OCV and 30 ps uncertainty | -32.4 ps setup slack, 39 endpoints | open (`signoff/pending`) |
| hold at FF, 8 ps uncertainty | -19.8 ps, 27 endpoints | open (`signoff/pending`) |
| about 50,000 placed cells | 106,417 placed standard cells, 14,153 um2 (99,839 after synthesis, 13,614 scan flops) | missed: about twice the plan, see `runs/first-synthesis.rst`; within the synthesized size limit of sign-off |
| SLVT at most 32% of cells | 0.16% | met (`checks/layout_figures.tcl`) |
| starting utilization 48%, 3:2 outline | 48% at floorplan, 49.65% routed; die 276.588 x 184.410 um | met; outline frozen |
| static IR drop at most 3% per rail, fed at the north and south M7 pins (DR-9) | 17.4 mV (2.49%) on VDD, 16.9 mV (2.41%) on VSS, at 77.2 mW | met (sign-off ir) |
| 16 scan chains of at most 1,000 flops | 15 x 904 (897) on clk_core, 61 on clk_reg; all 16 flush in the final netlist | met (`checks/scan_flush.py`) |
| no control output unknown after reset (DR-4) | none, on the RTL and on the final netlist | met (`checks/reset_x.py`) |
| M7 band empty, no M8 or M9 | 0 block shapes on M7 in the band; 0 shapes on M8, M9, V7, V8 in the GDS | met (`checks/band_m7.tcl`, `checks/gds_layers.py`) |
| clock-pin slew at most 60 ps at typical | 111.0 ps on 4 flops of the gated classifier clock | open (`signoff/pending`) |
| tree, hold and repair cells within the 9,000 of the design review (DR-11) | about 7,500: 835 tree buffers, 8 memory clock buffers, 6,539 hold buffers and 127 repair cells | met (`runs/rebuild.rst`) |
| routing on M2 to M7 without overflow or markers | no global-route overflow; 70 router markers | open (`signoff/pending`) |
| DRC and LVS of the GDS | DRC clean on the deck's windows; LVS clean | met (sign-off drc, lvs) |
| final netlist equal to the RTL | proved, 180 of 42,607 points by 20,000 random cycles | met (sign-off rtl) |
| mutants: 26 of 30, and 14 of 20 in control logic | 26 of 30, 16 of 20; the 8 survivors were shown equivalent by hand | met |
| coverage: 90% of lines and branches | 99.3% of lines, 99.3% of branches | met (also in CI) |

Skew and insertion of clk_core at SS are 347.6 to 414.6 ps (67.0 ps between
flops), and 107.8 to 111.6 ps for clk_reg, the same in both modes
(`checks/clock_tree.tcl` on sign-off's extracted parasitics). That check
reports clock-pin slew as information and leaves the limit to sign-off's
clocks check, which fails on the four flops above.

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

    make signoff NUM_CORES=10

It runs the flow from synthesis to GDS (`make layout`), then `signoff run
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

`make signoff` was last run from a clean checkout of commit e5a5fbe at ten
threads, beside other runs (`runs/rebuild.rst`). Its flow stages took 87
minutes from the checkout to the GDS: synthesis 3, floorplan 2, placement 14,
clock tree 3, global routing and repair 21, detailed routing 38 and fill,
final report and GDS 6. At that commit `make layout` went on into the ECO
stage, which did not route clean and was stopped, so sign-off and the own
checks were run by hand on the same build afterwards, as the current
`make signoff` runs them: sign-off took 22 minutes at `-j 12` and the own
checks 12, beside the repeated sign-off run and a CI run. The whole target at the current commit therefore takes
about two hours, which has not been measured as one run. Detailed routing
needs about 23.5 GB of memory.

Other targets: `make cases` regenerates the bench inputs and expected outputs in
`tests/cases/` from the reference model, `make place` runs the flow through
detailed placement and repair, and `make -C flow cts grt route final` run the
later stages one at a time. Each stage keeps its database in
`build/flow/results/asap7/dbf/base`. `make -C flow eco` runs the ECO stage on
the routed database into `build/flow/results/asap7/dbf/eco`, and `signoff run
signoff/dbf.toml -D variant=eco` judges that layout.
