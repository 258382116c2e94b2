// Cycles from a cur TUSER acceptance to the histogram load of the frame it ends
`timescale 1ns / 1ps

module hist_tb;

  localparam int LINE_BEATS = 512;
  localparam int HEIGHT = 16;
  localparam longint CYCLE_LIMIT = 400000;

  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_ERROR = 12'h00C;
  localparam logic [11:0] ADDR_FRAME_COUNT = 12'h010;
  localparam logic [11:0] ADDR_HEIGHT = 12'h048;
  localparam logic [11:0] ADDR_WIDTH = 12'h04C;
  localparam logic [11:0] ADDR_DERING = 12'h050;

  logic        clk_core = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_reg_n = 1'b0;
  logic [39:0] cur_tdata = '0;
  logic        cur_tuser = 1'b0;
  logic        cur_tlast = 1'b0;
  logic        cur_tvalid = 1'b0;
  logic        cur_tready;
  logic        prev_tready;
  logic [39:0] out_tdata;
  logic        out_tuser;
  logic        out_tlast;
  logic        out_tvalid;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [15:0] scan_out;

  dbf dut (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_reg_n  (rst_reg_n),
    .cur_tdata  (cur_tdata),
    .cur_tuser  (cur_tuser),
    .cur_tlast  (cur_tlast),
    .cur_tvalid (cur_tvalid),
    .cur_tready (cur_tready),
    .prev_tdata ('0),
    .prev_tuser (1'b0),
    .prev_tlast (1'b0),
    .prev_tvalid(1'b0),
    .prev_tready(prev_tready),
    .out_tdata  (out_tdata),
    .out_tuser  (out_tuser),
    .out_tlast  (out_tlast),
    .out_tvalid (out_tvalid),
    .out_tready (1'b1),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  // Clocks
  always #0.5 clk_core = ~clk_core;

  initial begin
    #3.37;
    forever #5.0 clk_reg = ~clk_reg;
  end

  // Register port
  task automatic reg_cycle();
    @(posedge clk_reg);
    #0.1;
  endtask

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    reg_cycle();
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    do reg_cycle(); while (!reg_ack);
    rdata = reg_rdata;
    reg_req = 1'b0;
    do reg_cycle(); while (reg_ack);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    reg_access(1'b0, address, '0, value);
    if (value != expected) begin
      $display("FAIL register %03h reads %08h, expected %08h", address, value, expected);
      $finish;
    end
  endtask

  // Stream of beats {tlast, tuser, tdata}
  logic [41:0] beats [$];
  int          frame_lines [$];
  int          frame_extra [$];

  task automatic add_frame(input int lines, input int extra);
    int total;
    total = lines * LINE_BEATS + extra;
    for (int index = 0; index < total; index++) begin
      logic [39:0] data;
      data = {$urandom(), $urandom()};
      beats.push_back({(index % LINE_BEATS) == LINE_BEATS - 1, index == 0, data});
    end
    frame_lines.push_back(lines);
    frame_extra.push_back(extra);
  endtask

  // Beat driver at full rate
  longint cycle = 0;
  int     beat_index = 0;
  bit     streaming = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (streaming) begin
      int next;
      next = beat_index + int'(cur_tvalid && cur_tready);
      beat_index <= next;
      if (next < beats.size()) begin
        cur_tvalid <= 1'b1;
        {cur_tlast, cur_tuser, cur_tdata} <= beats[next];
      end else begin
        cur_tvalid <= 1'b0;
        cur_tuser <= 1'b0;
        cur_tlast <= 1'b0;
      end
    end
  end

  // Observation
  // Everything is sampled at the falling edge, half a cycle clear of the gated clocks. A
  // handshake or load strobe seen there takes effect at the next rising edge, cycle + 1, while
  // a changed register has changed at the rising edge just passed.
  longint accept_cycle [$];
  longint load_cycle [$];
  longint hist_change_cycle [$];
  longint count_change_cycle [$];
  longint repeat_cycle [$];
  longint ready_low_cycles = 0;
  logic [23:0] last_histogram [8];
  logic [15:0] last_frame_count = '0;
  logic        last_repeat_pending = 1'b0;
  bit          trace = 0;

  always @(negedge clk_core) begin
    if (streaming) begin
      if (cur_tvalid && cur_tready && cur_tuser) begin
        accept_cycle.push_back(cycle + 1);
      end
      if (cur_tvalid && !cur_tready) begin
        ready_low_cycles++;
      end
    end
    if (dut.u_classifier.valid_stage[3] && dut.u_classifier.frame_done_stage2 && !dut.u_classifier.rst) begin
      load_cycle.push_back(cycle + 1);
    end
    if (dut.histogram != last_histogram) begin
      hist_change_cycle.push_back(cycle);
    end
    last_histogram = dut.histogram;
    if (dut.u_reg_bank.frame_count != last_frame_count) begin
      count_change_cycle.push_back(cycle);
    end
    last_frame_count = dut.u_reg_bank.frame_count;
    if (dut.u_line_store.repeat_pending && !last_repeat_pending) begin
      repeat_cycle.push_back(cycle);
    end
    last_repeat_pending = dut.u_line_store.repeat_pending;
    if (trace && dut.u_line_store.start_pass) begin
      $display("  pass at %0d: %s, line %0d, frame_start %0d, cut %0d", cycle + 1,
               dut.u_line_store.start_repeat ? "repeat" : dut.u_line_store.start_normal ? "normal" : "drain",
               dut.u_line_store.in_word.line.number, dut.u_line_store.in_word.line.frame_start,
               dut.u_line_store.in_word.cut);
    end
  end

  // Frames: two full, the cut one, two full
  localparam int CUT_FRAME = 2;
  localparam int FRAMES = 5;

  function automatic string frame_end_to_load(int frame);
    if (frame + 1 >= accept_cycle.size() || frame >= load_cycle.size()) begin
      return "none";
    end
    return $sformatf("%0d", load_cycle[frame] - accept_cycle[frame + 1]);
  endfunction

  initial begin
    int cut_line;
    int cut_beats;
    int repeat_seen;
    if (!$value$plusargs("line=%d", cut_line)) cut_line = 5;
    if (!$value$plusargs("beats=%d", cut_beats)) cut_beats = 100;
    trace = $test$plusargs("trace");
    for (int index = 0; index < 8; index++) begin
      last_histogram[index] = '0;
    end

    add_frame(HEIGHT, 0);
    add_frame(HEIGHT, 0);
    add_frame(cut_line, cut_beats);
    add_frame(HEIGHT, 0);
    add_frame(HEIGHT, 0);

    // Resets
    #100.0;
    rst_reg_n = 1'b1;
    #1.3;
    rst_core_n = 1'b1;
    repeat (4) @(posedge clk_reg);

    // Settings, then RUN
    reg_write(ADDR_WIDTH, 32'd1016);
    reg_write(ADDR_HEIGHT, 32'(HEIGHT));
    reg_write(ADDR_DERING, 32'h0002_0000);
    reg_write(ADDR_CONTROL, 32'h1);
    reg_expect(ADDR_WIDTH, 32'd1016);
    reg_expect(ADDR_HEIGHT, 32'(HEIGHT));
    reg_expect(ADDR_DERING, 32'h0002_0000);

    @(posedge clk_core);
    streaming = 1;

    while (load_cycle.size() < FRAMES - 1 && cycle < CYCLE_LIMIT) begin
      @(posedge clk_core);
    end
    repeat (20) @(posedge clk_core);

    repeat_seen = 0;
    foreach (repeat_cycle[index]) begin
      if (repeat_cycle[index] >= accept_cycle[CUT_FRAME + 1] - 600) begin
        repeat_seen++;
      end
    end

    $display("frames %0d accepted %0d loads %0d hist_changes %0d count_changes %0d cur_tready_low %0d error %02h frame_count %0d",
             FRAMES, accept_cycle.size(), load_cycle.size(), hist_change_cycle.size(),
             count_change_cycle.size(), ready_low_cycles, dut.u_reg_bank.error_q,
             dut.u_reg_bank.frame_count);
    foreach (accept_cycle[index]) begin
      $display("  accept %0d at %0d, frame_count changed at %0d", index, accept_cycle[index],
               index < count_change_cycle.size() ? count_change_cycle[index] : -1);
    end
    foreach (load_cycle[index]) begin
      $display("  load %0d at %0d, histogram changed at %0d", index, load_cycle[index],
               index < hist_change_cycle.size() ? hist_change_cycle[index] : -1);
    end
    foreach (repeat_cycle[index]) begin
      $display("  repeat pending from %0d", repeat_cycle[index]);
    end
    $display("RESULT line %0d beats %0d repeat %0d cut_to_load %s end0_to_load %s end1_to_load %s end3_to_load %s",
             cut_line, cut_beats, repeat_seen, frame_end_to_load(CUT_FRAME), frame_end_to_load(0),
             frame_end_to_load(1), frame_end_to_load(3));
    $finish;
  end

endmodule
