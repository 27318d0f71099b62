// Finds the integer correlation peak and fits the sub-pixel slopes around it.
module wfs_peak_fit
  import wfs_pkg::*;
  import wfs_shift_pkg::*;
#(
  parameter int OFFSETS = 9
) (
  input  logic                             clk,
  input  logic                             test_enable,  // scan_mode and scan_en, from the top: opens every gate in shift
  input  logic                             scan_mode,    // for the checks only
  input  logic                             rst_n,

  // SUMS
  input  logic                             sum_valid,
  input  logic [OFFSETS-1:0][SUM_BITS-1:0] sum_values,
  input  slot_t                            sum_ctx,

  // INTEGER PEAK
  output logic                             peak_valid,
  output logic [1:0]                       peak_x,
  output logic [1:0]                       peak_y,

  // FIT
  output logic                             fit_valid,
  output logic [15:0]                      fit_slope_x,
  output logic [15:0]                      fit_slope_y,
  output logic                             fit_nofit_x,
  output logic                             fit_nofit_y,
  output slot_t                            fit_ctx,
  output logic                             fit_busy
);

  localparam int FRACTION_BITS = 12;
  localparam int DENOMINATOR_BITS = SUM_BITS + 2;

  // PEAK SEARCH
  logic                 scanning;
  logic                 setup;
  logic [3:0]           scan_index;
  logic [SUM_BITS-1:0]  best_sum;
  logic [SUM_BITS-1:0]  candidate;
  logic [1:0]           candidate_x;
  logic [1:0]           candidate_y;

  always_comb begin
    candidate = sum_values[0];
    candidate_x = '0;
    candidate_y = '0;
    for (int index = 1; index < OFFSETS; index++) begin
      if (scan_index == 4'(index)) begin
        candidate = sum_values[index];
        candidate_x = 2'(shift_dx(index));
        candidate_y = 2'(shift_dy(index));
      end
    end
  end

  // The sums are read in the ten cycles after sum_valid, well before the correlator's next
  // slot can change them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scanning <= 1'b0;
      setup <= 1'b0;
      scan_index <= '0;
    end else begin
      setup <= scanning && scan_index == 4'(OFFSETS - 1);
      if (sum_valid) begin
        scanning <= 1'b1;
        scan_index <= 4'd1;
      end else if (scanning) begin
        scan_index <= scan_index + 1'b1;
        if (scan_index == 4'(OFFSETS - 1))
          scanning <= 1'b0;
      end
    end
  end

  logic peak_load;
  logic peak_clk;
  logic fit_ctx_clk;

  // The 34-bit compare reaches this gate's enable, which must settle before the clock reaches
  // the gate, earlier than at the registers.
  assign peak_load = sum_valid || (scanning && candidate > best_sum);

  wfs_clock_gate u_peak_gate (
    .clk         (clk),
    .enable      (peak_load),
    .test_enable (test_enable),
    .gclk        (peak_clk)
  );

  wfs_clock_gate u_fit_ctx_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (test_enable),
    .gclk        (fit_ctx_clk)
  );

  always_ff @(posedge peak_clk) begin
    if (sum_valid) begin
      best_sum <= sum_values[0];
      peak_x <= '0;
      peak_y <= '0;
    end else begin
      best_sum <= candidate;
      peak_x <= candidate_x;
      peak_y <= candidate_y;
    end
  end

  always_ff @(posedge fit_ctx_clk)
    fit_ctx <= sum_ctx;

  assign peak_valid = setup;

  // NEIGHBOUR SUMS
  // Axis 0 is x, fitted along the row of the peak, and axis 1 is y, along its column. A line
  // fits only where both neighbours of its middle shift are in use. Line 3 lies outside the
  // table and fills the index range.
  logic [1:0][3:0][SUM_BITS-1:0] lower_sums;
  logic [1:0][3:0][SUM_BITS-1:0] upper_sums;
  logic [1:0][3:0]               line_fits;

  for (genvar axis = 0; axis < 2; axis++) begin : g_axis
    for (genvar line = 0; line < 4; line++) begin : g_line
      localparam int LOWER = axis == 0 ? shift_index(-1, line - 1) : shift_index(line - 1, -1);
      localparam int UPPER = axis == 0 ? shift_index(1, line - 1) : shift_index(line - 1, 1);

      if (LOWER < OFFSETS && UPPER < OFFSETS) begin : g_pair
        assign lower_sums[axis][line] = sum_values[LOWER];
        assign upper_sums[axis][line] = sum_values[UPPER];
        assign line_fits[axis][line] = 1'b1;
      end else begin : g_none
        assign lower_sums[axis][line] = '0;
        assign upper_sums[axis][line] = '0;
        assign line_fits[axis][line] = 1'b0;
      end
    end
  end

  // FIT OPERANDS
  // The x operands are formed in the setup cycle and the y operands in the next one, while
  // the sums are still held. One divider then takes x and y in turn.
  logic                        second_setup;
  logic                        axis;
  logic [1:0]                  line;
  logic [SUM_BITS-1:0]         lower;
  logic [SUM_BITS-1:0]         upper;
  logic [SUM_BITS:0]           outer;
  logic [SUM_BITS:0]           curvature;
  logic [SUM_BITS:0]           difference;
  logic                        negative;
  logic [SUM_BITS-1:0]         numerator;
  logic [DENOMINATOR_BITS-1:0] denominator;
  logic                        fits;
  logic [1:0][1:0]             peak_position;

  assign peak_position = {peak_y, peak_x};
  assign axis = second_setup;
  assign line = peak_position[!axis] + 2'd1;
  assign lower = lower_sums[axis][line];
  assign upper = upper_sums[axis][line];

  // Both neighbours are at most the peak, so -d = 2*c0 - cl - cr is never negative.
  assign outer = {1'b0, lower} + {1'b0, upper};
  assign curvature = {best_sum, 1'b0} - outer;
  assign denominator = {curvature, 1'b0};
  assign difference = {1'b0, upper} - {1'b0, lower};
  assign negative = difference[SUM_BITS];
  assign numerator = negative ? SUM_BITS'(-difference) : difference[SUM_BITS-1:0];
  assign fits = peak_position[axis] == 2'd0 && line_fits[axis][line] && denominator != '0;

  logic [SUM_BITS-1:0]         held_numerator;
  logic [DENOMINATOR_BITS-1:0] held_denominator;
  logic [1:0]                  fits_reg;
  logic [1:0]                  negative_reg;
  logic                        held_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      second_setup <= 1'b0;
    else
      second_setup <= setup;
  end

  always_ff @(posedge clk) begin
    if (setup || second_setup) begin
      fits_reg[axis] <= fits;
      negative_reg[axis] <= negative;
    end
  end

  wfs_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (second_setup),
    .test_enable (test_enable),
    .gclk        (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_numerator <= numerator;
    held_denominator <= denominator;
  end

  // DIVISION
  logic                     divider_start;
  logic                     divider_axis;
  logic                     divider_done;
  logic [FRACTION_BITS-1:0] quotient;

  assign divider_start = setup || (divider_done && !divider_axis);

  wfs_divider #(
    .NUMERATOR_BITS   (SUM_BITS + FRACTION_BITS),
    .DENOMINATOR_BITS (DENOMINATOR_BITS),
    .QUOTIENT_BITS    (FRACTION_BITS)
  ) u_divider (
    .clk         (clk),
    .test_enable (test_enable),
    .rst_n       (rst_n),
    .start       (divider_start),
    .numerator   ({setup ? numerator : held_numerator, FRACTION_BITS'(0)}),
    .denominator (setup ? denominator : held_denominator),
    .busy        (),
    .done        (divider_done),
    .quotient    (quotient)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      divider_axis <= 1'b0;
    else if (divider_start)
      divider_axis <= !setup;
  end

  // SLOPES
  logic [15:0] whole;
  logic [15:0] fraction;
  logic [15:0] slope;
  logic        slope_x_load;
  logic        slope_y_load;
  logic        slope_x_clk;
  logic        slope_y_clk;

  assign whole = {{2{peak_position[divider_axis][1]}}, peak_position[divider_axis], 12'd0};
  assign fraction = negative_reg[divider_axis] ? -16'(quotient) : 16'(quotient);
  assign slope = fits_reg[divider_axis] ? whole + fraction : whole;
  assign slope_x_load = divider_done && !divider_axis;
  assign slope_y_load = divider_done && divider_axis;

  wfs_clock_gate u_slope_x_gate (
    .clk         (clk),
    .enable      (slope_x_load),
    .test_enable (test_enable),
    .gclk        (slope_x_clk)
  );

  wfs_clock_gate u_slope_y_gate (
    .clk         (clk),
    .enable      (slope_y_load),
    .test_enable (test_enable),
    .gclk        (slope_y_clk)
  );

  always_ff @(posedge slope_x_clk) begin
    fit_slope_x <= slope;
    fit_nofit_x <= !fits_reg[divider_axis];
  end

  always_ff @(posedge slope_y_clk) begin
    fit_slope_y <= slope;
    fit_nofit_y <= !fits_reg[divider_axis];
  end

  // HANDSHAKE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_valid <= 1'b0;
      fit_busy <= 1'b0;
    end else begin
      fit_valid <= divider_done && divider_axis;
      if (sum_valid)
        fit_busy <= 1'b1;
      else if (fit_valid)
        fit_busy <= 1'b0;
    end
  end

  // CHECKS
  // With scan_mode set the correlator's sum gate opens on every edge, so the sums are held to
  // the scan only across edges at which scan_mode was low before and after.
  sums_held : assert property (@(posedge clk) disable iff (!rst_n)
    (scanning || setup || second_setup) && !scan_mode && !$past(scan_mode) |-> $stable(sum_values));
  one_slot_at_a_time : assert property (@(posedge clk) disable iff (!rst_n) sum_valid |-> !fit_busy);

  // The context and y slope are read only as fit_valid rises, so an open gate on either changes
  // no output, and their clocks are held to the load cycles.
  fit_ctx_gated : assert property (@(posedge fit_ctx_clk) disable iff (!rst_n || test_enable) sum_valid);
  slope_y_gated : assert property (@(posedge slope_y_clk) disable iff (!rst_n || test_enable) divider_done && divider_axis);

endmodule
