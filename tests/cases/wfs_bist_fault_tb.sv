module wfs_bist_fault_tb;

  `include "wfs_bench_ports.svh"

  longint cycle = 0;
  int     error_count = 0;

  always @(posedge clk_core) cycle++;

  function automatic void report_error(string message);
    error_count++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void on_core_reset();
  endfunction

  function automatic void on_core_release();
  endfunction

  `include "wfs_port_agent.svh"

  // SEQUENCE
  class fault_sequence;
    `include "wfs_tap_tasks.svh"

    // Template banks 0 to 7 are memories 3 to 10, and only they use the faulty model.
    task run();
      bit [3:0]   captured;
      bit [127:0] status;
      bit         done = 1'b0;
      int         polls = 0;
      bit [11:0]  failing = 12'b0111_1111_1000;

      repeat (12) @(negedge clk_core);
      port_action(APB_RELEASE);
      port_action(CORE_RELEASE);
      repeat (100) @(negedge clk_core);

      tap_reset_pulse();
      tap_instruction(IR_BIST_START, captured);
      tap_instruction(IR_BIST_STATUS, captured);
      while (!done && polls < 400) begin
        tap_poll_done(done);
        polls++;
      end
      if (!done) report_error("BIST never reported DONE");

      tap_data(STATUS_BITS, '0, status);
      if (status[1:0] !== 2'b01) report_error($sformatf("BIST_STATUS shows DONE %b BUSY %b", status[0], status[1]));
      if (status[13:2] !== failing) report_error($sformatf("FAIL reads %b, expected %b", status[13:2], failing));
      for (int m = 0; m < 12; m++) begin
        bit [8:0] expected = failing[m] ? 9'd300 : 9'd0;
        if (status[14 + 9 * m +: 9] !== expected) begin
          report_error($sformatf("memory %0d first failing address %0d, expected %0d", m, status[14 + 9 * m +: 9],
                                 expected));
        end
      end
      $display("FAIL %b, first failing address of memory 3: %0d", status[13:2], status[14 + 27 +: 9]);
    endtask
  endclass

  fault_sequence sequence_run = new();

  initial begin
    #(2ms);
    report_error("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish(0);
  end

  initial begin
    sequence_run.run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", error_count);
    end
    $finish(0);
  end

endmodule
