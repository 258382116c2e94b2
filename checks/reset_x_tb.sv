// Four-state reset testbench of dbf, for the RTL or a gate netlist
`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CORE_HALF_PERIOD = 0.5;
  localparam real REG_HALF_PERIOD = 5.0;
  localparam real HOST_DELAY = 0.1;
  localparam int  REG_TIMEOUT = 40;
  localparam int  RUN_TIMEOUT = 20;
  localparam int  RUN_HOLD = 200;
  localparam int  REPORT_LIMIT = 20;

  // clk_reg edges land between clk_core edges, so the crossings never see simultaneous edges
  localparam real REG_CLOCK_OFFSET = 2.3;

  // Pins go low shortly after time 0 and before the first clock edge
  localparam real RESET_START = 0.2;

  // Register map and reset values
  localparam int REGISTERS = 19;

  task automatic register_entry(input int index, output logic [11:0] address, output logic [31:0] value,
                                output string name);
    case (index)
      0:  begin address = 12'h000; value = 32'hDBF0_0001; name = "ID"; end
      1:  begin address = 12'h004; value = 32'd0; name = "CONTROL"; end
      2:  begin address = 12'h008; value = 32'd0; name = "STATUS"; end
      3:  begin address = 12'h00C; value = 32'd0; name = "ERROR"; end
      4:  begin address = 12'h010; value = 32'd0; name = "FRAME_COUNT"; end
      5:  begin address = 12'h040; value = 32'd0; name = "QP"; end
      6:  begin address = 12'h044; value = 32'd0; name = "GRID"; end
      7:  begin address = 12'h048; value = 32'd2160; name = "HEIGHT"; end
      8:  begin address = 12'h04C; value = 32'd3840; name = "WIDTH"; end
      9:  begin address = 12'h050; value = 32'd0; name = "DERING"; end
      10: begin address = 12'h054; value = 32'd255; name = "TEXTURE"; end
      default: begin
        address = 12'h080 + 12'(4 * (index - 11));
        value = 32'd0;
        name = $sformatf("HIST_%0d", index - 11);
      end
    endcase
  endtask

  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;

  // Ports
  logic        clk_core = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_core_n;
  logic        rst_reg_n;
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

  // Stream inputs stay idle and the consumer stays ready
  dbf dut (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_reg_n  (rst_reg_n),
    .cur_tdata  (40'd0),
    .cur_tuser  (1'b0),
    .cur_tlast  (1'b0),
    .cur_tvalid (1'b0),
    .cur_tready (cur_tready),
    .prev_tdata (40'd0),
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
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  // Clocks
  always #(CORE_HALF_PERIOD) clk_core = ~clk_core;

  initial begin
    #(REG_CLOCK_OFFSET);
    forever #(REG_HALF_PERIOD) clk_reg = ~clk_reg;
  end

  // Failures
  int    failures = 0;
  string first_failure = "";

  task automatic fail(input string what);
    failures++;
    if (failures == 1) begin
      first_failure = what;
    end
    if (failures <= REPORT_LIMIT) begin
      $display("reset_x_tb: %0.1f ns: %s", $realtime, what);
    end
  endtask

  // Output checks
  // Each window opens at the first edge that gives the outputs a defined value. The tready
  // outputs stay low until RUN is written, and the port stays at 0 until the first access.
  bit core_window = 1'b0;
  bit reg_window = 1'b0;
  bit tready_low = 1'b1;
  bit tready_high = 1'b0;
  bit rdata_zero = 1'b1;
  bit released = 1'b0;
  int core_samples_reset = 0;
  int core_samples_after = 0;
  int reg_samples_reset = 0;
  int reg_samples_after = 0;

  always @(negedge clk_core) begin
    if (core_window) begin
      if ((^{cur_tready, prev_tready, out_tvalid}) === 1'bx) begin
        fail($sformatf("unknown core handshake: cur_tready=%b prev_tready=%b out_tvalid=%b",
                       cur_tready, prev_tready, out_tvalid));
      end else if (out_tvalid !== 1'b0) begin
        fail("out_tvalid high with no input");
      end else if (tready_low && (cur_tready !== 1'b0 || prev_tready !== 1'b0)) begin
        fail($sformatf("tready high before RUN: cur_tready=%b prev_tready=%b", cur_tready, prev_tready));
      end else if (tready_high && (cur_tready !== 1'b1 || prev_tready !== 1'b1)) begin
        fail($sformatf("tready low with RUN set and no input: cur_tready=%b prev_tready=%b",
                       cur_tready, prev_tready));
      end
      if (released) begin
        core_samples_after++;
      end else begin
        core_samples_reset++;
      end
    end
  end

  always @(negedge clk_core) begin
    if (reg_window) begin
      if ((^{reg_ack, reg_rdata}) === 1'bx) begin
        fail($sformatf("unknown register port output: reg_ack=%b reg_rdata=%h", reg_ack, reg_rdata));
      end else if (rdata_zero && (reg_ack !== 1'b0 || reg_rdata !== 32'd0)) begin
        fail($sformatf("register port not idle: reg_ack=%b reg_rdata=%h", reg_ack, reg_rdata));
      end
      if (released) begin
        reg_samples_after++;
      end else begin
        reg_samples_reset++;
      end
    end
  end

  // Register port host
  task automatic host_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                             output logic [31:0] rdata, output bit done);
    int cycles;

    done = 1'b0;
    rdata = 'x;
    @(posedge clk_reg);
    #(HOST_DELAY);
    rdata_zero = 1'b0;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    for (cycles = 0; reg_ack !== 1'b1; cycles++) begin
      if (cycles == REG_TIMEOUT) begin
        fail($sformatf("no reg_ack for address %h", address));
        reg_req = 1'b0;
        return;
      end
      @(posedge clk_reg);
      #(HOST_DELAY);
    end
    rdata = reg_rdata;
    reg_req = 1'b0;
    for (cycles = 0; reg_ack !== 1'b0; cycles++) begin
      if (cycles == REG_TIMEOUT) begin
        fail($sformatf("reg_ack stuck high for address %h", address));
        return;
      end
      @(posedge clk_reg);
      #(HOST_DELAY);
    end
    done = 1'b1;
  endtask

  // Sequence
  real  reset_ns = 80.0;
  real  idle_ns = 1000.0;
  real  limit_ns;
  logic [11:0] address;
  logic [31:0] expected;
  logic [31:0] value;
  string name;
  bit   done;
  int   cycles;

  initial begin
    void'($value$plusargs("reset_ns=%f", reset_ns));
    void'($value$plusargs("idle_ns=%f", idle_ns));
    $display("reset_x_tb: both resets low for %0.1f ns from %0.1f ns, idle %0.1f ns after release",
             reset_ns, RESET_START, idle_ns);

    // Both pins fall together from unknown, with every flop still unknown
    #(RESET_START);
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    fork
      begin
        repeat (2) @(posedge clk_core);
        core_window = 1'b1;
      end
      begin
        @(posedge clk_reg);
        reg_window = 1'b1;
      end
    join_none

    #(reset_ns);
    released = 1'b1;
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    if (!core_window || !reg_window) begin
      fail("reset shorter than the first clock edges");
    end

    // Synchronizer release on the third edge, then the unit copies one edge later
    fork
      begin
        repeat (4) @(posedge clk_core);
      end
      begin
        repeat (3) @(posedge clk_reg);
      end
    join
    #(HOST_DELAY);
    $display("reset_x_tb: after release: cur_tready=%b prev_tready=%b out_tvalid=%b reg_ack=%b reg_rdata=%h",
             cur_tready, prev_tready, out_tvalid, reg_ack, reg_rdata);
    $display("reset_x_tb: after release, not required: out_tuser=%b out_tlast=%b out_tdata=%h scan_out=%h",
             out_tuser, out_tlast, out_tdata, scan_out);
    #(idle_ns);

    // Register reset values through the port
    for (int index = 0; index < REGISTERS; index++) begin
      register_entry(index, address, expected, name);
      host_access(1'b0, address, 32'd0, value, done);
      if (!done) begin
        break;
      end
      if (value !== expected) begin
        fail($sformatf("%s reads %h, reset value %h", name, value, expected));
      end
    end
    $display("reset_x_tb: %0d registers read", REGISTERS);

    // RUN opens both inputs, which must then rise to a known 1
    tready_low = 1'b0;
    host_access(1'b1, ADDR_CONTROL, 32'd1, value, done);
    for (cycles = 0; cycles < RUN_TIMEOUT && !(cur_tready === 1'b1 && prev_tready === 1'b1); cycles++) begin
      @(negedge clk_core);
    end
    if (cur_tready !== 1'b1 || prev_tready !== 1'b1) begin
      fail($sformatf("tready not up %0d cycles after RUN: cur_tready=%b prev_tready=%b",
                     RUN_TIMEOUT, cur_tready, prev_tready));
    end
    tready_high = 1'b1;
    repeat (RUN_HOLD) @(negedge clk_core);
    host_access(1'b0, ADDR_STATUS, 32'd0, value, done);
    if (value !== 32'd1) begin
      fail($sformatf("STATUS reads %h after RUN, expected 00000001", value));
    end

    $display("reset_x_tb: cur_tready prev_tready out_tvalid sampled %0d times in reset, %0d after",
             core_samples_reset, core_samples_after);
    $display("reset_x_tb: reg_ack reg_rdata sampled %0d times in reset, %0d after",
             reg_samples_reset, reg_samples_after);
    if (failures == 0) begin
      $display("reset_x_tb: PASS");
    end else begin
      $display("reset_x_tb: FAIL %0d failures, first at: %s", failures, first_failure);
    end
    $finish;
  end

  // Watchdog
  initial begin
    limit_ns = 20000.0;
    void'($value$plusargs("limit_ns=%f", limit_ns));
    #(limit_ns);
    $display("reset_x_tb: FAIL watchdog at %0.1f ns", limit_ns);
    $finish;
  end

endmodule
