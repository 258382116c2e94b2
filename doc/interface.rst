===================================
Dapitan-DBF interface specification
===================================

``dbf`` has two AXI4-Stream inputs and one AXI4-Stream output on ``clk_core``, a
four-phase register port on ``clk_reg``, two reset pins and the scan ports. The
current frame comes in on ``cur_*`` and the previous cleaned frame on
``prev_*``, both from a DMA on the west side, and the cleaned frame leaves on
``out_*`` towards the scaler on the east side. How the block works inside is
explained in the Dapitan-DBF design specification.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 8 7 10 57

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 1.0 GHz.
   * - ``clk_reg``
     - in
     - 1
     -
     - Register port clock, 100 MHz, asynchronous to ``clk_core``.
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low, asserted asynchronously, released through a
       synchronizer.
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - Register port reset, active low, as above.
   * - ``cur_tdata``
     - in
     - 40
     - clk_core
     - Two pixels of the current frame (see `Beat format`_).
   * - ``cur_tuser``
     - in
     - 1
     - clk_core
     - First beat of a frame.
   * - ``cur_tlast``
     - in
     - 1
     - clk_core
     - Last beat of a strip line (beat 511).
   * - ``cur_tvalid``
     - in
     - 1
     - clk_core
     - Beat offered.
   * - ``cur_tready``
     - out
     - 1
     - clk_core
     - Beat accepted when high together with ``cur_tvalid``.
   * - ``prev_tdata``
     - in
     - 40
     - clk_core
     - Two pixels of the previous cleaned frame, in the output's format.
   * - ``prev_tuser``
     - in
     - 1
     - clk_core
     - First beat of a frame.
   * - ``prev_tlast``
     - in
     - 1
     - clk_core
     - Last beat of an output line (beat 507).
   * - ``prev_tvalid``
     - in
     - 1
     - clk_core
     - Beat offered.
   * - ``prev_tready``
     - out
     - 1
     - clk_core
     - Beat accepted when high together with ``prev_tvalid``.
   * - ``out_tdata``
     - out
     - 40
     - clk_core
     - Two cleaned pixels.
   * - ``out_tuser``
     - out
     - 1
     - clk_core
     - First beat of a frame.
   * - ``out_tlast``
     - out
     - 1
     - clk_core
     - Last beat of an output line (beat 507).
   * - ``out_tvalid``
     - out
     - 1
     - clk_core
     - Beat offered.
   * - ``out_tready``
     - in
     - 1
     - clk_core
     - Beat accepted when high together with ``out_tvalid``.
   * - ``reg_req``
     - in
     - 1
     - clk_reg
     - Access request, held until ``reg_ack`` rises.
   * - ``reg_we``
     - in
     - 1
     - clk_reg
     - 1 for a write, 0 for a read.
   * - ``reg_addr``
     - in
     - 12
     - clk_reg
     - Byte address.
   * - ``reg_wdata``
     - in
     - 32
     - clk_reg
     - Write data.
   * - ``reg_ack``
     - out
     - 1
     - clk_reg
     - Access done, held until ``reg_req`` falls.
   * - ``reg_rdata``
     - out
     - 32
     - clk_reg
     - Read data, valid while ``reg_ack`` is high after a read.
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable, also the test enable of every clock gate. Tie to 0 in
       functional use.
   * - ``scan_in``
     - in
     - 16
     - both
     - Scan chain inputs. Chains 0 to 14 are on ``clk_core``, chain 15 on
       ``clk_reg``.
   * - ``scan_out``
     - out
     - 16
     - both
     - Scan chain outputs.

Every output is driven from a flop through buffers and inverters only, or is
constant. Every stream input goes into a
flop first, with nothing in between but that flop's D mux (and, in the
layout, buffers). The register port's
inputs are captured in clk_reg flops.


Streams
=======

Beat format
-----------

A beat carries two neighbouring pixels of 4:2:2 video, 10 bits per sample.

.. list-table::
   :header-rows: 1

   * - Bits
     - Sample
   * - [9:0]
     - Y0, luma of the even pixel column 2j
   * - [19:10]
     - Cb of chroma sample j
   * - [29:20]
     - Y1, luma of the odd pixel column 2j + 1
   * - [39:30]
     - Cr of chroma sample j

The same layout is used on ``cur_*``, ``prev_*`` and ``out_*``. The standard
AXI4-Stream rules apply. A beat is transferred at a ``clk_core`` edge where
TVALID and TREADY are both high, and the block holds ``out_tdata``,
``out_tuser`` and ``out_tlast`` steady while ``out_tvalid`` is high and
``out_tready`` is low. A core reset is the only exception (see `Resets`_).

Strips, lines and frames
------------------------

A frame of width W (the WIDTH register) is sent as N = ceil(W / 1016) vertical
strips, strip 0 at the left. Each strip has HEIGHT lines, and each strip line on
``cur_*`` is 512 beats, which is 1,024 pixel columns: four halo columns, the
1,016 interior columns of the strip and four more halo columns. Beat b of a line
of strip k carries frame columns 1016k + 2b - 4 and 1016k + 2b - 3. The halo
columns hold the neighbouring strips' pixels, so strip k > 0 repeats the last
eight columns that strip k - 1 sent and vice versa. Columns left of the frame
(strip 0, beats 0 and 1) and right of it may hold any value. Those right of it
are the end of the last strip and, when W mod 1016 = 2, also the last two halo
columns of the strip before it (with W = 3050, columns 3050 and 3051 in beat
511 of strip 2).

The order on ``cur_*`` is strip 0 lines 0 to HEIGHT - 1, then strip 1 lines 0 to
HEIGHT - 1, and so on to the last strip. ``cur_tuser`` is 1 only on the very
first beat of the frame (strip 0, line 0, beat 0), and ``cur_tlast`` is 1 on
beat 511 of every line.

A UHD frame (W = 3840, HEIGHT = 2160) is therefore four strips of 2,160 lines,
or 8,640 lines of 512 beats. Its last strip carries frame columns 3044 to 4067,
of which 3044 to 3839 are picture.

``out_*`` carries one output line per strip line, in the same order, each of
508 beats with the interior columns only. Beat k of an output line of strip k'
carries frame columns 1016k' + 2k and 1016k' + 2k + 1. ``out_tuser`` is 1 on the
first beat of strip 0 line 0 of each frame and ``out_tlast`` on every 508th
beat. A line appears on the output seven lines after it entered. Interior
columns right of the picture in the last strip are passed through unchanged.

``prev_*`` carries the previous cleaned frame in the output's format
(508 beats a line, TLAST on beat 507, TUSER on the first beat of a frame). It is
consumed in step with the output: output beat k takes prev beat k of the
matching prev line, and the matching line of the first output line of a frame
is the prev line that starts with TUSER.


Normal operation
================

RUN and the first frame
-----------------------

After a core reset RUN is 0, and ``cur_tready`` and ``prev_tready`` stay low.
Software programs the per-frame registers, starts both DMA streams at matching
frame starts and then writes RUN = 1. The two DMA streams may start in either
order, since prev beats are taken only as the output needs them, and the
settings may be written at any time before the frame's first beat is accepted.
From then on the block expects a frame
start on ``cur_*``, takes the frame's strips and lines, and after the last line
of the last strip it expects the next frame start.

The first frame after a start has no previous cleaned frame. Software sets
PREV_ABSENT = 1 for it. A frame with PREV_ABSENT = 1 uses no prev beat and
blends nothing, and its output does not wait for ``prev_*``. Once
FRAME_COUNT shows that the frame has started (its settings are then taken),
software writes PREV_ABSENT = 0 for the next frame and starts the prev DMA at
the first frame's cleaned output.

A frame with PREV_ABSENT = 0 consumes one prev line per output line even when
DERING_ENABLE is 0, so the two streams stay in step when deringing is switched
on and off.

Prev beats are parsed only for output lines. When an output line of a frame
with PREV_ABSENT = 0 starts to leave the store, the block asks for one prev line
and takes its beats into a queue of eight beats ahead of the output. The
alignment and error rules of `Protocol errors`_ act on those beats only.
Separately, the prev input register takes up to two beats whenever RUN is 1,
before any output line asks for them, and holds them unchecked until a line
does. When the traffic stops and the block has drained, it has used exactly the
prev beats that its output lines needed, together with any it discarded under
`Protocol errors`_, and up to two more may be waiting in its input register.

Rate and latency
----------------

With ``cur_tvalid``, ``prev_tvalid`` and ``out_tready`` held high, the block
accepts one cur beat every cycle and emits 508 output beats per 512 cycles, or
1.984 pixels per cycle, across strip and frame changes without a gap. The
first seven lines after a start give no output while the store fills.

At that rate each pixel leaves at most 7 x 512 + 32 = 3,616 cycles after its
input beat was accepted.

Back-pressure and gaps
----------------------

``out_tready`` may be low in any cycle, and ``cur_tvalid`` and ``prev_tvalid``
may be low in any cycle. No beat is lost or repeated, and the output beats are
exactly the same as without stalls. Only their timing changes. A stall on
``out_*`` stops new work once the output FIFO's room is spoken for, a late
prev beat does the same by holding the output beat that needs it, and
``cur_tready`` and ``prev_tready`` fall when their input buffers are full. A
source must therefore accept that ``cur_tready`` and ``prev_tready`` can be low
in any cycle.

Strip ends and drain
--------------------

After the last line of any strip, if no cur beats are ready at the next line
boundary, the block runs drain lines by itself, each pushing one stored line
to the output at the full rate, until new input is ready or all seven stored
lines have left. STATUS.DRAINING is 1 while a drain line runs. A cur beat that
arrives during a drain line waits, with ``cur_tready`` low once the input
buffer is full, until that drain line ends (at most 512 cycles), and then the
new strip starts. The data are the same whether or not drain lines ran.

When no strip follows, the last line of a strip has left within 3,616 cycles of
its last input beat being accepted, provided ``out_tready`` stays high and the
prev beats are there when needed. STATUS.STORE_BUSY falls one cycle after the
last beat of the last stored line appears on ``out_*``. Software can poll it to
see that a strip or frame has been delivered, except that this last beat may
still be waiting for ``out_tready``.

A line that starts a new frame may not enter while any line of the frame before
last is still in the store. That can only happen after a frame cut short by a
protocol error, and then drain lines run first. The new frame's first beat is
accepted meanwhile and waits in the input buffer, and the frame keeps the
settings that were staged when that beat was accepted (see `Registers`_).


Registers
=========

``reg_addr`` is a byte address, and all 12 bits are decoded. Only the
addresses below are mapped, so any other address, including one that is not a
multiple of four, reads 0 and ignores writes. Bits not listed read 0 and ignore
writes, and writes to read-only registers are ignored.

.. list-table::
   :header-rows: 1
   :widths: 9 13 11 9 17 11 30

   * - Address
     - Register
     - Access
     - Bits
     - Field
     - Reset
     - Meaning
   * - 0x000
     - ID
     - RO
     - [31:0]
     - ID
     - 0xDBF0_0001
     - Block and version.
   * - 0x004
     - CONTROL
     - RW
     - [0]
     - RUN
     - 0
     - Take the streams (see `RUN`_).
   * - 0x008
     - STATUS
     - RO
     - [0]
     - RUN
     - 0
     - Copy of CONTROL.RUN.
   * -
     -
     -
     - [1]
     - STORE_BUSY
     - 0
     - A line is in the store or the pipeline, up to the ``out_*`` register
       (see `Strip ends and drain`_).
   * -
     -
     -
     - [2]
     - DRAINING
     - 0
     - A drain line is running. It can read 0 between two drain lines.
   * -
     -
     -
     - [3]
     - FRAME_PARITY
     - 0
     - Shadow set of the last frame whose first beat was accepted on
       ``cur_*``: 0 from reset through the first frame, then alternating at
       each frame's first beat.
   * - 0x00C
     - ERROR
     - W1C
     - [0]
     - CUR_MISSING_USER
     - 0
     - See `Protocol errors`_. Each bit is set by the error and cleared by
       writing 1 to it.
   * -
     -
     -
     - [1]
     - CUR_EARLY_USER
     - 0
     -
   * -
     -
     -
     - [2]
     - CUR_EARLY_LAST
     - 0
     -
   * -
     -
     -
     - [3]
     - CUR_LATE_LAST
     - 0
     -
   * -
     -
     -
     - [4]
     - PREV_MISSING_USER
     - 0
     -
   * -
     -
     -
     - [5]
     - PREV_EARLY_USER
     - 0
     -
   * -
     -
     -
     - [6]
     - PREV_EARLY_LAST
     - 0
     -
   * -
     -
     -
     - [7]
     - PREV_LATE_LAST
     - 0
     -
   * - 0x010
     - FRAME_COUNT
     - RO
     - [15:0]
     - FRAME_COUNT
     - 0
     - Frames started since core reset, counted when each frame's first beat
       is accepted.
       Wraps to 0 after 65,535.
   * - 0x040
     - QP
     - RW, per frame
     - [5:0]
     - QP
     - 0
     - Quantizer of the master. Values above 51 act as 51.
   * - 0x044
     - GRID
     - RW, per frame
     - [2:0]
     - ROW_OFFSET
     - 0
     - Row offset r of the 8x8 grid.
   * -
     -
     -
     - [6:4]
     - COLUMN_OFFSET
     - 0
     - Column offset o of the 8x8 grid.
   * - 0x048
     - HEIGHT
     - RW, per frame
     - [12:0]
     - HEIGHT
     - 2160
     - Lines per strip. Values below 8 act as 8.
   * - 0x04C
     - WIDTH
     - RW, per frame
     - [14:0]
     - WIDTH
     - 3840
     - Frame width in pixels. Bit 0 reads back but acts as 0, and values below
       8 act as 8.
   * - 0x050
     - DERING
     - RW, per frame
     - [9:0]
     - THRESHOLD
     - 0
     - Luma differences to the previous frame below this value are blended.
   * -
     -
     -
     - [16]
     - ENABLE
     - 0
     - Blend with the previous frame.
   * -
     -
     -
     - [17]
     - PREV_ABSENT
     - 0
     - This frame has no previous frame. Nothing is taken from ``prev_*``.
   * - 0x054
     - TEXTURE
     - RW, per frame
     - [7:0]
     - LIMIT
     - 255
     - Largest block activity above a horizontal edge at which the edge is
       still filtered.
   * - 0x080 + 4k
     - HIST_k, k = 0 to 7
     - RO
     - [23:0]
     - BIN
     - 0
     - Grid histogram bin k of the last completed frame, saturating.

The per-frame registers are written to a staged copy, and a read returns the
staged copy as written, before the "acts as" rules. When the first beat of a
frame (TUSER) is accepted on ``cur_*``, the staged copy is taken for that
frame. It is loaded into the shadow set of the frame's parity when the beat
enters the line store, which can be many cycles later while the output or the
frame before last holds the store back, and all lines of the frame are
processed with that set, up to its last output line. A write therefore takes
effect at the next frame start after it, and not on a frame already started,
even if that frame's first beat is still waiting in the input buffer.

HIST_0 to HIST_7 are loaded together when the vertical pass of a frame's last
line is complete. At full rate that is within 512 cycles of that line's last
beat. A last line cut short by CUR_EARLY_USER is first completed with zero
beats and, in most cases, read again (see `Current stream`_), so its bins are
loaded up to 1,033 cycles after the TUSER beat that cut it, at full rate. A cut
at beat b takes 1,035 - b cycles with the repeat pass and 523 - b without it,
and a frame of one beat takes 1,032, because a drain line runs first.
FRAME_COUNT advances when the next frame's first beat is accepted, which is
never before the last line's last beat, and is the cutting TUSER beat itself
for a cut frame. Software that reads the eight bins two microseconds or more
after it sees FRAME_COUNT advance therefore gets the completed frame's bins,
and has the rest of the next frame before they change, provided ``out_tready``
and the prev beats have not held the block back in the meantime. After the last
frame of a run it waits for STORE_BUSY = 0 instead.


Register port handshake
=======================

The port is a four-phase handshake on ``clk_reg``. The host drives ``reg_addr``,
``reg_we`` and ``reg_wdata`` and raises ``reg_req``, and it holds all four until
``reg_ack`` rises. It then drops ``reg_req``, and it may raise it again only
after ``reg_ack`` has fallen. The block keeps ``reg_ack`` high until it has
seen ``reg_req`` low, and ``reg_rdata`` holds the read data while ``reg_ack``
is high.

Counting clk_reg edges from edge 0, the first edge at which the idle port
samples ``reg_req`` high, an access runs as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - clk_reg edge
     - clk_reg side
     - clk_core side
   * - 0
     - ``reg_we``, ``reg_addr`` and ``reg_wdata`` captured, request flag set.
     -
   * - 0 to 1
     -
     - Request flag through two synchronizer flops, then a one-cycle access
       strobe in which the write is done or the read value is taken into a
       held register, then the acknowledge flag is set. About 4 clk_core
       cycles.
   * - 1, 2
     - Acknowledge flag through two synchronizer flops.
     -
   * - 3
     - ``reg_rdata`` loaded from the held register (reads only).
     -
   * - 4
     - ``reg_ack`` rises.
     -
   * - m
     - First edge with ``reg_req`` low. Request flag cleared.
     -
   * - m to m + 1
     -
     - Request flag low through the synchronizer, acknowledge flag cleared.
   * - m + 1, m + 2
     - Acknowledge flag low through the synchronizer.
     -
   * - m + 3
     - ``reg_ack`` falls.
     -
   * - m + 4
     - Earliest edge that takes a new request.
     -

A synchronizer that resolves late adds one cycle, so ``reg_ack`` rises 4 or 5
edges after edge 0 and falls 3 or 4 edges after edge m. A host that drops
``reg_req`` in the cycle after it sees ``reg_ack`` completes an access in about
nine clk_reg cycles (90 ns). A host must rely only on the order of the
handshake, not on these counts.

The access itself is a single clk_core cycle. A read returns the registers as
they stand in that cycle, and a write takes effect at the end of it.
``reg_rdata`` is 0 after a register-port reset, is loaded only by reads and
keeps its value through writes.


Where requests meet
===================

Register accesses and the block's own updates
---------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Write to a per-frame register in the cycle of a frame's first beat
     - The frame takes the staged copy as it was before the write. The write
       then lands in the staged copy and applies from the next frame.
   * - Read of a per-frame register in the cycle of a frame's first beat
     - Returns the staged copy, which the load does not change.
   * - Write of 1 to an ERROR bit in the cycle the same error is raised
     - The bit stays set. Other bits written with 1 are cleared.
   * - Read of STATUS, ERROR, FRAME_COUNT or HIST_k in the cycle it changes
     - Returns the value before the change.
   * - Reads of HIST_0 to HIST_7 across a frame end
     - Each read is of one register only, so the set can mix two frames. Read
       them after FRAME_COUNT advances (see `Registers`_).
   * - Write to a per-frame register while lines of earlier frames are still
       in the store
     - Those lines keep their shadow set and are not affected.

RUN
---

RUN = 0 holds ``cur_tready`` and ``prev_tready`` low in any state. Clearing
RUN during traffic therefore pauses both inputs at the next beat boundary. The
block goes on only with work that needs no further input beat and then waits.
Setting RUN again resumes where the block stopped, and no beat is lost or
changed. RUN does not flush the store. To stop cleanly, software waits for
the end of a frame and for STORE_BUSY = 0 before it clears RUN, or it uses a
core reset.


Protocol errors
===============

Each error sets its ERROR bit, which stays set until software writes 1 to it.
The block does not stop on an error. It repairs the stream as below and goes on.

Current stream
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Flag
     - Case
     - Outcome
   * - CUR_MISSING_USER
     - A frame start is expected and the beat has TUSER = 0.
     - The beat is accepted and discarded, and so is every beat until one with
       TUSER = 1, which starts the frame.
   * - CUR_EARLY_USER
     - TUSER = 1 on any beat that is not the expected frame start, including
       beat 0 of a later line.
     - The line in progress (b beats received, possibly none) is completed with
       zero beats and becomes the last line of its strip and of its frame. The
       TUSER beat then starts a new frame. If b is 2 or more and the line was
       not already due for a vertical pass, the block reads the cut line once
       more for it (a repeat pass, see the Dapitan-DBF design specification),
       which holds the new frame back by one line time, 512 cycles at full
       rate.
   * - CUR_EARLY_LAST
     - TLAST = 1 on beat b < 511.
     - The line is completed with zero beats b + 1 to 511, which are not taken
       from the stream. The next beat starts the next line.
   * - CUR_LATE_LAST
     - TLAST = 0 on beat 511.
     - The line ends there anyway. The following beats are discarded up to and
       including the next beat with TLAST = 1. Beats discarded this way raise
       no other error.

A beat with TUSER = 1 met while discarding after CUR_LATE_LAST ends the discard
and is taken as a new beat, as a frame start if one is expected, or else as
CUR_EARLY_USER at beat 0 of a line. Note that CUR_EARLY_USER at beat 0 of a line
still adds one line, all zeros, as the last line of the cut frame. A beat with
both TUSER and TLAST is handled as a TUSER beat first, and then as beat 0 of
the new line, so an unexpected TUSER with TLAST gives CUR_EARLY_USER and then
CUR_EARLY_LAST.

For example, if the cur DMA restarts at a new frame in the middle of line 700
of strip 1, after beats 0 to 299 of that line, its next beat carries TUSER = 1.
Line 700 is completed with 212 zero beats and becomes the last line of strip 1
and of the frame, so it gets a last-line vertical pass. With ROW_OFFSET = 0 that
pass covers line 700 alone (700 mod 4 = 0), and since the line began as a plain
line, the block reads it once more for the pass before the new frame enters.
The TUSER beat is beat 0 of line 0 of strip 0 of the next frame, and the cut
frame's output ends with line 700 of strip 1.

Previous-frame stream
---------------------

The prev stream is checked per prev line of 508 beats. A prev line is parsed
only when an output line of a frame with PREV_ABSENT = 0 starts and takes it,
so beats that no output line reaches are never checked.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Flag
     - Case
     - Outcome
   * - PREV_EARLY_LAST
     - TLAST = 1 on beat b < 507.
     - The rest of that output line is not blended ("no blend"), and nothing
       more is taken for it.
   * - PREV_LATE_LAST
     - TLAST = 0 on beat 507.
     - The surplus beats are discarded at once, up to and including the next
       beat with TLAST = 1. A beat with TUSER = 1 ends the discard and starts a
       new prev line.
   * - PREV_EARLY_USER
     - TUSER = 1 on a beat that is not beat 0 of a prev line.
     - The rest of the output line in progress is no blend, and the TUSER beat
       starts a new prev line.
   * - PREV_MISSING_USER
     - An output line that starts a frame meets a prev line without TUSER.
     - Prev beats are discarded until a beat with TUSER = 1, whose line is
       taken.
   * - PREV_EARLY_USER
     - An output line that does not start a frame meets a prev line that
       begins with TUSER.
     - The prev line is not consumed, and the output line is not blended.

Only frames with PREV_ABSENT = 0 look at ``prev_*``, so none of these can be
raised by the lines of a frame with PREV_ABSENT = 1.

Back in step
------------

The current stream finds its lines again by counting 512 beats and by TLAST,
and its frames at each TUSER, so after any cur error the next TUSER beat
starts a clean frame. The number of output lines always equals the number of
cur lines taken, including completed ones.

The prev stream is aligned again at every output line that starts a frame in a
frame with PREV_ABSENT = 0. A prev frame that is too long loses its surplus
lines there (PREV_MISSING_USER), and one that is too short leaves the last
output lines of the frame unblended (PREV_EARLY_USER) until the output reaches
its next frame start. After a cur frame cut short by CUR_EARLY_USER, the prev
frame that matches it is too long, and the next frame start corrects it in the
same way. Between the error and that frame start no pixel is blended with a
prev line detected as out of place, but a prev line added or lost whole in
the middle of a frame, with correct TUSER and TLAST, cannot be seen and
shifts the blend by one line until the next frame start.


Resets
======

Each reset pin is asserted asynchronously and released inside through its own
synchronizer, three clock edges after the pin rises. Either pin must be held
low for at least 8 clk_reg cycles (80 ns), and both clocks must run during the
reset and after it. The pins may be asserted and released in any order.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * -
     - ``rst_core_n`` alone
     - ``rst_reg_n`` alone
   * - Streams
     - ``cur_tready``, ``prev_tready`` and ``out_tvalid`` are 0 from the
       second clk_core edge after the pin falls until after the release. The
       synchronizer asserts at once, and each unit takes its registered copy
       at the first edge. Before those two edges, as at power-up, the three
       outputs are undefined. The tready outputs stay low until RUN is set
       again. Lines in the store and beats in the FIFOs are lost, and an
       output line in progress is cut without TLAST.
     - Not disturbed.
   * - Registers
     - All return to their reset values, including RUN, ERROR, FRAME_COUNT,
       HIST_k, the per-frame registers and the frame parity.
     - Not changed. They are in the core domain.
   * - Register port
     - A request raised during the core reset, or one that had not reached
       the core before it, is acknowledged only after the release and carried
       out on the reset state. An access made in the core just before the
       reset may still be acknowledged during it (see below).
     - ``reg_ack`` and ``reg_rdata`` are 0 from the first clk_reg edge after
       the pin falls. A write in progress may or may not have been carried
       out, and a read in progress is lost.

When both pins are asserted, the outcomes of both columns apply.

Accesses during and after a reset
---------------------------------

An access requested during a core reset is not acknowledged until the core
reset has ended, and it is then carried out on the reset state. A write to a
per-frame register then lands in the staged copy for the first frame after the
reset, and a read returns reset values.

An access whose core strobe happened just before a core reset is a special
case, because its acknowledge may already have entered the clk_reg
synchronizer. It can then be acknowledged while the core reset is asserted. A
read returns the data from before the reset, and a write is undone by the
reset. If the acknowledge did not get through, or the host still holds
``reg_req`` when the core leaves reset, the access is carried out once more
after the release, on the reset state. Such an access can therefore be
performed twice, once before and once after the reset.

A request raised during a register-port reset and held, as the four-phase
protocol requires, is taken when the port leaves reset and is carried out
normally.

A request raised in the first clk_reg cycle after either reset pin rises is
carried out normally. The synchronizers hold the domain in reset for three
more edges, and the minimum reset length ensures that both sides of the
handshake are idle by then, so the access is only a few cycles later than it
would otherwise be.

On the streams, a beat offered in the first cycle after a core reset is not
accepted, because RUN is 0. A register-port reset has no effect on the streams
in any cycle.

Restart after a core reset
--------------------------

A core reset loses the lines in the store and the per-frame settings, and the
prev stream would otherwise be left one frame out of step with cur. Both tready
outputs therefore stay low until software has set RUN, and software restarts as
follows.

#. Hold ``rst_core_n`` low for at least 80 ns with both clocks running.
#. Stop both DMA streams. The consumer of ``out_*`` must look for the next
   ``out_tuser`` to find the frame start again.
#. Write the per-frame registers, with PREV_ABSENT = 1 unless a complete
   previous cleaned frame is available for the restart frame.
#. Restart the cur DMA at a frame start, and the prev DMA (when PREV_ABSENT = 0)
   at the start of the cleaned frame that precedes it.
#. Write RUN = 1.
#. Once FRAME_COUNT reads 1, write PREV_ABSENT = 0 and start the prev DMA at
   the restart frame's cleaned output, if it was not running.


Integration notes
=================

Clocks and resets
-----------------

``clk_core`` runs at 1.0 GHz and ``clk_reg`` at 100 MHz, with no phase relation
between them. In scan shift both run at 100 MHz with ``scan_en`` = 1, and the
chains run from ``scan_in[i]`` to ``scan_out[i]``, chains 0 to 14 on
``clk_core`` and chain 15 on ``clk_reg``. In functional use ``scan_en`` must be
0.

The reset pins need no synchronization outside the block. Each must be held low
for at least 80 ns while both clocks run.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - External delay, each direction
   * - ``cur_*``, ``prev_*``
     - 400 ps (DMA adjacent)
   * - ``out_*``
     - 500 ps (scaler across the spine)
   * - ``reg_*``
     - 4 ns at 10 ns
   * - ``scan_*`` in shift
     - 4 ns at 10 ns

Outline, pins and the M7 band
-----------------------------

The outline is a 3:2 rectangle, long side east to west, fixed at RTL freeze.
Its size is given in the README.

.. list-table::
   :header-rows: 1

   * - Side
     - Pins
     - Count
   * - West
     - ``cur_*``, ``prev_*``
     - 88
   * - East
     - ``out_*``
     - 44
   * - South
     - ``reg_*``, ``scan_*``, ``clk_core``, ``clk_reg``, ``rst_core_n``,
       ``rst_reg_n``, with the clocks near the middle
     - 116
   * - North
     - none, the next filter instance abuts here
     - 0

The block keeps the M7 tracks of the middle third of its width (from one third
to two thirds of the block width, over the full height) free of all shapes,
signal or supply, for the chip's buses. The LEF abstract has an M7 blockage over that band. The block
uses no layer above M7.

The supply pins (VDD and VSS) are on M7 at the north and south edges, in the
two outer thirds only, where the chip's M7 straps connect to them. There are no
supply pins in the band and none on the east or west edges. The static IR drop
limit of 3% per rail applies within the block, so the chip's drop up to
these pins must be budgeted separately.
