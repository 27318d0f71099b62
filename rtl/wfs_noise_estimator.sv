// Flux and noise estimate per subaperture, smoothed in the state memory, and its weight.
module wfs_noise_estimator
  import wfs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  // WINDOW STREAM
  input  logic        win_valid,
  input  logic [11:0] win_pixel,
  input  logic        win_first,
  input  logic        win_last,
  input  slot_t       win_ctx,

  // WEIGHT
  output logic        weight_valid,
  output logic [15:0] weight,
  output logic [7:0]  weight_index,
  output logic        weight_clear,
  output logic        idle,

  // BIST
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic        bist_din,
  input  logic [8:0]  bist_addr,
  output logic [63:0] ns_rdata
);

  logic        collecting;
  logic [7:0]  slot_index;
  logic        slot_clear;
  logic [11:0] slot_thresh;
  logic [11:0] slot_readvar;
  logic [2:0]  slot_smooth;
  logic [17:0] flux;            // F
  logic [18:0] variance;        // V
  logic        sums_ready;
  logic        state_ready;
  logic [63:0] state_next;      // Vs' in 63:32, Fs' in 31:0
  logic        write_pending;
  logic        mem_men;
  logic        mem_wen;
  logic        mem_ren;
  logic [7:0]  mem_address;

  // SLOT SETTINGS
  // The first pixel arrives together with its context, so it takes the
  // threshold and read variance straight from the port.
  logic        window_start;
  logic [11:0] thresh;
  logic [11:0] readvar;

  assign window_start = win_valid && win_first;
  assign thresh = win_first ? win_ctx.cfg.thresh : slot_thresh;
  assign readvar = win_first ? win_ctx.cfg.readvar : slot_readvar;

  always_ff @(posedge clk) begin
    if (window_start) begin
      slot_index <= win_ctx.index;
      slot_clear <= win_ctx.cfg.clear;
      slot_thresh <= win_ctx.cfg.thresh;
      slot_readvar <= win_ctx.cfg.readvar;
      slot_smooth <= win_ctx.cfg.smooth;
    end
  end

  // WINDOW SUMS
  logic [12:0] excess;
  logic        above;
  logic [11:0] truncated;
  logic [12:0] noise_term;

  assign excess = {1'b0, win_pixel} - {1'b0, thresh};
  assign above = !excess[12] && excess[11:0] != 12'd0;
  assign truncated = above ? excess[11:0] : 12'd0;
  assign noise_term = above ? {1'b0, truncated} + {1'b0, readvar} : 13'd0;

  always_ff @(posedge clk) begin
    if (win_valid) begin
      flux <= (win_first ? 18'd0 : flux) + 18'(truncated);
      variance <= (win_first ? 19'd0 : variance) + 19'(noise_term);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collecting <= 1'b0;
      sums_ready <= 1'b0;
      state_ready <= 1'b0;
    end else begin
      if (window_start)
        collecting <= 1'b1;
      else if (win_valid && win_last)
        collecting <= 1'b0;
      sums_ready <= win_valid && win_last;
      state_ready <= sums_ready;
    end
  end

  // SMOOTHING
  logic [31:0]        old_flux;
  logic [31:0]        old_variance;
  logic signed [32:0] flux_delta;
  logic signed [32:0] variance_delta;
  logic signed [32:0] flux_step;
  logic signed [32:0] variance_step;

  assign old_flux = ns_rdata[31:0];
  assign old_variance = ns_rdata[63:32];
  assign flux_delta = {7'd0, flux, 8'd0} - {1'b0, old_flux};
  assign variance_delta = {6'd0, variance, 8'd0} - {1'b0, old_variance};
  assign flux_step = flux_delta >>> slot_smooth;
  assign variance_step = variance_delta >>> slot_smooth;

  always_ff @(posedge clk) begin
    if (sums_ready) begin
      if (slot_clear) begin
        state_next[31:0] <= {6'd0, flux, 8'd0};
        state_next[63:32] <= {5'd0, variance, 8'd0};
      end else begin
        state_next[31:0] <= old_flux + flux_step[31:0];
        state_next[63:32] <= old_variance + variance_step[31:0];
      end
      weight_index <= slot_index;
      weight_clear <= slot_clear;
    end
  end

  // STATE MEMORY
  // The read for a slot goes out right after its first pixel and the write
  // after its last. A write that meets the next slot's read waits one cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_men <= 1'b0;
      mem_wen <= 1'b0;
      mem_ren <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      mem_men <= window_start || write_pending;
      mem_wen <= !window_start && write_pending;
      mem_ren <= window_start;
      if (sums_ready)
        write_pending <= 1'b1;
      else if (!window_start)
        write_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (window_start)
      mem_address <= win_ctx.index;
    else if (write_pending)
      mem_address <= weight_index;
  end

  wfs_sram_256x64 u_state (
    .clk       (clk),
    .scan_mode (scan_mode),
    .men       (mem_men),
    .wen       (mem_wen),
    .ren       (mem_ren),
    .addr      (mem_address),
    .din       (state_next),
    .rdata     (ns_rdata),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr[7:0]),
    .bist_din  ({64{bist_din}})
  );

  // SQUARE OF THE FLUX
  logic [23:0] smoothed_flux;
  logic [23:0] smoothed_variance;
  logic [47:0] square;
  logic [24:0] square_sum;
  logic [4:0]  square_steps;
  logic        square_done;

  assign smoothed_flux = state_next[31:8];
  assign smoothed_variance = state_next[63:40];
  assign square_sum = {1'b0, square[47:24]} + (square[0] ? {1'b0, smoothed_flux} : 25'd0);

  always_ff @(posedge clk) begin
    if (state_ready)
      square <= {24'd0, smoothed_flux};
    else if (square_steps != 5'd0)
      square <= {square_sum, square[23:1]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_steps <= 5'd0;
      square_done <= 1'b0;
    end else begin
      square_done <= square_steps == 5'd1;
      if (state_ready)
        square_steps <= 5'd24;
      else if (square_steps != 5'd0)
        square_steps <= square_steps - 5'd1;
    end
  end

  // WEIGHT
  logic saturated;
  logic divide_start;
  logic divider_busy;
  logic divider_done;
  logic [15:0] quotient;

  assign saturated = square[47:16] >= {8'd0, smoothed_variance};
  assign divide_start = square_done && smoothed_variance != 24'd0 && !saturated;

  wfs_divider #(
    .NUMERATOR_BITS   (48),
    .DENOMINATOR_BITS (24),
    .QUOTIENT_BITS    (16)
  ) u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (divide_start),
    .numerator   (square),
    .denominator (smoothed_variance),
    .busy        (divider_busy),
    .done        (divider_done),
    .quotient    (quotient)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_valid <= 1'b0;
      weight <= 16'd0;
    end else begin
      weight_valid <= (square_done && !divide_start) || divider_done;
      if (divider_done)
        weight <= quotient;
      else if (square_done && smoothed_variance == 24'd0)
        weight <= 16'd0;
      else if (square_done && saturated)
        weight <= 16'hffff;
    end
  end

  assign idle = !collecting && !sums_ready && !state_ready && !write_pending && !mem_men
                && square_steps == 5'd0 && !square_done && !divider_busy && !divider_done && !weight_valid;

endmodule
