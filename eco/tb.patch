Release 1.1 testbench checks that BIST_STATUS keeps a run's results across a core reset and that scan mode clears DONE.

diff -ruN a/tb/maltonic_wfs_tb.sv b/tb/maltonic_wfs_tb.sv
--- a/tb/maltonic_wfs_tb.sv
+++ b/tb/maltonic_wfs_tb.sv
@@ -669,7 +669,7 @@
     realtime bist_end_time = 0.0;
 
     task run_bist(input bit restart_midway = 1'b0, input bit [11:0] failing = 12'd0, input bit loaded = 1'b0,
-                  input bit hold_known = 1'b0);
+                  input bit hold_known = 1'b0, input int scan_exit = 0);
       bit [3:0]   captured;
       bit [127:0] status;
       bit         done = 1'b0;
@@ -682,6 +682,12 @@
       start = tap_update_cycle;
       start_time = tap_update_time;
       if (!hold_known) foreach (models[i]) models[i].bist_request(start + 6);
+
+      // DONE is set only with scan_mode clear, so a run started in scan mode leaves it on the way
+      if (scan_exit > 0) begin
+        idle_core(scan_exit);
+        set_scan_mode(1'b0);
+      end
       tap_instruction(IR_BIST_STATUS, captured);
 
       while (!done && polls < 400) begin
@@ -709,7 +715,7 @@
         bist_start_time = start_time;
         bist_end_time = tap_capture_time;
       end
-      foreach (models[i]) models[i].bist_done();
+      foreach (models[i]) models[i].bist_done(failing);
 
       tap_data(STATUS_BITS, '0, status);
       check_bist_status(status, failing, 9'd0);
@@ -737,6 +743,7 @@
 
     `include "wfs_bist_collision.svh"
     `include "wfs_bist_recovery.svh"
+    `include "wfs_bist_status.svh"
 
     // TESTS
     // Every test starts from a capture and clear frame of the current image, whose control
@@ -1039,13 +1046,12 @@
 
       // With scan_mode set every SRAM read register gives zero, so March C- must fail each
       // memory at address 0 in its r1 pass. This shows every collar's compare and record path.
+      // Scan mode is left 2,500 cycles into the run, after that pass and before done.
       idle_core(200);
-      run_bist(1'b0, 12'hFFF);
+      run_bist(1'b0, 12'hFFF, 1'b0, 1'b0, 2500);
       tap_instruction(IR_SCAN_CONFIG, captured);
-
-      tap_data(1, 128'd0, data);
-      if (data[0] !== 1'b1) report_error("SCAN_CONFIG did not hold 1");
       tap_data(1, 128'd1, data);
+      if (data[0] !== 1'b0) report_error("SCAN_CONFIG did not hold 0");
       tap_reset_pulse();
       tap_instruction(IR_SCAN_CONFIG, captured);
       tap_data(1, 128'd0, data);
@@ -1292,6 +1298,8 @@
       "tap":      sequences.run_tap();
       "resets":   sequences.run_resets();
       "scan":     sequences.run_scan_mode();
+      "bist_status": sequences.run_bist_status();
+      "bist_stuck":  sequences.run_bist_stuck();
       default:    report_error($sformatf("no test named %s", test_name));
     endcase
     sequences.finish_run();
diff -ruN a/tb/wfs_bist_recovery.svh b/tb/wfs_bist_recovery.svh
--- a/tb/wfs_bist_recovery.svh
+++ b/tb/wfs_bist_recovery.svh
@@ -8,7 +8,9 @@
   bit [127:0] status;
   tap_instruction(IR_BIST_STATUS, captured);
   tap_data(STATUS_BITS, '0, status);
-  if (status[122:0] !== expected) report_error($sformatf("BIST_STATUS %s reads %h", when, status[122:0]));
+  if (status[122:0] !== expected) begin
+    report_error($sformatf("BIST_STATUS %s reads %h, expected %h", when, status[122:0], expected));
+  end
 endtask
 
 task recover_aborted_bist(bit with_trst);
diff -ruN a/tb/wfs_bist_status.svh b/tb/wfs_bist_status.svh
--- a/tb/wfs_bist_status.svh
+++ b/tb/wfs_bist_status.svh
@@ -0,0 +1,249 @@
+// BIST STATUS ACROSS A CORE RESET
+
+localparam int SCAN_EXIT_CYCLES = 2500;   // past the r1 pass at address 0, well before done
+localparam int STUCK_MEMORY = 5;          // template bank 2
+localparam bit [8:0] STUCK_ADDRESS = 9'd300;
+
+// CLOCK EDGES
+// Both clocks are measured once, because the simulator rounds their half periods. Later
+// edges then follow by arithmetic.
+realtime core_edge;
+realtime core_period;
+realtime tck_edge;
+realtime tck_period;
+
+task measure_clocks();
+  @(posedge clk_core);
+  core_edge = $realtime;
+  @(posedge clk_core);
+  core_period = $realtime - core_edge;
+  core_edge = $realtime;
+  @(posedge tck);
+  tck_edge = $realtime;
+  @(posedge tck);
+  tck_period = $realtime - tck_edge;
+  tck_edge = $realtime;
+endtask
+
+// first edge strictly after a time
+function realtime edge_after(realtime moment, realtime origin, realtime period);
+  return origin + period * ($floor((moment - origin) / period + 1.0e-6) + 1.0);
+endfunction
+
+// DONE LATENCY
+// The TAP sets DONE on the first tck edge that follows, by a fixed delay, the first
+// clk_core edge after the request rose. Every capture of DONE bounds that delay from one
+// side. Each run aims its first capture at the middle of the bounds, and the reset after
+// DONE is aimed with what they leave.
+realtime request_seen;
+realtime delay_low = 0.0;
+realtime delay_high = 0.0;   // 0 until a capture has seen DONE
+
+function void note_capture(bit done, realtime capture);
+  realtime bound = capture - tck_period - request_seen;
+  if (done && (delay_high == 0.0 || bound < delay_high)) delay_high = bound;
+  if (!done && bound > delay_low) delay_low = bound;
+  if (delay_high != 0.0 && delay_low >= delay_high) report_error("stimulus: the DONE latency bounds cross");
+endfunction
+
+// tck edge on which DONE is set for a request seen at the given time, 0 while two edges are open
+function realtime done_edge(realtime seen);
+  realtime early = edge_after(seen + delay_low, tck_edge, tck_period);
+  realtime late = edge_after(seen + delay_high - 0.001, tck_edge, tck_period);
+  if (delay_high == 0.0 || late - early > tck_period / 2.0) return 0.0;
+  return early;
+endfunction
+
+// TAP STEPS
+task set_scan_mode(bit value);
+  bit [3:0]   captured;
+  bit [127:0] data;
+  tap_instruction(IR_SCAN_CONFIG, captured);
+  tap_data(1, {127'd0, value}, data);
+  if (data[0] !== !value) report_error($sformatf("SCAN_CONFIG did not hold %b", !value));
+  if (value) foreach (models[i]) models[i].scan_mode_set();
+endtask
+
+task request_bist(bit release_core = 1'b0);
+  port_wait();
+  tap_bits.delete();
+  tap_queue_instruction(IR_BIST_START, release_core);
+  port_wait();
+  void'(tap_captured_instruction());
+  request_seen = edge_after(tap_update_time + tck_period, core_edge, core_period);
+  foreach (models[i]) models[i].bist_request(tap_update_cycle + 6);
+endtask
+
+task pulse_core_reset();
+  assert_core_reset();
+  idle_core(8);
+  release_core_reset();
+  idle_core(20);
+endtask
+
+// The step queued just after a falling tck edge starts on the next one, and its rising
+// edge comes 1.5 periods after the reference.
+task aimed_poll(output bit done);
+  realtime target = request_seen + (delay_low + delay_high) / 2.0 + tck_period;
+  realtime reference;
+  int      steps;
+  while ($realtime < target - 20.0 * tck_period) @(negedge clk_core);
+  port_wait();
+  @(negedge tck);
+  reference = $realtime;
+  steps = int'($floor((target - reference) / tck_period - 3.5 + 0.5));
+  if (steps < 0) steps = 0;
+  tap_poll_done(done, steps);
+  note_capture(done, tap_capture_time);
+endtask
+
+// RUNS
+// A run in scan mode finds every SRAM read register at zero, so each memory fails at
+// address 0. It leaves scan mode on the way, since DONE is set only with scan_mode clear.
+task status_run(bit in_scan_mode, bit [11:0] failing, bit [8:0] address, string when);
+  bit [3:0] captured;
+  bit       done = 1'b0;
+  int       polls = 0;
+  int       cycles;
+  longint   start;
+
+  if (in_scan_mode) set_scan_mode(1'b1);
+  request_bist();
+  start = tap_update_cycle;
+  if (in_scan_mode) begin
+    idle_core(SCAN_EXIT_CYCLES);
+    set_scan_mode(1'b0);
+  end
+  tap_instruction(IR_BIST_STATUS, captured);
+
+  if (delay_high != 0.0) aimed_poll(done);
+  while (!done && polls < 400) begin
+    tap_poll_done(done);
+    note_capture(done, tap_capture_time);
+    polls++;
+  end
+  cycles = int'(tap_capture_cycle - start);
+  if (!done) report_error($sformatf("BIST never reported DONE %s", when));
+  if (cycles < 5120) report_error($sformatf("DONE after %0d cycles %s, before a complete run", cycles, when));
+  if (cycles >= 6000) report_error($sformatf("BIST took %0d cycles %s", cycles, when));
+  if (cycles > bist_cycles_worst) bist_cycles_worst = cycles;
+
+  foreach (models[i]) models[i].bist_done(failing, address);
+  expect_bist_status(models[0].bist_status(), when);
+endtask
+
+// RESET IN THE FIRST CYCLE AFTER DONE
+// A failing run sets DONE on a tck edge known in advance. The reset is queued on the last
+// clk_core edge before DONE, so the agent asserts it 0.75 periods after the first edge after
+// DONE. The status is read while the reset is held, and BIST_START is loaded so that its
+// Update-IR falls in the first tck cycle after the release. Its request may count as held
+// across the reset or as a new one, so ABORTED and DONE from a complete run are both right.
+task reset_after_done();
+  bit [3:0]   captured;
+  bit [127:0] status;
+  realtime    reference;
+  realtime    done_time = 0.0;
+  realtime    first_edge;
+  int         lead = 0;
+  int         polls = 0;
+  int         cycles;
+  longint     start;
+
+  // Eight idle leads give four phases of the request against clk_core. Where none of them
+  // puts DONE on one edge, a passing run narrows the bounds.
+  for (int attempt = 0; attempt < 6 && done_time == 0.0; attempt++) begin
+    if (attempt > 0) status_run(1'b0, '0, '0, "in a run that narrows the DONE latency");
+    set_scan_mode(1'b1);
+    port_wait();
+    @(negedge tck);
+    reference = $realtime;
+    for (lead = 0; lead < 8 && done_time == 0.0; lead++) begin
+      realtime update = reference + (lead + 9.5) * tck_period;
+      done_time = done_edge(edge_after(update + tck_period, core_edge, core_period));
+    end
+    if (done_time == 0.0) set_scan_mode(1'b0);
+  end
+  if (done_time == 0.0) begin
+    report_error("stimulus: no lead puts DONE on one tck edge");
+    return;
+  end
+  lead--;
+
+  repeat (lead) tap_queue(1'b0);
+  request_bist();
+  if (done_edge(request_seen) - done_time > 1.0 || done_time - done_edge(request_seen) > 1.0) begin
+    report_error("stimulus: BIST_START missed its planned edge");
+  end
+  idle_core(SCAN_EXIT_CYCLES);
+  set_scan_mode(1'b0);
+
+  first_edge = edge_after(done_time, core_edge, core_period);
+  while ($realtime < first_edge - core_period - 0.001) @(posedge clk_core);
+  foreach (models[i]) models[i].bist_done(12'hFFF, 9'd0);
+  assert_core_reset();
+  if (core_reset_time <= first_edge || core_reset_time >= first_edge + core_period) begin
+    report_error($sformatf("stimulus: core reset at %0.3f ns, DONE at %0.3f ns", core_reset_time, done_time));
+  end
+  $display("DONE set at %0.3f ns, core reset asserted at %0.3f ns", done_time, core_reset_time);
+  expect_bist_status(models[0].bist_status(), "while rst_core_n is held from the first cycle after DONE");
+  idle_core(8);
+
+  request_bist(1'b1);
+  start = tap_update_cycle;
+  if (tap_update_time <= core_release_time || tap_update_time - core_release_time >= tck_period) begin
+    report_error("stimulus: Update-IR of BIST_START missed the first tck cycle after the release");
+  end
+
+  tap_instruction(IR_BIST_STATUS, captured);
+  do begin
+    tap_data(STATUS_BITS, '0, status);
+    polls++;
+  end while (status[0] !== 1'b1 && status[122] !== 1'b1 && polls < 20);
+  cycles = int'(tap_capture_cycle - start);
+  if (status[122] === 1'b1) begin
+    foreach (models[i]) models[i].bist_refused();
+    $display("BIST_START in the first tck cycle after the release: ABORTED");
+  end else if (status[0] === 1'b1) begin
+    if (cycles < 5120) report_error($sformatf("DONE %0d cycles after BIST_START right after rst_core_n", cycles));
+    foreach (models[i]) models[i].bist_done();
+    $display("BIST_START in the first tck cycle after the release: DONE after %0d cycles", cycles);
+  end else begin
+    report_error("BIST_START right after rst_core_n gave neither DONE nor ABORTED");
+  end
+  expect_bist_status(models[0].bist_status(), "after BIST_START in the first tck cycle after rst_core_n");
+endtask
+
+// bist_status: DONE and the results across rst_core_n, after passing and failing runs, and
+// scan mode clearing DONE
+task run_bist_status();
+  measure_clocks();
+
+  status_run(1'b0, '0, '0, "of a passing run");
+  pulse_core_reset();
+  expect_bist_status(models[0].bist_status(), "after rst_core_n following a passing run");
+  status_run(1'b0, '0, '0, "of the run after that reset");
+
+  status_run(1'b1, 12'hFFF, 9'd0, "of a failing run");
+  pulse_core_reset();
+  expect_bist_status(models[0].bist_status(), "after rst_core_n following a failing run");
+  status_run(1'b1, 12'hFFF, 9'd0, "of the failing run after that reset");
+
+  set_scan_mode(1'b1);
+  expect_bist_status(models[0].bist_status(), "after SCAN_CONFIG set to 1 following DONE");
+  set_scan_mode(1'b0);
+  expect_bist_status(models[0].bist_status(), "after SCAN_CONFIG set back to 0");
+  status_run(1'b0, '0, '0, "of the run after scan mode");
+
+  reset_after_done();
+  status_run(1'b0, '0, '0, "of the run after the reset in the first cycle after DONE");
+endtask
+
+// bist_stuck: only the ECO bench supplies template bank 2 with a bit stuck at 1
+task run_bist_stuck();
+  bit [11:0] failing = 12'd1 << STUCK_MEMORY;
+  measure_clocks();
+  status_run(1'b0, failing, STUCK_ADDRESS, "of a run with a stuck bit");
+  pulse_core_reset();
+  expect_bist_status(models[0].bist_status(), "after rst_core_n following a run with a stuck bit");
+  status_run(1'b0, failing, STUCK_ADDRESS, "of the run after that reset");
+endtask
diff -ruN a/tb/wfs_model_pkg.sv b/tb/wfs_model_pkg.sv
--- a/tb/wfs_model_pkg.sv
+++ b/tb/wfs_model_pkg.sv
@@ -296,6 +296,13 @@
     bit [7:0]  frame_errors = 8'd0;
     bit [11:0] band_pixels [];
 
+    // BIST_STATUS as the TAP must show it
+    bit         status_done = 1'b0;
+    bit         status_busy = 1'b0;
+    bit         status_aborted = 1'b0;
+    bit [11:0]  status_fail = '0;
+    bit [107:0] status_address = '0;
+
     // scheduler and results
     longint         last_open = -100000;
     model_slot      pending [$];
@@ -330,6 +337,11 @@
       copy.in_reset = in_reset;
       copy.phase_origin = phase_origin;
       copy.bist_busy = bist_busy;
+      copy.status_done = status_done;
+      copy.status_busy = status_busy;
+      copy.status_aborted = status_aborted;
+      copy.status_fail = status_fail;
+      copy.status_address = status_address;
       copy.in_frame = in_frame;
       copy.row = row;
       copy.col = col;
@@ -430,10 +442,32 @@
       return missing;
     endfunction
 
+    // A core reset leaves the status alone. A run that it ends is reported by bist_refused,
+    // and DONE keeps the results of the last complete run.
     function void bist_request(longint now);
       cut(now, -1, -1);
       in_frame = 1'b0;
       bist_busy = 1'b1;
+      status_busy = 1'b1;
+      status_done = 1'b0;
+      status_aborted = 1'b0;
+    endfunction
+
+    function void bist_refused();
+      bist_busy = 1'b0;
+      status_busy = 1'b0;
+      status_aborted = 1'b1;
+    endfunction
+
+    // scan mode clears DONE
+    function void scan_mode_set();
+      status_done = 1'b0;
+    endfunction
+
+    // FAIL and the addresses read zero unless DONE is set.
+    function bit [122:0] bist_status();
+      if (status_done) return {status_aborted, status_address, status_fail, status_busy, 1'b1};
+      return {status_aborted, 120'd0, status_busy, 1'b0};
     endfunction
 
     // A hold that starts in a known cycle lets every slot that opens by then run.
@@ -448,8 +482,12 @@
     endfunction
 
     // March C- ends with a pass of w0 and r0, so every memory holds zeros afterwards.
-    function void bist_done();
+    function void bist_done(bit [11:0] failing = '0, bit [8:0] address = '0);
       bist_busy = 1'b0;
+      status_busy = 1'b0;
+      status_done = 1'b1;
+      status_fail = failing;
+      for (int m = 0; m < 12; m++) status_address[9 * m +: 9] = failing[m] ? address : 9'd0;
       for (int i = 0; i < SUBAPERTURES; i++) begin
         for (int j = 0; j < WINDOW_PIXELS; j++) templates[i][j] = 16'd0;
         template_known[i] = 1'b1;
diff -ruN a/tb/wfs_port_agent.svh b/tb/wfs_port_agent.svh
--- a/tb/wfs_port_agent.svh
+++ b/tb/wfs_port_agent.svh
@@ -43,6 +43,8 @@
 realtime       tap_capture_time = 0.0;
 longint        core_reset_cycle = 0;
 longint        core_release_cycle = 0;
+realtime       core_reset_time = 0.0;
+realtime       core_release_time = 0.0;
 
 task automatic agent_apb(port_command_t command);
   int waited = 0;
@@ -128,12 +130,14 @@
         #(period_ns / 4.0 * 1ns);
         rst_core_n = 1'b0;
         core_reset_cycle = cycle;
+        core_reset_time = $realtime;
         on_core_reset();
       end
       CORE_RELEASE: begin
         @(negedge clk_core);
         rst_core_n = 1'b1;
         core_release_cycle = cycle;
+        core_release_time = $realtime;
         on_core_release();
       end
       TAP_STEP: begin
diff -ruN a/tb/wfs_tap_tasks.svh b/tb/wfs_tap_tasks.svh
--- a/tb/wfs_tap_tasks.svh
+++ b/tb/wfs_tap_tasks.svh
@@ -45,12 +45,19 @@
 endfunction
 
 // From Run-Test/Idle through Shift-IR and Update-IR back to Run-Test/Idle, ten TCK cycles.
-function void tap_queue_instruction(bit [3:0] code);
+// With release_core the core reset is released in Exit1-IR, so that Update-IR follows in
+// the first tck cycle after the release.
+function void tap_queue_instruction(bit [3:0] code, bit release_core = 1'b0);
   tap_queue(1'b1);
   tap_queue(1'b1);
   tap_queue(1'b0);
   tap_queue(1'b0);
   for (int i = 0; i < 4; i++) tap_queue(i == 3, code[i], 1'b1);
+  if (release_core) begin
+    port_command_t command = '0;
+    command.action = CORE_RELEASE;
+    port_queue(command);
+  end
   tap_queue(1'b1, 1'b0, 1'b0, 2'd1);
   tap_queue(1'b0);
 endfunction
@@ -84,10 +91,12 @@
   for (int i = 0; i < length; i++) data_out[i] = tap_bits[3 + i];
 endtask
 
-// Shifts only the first bit of BIST_STATUS, which is DONE.
-task tap_poll_done(output bit done);
+// Shifts only the first bit of BIST_STATUS, which is DONE, after some idle cycles in
+// Run-Test/Idle. The capture edge is kept as the capture time.
+task tap_poll_done(output bit done, input int idle_steps = 0);
   port_wait();
   tap_bits.delete();
+  repeat (idle_steps) tap_queue(1'b0);
   tap_queue(1'b1);
   tap_queue(1'b0);
   tap_queue(1'b0, 1'b0, 1'b0, 2'd2);
@@ -95,5 +104,5 @@
   tap_queue(1'b1);
   tap_queue(1'b0);
   port_wait();
-  done = tap_bits[3];
+  done = tap_bits[idle_steps + 3];
 endtask
