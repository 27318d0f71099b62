// GATE COUNTERS
// Bound into every clock gate. Edges are counted on the gate's own clock, and an edge is open
// when enable or test_enable is high as it rises, which is what the gate's latch takes.
module gate_duty_counter (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gclk
);
  longint unsigned clock_edges = 0;
  longint unsigned open_edges = 0;
  longint unsigned unknown_edges = 0;
  longint unsigned gated_edges = 0;

  always @(posedge clk) begin
    clock_edges++;
    if (enable === 1'b1 || test_enable === 1'b1)
      open_edges++;
    else if (enable !== 1'b0 || test_enable !== 1'b0)
      unknown_edges++;
  end

  always @(posedge gclk) gated_edges++;

  final $display("GATE_DUTY %m %0d %0d %0d %0d", clock_edges, open_edges, unknown_edges, gated_edges);
endmodule

// WRAPPER
module gate_duty_tb;
  maltonic_wfs_tb bench ();

  bind wfs_clock_gate gate_duty_counter duty (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gclk        (gclk)
  );
endmodule
