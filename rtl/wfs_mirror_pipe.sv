// Two register stages carrying the mirror-command bus across the block.
module wfs_mirror_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [135:0] mirror_in,
  output logic [135:0] mirror_out
);

  logic [135:0] west_stage;   // placed at the west edge

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_stage <= '0;
      mirror_out <= '0;
    end else begin
      west_stage <= mirror_in;
      mirror_out <= west_stage;
    end
  end

endmodule
