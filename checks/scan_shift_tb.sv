`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int SPARE_BITS = 256;       // compared bits past the longest chain
  localparam int MAX_BITS = 4096;

  // CLOCKS
  logic test_clk = 1'b0;
  logic tck = 1'b0;
  wire  clk_core = test_clk;
  wire  pclk = test_clk;

  always #20ns test_clk = ~test_clk;
  always #25ns tck = ~tck;

  `include "idle_ports.svh"

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %s", message);
  endfunction

  // TAP ACCESS
  // TMS and TDI change on the falling edge of tck and TDO is read on the rising one.
  task automatic tap_step(input bit mode, input bit data_in, output logic data_out);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  task automatic tap_move(input bit mode);
    logic unused;
    tap_step(mode, 1'b0, unused);
  endtask

  task automatic tap_shift(input int length, input logic [3:0] data_in, output logic [3:0] data_out);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], data_out[i]);
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // Test-logic-reset clears scan_mode, so the controller stays out of it once the instruction is loaded.
  task automatic load_scan_config(output logic captured);
    logic [3:0] unused;
    logic [3:0] data_out;

    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_shift(4, 4'b0110, unused);

    for (int access = 0; access < 2; access++) begin
      tap_move(1'b1);
      tap_move(1'b0);
      tap_move(1'b0);
      tap_shift(1, 4'b0001, data_out);
    end
    captured = data_out[0];
  endtask

  // SHIFT
  int    expected [CHAINS];
  bit    pattern [CHAINS][MAX_BITS];
  logic  observed [CHAINS][MAX_BITS];
  int    shift_bits;
  int    seed = 1;
  logic  captured;

  function automatic bit arrives(int chain, int length);
    for (int k = length; k < shift_bits; k++) begin
      if (observed[chain][k] !== logic'(pattern[chain][k - length])) return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    automatic int longest = 0;

    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain])) begin
        fail($sformatf("no expected length for chain %0d", chain));
      end
      if (expected[chain] > longest) longest = expected[chain];
    end
    shift_bits = longest + SPARE_BITS;
    if (shift_bits > MAX_BITS) fail($sformatf("chains of %0d flops exceed the pattern store", longest));
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int k = 0; k < shift_bits; k++) pattern[chain][k] = $urandom_range(1);
    end

    // scan configuration through the TAP
    trst_n = 1'b0;
    repeat (3) @(negedge tck);
    trst_n = 1'b1;
    load_scan_config(captured);
    if (captured !== 1'b1) fail($sformatf("SCAN_CONFIG reads back %b after loading 1", captured));

    // shift with both trees on test_clk
    @(negedge test_clk);
    scan_en = 1'b1;
    for (int k = 0; k < shift_bits; k++) begin
      @(negedge test_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][k] = scan_out[chain];
        scan_in[chain] = pattern[chain][k];
      end
    end
    scan_en = 1'b0;

    // lengths and contents
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int found = 0;
      automatic int measured = -1;
      for (int length = 1; length <= shift_bits - SPARE_BITS / 2; length++) begin
        if (arrives(chain, length)) begin
          found++;
          measured = length;
        end
      end
      if (found == 0) begin
        fail($sformatf("chain %0d: the pattern never arrives intact at scan_out[%0d]", chain, chain));
      end else if (found > 1) begin
        fail($sformatf("chain %0d: the pattern fits %0d lengths", chain, found));
      end else if (measured != expected[chain]) begin
        fail($sformatf("chain %0d: %0d flops, the description lists %0d", chain, measured, expected[chain]));
      end else begin
        $display("chain %0d: %0d flops, %0d bits intact", chain, measured, shift_bits - measured);
      end
    end

    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(2ms);
    $display("SCAN FAIL");
    $error("time-out");
    $finish;
  end

endmodule
