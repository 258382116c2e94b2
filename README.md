# Dapitan-DBF

`dbf` is the deblocking and deringing filter of the broadcast ingest SoC. It takes
decoded archive masters as vertical strips of 4:2:2 10-bit video (1,024 columns with
four halo columns each side) at two pixels per cycle, filters the 8x8 block edges in
both directions with H.264-style decisions, blends flat pixels near strong edges with
the previous cleaned frame, and sends out the 1,016 interior columns of each strip
line. It is one flat block in ASAP7 on the reduced M1 to M7 stack at 1.0 GHz, with
seven 256x128 line buffers and one 128x64 statistics memory.

<img src="runs/release-1.1.png" width="480" alt="signed-off dbf layout of release 1.1: seven line buffers in a row along the north edge with the statistics memory in the north-west corner, placed logic shaded by density below them, and M7 supply straps over the west and east thirds with the middle-third band free of M7">

Figures in the table are those of release 1.1, commit 798fdec: ECO round four
of the layout that `make signoff` built from a clean clone and signed off
(`runs/release-1.1.rst`), unless a row says otherwise. Release 1.0 is built
from commit 994fcb4 (`runs/release-1.0.rst`).
The memories have only a typical timing view, derated by 10%, so every figure
that involves them is an estimate.

| target (specification) | measured | status |
|---|---|---|
| throughput over 64 lines without back-pressure: at least 1.95 pixels/cycle | 1.9846 | met (bench `test=workload`) |
| latency: at most 7 x 512 + 32 = 3,616 cycles | 3,592 | met (bench `test=workload`) |
| clk_core 1.0 GHz at SS with 5% OCV and 30 ps uncertainty | +25.1 ps setup slack | met (sign-off slack) |
| hold at FF, 8 ps uncertainty | +7.5 ps | met (sign-off slack) |
| memories' setup and hold checks derated by 10% (Clocks, modes and corners) | 55 ps for the 50 ps checks at SS and FF | met (`checks/memory_derate.tcl`) |
| slew and capacitance within Liberty's limits | no pin over at SS, TT or FF | met (sign-off electrical) |
| about 50,000 placed cells | 99,751 placed standard cells, 13,772 um2 (99,084 after synthesis, 13,782 scan flops) | missed; the planned size is corrected to about 100,000 cells after synthesis and 110,000 placed (`runs/size-by-unit.rst`), because the line store and the vertical filter, and then the classifier and the horizontal filter, came out far above their estimates |
| SLVT at most 32% of cells | 0.28% | met (`checks/layout_figures.tcl`) |
| starting utilization 48%, 3:2 outline | 48% at floorplan, 48.87% routed; die 276.588 x 184.410 um | met; outline frozen |
| outline of the RTL freeze, die 51,005 to 51,006 um2 (goal) | 51,006 um2 as sign-off rounds it (276.588 x 184.410 um) | met (sign-off goals) |
| static IR drop at most 3% per rail, fed at the north and south M7 pins (DR-9) | 19.4 mV (2.77%) on VDD, 17.9 mV (2.56%) on VSS, at 77.5 mW | met (sign-off ir) |
| 16 scan chains of at most 1,000 flops | 14 x 915 and 911 on clk_core, 61 on clk_reg; all 16 flush in the final netlist | met (`checks/scan_flush.py`) |
| no control output unknown after reset (DR-4) | none, on the RTL and on the final netlist | met (`checks/reset_x.py`) |
| M7 band empty, no M8 or M9 | 0 block shapes on M7 in the band; 0 shapes on M8, M9, V7, V8 in the GDS | met (`checks/band_m7.tcl`, `checks/gds_layers.py`) |
| clock-pin slew at most 60 ps at typical | 46.4 ps | met (sign-off clocks; `checks/clock_tree.tcl`) |
| tree, hold and repair cells within the 9,000 of the design review (DR-11) | 3,287: 829 tree buffers, 8 memory clock buffers and 8 taps, 3 leaf siblings, 2 clock-gate delay buffers, 2,196 hold buffers and 241 repair cells, counted in the database (release 1.0: 11,287) | met |
| routing on M2 to M7 without overflow or markers | no global-route overflow; 0 router markers | met (sign-off routing) |
| DRC and LVS of the GDS | DRC clean on the deck's windows; LVS clean | met (sign-off drc, lvs) |
| final netlist equal to the RTL | proved, 162 of 43,111 points by 20,000 random cycles | met (sign-off rtl) |
| mutants: 26 of 30, and 14 of 20 in control logic | 26 of 30, 16 of 20; the 8 survivors are those of release 1.0, each traced then to a change that alters no output | met |
| coverage: 90% of lines and branches | 99.4% of lines, 99.3% of branches | met (also in CI) |
| LEF abstract that chip integration can route to | every one of the 248 signal pins reached by the router's pin access in a small top | met (`checks/views_pin_access.tcl`) |

## Status

Release 1.1, commit 798fdec, is the signed-off release (`runs/release-1.1.rst`),
and every figure in the table above is its own. A clean clone with an empty
build folder was built with `make layout NUM_CORES=10` at commit 71b3a0a, the
last commit that changes what the layout reads, and then moved by fast-forward
to commit 7492783, which adds the layout's views, where `make signoff
NUM_CORES=10` found every flow stage up to date and ran the views, **SIGNOFF
PASS** (29 checks pass, the rest do not apply, `signoff/pending` is empty) and
every own check. Its recorded figures were committed as 798fdec, where
`signoff run signoff/dbf.toml --release` ended **SIGNOFF PASS** as well (30
checks pass, four do not apply).
The commits on main after release 1.1 change documents, run records and
analysis scripts, add a what-if option to `flow/ir_feed.tcl` and move the
pin-access check to the M1 to M7 stack, where release 1.1's abstract passes
(`runs/release-1.1.rst`). Nothing that the layout or the views are built from
has changed, so the release's figures stand for main.
Release 1.0 is built from commit 994fcb4 (`runs/release-1.0.rst`).

Release 1.1 holds the flow work of `runs/tree-and-scan.rst` (write selects
registered a cycle early, scan chains by clock branch and leaf, memory clock
taps, balanced clock-gate branches) and four mends of release 1.0, each with a
test or own check that fails before it:

- A frame's settings are taken when its first beat is accepted at the pins
  (commit e5168d2). Before, a first beat that waited in the skid buffer while
  the output was stopped took the settings written during the wait. The bench
  runs `accept_wait` and `accept_two` fail on the old RTL and pass now.
- The LEF abstract leaves an opening at every signal pin on M3 to M6 (commit
  da0a7b3). `checks/views_pin_access.tcl` fails on release 1.0's abstract
  (DRT-0073) and passes on release 1.1's, 248 signal pins.
- The memories' 50 ps setup and hold checks carry the 10% derate, 55 ps
  (commit 71b3a0a). `checks/memory_derate.tcl` fails without it.
- The shift constraints hold the scan flops' SE pins at 1 instead of
  `scan_en` (commit 71b3a0a), so that every register stays clocked with the
  kit's ICG model. The placed database's check fails with the old ones
  (11,232 unconstrained endpoints or unclocked registers in shift) and passes
  with 0 now. Sign-off's shift run is unchanged by it: its 21 shift items of
  the slack check read the same with the old constraints on the same layout.

The ECO rounds of `flow/Makefile` (four, as in release 1.0) all ran on the new
layout, and each routed at its first attempt. The third changed nothing, and
the fourth sized up two drivers for slew. No script or patch of an earlier
layout is left unused.

The RTL of commit 8c99a00 is frozen. Three changes have followed, each with its
reason in the commit: elaboration stops with a message for any LANES other
than 4 or 8 (commit e8a4452, same netlist), and the write selects above
(commit f0cc175: the bench's nine runs, coverage and mutants as before, 98,672
cells after synthesis instead of 99,839), and the frame settings taken at the
first beat's acceptance (commit e5168d2: the bench's runs and two new ones
pass, 99,084 cells after synthesis, 13,782 scan flops). The outline of the
freeze, 276.588 x 184.410 um, comes from `flow/outline.mk` and is a goal of
the locked limits.

## Hand-off

`make views` writes the hand-off views of the signed-off layout into
`build/views` (it runs `make layout` first), and `make signoff` runs it before
the sign-off command. The LEF abstract and the timing models are also
committed, and sign-off's rebuilt check holds them equal to the built ones;
`make views-update` copies new ones over. `doc/integration.rst` gives the
outline, pins, band, supply, clocks, resets, scan and the models' limits.

| view | file | note |
|---|---|---|
| layout | `build/views/dbf.gds` | M1 to M7, nothing on M8, M9 or their vias |
| abstract | `views/dbf.lef` | CLASS BLOCK at the die size; supply pins on M7 at the north and south edges; M1 to M7 obstructed, with an opening at every signal pin on its layer and the layers above and below it (M3 to M6), the M7 band as a rectangle of its own |
| timing models | `views/dbf_SS.lib`, `views/dbf_TT.lib`, `views/dbf_FF.lib` | functional mode, one corner per session, sign-off's extraction, no driving cell; nominal arcs, the chip applies its own derates |
| netlist | `build/views/dbf.v` | sign-off's export of the layout |
| parasitics | `build/views/dbf_SS.spef`, `dbf_TT.spef`, `dbf_FF.spef` | sign-off's extraction (one set of RC rules serves all three) |
| constraints | `build/views/dbf_func.sdc`, `dbf_shift.sdc` | written by the timer, self-contained, each exception with its reason; shift holds each scan flop's SE pin at 1, so it can be read with the kit's Liberty (`doc/integration.rst`, Clocks) |
| scan chains | `build/views/dbf_scan_chains.txt` | each chain from `scan_in[i]` to `scan_out[i]` with its flops' instance names in shift order and the polarity at `scan_out`, traced from the final database and compared with the flow's list; new in release 1.1 |
| scripts | `Makefile`, `flow/`, `constraints/`, `signoff/` | the build from a clean checkout |

`make views-checks` (part of the own checks) compares the abstract with the
database (every pin shape, the size, supply pins, the band obstruction and
nothing above M7) and the models with the flat block, port by port at SS, TT
and FF, within 15 ps plus 5% of the block's own delay on the path. Both pass on
release 1.1's views, and so does the pin access of every signal pin of the
abstract in a small top. The models read the inputs' setup up to 31.0 ps and
hold up to 39.9 ps high at SS, because their arcs carry no derates, and the
reset pins are not compared (`doc/integration.rst`, The timing model).

## Open items

These are listed misses outside sign-off. Release 1.0's largest waste, the
tree, hold and repair cells (11,287 against DR-11's 9,000) and a clk_core
spread of 110.9 ps at SS, is gone in release 1.1: 3,287 cells (2,196 hold
buffers) and 61.2 ps (341.8 to 403.0 ps at SS, memories 351.0 to 380.6 ps),
from the scan order by clock branch and leaf and the balanced clock-gate
branches (`runs/release-1.1.rst`). Its worst setup path at SS (+25.1 ps) runs
from `out_tready` to the output's read pointer, so the write enable named on
the development build is no longer the limit.

- Supply with two instances abutted at the north edge: fed at the south pins
  alone, the drop is 54.3 mV (7.76%) on VDD and 52.3 mV (7.48%) on VSS on
  release 1.1 (both edges fed: 2.77% and 2.56%, as sign-off reads it), at memory clock buffers by the north edge in and beside the band
  (`doc/integration.rst`, Supply). Cause: the north half's current crosses
  the whole height, and sideways on M6 inside the band. On the M1 to M7
  stack nothing can feed the shared north edge (no chip layer above M7, no
  strap reaching it from the side), so an abutted pair has the south-only
  figures. No grid on M1 to M7 mends it: fed from the south, 3% needs about
  three times the M5 to M7 strap metal, and a grid of every M5, M6 and M7
  track still drops 4.00% on VDD (`runs/abutted-supply.rst`). The
  requirements' north abutment, feed at the north and south edges and 3% per
  rail cannot all hold for an abutted pair. The pair needs a supply channel
  at the shared edge or a drop limit above 3% from the requirements.
- Placed cells: about twice the requirement's estimate of 50,000. The planned
  size is corrected to about 100,000 cells after synthesis and 110,000 placed
  (`runs/size-by-unit.rst`). No function is to be cut to meet the estimate.
- Timing models: their arcs are nominal, because `write_timing_model` leaves
  the derates out, so at SS they give the inputs up to 31.0 ps of setup and
  39.9 ps of hold more than the flat block, the outputs up to 12.6 ps and
  16.8 ps, and the reset pins 320 ps more. Without derates on either side
  the inputs agree within 12 ps at SS, so the derates are most of it. The
  integration notes give the chip the margins to apply, by corner and port
  direction. Shifting the models' values would not mend it, because each
  output has one clock-to-output table for setup and hold.
- The eight surviving mutants of release 1.1's sign-off are release 1.0's,
  each traced then to a change that alters no output. Sign-off's own proof
  gave up on them in its time limit, so they count as survivors. A CI dry run
  of commit 1ac8995, beside a layout build, left a ninth undecided (mutant 90,
  `alpha_q` in the classifier loaded without `in_valid`: 26 of 30, 15 of 20),
  which sign-off's run and a run on commit 118bf12 proved to change no
  output. The bars (26 of 30, 14 of 20) are met either way.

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
(`checks/reset_x.py`), the check that the memories' setup and hold checks carry
their 10% derate (`checks/memory_derate.tcl`), the flow through global
placement with its constraint and supply checks (in both modes, every
register clocked with the kit's Liberty), `signoff run --early` on the placed
database, and the check of the placed design against the floorplan and scan
targets.

The full build and sign-off:

    make signoff NUM_CORES=8

It runs the flow from synthesis to the base GDS and then the four ECO rounds
(`make layout`), writes the hand-off views (`make views`), runs `signoff run
signoff/dbf.toml --record`, which writes the figures to `runs/signoff.csv`,
and then the project's own checks of what the sign-off command does not
measure (`make own-checks`): the four-state reset check on the RTL and on the
final netlist (DR-4), a scan flush of all 16 chains in the final netlist, no
block shape on M7 inside the band, no shape on M8, M9 or their vias in the
GDS, the SLVT share, utilization and chain lengths traced in the netlist,
insertion delay, skew and clock-pin slew of both clocks in both modes at SS, TT
and FF, the memories' derated checks, the abstract and the timing models
against the layout, and the pin access of every signal pin of the abstract in
a small top. The own
checks run whatever the verdict, and the target fails if the sign-off command
or any own check failed. `make selftests` runs each own check on a broken
input, where it must fail. The release is judged by `signoff run
signoff/dbf.toml --release` after it.

`make signoff` last ran for release 1.1 at ten threads
(`runs/release-1.1.rst`): the layout took 3 hours 23 minutes (synthesis 5,
floorplan and placement 20, clock tree 7, global routing and repair 22,
detailed routing 38, fill, report and GDS 7, ECO rounds 24 to 29 each with one
routing attempt), then the views 9, sign-off 18 and the own checks 14.
Release 1.0's took 3 hours 57 minutes at eight threads (`runs/release-1.0.rst`).
Detailed routing needs about 21 GB of memory.

Other targets: `make cases` regenerates the bench inputs and expected outputs in
`tests/cases/` from the reference model, `make place` runs the flow through
detailed placement and repair, and `make -C flow cts grt route final` run the
later stages one at a time. Each stage keeps its database in
`build/flow/results/asap7/dbf/base`. `make -C flow eco` runs the four ECO
rounds on the routed database into `build/flow/results/asap7/dbf/eco`, `eco2`,
`eco3` and `eco4`, and `signoff run signoff/dbf.toml -D variant=NAME` judges
any of those layouts or the base. `make -C flow layout-picture` draws the
layout picture above from the round-four database.
