// Folds the re-centred window of each slot into its template and writes the template back.
module wfs_template_updater
  import wfs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  phase,

  // INTEGER PEAK
  input  logic        peak_valid,
  input  logic [1:0]  peak_x,
  input  logic [1:0]  peak_y,
  input  slot_t       peak_ctx,

  // BAND BUFFER READ
  output logic        upd_bb_rd,
  output logic [1:0]  upd_bb_buf,
  output logic [7:0]  upd_bb_addr,
  input  logic [47:0] upd_bb_data,

  // TEMPLATE ACCESS
  output logic        upd_tb_rd,
  output logic        upd_tb_wr,
  output logic [2:0]  upd_tb_bank,
  output logic [8:0]  upd_tb_addr,
  output logic [63:0] upd_tb_wdata,
  input  logic [63:0] upd_tb_data,

  // DONE
  output logic        upd_done,
  output slot_t       upd_ctx,
  output logic        upd_busy
);

  localparam int LANES = 4;

  // START
  // Window reads go out at phase 2, so a slot starts at phase 1 and takes its parameters
  // one cycle later, after the previous slot's last row has left the first stage.
  logic       pending;
  logic       start;
  logic       launch;
  logic       active;
  logic [5:0] step;

  assign start = pending && phase == 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      launch <= 1'b0;
      active <= 1'b0;
      step <= '0;
    end else begin
      if (peak_valid)
        pending <= 1'b1;
      else if (start)
        pending <= 1'b0;
      launch <= start;
      if (start) begin
        active <= 1'b1;
        step <= '0;
      end else if (active) begin
        step <= step + 1'b1;
        if (step == 6'd63)
          active <= 1'b0;
      end
    end
  end

  // SLOT PARAMETERS
  // A capture slot writes the unshifted window as gain 256 at zero shift from a template of
  // zero, so that a template never written since power-up cannot reach the result.
  slot_t      slot_reg;
  logic       capture;
  logic [1:0] shift_x;
  logic [1:0] shift_y;
  logic [8:0] gain;

  always_ff @(posedge clk) begin
    if (launch) begin
      slot_reg <= peak_ctx;
      capture <= peak_ctx.cfg.capture;
      shift_x <= peak_ctx.cfg.capture ? 2'd0 : peak_x;
      shift_y <= peak_ctx.cfg.capture ? 2'd0 : peak_y;
      gain <= peak_ctx.cfg.capture ? 9'd256 : peak_ctx.cfg.gain;
    end
  end

  // WINDOW READS
  logic       window_request;
  logic [3:0] window_word;
  logic [3:0] window_column;
  logic [1:0] window_buffer;

  assign window_request = start || (active && step[1:0] == 2'd3 && step != 6'd63);
  assign window_word = start ? 4'd0 : step[5:2] + 1'b1;
  assign window_column = start ? peak_ctx.index[3:0] : slot_reg.index[3:0];
  assign window_buffer = start ? peak_ctx.buffer : slot_reg.buffer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_bb_rd <= 1'b0;
      upd_bb_buf <= '0;
      upd_bb_addr <= '0;
    end else begin
      upd_bb_rd <= window_request;
      if (window_request) begin
        upd_bb_buf <= window_buffer;
        upd_bb_addr <= {window_word[3:1], window_column, window_word[0]};
      end
    end
  end

  // ROW BUFFER
  logic [2:0]  row;
  logic [2:0]  row_step;
  logic        row_inside;
  logic [2:0]  template_row;
  logic [47:0] row_low;
  logic [47:0] row_high;

  assign row = step[5:3];
  assign row_step = step[2:0];
  assign template_row = row - {shift_y[1], shift_y};
  assign row_inside = !(shift_y == 2'd1 && row == 3'd0) && !(shift_y == 2'b11 && row == 3'd7);

  always_ff @(posedge clk) begin
    if (active && row_step == 3'd2)
      row_low <= upd_bb_data;
    if (active && row_step == 3'd6)
      row_high <= upd_bb_data;
  end

  // ROW CONTEXT
  // The last rows of a slot finish while the next slot starts, so each row carries what its
  // second word and its writes need.
  logic       row_valid;
  logic       row_last;
  logic       row_capture;
  logic [2:0] row_target;
  logic [1:0] row_shift_x;
  logic [8:0] row_gain;
  logic [2:0] row_bank;
  logic [4:0] row_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      row_last <= 1'b0;
    end else if (active && row_step == 3'd6) begin
      row_valid <= row_inside;
      row_last <= row == 3'd7;
    end
  end

  always_ff @(posedge clk) begin
    if (active && row_step == 3'd6) begin
      row_target <= template_row;
      row_capture <= capture;
      row_shift_x <= shift_x;
      row_gain <= gain;
      row_bank <= slot_reg.index[2:0];
      row_base <= {slot_reg.index[3], slot_reg.index[7:4]};
    end
    if (active && step == 6'd62)
      upd_ctx <= slot_reg;
  end

  // ROW PIPELINE
  logic [4:1] row_token;
  logic       first_word;
  logic       second_word;

  assign first_word = active && row_step == 3'd7;
  assign second_word = row_token[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_token <= '0;
      upd_done <= 1'b0;
    end else begin
      row_token <= {row_token[3:1], first_word};
      upd_done <= row_token[4] && row_last;
    end
  end

  assign upd_busy = pending || active || row_token != '0;

  // UPDATE LANES
  logic [15:0][PIXEL_BITS-1:0]       padded_pixels;
  logic [LANES-1:0][TEMPLATE_BITS-1:0] lane_template;
  logic [LANES-1:0][25:0]            lane_product;

  assign padded_pixels = {84'd0, row_high, row_low, 12'd0};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [3:0]               source;
    logic                     source_inside;
    logic [TEMPLATE_BITS-1:0] template_value;
    logic [16:0]              difference;
    logic [8:0]               lane_gain;
    logic signed [25:0]       product;

    assign source = {1'b0, second_word, 2'(lane)} + 4'd1 + {{2{row_shift_x[1]}}, row_shift_x};
    assign source_inside = source != 4'd0 && source != 4'd9;
    assign template_value = row_capture ? 16'd0 : upd_tb_data[16 * lane +: 16];
    assign difference = {1'b0, padded_pixels[source], 4'd0} - {1'b0, template_value};
    assign lane_gain = source_inside ? row_gain : 9'd0;
    assign product = $signed({1'b0, lane_gain}) * $signed(difference);

    always_ff @(posedge clk) begin
      if ((first_word || second_word) && row_valid) begin
        lane_template[lane] <= template_value;
        lane_product[lane] <= product;
      end
    end

    always_ff @(posedge clk) begin
      if ((row_token[1] || row_token[2]) && row_valid)
        upd_tb_wdata[16 * lane +: 16] <= lane_template[lane] + 16'(lane_product[lane][25:8]);
    end
  end

  // TEMPLATE REQUESTS
  // Template reads go out at phases 2 and 3 and writes at phases 3 and 1, so phase 0 is
  // left to the correlator.
  logic template_read;
  logic template_write;

  assign template_read = active && (row_step == 3'd3 || row_step == 3'd4) && row_inside;
  assign template_write = row_token[1] || row_token[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_tb_rd <= 1'b0;
      upd_tb_wr <= 1'b0;
      upd_tb_bank <= '0;
      upd_tb_addr <= '0;
    end else begin
      upd_tb_rd <= template_read;
      upd_tb_wr <= template_write && row_valid;
      if (template_read) begin
        upd_tb_bank <= slot_reg.index[2:0];
        upd_tb_addr <= {slot_reg.index[3], slot_reg.index[7:4], template_row, row_step == 3'd4};
      end else if (template_write) begin
        upd_tb_bank <= row_bank;
        upd_tb_addr <= {row_base, row_target, row_token[3]};
      end
    end
  end

  // CHECKS
  no_overlap : assert property (@(posedge clk) disable iff (!rst_n) start |-> !active || step == 6'd63);
  no_phase_zero : assert property (@(posedge clk) disable iff (!rst_n) upd_tb_rd || upd_tb_wr |-> phase != 2'd0);

endmodule
