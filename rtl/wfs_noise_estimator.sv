// Flux and noise estimate per subaperture, smoothed in the state memory, and its weight.
module wfs_noise_estimator
  import wfs_pkg::*;
(
  input  logic        clk,
  input  logic        test_enable,  // scan_mode and scan_en, from the top: opens every gate in shift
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
  logic        slot_enable;
  logic        slot_clk;

  assign window_start = win_valid && win_first;
  assign thresh = win_first ? win_ctx.cfg.thresh : slot_thresh;
  assign readvar = win_first ? win_ctx.cfg.readvar : slot_readvar;
  assign slot_enable = window_start;

  wfs_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot_enable),
    .test_enable (test_enable),
    .gclk        (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_index <= win_ctx.index;
    slot_clear <= win_ctx.cfg.clear;
    slot_thresh <= win_ctx.cfg.thresh;
    slot_readvar <= win_ctx.cfg.readvar;
    slot_smooth <= win_ctx.cfg.smooth;
  end

  // WINDOW SUMS
  logic [12:0] excess;
  logic        above;
  logic [11:0] truncated;
  logic [12:0] noise_term;
  logic        sums_enable;
  logic        sums_clk;

  assign excess = {1'b0, win_pixel} - {1'b0, thresh};
  assign above = !excess[12] && excess[11:0] != 12'd0;
  assign truncated = above ? excess[11:0] : 12'd0;
  assign noise_term = above ? {1'b0, truncated} + {1'b0, readvar} : 13'd0;

  assign sums_enable = win_valid;

  wfs_clock_gate u_sums_gate (
    .clk         (clk),
    .enable      (sums_enable),
    .test_enable (test_enable),
    .gclk        (sums_clk)
  );

  always_ff @(posedge sums_clk) begin
    flux <= (win_first ? 18'd0 : flux) + 18'(truncated);
    variance <= (win_first ? 19'd0 : variance) + 19'(noise_term);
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
  // The target 256*F has no bits below the shift, so floor((256*F - Fs) / 2^k)
  // equals (256*F >> k) - (Fs >> k), less one where Fs has bits below the
  // shift. The three terms then share one adder instead of a subtractor and
  // an adder in series.
  logic [31:0] old_flux;
  logic [31:0] old_variance;
  logic [31:0] flux_target;
  logic [31:0] variance_target;
  logic [31:0] low_mask;
  logic        flux_even;
  logic        variance_even;
  logic [31:0] flux_smoothed;
  logic [31:0] variance_smoothed;
  logic        smoothing_enable;
  logic        smoothing_clk;

  assign old_flux = ns_rdata[31:0];
  assign old_variance = ns_rdata[63:32];
  assign flux_target = {6'd0, flux, 8'd0};
  assign variance_target = {5'd0, variance, 8'd0};
  assign low_mask = ~(32'hffff_ffff << slot_smooth);
  assign flux_even = (old_flux & low_mask) == 32'd0;
  assign variance_even = (old_variance & low_mask) == 32'd0;
  assign flux_smoothed = old_flux + (flux_target >> slot_smooth) + ~(old_flux >> slot_smooth) + 32'(flux_even);
  assign variance_smoothed = old_variance + (variance_target >> slot_smooth) + ~(old_variance >> slot_smooth)
                             + 32'(variance_even);

  assign smoothing_enable = sums_ready;

  wfs_clock_gate u_smoothing_gate (
    .clk         (clk),
    .enable      (smoothing_enable),
    .test_enable (test_enable),
    .gclk        (smoothing_clk)
  );

  always_ff @(posedge smoothing_clk) begin
    if (slot_clear) begin
      state_next[31:0] <= flux_target;
      state_next[63:32] <= variance_target;
    end else begin
      state_next[31:0] <= flux_smoothed;
      state_next[63:32] <= variance_smoothed;
    end
    weight_index <= slot_index;
    weight_clear <= slot_clear;
  end

  // STATE MEMORY
  // The read for a slot goes out right after its first pixel and the write
  // after its last. A write that meets the next slot's read waits one cycle.
  logic address_enable;
  logic address_clk;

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

  assign address_enable = window_start || write_pending;

  wfs_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (address_enable),
    .test_enable (test_enable),
    .gclk        (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (window_start)
      mem_address <= win_ctx.index;
    else
      mem_address <= weight_index;
  end

  wfs_sram_256x64 u_state (
    .clk         (clk),
    .test_enable (test_enable),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .men         (mem_men),
    .wen         (mem_wen),
    .ren         (mem_ren),
    .addr        (mem_address),
    .din         (state_next),
    .rdata       (ns_rdata),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr[7:0]),
    .bist_din    ({64{bist_din}})
  );

  // SQUARE OF THE FLUX
  logic [23:0] smoothed_flux;
  logic [23:0] smoothed_variance;
  logic [47:0] square;
  logic [24:0] square_sum;
  logic [4:0]  square_steps;
  logic        square_done;
  logic        square_enable;
  logic        square_clk;

  assign smoothed_flux = state_next[31:8];
  assign smoothed_variance = state_next[63:40];
  assign square_sum = {1'b0, square[47:24]} + (square[0] ? {1'b0, smoothed_flux} : 25'd0);
  assign square_enable = state_ready || square_steps != 5'd0;

  wfs_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (square_enable),
    .test_enable (test_enable),
    .gclk        (square_clk)
  );

  always_ff @(posedge square_clk) begin
    if (state_ready)
      square <= {24'd0, smoothed_flux};
    else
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
  logic weight_enable;
  logic weight_gate_enable;
  logic weight_clk;

  assign saturated = square[47:16] >= {8'd0, smoothed_variance};
  assign divide_start = square_done && smoothed_variance != 24'd0 && !saturated;

  wfs_divider #(
    .NUMERATOR_BITS   (48),
    .DENOMINATOR_BITS (24),
    .QUOTIENT_BITS    (16)
  ) u_divider (
    .clk         (clk),
    .test_enable (test_enable),
    .rst_n       (rst_n),
    .start       (divide_start),
    .numerator   (square),
    .denominator (smoothed_variance),
    .busy        (divider_busy),
    .done        (divider_done),
    .quotient    (quotient)
  );

  // The weight loads in the cycles that set weight_valid, so its gate enable
  // waits on the 32-bit saturation compare. It is the latest enable in the unit.
  // The gate also opens during reset, because a reset held low from power-up
  // gives the simulator no falling edge to act on.
  assign weight_enable = (square_done && !divide_start) || divider_done;
  assign weight_gate_enable = weight_enable || !rst_n;

  wfs_clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (weight_gate_enable),
    .test_enable (test_enable),
    .gclk        (weight_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      weight_valid <= 1'b0;
    else
      weight_valid <= weight_enable;
  end

  always_ff @(posedge weight_clk or negedge rst_n) begin
    if (!rst_n)
      weight <= 16'd0;
    else if (divider_done)
      weight <= quotient;
    else if (smoothed_variance == 24'd0)
      weight <= 16'd0;
    else
      weight <= 16'hffff;
  end

  assign idle = !collecting && !sums_ready && !state_ready && !write_pending && !mem_men
                && square_steps == 5'd0 && !square_done && !divider_busy && !divider_done && !weight_valid;

  // CHECKS
  // Power intent of the gates whose extra loads no output would show
  sums_loads : assert property (@(posedge clk) disable iff (!rst_n) sums_enable |-> win_valid);
  address_loads : assert property (@(posedge clk) disable iff (!rst_n) address_enable |=> mem_men);
  square_loads : assert property (@(posedge clk) disable iff (!rst_n) square_enable |=> square_steps != 5'd0 || square_done);

endmodule
