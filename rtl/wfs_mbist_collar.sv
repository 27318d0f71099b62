// Read-data comparator for one memory, keeping a fail flag and the first failing address.
module wfs_mbist_collar #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
      fail_addr <= '0;
    end else if (clear) begin
      fail <= 1'b0;
      fail_addr <= '0;
    end else if (mismatch && !fail) begin
      fail <= 1'b1;
      fail_addr <= address;
    end
  end

endmodule
