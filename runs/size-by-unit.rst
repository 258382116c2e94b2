Size by unit, LANES 8, and the LANES check
==========================================

These runs settle the planned size of ``dbf`` from synthesis. We ran the
flow's synthesis at LANES = 8 as a trial, synthesized LANES = 4 once more with
the hierarchy kept to count cells by unit, and made the RTL stop at
elaboration for the LANES values that it does not build. All runs started
from commit de5f96d (``rtl/`` as frozen at 8c99a00), in a clone whose
``build`` folder was empty, on 26 December between 12:22 and 12:51 UTC. The
LANES 8 and hierarchical runs were made first on the committed RTL (12:22 to
12:27) and repeated on the RTL with the LANES check (12:42 to 12:50). Each
repeat wrote a netlist with the same MD5 sum as the first, so the figures
below hold for both. No stage after synthesis was run. Other jobs shared
the machine, so the run times are upper bounds.

LANES 8 against LANES 4
-----------------------

LANES = 8 was set in ``dbf.sv`` of a copy of ``rtl/`` and synthesized with
the flow's own script::

    make -C flow synth NUM_CORES=4 WORK=build/flow-lanes8 \
      DESIGN_SOURCES="<copy>/dbf_pkg.sv <copy>/axis_input.sv ... <copy>/vertical_filter.sv"

It elaborated and synthesized without an error or a warning (synth_check:
``Found and reported 0 problems``). Yosys took 3 minutes 44 seconds and the
whole target 4 minutes 19 seconds (12:22:28 to 12:26:47), beside the
hierarchical run below. The repeat on the edited RTL took 5 minutes 0
seconds beside the LANES 4 run, and both netlists have the MD5 sum
512c2a2edb4b9aaabf6c043fa2f15b94. LANES = 4 is the signed-off build's
synthesis, which the run at the end of this record repeated bit for bit.
Classes are those of ``flow/cells.tcl`` after scan replacement:

=====================  ==========  ==========  ==========
class                  LANES 4     LANES 8     change
=====================  ==========  ==========  ==========
scan flops             13,614      14,334      +720
plain flops            8           8           0
clock gates            4           4           0
buffers                7,978       8,957       +979
inverters              8,162       8,408       +246
ties                   2           2           0
other logic            70,071      79,765      +9,694
standard cells         99,839      111,478     +11,639 (+11.7%)
area (um2)             13,398.9    14,965.6    +1,566.7 (+11.7%)
memories               8           8           0
=====================  ==========  ==========  ==========

Yosys' own count before scan replacement gives the same cells, 13,622 and
14,342 flops, and 12,406.4 and 13,920.7 um2 of Liberty area without the
memories.

By register name in the flat netlist, every unit keeps exactly its flops
except the horizontal filter, which goes from 2,355 to 3,075. Four more
``filter_lane`` copies bring 960 flops and four more lane input registers
322. The parked second columns (322 flops) and the one-cycle delay of the
first pass's results (``early_columns``, 240) are no longer needed, because
each lane takes its one column per word in a single pass.

At LANES = 8 the clk_core domain would hold 14,273 flops against the 15,000
that chains 0 to 14 take. The cells and macros would fill 51.3% of the frozen
core instead of 48%. LANES stays at 4.

Cells by unit
-------------

The flow's script flattens the design, so for the counts by unit a copy of
``flow/synth.tcl`` was run with three changes: ``read_slang --keep-hierarchy``,
no ``flatten``, and a ``stat -json`` after the text report. Everything else
(Liberty files, barred cells, ABC script and clock period) came through the
ORFS synthesis step of the flow unchanged::

    make -C flow platform WORK=build/flow-hier
    make -C . -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/flow-hier \
      DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' \
      SYNTH_SCRIPT=<copy of flow/synth.tcl> NUM_CORES=4 do-yosys

Yosys took 3 minutes 0 seconds (12:22:37 to 12:25:38), and 3 minutes 31
seconds in the repeat, with the netlist's MD5 sum
26acbf977c49c7165a84533285f6abab both times. read_slang gives every instance
a module of its own, so the report has one row for each instance and the
four lanes are separate modules. A unit's row leaves out its clock gate,
synchronizers and memory wrappers, which have rows of their own. The
horizontal filter's row includes its lanes. Areas are Liberty areas before
scan replacement. The last column counts the flops of the flow's flat
netlist by the RTL name that they keep:

============================================  =======  ======  ==========  ==========
unit                                          cells    flops   area (um2)  flat flops
============================================  =======  ======  ==========  ==========
``line_store``                                37,001   5,519   4,332.7     5,359
``vertical_filter``                           27,594   2,474   3,225.6     2,466
``horizontal_filter``                         18,870   2,416   2,443.6     2,355
in it, its own logic                          4,614    1,396   651.5       1,390
in it, lane 0 (``g_lane[0].u_lane``)          3,564    255     448.0       240
in it, lane 1 (``g_lane[1].u_lane``)          3,564    255     448.0       240
in it, lane 2 (``g_lane[2].u_lane``)          3,564    255     448.0       240
in it, lane 3 (``g_lane[3].u_lane``)          3,564    255     448.0       245
``classifier``                                16,901   1,957   2,150.4     1,953
``dering``                                    1,545    178     182.5       178
``axis_input`` ``u_cur_input``                3,095    566     391.3       552
``axis_input`` ``u_prev_input``               508      71      58.1        71
``axis_output``                               2,168    417     277.2       417
``reg_port``                                  551      116     73.4        87
``reg_bank``                                  2,077    240     223.8       173
clock gates (4 ``clock_gate``)                4        0       1.0         0
synchronizers (``sync_bit``, ``reset_sync``)  24       10      4.3         10
top level (reset copies)                      19       1       1.6         1
sum of the units                              110,357  13,965  13,365.5    13,622
flat synthesis (the flow's)                   99,839   13,622  12,406.4    13,622
============================================  =======  ======  ==========  ==========

The memories are the eight macros, seven ``fakeram_256x128`` in the line
store and one ``fakeram7_128x64`` in the classifier, with 9,975.6 um2 of
Liberty area (10,192.5 um2 as placed, from their LEF outlines).

The sum of the units is 10,518 cells (10.5%) above the flat total because
each module is optimized and mapped alone. Constants and unread outputs do
not cross its ports, so 343 flops that the flat run removes or merges stay,
and ABC buffers each module's ports for itself (4,224 more buffers and 2,659
more inverters). The flops show where. The line store keeps 160 more
(``window_left`` bits that no filter reads), the register bank 67 (shadow
bits that no unit reads), the register port 29 (write data bits that no
register takes, and read data bits that are constant or copies of another
bit), the horizontal filter 61, the cur input 14 and the other units 12. In
each lane, the valid pair behind the unconnected ``out_valid`` stays, and so
do 13 bits of ``clip_stage1`` and ``delta_limit_stage1``, of which the flat
run keeps five once for all four lanes.

The ten registered reset copies of the top level come out as one flop in
both runs, because they all sample the same signal on the same clock and
opt_merge joins them.

Against the architecture plan, whose units add up to 45,200 cells before
the clock tree, hold and repair cells, the line store (+26,001) and the
vertical filter (+21,594) account for about three quarters of the excess,
the classifier (+8,901) and the horizontal filter (+6,870) for most of the
rest. ``dering`` came in 1,455 cells under its 3,000.

LANES values that are not built
-------------------------------

The horizontal filter has two passes at LANES = 4 and one at 8. Before this
change, LANES = 2 stopped both front ends on an assignment of two lane
results to eight columns::

    rtl/horizontal_filter.sv:183:26: error: value of type 'logic[59:0]$[2]' cannot be assigned to type 'logic[59:0]$[8]'

and LANES = 3 elaborated without a word in both, with columns 6 and 7 never
written. ``dbf.sv`` and ``horizontal_filter.sv`` now hold a generate block
with ``$fatal`` for any LANES other than 4 and 8, and the horizontal filter
builds its pass logic for exactly those two. The elaboration was checked as
the flow reads the RTL (read_slang with the kit's clock gate and the macros'
Liberty files as black boxes) and with Verilator on the files of
``design.json``, with the bench's memory models and a clock gate stand-in::

    yosys -p "read_liberty -lib ...; read_slang --top dbf -G LANES=N rtl/dbf_pkg.sv ...; hierarchy -check -top dbf"
    verilator --lint-only --top-module dbf -GLANES=N <design.json files> tb/models/*.v <clock gate>

LANES = 4 and 8 pass both with no warning. At LANES = 2, read_slang
prints::

    rtl/dbf.sv:41:5: error: $fatal encountered: dbf: LANES = 2 is not built, only 4 or 8
        $fatal(1, "dbf: LANES = %0d is not built, only 4 or 8", LANES);
        ^
    rtl/horizontal_filter.sv:32:5: error: $fatal encountered: horizontal_filter: LANES = 2 is not built, only 4 or 8
        $fatal(1, "horizontal_filter: LANES = %0d is not built, only 4 or 8", LANES);
        ^

    Build failed: 2 errors, 0 warnings

and Verilator (its notes and source lines left out)::

    %Warning-USERFATAL: rtl/horizontal_filter.sv:32:5: horizontal_filter: LANES = 2 is not built, only 4 or 8
    %Warning-USERFATAL: rtl/dbf.sv:41:5: dbf: LANES = 2 is not built, only 4 or 8
    %Error: Exiting due to 2 warning(s)

LANES = 3, 5, 7 and 1 give the same lines with their value. Through
``make -C flow synth`` a copy with LANES = 2 stops in the ORFS canonicalize
step after 3 seconds. ORFS runs Yosys at ``-v 3``, so make shows only
``ERROR: Design elaboration failed; see full log for details``, and the two
``$fatal`` lines appear with ``YOSYS_FLAGS=``. Verilator files an elaboration
``$fatal`` under USERFATAL, so with ``-Wno-fatal``, as sign-off builds the
bench, it prints the lines and goes on. The bench cannot override the
parameter, so it always builds LANES = 4.

Icarus Verilog does not read the RTL in this project. ``checks/reset_x.py``
simulates read_slang's output, and it passed (``reset_x: PASS``). On the
edited RTL, sign-off's design and bench checks passed
(``signoff run signoff/dbf.toml --only design,bench``, 12:41:45 to 12:42:48):
design 14 of 14 items, bench 13 of 13, 1.9846 pixels per cycle and 3,592
cycles of latency as before. Coverage and mutants passed as well (12:43:31
to 12:50:58), with 26 of 30 and 16 of 20 mutants caught, as in the sign-off.

Synthesis at LANES 4 after the edit
-----------------------------------

``make -C flow synth NUM_CORES=4`` in the clone with the edited RTL took 4
minutes 4 seconds (12:41:45 to 12:45:50, Yosys 3 minutes 36 seconds). Its
netlist is the signed-off build's, byte for byte::

    516ee91cd142b3e7da292d1330ac2b60  1_2_yosys.v of the edited RTL
    516ee91cd142b3e7da292d1330ac2b60  1_2_yosys.v of the signed-off build (2bb9a73)

The cell report is the same too (99,839 standard cells, 13,398.9 um2, 13,614
flops scan-replaced), so the frozen outline and every later figure stand.

Not done: no placement or later stage at LANES = 8, so its timing and
routability are unknown, and no hierarchical synthesis at LANES = 8.
