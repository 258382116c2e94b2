// Register bank of the core domain.
// Per-frame registers are written to a staged copy. When a frame's first beat is accepted at the
// pins, the staged copy is held beside the skid slot that took the beat. When that beat starts
// the frame, the held copy is converted (QP to the 10-bit alpha, beta and clip values, height and
// width raised to their minimum) and loaded into the shadow set of the new frame's parity, so
// lines of the previous frame keep their own set. The bank's flops run on a gated clock that only
// ticks on writes, frame acceptances and starts, status events and reset.
module reg_bank (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      access_strobe,
  input  logic                      access_write,
  input  logic [11:0]               access_address,
  // Fields of the register map leave some write data bits unused.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]               access_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]               access_rdata,
  input  logic                      frame_accepted,
  input  logic                      accept_slot,
  input  logic                      start_slot,
  output logic [12:0]               start_height,
  output logic [14:0]               start_width,
  input  logic                      shadow_load,
  input  logic                      shadow_parity,
  output dbf_pkg::frame_settings_t  settings [2],
  output logic                      run,
  input  logic                      store_busy,
  input  logic                      draining,
  input  logic [7:0]                error_set,
  input  logic [23:0]               histogram [8],
  input  logic                      scan_en
);

  import dbf_pkg::*;

  // Register map
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CONTROL     = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_ERROR       = 12'h00C;
  localparam logic [11:0] ADDR_FRAME_COUNT = 12'h010;
  localparam logic [11:0] ADDR_QP          = 12'h040;
  localparam logic [11:0] ADDR_GRID        = 12'h044;
  localparam logic [11:0] ADDR_HEIGHT      = 12'h048;
  localparam logic [11:0] ADDR_WIDTH       = 12'h04C;
  localparam logic [11:0] ADDR_DERING      = 12'h050;
  localparam logic [11:0] ADDR_TEXTURE     = 12'h054;
  localparam logic [11:0] ADDR_HIST_FIRST  = 12'h080;
  localparam logic [11:0] ADDR_HIST_LAST   = 12'h09C;

  localparam logic [31:0] ID_VALUE = 32'hDBF0_0001;

  // Reset values
  localparam logic [12:0] HEIGHT_RESET  = 13'd2160;
  localparam logic [14:0] WIDTH_RESET   = 15'd3840;
  localparam logic [7:0]  TEXTURE_RESET = 8'd255;

  // Fields in declaration order: qp, alpha, beta, clip, offsets, height, width, dering, texture
  localparam frame_settings_t RESET_SETTINGS = {
    6'd0, 10'd0, 7'd0, 7'd0, 3'd0, 3'd0, HEIGHT_RESET, WIDTH_RESET, 10'd0, 1'b0, 1'b0, TEXTURE_RESET
  };

  // Alpha' and beta' (ITU-T Rec. H.264, clause 8.7.2.2, Table 8-16), at indexA = indexB = QP
  function automatic logic [7:0] alpha_table(input logic [5:0] index);
    case (index)
      6'd16:   alpha_table = 8'd4;
      6'd17:   alpha_table = 8'd4;
      6'd18:   alpha_table = 8'd5;
      6'd19:   alpha_table = 8'd6;
      6'd20:   alpha_table = 8'd7;
      6'd21:   alpha_table = 8'd8;
      6'd22:   alpha_table = 8'd9;
      6'd23:   alpha_table = 8'd10;
      6'd24:   alpha_table = 8'd12;
      6'd25:   alpha_table = 8'd13;
      6'd26:   alpha_table = 8'd15;
      6'd27:   alpha_table = 8'd17;
      6'd28:   alpha_table = 8'd20;
      6'd29:   alpha_table = 8'd22;
      6'd30:   alpha_table = 8'd25;
      6'd31:   alpha_table = 8'd28;
      6'd32:   alpha_table = 8'd32;
      6'd33:   alpha_table = 8'd36;
      6'd34:   alpha_table = 8'd40;
      6'd35:   alpha_table = 8'd45;
      6'd36:   alpha_table = 8'd50;
      6'd37:   alpha_table = 8'd56;
      6'd38:   alpha_table = 8'd63;
      6'd39:   alpha_table = 8'd71;
      6'd40:   alpha_table = 8'd80;
      6'd41:   alpha_table = 8'd90;
      6'd42:   alpha_table = 8'd101;
      6'd43:   alpha_table = 8'd113;
      6'd44:   alpha_table = 8'd127;
      6'd45:   alpha_table = 8'd144;
      6'd46:   alpha_table = 8'd162;
      6'd47:   alpha_table = 8'd182;
      6'd48:   alpha_table = 8'd203;
      6'd49:   alpha_table = 8'd226;
      6'd50:   alpha_table = 8'd255;
      6'd51:   alpha_table = 8'd255;
      default: alpha_table = 8'd0;
    endcase
  endfunction

  function automatic logic [4:0] beta_table(input logic [5:0] index);
    case (index)
      6'd16:   beta_table = 5'd2;
      6'd17:   beta_table = 5'd2;
      6'd18:   beta_table = 5'd2;
      6'd19:   beta_table = 5'd3;
      6'd20:   beta_table = 5'd3;
      6'd21:   beta_table = 5'd3;
      6'd22:   beta_table = 5'd3;
      6'd23:   beta_table = 5'd4;
      6'd24:   beta_table = 5'd4;
      6'd25:   beta_table = 5'd4;
      6'd26:   beta_table = 5'd6;
      6'd27:   beta_table = 5'd6;
      6'd28:   beta_table = 5'd7;
      6'd29:   beta_table = 5'd7;
      6'd30:   beta_table = 5'd8;
      6'd31:   beta_table = 5'd8;
      6'd32:   beta_table = 5'd9;
      6'd33:   beta_table = 5'd9;
      6'd34:   beta_table = 5'd10;
      6'd35:   beta_table = 5'd10;
      6'd36:   beta_table = 5'd11;
      6'd37:   beta_table = 5'd11;
      6'd38:   beta_table = 5'd12;
      6'd39:   beta_table = 5'd12;
      6'd40:   beta_table = 5'd13;
      6'd41:   beta_table = 5'd13;
      6'd42:   beta_table = 5'd14;
      6'd43:   beta_table = 5'd14;
      6'd44:   beta_table = 5'd15;
      6'd45:   beta_table = 5'd15;
      6'd46:   beta_table = 5'd16;
      6'd47:   beta_table = 5'd16;
      6'd48:   beta_table = 5'd17;
      6'd49:   beta_table = 5'd17;
      6'd50:   beta_table = 5'd18;
      6'd51:   beta_table = 5'd18;
      default: beta_table = 5'd0;
    endcase
  endfunction

  // tC0 for bS = 2 (ITU-T Rec. H.264, clause 8.7.2.2, Table 8-17)
  function automatic logic [4:0] clip_table(input logic [5:0] index);
    case (index)
      6'd21:   clip_table = 5'd1;
      6'd22:   clip_table = 5'd1;
      6'd23:   clip_table = 5'd1;
      6'd24:   clip_table = 5'd1;
      6'd25:   clip_table = 5'd1;
      6'd26:   clip_table = 5'd1;
      6'd27:   clip_table = 5'd1;
      6'd28:   clip_table = 5'd1;
      6'd29:   clip_table = 5'd1;
      6'd30:   clip_table = 5'd1;
      6'd31:   clip_table = 5'd2;
      6'd32:   clip_table = 5'd2;
      6'd33:   clip_table = 5'd2;
      6'd34:   clip_table = 5'd2;
      6'd35:   clip_table = 5'd3;
      6'd36:   clip_table = 5'd3;
      6'd37:   clip_table = 5'd3;
      6'd38:   clip_table = 5'd4;
      6'd39:   clip_table = 5'd4;
      6'd40:   clip_table = 5'd5;
      6'd41:   clip_table = 5'd5;
      6'd42:   clip_table = 5'd6;
      6'd43:   clip_table = 5'd7;
      6'd44:   clip_table = 5'd8;
      6'd45:   clip_table = 5'd8;
      6'd46:   clip_table = 5'd10;
      6'd47:   clip_table = 5'd11;
      6'd48:   clip_table = 5'd12;
      6'd49:   clip_table = 5'd13;
      6'd50:   clip_table = 5'd15;
      6'd51:   clip_table = 5'd17;
      default: clip_table = 5'd0;
    endcase
  endfunction

  logic        gated_clk;
  logic        write_strobe;
  logic        clock_enable;

  logic        run_q;
  logic [7:0]  error_q;
  logic [15:0] frame_count;
  logic        frame_parity;
  logic        next_frame_parity;

  logic [5:0]  staged_qp;
  logic [2:0]  staged_row_offset;
  logic [2:0]  staged_col_offset;
  logic [12:0] staged_height;
  logic [14:0] staged_width;
  logic [9:0]  staged_dering_threshold;
  logic        staged_dering_enable;
  logic        staged_prev_absent;
  logic [7:0]  staged_texture_limit;

  // Per-frame registers as written
  typedef struct packed {
    logic [5:0]  qp;
    logic [2:0]  row_offset;
    logic [2:0]  col_offset;
    logic [12:0] height;
    logic [14:0] width;
    logic [9:0]  dering_threshold;
    logic        dering_enable;
    logic        prev_absent;
    logic [7:0]  texture_limit;
  } written_t;

  written_t        staged_written;
  written_t        held [2];
  frame_settings_t start_settings;
  frame_settings_t shadow [2];

  logic [7:0]  error_clear;
  logic [2:0]  hist_index;

  // Clock gate
  // The enable includes rst because the synchronous reset needs clock edges to act.
  assign write_strobe = access_strobe && access_write;
  assign clock_enable = rst || write_strobe || shadow_load || frame_accepted || (|error_set);

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (clock_enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // Settings conversion
  function automatic frame_settings_t convert(input written_t written);
    logic [5:0] table_index;
    table_index = (written.qp > 6'd51) ? 6'd51 : written.qp;
    convert.qp = written.qp;
    convert.alpha = {alpha_table(table_index), 2'b00};
    convert.beta = {beta_table(table_index), 2'b00};
    convert.clip = {clip_table(table_index), 2'b00};
    convert.row_offset = written.row_offset;
    convert.col_offset = written.col_offset;
    convert.height = (written.height < 13'd8) ? 13'd8 : written.height;
    convert.width = (written.width < 15'd8) ? 15'd8 : {written.width[14:1], 1'b0};
    convert.dering_threshold = written.dering_threshold;
    convert.dering_enable = written.dering_enable;
    convert.prev_absent = written.prev_absent;
    convert.texture_limit = written.texture_limit;
  endfunction

  // Control, errors and frame count
  assign error_clear = (write_strobe && access_address == ADDR_ERROR) ? access_wdata[7:0] : 8'd0;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      run_q <= 1'b0;
      error_q <= '0;
      frame_count <= '0;
      frame_parity <= 1'b0;
      next_frame_parity <= 1'b0;
    end else begin
      if (write_strobe && access_address == ADDR_CONTROL) begin
        run_q <= access_wdata[0];
      end
      // An error raised in the cycle of its clearing write stays set
      error_q <= (error_q & ~error_clear) | error_set;
      if (frame_accepted) begin
        frame_count <= frame_count + 16'd1;
        frame_parity <= next_frame_parity;
        next_frame_parity <= !next_frame_parity;
      end
    end
  end

  // Staged per-frame registers
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      staged_qp <= '0;
      staged_row_offset <= '0;
      staged_col_offset <= '0;
      staged_height <= HEIGHT_RESET;
      staged_width <= WIDTH_RESET;
      staged_dering_threshold <= '0;
      staged_dering_enable <= 1'b0;
      staged_prev_absent <= 1'b0;
      staged_texture_limit <= TEXTURE_RESET;
    end else if (write_strobe) begin
      case (access_address)
        ADDR_QP: begin
          staged_qp <= access_wdata[5:0];
        end
        ADDR_GRID: begin
          staged_row_offset <= access_wdata[2:0];
          staged_col_offset <= access_wdata[6:4];
        end
        ADDR_HEIGHT: begin
          staged_height <= access_wdata[12:0];
        end
        ADDR_WIDTH: begin
          staged_width <= access_wdata[14:0];
        end
        ADDR_DERING: begin
          staged_dering_threshold <= access_wdata[9:0];
          staged_dering_enable <= access_wdata[16];
          staged_prev_absent <= access_wdata[17];
        end
        ADDR_TEXTURE: begin
          staged_texture_limit <= access_wdata[7:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Copies held at acceptance
  // A write in the cycle of the acceptance reaches only the staged copy, so it waits for the
  // next frame. A frame of one beat cut by the next first beat leaves both slots held at once.
  always_comb begin
    staged_written.qp = staged_qp;
    staged_written.row_offset = staged_row_offset;
    staged_written.col_offset = staged_col_offset;
    staged_written.height = staged_height;
    staged_written.width = staged_width;
    staged_written.dering_threshold = staged_dering_threshold;
    staged_written.dering_enable = staged_dering_enable;
    staged_written.prev_absent = staged_prev_absent;
    staged_written.texture_limit = staged_texture_limit;
  end

  always_ff @(posedge gated_clk) begin
    if (frame_accepted) begin
      held[accept_slot] <= staged_written;
    end
  end

  // Shadow sets
  assign start_settings = convert(held[start_slot]);
  assign start_height = start_settings.height;
  assign start_width = start_settings.width;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      shadow[0] <= RESET_SETTINGS;
      shadow[1] <= RESET_SETTINGS;
    end else if (shadow_load) begin
      shadow[shadow_parity] <= start_settings;
    end
  end

  // Read back
  assign hist_index = access_address[4:2];

  always_comb begin
    access_rdata = '0;
    case (access_address)
      ADDR_ID: begin
        access_rdata = ID_VALUE;
      end
      ADDR_CONTROL: begin
        access_rdata[0] = run_q;
      end
      ADDR_STATUS: begin
        access_rdata[0] = run_q;
        access_rdata[1] = store_busy;
        access_rdata[2] = draining;
        access_rdata[3] = frame_parity;
      end
      ADDR_ERROR: begin
        access_rdata[7:0] = error_q;
      end
      ADDR_FRAME_COUNT: begin
        access_rdata[15:0] = frame_count;
      end
      ADDR_QP: begin
        access_rdata[5:0] = staged_qp;
      end
      ADDR_GRID: begin
        access_rdata[2:0] = staged_row_offset;
        access_rdata[6:4] = staged_col_offset;
      end
      ADDR_HEIGHT: begin
        access_rdata[12:0] = staged_height;
      end
      ADDR_WIDTH: begin
        access_rdata[14:0] = staged_width;
      end
      ADDR_DERING: begin
        access_rdata[9:0] = staged_dering_threshold;
        access_rdata[16] = staged_dering_enable;
        access_rdata[17] = staged_prev_absent;
      end
      ADDR_TEXTURE: begin
        access_rdata[7:0] = staged_texture_limit;
      end
      default: begin
        if (access_address >= ADDR_HIST_FIRST && access_address <= ADDR_HIST_LAST && access_address[1:0] == 2'b00) begin
          access_rdata[23:0] = histogram[hist_index];
        end
      end
    endcase
  end

  assign settings[0] = shadow[0];
  assign settings[1] = shadow[1];
  assign run = run_q;

endmodule
