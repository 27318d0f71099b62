// BIST STATUS ACROSS A SCAN TEST

localparam int SCAN_SHIFT_CYCLES = 600;   // longer than every chain

bit scan_mode_now = 1'b0;

task scan_mode_to(bit value);
  set_scan_mode(value);
  scan_mode_now = value;
endtask

task check_idcode();
  bit [3:0]   captured;
  bit [127:0] data;
  tap_instruction(IR_IDCODE, captured);
  tap_data(32, '0, data);
  if (data[31:0] !== IDCODE_VALUE) report_error($sformatf("IDCODE reads %h, expected %h", data[31:0], IDCODE_VALUE));
endtask

// The TAP waits in Capture-DR of BIST_STATUS while every clock is held, so the first tck edge
// after scan_en falls captures the status, and the shift that follows reads it out.
task scan_then_read(input bit enable, input int shift_cycles, input string when);
  bit [3:0]      captured;
  bit [127:0]    status;
  port_command_t command = '0;

  tap_instruction(IR_BIST_STATUS, captured);
  port_wait();
  tap_bits.delete();
  tap_queue(1'b1);
  tap_queue(1'b0);
  command.action = SCAN_TEST;
  command.scan_enable = enable;
  command.shift_cycles = shift_cycles;
  port_queue(command);
  for (int i = 0; i < STATUS_BITS; i++) tap_queue(i == STATUS_BITS - 1, 1'b0, 1'b1, i == 0 ? 2'd2 : 2'd0);
  tap_queue(1'b1);
  tap_queue(1'b0);
  port_wait();
  if (tap_capture_time - scan_end_time > 1.5 * tck_period) begin
    report_error("stimulus: BIST_STATUS was not captured on the first tck edge after scan_en fell");
  end

  if (enable && scan_mode_now) foreach (models[i]) models[i].scan_shift();
  status = '0;
  for (int i = 0; i < STATUS_BITS; i++) status[i] = tap_bits[2 + i];
  if (status[122:0] !== models[0].bist_status()) begin
    report_error($sformatf("BIST_STATUS %s reads %h, expected %h", when, status[122:0], models[0].bist_status()));
  end
endtask

// A full scan test leaves every register of the core and the APB side as shifted, so their
// outputs are not judged until both resets have acted.
task scan_test(string when);
  output_checks = 1'b0;
  scan_then_read(1'b1, SCAN_SHIFT_CYCLES, when);
endtask

task reset_after_scan_test();
  assert_apb_reset();
  assert_core_reset();
  idle_core(8);
  release_apb_reset();
  release_core_reset();
  idle_core(20);
  output_checks = 1'b1;
endtask

// scan_status: DONE with a stuck bit in template bank 2, each combination of scan_mode and
// scan_en with every clock held, a scan test with DONE set, then a run in scan mode (RV-8)
task run_scan_status();
  bit [11:0] stuck = 12'd1 << STUCK_MEMORY;
  bit [11:0] every = '1;
  measure_clocks();
  check_idcode();

  status_run(stuck, STUCK_ADDRESS, "of a run with a stuck bit");

  // scan_mode and scan_en with every clock held
  for (int mode = 0; mode < 2; mode++) begin
    if (mode == 1) scan_mode_to(1'b1);
    for (int enable = 0; enable < 2; enable++) begin
      scan_then_read(enable[0], 0, $sformatf("after scan_en %0d with scan_mode %0d and the clocks held", enable, mode));
    end
  end

  // scan test with DONE set
  scan_mode_to(1'b0);
  status_run(stuck, STUCK_ADDRESS, "of the run after DONE was cleared");
  scan_mode_to(1'b1);
  scan_test("in the first tck cycle after a scan test with DONE set");
  reset_after_scan_test();

  // With scan_mode set and scan_en low every SRAM read register gives zero, so each memory
  // fails at address 0.
  status_run(every, '0, "of a run in scan mode after the scan test");
  scan_mode_to(1'b0);
  expect_bist_status(models[0].bist_status(), "after SCAN_CONFIG is written back to 0 after the scan test");
  pulse_core_reset();
  expect_bist_status(models[0].bist_status(), "after rst_core_n following the run in scan mode");
endtask

// scan_request: a scan test that meets a pending request, then BIST_START after a core
// reset (RV-9)
task run_scan_request();
  bit [11:0] stuck = 12'd1 << STUCK_MEMORY;
  measure_clocks();

  scan_mode_to(1'b1);
  request_bist();
  idle_core(1500);
  expect_bist_status(models[0].bist_status(), "during the run before the scan test");
  scan_test("in the first tck cycle after a scan test with a run pending");

  // The run would have ended by now, had the core kept the request.
  idle_core(7000);
  expect_bist_status(models[0].bist_status(), "once that run would have ended");

  scan_mode_to(1'b0);
  reset_after_scan_test();
  status_run(stuck, STUCK_ADDRESS, "of the run after the scan test and a core reset");
endtask
