Histogram load after a cut line
===============================

The interface specification promises that software reading HIST_0 to HIST_7
some time after FRAME_COUNT advances gets the completed frame's bins. Since
FRAME_COUNT now advances when a frame's first beat is accepted, a TUSER beat
that cuts a line advances it at once, while the cut line still has to be
completed with zeros and, in most cases, read again before its vertical pass
loads the bins. We measured that delay on the RTL of commit e5168d2.

``runs/hist-after-cut/run.sh`` builds ``hist_tb.sv`` with Verilator 5.046
(``--binary --timing``) on the RTL of ``design.json`` and the memory models of
``tb/models``, with a behavioural stand-in for the kit's clock gate
(``icg_model.sv``). Each case writes WIDTH 1016, HEIGHT 16, PREV_ABSENT and RUN
through the register port, runs two full frames, then a frame of L full lines
and b beats cut by the next TUSER beat, then two more frames, with
``cur_tvalid`` high in every cycle and ``out_tready`` high. It counts clk_core
edges from the edge that accepts the cutting TUSER beat (the edge where
FRAME_COUNT advances) to the edge that loads the bins in the classifier. The
87 cases are in ``runs/hist-after-cut/results.txt``.

=========================== ====== ====== ====== ====== ====== ====== ====== ======
line L (16-line strip)      b = 0  1      2      3      100    300    510    511
=========================== ====== ====== ====== ====== ====== ====== ====== ======
0                           \-     1,032  1,033  1,032  935    735    525    524
1, 2, 5, 6, 8, 14 (plain)   523    522    1,033  1,032  935    735    525    524
3, 7, 11, 15 (already due)  523    522    521    520    423    223    13     12
=========================== ====== ====== ====== ====== ====== ====== ====== ======

A repeat pass ran exactly where the interface specification says, for b of 2
or more on a line not already due for a vertical pass, and then the load comes
1,035 - b cycles after the cut. Without it the load comes 523 - b cycles after
it, except for a frame of a single beat (L = 0, b = 1), where a drain line runs
first and the load comes after 1,032 cycles. The worst case is 1,033 cycles,
a cut after two beats. At a normal frame end the bins load 9 cycles after the
next frame's first beat is accepted (10 to 14 cycles for the frame after a cut
frame).

Not run: ``out_tready`` stalls, prev traffic, ROW_OFFSET other than 0, frames
of several strips, and the kit's own clock gate model.
