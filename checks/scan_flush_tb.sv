// Scan shift testbench for the stitched gate netlist of dbf
`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int MAX_CYCLES = 8192;
  localparam real HALF_PERIOD = 5.0;

  logic        clk_core = 1'b0;
  logic        clk_reg = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [15:0] pattern [MAX_CYCLES];
  int          cycles;
  int          capture;
  string       pattern_file;
  string       capture_file;

  // Functional inputs idle and resets released, since a shift needs neither
  dbf dut (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .rst_core_n (1'b1),
    .rst_reg_n  (1'b1),
    .cur_tdata  (40'd0),
    .cur_tuser  (1'b0),
    .cur_tlast  (1'b0),
    .cur_tvalid (1'b0),
    .cur_tready (),
    .prev_tdata (40'd0),
    .prev_tuser (1'b0),
    .prev_tlast (1'b0),
    .prev_tvalid(1'b0),
    .prev_tready(),
    .out_tdata  (),
    .out_tuser  (),
    .out_tlast  (),
    .out_tvalid (),
    .out_tready (1'b0),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (12'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (),
    .reg_rdata  (),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Scan outputs are strobed before each rising edge, just ahead of the next scan input bits,
  // so a chain of n flops shows an input bit exactly n strobes later.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > MAX_CYCLES) begin
      $display("scan_flush_tb: FAIL bad or missing +cycles");
      $finish;
    end
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("capture=%s", capture_file)) begin
      $display("scan_flush_tb: FAIL missing +pattern or +capture");
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    capture = $fopen(capture_file, "w");
    if (capture == 0) begin
      $display("scan_flush_tb: FAIL cannot write %s", capture_file);
      $finish;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #1;
      $fdisplay(capture, "%b", scan_out);
      scan_in = pattern[cycle];
      #(HALF_PERIOD - 1.0);
      clk_core = 1'b1;
      clk_reg = 1'b1;
      #(HALF_PERIOD);
      clk_core = 1'b0;
      clk_reg = 1'b0;
    end
    #1;
    $fdisplay(capture, "%b", scan_out);
    $fclose(capture);
    $display("scan_flush_tb: done %0d cycles", cycles);
    $finish;
  end

endmodule
