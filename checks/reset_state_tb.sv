`timescale 1ns/10ps

module reset_state_tb;

  // CLOCKS
  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;

  always #4.3475ns clk_core = ~clk_core;
  always #10ns pclk = ~pclk;
  always #25ns tck = ~tck;

  `include "idle_ports.svh"

  int errors = 0;
  int samples = 0;

  // MONITORS
  // An output is watched from the moment its own reset has acted until the end of the run.
  bit core_armed = 1'b0;
  bit apb_armed = 1'b0;
  bit tap_armed = 1'b0;

  function automatic void expect_known(string name, logic value);
    samples++;
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20) $display("ERROR %0.1f ns: %s is %b", $realtime, name, value);
    end
  endfunction

  always @(negedge clk_core) begin
    if (core_armed) expect_known("slope_valid", slope_valid);
  end

  always @(negedge pclk) begin
    if (apb_armed) begin
      expect_known("pready", pready);
      expect_known("pslverr", pslverr);
    end
  end

  always @(posedge tck) begin
    if (tap_armed) begin
      expect_known("tdo", tdo);
      expect_known("tdo_en", tdo_en);
    end
  end

  // RESET SEQUENCE
  // Each reset is asserted alone for a few cycles of its clock and released on a falling edge. The core goes first, so that it is reset while scan_mode and the APB side are still unknown.
  initial begin
    repeat (20) @(negedge clk_core);

    rst_core_n = 1'b0;
    repeat (4) @(negedge clk_core);
    core_armed = 1'b1;
    rst_core_n = 1'b1;
    repeat (20) @(negedge clk_core);

    presetn = 1'b0;
    repeat (3) @(negedge pclk);
    apb_armed = 1'b1;
    presetn = 1'b1;
    repeat (4) @(negedge pclk);

    trst_n = 1'b0;
    repeat (3) @(negedge tck);
    tap_armed = 1'b1;
    trst_n = 1'b1;

    repeat (2000) @(negedge clk_core);
    $display("reset check: %0d samples of slope_valid, pready, pslverr, tdo and tdo_en, %0d unknown", samples, errors);
    if (errors == 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL");
      $error("%0d unknown samples", errors);
    end
    $finish;
  end

  initial begin
    #(1ms);
    $display("RESET FAIL");
    $error("time-out");
    $finish;
  end

endmodule
