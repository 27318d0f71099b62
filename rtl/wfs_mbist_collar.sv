// Read-data comparator for one memory, keeping a fail flag and the first failing address.
module wfs_mbist_collar #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             test_enable,
  input  logic             clear,
  input  logic             check,
  input  logic             expected,
  input  logic [8:0]       address,
  input  logic [WIDTH-1:0] rdata,
  output logic             fail,
  output logic [8:0]       fail_addr
);

  logic mismatch;
  logic result_enable;
  logic result_clk;

  assign mismatch = check & (rdata != {WIDTH{expected}});
  assign result_enable = clear || (mismatch && !fail);

  wfs_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_enable),
    .test_enable (test_enable),
    .gclk        (result_clk)
  );

  // The result has no reset, so that a core reset after a run leaves it for
  // the TAP to read. Each run clears it before its first compare.
  always_ff @(posedge result_clk) begin
    fail <= !clear;
    fail_addr <= clear ? '0 : address;
  end

endmodule
