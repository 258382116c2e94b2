================================
Dapitan-DBF design specification
================================

``dbf`` removes blocking and ringing from decoded archive masters as they enter
the broadcast ingest SoC. It is one flat block in ASAP7, routed on the reduced
M1 to M7 stack and clocked at 1.0 GHz. It takes two 4:2:2 pixels per cycle from
a DMA on its west side, filters the 8x8 block edges in both directions, blends
flat pixels near strong edges with the previous cleaned frame, and hands the
result to the scaler on its east side. The memories are seven 256x128 line
buffers and one 128x64 statistics memory.

What is seen at the ports and registers is given in the Dapitan-DBF interface
specification. This document explains how the block works inside.


Context and load
================

The chip has four instances of ``dbf``. Each one cleans two UHDp60 channels or
one 8Kp30 channel, which is about 1.0 Gpixel/s in either case, against the
2 pixels per cycle (2.0 Gpixel/s) that the block moves at 1.0 GHz.

The frames arrive cut into vertical strips (see `Strip geometry`_), so the real
load also carries the halo columns and the unused end of the last strip. The
table counts it in cycles at one beat per cycle.

.. list-table::
   :header-rows: 1

   * - Channel
     - Strips
     - Cycles per frame
     - Frames per second
     - Cycles per second
   * - UHDp60, two channels (3840 x 2160)
     - 4
     - 4 x 2,160 x 512 = 4,423,680
     - 120
     - 531 M
   * - 8Kp30 (7680 x 4320)
     - 8
     - 8 x 4,320 x 512 = 17,694,720
     - 30
     - 531 M

The block is therefore busy about 53% of the time at its full rate, and the
input DMA has room for gaps.

The data path runs through these units, in data-flow order.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Job
   * - ``axis_input`` (cur and prev)
     - Skid buffer at the pins, beat and line counts, protocol error flags.
       The cur copy pairs beats into store words of four pixels. The prev
       copy parses one prev line for each request of the line store.
   * - ``line_store``
     - The seven 256x128 wrappers (``u_line[0..6]``), the slot schedule, line
       rotation and metadata, and the window of eight lines by three words.
   * - ``classifier``
     - Pixel flags, block statistics in the 128x64 memory (``u_block_stats``),
       the texture guard and the grid histogram.
   * - ``vertical_filter``
     - Vertical-edge pass, decided per segment of up to four lines.
   * - ``horizontal_filter``
     - Horizontal-edge pass on the vertical pass's output, with LANES copies of
       ``filter_lane``.
   * - ``dering``
     - Temporal blend of the oldest line with the previous cleaned frame,
       between the output FIFO and the ``out_*`` flops, and the queue of
       prev beats.
   * - ``axis_output``
     - Output FIFO, TUSER and TLAST, and the ``out_*`` flops.
   * - ``reg_port``, ``reg_bank``
     - Register handshake on clk_reg and its crossing, register map, the staged
       per-frame settings and their two shadow sets.

The memories, clock gates and synchronizers sit behind the wrappers
``sram_256x128``, ``sram_128x64``, ``clock_gate``, ``sync_bit`` and
``reset_sync``. No other module names a kit cell or macro.

In short, a cur beat is captured at the pin, paired with its neighbour into a
word of four pixels, and written into the line buffer that has just given up its
oldest line. On each fourth line (an event line) all seven buffers are read
together and the window of eight lines feeds the classifier and both filter
passes, whose results go back into the buffers. Seven lines after it came in, a
line is read once more, passes through the output FIFO and meets the previous
frame in ``dering`` on its way to the output flops.


Floorplan
=========

The outline is a 3:2 rectangle with its long side east to west. The plan
estimated about 7,600 um\ :sup:`2` of standard cells and 10,190 um\ :sup:`2`
of macros (seven macros of 16.72 x 84.0 um and one of 16.72 x 21.6 um). At the
starting utilization of 48%, counted as cells plus macros over the core area,
that gives a core of about 37,060 um\ :sup:`2`, or 236 x 157 um. The cell
estimate was low for ASAP7 cells (see `Cells by unit`_), so the real outline is
larger. It was derived from the synthesized cell and macro area at the same
utilization and aspect ratio, and it is fixed from the RTL freeze on:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Synthesized standard cells (frozen RTL)
     - 13,358.3 um\ :sup:`2`
   * - Macros
     - 10,192.5 um\ :sup:`2`
   * - Utilization, cells and macros over the core
     - 48%
   * - Die
     - 276.588 x 184.410 um (51,005.6 um\ :sup:`2`)
   * - Core
     - 272.268 x 180.090 um, 2.16 um inside the die

The distances below use that outline where they give a number.

The seven line buffers stand in a row along the north edge, unrotated, so that
their M4 pins keep to the tracks. Each macro has all its pins on one long side,
so they stand in facing pairs (MY beside R0) across three shared pin
channels of about 10 um, and the seventh, at the east end, faces east into a
channel of its own. The three pairs and the seventh stand back to back with no
gap, so that no sliver of row is left between them. The read data pins
occupy the lower 37 um of each macro, nearest the logic. Write data, address
and controls are above them, and the clock pin is at the north end. The
statistics memory sits in the north-west corner next to the classifier, facing
east into its own channel.

The whole macro row, channels and the free strip east of the row included, is
kept free of logic by a soft placement blockage. Only repair and hold buffers
and the memories' clock buffers are legalized into the channels. The logic
then lies entirely below the row, where every memory's channel opens, so the
line store's read and write crossbar does not reach across the macros. With
logic allowed into the gaps, the placer had put about 20,000 cells there and
in the strip east of the row, and their nets could leave only over the
macros.

The logic fills the 94 um below the macros at about 55%, west to east in
data-flow order. The inputs and the classifier are at the west, the line-store
window and the lanes under the macro row, and ``dering`` and the output FIFO at
the east edge. The prev stream is registered at its west pins and runs along
the south edge to ``dering``. The register port, the reset synchronizers and
the clock entry are on the south edge, and the scan pins are spread along it in
chain order.

.. list-table::
   :header-rows: 1

   * - Side
     - Contents
   * - North
     - Line buffers and statistics memory, supply pins outside the band. No
       signal pins, because the next filter instance abuts here.
   * - West
     - ``cur_*`` and ``prev_*`` pins, input registers, classifier.
   * - East
     - ``out_*`` pins, output FIFO, ``dering``.
   * - South
     - Register port, scan, clocks and resets, supply pins outside the band.

The chip reserves one third of the M7 tracks as a band across the middle third
of the block width, over the full height (about 92 to 184 um on the
276.6 um die). No block shape, signal or supply, goes on M7 there. The router gets an
M7 blockage over the band and the LEF abstract carries it. The
macros use only M1 to M4, so the band passes over the macro row without
conflict. Elsewhere signals route on M2 to M7.

The supply enters only on M7 at the north and south edges, outside the band.
The grid has M1 and M2 rails, M5 straps north to south, M6 straps east to west
across the full width, and M7 straps north to south in the two outer thirds,
which end in the supply pins at both edges. The macros' M4 supply stripes are
reached from M5. The strap shares are derived in `Power grid`_.

The clock enters at the middle of the south edge. Because the macro clock pins
are at their north ends, the macro branches are the longest in the tree. The
tree is built on M5 and M6.


Clocks, modes and corners
=========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Contents
   * - ``clk_core``
     - 1.0 ns
     - Everything except the host side of the register port.
   * - ``clk_reg``
     - 10 ns
     - The register port's request capture, ``reg_ack`` and ``reg_rdata``.

The two clocks are asynchronous. Only the register handshake crosses between
them, as two flags through ``sync_bit`` synchronizers plus the request fields
and the read data, which the handshake holds stable while the other side
samples them. These crossing paths are bounded by a maximum delay of one
clk_core period, with the reason written in the constraints.

There are two modes. In ``func`` both clocks run at their own rates. In
``shift`` both run at 100 MHz with ``scan_en`` = 1.

Setup is checked at SS (0.63 V, 100 C) and hold at FF (0.77 V, 0 C), with 5%
OCV, 30 ps setup and 8 ps hold uncertainty. The SRAM macros have a typical
timing view only, so they are derated by 10% and any figure that rests on
them is an estimate. TT is used for power and IR drop.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget
   * - ``cur_*``, ``prev_*``
     - 400 ps external delay, both directions (DMA adjacent)
   * - ``out_*``
     - 500 ps external delay, both directions (scaler across the spine)
   * - ``reg_*``
     - 4 ns each way at 10 ns
   * - ``scan_*`` in ``shift``
     - 4 ns each way at 10 ns

Every output port is driven from a flop through buffers and inverters only,
or is constant, and every stream input is
captured in a flop (the skid buffer) with nothing but the flop's own D mux in
between (and, in the layout, buffers). The register port's fields are captured in clk_reg flops, and
``reg_ack`` and ``reg_rdata`` come from clk_reg flops, so the 4 ns budgets
start and end on clk_reg registers.


Strip geometry
==============

A strip line is 512 beats of two pixels, which is 1,024 pixel columns (strip
columns c = 0 to 1023). Columns 0 to 3 and 1020 to 1023 are halo copied from the
neighbouring strips, and the output carries the interior columns 4 to 1019, or
508 beats. Strips are 1,016 columns apart, so strip column c of strip k is
frame column 1016k + c - 4. Since 1016 is a multiple of eight, the grid phase of
a column is (c + 4) mod 8 in all strips.

A line buffer word holds four columns. Word a (0 to 255) holds the luma of
columns 4a to 4a + 3 and the Cb and Cr of chroma samples 2a and 2a + 1, which is
80 bits, and the flags of its four luma columns in the 48 bits above. The
output lines are words 1 to 254.

The frame width W comes from the WIDTH register (even, at least 8), and a frame
has N = ceil(W / 1016) strips. Each strip has HEIGHT lines, numbered 0 to
HEIGHT - 1 like the frame lines. A frame is sent strip after strip, and each
strip line after line. For a UHD frame (W = 3840) that is four strips of 2,160
lines each, and for 8K (W = 7680) eight strips of 4,320.

The picture limits of strip k, in strip columns, are

.. list-table::
   :header-rows: 1

   * - Limit
     - Value
   * - left
     - 4 in strip 0, open in the other strips
   * - right
     - min(W + 3 - 1016k, 2047) in every strip k, held in the 12-bit
       ``right_limit``

and a column x is in the picture when left <= x <= right. With W = 3840 the last
strip (k = 3) ends at column 795, and with W = 7680 strip 7 ends at column 571.
Each word carries the limits of its strip as ``first_strip`` and
``right_limit``. The right limit is worked out from the width in every strip,
not only in the last one, because the frame can end inside the right halo of
the strip before the last. This happens when W mod 1016 = 2. With W = 3050, for
example, strip 3 holds only the two picture columns 3048 and 3049 (its columns
4 and 5, right = 5), and strip 2 gets right = 1021, so its halo columns 1022 and
1023 are past the frame and its edges must see that. In strip 1 the value is
2037, and in strip 0 it is clamped to 2047. Both lie past the strip, so every
column of those strips is in the picture on the right.

Columns outside the picture carry whatever the source sends. They do not
enable an edge, they are not blended, and those in the interior of the last strip
pass to the output unchanged.

The largest frame the registers allow is 32,766 columns (33 strips) by 8,191
lines.


Line store and schedule
=======================

Event lines and segments
------------------------

With the row offset r of the GRID register, a strip line L is an event line
when (L - r) mod 4 = 3, and the last line of each strip
is an event line too, so that a partial segment at the bottom gets its pass. A
line that ends a strip early after a protocol error counts as its last line.

At event line L the vertical pass covers the segment of n = ((L - r) mod 4) + 1
lines ending at L, less any line that is not in the current strip. When
(L - r) mod 8 = 3 there is also a horizontal pass on the edge at line E = L - 3,
and when (L - r) mod 8 = 7 the block statistics are written.

Two examples with 2,160 lines:

.. list-table::
   :header-rows: 1

   * - r
     - Event lines
     - Horizontal passes (edge E)
     - First and last enabled horizontal edge
   * - 0
     - 3, 7, ... 2159
     - at 3, 11, ... 2155 (E = 0, 8, ... 2152)
     - 8 and 2152
   * - 2
     - 1, 5, ... 2157, and 2159 with a segment of two lines (2158, 2159)
     - at 5, 13, ... 2157 (E = 2, 10, ... 2154)
     - 10 and 2154

An edge is enabled only when all eight of its lines are in the strip, so E = 0
and E = 2 above are off. Each line belongs to one segment only, and each
line lies in the six changed rows (E - 3 to E + 2) of at most one horizontal
edge, the one handled at event line E + 3. A line x is therefore final after
event line x + 6 at the latest.

Window and rotation
-------------------

Each line stays in one buffer from its arrival until it leaves seven lines
later. At event line L the window holds lines L - 7 to L: lines L - 7 to L - 1
as the seven buffers hold them after all earlier events, and line L as it is
received. The window is three words wide (a - 1, a, a + 1 around the centre
word a), because taps reach four columns on either side.

After the event, lines L - 3 to L carry the vertical pass results, lines L - 6
to L - 1 the horizontal pass applied on top of them, and line L - 7 is
unchanged. Line L - 7 leaves for the output during this same line.

Slots and writes
----------------

The schedule works in two-cycle slots that start on the even cycles of a
free-running phase bit, one slot per word. Every line buffer is read only in the
even cycle of a slot and written only in an odd cycle, so no buffer ever sees a
read and a write in one cycle and none needs read-during-write behaviour. The
read data is registered in the cycle after the read, because the design does not rely on
the macro holding ``rdata``.

In each slot the buffer holding the oldest line is read at the slot's word for
the output. On an event line the other six buffers are read at the same word.

The window of a word is complete only when the word after it has been read, so
its processing starts with the next issued slot and then runs at a fixed
latency, whatever the inputs and the output do.

.. list-table::
   :header-rows: 1

   * - Step, from the even cycle of the next issued slot
     - Cycles
   * - read of the next word and its read data register
     - 2
   * - ``vertical_filter``
     - 6
   * - ``horizontal_filter``
     - 6
   * - write command register
     - 1
   * - WRITE_LATENCY
     - 15

The vertical filter takes six cycles rather than four because rows 0 and 1 of
the segment and then rows 2 and 3 pass through the same two filter slices, one
cycle apart, which the two-cycle slot allows. The horizontal filter takes six
cycles, and each ``filter_lane`` inside it two. The classifier takes four
cycles beside the vertical filter, and its flags and texture bits are held
until the vertical result of the same word is there. Every word of an event
line goes through the horizontal filter, also when no horizontal edge is due,
in which case the rows come out unchanged. On a plain line the incoming word
waits in the line store for the same time.

Each word read from a line buffer is therefore written back exactly
WRITE_LATENCY = 15 cycles after the issued slot that follows its read, once per
read and memory. The write carries the word's new contents. That is the incoming
word for the buffer that gave up the oldest line, and the filtered word, or the
word as it was, for every other buffer that an event line read. Note that the
rule counts cycles, not slots, so a stall after the next slot does not delay
the write.

The write crossbar puts row r of the finished window into memory
(r + base) mod 7, where base is the rotation of the window. Each memory has
seven one-hot select bits that pick its row, and they are registered in the
cycle before the write from the head of the queue in front of the horizontal
filter. The head is already the entry to be written then, because the queue's
read pointer moves only at a write. An assertion in the line store compares
the registered selects with the decode of the entry's base at every write. A
select decoded in the write cycle itself fanned out to about 1,240 inputs
behind the queue's read multiplexer, which was the block's worst setup path.

This keeps everything the schedule rests on (findings DR-2 and DR-3 of the
Dapitan-DBF design review):

* Reads fall only on even cycles, because slots start on even cycles and the
  window advances only on issued slots. A stall of any length costs whole
  slots.
* Writes fall only on odd cycles, 15 cycles after an even one.
* A memory gets at most one write per slot. Each issued slot releases the
  writes of exactly one word, the one before it, and slots are at least two
  cycles apart, so two writes can never meet in one cycle.
* Every write lands long before the next read of that word. A word is read once
  per pass, so its next read comes at least 256 slots (512 cycles) later, while
  its write comes 15 cycles after the very next slot.

As an example take r = 0, where line 8k + 3 is an event line with a horizontal
pass. At full rate, with slot 0 of line 8k + 4 in cycle T, words 248 to 255 of
line 8k + 3 are written into all seven buffers in the odd cycles T + 1 to
T + 15, and line 8k + 4 writes its own word 0 into the buffer it is emptying at
T + 17. Meanwhile line 8k + 4 reads words 0 to 7 of line 8k - 3 from that same
buffer for the output, in the even cycles. Under stalls all of these move
later, but each write stays 15 cycles behind its own slot.

An earlier form of the rule wrote each word a fixed number of issued slots after
its read. The results are ready a fixed number of cycles after the next slot, so
under a long stall up to seven finished words, of seven rows of 88 bits each,
had to wait for their slot in a queue of 4,312 flops. Writing at a fixed cycle
count removed that queue, and with it the clk_core flop count came under the
15,000 that the 15 clk_core scan chains of 1,000 flops can hold (see `Scan and
clock gating`_).

The assertions in ``line_store`` check the rule from the memory pins alone in
every testbench run. Reads must fall in even cycles and writes in odd cycles,
and every read must be followed by exactly one write of the same word to the
same memory, 15 cycles after the next read.

Tags
----

Each line carries a description from the input: its strip tag, the frame parity
(which shadow set of settings applies), its line number in the strip, the
strip-end, frame-end and frame-start bits, and ``first_strip`` and
``right_limit``. The full description is needed only for the line being
received (row 7). For the stored rows the line store keeps a valid bit, the
strip tag, the frame parity and the frame-start bit. The window compares the
strip tag of each row with that of row 7 (line L) and passes one in-strip bit
per row to the units. A row that is invalid, belongs to another strip or is a
drain line is out of strip. Since the window holds eight lines, it can hold at
most eight strips at once, so a tag that counts strips modulo 8 would be enough
to tell them apart. The RTL uses a 4-bit tag.

Issue rule and credits
----------------------

The datapath has no global stall. A slot is issued only when

* the next input word (two beats) is in the input word queue, or the pass is a
  drain line or a repeat pass (see `Repeat pass`_), and
* the output FIFO, which holds four words, has room for every word in flight,
  counted by credits. A repeat pass sends nothing to the output and needs no
  credit.

The prev stream needs no condition of its own. ``dering`` sits between the
output FIFO and the ``out_*`` flops, and in a frame with PREV_ABSENT = 0 each
output beat waits at the head of the FIFO until its prev entry is there (see
`Deringing`_). A late prev beat therefore holds the FIFO, and the credits stop
the slots, so the output credit also covers the condition that the prev pixels
of a slot's output word be present.

The issue decision for a slot is made in the odd cycle before it, from
registered state only, and is registered into the memory commands and the slot
registers. Behind the issue point the pipelines run at a fixed latency and carry
valid bits. The window advances only on issued slots, and because slots start on
even cycles, a stall of any length costs whole slots and cannot shift a read
onto a write cycle.

Repeat pass
-----------

A line that a cur TUSER cuts short becomes the last line of its strip and frame,
and so an event line. The line store learns this only from the word that
carries the cut. If the line's first word (beats 0 and 1) carries it, the pass
is an event pass from the start. If the cut comes later and the line is not an
event line by its number ((L - r) mod 4 is not 3 and L is not the strip's last
line), the pass has already started as a plain line. The line store then reads
the cut line once more, as an event line, in a repeat pass right after it.

The repeat pass keeps the rotation, so the buffer at row 0 now holds the cut
line itself. Its words are taken as row 7, and row 0 counts as out of strip,
because line L - 7 has already left. That loses nothing. A line that is not an
event line by its number has no horizontal pass and no statistics write, and
its segment covers at most lines L - 2 to L. The repeat pass sends nothing to
the output and asks for no prev line, and it writes back by the same rule as
any other pass. It costs one line time, 256 slots or 512 cycles at full rate,
and the input waits meanwhile. The frame's histogram is taken at the end of the
repeat pass.


Filters
=======

Thresholds
----------

The thresholds come from ITU-T Rec. H.264, clause 8.7.2.2, Table 8-16 (alpha'
and beta') and Table 8-17 (tC0, the bS = 2 column), indexed by
indexA = indexB = min(QP, 51). All three are 0 for QP below 16, and tC0 is also
0 from 16 to 20.

.. list-table::
   :header-rows: 1

   * - QP
     - 16
     - 17
     - 18
     - 19
     - 20
     - 21
     - 22
     - 23
     - 24
     - 25
     - 26
     - 27
   * - alpha'
     - 4
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 12
     - 13
     - 15
     - 17
   * - beta'
     - 2
     - 2
     - 2
     - 3
     - 3
     - 3
     - 3
     - 4
     - 4
     - 4
     - 6
     - 6
   * - tC0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1

.. list-table::
   :header-rows: 1

   * - QP
     - 28
     - 29
     - 30
     - 31
     - 32
     - 33
     - 34
     - 35
     - 36
     - 37
     - 38
     - 39
   * - alpha'
     - 20
     - 22
     - 25
     - 28
     - 32
     - 36
     - 40
     - 45
     - 50
     - 56
     - 63
     - 71
   * - beta'
     - 7
     - 7
     - 8
     - 8
     - 9
     - 9
     - 10
     - 10
     - 11
     - 11
     - 12
     - 12
   * - tC0
     - 1
     - 1
     - 1
     - 2
     - 2
     - 2
     - 2
     - 3
     - 3
     - 3
     - 4
     - 4

.. list-table::
   :header-rows: 1

   * - QP
     - 40
     - 41
     - 42
     - 43
     - 44
     - 45
     - 46
     - 47
     - 48
     - 49
     - 50
     - 51
   * - alpha'
     - 80
     - 90
     - 101
     - 113
     - 127
     - 144
     - 162
     - 182
     - 203
     - 226
     - 255
     - 255
   * - beta'
     - 13
     - 13
     - 14
     - 14
     - 15
     - 15
     - 16
     - 16
     - 17
     - 17
     - 18
     - 18
   * - tC0
     - 5
     - 5
     - 6
     - 7
     - 8
     - 8
     - 10
     - 11
     - 12
     - 13
     - 15
     - 17

The tables are written for 8-bit samples, and the block's samples have 10 bits, so the
register bank scales them once per frame at the shadow load::

    A = alpha' << 2        (at most 1020, 10 bits)
    B = beta'  << 2        (at most 72, 7 bits)
    C = tC0    << 2        (at most 68, 7 bits)

The filters see only A, B and C. Below, clip3(lo, hi, x) clamps x to
[lo, hi], clip1(x) = clip3(0, 1023, x), and ``>>`` is an arithmetic (floor)
shift of a signed value.

Luma-style edge filter
----------------------

This filter works on one line of eight samples p3 p2 p1 p0 | q0 q1 q2 q3 across
the edge. Each line i of a segment gives::

    ok_i    = |p0 - q0| < A  and  |p1 - p0| < B  and  |q1 - q0| < B
    small_i = |p0 - q0| < (A >> 2) + 2
    ap_i    = |p2 - p0| < B
    aq_i    = |q2 - q0| < B

and the segment (all its lines, one to four) decides::

    filt = en and (ok_i for every line)
    sp   = (ap_i and small_i) for every line
    sq   = (aq_i and small_i) for every line

When filt is 0 the lines are unchanged. Otherwise each side of each line is
filtered strongly when its flag (sp or sq) is set::

    p0' = (p2 + 2*p1 + 2*p0 + 2*q0 + q1 + 4) >> 3
    p1' = (p2 + p1 + p0 + q0 + 2) >> 2
    p2' = (2*p3 + 3*p2 + p1 + p0 + q0 + 4) >> 3

    q0' = (p1 + 2*p0 + 2*q0 + 2*q1 + q2 + 4) >> 3
    q1' = (p0 + q0 + q1 + q2 + 2) >> 2
    q2' = (2*q3 + 3*q2 + q1 + q0 + p0 + 4) >> 3

and a side that is not strong gets the normal filter::

    tc    = C + ap_i + aq_i
    delta = clip3(-tc, tc, ((q0 - p0) * 4 + (p1 - q1) + 4) >> 3)
    p0'   = clip1(p0 + delta)                                     (p side)
    q0'   = clip1(q0 - delta)                                     (q side)
    p1'   = p1 + clip3(-C, C, (p2 + ((p0 + q0 + 1) >> 1) - 2*p1) >> 1)
                                                   (p side, only if ap_i)
    q1'   = q1 + clip3(-C, C, (q2 + ((p0 + q0 + 1) >> 1) - 2*q1) >> 1)
                                                   (q side, only if aq_i)

All right-hand sides use the unfiltered values of that line. Note that the two
sides are decided separately, so one line can have a strong p side and a normal
q side. ``filter_lane`` is this filter for a segment of one line, with a fixed
latency of two cycles.

Chroma edge filter
------------------

The chroma filter works on four samples p1 p0 | q0 q1. It uses ok_i and filt as
above, and when filt is set::

    tc    = C + 1
    delta = clip3(-tc, tc, ((q0 - p0) * 4 + (p1 - q1) + 4) >> 3)
    p0'   = clip1(p0 + delta)
    q0'   = clip1(q0 - delta)

Vertical-edge pass
------------------

With the column offset o of the GRID register, a vertical edge lies before strip
column e (between e - 1 and e) when (e + 4 - o) mod 8 = 0, which puts the edges
before the frame columns that are o modulo 8. A strip line has 128 of them. The
luma taps p3 to q3 are columns e - 4 to e + 3, and the edge is enabled by::

    en_luma = in_pic(e - 4) and in_pic(e + 3)

The chroma edge of that luma edge lies before chroma sample je = floor(e / 2).
Its taps p1 to q1 are chroma samples je - 2 to je + 1 (pixel columns 2je - 4 to
2je + 3), and::

    en_chroma = in_pic(2je - 4) and in_pic(2je + 3)

Cb and Cr are filtered separately with the chroma filter. At event line L each
vertical luma and chroma edge is decided and filtered over the lines of the
segment, all from their received (unfiltered) values.

Horizontal-edge pass
--------------------

At event line L with (L - r) mod 8 = 3 the edge E = L - 3 is filtered in every
sample column, for each luma column c and each Cb and Cr sample j, with the
luma-style filter and a segment of one line. Chroma uses the luma-style filter
here too. The taps are lines E - 4 to E + 3 of that column, where lines E to
E + 3 are taken after this event's vertical pass and lines E - 4 to E - 1 as
stored. The column is enabled when all eight lines are in the strip, the column
is in the picture (luma: in_pic(c), chroma: in_pic(2j) and in_pic(2j + 1)) and
the texture guard allows it (see `Block statistics and texture guard`_). The
changed rows E - 3 to E + 2 are written back.

A word holds eight sample columns (four luma, two Cb, two Cr) and a slot lasts
two cycles, so four lanes run fully at one column per cycle each. With
LANES = 8 each lane takes one column per slot and rests in the other cycle.

Taps outside the strip (columns below 0 or above 1023) can only change halo
columns and are don't-care. The reference model pads them with 0.

The seam rule
-------------

Two neighbouring strips must compute every pixel near their seam alike, and
each sees only four columns past its interior. So every decision and tap that
changes a pixel reads only samples within four columns of it. The filters above
keep to this. A p-side pixel reads at most p3 to q2 and a q-side pixel at most
p2 to q3 (the normal p0 reads q2 through the aq term of tc), never more than
four columns away. The strong q2 reads q3 to p0 but not p3, and the normal p1
and q1 use C rather than tc. Chroma taps stay within two samples of the sample they change. The
flags and the histogram follow the same rule (see `Classifier`_), and block
statistics are kept per column and never summed across columns.

Take an edge at strip column 2 of strip k > 0 (column offset 6). Its taps are
columns -2 to 5, and columns -2 and -1 do not exist in this strip. The only
output column it can change is column 4, which is its q2, and only in the
strong filter.

.. list-table::
   :header-rows: 1

   * - Term for column 4 (q2)
     - Columns read
   * - q2' = (2q3 + 3q2 + q1 + q0 + p0 + 4) >> 3
     - 5, 4, 3, 2, 1
   * - sq (aq_i and small_i)
     - 4 and 2 (aq), 1 and 2 (small)
   * - filt (ok_i, en_luma)
     - 0 to 3, and in_pic(-2), in_pic(5), both true for k > 0

All of these lie in columns 0 to 5, within four columns of column 4. The missing
columns -2 and -1 (p3 and p2) only reach p2', p1', sp and, through ap_i, the tc
of p0 and q0, and all of those pixels are halo columns of this strip. The neighbouring strip k - 1 sees the same edge
at its column 1018, with all taps 1014 to 1021 present, and it outputs p2 to q1
(its columns 1015 to 1019). Between them the two strips output each pixel of
this edge from complete data.

Now take an edge at strip column 1021 (column offset 1). Its taps are columns
1017 to 1024, and column 1024 is missing. The output columns it changes are 1018
(p2) and 1019 (p1).

.. list-table::
   :header-rows: 1

   * - Term
     - Columns read
   * - p2' = (2p3 + 3p2 + p1 + p0 + q0 + 4) >> 3
     - 1017 to 1021
   * - p1' strong, or normal with ap_i
     - 1018 to 1021
   * - sp (ap_i and small_i)
     - 1018, 1020, 1021
   * - filt (ok_i)
     - 1019 to 1022

The farthest tap is four columns away (1022 for column 1018), and q3 at column
1024 only reaches q2', which is halo. In strip k + 1 the same edge lies at
column 5 with taps 1 to 8, and that strip outputs p0 to q2 (its columns 4 to 7).
The chroma edge lies before sample 510 with taps 508 to 511, and it changes
sample 509 (output) and 510 (halo), both from samples present in the strip.

A strong q-side decision that also read p3 would have needed column -2 for the
q2 at column 4 in the first example, and the two strips would then disagree at
the seam.


Classifier
==========

Pixel flags
-----------

Two flags per luma pixel are computed at the vertical pass for each line of the
segment, from its received values, stored with the line and used by ``dering``
at the output::

    d(x)         = |Y[x] - Y[x-1]|   if in_pic(x - 1) and in_pic(x), else 0
    flat(c)      = in_pic(c) and d(c) + d(c+1) < B
    near_edge(c) = in_pic(c) and some x in c-3 .. c+4 has
                   in_pic(x - 1) and in_pic(x) and |Y[x] - Y[x-1]| >= A

near_edge reads columns c - 4 to c + 4, so it also keeps to the seam rule. A
line is in one segment only, so it gets its flags once.

Block statistics and texture guard
----------------------------------

The statistics memory holds one 8-bit activity figure per column of the block
row above the next horizontal edge. Word w holds columns 8w to 8w + 7, with
column 8w + i in bits [8i+7:8i], so 128 words cover the strip. At event line L
with (L - r) mod 8 = 7, each luma column c gets::

    act(c) = min(255, (sum over i = L-6 .. L, with lines i-1 and i both in strip,
                       of |Y_i[c] - Y_(i-1)[c]|) >> 2)

from the window as it stands at the start of the event (lines L - 7 to L - 1 as
stored, line L as received), and it is written to word c / 8.

At the horizontal pass of edge E (event line E + 3) the word written at event
line E - 1 in the same strip is read back, and::

    texture_ok(c) = act(c) <= TEXTURE_LIMIT

Chroma sample j uses act(2j). A figure of the column alone, rather than a sum
across the block, keeps the guard within the seam rule.

The memory needs no clear at a frame or strip start. An edge E is enabled only
if lines E - 4 to E + 3 are all in the strip, so E - 1 is a line of this strip,
and since (E - 1 - r) mod 8 = 7 it was a statistics event of this strip. Any
edge whose word was not written in this strip has a tap outside it and is off
anyway.

Reads happen on lines with (L - r) mod 8 = 3 and writes on lines with
(L - r) mod 8 = 7, so within a strip they are four lines apart. Across a strip
change they can fall on consecutive lines (for example r = 1 with HEIGHT mod 8 =
5, where the last line of one strip reads and the first line of the next
writes). The classifier reads this memory only in odd cycles and writes it
only in even cycles, so a read and a write never meet in one cycle, in that
case too.

Grid histogram
--------------

The histogram finds the grid offset of a rescaled master. At the vertical pass,
for every line of the segment and every luma column c in 4 to 1019 with
in_pic(c - 2) and in_pic(c + 1)::

    if |Y[c] - Y[c-1]| > max(|Y[c-1] - Y[c-2]|, |Y[c+1] - Y[c]|):
        bin[(c + 4) mod 8] += 1          (24 bits, saturating)

Only interior columns count, so each frame column is counted in one strip
only. When the vertical pass of the last line of a frame completes, the bins
are copied to the HIST registers and cleared. The bin with the largest count
names the column phase of the strongest steps, which software can write to the
GRID column offset.


Deringing
=========

``dering`` works on the oldest line as it leaves the store, between the head
of the output FIFO and the ``out_*`` flops. For each output pixel with luma Y at
column c, in a line whose frame has DERING_ENABLE = 1 and PREV_ABSENT = 0, and
whose prev beat is present (not "no blend", see the Dapitan-DBF interface
specification, section Protocol errors)::

    if flat(c) and near_edge(c) and |Y - P| < DERING_THRESHOLD:
        Y' = (Y + P + 1) >> 1

where P is the luma of the same pixel in the matching beat of the prev stream.
Chroma passes unchanged.

The prev stream is consumed in step with the output (output beat k takes prev
beat k of the matching line), and its parsing is pulled by the output lines.
When the line store starts the pass that sends a line out, and that line's
frame has PREV_ABSENT = 0, it asks the prev copy of ``axis_input`` for one prev
line, with a flag when the output line starts a frame. This happens whether or
not DERING_ENABLE is set. The parser then applies the alignment and error rules
to that one line and hands ``dering`` one entry per output beat, either the
luma of a prev beat or a "no blend" entry, through a queue of eight beats. In a
frame with PREV_ABSENT = 0 each output beat takes one entry and waits at the
head of the output FIFO until it is there. Because the parser only runs for
lines that the output takes, it looks at the same prev beats as the reference
model and raises the same errors. A parser running ahead on its own would flag
TLAST errors in beats that the model skips. ``dering`` therefore needs a short
queue and no line memory, and ``prev_tready`` is paced by the output side. The
prev skid buffer at the pins takes up to two beats whenever RUN is 1, ahead of
any request.


Frame and strip changes
=======================

Settings
--------

The per-frame registers are written to a staged copy. When the first beat of a
frame (TUSER) is accepted at the pins, the register bank keeps a copy of the
staged registers beside the skid-buffer slot that took the beat, and counts the
frame in FRAME_COUNT and STATUS.FRAME_PARITY. The beat can wait in the skid
buffer for any number of cycles while the line store is held back by output
credits or by the frame before last. When it reaches the head and starts the
frame, the held copy is converted (A, B and C computed, height and width raised
to their minimum) and loaded into one of two shadow sets, chosen by the frame
parity. Both slots can hold a copy at once, when a one-beat frame is cut by the
next TUSER beat. The first frame after a core reset gets parity 0, and the
parity alternates from there. Every line carries its frame
parity and the units use that set, so the last lines of one frame are filtered
and deringed with that frame's settings while the next frame comes in.

Strip and frame changes at full rate
------------------------------------

Strips never interact. Each strip has its own tag and line count, and the
border, last-line event and drain rules apply at every strip end, while TUSER
and the settings stay per frame. At full rate the first seven lines of the next
strip push the last seven lines of the previous one out through the normal
rotation. The in-strip bits keep the old lines out of all decisions of the new
strip, so nothing is filtered across the strip or frame border, and the output
runs on without a gap.

Drain
-----

After the last line of a strip, if no input word is ready at the next line
boundary, the block runs a drain line. A drain line has no input, is out of
strip, runs at the full rate and pushes one old line to the output. Drain lines
repeat while no input is ready at a line boundary and undelivered lines remain,
so at most seven run. A beat that arrives during a drain line waits until that
line ends, then starts a normal line, and the remaining old lines move out
through the normal rotation. A late strip therefore costs at most one line
(512 cycles), and a strip that nobody follows leaves the block completely
seven lines after its last line came in.

A drain line does not change the data. Each line of a strip is final after the
strip's last event line, and no later event can reach it, so the output is the
same whatever the timing of the inputs.

A line that starts a new frame may not enter while any line of the same frame
parity is still in the store, because loading its settings would overwrite the
set those lines still use. With at least eight lines per strip this happens only
after a frame cut short by a protocol error, and then drain lines run instead
until the line can enter. The frame's first beat waits in the skid buffer
meanwhile, with the settings that were staged when it was accepted.


Resets
======

``rst_core_n`` and ``rst_reg_n`` are asynchronous active-low pins, each passed
through its own ``reset_sync``, which asserts at once and releases on the third
clock edge after the pin rises. Its flops are the only ones with an
asynchronous reset. Each core unit then takes its own registered copy of the
core reset as its synchronous, active-high ``rst``, while the clk_reg side of
``reg_port`` uses the synchronizer's output directly. A core reset therefore
reaches the control flops of the core at the second clk_core edge after the pin
falls, and ``cur_tready``, ``prev_tready`` and ``out_tvalid`` are 0 from that
edge until after the release. ``reg_port`` and ``reg_bank`` take their copies
at the same edge, so a request that is pending across a core reset is never
issued to a bank still in reset.

Only control state is reset. Datapath flops and the memories are not, and they
are qualified by valid bits, so nothing of them reaches an output before it has
been written.

A core reset clears all control state of the core domain: line metadata,
counters, FIFO pointers, RUN, ERROR, the per-frame registers (to their reset
values), the histogram, FRAME_COUNT and the frame parity. A register-port reset
clears the clk_reg side of the handshake. What each reset does at the ports is
given in the Dapitan-DBF interface specification, section Resets.

Either pin must be held low for at least 8 clk_reg cycles (80 ns). The longest
chain that a reset must clear is the register handshake, because each side must
see the other's flag return to idle before it leaves reset, and the flags cross
through ``sync_bit`` flops that have no reset.

.. list-table::
   :header-rows: 1

   * - Step of a register-port reset
     - clk_reg cycles
   * - pin edge to the next clk_reg edge, where the request flag clears
     - 1
   * - request flag through two clk_core synchronizer flops, core side back to
       idle and its acknowledge flag low (about 4 ns)
     - 1
   * - acknowledge flag through two clk_reg synchronizer flops
     - 2
   * - the port sees it low
     - 1
   * - total
     - 5

For a core reset the acknowledge flag falls within two clk_core edges of the
pin, and with the first and the last two rows it reaches the port within 4
cycles. Eight
cycles cover either chain with at least three to spare, and the three
``reset_sync`` stages then hold the domain in reset for three more edges after
the pin rises. A request in the first cycle after a reset therefore finds the
handshake idle on both sides. In the core, 80 ns is 80 clk_core cycles, far
more than the two edges that ``reset_sync`` and the unit copy need to bring the
reset to all control flops. Each clock gate is enabled by its unit's reset, so
the gated units get those edges too.


Scan and clock gating
=====================

Every flop is scanned except the first stage of each ``sync_bit``
(``stage1_q``) and the flops of ``reset_sync``. A first stage samples a signal
of the other clock and would make scan capture unpredictable. The
``reset_sync`` flops have an asynchronous reset, which the ASAP7 scan flop
lacks, and this is one more reason for the synchronous resets elsewhere. The
flops are stitched by location in the flow into 16 chains of at most 1,000
flops, from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 hold the clk_core
flops and chain 15 the clk_reg flops, so no chain changes clock. The clk_core
domain may therefore hold at most 15,000 flops, which is what the write-back
rule of the line store was changed for (see `Slots and writes`_). The clk_reg
domain holds 65 flops (the captured request fields, the read data, the
port state and the second synchronizer stage), so chain 15 is short. In the
RTL ``scan_in`` is unused and ``scan_out`` is tied to 0.

Four units run on gated clocks, each through ``clock_gate`` (an
ICGx1_ASAP7_75t_R with its test enable on ``scan_en``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock stopped
   * - ``horizontal_filter``
     - while no word of an event line is inside the lanes
   * - ``vertical_filter``
     - on lines without a vertical pass, once the last word has left
   * - ``classifier``, with the statistics memory
     - while no word of an event line is inside
   * - ``reg_bank``
     - between writes, frame starts and status events

Each gate's enable is its unit's work enable, or any valid bit still inside the
unit, or the unit's reset. The valid bits keep the clock running until the last
write-back of an event line has left, so no result is frozen in flight, and the
reset term gives each synchronous reset its clock edges. In ``shift`` the test
enable keeps all gates open.


Sizes and margins
=================

Rate, throughput and latency
----------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - input beats per strip line
     - 512 (256 words, 512 cycles at full rate)
   * - output and prev beats per strip line
     - 508 (words 1 to 254)
   * - output pixels per cycle at full rate
     - 1,016 / 512 = 1.984
   * - cycles of 64 lines at full rate
     - 64 x 512 = 32,768
   * - cycles allowed for 64 lines at 1.95 pixels per cycle
     - 64 x 1,016 / 1.95 = 33,345
   * - cycles that 64 lines may lose
     - 577
   * - loss at a strip or frame change at full rate
     - 0
   * - extra loss when the next strip comes late (one drain line)
     - at most 512 per strip end
   * - latency, input beat to output beat at full rate
     - 7 x 512 + 32 = 3,616 cycles

A drain timeout would not have met both targets. To keep latency, a timeout
must be under about 32 cycles, yet a frame arriving just after it expired would
then hold ``cur_tready`` low for seven lines (3,584 cycles), giving
65,024 / 36,352 = 1.79 pixels per cycle over 64 lines. Starting drain lines at
the line boundary and letting the new strip in at the next one bounds the loss
at 512 cycles, below the 577 allowed.

The latency is seven lines of rotation, since a pixel's word is read for the
output at the same slot seven lines after it came in, plus the pipeline from
the input pin through the skid buffer, word pairing, the issue register, the
memory read, the output FIFO and ``dering`` to the output flop. That pipeline
must stay within 32 cycles.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Bits
     - Use
   * - ``u_line_store/g_line[0..6].u_line``
     - fakeram_256x128
     - 7 x 256 x 128 = 229,376
     - one strip line each, 88 of 128 bits used per word
   * - ``u_classifier/u_block_stats``
     - fakeram7_128x64
     - 128 x 64 = 8,192
     - activity of the block row above, eight columns per word

That is 237,568 bits in all. The macros' read data arrives 218 ps after the
clock and their setup and hold are 50 ps each, from the typical view only, so
these are estimates and sign-off derates them by 10%. The kit has no model of
fakeram7_128x64 and its fakeram_256x128 model ORs each write into the old word,
so the testbench uses the project's own models of both.

Power grid
----------

The estimated power is 70 mW at TT, of which 25.7 mW is the macros at full
access rate (7 x 3.5 mW + 1.2 mW, as the requirements assume for these views).
Every figure in the table below rests on that estimate.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - current per rail at 0.7 V
     - about 100 mA
   * - IR drop limit, 3% of 0.7 V
     - 21 mV per rail
   * - load of each outer third (its own and half the band's)
     - about 50 mA per rail
   * - mid-height distance from a feed
     - 78 um
   * - drop of straps fed at both ends, I x Rs x H / 8w
     - 12.5 mV per ohm/sq of effective sheet resistance
   * - budget, vertical straps (M7 and M5)
     - 10 mV, so at most 0.8 ohm/sq per rail
   * - budget, M6 into the band
     - 4 mV
   * - budget, M5, M2, M1 and vias
     - 5 mV
   * - total
     - 19 mV, 2 mV below the limit
   * - strap shares per rail, planned
     - M7 about 30% and M5 about 23% of their tracks in the outer thirds, M6
       about 20%

The grid started from these shares and was trimmed from the flow's IR
analysis on the placed design, before routing. As built it has 23% on M5,
25% on M6 and 25% on M7 per rail (the integration notes give the straps),
which leaves half of the outer M7 and about half of M5 for signals.

Hold and tree cells
-------------------

The memories have about 1,040 inputs (7 x 138 on the line buffers, 73 on the
statistics memory). Their typical view asks for 50 ps of hold, 55 ps with the
derate, and after the delay of the paths themselves about 33 ps must be added at FF, which
takes three to five hold cells per input, or 3,100 to 5,200 cells. With the
hold repairs of ``shift`` mode and the clock tree itself the budget is 9,000 cells,
and each macro pin channel keeps room for them. These are estimates.

Cells by unit
-------------

The architecture plan estimated about 45,000 cells for the units and 9,000
for the clock tree, hold and repair cells, near the requirement's estimate
of about 50,000 placed cells. Synthesized in ASAP7 with the flow's
own script, but with the hierarchy kept, the units at LANES = 4 of the
frozen RTL (commit 8c99a00, size-by-unit run record) come to:

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan (cells)
     - Cells
     - Flops
   * - ``axis_input`` (cur and prev)
     - 1,200
     - 3,603
     - 637
   * - ``line_store``
     - 11,000
     - 37,001
     - 5,519
   * - ``classifier``
     - 8,000
     - 16,901
     - 1,957
   * - ``vertical_filter``
     - 6,000
     - 27,594
     - 2,474
   * - ``horizontal_filter``, with four ``filter_lane`` of 3,564 cells
     - 12,000
     - 18,870
     - 2,416
   * - ``dering``
     - 3,000
     - 1,545
     - 178
   * - ``axis_output``
     - 1,500
     - 2,168
     - 417
   * - ``reg_port``, ``reg_bank``
     - 2,500
     - 2,628
     - 356
   * - clock gates, synchronizers, reset copies
     -
     - 47
     - 11
   * - Total
     - 45,200
     - 110,357
     - 13,965

Each unit is mapped on its own here, so constants and unused outputs do not
cross its ports, and its ports are buffered separately. The sum is therefore
about 10% above the synthesis of the flattened block, which gave 99,839
cells and 13,622 flops for that RTL and gives 99,084 cells for the RTL of
release 1.1. The planned size is thus about 100,000 cells after synthesis
and about 110,000 placed, with the tree, hold and repair cells; release 1.1
has 99,751 placed. The
requirement's estimate of about 50,000 placed cells is not met. The line
store (26,000 cells over its plan) and the vertical filter (21,600 over) account for
about three quarters of the difference, and the classifier (8,900 over) and
the horizontal filter (6,900 over) for most of the rest.

LANES is the one parameter that moves the cell count much. The RTL builds 4
and 8 and keeps 4. At LANES = 8 the four extra lanes add 11,639 cells and 720
flops to the flattened block. LANES = 2 is not a smaller design here. A word
of eight sample columns arrives every second cycle, so two lanes would have
to filter four columns each per word, two in every cycle, while a
``filter_lane`` takes one column per cycle. Each lane would then need two
filter slices, which are the four filters of LANES = 4 with a column select
in front of them. With one slice per lane a word would take four cycles. Even
if only the lines with a horizontal pass, one in eight, ran at that half
rate, the output would fall to 8 x 1,016 / (9 x 512) = 1.76 pixels per cycle,
below the 1.95 required. Elaboration stops with a message for any LANES
other than 4 and 8.

Status
======

The RTL was frozen with the RTL of commit 8c99a00, after the first pass to
GDS and sign-off called for no RTL change. The outline above is the flow's
from then on. Later RTL changes need a reason from a report, a review or a
failing test, given in their commit. Three have followed. Elaboration stops for
LANES other than 4 and 8 (commit e8a4452), found when the planned size was
measured, and the synthesized netlist at LANES = 4 is the same as before. The
write crossbar's selects are registered a cycle ahead (Slots and writes),
because the analysis of the hold buffers, clock spread and worst setup path of
the signed-off layout found the select's broadcast on the worst setup path.
The port behaviour and the latency are unchanged. A frame's settings are
taken when its first beat is accepted at the pins (Settings, commit e5168d2),
because a testbench run in which that beat waited in the skid buffer showed
the next frame's register writes applied to it. FRAME_COUNT and
STATUS.FRAME_PARITY now also change at the acceptance. Throughput and latency
are unchanged.

The implementation figures (synthesized cell and flop counts by class, the
outline, timing at both corners, IR drop, and the throughput and latency
measured by the testbench) are kept in the README and the run records. This
specification states targets and estimates only.
