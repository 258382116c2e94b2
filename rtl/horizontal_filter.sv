// Horizontal edge filter over the eight sample columns of one store word
// (four luma, two Cb, two Cr). On in_valid every lane loads one column into its
// input register, and at four lanes a parked second column follows a cycle
// later. The results are lined up so that every word leaves exactly six cycles
// after it entered, and the lanes' clock stops while no word is inside.
module horizontal_filter #(
  parameter int LANES = 4
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      in_valid,
  input  logic [7:0]                in_word,
  input  logic [79:0]               in_rows [8],
  input  logic                      in_enable,
  input  logic [3:0]                in_texture_ok,
  input  logic                      in_first_strip,
  input  logic [11:0]               in_right_limit,
  // Only the filter thresholds of the settings are read here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  dbf_pkg::frame_settings_t  in_settings,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                      out_valid,
  output logic [79:0]               out_rows [6]
);

  localparam int COLUMNS = 8;
  // Passes over one word: two at four lanes, one at eight. No other count is built.
  localparam int PASSES = (LANES == 4) ? 2 : (LANES == 8) ? 1 : 0;

  if (LANES != 4 && LANES != 8) begin : g_lanes_not_built
    $fatal(1, "horizontal_filter: LANES = %0d is not built, only 4 or 8", LANES);
  end

  // Clock gate
  logic       lane_clk;
  logic [6:1] valid_stage;
  logic       clock_enable;

  assign clock_enable = in_valid || (|valid_stage) || rst;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (clock_enable),
    .test_enable(scan_en),
    .gated_clk  (lane_clk)
  );

  // Valid pipeline
  always_ff @(posedge lane_clk) begin
    if (rst) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[5:1], in_valid};
    end
  end

  assign out_valid = valid_stage[6];

  // Picture columns of this word
  logic [3:0] luma_in_picture;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      luma_in_picture[i] = (!in_first_strip || in_word != 8'd0)
                        && ({2'b00, in_word, 2'(i)} <= in_right_limit);
    end
  end

  // Column enables
  logic [COLUMNS-1:0] column_enable;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      column_enable[i] = in_enable && luma_in_picture[i] && in_texture_ok[i];
    end
    for (int k = 0; k < 2; k++) begin
      column_enable[4 + k] = in_enable && luma_in_picture[2 * k] && luma_in_picture[2 * k + 1]
                          && in_texture_ok[2 * k];
      column_enable[6 + k] = column_enable[4 + k];
    end
  end

  // Column samples of the incoming word, p3 in the low bits
  logic [79:0] incoming_columns [COLUMNS];

  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      for (int row = 0; row < 8; row++) begin
        incoming_columns[column][10 * row +: 10] = in_rows[row][10 * column +: 10];
      end
    end
  end

  // Thresholds
  logic [9:0] alpha_q;
  logic [6:0] beta_q;
  logic [6:0] clip_q;

  always_ff @(posedge lane_clk) begin
    if (in_valid) begin
      alpha_q <= in_settings.alpha;
      beta_q <= in_settings.beta;
      clip_q <= in_settings.clip;
    end
  end

  // Lanes
  // The lanes read their input registers directly, so no select sits in
  // front of the lane arithmetic.
  logic [59:0] lane_result [LANES];
  logic        lane_valid;

  if (PASSES == 2) begin : g_two_pass_valid
    assign lane_valid = valid_stage[1] || valid_stage[2];
  end else if (PASSES == 1) begin : g_one_pass_valid
    assign lane_valid = valid_stage[1];
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [79:0] lane_samples;
    logic        lane_enable;

    if (PASSES == 2) begin : g_second_pass
      // The parked column is needed only in the cycle after in_valid, and the
      // lane input only for its two passes, so neither holds its value.
      logic [79:0] parked_samples;
      logic        parked_enable;

      always_ff @(posedge lane_clk) begin
        parked_samples <= incoming_columns[lane + LANES];
        parked_enable <= column_enable[lane + LANES];
        if (in_valid) begin
          lane_samples <= incoming_columns[lane];
          lane_enable <= column_enable[lane];
        end else begin
          lane_samples <= parked_samples;
          lane_enable <= parked_enable;
        end
      end
    end else begin : g_first_pass
      always_ff @(posedge lane_clk) begin
        if (in_valid) begin
          lane_samples <= incoming_columns[lane];
          lane_enable <= column_enable[lane];
        end
      end
    end

    filter_lane u_lane (
      .clk        (lane_clk),
      .in_valid   (lane_valid),
      .in_samples (lane_samples),
      .in_enable  (lane_enable),
      .alpha      (alpha_q),
      .beta       (beta_q),
      .clip       (clip_q),
      // The lanes' own valid has no reset, so the reset pipeline above is used instead.
      /* verilator lint_off PINCONNECTEMPTY */
      .out_valid  (),
      /* verilator lint_on PINCONNECTEMPTY */
      .out_samples(lane_result[lane])
    );
  end

  // Result alignment
  logic [59:0] filtered_columns [COLUMNS];

  if (PASSES == 2) begin : g_two_pass_results
    // The first pass leaves the lanes a cycle ahead of the second, so it is
    // delayed by that cycle.
    logic [59:0] early_columns [LANES];

    always_ff @(posedge lane_clk) begin
      early_columns <= lane_result;
      if (valid_stage[4]) begin
        for (int lane = 0; lane < LANES; lane++) begin
          filtered_columns[lane] <= early_columns[lane];
          filtered_columns[lane + LANES] <= lane_result[lane];
        end
      end
    end
  end else if (PASSES == 1) begin : g_one_pass_results
    // A lane input changes at the earliest with the next word, two cycles on,
    // so the lane result still holds this word at stage 4.
    always_ff @(posedge lane_clk) begin
      if (valid_stage[4]) begin
        filtered_columns <= lane_result;
      end
    end
  end

  // Output rows
  always_comb begin
    for (int row = 0; row < 6; row++) begin
      for (int column = 0; column < COLUMNS; column++) begin
        out_rows[row][10 * column +: 10] = filtered_columns[column][10 * row +: 10];
      end
    end
  end

endmodule
