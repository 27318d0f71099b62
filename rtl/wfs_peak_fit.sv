// Finds the integer correlation peak and fits the sub-pixel slopes around it.
module wfs_peak_fit
  import wfs_pkg::*;
  import wfs_shift_pkg::*;
#(
  parameter int OFFSETS = 9
) (
  input  logic                             clk,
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

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      best_sum <= sum_values[0];
      peak_x <= '0;
      peak_y <= '0;
      fit_ctx <= sum_ctx;
    end else if (scanning && candidate > best_sum) begin
      best_sum <= candidate;
      peak_x <= candidate_x;
      peak_y <= candidate_y;
    end
  end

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

  // FIT PER AXIS
  logic [1:0][1:0]  peak_position;
  logic [1:0]       axis_done;
  logic [1:0][15:0] slope;
  logic [1:0]       nofit;

  assign peak_position = {peak_y, peak_x};

  for (genvar axis = 0; axis < 2; axis++) begin : g_fit
    logic [1:0]                  line;
    logic [SUM_BITS-1:0]         lower;
    logic [SUM_BITS-1:0]         upper;
    logic [DENOMINATOR_BITS-1:0] denominator;
    logic [SUM_BITS-1:0]         numerator;
    logic                        negative;
    logic                        fits;
    logic [FRACTION_BITS-1:0]    quotient;
    logic                        fits_reg;
    logic                        negative_reg;
    logic [15:0]                 whole;
    logic [15:0]                 fraction;

    assign line = peak_position[1 - axis] + 2'd1;
    assign lower = lower_sums[axis][line];
    assign upper = upper_sums[axis][line];

    // Both neighbours are at most the peak, so -d is the sum of two non-negative gaps.
    assign denominator = {(DENOMINATOR_BITS - 1)'(best_sum - lower) + (DENOMINATOR_BITS - 1)'(best_sum - upper), 1'b0};
    assign negative = upper < lower;
    assign numerator = negative ? lower - upper : upper - lower;
    assign fits = peak_position[axis] == 2'd0 && line_fits[axis][line] && denominator != '0;

    wfs_divider #(
      .NUMERATOR_BITS   (SUM_BITS + FRACTION_BITS),
      .DENOMINATOR_BITS (DENOMINATOR_BITS),
      .QUOTIENT_BITS    (FRACTION_BITS)
    ) u_divider (
      .clk         (clk),
      .rst_n       (rst_n),
      .start       (setup),
      .numerator   ({numerator, FRACTION_BITS'(0)}),
      .denominator (denominator),
      .busy        (),
      .done        (axis_done[axis]),
      .quotient    (quotient)
    );

    always_ff @(posedge clk) begin
      if (setup) begin
        fits_reg <= fits;
        negative_reg <= negative;
      end
    end

    assign whole = {{2{peak_position[axis][1]}}, peak_position[axis], 12'd0};
    assign fraction = negative_reg ? -16'(quotient) : 16'(quotient);

    always_ff @(posedge clk) begin
      if (axis_done[axis]) begin
        slope[axis] <= fits_reg ? whole + fraction : whole;
        nofit[axis] <= !fits_reg;
      end
    end
  end

  assign fit_slope_x = slope[0];
  assign fit_slope_y = slope[1];
  assign fit_nofit_x = nofit[0];
  assign fit_nofit_y = nofit[1];

  // HANDSHAKE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_valid <= 1'b0;
      fit_busy <= 1'b0;
    end else begin
      fit_valid <= axis_done[0];
      if (sum_valid)
        fit_busy <= 1'b1;
      else if (fit_valid)
        fit_busy <= 1'b0;
    end
  end

  // CHECKS
  sums_held : assert property (@(posedge clk) disable iff (!rst_n) scanning || setup |-> $stable(sum_values));
  one_slot_at_a_time : assert property (@(posedge clk) disable iff (!rst_n) sum_valid |-> !fit_busy);

endmodule
