// Dapitan-DBF deblocking and deringing filter, top level
module dbf #(
  parameter int LANES = 4
) (
  input  logic        clk_core,
  input  logic        clk_reg,
  input  logic        rst_core_n,
  input  logic        rst_reg_n,
  input  logic [39:0] cur_tdata,
  input  logic        cur_tuser,
  input  logic        cur_tlast,
  input  logic        cur_tvalid,
  output logic        cur_tready,
  input  logic [39:0] prev_tdata,
  input  logic        prev_tuser,
  input  logic        prev_tlast,
  input  logic        prev_tvalid,
  output logic        prev_tready,
  output logic [39:0] out_tdata,
  output logic        out_tuser,
  output logic        out_tlast,
  output logic        out_tvalid,
  input  logic        out_tready,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  import dbf_pkg::*;

  // Only four lanes (two passes per word) and eight (one pass) are built
  if (LANES != 4 && LANES != 8) begin : g_lanes_not_built
    $fatal(1, "dbf: LANES = %0d is not built, only 4 or 8", LANES);
  end

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Resets
  logic rst_core;
  logic rst_reg;

  reset_sync u_reset_core (
    .clk     (clk_core),
    .rst_in_n(rst_core_n),
    .rst_out (rst_core)
  );

  reset_sync u_reset_reg (
    .clk     (clk_reg),
    .rst_in_n(rst_reg_n),
    .rst_out (rst_reg)
  );

  // One registered reset copy for each unit keeps the reset tree local
  logic rst_port;
  logic rst_bank;
  logic rst_cur_input;
  logic rst_prev_input;
  logic rst_line_store;
  logic rst_vertical;
  logic rst_horizontal;
  logic rst_classifier;
  logic rst_output;
  logic rst_dering;

  always_ff @(posedge clk_core) begin
    rst_port <= rst_core;
    rst_bank <= rst_core;
    rst_cur_input <= rst_core;
    rst_prev_input <= rst_core;
    rst_line_store <= rst_core;
    rst_vertical <= rst_core;
    rst_horizontal <= rst_core;
    rst_classifier <= rst_core;
    rst_output <= rst_core;
    rst_dering <= rst_core;
  end

  // Register port and bank
  logic            access_strobe;
  logic            access_write;
  logic [11:0]     access_address;
  logic [31:0]     access_wdata;
  logic [31:0]     access_rdata;
  frame_settings_t settings [2];
  logic            run;
  logic            frame_accepted;
  logic            accept_slot;
  logic            start_slot;
  logic [12:0]     start_height;
  logic [14:0]     start_width;
  logic            shadow_load;
  logic            shadow_parity;
  logic            store_busy;
  logic            draining;
  logic [3:0]      cur_errors;
  logic [3:0]      prev_errors;
  logic [23:0]     histogram [8];

  reg_port u_reg_port (
    .clk_reg       (clk_reg),
    .rst_reg       (rst_reg),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .clk_core      (clk_core),
    .rst_core      (rst_port),
    .access_strobe (access_strobe),
    .access_write  (access_write),
    .access_address(access_address),
    .access_wdata  (access_wdata),
    .access_rdata  (access_rdata)
  );

  reg_bank u_reg_bank (
    .clk           (clk_core),
    .rst           (rst_bank),
    .access_strobe (access_strobe),
    .access_write  (access_write),
    .access_address(access_address),
    .access_wdata  (access_wdata),
    .access_rdata  (access_rdata),
    .frame_accepted(frame_accepted),
    .accept_slot   (accept_slot),
    .start_slot    (start_slot),
    .start_height  (start_height),
    .start_width   (start_width),
    .shadow_load   (shadow_load),
    .shadow_parity (shadow_parity),
    .settings      (settings),
    .run           (run),
    .store_busy    (store_busy),
    .draining      (draining),
    .error_set     ({prev_errors, cur_errors}),
    .histogram     (histogram),
    .scan_en       (scan_en)
  );

  // Current stream
  logic        word_valid;
  input_word_t word;
  logic        word_pop;
  logic [1:0]  parity_free;

  axis_input #(
    .LINE_BEATS(STRIP_BEATS),
    .CURRENT   (1'b1)
  ) u_cur_input (
    .clk                 (clk_core),
    .rst                 (rst_cur_input),
    .run                 (run),
    .s_tdata             (cur_tdata),
    .s_tuser             (cur_tuser),
    .s_tlast             (cur_tlast),
    .s_tvalid            (cur_tvalid),
    .s_tready            (cur_tready),
    .frame_accepted      (frame_accepted),
    .accept_slot         (accept_slot),
    .start_slot          (start_slot),
    .start_height        (start_height),
    .start_width         (start_width),
    .parity_free         (parity_free),
    .shadow_load         (shadow_load),
    .shadow_parity       (shadow_parity),
    .word_valid          (word_valid),
    .word                (word),
    .word_pop            (word_pop),
    .request_valid       (1'b0),
    .request_starts_frame(1'b0),
    .beat_valid          (),
    .beat_luma           (),
    .beat_present        (),
    .beat_ready          (1'b0),
    .error_set           (cur_errors)
  );

  // Previous-frame stream
  logic        prev_request;
  logic        prev_request_starts_frame;
  logic        prev_beat_valid;
  logic [19:0] prev_beat_luma;
  logic        prev_beat_present;
  logic        prev_beat_ready;

  axis_input #(
    .LINE_BEATS(OUTPUT_BEATS),
    .CURRENT   (1'b0)
  ) u_prev_input (
    .clk                 (clk_core),
    .rst                 (rst_prev_input),
    .run                 (run),
    .s_tdata             (prev_tdata),
    .s_tuser             (prev_tuser),
    .s_tlast             (prev_tlast),
    .s_tvalid            (prev_tvalid),
    .s_tready            (prev_tready),
    .frame_accepted      (),
    .accept_slot         (),
    .start_slot          (),
    .start_height        (13'd0),
    .start_width         (15'd0),
    .parity_free         (2'b00),
    .shadow_load         (),
    .shadow_parity       (),
    .word_valid          (),
    .word                (),
    .word_pop            (1'b0),
    .request_valid       (prev_request),
    .request_starts_frame(prev_request_starts_frame),
    .beat_valid          (prev_beat_valid),
    .beat_luma           (prev_beat_luma),
    .beat_present        (prev_beat_present),
    .beat_ready          (prev_beat_ready),
    .error_set           (prev_errors)
  );

  // Line store and filter units. The line store counts the output queue's free entries, so
  // both take the same depth.
  localparam int OUTPUT_QUEUE = 4;

  logic            out_push;
  output_word_t    out_word;
  logic [2:0]      out_count;
  logic            line_delivered;
  logic            line_delivered_parity;

  logic            vertical_valid;
  logic [79:0]     vertical_rows [4][3];
  logic [3:0]      vertical_segment;
  vertical_plan_t  vertical_plan;
  frame_settings_t vertical_settings;
  logic            vertical_out_valid;
  logic [79:0]     vertical_out_values [4];
  logic [7:0]      vertical_out_changed [4];

  logic            classifier_valid;
  logic [7:0]      classifier_word;
  logic [39:0]     classifier_luma [8][3];
  logic [7:0]      classifier_row_in_strip;
  logic [3:0]      classifier_segment;
  logic            classifier_stats_write;
  logic            classifier_texture_read;
  logic            classifier_frame_end;
  logic            classifier_first_strip;
  logic [11:0]     classifier_right_limit;
  frame_settings_t classifier_settings;
  logic            classifier_flags_valid;
  logic [7:0]      classifier_flags [4];
  logic            classifier_texture_valid;
  logic [3:0]      classifier_texture_ok;

  logic            horizontal_valid;
  logic [7:0]      horizontal_word;
  logic [79:0]     horizontal_rows [8];
  logic            horizontal_enable;
  logic [3:0]      horizontal_texture_ok;
  logic            horizontal_first_strip;
  logic [11:0]     horizontal_right_limit;
  frame_settings_t horizontal_settings;
  logic            horizontal_out_valid;
  logic [79:0]     horizontal_out_rows [6];

  line_store #(
    .OUTPUT_DEPTH(OUTPUT_QUEUE)
  ) u_line_store (
    .clk                      (clk_core),
    .rst                      (rst_line_store),
    .settings                 (settings),
    .in_valid                 (word_valid),
    .in_word                  (word),
    .in_pop                   (word_pop),
    .out_push                 (out_push),
    .out_word                 (out_word),
    .out_count                (out_count),
    .prev_request             (prev_request),
    .prev_request_starts_frame(prev_request_starts_frame),
    .line_delivered           (line_delivered),
    .line_delivered_parity    (line_delivered_parity),
    .parity_free              (parity_free),
    .store_busy               (store_busy),
    .draining                 (draining),
    .vertical_valid           (vertical_valid),
    .vertical_rows            (vertical_rows),
    .vertical_segment         (vertical_segment),
    .vertical_plan            (vertical_plan),
    .vertical_settings        (vertical_settings),
    .vertical_out_valid       (vertical_out_valid),
    .vertical_out_values      (vertical_out_values),
    .vertical_out_changed     (vertical_out_changed),
    .classifier_valid         (classifier_valid),
    .classifier_word          (classifier_word),
    .classifier_luma          (classifier_luma),
    .classifier_row_in_strip  (classifier_row_in_strip),
    .classifier_segment       (classifier_segment),
    .classifier_stats_write   (classifier_stats_write),
    .classifier_texture_read  (classifier_texture_read),
    .classifier_frame_end     (classifier_frame_end),
    .classifier_first_strip   (classifier_first_strip),
    .classifier_right_limit   (classifier_right_limit),
    .classifier_settings      (classifier_settings),
    .classifier_flags_valid   (classifier_flags_valid),
    .classifier_flags         (classifier_flags),
    .classifier_texture_valid (classifier_texture_valid),
    .classifier_texture_ok    (classifier_texture_ok),
    .horizontal_valid         (horizontal_valid),
    .horizontal_word          (horizontal_word),
    .horizontal_rows          (horizontal_rows),
    .horizontal_enable        (horizontal_enable),
    .horizontal_texture_ok    (horizontal_texture_ok),
    .horizontal_first_strip   (horizontal_first_strip),
    .horizontal_right_limit   (horizontal_right_limit),
    .horizontal_settings      (horizontal_settings),
    .horizontal_out_valid     (horizontal_out_valid),
    .horizontal_out_rows      (horizontal_out_rows)
  );

  vertical_filter u_vertical_filter (
    .clk           (clk_core),
    .rst           (rst_vertical),
    .scan_en       (scan_en),
    .in_valid      (vertical_valid),
    .in_rows       (vertical_rows),
    .in_segment    (vertical_segment),
    .in_plan       (vertical_plan),
    .in_settings   (vertical_settings),
    .out_valid     (vertical_out_valid),
    .out_values    (vertical_out_values),
    .out_changed   (vertical_out_changed)
  );

  classifier u_classifier (
    .clk            (clk_core),
    .rst            (rst_classifier),
    .scan_en        (scan_en),
    .in_valid       (classifier_valid),
    .in_word        (classifier_word),
    .in_luma        (classifier_luma),
    .in_row_in_strip(classifier_row_in_strip),
    .in_segment     (classifier_segment),
    .in_stats_write (classifier_stats_write),
    .in_texture_read(classifier_texture_read),
    .in_frame_end   (classifier_frame_end),
    .in_first_strip (classifier_first_strip),
    .in_right_limit (classifier_right_limit),
    .in_settings    (classifier_settings),
    .flags_valid    (classifier_flags_valid),
    .flags          (classifier_flags),
    .texture_valid  (classifier_texture_valid),
    .texture_ok     (classifier_texture_ok),
    .histogram      (histogram)
  );

  horizontal_filter #(
    .LANES(LANES)
  ) u_horizontal_filter (
    .clk           (clk_core),
    .rst           (rst_horizontal),
    .scan_en       (scan_en),
    .in_valid      (horizontal_valid),
    .in_word       (horizontal_word),
    .in_rows       (horizontal_rows),
    .in_enable     (horizontal_enable),
    .in_texture_ok (horizontal_texture_ok),
    .in_first_strip(horizontal_first_strip),
    .in_right_limit(horizontal_right_limit),
    .in_settings   (horizontal_settings),
    .out_valid     (horizontal_out_valid),
    .out_rows      (horizontal_out_rows)
  );

  // Output
  logic        head_valid;
  logic [39:0] head_data;
  logic [3:0]  head_flags;
  logic        head_parity;
  logic [39:0] dering_data;
  logic        dering_ready;
  logic        beat_taken;

  axis_output #(
    .DEPTH(OUTPUT_QUEUE)
  ) u_output (
    .clk                  (clk_core),
    .rst                  (rst_output),
    .push                 (out_push),
    .push_word            (out_word),
    .count                (out_count),
    .head_valid           (head_valid),
    .head_data            (head_data),
    .head_flags           (head_flags),
    .head_parity          (head_parity),
    .dering_data          (dering_data),
    .dering_ready         (dering_ready),
    .beat_taken           (beat_taken),
    .line_delivered       (line_delivered),
    .line_delivered_parity(line_delivered_parity),
    .out_tdata            (out_tdata),
    .out_tuser            (out_tuser),
    .out_tlast            (out_tlast),
    .out_tvalid           (out_tvalid),
    .out_tready           (out_tready)
  );

  dering u_dering (
    .clk         (clk_core),
    .rst         (rst_dering),
    .settings    (settings),
    .prev_valid  (prev_beat_valid),
    .prev_luma   (prev_beat_luma),
    .prev_present(prev_beat_present),
    .prev_ready  (prev_beat_ready),
    .beat_valid  (head_valid),
    .beat_data   (head_data),
    .beat_flags  (head_flags),
    .beat_parity (head_parity),
    .beat_result (dering_data),
    .beat_ready  (dering_ready),
    .beat_taken  (beat_taken)
  );

endmodule
