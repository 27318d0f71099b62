// Read-data comparator for one memory, keeping a fail flag and the first failing address.
module wfs_mbist_collar #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             clear,
  input  logic             check,
  input  logic             expected,
  input  logic [8:0]       address,
  input  logic [WIDTH-1:0] rdata,
  output logic             fail,
  output logic [8:0]       fail_addr
);

  logic mismatch;

  assign mismatch = check & (rdata != {WIDTH{expected}});

  // The result has no reset, so that a core reset after a run leaves it for
  // the TAP to read. Each run clears it before its first compare.
  always_ff @(posedge clk) begin
    if (clear) begin
      fail <= 1'b0;
      fail_addr <= '0;
    end else if (mismatch && !fail) begin
      fail <= 1'b1;
      fail_addr <= address;
    end
  end

endmodule
