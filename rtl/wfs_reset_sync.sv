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

  // Bypass in scan mode so the reset pin controls every flop directly.
  // The bypass is one kit multiplexer, kept through synthesis, so that with
  // scan_mode at 0 the raw reset reaches only the synchroniser's own stages.
  sg13g2_mux2_1 bypass_mux (
    .A0 (stages[1]),
    .A1 (rst_in_n),
    .S  (scan_mode),
    .X  (rst_out_n)
  );

endmodule
