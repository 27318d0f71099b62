// Folds the re-centred window of each slot into its template and writes the template back.
module wfs_template_updater
  import wfs_pkg::*;
(
  input  logic        clk,
  input  logic        test_enable,  // scan_mode and scan_en, from the top: opens every gate in shift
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

  localparam int TAPS = 20;
  localparam int READ_ARM = 9;          // first template read goes out two steps later
  localparam int VALUE_ARM = 13;        // first value reaches the multiplier one step later
  localparam int WRITE_ARM = 18;        // first template write goes out two steps later

  // START
  // Window reads go out at phase 2, so a slot starts at phase 1 and takes its parameters
  // one cycle later. Each later stream copies what it needs when it starts, because the
  // next slot can start before this one's last values are written.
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
  logic       slot_enable;
  logic       slot_clk;

  assign slot_enable = launch;

  wfs_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot_enable),
    .test_enable (test_enable),
    .gclk        (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_reg <= peak_ctx;
    capture <= peak_ctx.cfg.capture;
    shift_x <= peak_ctx.cfg.capture ? 2'd0 : peak_x;
    shift_y <= peak_ctx.cfg.capture ? 2'd0 : peak_y;
    gain <= peak_ctx.cfg.capture ? 9'd256 : peak_ctx.cfg.gain;
  end

  // WINDOW READS
  logic       window_request;
  logic [3:0] window_word;
  logic [3:0] window_column;
  logic [1:0] window_buffer;
  logic       window_address_enable;
  logic       window_address_clk;

  assign window_request = start || (active && step[1:0] == 2'd3 && step != 6'd63);
  assign window_word = start ? 4'd0 : step[5:2] + 1'b1;
  assign window_column = start ? peak_ctx.index[3:0] : slot_reg.index[3:0];
  assign window_buffer = start ? peak_ctx.buffer : slot_reg.buffer;

  // The address gates also open during reset, because a reset held low from power-up
  // gives the simulator no falling edge to act on.
  assign window_address_enable = window_request || !rst_n;

  wfs_clock_gate u_window_address_gate (
    .clk         (clk),
    .enable      (window_address_enable),
    .test_enable (test_enable),
    .gclk        (window_address_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      upd_bb_rd <= 1'b0;
    else
      upd_bb_rd <= window_request;
  end

  always_ff @(posedge window_address_clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_bb_buf <= '0;
      upd_bb_addr <= '0;
    end else begin
      upd_bb_buf <= window_buffer;
      upd_bb_addr <= {window_word[3:1], window_column, window_word[0]};
    end
  end

  // WINDOW STREAM
  // Band data for the updater is valid for a single cycle, so each word is captured and
  // then sent on one pixel a cycle, in the same phase pattern every slot.
  logic [47:0]                     window_word_reg;
  logic [1:0]                      pixel_lane;
  logic [TAPS-1:0][PIXEL_BITS-1:0] window_taps;
  logic                            window_word_enable;
  logic                            window_word_clk;

  assign pixel_lane = phase - 2'd1;
  assign window_word_enable = active && step[1:0] == 2'd2;

  wfs_clock_gate u_window_word_gate (
    .clk         (clk),
    .enable      (window_word_enable),
    .test_enable (test_enable),
    .gclk        (window_word_clk)
  );

  always_ff @(posedge window_word_clk)
    window_word_reg <= upd_bb_data;

  always_ff @(posedge clk)
    window_taps <= {window_taps[TAPS-2:0], window_word_reg[12 * pixel_lane +: 12]};

  // VALUE STREAM
  // Value p meets the window pixel 8*py + px places from it on tap 10 - 8*py - px.
  logic       value_active;
  logic [5:0] value;
  logic       value_capture;
  logic [1:0] value_shift_x;
  logic [1:0] value_shift_y;
  logic [8:0] value_gain;
  logic       value_enable;
  logic       value_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value_active <= 1'b0;
      value <= '0;
    end else if (active && step == 6'(VALUE_ARM)) begin
      value_active <= 1'b1;
      value <= '0;
    end else if (value_active) begin
      value <= value + 1'b1;
      if (value == 6'd63)
        value_active <= 1'b0;
    end
  end

  assign value_enable = active && step == 6'(VALUE_ARM);

  wfs_clock_gate u_value_gate (
    .clk         (clk),
    .enable      (value_enable),
    .test_enable (test_enable),
    .gclk        (value_clk)
  );

  always_ff @(posedge value_clk) begin
    value_capture <= capture;
    value_shift_x <= shift_x;
    value_shift_y <= shift_y;
    value_gain <= gain;
  end

  // UPDATE
  logic                     source_inside;
  logic [PIXEL_BITS-1:0]    source_pixel;
  logic [TEMPLATE_BITS-1:0] template_value;
  logic [16:0]              difference;
  logic signed [25:0]       product;

  assign source_inside = !(value_shift_x == 2'b11 && value[2:0] == 3'd0)
                         && !(value_shift_x == 2'b01 && value[2:0] == 3'd7)
                         && !(value_shift_y == 2'b11 && value[5:3] == 3'd0)
                         && !(value_shift_y == 2'b01 && value[5:3] == 3'd7);

  always_comb begin
    case ({value_shift_y, value_shift_x})
      4'b1111: source_pixel = window_taps[19];
      4'b1100: source_pixel = window_taps[18];
      4'b1101: source_pixel = window_taps[17];
      4'b0011: source_pixel = window_taps[11];
      4'b0001: source_pixel = window_taps[9];
      4'b0111: source_pixel = window_taps[3];
      4'b0100: source_pixel = window_taps[2];
      4'b0101: source_pixel = window_taps[1];
      default: source_pixel = window_taps[10];
    endcase
  end

  assign template_value = value_capture ? 16'd0 : upd_tb_data[16 * value[1:0] +: 16];

  // A value whose source lies outside the window keeps its template value. The difference
  // is cleared rather than the gain, so that the neighbouring slot's pixel on the tap never
  // reaches the product.
  assign difference = source_inside ? {1'b0, source_pixel, 4'd0} - {1'b0, template_value} : 17'd0;

  // RESULT
  // The stage holds the difference and the gain, and the product is formed after it, with
  // the sum: the value's lane select, the difference and the product did not fit in one
  // period of the 130 MHz grade. The gain is staged with its difference, since the next
  // update may take a new gain on the cycle that stages the last value.
  logic                     stage_valid;
  logic [1:0]               stage_lane;
  logic [TEMPLATE_BITS-1:0] stage_template;
  logic [16:0]              stage_difference;
  logic [8:0]               stage_gain;
  logic [TEMPLATE_BITS-1:0] result;
  logic [2:0][TEMPLATE_BITS-1:0] result_pack;
  logic                     stage_enable;
  logic                     stage_clk;
  logic                     write_data_enable;
  logic                     write_data_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage_valid <= 1'b0;
    else
      stage_valid <= value_active;
  end

  assign stage_enable = value_active;

  wfs_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (test_enable),
    .gclk        (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_lane <= value[1:0];
    stage_template <= template_value;
    stage_difference <= difference;
    stage_gain <= value_gain;
  end

  assign product = $signed({1'b0, stage_gain}) * $signed(stage_difference);
  assign result = stage_template + 16'(product >>> 8);

  // Lanes 0 to 2 are held until lane 3 completes the write word.
  for (genvar lane = 0; lane < 3; lane++) begin : g_result
    logic                     result_enable;
    logic                     result_clk;
    logic [TEMPLATE_BITS-1:0] result_lane;

    assign result_enable = stage_valid && stage_lane == 2'(lane);

    wfs_clock_gate u_result_gate (
      .clk         (clk),
      .enable      (result_enable),
      .test_enable (test_enable),
      .gclk        (result_clk)
    );

    always_ff @(posedge result_clk)
      result_lane <= result;

    assign result_pack[lane] = result_lane;
  end

  assign write_data_enable = stage_valid && stage_lane == 2'd3;

  wfs_clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (write_data_enable),
    .test_enable (test_enable),
    .gclk        (write_data_clk)
  );

  always_ff @(posedge write_data_clk)
    upd_tb_wdata <= {result, result_pack};

  // TEMPLATE ACCESS
  // Stream 0 reads the template words at phase 1 and stream 1 writes them back at phase 2,
  // leaving phase 0 to the correlator. Requests are loaded one cycle ahead.
  logic [1:0]      stream_active;
  logic [1:0]      stream_go;
  logic [1:0][3:0] stream_word;
  logic [1:0][2:0] stream_bank;
  logic [1:0][4:0] stream_base;
  logic [1:0]      stream_enable;
  logic [1:0]      stream_clk;
  logic            template_address_enable;
  logic            template_address_clk;

  for (genvar stream = 0; stream < 2; stream++) begin : g_stream
    localparam int ARM = stream == 0 ? READ_ARM : WRITE_ARM;
    localparam logic [1:0] LOAD_PHASE = 2'(stream);

    logic       arm;
    logic [2:0] bank;
    logic [4:0] base;

    assign arm = active && step == 6'(ARM);
    assign stream_enable[stream] = arm;
    assign stream_go[stream] = stream_active[stream] && phase == LOAD_PHASE;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stream_active[stream] <= 1'b0;
        stream_word[stream] <= '0;
      end else if (arm) begin
        stream_active[stream] <= 1'b1;
        stream_word[stream] <= '0;
      end else if (stream_go[stream]) begin
        stream_word[stream] <= stream_word[stream] + 1'b1;
        if (stream_word[stream] == 4'd15)
          stream_active[stream] <= 1'b0;
      end
    end

    // The write stream's gate also clocks upd_ctx, which loads on the same step.
    wfs_clock_gate u_stream_gate (
      .clk         (clk),
      .enable      (stream_enable[stream]),
      .test_enable (test_enable),
      .gclk        (stream_clk[stream])
    );

    always_ff @(posedge stream_clk[stream]) begin
      bank <= slot_reg.index[2:0];
      base <= {slot_reg.index[3], slot_reg.index[7:4]};
    end

    assign stream_bank[stream] = bank;
    assign stream_base[stream] = base;
  end

  assign template_address_enable = stream_go != 2'b00 || !rst_n;

  wfs_clock_gate u_template_address_gate (
    .clk         (clk),
    .enable      (template_address_enable),
    .test_enable (test_enable),
    .gclk        (template_address_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_tb_rd <= 1'b0;
      upd_tb_wr <= 1'b0;
    end else begin
      upd_tb_rd <= stream_go[0];
      upd_tb_wr <= stream_go[1];
    end
  end

  always_ff @(posedge template_address_clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_tb_bank <= '0;
      upd_tb_addr <= '0;
    end else begin
      upd_tb_bank <= stream_bank[stream_go[1]];
      upd_tb_addr <= {stream_base[stream_go[1]], stream_word[stream_go[1]]};
    end
  end

  // DONE
  logic last_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_write <= 1'b0;
      upd_done <= 1'b0;
    end else begin
      last_write <= stream_go[1] && stream_word[1] == 4'd15;
      upd_done <= last_write;
    end
  end

  always_ff @(posedge stream_clk[1])
    upd_ctx <= slot_reg;

  assign upd_busy = pending || active || stream_active != 2'b00 || value_active || stage_valid || last_write;

  // CHECKS
  no_overlap : assert property (@(posedge clk) disable iff (!rst_n) start |-> !active || step == 6'd63);
  no_phase_zero : assert property (@(posedge clk) disable iff (!rst_n) upd_tb_rd || upd_tb_wr |-> phase != 2'd0);
  reads_apart : assert property (@(posedge clk) disable iff (!rst_n) active && step == 6'(READ_ARM) |-> !stream_active[0]);
  values_apart : assert property (@(posedge clk) disable iff (!rst_n) active && step == 6'(VALUE_ARM) |-> !value_active || value == 6'd63);
  writes_apart : assert property (@(posedge clk) disable iff (!rst_n) active && step == 6'(WRITE_ARM) |-> !stream_active[1]);

  // Power intent of the gates whose extra loads no output would show. The reset term of an
  // enable is left out, since a check that ends after reset falls would see the load of reset.
  window_address_loads : assert property (@(posedge clk) disable iff (!rst_n) window_address_enable && rst_n |=> upd_bb_rd);
  window_word_loads : assert property (@(posedge clk) disable iff (!rst_n) window_word_enable |-> $past(upd_bb_rd, 2));
  stage_loads : assert property (@(posedge clk) disable iff (!rst_n) stage_enable |=> stage_valid);
  result_loads : assert property (@(posedge clk) disable iff (!rst_n) g_result[2].result_enable |-> $past(value_active && value[1:0] == 2'd2));
  template_address_loads : assert property (@(posedge clk) disable iff (!rst_n) template_address_enable && rst_n |=> upd_tb_rd || upd_tb_wr);

endmodule
