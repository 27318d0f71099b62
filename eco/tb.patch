--- a/tb/maltonic_wfs_tb.sv
+++ b/tb/maltonic_wfs_tb.sv
@@ -738,6 +738,7 @@
     `include "wfs_bist_collision.svh"
     `include "wfs_bist_recovery.svh"
     `include "wfs_bist_status.svh"
+    `include "wfs_scan_test.svh"
 
     // TESTS
     // Every test starts from a capture and clear frame of the current image, whose control
@@ -1295,6 +1296,8 @@
       "scan":     sequences.run_scan_mode();
       "bist_status": sequences.run_bist_status();
       "bist_stuck":  sequences.run_bist_stuck();
+      "scan_status":  sequences.run_scan_status();
+      "scan_request": sequences.run_scan_request();
       default:    report_error($sformatf("no test named %s", test_name));
     endcase
     sequences.finish_run();
--- a/tb/wfs_bench_ports.svh
+++ b/tb/wfs_bench_ports.svh
@@ -1,23 +1,50 @@
 // CLOCKS
+// Each clock keeps its own grid of edges while it is held, so that edges measured before a
+// hold still predict those after it. A hold stops the clock low, and it starts again with a
+// whole high phase.
 real  period_ns = 8.695;
-logic clk_core = 1'b0;
-logic pclk = 1'b0;
+logic core_clock = 1'b0;
+logic apb_clock = 1'b0;
+logic test_clock = 1'b0;
 logic tck = 1'b0;
+bit   clocks_held = 1'b0;     // clk_core and pclk
+bit   tck_held = 1'b0;
+bit   core_phase = 1'b0;
+bit   apb_phase = 1'b0;
+bit   tck_phase = 1'b0;
+event tck_slot;               // every rising edge of tck's grid, held or not
+
+// In a scan test the tester drives clk_core and pclk from one test clock.
+wire  clk_core = core_clock | test_clock;
+wire  pclk = apb_clock | test_clock;
 
 initial begin
   void'($value$plusargs("period_ns=%f", period_ns));
-  forever #(period_ns / 2.0 * 1ns) clk_core = ~clk_core;
+  forever begin
+    #(period_ns / 2.0 * 1ns);
+    core_phase = ~core_phase;
+    core_clock = core_phase & ~clocks_held;
+  end
 end
 
 // odd start offsets keep the edges of the three clocks drifting against each other
 initial begin
   #(3.3ns);
-  forever #(10ns) pclk = ~pclk;
+  forever begin
+    #(10ns);
+    apb_phase = ~apb_phase;
+    apb_clock = apb_phase & ~clocks_held;
+  end
 end
 
 initial begin
   #(7.1ns);
-  forever #(25ns) tck = ~tck;
+  forever begin
+    #(25ns);
+    tck_phase = ~tck_phase;
+    tck = tck_phase & ~tck_held;
+    if (tck_phase) -> tck_slot;
+  end
 end
 
 // PORTS
--- a/tb/wfs_model_pkg.sv
+++ b/tb/wfs_model_pkg.sv
@@ -459,6 +459,13 @@
       status_aborted = 1'b1;
     endfunction
 
+    // A scan shift clears DONE and drops a pending request, as Test-Logic-Reset does, and
+    // leaves ABORTED as it was.
+    function void scan_shift();
+      status_busy = 1'b0;
+      status_done = 1'b0;
+    endfunction
+
     // FAIL and the addresses read zero unless DONE is set.
     function bit [122:0] bist_status();
       if (status_done) return {status_aborted, status_address, status_fail, status_busy, 1'b1};
--- a/tb/wfs_port_agent.svh
+++ b/tb/wfs_port_agent.svh
@@ -11,7 +11,8 @@
   CORE_RELEASE,
   TAP_STEP,
   TAP_RESET,
-  TAP_RELEASE
+  TAP_RELEASE,
+  SCAN_TEST
 } port_action_t;
 
 typedef struct packed {
@@ -28,6 +29,8 @@
   bit [1:0]     mark;          // TAP_STEP: 1 keeps the edge as update time, 2 as capture time
   bit           release_core;  // TAP_STEP: release rst_core_n on the first falling clk_core edge after tms is set
   int           delay_ps;      // CORE_RESET: from the falling clk_core edge, 0 for a quarter period
+  bit           scan_enable;   // SCAN_TEST: scan_en while the clocks are held
+  int           shift_cycles;  // SCAN_TEST: test clock cycles in each shift, 0 for none
 } port_command_t;
 
 port_command_t port_commands [$];
@@ -47,6 +50,8 @@
 longint        core_release_cycle = 0;
 realtime       core_reset_time = 0.0;
 realtime       core_release_time = 0.0;
+realtime       scan_end_time = 0.0;
+longint unsigned scan_pattern = 64'h2545_F491_4F6C_DD1D;
 
 task automatic agent_apb(port_command_t command);
   int waited = 0;
@@ -118,6 +123,48 @@
   if (tdo_en !== command.shifting) report_error($sformatf("tdo_en is %b, expected %b", tdo_en, command.shifting));
 endtask
 
+// SCAN TEST
+// tck and the functional clocks stop low before scan_en rises. A shift, one capture cycle
+// and another shift then run on the test clock. scan_en falls 20 ns before a rising edge of
+// tck's grid, and every clock starts again at once, so that edge is the TAP's first one
+// after the scan test.
+task automatic test_clock_cycles(int count);
+  repeat (count) begin
+    scan_pattern ^= scan_pattern << 13;
+    scan_pattern ^= scan_pattern >> 7;
+    scan_pattern ^= scan_pattern << 17;
+    scan_in = scan_pattern[7:0];
+    #(20ns);
+    test_clock = 1'b1;
+    #(20ns);
+    test_clock = 1'b0;
+  end
+endtask
+
+task automatic agent_scan_test(port_command_t command);
+  clocks_held = 1'b1;
+  tck_held = 1'b1;
+  wait (!core_clock && !apb_clock && !tck);
+  #(20ns);
+  scan_en = command.scan_enable;
+  if (command.shift_cycles > 0) begin
+    test_clock_cycles(command.shift_cycles);
+    scan_en = 1'b0;
+    test_clock_cycles(1);
+    scan_en = 1'b1;
+    test_clock_cycles(command.shift_cycles);
+  end else begin
+    #(200ns);
+  end
+  @(tck_slot);
+  #(30ns);
+  scan_en = 1'b0;
+  scan_in = '0;
+  scan_end_time = $realtime;
+  clocks_held = 1'b0;
+  tck_held = 1'b0;
+endtask
+
 initial begin : port_agent
   port_command_t command;
   forever begin
@@ -167,6 +214,7 @@
         tms = 1'b0;
         @(posedge tck);
       end
+      SCAN_TEST: agent_scan_test(command);
       default: ;
     endcase
     port_done++;
--- a/tb/wfs_scan_test.svh
+++ b/tb/wfs_scan_test.svh
@@ -0,0 +1,122 @@
+// BIST STATUS ACROSS A SCAN TEST
+
+localparam int SCAN_SHIFT_CYCLES = 600;   // longer than every chain
+
+bit scan_mode_now = 1'b0;
+
+task scan_mode_to(bit value);
+  set_scan_mode(value);
+  scan_mode_now = value;
+endtask
+
+task check_idcode();
+  bit [3:0]   captured;
+  bit [127:0] data;
+  tap_instruction(IR_IDCODE, captured);
+  tap_data(32, '0, data);
+  if (data[31:0] !== IDCODE_VALUE) report_error($sformatf("IDCODE reads %h, expected %h", data[31:0], IDCODE_VALUE));
+endtask
+
+// The TAP waits in Capture-DR of BIST_STATUS while every clock is held, so the first tck edge
+// after scan_en falls captures the status, and the shift that follows reads it out.
+task scan_then_read(input bit enable, input int shift_cycles, input string when);
+  bit [3:0]      captured;
+  bit [127:0]    status;
+  port_command_t command = '0;
+
+  tap_instruction(IR_BIST_STATUS, captured);
+  port_wait();
+  tap_bits.delete();
+  tap_queue(1'b1);
+  tap_queue(1'b0);
+  command.action = SCAN_TEST;
+  command.scan_enable = enable;
+  command.shift_cycles = shift_cycles;
+  port_queue(command);
+  for (int i = 0; i < STATUS_BITS; i++) tap_queue(i == STATUS_BITS - 1, 1'b0, 1'b1, i == 0 ? 2'd2 : 2'd0);
+  tap_queue(1'b1);
+  tap_queue(1'b0);
+  port_wait();
+  if (tap_capture_time - scan_end_time > 1.5 * tck_period) begin
+    report_error("stimulus: BIST_STATUS was not captured on the first tck edge after scan_en fell");
+  end
+
+  if (enable && scan_mode_now) foreach (models[i]) models[i].scan_shift();
+  status = '0;
+  for (int i = 0; i < STATUS_BITS; i++) status[i] = tap_bits[2 + i];
+  if (status[122:0] !== models[0].bist_status()) begin
+    report_error($sformatf("BIST_STATUS %s reads %h, expected %h", when, status[122:0], models[0].bist_status()));
+  end
+endtask
+
+// A full scan test leaves every register of the core and the APB side as shifted, so their
+// outputs are not judged until both resets have acted.
+task scan_test(string when);
+  output_checks = 1'b0;
+  scan_then_read(1'b1, SCAN_SHIFT_CYCLES, when);
+endtask
+
+task reset_after_scan_test();
+  assert_apb_reset();
+  assert_core_reset();
+  idle_core(8);
+  release_apb_reset();
+  release_core_reset();
+  idle_core(20);
+  output_checks = 1'b1;
+endtask
+
+// scan_status: DONE with a stuck bit in template bank 2, each combination of scan_mode and
+// scan_en with every clock held, a scan test with DONE set, then a run in scan mode (RV-8)
+task run_scan_status();
+  bit [11:0] stuck = 12'd1 << STUCK_MEMORY;
+  bit [11:0] every = '1;
+  measure_clocks();
+  check_idcode();
+
+  status_run(stuck, STUCK_ADDRESS, "of a run with a stuck bit");
+
+  // scan_mode and scan_en with every clock held
+  for (int mode = 0; mode < 2; mode++) begin
+    if (mode == 1) scan_mode_to(1'b1);
+    for (int enable = 0; enable < 2; enable++) begin
+      scan_then_read(enable[0], 0, $sformatf("after scan_en %0d with scan_mode %0d and the clocks held", enable, mode));
+    end
+  end
+
+  // scan test with DONE set
+  scan_mode_to(1'b0);
+  status_run(stuck, STUCK_ADDRESS, "of the run after DONE was cleared");
+  scan_mode_to(1'b1);
+  scan_test("in the first tck cycle after a scan test with DONE set");
+  reset_after_scan_test();
+
+  // With scan_mode set and scan_en low every SRAM read register gives zero, so each memory
+  // fails at address 0.
+  status_run(every, '0, "of a run in scan mode after the scan test");
+  scan_mode_to(1'b0);
+  expect_bist_status(models[0].bist_status(), "after SCAN_CONFIG is written back to 0 after the scan test");
+  pulse_core_reset();
+  expect_bist_status(models[0].bist_status(), "after rst_core_n following the run in scan mode");
+endtask
+
+// scan_request: a scan test that meets a pending request, then BIST_START after a core
+// reset (RV-9)
+task run_scan_request();
+  bit [11:0] stuck = 12'd1 << STUCK_MEMORY;
+  measure_clocks();
+
+  scan_mode_to(1'b1);
+  request_bist();
+  idle_core(1500);
+  expect_bist_status(models[0].bist_status(), "during the run before the scan test");
+  scan_test("in the first tck cycle after a scan test with a run pending");
+
+  // The run would have ended by now, had the core kept the request.
+  idle_core(7000);
+  expect_bist_status(models[0].bist_status(), "once that run would have ended");
+
+  scan_mode_to(1'b0);
+  reset_after_scan_test();
+  status_run(stuck, STUCK_ADDRESS, "of the run after the scan test and a core reset");
+endtask
--- a/tb/wfs_tap_tasks.svh
+++ b/tb/wfs_tap_tasks.svh
@@ -6,7 +6,7 @@
 localparam bit [3:0] IR_BIST_STATUS = 4'b0101;
 localparam bit [3:0] IR_SCAN_CONFIG = 4'b0110;
 localparam bit [3:0] IR_BYPASS = 4'b1111;
-localparam bit [31:0] IDCODE_VALUE = 32'h2574_6001;
+localparam bit [31:0] IDCODE_VALUE = 32'h3574_6001;
 localparam int STATUS_BITS = 123;
 
 function void port_queue(port_command_t command);
