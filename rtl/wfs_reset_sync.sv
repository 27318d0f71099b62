// Reset synchroniser with asynchronous assertion and synchronous release.
module wfs_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n)
      stages <= '0;
    else
      stages <= {stages[0], 1'b1};
  end

  // Bypass in scan mode so the reset pin controls every flop directly
  assign rst_out_n = scan_mode ? rst_in_n : stages[1];

endmodule
