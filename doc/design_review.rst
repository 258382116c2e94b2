=========================
Dapitan-DBF design review
=========================

The architecture plan was reviewed before design work by reviewers who had no
part in it and who worked concrete cases through it. Each row below is a fault
they could show, with its failing case. Rows DR-12 to DR-16 were found later by
working the same way through the plan and the requirements. Every fix is part
of the Dapitan-DBF design specification or the Dapitan-DBF interface
specification, and the last column names the test or run that must show it.

.. list-table::
   :header-rows: 1
   :widths: 6 14 26 7 27 20

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Strip width
     - A strip line read as 1,032 columns. The block would expect 516 beats,
       see TLAST early on every line and shift the output by four columns.
     - high
     - 1,024 columns with the halo inside, 512 beats in and 508 out, whole line
       stored. Throughput bound 1,016 / 512 = 1.984 and latency limit
       7 x 512 + 32 = 3,616 cycles.
     - Workload run (beat counts, column placement, both figures).
   * - DR-2
     - Two writes in one slot
     - At line 8k + 4 the horizontal write-backs to line 8k - 3 that run past
       the end of line 8k + 3 meet the raw writes of line 8k + 4 in the same
       buffer.
     - high
     - Every word read from a line buffer is written back once per read and
       memory, carrying the final data, exactly WRITE_LATENCY = 15 cycles after
       the issued slot that follows its read. That is always an odd cycle, one
       slot releases one word's writes, and the next read of the word is a
       line later. A first version counted issued slots instead and needed a
       4,312-flop queue for words finished during stalls.
     - Assertions in ``line_store``, from the memory pins, in every bench run.
       Reads only in even cycles, writes only in odd cycles, and one write of
       the same word per read and memory, 15 cycles after the next read.
   * - DR-3
     - Odd-length stalls
     - A one-cycle drop of ``out_tready`` on an event line moves the next read
       onto a cycle where a write-back lands. A late prev beat or a cur gap
       does the same.
     - high
     - Slots start only on even cycles of a free-running phase, the window
       advances only on issued slots, and the issue decision is made in the
       cycle before the slot from registered state only. Write-backs follow
       their slots at a fixed odd number of cycles (DR-2).
     - Run with stalls of 1 to 4 cycles at every point of event lines, from
       each of the three sources, and the ``line_store`` assertions of DR-2.
   * - DR-4
     - Clock gates against data in flight and resets
     - The lane gate closes at the end of line 8k + 3 with write-backs still
       inside, so line 8k - 3 leaves unfiltered. A bank gated on writes gets no
       edge in reset, so its synchronous reset never acts.
     - high
     - Each gate is enabled by its unit's work, any valid bit inside it, or its
       reset.
     - Four-state reset simulation, gate-level simulation from random starts,
       model comparison on the line after every horizontal edge.
   * - DR-5
     - Top and bottom of a frame with a row offset
     - With offset 2 the edge at line 2 is decided with lines -2 and -1 (old
       frame or random memory). With 2,160 lines the last event was line 2157,
       so lines 2158 and 2159 got no vertical pass.
     - high
     - Strip tag and in-strip bit per window line mask each edge with a tap
       outside the strip, and the last line of each strip is an event line.
       The statistics memory needs no clear, because an edge whose statistics
       were not written in this strip has a tap outside it.
     - Offsets run at all eight row offsets and both column borders, checked
       against the model at the first and last lines.
   * - DR-6
     - Throughput across frame changes
     - A seven-line drain at each frame end holds ``cur_tready`` low for
       3,584 cycles, giving about 1.78 pixels per cycle over 64 lines against
       1.95.
     - high
     - The next frame's first lines push the old frame's last lines out through
       the normal rotation, with two shadow register sets chosen by each line's
       frame parity. The drain rule is DR-15.
     - Workload run, with a frame change inside its 64-line window.
   * - DR-7
     - Decisions across the strip seam
     - With an edge at strip column 2, output column 4 is its q2, and a strong
       decision that read p3 needed columns -2 and -1, which the strip never
       receives. The two strips disagreed at the seam.
     - high
     - Every decision and tap that changes a pixel reads only samples within
       four columns of it.
     - Model test comparing whole-frame and strip filtering at all eight column
       offsets, and the offsets run with edges at columns 1, 2, 1021 and 1022.
   * - DR-8
     - Block activity not ready at the decision
     - The edge at line 8 is decided at event line 11, when the block below it
       (lines 8 to 15) is only half received.
     - medium
     - Decisions use the four lines or columns next to the edge in the window,
       and the statistics memory holds an 8-bit activity figure per column for
       the block row above.
     - Reference model definition, compared in the workload run.
   * - DR-9
     - Static IR drop
     - Each outer third also feeds half the band, about 50 mA per rail, so
       1.2 ohm/sq straps dropped 15 mV and the band centre about 24 mV, over the
       21 mV limit.
     - high
     - Vertical straps at 0.8 ohm/sq per rail (M7 about 30%, M5 about 23% in
       the outer thirds), M6 about 20%, trimmed from IR analysis on the placed
       design.
     - Flow IR analysis at placement, and the sign-off IR check with the supply
       fed only at the north and south M7 pins.
   * - DR-10
     - Register port budget
     - clk_core flops sampled ``reg_addr``, ``reg_we`` and ``reg_wdata`` and
       drove ``reg_rdata``, so the 4 ns clk_reg budget ended on a clk_core flop
       with about -3 ns of slack, or was left unbounded.
     - high
     - ``reg_port`` captures the request and drives ``reg_rdata`` and
       ``reg_ack`` from clk_reg flops. The internal crossing is qualified by
       the handshake and bounded by a maximum delay.
     - Sign-off timing and crossing checks in ``func``, and the register runs
       of the bench.
   * - DR-11
     - Hold and tree cells
     - About 1,040 memory inputs need about 33 ps of added hold at FF, three to
       five cells each, and shift mode adds more, so 5,000 cells for the tree
       and repair were too few.
     - medium
     - Budget of 9,000 cells, and room for hold cells in each macro pin
       channel.
     - Cell count by class in the first placed run.
   * - DR-12
     - A strip change was not a border
     - With four strips of 2,160 lines and TUSER only at the frame start, the
       window at line 3 of strip 1 held the last lines of strip 0 under the
       same frame tag, so the edge at line 0 blended two strips, and the drain
       waited for the frame end (a DMA waiting for strip 0 to finish would
       hang).
     - high
     - Each strip has its own tag and line count. The border, last-line event
       and drain rules apply at each strip end, while TUSER and the settings
       stay per frame.
     - Offsets run with multi-strip frames, and the drain run.
   * - DR-13
     - Right frame border inside the last strip
     - 3,840 columns leave 792 for strip 3, so the picture ends at strip column
       795, and a per-strip flag could not place it. The edge at strip column
       796 would be filtered against padding.
     - high
     - The right picture limit in strip columns, min(W + 3 - 1016k, 2047), is
       derived from WIDTH and the strip index in every strip, not only the
       last, and carried with the strip. Edges whose taps cross it are off.
       With W mod 1016 = 2 the frame ends at column 1021 of the strip before
       the last, inside its halo.
     - Offsets run with a width that is not a multiple of 1,016, and the
       model's strip test.
   * - DR-14
     - First frame without a previous frame
     - The first frame has no previous cleaned frame, so a slot waiting for
       ``prev_*`` pixels hangs the block.
     - high
     - Per-frame PREV_ABSENT setting. Such a frame uses no prev beat, blends
       nothing and does not wait for ``prev_*``.
     - First-frame run.
   * - DR-15
     - Drain timeout
     - No timeout met both targets. For latency it must be under about 32
       cycles, yet a frame arriving just after it held ``cur_tready`` low for
       3,584 cycles (1.79 pixels per cycle over 64 lines).
     - high
     - Drain lines start as soon as no input is ready at the line boundary after
       a strip end, and a new strip enters at the next line boundary, with the
       old lines kept in rotation. At most 512 cycles are lost.
     - Drain run and workload run.
   * - DR-16
     - Streams out of step after a core reset
     - A core reset near a frame start could leave ``prev_*`` one frame out of
       step with ``cur_*`` for all later frames.
     - high
     - After a core reset both tready outputs stay low until software has
       restarted both DMA streams at matching frame starts and set RUN.
     - Resets run.
   * - Note
     - Recovery from stream protocol errors
     - An early or late TLAST, or a TUSER in mid-line, on ``cur_*`` or
       ``prev_*``, must bring the two streams back into step. Not counted as a
       fault.
     - none
     - Each error and its repair is specified per stream, with the prev stream
       aligned again at each output frame start.
     - Protocol run.

Results on release 1.1
======================

The runs named in the last column that need the routed design were made on
release 1.1's layout (ECO round four of the build from commit 71b3a0a), by
``make signoff`` and the sign-off command (release 1.1 run record).

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - No.
     - Result
   * - DR-4
     - The four-state reset simulation (``checks/reset_x.py``) finds no
       unknown handshake output during or after reset, on the RTL and on the
       final netlist. Sign-off's gate-level simulation passes all eleven bench
       runs on the synthesized and on the final netlist, each from three
       random starts and from all ones.
   * - DR-9
     - The grid as built has straps of 23% on M5, 25% on M6 and 25% on M7
       per rail. Sign-off's drop analysis, fed only at the north and south M7
       pins, gives 19.4 mV (2.77%) on VDD and 17.9 mV (2.56%) on VSS at 77.50 mW,
       under the 21 mV limit. Both worst points are at a memory clock buffer
       near the north edge in the band, where no M7 strap runs. Fed at the
       south pins alone, as in a pair abutted at the north edge, the drop is
       7.76% on VDD and 7.48% on VSS (``make -C flow ir-feed``), a listed miss
       of the Dapitan-DBF integration notes, Supply.
   * - DR-10
     - Sign-off's timing, constraint and crossing checks pass in ``func`` on
       the register port and its crossing.
   * - DR-11
     - The tree, hold and repair cells come to 3,287, counted in the database
       (829 tree buffers, 8 memory clock buffers and 8 taps, 3 leaf siblings,
       2 clock-gate delay buffers, 2,196 hold buffers and 241 repair cells
       after the tree), within the 9,000 budgeted.
