// Restoring divider giving one quotient bit per cycle.
module wfs_divider #(
  parameter int NUMERATOR_BITS = 46,
  parameter int DENOMINATOR_BITS = 36,
  parameter int QUOTIENT_BITS = 12
) (
  input  logic                        clk,
  input  logic                        test_enable,  // scan_mode and scan_en, from the top: opens every gate in shift
  input  logic                        rst_n,
  input  logic                        start,
  input  logic [NUMERATOR_BITS-1:0]   numerator,    // numerator >> QUOTIENT_BITS must be below denominator
  input  logic [DENOMINATOR_BITS-1:0] denominator,
  output logic                        busy,
  output logic                        done,
  output logic [QUOTIENT_BITS-1:0]    quotient      // held from done until the next start
);

  localparam int COUNT_BITS = $clog2(QUOTIENT_BITS + 1);

  logic [DENOMINATOR_BITS-1:0] remainder;
  logic [DENOMINATOR_BITS-1:0] divisor;
  logic [COUNT_BITS-1:0]       count;
  logic [DENOMINATOR_BITS:0]   trial;

  // The low numerator bits wait in the quotient register and leave it as quotient bits enter.
  assign trial = {remainder, quotient[QUOTIENT_BITS-1]} - {1'b0, divisor};

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      count <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        count <= COUNT_BITS'(QUOTIENT_BITS);
      end else if (busy) begin
        count <= count - 1'b1;
        if (count == 1) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // DATAPATH
  logic divisor_clk;
  logic remainder_load;
  logic remainder_clk;

  assign remainder_load = start || busy;

  wfs_clock_gate u_divisor_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_enable),
    .gclk        (divisor_clk)
  );

  wfs_clock_gate u_remainder_gate (
    .clk         (clk),
    .enable      (remainder_load),
    .test_enable (test_enable),
    .gclk        (remainder_clk)
  );

  always_ff @(posedge divisor_clk)
    divisor <= denominator;

  always_ff @(posedge remainder_clk) begin
    if (start) begin
      remainder <= DENOMINATOR_BITS'(numerator >> QUOTIENT_BITS);
      quotient <= numerator[QUOTIENT_BITS-1:0];
    end else if (!trial[DENOMINATOR_BITS]) begin
      remainder <= trial[DENOMINATOR_BITS-1:0];
      quotient <= {quotient[QUOTIENT_BITS-2:0], 1'b1};
    end else begin
      remainder <= {remainder[DENOMINATOR_BITS-2:0], quotient[QUOTIENT_BITS-1]};
      quotient <= {quotient[QUOTIENT_BITS-2:0], 1'b0};
    end
  end

  // CHECKS
  // An open remainder gate only moves the quotient after done, which no user reads, so its clock
  // is held to the start and busy cycles.
  remainder_gated : assert property (@(posedge remainder_clk) disable iff (!rst_n || test_enable) start || busy);

endmodule
