// Correlates each slot's window with its template at the first OFFSETS shifts.
module wfs_correlator
  import wfs_pkg::*;
  import wfs_shift_pkg::*;
#(
  parameter int OFFSETS = 9
) (
  input  logic        clk,
  input  logic        test_enable,  // scan_mode and scan_en, from the top: opens every gate in shift
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic [1:0]  phase,

  // SLOT START
  input  logic        slot_open,
  input  slot_t       slot_ctx,

  // BAND BUFFER READ
  output logic        corr_bb_rd,
  output logic [1:0]  corr_bb_buf,
  output logic [7:0]  corr_bb_addr,
  input  logic [47:0] corr_bb_data,

  // TEMPLATE READ
  output logic        corr_tb_rd,
  output logic [2:0]  corr_tb_bank,
  output logic [8:0]  corr_tb_addr,
  input  logic [63:0] corr_tb_data,

  // WINDOW STREAM
  output logic        win_valid,
  output logic [11:0] win_pixel,
  output logic        win_first,
  output logic        win_last,
  output slot_t       win_ctx,

  // SUMS
  output logic                               sum_valid,
  output logic [OFFSETS-1:0][SUM_BITS-1:0]   sum_values,
  output slot_t                              sum_ctx,

  // BUSY
  input  logic        fit_busy,
  input  logic        upd_busy,
  output logic        corr_busy
);

  localparam int TAPS = 19;
  localparam int WINDOW_DELAY = 10;
  localparam int PRODUCT_BITS = PIXEL_BITS + TEMPLATE_BITS;
  localparam int INTERIOR = 36;

  // READ SEQUENCE
  slot_t      slot_reg;
  logic       reading;
  logic [3:0] read_index;
  logic       request;
  logic [7:0] request_index;
  logic [1:0] request_buffer;
  logic [3:0] request_word;

  logic       read_address_clk;
  logic       slot_clk;
  logic       sum_ctx_load;
  logic       sum_ctx_clk;

  assign request = slot_open || (reading && phase == 2'd3);
  assign request_index = slot_open ? slot_ctx.index : slot_reg.index;
  assign request_buffer = slot_open ? slot_ctx.buffer : slot_reg.buffer;
  assign request_word = slot_open ? 4'd0 : read_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_index <= '0;
      corr_bb_rd <= 1'b0;
      corr_tb_rd <= 1'b0;
    end else begin
      if (slot_open) begin
        reading <= 1'b1;
        read_index <= 4'd1;
      end else if (request) begin
        read_index <= read_index + 1'b1;
        if (read_index == 4'd15)
          reading <= 1'b0;
      end

      corr_bb_rd <= request;
      corr_tb_rd <= request;
    end
  end

  // READ ADDRESSES
  wfs_clock_gate u_read_address_gate (
    .clk         (clk),
    .enable      (request),
    .test_enable (test_enable),
    .gclk        (read_address_clk)
  );

  always_ff @(posedge read_address_clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_bb_buf <= '0;
      corr_bb_addr <= '0;
      corr_tb_bank <= '0;
      corr_tb_addr <= '0;
    end else begin
      corr_bb_buf <= request_buffer;
      corr_bb_addr <= {request_word[3:1], request_index[3:0], request_word[0]};
      corr_tb_bank <= request_index[2:0];
      corr_tb_addr <= {request_index[3], request_index[7:4], request_word};
    end
  end

  // SLOT CONTEXT
  // The next slot can open before this one's sums are complete, so the context moves on
  // to sum_ctx with the last read.
  assign sum_ctx_load = reading && phase == 2'd3 && read_index == 4'd15;

  wfs_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot_open),
    .test_enable (test_enable),
    .gclk        (slot_clk)
  );

  wfs_clock_gate u_sum_ctx_gate (
    .clk         (clk),
    .enable      (sum_ctx_load),
    .test_enable (test_enable),
    .gclk        (sum_ctx_clk)
  );

  always_ff @(posedge slot_clk)
    slot_reg <= slot_ctx;

  always_ff @(posedge sum_ctx_clk)
    sum_ctx <= slot_reg;

  assign win_ctx = slot_reg;

  // WINDOW STREAM
  logic [1:0] request_delay;
  logic       word_hold;
  logic       select_valid;
  logic [1:0] pixel_lane;
  logic [5:0] stream_position;
  logic       win_interior;

  // Band data for a read at phase 0 is held from phase 2 for four cycles, and every slot
  // opens at phase 3, so the phase names the pixel within the word.
  assign select_valid = request_delay[1] || word_hold;
  assign pixel_lane = phase ^ 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_delay <= '0;
      word_hold <= 1'b0;
      stream_position <= '0;
      win_valid <= 1'b0;
      win_first <= 1'b0;
      win_last <= 1'b0;
      win_interior <= 1'b0;
    end else begin
      request_delay <= {request_delay[0], corr_bb_rd};
      word_hold <= request_delay[1] || (word_hold && phase != 2'd1);
      if (select_valid)
        stream_position <= stream_position + 1'b1;
      win_valid <= select_valid;
      win_first <= select_valid && stream_position == 6'd0;
      win_last <= select_valid && stream_position == 6'd63;
      win_interior <= select_valid
                      && stream_position[2:0] != 3'd0 && stream_position[2:0] != 3'd7
                      && stream_position[5:3] != 3'd0 && stream_position[5:3] != 3'd7;
    end
  end

  always_ff @(posedge clk)
    win_pixel <= corr_bb_data[12 * pixel_lane +: 12];

  // DELAY LINES
  // The template leads the window by nine values, so the window waits ten cycles, one of
  // them for the template port's return register. The last of the ten is the pixel operand
  // of every product, and it is held in one copy for each group of three offsets: a single
  // register drove the operand recoding of all nine products through a buffer tree that
  // took about 1 ns of the 130 MHz grade's period.
  localparam int OPERAND_GROUP = 3;
  localparam int OPERAND_COPIES = (OFFSETS + OPERAND_GROUP - 1) / OPERAND_GROUP;

  logic [WINDOW_DELAY-1:1][PIXEL_BITS-1:0]  window_delay;
  logic [OPERAND_COPIES-1:0][PIXEL_BITS-1:0] window_operand;
  logic [WINDOW_DELAY:1]                    interior_delay;
  logic [TAPS-1:0][TEMPLATE_BITS-1:0]       template_taps;
  logic [1:0]                               template_lane;

  assign template_lane = phase + 2'd1;

  always_ff @(posedge clk) begin
    window_delay <= {window_delay[WINDOW_DELAY-2:1], win_pixel};
    window_operand <= {OPERAND_COPIES{window_delay[WINDOW_DELAY-1]}};
    template_taps <= {template_taps[TAPS-2:0], corr_tb_data[16 * template_lane +: 16]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      interior_delay <= '0;
    else
      interior_delay <= {interior_delay[WINDOW_DELAY-1:1], win_interior};
  end

  // MULTIPLY-ACCUMULATE
  logic                                   product_enable;
  logic                                   sum_enable;
  logic                                   product_clk;
  logic                                   sum_clk;
  logic [5:0]                             product_count;
  logic                                   product_first;
  logic                                   product_last;
  logic [OFFSETS-1:0][PRODUCT_BITS-1:0]   products;

  assign product_enable = interior_delay[WINDOW_DELAY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_count <= '0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      sum_enable <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      if (product_enable)
        product_count <= (product_count == 6'(INTERIOR - 1)) ? 6'd0 : product_count + 1'b1;
      product_first <= product_enable && product_count == 6'd0;
      product_last <= product_enable && product_count == 6'(INTERIOR - 1);
      sum_enable <= product_enable;
      sum_valid <= product_last;
    end
  end

  wfs_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_enable),
    .test_enable (scan_mode),
    .gclk        (product_clk)
  );

  wfs_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_enable),
    .test_enable (scan_mode),
    .gclk        (sum_clk)
  );

  for (genvar offset = 0; offset < OFFSETS; offset++) begin : g_mac
    localparam int TAP = shift_tap(offset);

    always_ff @(posedge product_clk)
      products[offset] <= window_operand[offset / OPERAND_GROUP] * template_taps[TAP];

    always_ff @(posedge sum_clk)
      sum_values[offset] <= product_first ? SUM_BITS'(products[offset])
                                          : sum_values[offset] + SUM_BITS'(products[offset]);
  end

  // BUSY
  logic [1:0] slots_in_flight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      slots_in_flight <= '0;
    else
      slots_in_flight <= slots_in_flight + slot_open - sum_valid;
  end

  assign corr_busy = slot_open || slots_in_flight != 2'd0 || fit_busy || upd_busy;

  // CHECKS
  // An open read address or slot gate changes no output, so each gated clock is held to the
  // cycles in which its registers load.
  read_address_gated : assert property (@(posedge read_address_clk) disable iff (!rst_n || test_enable) slot_open || (reading && phase == 2'd3));
  slot_gated : assert property (@(posedge slot_clk) disable iff (!rst_n || test_enable) slot_open);

endmodule
