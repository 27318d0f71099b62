// BIST RECOVERY AFTER A CORE RESET
// A core reset ends a run halfway. The TAP must show ABORTED with BUSY clear, and after a
// reset of the TAP, through TMS alone or through trst_n, BIST_START must start a fresh run
// that completes and passes.

task expect_bist_status(bit [122:0] expected, string when);
  bit [3:0]   captured;
  bit [127:0] status;
  tap_instruction(IR_BIST_STATUS, captured);
  tap_data(STATUS_BITS, '0, status);
  if (status[122:0] !== expected) begin
    report_error($sformatf("BIST_STATUS %s reads %h, expected %h", when, status[122:0], expected));
  end
endtask

task recover_aborted_bist(bit with_trst);
  bit [3:0] captured;

  tap_instruction(IR_BIST_START, captured);
  foreach (models[i]) models[i].bist_request(tap_update_cycle + 6);
  idle_core(1500);
  assert_core_reset();
  idle_core(8);
  release_core_reset();

  // the capture comes ten tck cycles after the release, past the 253 ns it may take
  expect_bist_status({1'b1, 122'd0}, "after a core reset in a run");

  if (with_trst) begin
    tap_reset_pulse();
  end else begin
    repeat (5) tap_queue(1'b1);
    tap_queue(1'b0);
    port_wait();
  end
  expect_bist_status('0, with_trst ? "after trst_n" : "after Test-Logic-Reset");

  idle_core(300);
  run_bist();
endtask
