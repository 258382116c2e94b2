===============================
Dapitan-DBF integration notes
===============================

``dbf`` is the deblocking and deringing filter of the broadcast ingest SoC. It
takes the current frame and the previous cleaned frame as AXI4-Stream inputs
from a DMA on its west side, and hands the cleaned frame to the scaler on its
east side at two pixels per cycle on ``clk_core`` (1.0 GHz). A four-phase
register port on ``clk_reg`` (100 MHz) sets it up. Inside are seven 256x128
line buffers and one 128x64 statistics memory, and 99,751 placed standard
cells (``checks/layout_figures.tcl``). It is delivered as one flat hard block
in ASAP7 on the reduced M1 to M7 stack. How it works is given in the
Dapitan-DBF design specification, and its ports and registers in the
Dapitan-DBF interface specification.

Unless a figure says otherwise, it was read from ECO round four of release
1.1, ``build/flow/results/asap7/dbf/eco4/6_final.odb``, which ``make signoff``
built from a clean clone and signed off at commit 7492783 (run record
"Release 1.1"). Figures marked
"pins.tcl" were printed by ``doc/integration/pins.tcl`` from that database, and
those marked "chains.py" by ``doc/integration/chains.py`` from the scan check's
simulation of its final netlist. Every figure that involves the memories rests
on their typical-only timing view, so it is an estimate.


The block
=========

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 276.588 x 184.410 um (51,005.6 um\ :sup:`2`), origin at its south-west
       corner
   * - Core
     - 272.268 x 180.090 um, 2.160 um inside the die on all four sides
   * - Orientation as delivered
     - R0, long side east to west
   * - Layers
     - M1 to M7 of ASAP7, signals routed on M2 to M7. No shape on M8, M9, V7
       or V8 in the GDS (``checks/gds_layers.py``, PASS).
   * - Track grids
     - M4 and M5 at 0.048 um from an offset of 0.012 um, M6 and M7 at
       0.064 um from 0.016 um (pins.tcl)

The seven line buffers stand in a row along the north edge, from x = 25.920
to 178.160 um and y = 97.200 to 181.200 um, in facing pairs (MY beside R0) with
the seventh facing east. The statistics memory sits in the north-west corner
(x = 2.160 to 18.880 um, y = 159.840 to 181.440 um). The logic fills the rows
below the macro row, in data-flow order from the inputs in the west to the
output FIFO and ``dering`` in the east (Dapitan-DBF design specification,
section Floorplan).

If the chip uses the platform's track grids, an origin on a multiple of
0.192 um in x and y keeps the block's signal pins and M7 tracks on the chip's
tracks. All pins are centred on the tracks listed above.


Pins
====

The signal pins are 0.024 um wide along the edge and 0.084 um deep. Positions
are the pin centres, measured from the south edge on the west and east sides
and from the west edge on the south side (pins.tcl).

===== ================================= ===== ===== ====================================
side  ports                             count layer position (um)
===== ================================= ===== ===== ====================================
west  ``prev_*``                        44    M4    14.796 to 44.268
west  ``cur_*``                         44    M4    51.660 to 81.180
east  ``out_*``                         44    M4    18.444 to 70.092
south ``scan_in[i]``, ``scan_out[i]``   32    M5    8.748 to 267.900, in pairs (`Scan`_)
south ``scan_en``                       1     M5    134.316
south ``rst_core_n``, ``rst_reg_n``     2     M5    136.332, 142.332
south ``clk_core``, ``clk_reg``         2     M5    138.300, 140.316
south ``reg_*``                         79    M5    171.516 to 254.508
north none                              0
===== ================================= ===== ===== ====================================

Neighbouring pins stand at least 0.672 um apart on the west edge, 1.200 um on
the east edge and 0.384 um on the south edge. The stream pins all lie below the
macro row. The block was signed off with each input driven by a
BUFx2_ASAP7_75t_L and each output loaded with 4 fF, so the chip's drivers
should be no weaker and its loads no heavier, or the port timing must be run
again with the chip's.


The north edge
==============

No signal pin is on the north edge, so that the next filter instance can abut
here. For two instances to abut, the upper one is placed mirrored about the x
axis (MX) so that the two north edges meet. An R0 instance above would bury
its south pins. Mirroring keeps x, so the band and the supply straps of the two
instances line up, VDD against VDD and VSS against VSS.

Inside the north edge lie the macro row and the ends of the M7 supply straps.
The statistics memory ends 2.970 um and the line buffers 3.210 um below the
edge. Apart from the M7 straps, which run to the edge and end in the supply
pins, all wires and vias of the block keep at least 2.101 um from it (an M3
signal wire, with an M2 wire at 2.106 um). The nearest supply shape below M7
is 2.137 um away (an M5 strap) and the nearest standard cell 2.160 um
(pins.tcl). Two abutted instances therefore have about 4.2 um between their
shapes on M1 to M6, and touch only with their M7 straps of the
same net.


The M7 band
===========

The chip keeps the middle third of the block width for its buses on M7, over
the full height. In the block this is x = 92.196 to 184.392 um. The platform's
M7 tracks run north to south at x = 0.016 + 0.064k um, and 1,440 of the 4,322
tracks lie in the band (x = 92.240 to 184.336 um, 33.3% of them). The block has
no shape on M7 there, signal or supply, and the database carries an M7
obstruction over the whole band (``checks/band_m7.tcl``, PASS on the signed-off
database with 0 shapes in the band). A chip wire on any band track keeps at
least 0.160 um from the nearest block shape on M7 (a signal wire 0.132 um west
of the band and a VDD strap 0.192 um east of it, pins.tcl), which is more than
the 0.072 um of the technology LEF's M7 spacing table for wires wider than
0.033 um.

The hand-off asks for the band to be written as a blockage in the LEF
abstract (``views/dbf.lef``, written by ``make views``). The abstract
obstructs M1 to M7 over the whole block, and its M7 obstruction is written as
three rectangles, the two outer thirds and the band between them. On M3 to M6
the obstructions leave an opening at every signal pin, on the pin's own layer
and the layers above and below it (M3 to M5 for the M4 pins on the west and
east edges, M4 to M6 for the M5 pins on the south edge). Each opening is the
pin grown by 0.160 um and clipped at the die edge, so a chip router can reach
every pin from outside the block, along its track or by a via. A router at
the chip level reads an obstruction in a macro's LEF as metal of that macro.
It will not route a chip wire on M7 through the band, and its checker reports a
wire drawn there as a short or a spacing fault. The band's rectangle therefore
keeps out the chip's bus as well as the chip's other nets, and it says nothing
about which chip nets may use the band. That is the chip's decision. To route
its bus in the band, the chip must either route with a copy of the abstract
from which the band's rectangle is deleted, or draw the bus as fixed wires and
have its router and checker ignore the obstruction under them. The other chip
nets stay out of the band only if the chip arranges that itself (for example
with a routing blockage that the bus is exempt from).

The obstruction exists only in the abstract and the block's database. The GDS
has nothing on M7 in the band, so the chip's DRC and LVS on the merged GDS see
only the chip's wires there. Under the band the block routes on M1 to M6,
and the line buffers (M1 to M4 only) pass below it.


Supply
======

VDD and VSS enter only on M7, at the north and south edges and outside the
band, where the M7 straps of the outer thirds end (pins.tcl).

===== ===================== ========================== ==========================
net   positions per edge    centres, west third (um)   centres, east third (um)
===== ===================== ========================== ==========================
VDD   83 (41 west, 42 east) 4.248 to 91.288            184.856 to 274.072
VSS   82 (41 west, 41 east) 3.160 to 90.200            185.944 to 272.984
===== ===================== ========================== ==========================

Every pin is 0.544 um wide at a step of 2.176 um, with VDD and VSS
alternating 1.088 um apart, and the north and south pins stand at the same x.
Each position carries a pin shape 1.000 um deep and, inside it, a second one
0.032 um deep at the end of the same strap, so the database holds 332 VDD and
328 VSS pin shapes. These are the counts that sign-off's IR note gives.

The grid (``flow/pdn.tcl``) has the following layers.

====== ============== ============================ ===================================
layer  direction      width at pitch per rail (um) extent
====== ============== ============================ ===================================
M1, M2 east to west   0.018 on every row boundary  core
M5     north to south 0.600 at 2.592 (23%)         core
M6     east to west   0.544 at 2.176 (25%)         core, full width
M7     north to south 0.544 at 2.176 (25%)         outer thirds, die edge to die edge
====== ============== ============================ ===================================

The memories' M4 supply pins are connected from M5. The M2 to M5 via stacks
are two cuts wide.

Sign-off's static IR analysis of the workload's power (77.50 mW at TT, whose
supply is 0.7 V in the kit's Liberty), with ideal supplies at all VDD and VSS
pin shapes on M7, gives the following worst drops. Both worst points are at a
memory clock buffer at x = 134.352 um near the north edge, inside the band
where the current must come sideways on M6 (sign-off ir,
``build/signoff/dbf/report.json``, and the README).

==== ================= ===============================
rail drop in the block share of the 3% left to the chip
==== ================= ===============================
VDD  19.4 mV (2.77%)   0.23%, or 1.6 mV
VSS  17.9 mV (2.56%)   0.44%, or 3.1 mV
==== ================= ===============================

The specification's 3% per rail applies within the block, and the chip's drop
up to these pins adds to it (Dapitan-DBF interface specification, section
Integration notes). If the chip holds the whole path from its supply to the
cells to the same 3% of 0.7 V (21 mV), only the shares in the last column are
left for its straps and vias up to the pins. The figures assume that all pins
are fed.

Two instances abutted at the north edge, the upper one mirrored, share that
edge, and no chip strap reaches it from the side. By symmetry no current
crosses the shared edge, so each block is fed at its south pins alone. ``flow/ir_feed.tcl`` (``make -C flow
ir-feed``) analyses that case with sign-off's power of each instance. On release
1.1 (77.50 mW at TT), it agrees with sign-off's ir figures to 0.1 mV with both
edges fed, against a stated tolerance of 10%, and gives the following with
the south pins alone.

==== ========================= ================================ ===========
rail both edges fed            south pins only                  where
==== ========================= ================================ ===========
VDD  19.4 mV (2.77%)           54.3 mV (7.76%)                  (134.352, 181.17) um
VSS  17.9 mV (2.56%)           52.3 mV (7.48%)                  (88.992, 180.90) um
==== ========================= ================================ ===========

Both worst points are memory clock buffers at the north edge, the first in the
band and the second at its west edge, where the current has to come the whole
height of the block and then sideways on M6. Fed at the south pins alone the
block misses the specification's 3% by more than twice. On the M1 to M7 stack
nothing can feed the shared north edge, since the chip has no layer above M7
and no strap reaches that edge from the side. An abutted pair is therefore fed
at its south pins alone and has the south-only figures above (7.76% on VDD,
7.48% on VSS). A denser grid does not mend it. Fed from the south, the block
needs about three times the M5 to M7 strap metal to meet 3%, and with every
M5, M6 and M7 track given to the supply it still drops 4.00% on VDD and 3.87%
on VSS (run record "Supply of an abutted pair"). Two abutted instances
therefore need either a supply channel between them, fed by the chip, or a
drop limit above 3% per rail.


Clocks
======

``clk_core`` runs at 1.0 GHz in functional use and ``clk_reg`` at 100 MHz.
They are asynchronous to each other, and only the register handshake crosses
between them, through two-flop synchronizers inside the block. The chip needs
no phase relation between them.

Each clock enters at its pin on the south edge and drives a tree of its own
inside the block. The insertion delays from the pin to the register clock pins
are given below in ps, for the chip's tree balancing. They come from
``checks/clock_tree.tcl`` on sign-off's extracted parasitics of the signed-off
database (``build/checks-layout/clock_tree.tsv``, the release 1.1 run record and
the README), and they are the same in both modes.

======== ====== ======= ======= ======= ======== ========
clock    corner flops                   memories
-------- ------ ----------------------- -----------------
\        \      min     max     mean    min      max
======== ====== ======= ======= ======= ======== ========
clk_core SS     341.8   403.0   364.5   351.0    380.6
clk_core TT     249.5   303.2   267.4   261.3    288.4
clk_core FF     196.8   248.5   212.2   209.4    234.8
clk_reg  SS     114.8   119.8   117.1   \-       \-
clk_reg  TT     82.3    86.8    84.3    \-       \-
clk_reg  FF     64.4    68.8    66.3    \-       \-
======== ====== ======= ======= ======= ======== ========

``clk_core`` reaches 13,725 flops and the eight memories, ``clk_reg`` 65
flops. The port budgets of the constraints are counted from the clock at the
register nearest the mean insertion delay. The registers at the ports lie
within 38.4 ps of the mean on ``clk_core`` and 2.8 ps on ``clk_reg`` at SS
(sign-off clocks, 356 and 60 port registers). The chip's tree should therefore
reach the block's clock pin earlier than the flops of the DMA and the scaler by
about the mean, 364.5 ps at SS for ``clk_core``, so that the 400 ps and 500 ps
stream budgets hold. The clock-pin slew inside the block is at most 46.4 ps at
TT, against the specification's 60 ps.

In scan shift both clocks run at 100 MHz with ``scan_en`` at 1
(``constraints/dbf_shift.sdc``). In functional use ``scan_en`` must be tied
to 0.

The shift constraints hold ``scan_en`` at 1 through a case value on the SE pin
of every scan flop rather than on the port, so that they can be read with the
kit's own Liberty. Its ICG passes the clock only under (ENA) + (!ENA * SE),
which OpenSTA does not resolve while ENA is unknown, so a case value on the
port would leave every register behind the four clock gates unclocked. The
hand-off ``dbf_shift.sdc`` is meant to be read on the routed netlist
(``dbf.v``) with the block's parasitics, one corner per session. It lists the
SE pins by name, and the clock gates' own SE pins are timed from ``scan_en``
within the 4 ns scan budget.


Resets
======

``rst_core_n`` and ``rst_reg_n`` are active low. Each is asserted
asynchronously and released inside through a three-stage synchronizer, on
the third edge of its clock after the pin rises, so the chip needs no reset
synchronizer. A glitch on either pin resets its domain, so the
chip's reset nets must be free of glitches. Either pin must be held low for at
least 8 ``clk_reg`` cycles (80 ns) while both clocks run. The length comes from
the register handshake, whose flags must return to idle on both sides before
the domains leave reset (Dapitan-DBF design specification, section Resets).
The pins may be released in any order.

A core reset alone clears the whole core domain, including RUN, the registers
and the frame parity. Lines in the store are lost, an output line in progress
ends without TLAST, and ``cur_tready``, ``prev_tready`` and ``out_tvalid``
are 0 from the second ``clk_core`` edge after the pin falls. Before that edge,
as at power-up, these three outputs are undefined. A register-port reset alone
clears only the host side of the handshake. ``reg_ack`` and ``reg_rdata`` are
0 from the next ``clk_reg`` edge and an access in progress may be lost, while
the streams and the registers are left as they are. An access made around a
core reset can be carried out on the reset state, or in rare cases twice, as
the Dapitan-DBF interface specification explains in section Accesses during
and after a reset.

A start from reset runs as follows (Dapitan-DBF interface specification,
sections RUN and the first frame and Restart after a core reset).

#. Hold both reset pins low for at least 80 ns with both clocks running, and
   release them.
#. Write the per-frame registers, with PREV_ABSENT = 1 for the first frame. A
   request in the first ``clk_reg`` cycle after the release is carried out
   normally.
#. Start the cur DMA at a frame start.
#. Write RUN = 1. Until then ``cur_tready`` and ``prev_tready`` stay low.
#. Once FRAME_COUNT reads 1, write PREV_ABSENT = 0 and start the prev DMA at
   the first frame's cleaned output.


Scan
====

The block has 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``, with
``scan_en`` as the shared shift enable and the test enable of all clock gates.
Chains 0 to 14 hold the ``clk_core`` flops and chain 15 the ``clk_reg`` flops,
so no chain changes clock. The first stages of the synchronizers and the reset
synchronizer flops are not scanned (four flops in each domain). Shift runs at
100 MHz on both clocks with 4 ns budgets on the scan ports
(``constraints/dbf_shift.sdc``). Sign-off timed the shift mode at +357.3 ps
of setup slack at SS and +7.5 ps of hold slack at FF (sign-off slack,
``build/signoff/dbf/report.json``).

Every scan flop passes its inverted output to the next scan input, so a chain
of odd length shows the shifted data inverted at ``scan_out``. The lengths come
from ``checks/layout_figures.tcl`` and the delays and polarities from
chains.py.

=========== ======== ================ ======== ===================
chains      clock    flops            delay    at ``scan_out``
=========== ======== ================ ======== ===================
0 to 13     clk_core 915 each         915      inverted
14          clk_core 911              911      inverted
15          clk_reg  61               61       inverted
=========== ======== ================ ======== ===================

The pins of chain i (0 to 14) stand about 1 um apart near x = 18.44 (i + 0.5)
um, from 8.748 and 9.756 um for chain 0 to 266.892 and 267.900 um for chain
14. Chain 15's pins are at 212.508 and 213.660 um, among the register port
pins.

The chain order is not the order of the RTL, of the instance names or of the
units. After global placement the flow splits the ``clk_core`` flops from west
to east into 15 equal shares and walks each share one clock branch after the
other (the ungated tree, then the flops behind each clock gate), so that a
chain changes clock branch at most four times (``flow/scan_stitch.tcl``).
After the clock tree is built, the flops of each branch part are put in the
order of their leaf clock buffers, so that neighbours in a chain share a leaf
wherever they can (``flow/scan_reorder.tcl``). Both steps keep the hops that
need hold buffers few. The order therefore changes whenever placement or the
tree changes, and the chip's test patterns must take it from the chain list
that ``make views`` writes, ``build/views/dbf_scan_chains.txt``. It gives each
chain from ``scan_in[i]`` to ``scan_out[i]`` with every flop's instance name in
shift order and the polarity at ``scan_out``. The generator
(``flow/views_chains.tcl``) traces it from the final database and fails if it
differs from the order the flow wrote after the tree. The ECO rounds do not
restitch. All 16 chains flush in the final netlist (``checks/scan_flush.py``).


The timing model
================

``views/dbf_SS.lib``, ``views/dbf_TT.lib`` and ``views/dbf_FF.lib`` are
``write_timing_model`` views of the functional mode at each corner.
``make views`` writes them into the build folder, and ``make views-update``
copies them to ``views/``. Each is written in a session that has only that corner
loaded, because with several corners loaded all views would get the slow
corner's clock-to-output delays. They are timed with sign-off's extracted
parasitics and with propagated clocks, so the arcs already contain the
insertion delay of the block's trees. The functional constraints are read
without ``set_driving_cell``, because the timer would otherwise count the
driving cell of the clock port into every arc (about 25 ps on ASAP7). The
memories have a typical view only, so any arc that passes through them is an
estimate.

The derates of the constraints are not in the arcs. ``write_timing_model``
sets them aside while it measures, so the setup and hold values of the inputs
are nominal, and at the chip level the chip's own derates reach only the
clock-to-output delays. Every clock arc starts from an ideal edge at the clock
pin, because the models are written without driving cells. Each output has
one clock-to-output table, taken from its longest path, and the chip's hold
timing uses it as well.

The models leave out the following.

- The shift mode. Scan timing is signed off flat in the block only.
- The maximum-delay exceptions of the register port's crossings inside the
  block, and every path from register to register inside it.
- The clock gating checks inside the block.
- Noise and crosstalk, and power.

``checks/views_lib.tcl`` (``make views-checks``) compares the models with the
flat block at SS, TT and FF. Each port is timed in OpenSTA with the functional
constraints twice, once flat on the signed-off database with sign-off's
parasitics, and once through the model in a wrapper whose ports carry the same
clocks, uncertainties, derates, budgets, driving cell and load. The budgets
count from a register inside the block, so in the wrapper each one is moved by
that register's clock arrival in the flat timing. The exceptions that name
cells inside the block (the register port's crossings and the memories'
derates) are left out of the wrapper. Every bus bit is compared as a port of
its own. A port's worst setup and hold slack must agree within 15 ps plus 5%
of the block's own delay on the path, and a port constrained on one side only
fails. The 5% is the derate that the model's setup and hold values lack. The
15 ps covers the ideal clock edge, lumped pin loads, table interpolation and
the outputs' hold. The reset pins are not compared, because their 1 ns maximum
delay ignores clock latency while the model's check contains the
synchronizers' clock insertion.

On the models of release 1.1 every port agrees (``make views-checks`` on
``build/views`` and ``eco4/6_final.odb``). A positive difference means more
slack in the model. By port direction (``runs/analysis/model_margins.py`` on
the check's table):

====== ========= ==================== ==================== ======================
corner ports     setup, model less    hold, model less     largest at
                 flat (ps)            flat (ps)
====== ========= ==================== ==================== ======================
SS     inputs    +0.5 to +31.0        +9.1 to +39.9        ``cur_tuser`` setup,
                                                           ``scan_in[1]`` hold
SS     outputs   -2.0 to +12.6        +2.2 to +16.8        ``cur_tready`` setup,
                                                           ``out_tdata[26]`` hold
TT     inputs    +4.5 to +26.2        +3.0 to +24.9        ``cur_tvalid`` setup,
                                                           ``scan_in[1]`` hold
TT     outputs   -5.4 to +3.9         +4.9 to +16.6        ``cur_tready`` setup,
                                                           ``out_tdata[26]`` hold
FF     inputs    +4.4 to +24.8        +1.0 to +16.6        ``cur_tvalid``
FF     outputs   -5.8 to -1.0         +5.6 to +15.6        ``out_tdata[26]`` hold
====== ========= ==================== ==================== ======================

The least margin against the tolerance is 39.5 of 45.8 ps (``prev_tvalid``
hold) at SS, and 11.9 of 21.7 ps (``reg_rdata[30]`` hold) at FF. The chip
should therefore allow, beyond what the models give, up to 31 ps of setup and
40 ps of hold at the inputs and 13 ps of setup and 17 ps of hold at the
outputs at SS, and up to 25 ps of setup and 17 ps of hold at the inputs and
16 ps of hold at the outputs at FF. On the reset pins it should use the flat
figures (982 ps and 949 ps of slack at SS), because the model reads them 320
ps (``rst_core_n``) and 82 ps (``rst_reg_n``) high.

The derate part cannot be put into the models by shifting their values. Each
input's setup and hold values could be raised by the difference port by port,
but each output has one clock-to-output table for both checks, and its setup
wants it longer while its hold wants it shorter.

``checks/views_lef.py`` compares the abstract with the database and has no
tolerance. Every terminal must be a pin with the same direction, use, layer
and box to the database unit, and the abstract may have no other pins. The
macro must be of CLASS BLOCK, with a SIZE equal to the die and its origin at
0 0 (the abstract states no ORIGIN, so the default of 0 0 applies). VDD
and VSS may have shapes only on M7 at the north and south edges, outside the
band. M7 obstructions must cover the band, each of M1 to M7 must carry an
obstruction, and nothing may be on M8, M9, V7 or V8. On release 1.1's
abstract all 250 pins and 908 shapes match.

``checks/views_pin_access.tcl`` places one instance of the abstract in a 400 x
300 um top on the reduced M1 to M7 stack of the flow's platform, off the
chip's track grid, puts a net on
every signal pin, makes the platform's tracks and runs the detailed router's
pin access, which must find an access point for all 248 signal pins.


Power
=====

Sign-off measured 77.50 mW at TT on the workload (``test=workload``) for
release 1.1, a gate-level simulation on the final netlist with sign-off's TT
parasitics and 100% of 366,813 pins annotated (``runs/signoff.csv`` and
sign-off's report, ``build/signoff/dbf/report.json``). The split below was
made from sign-off's power of each instance (``power/instances.tsv`` of the
sign-off folder) by ``runs/analysis/power_split.py``, which takes as the clock
network every buffer and clock gate reached from the clock pins through its
clock input in the final netlist (854 cells: tree buffers, memory clock
buffers and taps, leaf siblings, clock-gate delay buffers and the four clock
gates).

==================== ===== =====
part                 cells mW
==================== ===== =====
clock network        854   6.75
flops                13790 11.41
combinational logic  85107 12.93
memories             8     46.41
total                      77.50
==================== ===== =====

Of the memories' 46.41 mW, 20.71 mW is what their Liberty gives on the
workload, and 25.70 mW is the specification's full-access figure
(7 x 3.5 + 1.2 mW), which sign-off adds to each instance. The two may count
part of the same access power twice, so the memory share is an estimate that
is more likely high than low. From Liberty alone the power is 38.14 mW
internal, 12.52 mW switching and 1.15 mW leakage. The activity comes from a
simulation without cell delays, so glitch power is left out.


What was not checked
====================

- The drop with the chip's real straps and feeds. Two instances abutted at
  the north edge are analysed only as one block fed at its south pins alone
  (`Supply`_).
- Electromigration. The ASAP7 kit gives no current limits.
- The timing of the block inside the chip, and the models against a flat
  timing of the chip.
- Hold at the chip level with the chip's clock tree, and the chip's
  balancing of the insertion delays above.
- Signal integrity and noise, in the block and between the chip's bus in the
  band and the block's wires on M6.
- The abstract against the GDS shape by shape. The own checks compare the
  abstract's pins, outline and obstructions with the database, check the
  band in the database, and read the GDS only for the layers above M7. Pin access is judged in a
  small top only, not by routing a chip.
- The memories' timing beyond their typical view, derated by 10%.
- Test patterns. No ATPG was run, and capture with ``scan_en`` at 0 is timed
  only as the functional mode.
- The reset pins through the models, whose 1 ns maximum delay to the
  synchronizers the models do not carry (see `The timing model`_).
- The netlist and SDC views against the block. The netlist is sign-off's own
  export and the SDC the timer's output, and of the views only the SPEF is
  read again, by the model check.
