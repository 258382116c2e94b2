// Seven line buffers, their slot schedule and the eight-line window of the filter passes.
// Words move in two-cycle slots that start on even cycles: every memory is read in the even
// cycle and written in the odd one. The oldest buffer is read at every slot for the output,
// and the incoming line takes its place. On event lines all seven buffers are read, the window
// feeds the classifier, the vertical filter and then the horizontal filter. A word's window is
// complete at the next issued slot, and the final words of every buffer that was read are
// written back exactly WRITE_LATENCY cycles after that slot. Each slot is decided one cycle
// ahead from registered state only.
module line_store #(
  parameter int OUTPUT_DEPTH = 4
) (
  input  logic                      clk,
  input  logic                      rst,
  input  dbf_pkg::frame_settings_t  settings [2],

  // words of the current stream
  input  logic                      in_valid,
  input  dbf_pkg::input_word_t      in_word,
  output logic                      in_pop,

  // words to the output queue
  output logic                      out_push,
  output dbf_pkg::output_word_t     out_word,
  input  logic [2:0]                out_count,

  // previous-frame line requests, one per output line that blends
  output logic                      prev_request,
  output logic                      prev_request_starts_frame,

  // lines in flight by frame parity
  input  logic                      line_delivered,
  input  logic                      line_delivered_parity,
  output logic [1:0]                parity_free,
  output logic                      store_busy,
  output logic                      draining,

  // vertical filter
  output logic                      vertical_valid,
  output logic [79:0]               vertical_rows [4][3],
  output logic [3:0]                vertical_segment,
  output dbf_pkg::vertical_plan_t   vertical_plan,
  output dbf_pkg::frame_settings_t  vertical_settings,
  input  logic                      vertical_out_valid,
  input  logic [79:0]               vertical_out_values [4],
  input  logic [7:0]                vertical_out_changed [4],

  // classifier
  output logic                      classifier_valid,
  output logic [7:0]                classifier_word,
  output logic [39:0]               classifier_luma [8][3],
  output logic [7:0]                classifier_row_in_strip,
  output logic [3:0]                classifier_segment,
  output logic                      classifier_stats_write,
  output logic                      classifier_texture_read,
  output logic                      classifier_frame_end,
  output logic                      classifier_first_strip,
  output logic [11:0]               classifier_right_limit,
  output dbf_pkg::frame_settings_t  classifier_settings,
  input  logic                      classifier_flags_valid,
  input  logic [7:0]                classifier_flags [4],
  input  logic                      classifier_texture_valid,
  input  logic [3:0]                classifier_texture_ok,

  // horizontal filter
  output logic                      horizontal_valid,
  output logic [7:0]                horizontal_word,
  output logic [79:0]               horizontal_rows [8],
  output logic                      horizontal_enable,
  output logic [3:0]                horizontal_texture_ok,
  output logic                      horizontal_first_strip,
  output logic [11:0]               horizontal_right_limit,
  output dbf_pkg::frame_settings_t  horizontal_settings,
  input  logic                      horizontal_out_valid,
  input  logic [79:0]               horizontal_out_rows [6]
);

  import dbf_pkg::*;

  localparam int LINES = STORE_LINES;
  localparam int HORIZONTAL_DONE = VERTICAL_LATENCY + HORIZONTAL_LATENCY;

  // Slot, read data, window, both filters, then the write command register
  localparam int WRITE_LATENCY = 2 + HORIZONTAL_DONE + 1;

  typedef enum logic [1:0] {
    PASS_NORMAL,
    PASS_DRAIN,
    PASS_REPEAT
  } pass_kind_t;

  // One issued slot and the processing of its word
  typedef struct packed {
    logic [7:0]  word;
    logic [2:0]  base;
    logic        event_line;
    logic        repeat_pass;
    logic        output_valid;
    logic        output_parity;
    logic        output_frame_start;
    logic [7:0]  row_in_strip;
    logic [3:0]  segment;
    logic        horizontal;
    logic        texture_read;
    logic        stats_write;
    logic        frame_end;
    logic        first_strip;
    logic [11:0] right_limit;
    logic        parity;
    vertical_plan_t plan;
  } item_t;

  function automatic logic [2:0] buffer_of(input logic [2:0] base, input int row);
    logic [3:0] sum;
    sum = {1'b0, base} + 4'(row);
    if (sum >= 4'(LINES)) begin
      sum = sum - 4'(LINES);
    end
    return sum[2:0];
  endfunction

  // Rotation of seven words by 0..6 places, in three steps of 1, 2 and 4
  function automatic logic [6:0][87:0] rotate_down(input logic [6:0][87:0] words,
                                                   input logic [2:0] amount);
    logic [6:0][87:0] result;
    result = words;
    for (int step = 0; step < 3; step++) begin
      logic [6:0][87:0] next;
      for (int r = 0; r < 7; r++) begin
        next[r] = amount[step] ? result[(r + (1 << step)) % 7] : result[r];
      end
      result = next;
    end
    return result;
  endfunction

  function automatic logic [6:0][87:0] rotate_up(input logic [6:0][87:0] words,
                                                 input logic [2:0] amount);
    logic [6:0][87:0] result;
    result = words;
    for (int step = 0; step < 3; step++) begin
      logic [6:0][87:0] next;
      for (int r = 0; r < 7; r++) begin
        next[(r + (1 << step)) % 7] = amount[step] ? result[r] : result[(r + (1 << step)) % 7];
      end
      result = next;
    end
    return result;
  endfunction

  // One-hot row of each memory word, from rotate_up of the row numbers
  function automatic logic [6:0][6:0] rotate_up_select(input logic [2:0] amount);
    logic [6:0][87:0] marks;
    logic [6:0][87:0] moved;
    logic [6:0][6:0]  select;
    for (int r = 0; r < 7; r++) begin
      marks[r] = 88'(1) << r;
    end
    moved = rotate_up(marks, amount);
    for (int j = 0; j < 7; j++) begin
      select[j] = moved[j][6:0];
    end
    return select;
  endfunction

  // Slot phase
  logic phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // Line metadata of the window rows, row 7 is the line of the current pass
  logic       row_valid [8];
  logic [3:0] row_tag [8];
  logic       row_parity [8];
  logic       row_frame_start [8];
  line_info_t line_context;

  // Pass state. A drain pass has no input line and only moves the oldest line out. A line that
  // a cur TUSER cuts short after it began as a plain line gets its vertical pass in a repeat
  // pass right after it, which reads the same buffers again with the line itself as row 7.
  // Its oldest row has already left by then, so row 0 counts as out of strip.
  logic       pass_active;
  pass_kind_t pass_kind;
  logic       pass_event;
  logic [7:0] issue_word;
  logic [2:0] base;
  logic       repeat_pending;
  logic       strip_ended;

  // Memory ports
  logic         memory_ce [LINES];
  logic         memory_we [LINES];
  logic [7:0]   memory_address [LINES];
  logic [127:0] memory_wdata [LINES];
  logic [127:0] memory_rdata [LINES];

  generate
    for (genvar j = 0; j < LINES; j++) begin : g_line
      sram_256x128 u_line (
        .clk  (clk),
        .ce   (memory_ce[j]),
        .we   (memory_we[j]),
        .addr (memory_address[j]),
        .wdata(memory_wdata[j]),
        .rdata(memory_rdata[j])
      );
    end
  endgenerate

  // Slot decision, in the odd cycle before the slot
  logic       read_pending;
  logic       credit_ok;
  logic       undelivered;
  logic       start_repeat;
  logic       start_normal;
  logic       start_drain;
  logic       continue_pass;
  logic       issue_next;
  logic       start_pass;
  logic [7:0] slot_word;
  logic [2:0] slot_base;
  logic       slot_event;
  logic [2:0] new_phase;
  logic       new_event;
  logic [2:0] next_base;

  // A word read in the last slot reaches the output queue after this decision, so it counts too
  assign credit_ok = ({1'b0, out_count} + 4'(read_pending)) < 4'(OUTPUT_DEPTH);
  assign undelivered = row_valid[1] || row_valid[2] || row_valid[3] || row_valid[4]
                    || row_valid[5] || row_valid[6] || row_valid[7];

  always_comb begin
    start_repeat = !pass_active && repeat_pending;
    start_normal = !pass_active && !repeat_pending && in_valid && credit_ok;
    start_drain = !pass_active && !repeat_pending && !in_valid && strip_ended && undelivered
               && credit_ok;
    continue_pass = 1'b0;
    if (pass_active) begin
      case (pass_kind)
        PASS_NORMAL: continue_pass = in_valid && credit_ok;
        PASS_DRAIN: continue_pass = credit_ok;
        default: continue_pass = 1'b1;
      endcase
    end
    issue_next = phase && (start_repeat || start_normal || start_drain || continue_pass);
    start_pass = phase && (start_repeat || start_normal || start_drain);
  end

  always_comb begin
    new_phase = in_word.line.number[2:0] - settings[in_word.line.parity].row_offset;
    new_event = (new_phase[1:0] == 2'd3) || in_word.line.strip_end || in_word.cut;
    next_base = buffer_of(base, 1);
    if (start_pass) begin
      slot_word = 8'd0;
      if (start_repeat) begin
        slot_base = base;
        slot_event = 1'b1;
      end else begin
        slot_base = next_base;
        slot_event = start_normal && new_event;
      end
    end else begin
      slot_word = issue_word;
      slot_base = base;
      slot_event = pass_event;
    end
  end

  assign in_pop = issue_next && (start_normal || (pass_active && (pass_kind == PASS_NORMAL)));

  // Pass and metadata update
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_active <= 1'b0;
      pass_kind <= PASS_NORMAL;
      pass_event <= 1'b0;
      issue_word <= '0;
      base <= '0;
      repeat_pending <= 1'b0;
      strip_ended <= 1'b0;
      for (int r = 0; r < 8; r++) begin
        row_valid[r] <= 1'b0;
        row_tag[r] <= '0;
        row_parity[r] <= 1'b0;
        row_frame_start[r] <= 1'b0;
      end
      line_context <= '0;
    end else if (issue_next) begin
      pass_event <= slot_event;
      base <= slot_base;
      if (start_pass) begin
        pass_active <= 1'b1;
        issue_word <= 8'd1;
        if (start_repeat) begin
          pass_kind <= PASS_REPEAT;
          repeat_pending <= 1'b0;
          row_valid[0] <= 1'b0;
        end else begin
          pass_kind <= start_normal ? PASS_NORMAL : PASS_DRAIN;
          for (int r = 0; r < 7; r++) begin
            row_valid[r] <= row_valid[r + 1];
            row_tag[r] <= row_tag[r + 1];
            row_parity[r] <= row_parity[r + 1];
            row_frame_start[r] <= row_frame_start[r + 1];
          end
          row_valid[7] <= start_normal;
          row_tag[7] <= in_word.line.strip_tag;
          row_parity[7] <= in_word.line.parity;
          row_frame_start[7] <= in_word.line.frame_start;
          line_context <= start_normal ? in_word.line : '0;
          if (start_normal && in_word.cut) begin
            line_context.strip_end <= 1'b1;
            line_context.frame_end <= 1'b1;
          end
        end
      end else begin
        issue_word <= issue_word + 8'd1;
        if (issue_word == 8'd255) begin
          pass_active <= 1'b0;
        end
        if ((pass_kind == PASS_NORMAL) && in_word.cut) begin
          line_context.strip_end <= 1'b1;
          line_context.frame_end <= 1'b1;
          if (!pass_event) begin
            repeat_pending <= 1'b1;
          end
        end
        if ((issue_word == 8'd255) && (pass_kind == PASS_NORMAL)) begin
          strip_ended <= line_context.strip_end || in_word.cut;
        end
      end
    end
  end

  assign draining = pass_active && (pass_kind == PASS_DRAIN);

  // Previous-frame line request for the line that this pass sends out
  always_ff @(posedge clk) begin
    if (rst) begin
      prev_request <= 1'b0;
      prev_request_starts_frame <= 1'b0;
    end else begin
      prev_request <= start_pass && !start_repeat && row_valid[1]
                   && !settings[row_parity[1]].prev_absent;
      prev_request_starts_frame <= row_frame_start[1];
    end
  end

  // Lines in flight by parity
  logic [3:0] lines_in_flight [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      lines_in_flight[0] <= '0;
      lines_in_flight[1] <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        lines_in_flight[p] <= lines_in_flight[p]
                            + 4'(issue_next && start_normal && (in_word.line.parity == 1'(p)))
                            - 4'(line_delivered && (line_delivered_parity == 1'(p)));
      end
    end
  end

  assign parity_free[0] = (lines_in_flight[0] == '0);
  assign parity_free[1] = (lines_in_flight[1] == '0);
  assign store_busy = !parity_free[0] || !parity_free[1];

  // Slot registers
  logic        slot_valid;
  logic [7:0]  slot_word_q;
  logic [2:0]  slot_base_q;
  logic        slot_event_q;
  logic [79:0] slot_input;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= issue_next;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_next) begin
      slot_word_q <= slot_word;
      slot_base_q <= slot_base;
      slot_event_q <= slot_event;
    end
    if (in_pop) begin
      slot_input <= in_word.pixels;
    end
  end

  // Item of the slot, from the pass state of the slot's even cycle
  item_t      slot_item;
  logic [2:0] line_phase;
  logic [7:0] row_in_strip;
  logic [3:0] segment;

  always_comb begin
    line_phase = line_context.number[2:0] - settings[line_context.parity].row_offset;
    for (int r = 0; r < 8; r++) begin
      row_in_strip[r] = row_valid[r] && row_valid[7] && (row_tag[r] == row_tag[7]);
    end
    segment[3] = row_in_strip[7];
    segment[2] = row_in_strip[6] && (line_phase[1:0] >= 2'd1);
    segment[1] = row_in_strip[5] && (line_phase[1:0] >= 2'd2);
    segment[0] = row_in_strip[4] && (line_phase[1:0] == 2'd3);

    slot_item.word = slot_word_q;
    slot_item.base = slot_base_q;
    slot_item.event_line = slot_event_q;
    slot_item.repeat_pass = (pass_kind == PASS_REPEAT);
    slot_item.output_valid = row_valid[0] && (slot_word_q != 8'd0) && (slot_word_q != 8'd255);
    slot_item.output_parity = row_parity[0];
    slot_item.output_frame_start = row_frame_start[0];
    slot_item.row_in_strip = row_in_strip;
    slot_item.segment = slot_event_q ? segment : 4'b0;
    slot_item.horizontal = slot_event_q && (line_phase == 3'd3) && (&row_in_strip);
    slot_item.texture_read = slot_event_q && (line_phase == 3'd3);
    slot_item.stats_write = slot_event_q && (line_phase == 3'd7);
    slot_item.frame_end = line_context.frame_end;
    slot_item.first_strip = line_context.first_strip;
    slot_item.right_limit = line_context.right_limit;
    slot_item.parity = line_context.parity;
    slot_item.plan = plan_vertical_edges(slot_word_q, settings[line_context.parity].col_offset,
                                         line_context.first_strip, line_context.right_limit);
  end

  // Memory commands: reads loaded in odd cycles, writes in even cycles
  logic        write_now;
  logic [7:0]  write_word;
  logic [2:0]  write_base;
  logic        write_event;
  logic [79:0] write_pixels [LINES];
  logic [7:0]  write_flags [LINES];
  logic [6:0][87:0] write_rows;
  logic [6:0][6:0]  write_select;
  logic [6:0][87:0] write_rotated;

  always_comb begin
    for (int r = 0; r < LINES; r++) begin
      write_rows[r] = {write_flags[r], write_pixels[r]};
    end
    for (int j = 0; j < LINES; j++) begin
      write_rotated[j] = '0;
      for (int r = 0; r < LINES; r++) begin
        write_rotated[j] |= write_rows[r] & {88{write_select[j][r]}};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int j = 0; j < LINES; j++) begin
        memory_ce[j] <= 1'b0;
        memory_we[j] <= 1'b0;
      end
    end else begin
      for (int j = 0; j < LINES; j++) begin
        if (phase) begin
          memory_ce[j] <= issue_next && (slot_event || (3'(j) == slot_base));
          memory_we[j] <= 1'b0;
        end else begin
          memory_ce[j] <= write_now && (write_event || (3'(j) == write_base));
          memory_we[j] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < LINES; j++) begin
      if (phase) begin
        if (issue_next) begin
          memory_address[j] <= slot_word;
        end
      end else if (write_now) begin
        memory_address[j] <= write_word;
        memory_wdata[j] <= {40'b0, write_rotated[j]};
      end
    end
  end

  // Read data, registered in the cycle after the read and put in line order on the way
  logic [6:0][87:0] read_raw;
  logic [6:0][87:0] read_rotated;
  item_t            slot_item_q;

  always_comb begin
    for (int j = 0; j < LINES; j++) begin
      read_raw[j] = memory_rdata[j][87:0];
    end
    read_rotated = rotate_down(read_raw, slot_item_q.base);
  end

  logic        read_valid;
  logic [87:0] read_data [LINES];
  item_t       read_item;
  logic [79:0] read_input;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_pending <= slot_valid;
      read_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_valid) begin
      slot_item_q <= slot_item;
    end
    if (read_pending) begin
      for (int r = 0; r < LINES; r++) begin
        read_data[r] <= read_rotated[r];
      end
      read_item <= slot_item_q;
      read_input <= slot_input;
    end
  end

  // Newest window column, rows in line order
  logic [87:0] new_rows [8];

  always_comb begin
    for (int r = 0; r < LINES; r++) begin
      new_rows[r] = read_data[r];
    end
    new_rows[7] = read_item.repeat_pass ? new_rows[0] : {8'b0, read_input};
  end

  // Output word
  always_comb begin
    out_push = read_valid && read_item.output_valid;
    out_word.pixels = new_rows[0][79:0];
    out_word.flags = new_rows[0][87:80];
    out_word.parity = read_item.output_parity;
    out_word.frame_start = read_item.output_frame_start && (read_item.word == 8'd1);
    out_word.line_end = (read_item.word == 8'd254);
  end

  // Window of three words, the centre word is the item before the newest
  logic [87:0] window_left [8];
  logic [87:0] window_centre [8];
  item_t       centre_item;
  logic        centre_valid;
  logic        window_process;

  always_ff @(posedge clk) begin
    if (rst) begin
      centre_valid <= 1'b0;
    end else if (read_valid) begin
      centre_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      for (int r = 0; r < 8; r++) begin
        window_left[r] <= window_centre[r];
        window_centre[r] <= new_rows[r];
      end
      centre_item <= read_item;
    end
  end

  assign window_process = read_valid && centre_valid;

  // Vertical filter and classifier inputs
  frame_settings_t centre_settings;

  assign centre_settings = settings[centre_item.parity];

  always_comb begin
    vertical_valid = window_process && centre_item.event_line;
    for (int r = 0; r < 4; r++) begin
      vertical_rows[r][0] = window_left[r + 4][79:0];
      vertical_rows[r][1] = window_centre[r + 4][79:0];
      vertical_rows[r][2] = new_rows[r + 4][79:0];
    end
    vertical_segment = centre_item.segment;
    vertical_plan = centre_item.plan;
    vertical_settings = centre_settings;

    classifier_valid = window_process && centre_item.event_line;
    classifier_word = centre_item.word;
    for (int r = 0; r < 8; r++) begin
      classifier_luma[r][0] = window_left[r][39:0];
      classifier_luma[r][1] = window_centre[r][39:0];
      classifier_luma[r][2] = new_rows[r][39:0];
    end
    classifier_row_in_strip = centre_item.row_in_strip;
    classifier_segment = centre_item.segment;
    classifier_stats_write = centre_item.stats_write;
    classifier_texture_read = centre_item.texture_read;
    classifier_frame_end = centre_item.frame_end;
    classifier_first_strip = centre_item.first_strip;
    classifier_right_limit = centre_item.right_limit;
    classifier_settings = centre_settings;
  end

  // Processing valid bits
  logic [HORIZONTAL_DONE:1] process_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      process_stage <= '0;
    end else begin
      process_stage <= {process_stage[HORIZONTAL_DONE-1:1], window_process};
    end
  end

  // Rows waiting for the vertical filter
  typedef struct packed {
    logic [7:0][79:0] rows;
    logic [5:0][7:0]  stored_flags;
    logic [7:0]       word;
    logic [2:0]       base;
    logic             event_line;
    logic             horizontal;
    logic [3:0]       segment;
    logic             first_strip;
    logic [11:0]      right_limit;
    logic             parity;
  } vertical_wait_t;

  localparam int VERTICAL_SLOTS = VERTICAL_LATENCY / 2;

  vertical_wait_t vertical_wait [VERTICAL_SLOTS];
  logic [1:0]     vertical_wait_write;
  logic [1:0]     vertical_wait_read;
  vertical_wait_t vertical_entry;
  vertical_wait_t vertical_done;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      vertical_entry.rows[r] = window_centre[r][79:0];
    end
    for (int r = 0; r < 6; r++) begin
      vertical_entry.stored_flags[r] = window_centre[r + 1][87:80];
    end
    vertical_entry.word = centre_item.word;
    vertical_entry.base = centre_item.base;
    vertical_entry.event_line = centre_item.event_line;
    vertical_entry.horizontal = centre_item.horizontal;
    vertical_entry.segment = centre_item.segment;
    vertical_entry.first_strip = centre_item.first_strip;
    vertical_entry.right_limit = centre_item.right_limit;
    vertical_entry.parity = centre_item.parity;
  end

  always_ff @(posedge clk) begin
    if (window_process) begin
      vertical_wait[vertical_wait_write] <= vertical_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      vertical_wait_write <= '0;
      vertical_wait_read <= '0;
    end else begin
      if (window_process) begin
        vertical_wait_write <= (vertical_wait_write == 2'(VERTICAL_SLOTS - 1)) ? 2'd0
                             : vertical_wait_write + 2'd1;
      end
      if (process_stage[VERTICAL_LATENCY]) begin
        vertical_wait_read <= (vertical_wait_read == 2'(VERTICAL_SLOTS - 1)) ? 2'd0
                            : vertical_wait_read + 2'd1;
      end
    end
  end

  assign vertical_done = vertical_wait[vertical_wait_read];

  // Classifier results, held until the vertical pass of the same word is done
  logic [7:0] held_flags [4];
  logic [3:0] held_texture_ok;

  always_ff @(posedge clk) begin
    if (classifier_flags_valid) begin
      held_flags <= classifier_flags;
      held_texture_ok <= classifier_texture_ok;
    end
  end

  // Rows 4 to 7 after the vertical pass
  logic [79:0] vertical_rows_done [4];

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      vertical_rows_done[r] = vertical_done.rows[r + 4];
      if (vertical_done.event_line) begin
        for (int i = 0; i < 8; i++) begin
          if (vertical_out_changed[r][i]) begin
            vertical_rows_done[r][10*i +: 10] = vertical_out_values[r][10*i +: 10];
          end
        end
      end
    end
  end

  // Horizontal filter inputs, after the vertical pass
  always_comb begin
    horizontal_valid = process_stage[VERTICAL_LATENCY] && vertical_done.event_line;
    horizontal_word = vertical_done.word;
    for (int r = 0; r < 4; r++) begin
      horizontal_rows[r] = vertical_done.rows[r];
      horizontal_rows[r + 4] = vertical_rows_done[r];
    end
    horizontal_enable = vertical_done.horizontal;
    horizontal_texture_ok = held_texture_ok;
    horizontal_first_strip = vertical_done.first_strip;
    horizontal_right_limit = vertical_done.right_limit;
    horizontal_settings = settings[vertical_done.parity];
  end

  // Row 7 and flags waiting for the horizontal filter
  typedef struct packed {
    logic [79:0]     line_pixels;
    logic [6:0][7:0] flags;
    logic [7:0]      word;
    logic [2:0]      base;
    logic            event_line;
  } horizontal_wait_t;

  localparam int HORIZONTAL_SLOTS = 3;

  horizontal_wait_t horizontal_wait [HORIZONTAL_SLOTS];
  logic [1:0]       horizontal_wait_write;
  logic [1:0]       horizontal_wait_read;
  horizontal_wait_t horizontal_entry;
  horizontal_wait_t horizontal_done;

  always_comb begin
    horizontal_entry.line_pixels = vertical_rows_done[3];
    for (int r = 0; r < 6; r++) begin
      horizontal_entry.flags[r] = vertical_done.stored_flags[r];
    end
    horizontal_entry.flags[6] = held_flags[3];
    horizontal_entry.word = vertical_done.word;
    horizontal_entry.base = vertical_done.base;
    horizontal_entry.event_line = vertical_done.event_line;
    for (int k = 0; k < 3; k++) begin
      if (vertical_done.segment[k]) begin
        horizontal_entry.flags[k + 3] = held_flags[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (process_stage[VERTICAL_LATENCY]) begin
      horizontal_wait[horizontal_wait_write] <= horizontal_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      horizontal_wait_write <= '0;
      horizontal_wait_read <= '0;
    end else begin
      if (process_stage[VERTICAL_LATENCY]) begin
        horizontal_wait_write <= (horizontal_wait_write == 2'(HORIZONTAL_SLOTS - 1)) ? 2'd0
                               : horizontal_wait_write + 2'd1;
      end
      if (process_stage[HORIZONTAL_DONE]) begin
        horizontal_wait_read <= (horizontal_wait_read == 2'(HORIZONTAL_SLOTS - 1)) ? 2'd0
                              : horizontal_wait_read + 2'd1;
      end
    end
  end

  assign horizontal_done = horizontal_wait[horizontal_wait_read];

  // Write selects, loaded one cycle ahead. The read pointer moves only at a write, so the head
  // of the FIFO is already the entry to be written. The flops are kept apart because each memory
  // has the same seven decoded bits in another order, and merged flops would fan out to all seven.
  (* keep *)
  always_ff @(posedge clk) begin
    if (process_stage[HORIZONTAL_DONE - 1]) begin
      write_select <= rotate_up_select(horizontal_done.base);
    end
  end

  // Final words, written in the next cycle. Row 7 goes to the oldest buffer.
  always_comb begin
    write_now = process_stage[HORIZONTAL_DONE];
    write_word = horizontal_done.word;
    write_base = horizontal_done.base;
    write_event = horizontal_done.event_line;
    write_pixels[0] = horizontal_done.line_pixels;
    write_flags[0] = horizontal_done.flags[6];
    for (int r = 1; r < LINES; r++) begin
      write_pixels[r] = horizontal_out_rows[r - 1];
      write_flags[r] = horizontal_done.flags[r - 1];
    end
  end

  // Schedule checks, from the memory pins alone
  // The start value below is for simulation only: this register drives nothing but the
  // checks, which must stay quiet until the first reset has cleared their bookkeeping.
  logic       check_armed = 1'b0;
  logic       check_read_cycle;
  logic       check_last_valid [LINES];
  logic [7:0] check_last_address [LINES];
  logic       check_expect_valid [WRITE_LATENCY][LINES];
  logic [CLASSIFIER_LATENCY:1] check_classifier;
  logic [7:0] check_expect_address [WRITE_LATENCY][LINES];

  always_comb begin
    check_read_cycle = 1'b0;
    for (int j = 0; j < LINES; j++) begin
      if (memory_ce[j] && !memory_we[j]) begin
        check_read_cycle = 1'b1;
      end
    end
  end

  // A read completes the window of the slot before it, whose writes are due WRITE_LATENCY later
  always_ff @(posedge clk) begin
    if (rst) begin
      check_armed <= 1'b1;
      check_classifier <= '0;
      for (int j = 0; j < LINES; j++) begin
        check_last_valid[j] <= 1'b0;
        for (int k = 0; k < WRITE_LATENCY; k++) begin
          check_expect_valid[k][j] <= 1'b0;
        end
      end
    end else begin
      check_classifier <= {check_classifier[CLASSIFIER_LATENCY-1:1], classifier_valid};
      for (int j = 0; j < LINES; j++) begin
        check_expect_valid[0][j] <= check_read_cycle && check_last_valid[j];
        check_expect_address[0][j] <= check_last_address[j];
        for (int k = 1; k < WRITE_LATENCY; k++) begin
          check_expect_valid[k][j] <= check_expect_valid[k - 1][j];
          check_expect_address[k][j] <= check_expect_address[k - 1][j];
        end
        if (check_read_cycle) begin
          check_last_valid[j] <= memory_ce[j];
          check_last_address[j] <= memory_address[j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (check_armed && !rst) begin
      for (int j = 0; j < LINES; j++) begin
        // one access per memory and cycle: reads in even cycles, writes in odd cycles
        assert (!(memory_ce[j] && memory_we[j] && !phase))
          else $error("line_store: write to memory %0d in an even cycle", j);
        assert (!(memory_ce[j] && !memory_we[j] && phase))
          else $error("line_store: read of memory %0d in an odd cycle", j);
        // every read gets exactly one write of its word, WRITE_LATENCY cycles after the next read
        assert ((memory_ce[j] && memory_we[j]) == check_expect_valid[WRITE_LATENCY - 1][j])
          else $error("line_store: memory %0d write does not match its read", j);
        if (memory_ce[j] && memory_we[j]) begin
          assert (memory_address[j] == check_expect_address[WRITE_LATENCY - 1][j])
            else $error("line_store: memory %0d written at word %0d, read at word %0d",
                        j, memory_address[j], check_expect_address[WRITE_LATENCY - 1][j]);
        end
      end
      assert (!(in_pop && !in_valid))
        else $error("line_store: input word taken while none is ready");
      assert (!(start_normal && issue_next && !in_word.first))
        else $error("line_store: pass started on a word that does not begin a line");
      assert (!(process_stage[VERTICAL_LATENCY] && vertical_done.event_line && !vertical_out_valid))
        else $error("line_store: vertical filter result missing");
      assert ((classifier_flags_valid == check_classifier[CLASSIFIER_LATENCY])
              && (classifier_texture_valid == check_classifier[CLASSIFIER_LATENCY]))
        else $error("line_store: classifier results out of step");
      assert (!(process_stage[HORIZONTAL_DONE] && !horizontal_out_valid
                && horizontal_done.event_line))
        else $error("line_store: horizontal filter result missing");
      assert (!(write_now && (write_select != rotate_up_select(write_base))))
        else $error("line_store: write selects %h do not match base %0d", write_select,
                    write_base);
    end
  end

endmodule
