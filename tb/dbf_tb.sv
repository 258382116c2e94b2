// Self-checking top-level testbench of dbf, driven by the cases of tests/gen_cases.py
`timescale 1ns / 1ps

module dbf_tb;

  localparam int CUR_DEPTH = 1 << 17;
  localparam int PREV_DEPTH = 1 << 17;
  localparam int OUT_DEPTH = 1 << 17;
  localparam int ALT_DEPTH = 1 << 15;
  localparam int MAP_DEPTH = 512;
  localparam int FRAME_DEPTH = 32;
  localparam int GAP_DEPTH = 64;
  localparam int PLAN_DEPTH = 512;
  localparam int LINE_DEPTH = 512;
  localparam int PARAM_WORDS = 512;
  localparam int FRAME_WORDS = 16;
  localparam int SEGMENT_WORDS = 16;
  localparam int SEGMENT_BASE = 64;
  localparam int REGION_BASE = 16;

  localparam int LINE_BEATS = 512;
  localparam int OUTPUT_BEATS = 508;
  localparam int STORE_LINES = 7;
  localparam int LATENCY_LIMIT = 7 * 512 + 32;
  localparam real THROUGHPUT_LIMIT = 1.95;
  localparam real REG_HALF_PERIOD = 5.0;
  localparam real RESET_NS = 80.0;
  localparam int RESET_GRACE_EDGES = 3;
  localparam int REG_TIMEOUT = 400;
  localparam int PROGRESS_LIMIT = 20000;
  localparam real HOST_DELAY = 0.1;
  localparam int STOP_LEAD = 9;
  localparam int HELD_CYCLES = 300;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERROR = 12'h00C;
  localparam logic [11:0] ADDR_FRAME_COUNT = 12'h010;
  localparam logic [11:0] ADDR_QP = 12'h040;
  localparam logic [11:0] ADDR_HEIGHT = 12'h048;
  localparam logic [11:0] ADDR_TEXTURE = 12'h054;
  localparam logic [11:0] ADDR_HIST = 12'h080;
  localparam logic [31:0] ID_VALUE = 32'hDBF0_0001;

  // per-frame registers from 0x040, in the order of the case files
  localparam int SETTINGS = 6;
  localparam logic [31:0] SETTING_MASK [SETTINGS] = '{32'h3F, 32'h77, 32'h1FFF, 32'h7FFF, 32'h303FF, 32'hFF};
  localparam logic [31:0] SETTING_RESET [SETTINGS] = '{32'd0, 32'd0, 32'd2160, 32'd3840, 32'd0, 32'd255};

  // case flags
  localparam int CHECK_HISTOGRAM = 1;
  localparam int RACE_QP = 2;
  localparam int SEGMENT_RANDOM_STALLS = 1;
  localparam int GAP_CYCLES = 0;
  localparam int GAP_OUTPUT = 1;

  // ports
  logic clk_core;
  logic clk_reg;
  logic rst_core_n;
  logic rst_reg_n;
  logic [39:0] cur_tdata;
  logic cur_tuser;
  logic cur_tlast;
  logic cur_tvalid;
  logic cur_tready;
  logic [39:0] prev_tdata;
  logic prev_tuser;
  logic prev_tlast;
  logic prev_tvalid;
  logic prev_tready;
  logic [39:0] out_tdata;
  logic out_tuser;
  logic out_tlast;
  logic out_tvalid;
  logic out_tready;
  logic reg_req;
  logic reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic [15:0] scan_in;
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
    .prev_tdata (prev_tdata),
    .prev_tuser (prev_tuser),
    .prev_tlast (prev_tlast),
    .prev_tvalid(prev_tvalid),
    .prev_tready(prev_tready),
    .out_tdata  (out_tdata),
    .out_tuser  (out_tuser),
    .out_tlast  (out_tlast),
    .out_tvalid (out_tvalid),
    .out_tready (out_tready),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // case data
  logic [31:0] params [PARAM_WORDS];
  logic [41:0] cur_mem [CUR_DEPTH];
  logic [41:0] prev_mem [PREV_DEPTH];
  logic [41:0] out_mem [OUT_DEPTH];
  logic [41:0] alt_mem [ALT_DEPTH];
  logic [31:0] prev_map [MAP_DEPTH];
  logic [31:0] frame_mem [FRAME_DEPTH * FRAME_WORDS];
  logic [31:0] hist_mem [FRAME_DEPTH * 8];
  logic [31:0] gap_mem [GAP_DEPTH * 4];
  logic [31:0] plan_mem [2 * PLAN_DEPTH];

  string test_name = "";
  string cases_root = "tests/cases";
  int seed = 1;
  real core_period = 1.0;
  int segment_count = 0;
  int frame_count = 0;
  int region_count = 0;
  int gap_count = 0;
  int prev_explicit = 0;
  int plan_lines = 0;
  bit plan_loaded = 0;
  longint cycle_limit = 0;

  // stall profile: chances per 10,000 beats of a short and of a long stall
  int short_chance = 0;
  int long_chance = 0;

  // clocks
  initial begin
    clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.0;
    end
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  // clk_reg is 10 ns and starts off the clk_core edges
  initial begin
    clk_reg = 1'b0;
    #(3.37);
    forever #(REG_HALF_PERIOD) clk_reg = ~clk_reg;
  end

  // random numbers, one generator per purpose so that the streams stay independent
  localparam int RNG_CUR = 0;
  localparam int RNG_PREV = 1;
  localparam int RNG_OUT = 2;
  localparam int RNG_MISC = 3;
  localparam int RNG_HOST = 4;
  int unsigned rng_state [5] = '{32'h1234_5678, 32'h9abc_def1, 32'h2468_ace1, 32'h1357_9bdf, 32'h0f1e_2d3c};

  function automatic int unsigned random_number(int which);
    int unsigned x;
    x = rng_state[which];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    rng_state[which] = x;
    return x;
  endfunction

  function automatic int random_stall(int which);
    int unsigned roll;
    roll = random_number(which) % 10000;
    if (roll < long_chance) begin
      return 100 + int'(random_number(which) % 600);
    end
    if (roll < long_chance + short_chance) begin
      return 1 + int'(random_number(which) % 6);
    end
    return 0;
  endfunction

  // failure
  longint cycle = 0;

  bit failed = 0;

  task automatic fail(input string message);
    if (!failed) begin
      $display("BENCH FAIL %s (test %s, %0.2f ns, clk_core cycle %0d)", message, test_name, $realtime, cycle);
    end
    failed = 1;
    $finish;
  endtask

  // stream state, owned by the clocked block below except where noted
  bit streams_on = 0;
  int cur_ptr = 0;
  int cur_end = 0;
  int cur_line_base = 0;
  int cur_hold = 0;
  bit cur_fresh = 1;
  int cur_gap = 0;
  int cur_wait_output = -1;
  int prev_ptr = 0;
  int prev_end = 0;
  int prev_line_base = 0;
  int prev_hold = 0;
  bit prev_fresh = 1;
  int prev_gap = 0;
  int prev_wait_output = -1;
  int exp_ptr = 0;
  int exp_end = 0;
  int out_line_base = 0;
  int out_hold = 0;
  bit out_fresh = 1;
  bit out_stuck = 0;
  logic [41:0] out_stuck_beat = '0;
  int out_halt_at = -1;
  bit out_halted = 0;
  int frames_started = 0;
  int frames_since_reset = 0;
  bit settings_done [FRAME_DEPTH];
  bit use_random_stalls = 0;
  longint last_progress = 0;
  bit segment_busy = 0;

  // checks of the alternative expected output where a QP write meets a frame start
  int region_index = 0;
  bit region_active = 0;
  bit region_main_ok = 0;
  bit region_alt_ok = 0;
  int races_new = 0;
  int races_old = 0;

  // measurement
  bit measure = 0;
  longint accept_cycle [CUR_DEPTH];
  longint line_first [LINE_DEPTH];
  longint line_last [LINE_DEPTH];
  longint latency_max = 0;
  longint source_idle_cycles = 0;

  // reset monitors
  bit powered = 0;
  int core_reset_edges = 0;
  int reg_reset_edges = 0;

  function automatic logic [41:0] prev_word(int index);
    logic [41:0] word;
    int line;
    int beat;
    int base;
    int mix;
    if (prev_explicit != 0) begin
      return prev_mem[index];
    end
    line = index / OUTPUT_BEATS;
    beat = index % OUTPUT_BEATS;
    base = int'(prev_map[line]);
    mix = (line * 37 + beat * 11 + (beat >> 2)) & 63;
    word = '0;
    word[39:0] = cur_mem[base + 2 + beat][39:0];
    word[9:0] = word[9:0] ^ 10'(mix);
    word[29:20] = word[29:20] ^ 10'(mix >> 2);
    word[40] = (beat == 0) && cur_mem[base][40];
    word[41] = (beat == OUTPUT_BEATS - 1);
    return word;
  endfunction

  // stall before a beat: planned stalls on the event lines of the stall runs, random ones elsewhere
  function automatic int planned_stall(int plan_index, int position, int which, int shift);
    logic [31:0] word;
    int length;
    int offset;
    int period;
    word = plan_mem[plan_index];
    length = int'(word[3:0]);
    offset = int'(word[7:4]);
    period = int'(word[11:8]);
    if (length == 0 || period == 0) begin
      return random_stall(which);
    end
    if (position % period == (offset + seed + shift) % period) begin
      return length;
    end
    return 0;
  endfunction

  function automatic int cur_stall(int index);
    int line;
    if (plan_loaded) begin
      line = (index - cur_line_base) / LINE_BEATS;
      if (line < plan_lines) begin
        return planned_stall(line, (index - cur_line_base) % LINE_BEATS, RNG_CUR, 0);
      end
    end
    return use_random_stalls ? random_stall(RNG_CUR) : 0;
  endfunction

  function automatic int prev_stall(int index);
    int line;
    if (plan_loaded) begin
      line = (index - prev_line_base) / OUTPUT_BEATS;
      if (line < plan_lines) begin
        return planned_stall(PLAN_DEPTH + line, (index - prev_line_base) % OUTPUT_BEATS, RNG_PREV, 2);
      end
    end
    return use_random_stalls ? random_stall(RNG_PREV) : 0;
  endfunction

  function automatic int out_stall(int index);
    int line;
    if (plan_loaded) begin
      line = (index - out_line_base) / OUTPUT_BEATS;
      if (line < plan_lines) begin
        return planned_stall(PLAN_DEPTH + line, (index - out_line_base) % OUTPUT_BEATS, RNG_OUT, 0);
      end
    end
    return use_random_stalls ? random_stall(RNG_OUT) : 0;
  endfunction

  // gaps of the case before a beat: a wait for the output to reach a count, then a number of cycles
  task automatic take_gaps(int stream, int index, inout int hold, inout int wait_output, inout int gap);
    while (gap < gap_count && (int'(gap_mem[4 * gap]) < stream ||
           (int'(gap_mem[4 * gap]) == stream && int'(gap_mem[4 * gap + 1]) < index))) begin
      gap++;
    end
    while (gap < gap_count && int'(gap_mem[4 * gap]) == stream && int'(gap_mem[4 * gap + 1]) == index) begin
      if (int'(gap_mem[4 * gap + 2]) == GAP_CYCLES) begin
        hold += int'(gap_mem[4 * gap + 3]);
      end else if (int'(gap_mem[4 * gap + 2]) == GAP_OUTPUT) begin
        wait_output = int'(gap_mem[4 * gap + 3]);
      end else begin
        fail($sformatf("gap %0d of an unknown kind", gap));
      end
      gap++;
    end
  endtask

  task automatic cur_idle();
    cur_tvalid <= 1'b0;
    cur_tdata <= 40'({random_number(RNG_MISC), random_number(RNG_MISC)});
    cur_tuser <= random_number(RNG_MISC) % 2 == 0;
    cur_tlast <= random_number(RNG_MISC) % 2 == 0;
  endtask

  task automatic prev_idle();
    prev_tvalid <= 1'b0;
    prev_tdata <= 40'({random_number(RNG_MISC), random_number(RNG_MISC)});
    prev_tuser <= random_number(RNG_MISC) % 2 == 0;
    prev_tlast <= random_number(RNG_MISC) % 2 == 0;
  endtask

  // a source that is switched off drops tvalid at once, as after a restart of its DMA
  task automatic drive_cur();
    logic [41:0] beat;
    bit blocked;
    if (cur_tvalid && cur_tready) begin
      accept_cycle[cur_ptr] = cycle;
      if (cur_mem[cur_ptr][40]) begin
        frames_started++;
        frames_since_reset++;
      end
      cur_ptr++;
      cur_fresh = 1;
      last_progress = cycle;
    end
    if (!streams_on || cur_ptr >= cur_end) begin
      cur_idle();
      return;
    end
    if (cur_tvalid && !cur_tready) begin
      return;
    end
    if (cur_fresh) begin
      cur_fresh = 0;
      cur_hold = cur_stall(cur_ptr);
      take_gaps(0, cur_ptr, cur_hold, cur_wait_output, cur_gap);
    end
    beat = cur_mem[cur_ptr];
    blocked = 0;
    if (cur_wait_output >= 0) begin
      if (exp_ptr < cur_wait_output) begin
        blocked = 1;
      end else begin
        cur_wait_output = -1;
      end
    end
    if (!blocked && cur_hold > 0) begin
      cur_hold--;
      blocked = 1;
    end
    if (!blocked && beat[40] && (frames_started >= FRAME_DEPTH || !settings_done[frames_started])) begin
      blocked = 1;
    end
    if (blocked) begin
      cur_idle();
      source_idle_cycles++;
      return;
    end
    cur_tvalid <= 1'b1;
    cur_tdata <= beat[39:0];
    cur_tuser <= beat[40];
    cur_tlast <= beat[41];
  endtask

  task automatic drive_prev();
    logic [41:0] beat;
    bit blocked;
    if (prev_tvalid && prev_tready) begin
      prev_ptr++;
      prev_fresh = 1;
      last_progress = cycle;
    end
    if (!streams_on || prev_ptr >= prev_end) begin
      prev_idle();
      return;
    end
    if (prev_tvalid && !prev_tready) begin
      return;
    end
    if (prev_fresh) begin
      prev_fresh = 0;
      prev_hold = prev_stall(prev_ptr);
      take_gaps(1, prev_ptr, prev_hold, prev_wait_output, prev_gap);
    end
    blocked = 0;
    if (prev_wait_output >= 0) begin
      if (exp_ptr < prev_wait_output) begin
        blocked = 1;
      end else begin
        prev_wait_output = -1;
      end
    end
    if (!blocked && prev_hold > 0) begin
      prev_hold--;
      blocked = 1;
    end
    if (blocked) begin
      prev_idle();
      return;
    end
    beat = prev_word(prev_ptr);
    prev_tvalid <= 1'b1;
    prev_tdata <= beat[39:0];
    prev_tuser <= beat[40];
    prev_tlast <= beat[41];
  endtask

  function automatic string beat_text(logic [41:0] beat);
    return $sformatf("tdata=%010h tuser=%0d tlast=%0d", beat[39:0], beat[40], beat[41]);
  endfunction

  task automatic check_out();
    logic [41:0] got;
    logic [41:0] expected;
    int line;
    int position;
    int start;
    int length;
    int offset;

    if (!powered) begin
      return;
    end

    // a beat offered and not taken must stay as it is
    if (out_stuck && rst_core_n && core_reset_edges == 0) begin
      if (!out_tvalid || {out_tlast, out_tuser, out_tdata} != out_stuck_beat) begin
        fail($sformatf("out_tvalid or out_* changed while out_tready was low (was %s)",
                       beat_text(out_stuck_beat)));
      end
    end
    out_stuck = out_tvalid && !out_tready;
    out_stuck_beat = {out_tlast, out_tuser, out_tdata};

    if (!(out_tvalid && out_tready)) begin
      return;
    end
    got = {out_tlast, out_tuser, out_tdata};
    line = (exp_ptr - out_line_base) / OUTPUT_BEATS;
    position = (exp_ptr - out_line_base) % OUTPUT_BEATS;
    if (exp_ptr >= exp_end) begin
      fail($sformatf("extra output beat %0d (none expected here): %s", exp_ptr, beat_text(got)));
    end
    expected = out_mem[exp_ptr];

    if (region_index < region_count && exp_ptr == int'(params[REGION_BASE + 4 * region_index])) begin
      region_active = 1;
      region_main_ok = 1;
      region_alt_ok = 1;
    end
    if (region_active) begin
      start = int'(params[REGION_BASE + 4 * region_index]);
      length = int'(params[REGION_BASE + 4 * region_index + 1]);
      offset = int'(params[REGION_BASE + 4 * region_index + 2]);
      region_main_ok = region_main_ok && got == expected;
      region_alt_ok = region_alt_ok && got == alt_mem[offset + exp_ptr - start];
      if (!region_main_ok && !region_alt_ok) begin
        fail($sformatf("output beat %0d (line %0d, beat %0d) follows neither QP of its frame: expected %s or %s, got %s",
                       exp_ptr, line, position, beat_text(expected),
                       beat_text(alt_mem[offset + exp_ptr - start]), beat_text(got)));
      end
      if (exp_ptr == start + length - 1) begin
        region_active = 0;
        region_index++;
        if (region_main_ok) begin
          races_new++;
        end else begin
          races_old++;
        end
      end
    end else if (got != expected) begin
      fail($sformatf("output beat %0d (line %0d, beat %0d): expected %s, got %s",
                     exp_ptr, line, position, beat_text(expected), beat_text(got)));
    end

    if (measure) begin
      if (cycle - accept_cycle[cur_line_base + line * LINE_BEATS + 2 + position] > latency_max) begin
        latency_max = cycle - accept_cycle[cur_line_base + line * LINE_BEATS + 2 + position];
      end
      if (line < LINE_DEPTH && position == 0) begin
        line_first[line] = cycle;
      end
      if (line < LINE_DEPTH && position == OUTPUT_BEATS - 1) begin
        line_last[line] = cycle;
      end
    end
    exp_ptr++;
    out_fresh = 1;
    last_progress = cycle;
  endtask

  // out_tready also stays low from a given count of accepted cur beats until the run lets it go
  task automatic drive_out();
    if (out_fresh) begin
      out_fresh = 0;
      out_hold = streams_on ? out_stall(exp_ptr) : 0;
    end
    if (out_halt_at >= 0 && cur_ptr >= out_halt_at) begin
      out_halted = 1;
    end
    if (out_hold > 0) begin
      out_hold--;
      out_tready <= 1'b0;
    end else begin
      out_tready <= !out_halted;
    end
  endtask

  always @(posedge clk_core) begin
    cycle++;
    if (!rst_core_n) begin
      core_reset_edges++;
    end else begin
      core_reset_edges = 0;
    end
    if (core_reset_edges >= RESET_GRACE_EDGES && (cur_tready || prev_tready || out_tvalid)) begin
      fail($sformatf("cur_tready=%0d prev_tready=%0d out_tvalid=%0d during core reset",
                     cur_tready, prev_tready, out_tvalid));
    end
    check_out();
    drive_cur();
    drive_prev();
    drive_out();
    if (cycle_limit > 0 && cycle > cycle_limit) begin
      fail($sformatf("watchdog: run longer than %0d cycles (cur %0d/%0d, prev %0d/%0d, out %0d/%0d)",
                     cycle_limit, cur_ptr, cur_end, prev_ptr, prev_end, exp_ptr, exp_end));
    end
    if (segment_busy && cycle - last_progress > PROGRESS_LIMIT) begin
      fail($sformatf("no stream progress for %0d cycles (cur %0d/%0d, prev %0d/%0d, out %0d/%0d)",
                     PROGRESS_LIMIT, cur_ptr, cur_end, prev_ptr, prev_end, exp_ptr, exp_end));
    end
  end

  // register port

  bit bus_busy = 0;
  bit reg_abort = 0;
  bit req_in_core_reset = 0;
  bit ack_seen = 0;
  realtime req_raised_at = 0;
  realtime transfer_done_at = 0;
  event req_raised;

  // checks on the register port are sampled between clk_reg edges, away from any ordering race
  bit req_at_edge = 0;

  always @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      reg_reset_edges++;
    end else begin
      reg_reset_edges = 0;
    end
    req_at_edge = reg_req;
  end

  always @(negedge clk_reg) begin
    if (reg_reset_edges >= RESET_GRACE_EDGES && reg_ack) begin
      fail("reg_ack high during register-port reset");
    end
    if (reg_ack && !ack_seen && rst_reg_n && powered) begin
      if (!req_at_edge) begin
        fail("reg_ack rose without a request");
      end
      if (req_in_core_reset && !rst_core_n) begin
        fail("register access acknowledged while the core is still in reset");
      end
    end
    ack_seen = reg_ack;
  end

  task automatic scramble_fields();
    reg_we <= random_number(RNG_MISC) % 2 == 0;
    reg_addr <= 12'(random_number(RNG_MISC));
    reg_wdata <= random_number(RNG_MISC);
  endtask

  task automatic bus_acquire();
    while (bus_busy) begin
      @(posedge clk_reg);
    end
    bus_busy = 1;
  endtask

  task automatic bus_release();
    bus_busy = 0;
  endtask

  // one four-phase transfer; done is 0 when a register-port reset cut it short. The host samples
  // and drives a little after each clk_reg edge.
  task automatic reg_edge();
    @(posedge clk_reg);
    #(HOST_DELAY);
  endtask

  task automatic reg_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] rdata, output bit done);
    int waited;
    done = 0;
    rdata = '0;
    reg_edge();
    if (reg_abort) begin
      return;
    end
    reg_req <= 1'b1;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    req_raised_at = $realtime;
    req_in_core_reset = !rst_core_n;
    ->req_raised;
    waited = 0;
    forever begin
      reg_edge();
      if (reg_abort) begin
        reg_req <= 1'b0;
        scramble_fields();
        return;
      end
      if (reg_ack) begin
        break;
      end
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("no reg_ack for %s of address %03h", write ? "write" : "read", address));
      end
    end
    rdata = reg_rdata;

    // the host sometimes keeps the request up for a cycle or two after the acknowledge
    if (random_number(RNG_HOST) % 4 == 0) begin
      repeat (1 + random_number(RNG_HOST) % 2) begin
        reg_edge();
        if (reg_abort) begin
          reg_req <= 1'b0;
          scramble_fields();
          return;
        end
      end
    end
    reg_req <= 1'b0;
    scramble_fields();
    last_progress = cycle;
    waited = 0;
    forever begin
      reg_edge();
      if (reg_abort) begin
        return;
      end
      if (!reg_ack) begin
        break;
      end
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("reg_ack stays high after a %s of address %03h", write ? "write" : "read", address));
      end
    end
    transfer_done_at = $realtime;
    done = 1;
    if (random_number(RNG_HOST) % 4 == 0) begin
      reg_edge();
    end
  endtask

  // a transfer cut short by a register-port reset is repeated, unless the segment that asked for
  // it has ended (my_generation below 0 means no segment)
  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit ok, input int my_generation);
    bit done;
    ok = 0;
    rdata = '0;
    forever begin
      if (my_generation >= 0 && generation != my_generation) begin
        return;
      end
      bus_acquire();
      reg_transfer(write, address, data, rdata, done);
      bus_release();
      if (done) begin
        ok = 1;
        return;
      end
      while (reg_abort) begin
        @(posedge clk_reg);
      end
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input int my_generation = -1);
    logic [31:0] unused;
    bit ok;
    reg_access(1'b1, address, data, unused, ok, my_generation);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data, input int my_generation = -1);
    bit ok;
    reg_access(1'b0, address, '0, data, ok, my_generation);
  endtask

  // a transfer that a reset is aimed at: the reset side waits for its request
  bit transfer_tagged = 0;

  task automatic tagged_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] rdata, output bit done);
    bus_acquire();
    transfer_tagged = 1;
    reg_transfer(write, address, data, rdata, done);
    transfer_tagged = 0;
    bus_release();
  endtask

  task automatic wait_tagged_request();
    forever begin
      @(req_raised);
      if (transfer_tagged) begin
        break;
      end
    end
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, expected));
    end
  endtask

  // per-frame settings as staged in the block (the bench's view)
  logic [31:0] staged [SETTINGS];
  bit running = 0;
  int generation = 0;
  int histograms_pending = 0;
  int settings_pending = 0;

  function automatic logic [31:0] frame_word(int frame, int word);
    return frame_mem[frame * FRAME_WORDS + word];
  endfunction

  task automatic write_setting(int index, logic [31:0] value, int my_generation);
    logic [31:0] data;
    bit ok;
    reg_access(1'b1, ADDR_QP + 12'(4 * index), value, data, ok, my_generation);
    if (ok) begin
      staged[index] = value & SETTING_MASK[index];
    end
  endtask

  // every staged register is read back after a frame's writes, so that a write that disturbs
  // another field is seen
  task automatic check_staged(int my_generation);
    logic [31:0] data;
    for (int index = 0; index < SETTINGS; index++) begin
      reg_read(ADDR_QP + 12'(4 * index), data, my_generation);
      if (my_generation >= 0 && generation != my_generation) begin
        return;
      end
      if (data !== staged[index]) begin
        fail($sformatf("staged register %03h reads %08h, expected %08h", ADDR_QP + 12'(4 * index),
                       data, staged[index]));
      end
    end
  endtask

  task automatic write_frame_settings(int frame, bit skip_qp, int my_generation);
    bit written;
    written = 0;
    for (int index = 0; index < SETTINGS; index++) begin
      if (skip_qp && index == 0) begin
        continue;
      end
      if ((frame_word(frame, index) & SETTING_MASK[index]) != staged[index]) begin
        write_setting(index, frame_word(frame, index), my_generation);
        written = 1;
      end
    end
    if (written) begin
      check_staged(my_generation);
    end
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // settings of the next frame are written a while after the previous frame start was taken,
  // and the next frame start is held back until they are in. A run that writes a frame's
  // settings itself marks them done, and the writer then leaves that frame alone.
  task automatic settings_writer(int my_generation, int first, int last);
    for (int frame = first + 1; frame < last; frame++) begin
      while (generation == my_generation && !settings_done[frame] && !(frames_started > frame - 1 &&
             cur_ptr >= int'(frame_word(frame - 1, 8)) + int'(frame_word(frame, 11)))) begin
        @(posedge clk_core);
      end
      if (generation != my_generation) begin
        break;
      end
      if (settings_done[frame]) begin
        continue;
      end
      if ((frame_word(frame, 6) & RACE_QP) != 0) begin
        write_frame_settings(frame, 1, my_generation);
        settings_done[frame] = 1;
        while (generation == my_generation &&
               cur_ptr < int'(frame_word(frame, 8)) - int'(frame_word(frame, 7))) begin
          @(posedge clk_core);
        end
        if (generation != my_generation) begin
          break;
        end
        write_setting(0, frame_word(frame, 0), my_generation);
        check_staged(my_generation);
      end else begin
        write_frame_settings(frame, 0, my_generation);
        settings_done[frame] = 1;
      end
    end
    settings_pending--;
  endtask

  task automatic histogram_checker(int my_generation, int first, int last);
    logic [31:0] data;
    for (int frame = first; frame < last; frame++) begin
      if ((frame_word(frame, 6) & CHECK_HISTOGRAM) == 0) begin
        continue;
      end
      while (generation == my_generation && !(cur_ptr >= int'(frame_word(frame, 9)) &&
             exp_ptr >= int'(frame_word(frame, 10)))) begin
        @(posedge clk_core);
      end
      wait_core(64);
      if (generation != my_generation) begin
        break;
      end
      for (int bin = 0; bin < 8; bin++) begin
        reg_read(ADDR_HIST + 12'(4 * bin), data, my_generation);
        if (generation != my_generation) begin
          break;
        end
        if (data !== hist_mem[frame * 8 + bin]) begin
          fail($sformatf("HIST_%0d of frame %0d reads %0d, expected %0d", bin, frame, data,
                         hist_mem[frame * 8 + bin]));
        end
      end
    end
    histograms_pending--;
  endtask

  function automatic int segment_word(int segment, int word);
    return int'(params[SEGMENT_BASE + SEGMENT_WORDS * segment + word]);
  endfunction

  task automatic start_segment(int segment);
    int first;
    int last;
    first = segment_word(segment, 6);
    last = segment_word(segment, 7);
    streams_on = 0;
    generation++;
    cur_ptr = segment_word(segment, 0);
    cur_end = segment_word(segment, 1);
    cur_line_base = cur_ptr;
    prev_ptr = segment_word(segment, 2);
    prev_end = segment_word(segment, 3);
    prev_line_base = prev_ptr;
    exp_ptr = segment_word(segment, 4);
    exp_end = segment_word(segment, 5);
    out_line_base = exp_ptr;
    frames_started = first;
    cur_fresh = 1;
    prev_fresh = 1;
    out_fresh = 1;
    cur_wait_output = -1;
    prev_wait_output = -1;
    cur_gap = 0;
    prev_gap = 0;
    use_random_stalls = (segment_word(segment, 9) & SEGMENT_RANDOM_STALLS) != 0 || plan_loaded;
    for (int frame = 0; frame < FRAME_DEPTH; frame++) begin
      settings_done[frame] = 0;
    end

    write_frame_settings(first, 0, -1);
    settings_done[first] = 1;
    if (!running) begin
      reg_write(ADDR_CONTROL, 32'h1);
      running = 1;
    end
    settings_pending = 1;
    histograms_pending = 1;
    begin
      int my_generation = generation;
      fork
        settings_writer(my_generation, first, last);
        histogram_checker(my_generation, first, last);
      join_none
    end
    last_progress = cycle;
    segment_busy = 1;
    streams_on = 1;
  endtask

  task automatic check_idle_status(string what);
    logic [31:0] data;
    reg_read(ADDR_STATUS, data);
    if (data !== {28'h0, frames_since_reset > 0 && (frames_since_reset - 1) % 2 == 1, 3'b001}) begin
      fail($sformatf("%s: STATUS reads %08h, expected RUN=1, STORE_BUSY=0, DRAINING=0, FRAME_PARITY=%0d",
                     what, data, (frames_since_reset - 1) % 2));
    end
    expect_reg(ADDR_FRAME_COUNT, 32'(frames_since_reset & 16'hFFFF), what);
  endtask

  // waits for every expected beat, then checks errors, status and the histograms
  task automatic finish_segment(int segment);
    logic [31:0] data;
    logic [31:0] expected;
    while (!(exp_ptr >= exp_end && cur_ptr >= cur_end && prev_ptr >= prev_end)) begin
      @(posedge clk_core);
    end
    segment_busy = 0;
    wait_core(1500);
    while (histograms_pending > 0 || settings_pending > 0) begin
      @(posedge clk_core);
    end
    expected = 32'(segment_word(segment, 8));
    reg_read(ADDR_ERROR, data);
    if (data !== expected) begin
      fail($sformatf("segment %0d: ERROR reads %02h, expected %02h", segment, data, expected));
    end
    if (expected != 0) begin
      reg_write(ADDR_ERROR, 32'h0);
      expect_reg(ADDR_ERROR, expected, "ERROR after writing 0");
      reg_write(ADDR_ERROR, expected & (~expected + 1));
      expect_reg(ADDR_ERROR, expected & (expected - 1), "ERROR after clearing its lowest bit");
      reg_write(ADDR_ERROR, 32'hFFFF_FFFF);
      expect_reg(ADDR_ERROR, 32'h0, "ERROR after writing ones");
    end
    check_idle_status($sformatf("segment %0d drained", segment));
    streams_on = 0;
  endtask

  // resets

  task automatic clear_core_state();
    running = 0;
    frames_since_reset = 0;
    for (int index = 0; index < SETTINGS; index++) begin
      staged[index] = SETTING_RESET[index];
    end
  endtask

  // asserts the chosen resets for exactly the minimum length, at the current time
  task automatic pulse_reset(bit core, bit port);
    if (port) begin
      reg_abort = 1;
      reg_req <= 1'b0;
      rst_reg_n = 1'b0;
    end
    if (core) begin
      rst_core_n = 1'b0;
    end
    #(RESET_NS);
    if (port) begin
      rst_reg_n = 1'b1;
      reg_abort = 0;
    end
    if (core) begin
      rst_core_n = 1'b1;
      clear_core_state();
    end
  endtask

  // a core reset ends the segment in flight: what left before it was checked as a prefix
  task automatic end_segment_by_reset();
    streams_on = 0;
    segment_busy = 0;
    generation++;
    exp_end = exp_ptr;
    while (histograms_pending > 0 || settings_pending > 0) begin
      @(posedge clk_core);
    end
  endtask

  task automatic check_reset_values(string what);
    logic [31:0] data;
    expect_reg(ADDR_ID, ID_VALUE, what);
    expect_reg(ADDR_CONTROL, 32'h0, what);
    expect_reg(ADDR_STATUS, 32'h0, what);
    expect_reg(ADDR_ERROR, 32'h0, what);
    expect_reg(ADDR_FRAME_COUNT, 32'h0, what);
    for (int index = 0; index < SETTINGS; index++) begin
      expect_reg(ADDR_QP + 12'(4 * index), SETTING_RESET[index], what);
    end
    for (int bin = 0; bin < 8; bin++) begin
      expect_reg(ADDR_HIST + 12'(4 * bin), 32'h0, what);
    end
  endtask

  task automatic power_on();
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #(RESET_NS + 20.0);
    rst_reg_n = 1'b1;
    #(1.3);
    rst_core_n = 1'b1;
    clear_core_state();
    repeat (4) @(posedge clk_reg);
    powered = 1;
  endtask

  // case files

  task automatic load_case();
    string base;
    string data_dir;
    data_dir = test_name == "stalls" ? "workload" : test_name;
    base = {cases_root, "/", data_dir, "/"};
    for (int index = 0; index < PARAM_WORDS; index++) begin
      params[index] = '0;
    end
    $readmemh({base, "params.hex"}, params);
    if (params[0] !== 32'd1) begin
      fail({"case files missing or of another format in ", base});
    end
    $readmemh({base, "cur.hex"}, cur_mem);
    $readmemh({base, "out.hex"}, out_mem);
    $readmemh({base, "prev.hex"}, prev_mem);
    $readmemh({base, "prevmap.hex"}, prev_map);
    $readmemh({base, "frames.hex"}, frame_mem);
    $readmemh({base, "hist.hex"}, hist_mem);
    $readmemh({base, "gaps.hex"}, gap_mem);
    $readmemh({base, "alt.hex"}, alt_mem);
    segment_count = int'(params[1]);
    frame_count = int'(params[2]);
    prev_explicit = int'(params[6]);
    gap_count = int'(params[7]);
    region_count = int'(params[8]);
    cycle_limit = longint'(params[9]);
    if (frame_count > FRAME_DEPTH || int'(params[3]) > CUR_DEPTH || int'(params[4]) > PREV_DEPTH ||
        int'(params[5]) > OUT_DEPTH || int'(params[11]) > MAP_DEPTH || int'(params[12]) > ALT_DEPTH ||
        gap_count > GAP_DEPTH || segment_count > 12 || region_count > 8) begin
      fail("case larger than the bench's memories");
    end
    if (test_name == "stalls") begin
      $readmemh({cases_root, "/stalls/plan.hex"}, plan_mem);
      plan_lines = (int'(params[3]) + LINE_BEATS - 1) / LINE_BEATS;
      plan_loaded = 1;
      short_chance = 500;
      long_chance = 8;
      cycle_limit = cycle_limit * 2;
    end else begin
      short_chance = 150;
      long_chance = 2;
    end
  endtask

  // runs

  task automatic run_workload();
    real worst;
    real figure;
    int lines;
    longint cycles;
    measure = 1;
    start_segment(0);
    finish_segment(0);
    if (source_idle_cycles != 0) begin
      fail($sformatf("the bench held cur_tvalid low for %0d cycles, so the figures are not at full rate",
                     source_idle_cycles));
    end
    lines = (exp_end - segment_word(0, 4)) / OUTPUT_BEATS;
    worst = 1.0e9;
    for (int first = 0; first + 64 + STORE_LINES <= lines; first++) begin
      cycles = line_last[first + 63] - line_first[first] + 1;
      figure = (64.0 * 1016.0) / real'(cycles);
      if (figure < worst) begin
        worst = figure;
      end
    end
    if (worst > 1.0e8) begin
      fail("workload too short for a 64-line window");
    end
    $display("FIGURE output_pixels_per_cycle %0.4f", worst);
    $display("FIGURE latency_cycles %0d", latency_max);
    if (worst < THROUGHPUT_LIMIT) begin
      fail($sformatf("throughput %0.4f output pixels per cycle, below %0.2f", worst, THROUGHPUT_LIMIT));
    end
    if (latency_max > LATENCY_LIMIT) begin
      fail($sformatf("latency %0d cycles, above %0d", latency_max, LATENCY_LIMIT));
    end
  endtask

  task automatic run_plain();
    for (int segment = 0; segment < segment_count; segment++) begin
      start_segment(segment);
      finish_segment(segment);
    end
  endtask

  task automatic check_register_map();
    logic [11:0] unmapped [9] = '{12'h014, 12'h03C, 12'h058, 12'h07C, 12'h0A0, 12'h0FC, 12'h100, 12'h840, 12'hFFC};
    check_reset_values("reset value");

    // read-only registers ignore writes
    reg_write(ADDR_ID, 32'h1234_5678);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_FRAME_COUNT, 32'hFFFF_FFFF);
    for (int bin = 0; bin < 8; bin++) begin
      reg_write(ADDR_HIST + 12'(4 * bin), 32'hFFFF_FFFF);
    end
    reg_write(ADDR_ERROR, 32'hFFFF_FFFF);
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFE);
    check_reset_values("after writes to read-only bits");

    // unmapped addresses, including aliases of mapped ones in the upper address bits
    for (int index = 0; index < 9; index++) begin
      reg_write(unmapped[index], 32'hFFFF_FFFF);
      expect_reg(unmapped[index], 32'h0, "unmapped address");
    end
    check_reset_values("after writes to unmapped addresses");

    // staged per-frame registers keep only their fields
    for (int index = 0; index < SETTINGS; index++) begin
      reg_write(ADDR_QP + 12'(4 * index), 32'hFFFF_FFFF);
    end
    for (int index = 0; index < SETTINGS; index++) begin
      expect_reg(ADDR_QP + 12'(4 * index), SETTING_MASK[index], "all ones written");
    end
    for (int index = 0; index < SETTINGS; index++) begin
      reg_write(ADDR_QP + 12'(4 * index), 32'h0);
      staged[index] = 32'h0;
    end
    for (int index = 0; index < SETTINGS; index++) begin
      expect_reg(ADDR_QP + 12'(4 * index), 32'h0, "zero written");
    end
  endtask

  // STATUS and FRAME_COUNT a few lines into every frame (at full rate, so no drain runs)
  task automatic status_checker(int first, int last);
    logic [31:0] data;
    for (int frame = first; frame < last; frame++) begin
      while (!(frames_started > frame && cur_ptr >= int'(frame_word(frame, 8)) + 1500)) begin
        @(posedge clk_core);
      end
      reg_read(ADDR_STATUS, data);
      if (data !== {28'h0, 1'(frame % 2), 3'b011}) begin
        fail($sformatf("STATUS reads %08h in frame %0d, expected RUN=1, STORE_BUSY=1, DRAINING=0, FRAME_PARITY=%0d",
                       data, frame, frame % 2));
      end
      expect_reg(ADDR_FRAME_COUNT, 32'(frame + 1), "FRAME_COUNT in a frame");
    end
  endtask

  task automatic run_registers();
    check_register_map();
    fork
      status_checker(0, frame_count);
    join_none
    start_segment(0);
    finish_segment(0);
    expect_reg(ADDR_CONTROL, 32'h1, "CONTROL while running");
    if (races_new + races_old != region_count) begin
      fail($sformatf("%0d of %0d QP writes at a frame start were checked", races_new + races_old, region_count));
    end
    $display("QP writes at a frame start: %0d took effect in that frame, %0d in the next", races_new, races_old);
  endtask

  // a write of QP, with the chosen resets asserted at a delay after the request rises, then the
  // first access after the reset
  task automatic reset_during_transfer(bit core, bit port, real delay, logic [31:0] value);
    logic [31:0] old_value;
    logic [31:0] data;
    logic [31:0] unused;
    realtime reset_at;
    bit done;
    bit finished_first;
    old_value = staged[0];
    done = 0;
    reset_at = 0;
    fork
      tagged_transfer(1'b1, ADDR_QP, value, unused, done);
      begin
        wait_tagged_request();
        #(delay);
        reset_at = $realtime;
        pulse_reset(core, port);
      end
    join
    finished_first = done && transfer_done_at <= reset_at;
    if (core && !port && !done) begin
      fail($sformatf("write %0.2f ns before a core reset was never acknowledged", delay));
    end

    reg_read(ADDR_QP, data);
    if (core) begin
      if (finished_first ? data !== 32'h0 : (data !== 32'h0 && data !== value)) begin
        fail($sformatf("QP reads %08h after a core reset %0.2f ns into its write of %08h", data, delay, value));
      end
    end else begin
      if (finished_first ? data !== value : (data !== old_value && data !== value)) begin
        fail($sformatf("QP reads %08h after a register-port reset %0.2f ns into its write of %08h (was %08h)",
                       data, delay, value, old_value));
      end
    end
    staged[0] = data;
    if (core) begin
      expect_reg(ADDR_HEIGHT, SETTING_RESET[2], "HEIGHT after a core reset");
      expect_reg(ADDR_CONTROL, 32'h0, "CONTROL after a core reset");
    end
  endtask

  task automatic wait_writer_idle();
    while (settings_pending > 0) begin
      @(posedge clk_core);
    end
  endtask

  task automatic run_resets();
    logic [31:0] data;
    logic [31:0] unused;
    bit done;
    real span;
    realtime released_at;
    int first;
    int steps;

    // core reset alone in traffic, with a read in flight that must finish after it
    start_segment(0);
    while (cur_ptr < segment_word(0, 0) + 11 * LINE_BEATS + 137) begin
      @(posedge clk_core);
    end
    wait_writer_idle();
    fork
      begin
        tagged_transfer(1'b0, ADDR_ID, '0, data, done);
        if (!done || data !== ID_VALUE) begin
          fail($sformatf("read of ID across a core reset gives %08h", data));
        end
      end
      begin
        wait_tagged_request();
        #(12.3);
        pulse_reset(1'b1, 1'b0);
      end
    join
    end_segment_by_reset();
    check_reset_values("after a core reset in traffic");

    // a request raised while the core is in reset waits for its end
    released_at = $realtime + RESET_NS;
    fork
      pulse_reset(1'b1, 1'b0);
      begin
        #(20.0);
        tagged_transfer(1'b0, ADDR_ID, '0, data, done);
        if (!done || data !== ID_VALUE || transfer_done_at < released_at) begin
          fail($sformatf("read of ID raised during a core reset gives %08h", data));
        end
      end
    join

    // register-port reset alone in traffic, while a write of an unchanged value is in flight
    start_segment(1);
    first = segment_word(1, 6);
    while (!(frames_started > first + 1 && cur_ptr >= int'(frame_word(first + 1, 8)) + 2600)) begin
      @(posedge clk_core);
    end
    while (!settings_done[first + 2]) begin
      @(posedge clk_core);
    end
    fork
      tagged_transfer(1'b1, ADDR_TEXTURE, staged[5], unused, done);
      begin
        wait_tagged_request();
        #(21.7);
        pulse_reset(1'b0, 1'b1);
      end
    join
    expect_reg(ADDR_QP, staged[0], "staged QP after a register-port reset");
    expect_reg(ADDR_TEXTURE, staged[5], "staged TEXTURE after a register-port reset");

    // both resets together, later in the same segment
    while (!(frames_started > first + 2 && cur_ptr >= int'(frame_word(first + 2, 8)) + 2300)) begin
      @(posedge clk_core);
    end
    wait_writer_idle();
    #(0.37);
    pulse_reset(1'b1, 1'b1);
    end_segment_by_reset();
    expect_reg(ADDR_ID, ID_VALUE, "first access after both resets");
    check_reset_values("after both resets");

    // length of an undisturbed transfer
    tagged_transfer(1'b1, ADDR_QP, 32'h11, unused, done);
    span = transfer_done_at - req_raised_at;
    staged[0] = 32'h11;
    $display("a register write takes %0.1f ns from request to acknowledge low", span);

    // every clk_core cycle of a transfer and a little past its end, for each kind of reset
    steps = int'(span) + 25;
    for (int step = 0; step < steps; step++) begin
      reset_during_transfer(1'b0, 1'b1, 0.25 + step, 32'(20 + step % 30));
    end
    for (int step = 0; step < steps; step++) begin
      reset_during_transfer(1'b1, 1'b0, 0.25 + step, 32'(20 + step % 30));
    end
    for (int step = 0; step < steps; step++) begin
      reset_during_transfer(1'b1, 1'b1, 0.25 + step, 32'(20 + step % 30));
    end

    // a fresh start after the last reset is checked whole
    reg_write(ADDR_QP, 32'h0);
    staged[0] = 32'h0;
    start_segment(2);
    finish_segment(2);
  endtask

  // drain: STATUS shows the drain while the first frame leaves without input, and idles after it
  task automatic drain_watcher();
    logic [31:0] data;
    bit draining_seen;
    draining_seen = 0;
    while (exp_ptr < 8 * OUTPUT_BEATS) begin
      if (cur_ptr >= int'(frame_word(0, 9))) begin
        reg_read(ADDR_STATUS, data);
        if (exp_ptr < 7 * OUTPUT_BEATS && data[1] !== 1'b1) begin
          fail($sformatf("STATUS reads %08h while lines are still stored", data));
        end
        draining_seen = draining_seen || data[2];
      end else begin
        @(posedge clk_core);
      end
    end
    if (!draining_seen) begin
      fail("STATUS never showed DRAINING while the first frame drained");
    end
    wait_core(100);
    reg_read(ADDR_STATUS, data);
    if (cur_ptr < int'(frame_word(1, 8)) && data[2:1] !== 2'b00) begin
      fail($sformatf("STATUS reads %08h after the first frame drained", data));
    end
  endtask

  // returns once no cur beat has been accepted for HELD_CYCLES cycles
  task automatic wait_cur_still();
    int last_ptr;
    int idle;
    last_ptr = cur_ptr;
    idle = 0;
    while (idle < HELD_CYCLES) begin
      @(posedge clk_core);
      if (cur_ptr != last_ptr) begin
        last_ptr = cur_ptr;
        idle = 0;
      end else begin
        idle++;
      end
    end
  endtask

  // accept_wait: the output stops nine beats before frame 1 starts, so the block takes frame 1's
  // first beat and then holds cur_tready low. Frame 2's QP, GRID and HEIGHT are written while that
  // beat waits inside the block, and frame 1 must still be filtered with the settings staged before it.
  task automatic run_accept_wait();
    logic [31:0] count;
    logic [31:0] status;
    logic [31:0] expected_status;
    int first;
    int start;

    first = segment_word(0, 6);
    start = int'(frame_word(first + 1, 8));
    out_halt_at = start - STOP_LEAD;
    start_segment(0);
    while (!out_halted) begin
      @(posedge clk_core);
    end

    wait_cur_still();
    if (frames_started < first + 2) begin
      fail($sformatf("frame 1's first beat (cur beat %0d) was not accepted before cur_tready fell after beat %0d, so the run tests nothing",
                     start, cur_ptr));
    end else begin
      $display("accept_wait: cur_tready low after %0d beats of frame 1, out_tready low since cur beat %0d",
               cur_ptr - start, out_halt_at);
    end

    // a frame start that has been accepted is counted and has switched the parity
    reg_read(ADDR_FRAME_COUNT, count);
    reg_read(ADDR_STATUS, status);
    expected_status = {28'h0, 1'((frames_since_reset - 1) % 2), 3'b011};
    if (count !== 32'(frames_since_reset) || status !== expected_status) begin
      fail($sformatf("with frame 1's first beat accepted, FRAME_COUNT reads %0d and STATUS %08h, expected %0d and %08h (FRAME_PARITY=%0d)",
                     count, status, frames_since_reset, expected_status, (frames_since_reset - 1) % 2));
    end

    // Each transfer returns only after reg_ack has fallen, so its core access is done by then.
    // out_tready is raised after the last one, so every write lands while frame 1's first beat
    // is held in the block.
    write_frame_settings(first + 2, 0, -1);
    settings_done[first + 2] = 1;
    out_halt_at = -1;
    out_halted = 0;
    finish_segment(0);
  endtask

  // accept_two: frame 1 is a single beat that frame 2's first beat cuts short. The output stops
  // nine beats before frame 1, and the source holds frame 2's first beat back until frame 2's
  // settings are written, so both first beats wait in the block together. Frame 3's settings are
  // written before out_tready rises, and frames 1, 2 and 3 must each keep their own set.
  task automatic run_accept_two();
    logic [31:0] count;
    logic [31:0] status;
    logic [31:0] expected_status;
    int first;
    int start;
    int cut_start;

    first = segment_word(0, 6);
    start = int'(frame_word(first + 1, 8));
    cut_start = int'(frame_word(first + 2, 8));
    out_halt_at = start - STOP_LEAD;
    start_segment(0);
    while (!out_halted) begin
      @(posedge clk_core);
    end

    // frame 1's first beat, then the source pauses
    wait_cur_still();
    if (frames_started < first + 2) begin
      fail($sformatf("frame 1's first beat (cur beat %0d) was not accepted before cur_tready fell after beat %0d, so the run tests nothing",
                     start, cur_ptr));
    end
    write_frame_settings(first + 2, 0, -1);
    settings_done[first + 2] = 1;

    // frame 2's first beat joins it
    wait_cur_still();
    if (frames_started < first + 3 || cur_ptr != cut_start + 1) begin
      fail($sformatf("with out_tready low, cur stopped after %0d beats (frame 2 starts at beat %0d), so the two first beats are not both waiting in the block",
                     cur_ptr, cut_start));
    end
    $display("accept_two: first beats of frames 1 and 2 accepted in cycles %0d and %0d, out_tready low since cur beat %0d",
             accept_cycle[start], accept_cycle[cut_start], out_halt_at);

    reg_read(ADDR_FRAME_COUNT, count);
    reg_read(ADDR_STATUS, status);
    expected_status = {28'h0, 1'((frames_since_reset - 1) % 2), 3'b011};
    if (count !== 32'(frames_since_reset) || status !== expected_status) begin
      fail($sformatf("with the first beats of frames 1 and 2 accepted, FRAME_COUNT reads %0d and STATUS %08h, expected %0d and %08h (FRAME_PARITY=%0d)",
                     count, status, frames_since_reset, expected_status, (frames_since_reset - 1) % 2));
    end

    write_frame_settings(first + 3, 0, -1);
    settings_done[first + 3] = 1;
    if (cur_ptr != cut_start + 1) begin
      fail($sformatf("cur beat %0d was accepted before out_tready rose", cur_ptr - 1));
    end
    $display("accept_two: frame 3's settings written, out_tready raised in cycle %0d", cycle);
    out_halt_at = -1;
    out_halted = 0;
    finish_segment(0);
  endtask

  // main

  initial begin
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    cur_tvalid = 1'b0;
    cur_tdata = '0;
    cur_tuser = 1'b0;
    cur_tlast = 1'b0;
    prev_tvalid = 1'b0;
    prev_tdata = '0;
    prev_tuser = 1'b0;
    prev_tlast = 1'b0;
    out_tready = 1'b1;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int index = 0; index < SETTINGS; index++) begin
      staged[index] = SETTING_RESET[index];
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test= given");
    end
    if (!$value$plusargs("cases=%s", cases_root)) begin
      cases_root = "tests/cases";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int which = 0; which < 5; which++) begin
      rng_state[which] = rng_state[which] ^ (32'(seed) * 32'h9E37_79B9);
      if (rng_state[which] == 0) begin
        rng_state[which] = 32'h1;
      end
    end
    load_case();
    power_on();

    case (test_name)
      "workload": run_workload();
      "stalls": run_plain();
      "offsets": run_plain();
      "registers": run_registers();
      "resets": run_resets();
      "protocol": run_plain();
      "first_frame": run_plain();
      "drain": begin
        fork
          drain_watcher();
        join_none
        run_plain();
      end
      "accept_wait": run_accept_wait();
      "accept_two": run_accept_two();
      default: fail({"unknown test ", test_name});
    endcase

    if (!failed) begin
      $display("%s: %0d output beats checked in %0d cycles", test_name, exp_ptr, cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
