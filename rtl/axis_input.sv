// Stream input with skid buffer, line counting and protocol error handling.
// The current copy (CURRENT = 1) tracks frames and strips, completes short or cut lines with
// zero beats and packs beat pairs into line-store words. A frame's first beat is accepted into
// the skid buffer at once and starts the frame only when it reaches the head and the line store
// has room, so the register bank keeps the settings taken at acceptance for each skid slot. The previous-frame copy parses one
// line of LINE_BEATS beats for each request from the output side, so that its alignment and
// error rules act only on beats that an output line actually takes.
module axis_input #(
  parameter int LINE_BEATS = 512,
  parameter bit CURRENT = 1'b1
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      run,

  // stream port
  input  logic [39:0]               s_tdata,
  input  logic                      s_tuser,
  input  logic                      s_tlast,
  input  logic                      s_tvalid,
  output logic                      s_tready,

  // frame control, current copy
  output logic                      frame_accepted,
  output logic                      accept_slot,
  output logic                      start_slot,
  input  logic [12:0]               start_height,
  input  logic [14:0]               start_width,
  input  logic [1:0]                parity_free,
  output logic                      shadow_load,
  output logic                      shadow_parity,

  // words to the line store, current copy
  output logic                      word_valid,
  output dbf_pkg::input_word_t      word,
  input  logic                      word_pop,

  // line requests and clean beats, previous-frame copy
  input  logic                      request_valid,
  input  logic                      request_starts_frame,
  output logic                      beat_valid,
  output logic [19:0]               beat_luma,
  output logic                      beat_present,
  input  logic                      beat_ready,

  output logic [3:0]                error_set
);

  import dbf_pkg::*;

  localparam int BEAT_BITS = $clog2(LINE_BEATS);
  localparam logic [BEAT_BITS-1:0] LAST_BEAT = BEAT_BITS'(LINE_BEATS - 1);

  // Skid buffer
  logic [39:0] skid_data [2];
  logic        skid_user [2];
  logic        skid_last [2];
  logic        skid_write_pointer;
  logic        skid_read_pointer;
  logic [1:0]  skid_count;
  logic        skid_push;
  logic        skid_pop;
  logic [1:0]  skid_count_next;

  logic        head_valid;
  logic [39:0] head_data;
  logic        head_user;
  logic        head_last;

  assign skid_push = s_tvalid && s_tready;
  assign skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid_data[skid_write_pointer] <= s_tdata;
      skid_user[skid_write_pointer] <= s_tuser;
      skid_last[skid_write_pointer] <= s_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_write_pointer <= 1'b0;
      skid_read_pointer <= 1'b0;
      skid_count <= '0;
      s_tready <= 1'b0;
    end else begin
      if (skid_push) begin
        skid_write_pointer <= !skid_write_pointer;
      end
      if (skid_pop) begin
        skid_read_pointer <= !skid_read_pointer;
      end
      skid_count <= skid_count_next;
      s_tready <= run && (skid_count_next < 2'd2);
    end
  end

  assign head_valid = (skid_count != 2'd0);
  assign head_data = skid_data[skid_read_pointer];
  assign head_user = skid_user[skid_read_pointer];
  assign head_last = skid_last[skid_read_pointer];

  generate
    if (CURRENT) begin : g_current

      localparam int WORD_DEPTH = 4;

      // Word queue. The line description is not queued: the line store reads it with a line's
      // first word, and the next description is written only after the rest of that line has
      // passed through the queue.
      typedef struct packed {
        logic [79:0] pixels;
        logic        first;
        logic        cut;
      } queue_word_t;

      queue_word_t queue [WORD_DEPTH];
      logic [1:0]  queue_write_pointer;
      logic [1:0]  queue_read_pointer;
      logic [2:0]  queue_count;
      logic        queue_push;
      logic        queue_space;
      queue_word_t queue_entry;

      // Line and frame state
      logic                 frame_active;
      logic                 discarding;
      logic                 filling;
      logic                 fill_cut;
      logic [BEAT_BITS-1:0] beat;
      logic [12:0]          line_number;
      logic                 first_strip;
      logic [3:0]           strip_tag;
      logic [15:0]          remaining_width;
      logic [12:0]          height;
      logic                 parity;
      logic                 next_parity;
      line_info_t           line_info;
      logic [39:0]          half_pixels;
      logic                 half_cut;

      // Beat decision
      logic        produce;
      logic [39:0] produce_data;
      logic        produce_cut;
      logic        pop;
      logic        start_frame;
      logic        discarding_next;
      logic        filling_next;
      logic        fill_cut_next;
      logic [3:0]  error_now;

      assign queue_space = (queue_count < 3'(WORD_DEPTH));

      always_comb begin
        produce = 1'b0;
        produce_data = head_data;
        produce_cut = 1'b0;
        pop = 1'b0;
        start_frame = 1'b0;
        discarding_next = discarding;
        filling_next = filling;
        fill_cut_next = fill_cut;
        error_now = '0;

        if (filling) begin
          produce = queue_space;
          produce_data = '0;
          produce_cut = fill_cut;
        end else if (head_valid) begin
          if (discarding) begin
            if (head_user) begin
              discarding_next = 1'b0;
            end else begin
              pop = 1'b1;
              if (head_last) begin
                discarding_next = 1'b0;
              end
            end
          end else if (!frame_active) begin
            if (!head_user) begin
              pop = 1'b1;
              error_now[0] = 1'b1;
            end else if (run && parity_free[next_parity] && queue_space) begin
              start_frame = 1'b1;
              pop = 1'b1;
              produce = 1'b1;
              if (head_last) begin
                error_now[2] = 1'b1;
                filling_next = 1'b1;
                fill_cut_next = 1'b0;
              end
            end
          end else if (head_user) begin
            error_now[1] = 1'b1;
            filling_next = 1'b1;
            fill_cut_next = 1'b1;
          end else if (queue_space) begin
            pop = 1'b1;
            produce = 1'b1;
            if (beat == LAST_BEAT) begin
              if (!head_last) begin
                error_now[3] = 1'b1;
                discarding_next = 1'b1;
              end
            end else if (head_last) begin
              error_now[2] = 1'b1;
              filling_next = 1'b1;
              fill_cut_next = 1'b0;
            end
          end
        end

        if (produce && (beat == LAST_BEAT)) begin
          filling_next = 1'b0;
        end
      end

      assign skid_pop = pop;

      // Line description at beat 0
      logic [12:0] new_number;
      logic        new_first_strip;
      logic [15:0] new_remaining;
      logic [12:0] new_height;
      logic [3:0]  new_tag;
      logic        new_parity;
      logic        last_strip;
      logic [15:0] right_sum;
      line_info_t  new_info;

      always_comb begin
        if (start_frame) begin
          new_number = '0;
          new_first_strip = 1'b1;
          new_remaining = {1'b0, start_width};
          new_height = start_height;
          new_tag = strip_tag + 4'd1;
          new_parity = next_parity;
        end else begin
          new_number = line_number;
          new_first_strip = first_strip;
          new_remaining = remaining_width;
          new_height = height;
          new_tag = strip_tag;
          new_parity = parity;
        end
        last_strip = (new_remaining <= 16'd1016);
        right_sum = new_remaining + 16'd3;
        new_info.number = new_number;
        new_info.strip_tag = new_tag;
        new_info.parity = new_parity;
        new_info.first_strip = new_first_strip;
        new_info.right_limit = (right_sum > 16'd2047) ? RIGHT_OPEN : right_sum[11:0];
        new_info.strip_end = (new_number == new_height - 13'd1);
        new_info.frame_end = (new_number == new_height - 13'd1) && last_strip;
        new_info.frame_start = new_first_strip && (new_number == 13'd0);
      end

      // Line and frame state update
      logic line_done;

      assign line_done = produce && (beat == LAST_BEAT);

      always_ff @(posedge clk) begin
        if (rst) begin
          frame_active <= 1'b0;
          discarding <= 1'b0;
          filling <= 1'b0;
          fill_cut <= 1'b0;
          beat <= '0;
          line_number <= '0;
          first_strip <= 1'b1;
          strip_tag <= '0;
          remaining_width <= '0;
          height <= 13'd8;
          parity <= 1'b0;
          next_parity <= 1'b0;
        end else begin
          discarding <= discarding_next;
          filling <= filling_next;
          fill_cut <= fill_cut_next;

          if (start_frame) begin
            frame_active <= 1'b1;
            parity <= next_parity;
            next_parity <= !next_parity;
            line_number <= '0;
            first_strip <= 1'b1;
            strip_tag <= new_tag;
            remaining_width <= new_remaining;
            height <= start_height;
          end

          if (produce) begin
            if (line_done) begin
              beat <= '0;
            end else begin
              beat <= beat + 1'b1;
            end
          end

          if (line_done) begin
            if (fill_cut && filling) begin
              frame_active <= 1'b0;
              fill_cut <= 1'b0;
            end else if (line_info.strip_end) begin
              if (line_info.frame_end) begin
                frame_active <= 1'b0;
              end else begin
                line_number <= '0;
                first_strip <= 1'b0;
                strip_tag <= strip_tag + 4'd1;
                remaining_width <= remaining_width - 16'd1016;
              end
            end else begin
              line_number <= line_number + 13'd1;
            end
          end
        end
      end

      // Beat pairs into words
      always_ff @(posedge clk) begin
        if (produce && (beat == '0)) begin
          line_info <= new_info;
        end
        if (produce && !beat[0]) begin
          half_pixels <= produce_data;
          half_cut <= produce_cut;
        end
      end

      assign queue_push = produce && beat[0];

      always_comb begin
        queue_entry.pixels[9:0] = half_pixels[9:0];
        queue_entry.pixels[19:10] = half_pixels[29:20];
        queue_entry.pixels[29:20] = produce_data[9:0];
        queue_entry.pixels[39:30] = produce_data[29:20];
        queue_entry.pixels[49:40] = half_pixels[19:10];
        queue_entry.pixels[59:50] = produce_data[19:10];
        queue_entry.pixels[69:60] = half_pixels[39:30];
        queue_entry.pixels[79:70] = produce_data[39:30];
        queue_entry.first = (beat == BEAT_BITS'(1));
        queue_entry.cut = half_cut || produce_cut;
      end

      always_ff @(posedge clk) begin
        if (queue_push) begin
          queue[queue_write_pointer] <= queue_entry;
        end
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          queue_write_pointer <= '0;
          queue_read_pointer <= '0;
          queue_count <= '0;
        end else begin
          if (queue_push) begin
            queue_write_pointer <= queue_write_pointer + 2'd1;
          end
          if (word_pop) begin
            queue_read_pointer <= queue_read_pointer + 2'd1;
          end
          queue_count <= queue_count + 3'(queue_push) - 3'(word_pop);
        end
      end

      assign word_valid = (queue_count != 3'd0);
      assign word.pixels = queue[queue_read_pointer].pixels;
      assign word.first = queue[queue_read_pointer].first;
      assign word.cut = queue[queue_read_pointer].cut;
      assign word.line = line_info;

      always_ff @(posedge clk) begin
        if (rst) begin
          error_set <= '0;
        end else begin
          error_set <= error_now;
        end
      end

      // Frame start
      // The frame's settings were taken when its first beat was accepted at the pins, in the
      // cycle of frame_accepted. The beat may wait in the skid buffer for any time after that.
      assign frame_accepted = skid_push && s_tuser;
      assign accept_slot = skid_write_pointer;
      assign start_slot = skid_read_pointer;
      assign shadow_load = start_frame;
      assign shadow_parity = next_parity;

      assign beat_valid = 1'b0;
      assign beat_luma = '0;
      assign beat_present = 1'b0;

    end else begin : g_previous

      typedef enum logic [2:0] {
        IDLE,
        ALIGN,
        DELIVER,
        ABSENT,
        SURPLUS
      } prev_state_t;

      // Request queue
      logic [1:0] request_count;
      logic       request_frame [2];
      logic       request_write_pointer;
      logic       request_read_pointer;
      logic       request_take;

      always_ff @(posedge clk) begin
        if (request_valid) begin
          request_frame[request_write_pointer] <= request_starts_frame;
        end
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          request_count <= '0;
          request_write_pointer <= 1'b0;
          request_read_pointer <= 1'b0;
        end else begin
          if (request_valid) begin
            request_write_pointer <= !request_write_pointer;
          end
          if (request_take) begin
            request_read_pointer <= !request_read_pointer;
          end
          request_count <= request_count + 2'(request_valid) - 2'(request_take);
        end
      end

      // Line parser
      prev_state_t          state;
      prev_state_t          state_next;
      logic [BEAT_BITS-1:0] beat;
      logic                 pop;
      logic                 produce;
      logic                 produce_present;
      logic [3:0]           error_now;

      always_comb begin
        state_next = state;
        pop = 1'b0;
        produce = 1'b0;
        produce_present = 1'b0;
        request_take = 1'b0;
        error_now = '0;

        case (state)
          IDLE: begin
            if (request_count != 2'd0) begin
              if (request_frame[request_read_pointer]) begin
                request_take = 1'b1;
                state_next = ALIGN;
              end else if (head_valid) begin
                request_take = 1'b1;
                if (head_user) begin
                  error_now[1] = 1'b1;
                  state_next = ABSENT;
                end else begin
                  state_next = DELIVER;
                end
              end
            end
          end
          ALIGN: begin
            if (head_valid) begin
              if (head_user) begin
                state_next = DELIVER;
              end else begin
                pop = 1'b1;
                error_now[0] = 1'b1;
              end
            end
          end
          DELIVER: begin
            if (head_valid && beat_ready) begin
              if ((beat != '0) && head_user) begin
                error_now[1] = 1'b1;
                state_next = ABSENT;
              end else begin
                pop = 1'b1;
                produce = 1'b1;
                produce_present = 1'b1;
                if (head_last) begin
                  if (beat != LAST_BEAT) begin
                    error_now[2] = 1'b1;
                    state_next = ABSENT;
                  end else begin
                    state_next = IDLE;
                  end
                end else if (beat == LAST_BEAT) begin
                  error_now[3] = 1'b1;
                  state_next = SURPLUS;
                end
              end
            end
          end
          ABSENT: begin
            if (beat_ready) begin
              produce = 1'b1;
              if (beat == LAST_BEAT) begin
                state_next = IDLE;
              end
            end
          end
          SURPLUS: begin
            if (head_valid) begin
              if (head_user) begin
                state_next = IDLE;
              end else begin
                pop = 1'b1;
                if (head_last) begin
                  state_next = IDLE;
                end
              end
            end
          end
          default: begin
            state_next = IDLE;
          end
        endcase
      end

      assign skid_pop = pop;

      always_ff @(posedge clk) begin
        if (rst) begin
          state <= IDLE;
          beat <= '0;
          error_set <= '0;
        end else begin
          state <= state_next;
          error_set <= error_now;
          if (produce) begin
            if (beat == LAST_BEAT) begin
              beat <= '0;
            end else begin
              beat <= beat + 1'b1;
            end
          end
        end
      end

      assign beat_valid = produce;
      assign beat_luma = {head_data[29:20], head_data[9:0]};
      assign beat_present = produce_present;

      assign shadow_load = 1'b0;
      assign shadow_parity = 1'b0;
      assign frame_accepted = 1'b0;
      assign accept_slot = 1'b0;
      assign start_slot = 1'b0;
      assign word_valid = 1'b0;
      assign word = '0;

    end
  endgenerate

endmodule
