// BIST STATUS ACROSS A CORE RESET

localparam int STUCK_MEMORY = 5;          // template bank 2
localparam bit [8:0] STUCK_ADDRESS = 9'd300;

// CLOCK EDGES
// Both clocks are measured once, because the simulator rounds their half periods. Later
// edges then follow by arithmetic.
realtime core_edge;
realtime core_period;
realtime tck_edge;
realtime tck_period;

task measure_clocks();
  @(posedge clk_core);
  core_edge = $realtime;
  @(posedge clk_core);
  core_period = $realtime - core_edge;
  core_edge = $realtime;
  @(posedge tck);
  tck_edge = $realtime;
  @(posedge tck);
  tck_period = $realtime - tck_edge;
  tck_edge = $realtime;
endtask

// first edge strictly after a time
function realtime edge_after(realtime moment, realtime origin, realtime period);
  return origin + period * ($floor((moment - origin) / period + 1.0e-6) + 1.0);
endfunction

// DONE LATENCY
// The TAP sets DONE on the first tck edge that follows, by a fixed delay, the first
// clk_core edge after the request rose. Every capture of DONE bounds that delay from one
// side. Each run aims its first capture at the middle of the bounds, and the resets near
// DONE are aimed with what they leave.
realtime request_seen;
realtime delay_low = 0.0;
realtime delay_high = 0.0;   // 0 until a capture has seen DONE

function void note_capture(bit done, realtime capture);
  realtime bound = capture - tck_period - request_seen;
  if (done && (delay_high == 0.0 || bound < delay_high)) delay_high = bound;
  if (!done && bound > delay_low) delay_low = bound;
  if (delay_high != 0.0 && delay_low >= delay_high) report_error("stimulus: the DONE latency bounds cross");
endfunction

// tck edge on which DONE is set for a request seen at the given time, 0 while two edges are open
function realtime done_edge(realtime seen);
  realtime early = edge_after(seen + delay_low, tck_edge, tck_period);
  realtime late = edge_after(seen + delay_high - 0.001, tck_edge, tck_period);
  if (delay_high == 0.0 || late - early > tck_period / 2.0) return 0.0;
  return early;
endfunction

// Last clk_core edge on which the core's done can rise, taking DONE to follow on the third
// tck edge after it. Were it the fourth, done would rise one tck period earlier.
function realtime latest_rise(realtime seen);
  return edge_after(seen + delay_high - 2.0 * tck_period - core_period, core_edge, core_period);
endfunction

// TAP STEPS
task set_scan_mode(bit value);
  bit [3:0]   captured;
  bit [127:0] data;
  tap_instruction(IR_SCAN_CONFIG, captured);
  tap_data(1, {127'd0, value}, data);
  if (data[0] !== !value) report_error($sformatf("SCAN_CONFIG did not hold %b", !value));
endtask

task request_bist(int release_step = 0);
  port_wait();
  tap_bits.delete();
  tap_queue_instruction(IR_BIST_START, release_step);
  port_wait();
  void'(tap_captured_instruction());
  request_seen = edge_after(tap_update_time + tck_period, core_edge, core_period);
  foreach (models[i]) models[i].bist_request(tap_update_cycle + 6);
endtask

task pulse_core_reset();
  assert_core_reset();
  idle_core(8);
  release_core_reset();
  idle_core(20);
endtask

// The agent takes a command on the falling clk_core edge after it is queued and waits for
// the next one, so a command queued on a rising edge starts 1.5 periods later.
task assert_core_reset_at(realtime moment);
  port_command_t command = '0;
  realtime       queue_edge = edge_after(moment - 2.6 * core_period, core_edge, core_period);
  port_wait();
  while ($realtime < queue_edge - 0.001) @(posedge clk_core);
  command.action = CORE_RESET;
  command.delay_ps = int'((moment - queue_edge - 1.5 * core_period) * 1000.0);
  port_queue(command);
  port_wait();
  if (core_reset_time - moment > 0.01 || moment - core_reset_time > 0.01) begin
    report_error($sformatf("stimulus: core reset at %0.3f ns, aimed at %0.3f ns", core_reset_time, moment));
  end
endtask

// The step queued just after a falling tck edge starts on the next one, and its rising
// edge comes 1.5 periods after the reference.
task aimed_poll(output bit done);
  realtime target = request_seen + (delay_low + delay_high) / 2.0 + tck_period;
  realtime reference;
  int      steps;
  while ($realtime < target - 20.0 * tck_period) @(negedge clk_core);
  port_wait();
  @(negedge tck);
  reference = $realtime;
  steps = int'($floor((target - reference) / tck_period - 3.5 + 0.5));
  if (steps < 0) steps = 0;
  tap_poll_done(done, steps);
  note_capture(done, tap_capture_time);
endtask

// RUNS
task status_run(bit [11:0] failing, bit [8:0] address, string when);
  bit [3:0] captured;
  bit       done = 1'b0;
  int       polls = 0;
  int       cycles;
  longint   start;

  request_bist();
  start = tap_update_cycle;
  tap_instruction(IR_BIST_STATUS, captured);

  if (delay_high != 0.0) aimed_poll(done);
  while (!done && polls < 400) begin
    tap_poll_done(done);
    note_capture(done, tap_capture_time);
    polls++;
  end
  cycles = int'(tap_capture_cycle - start);
  if (!done) report_error($sformatf("BIST never reported DONE %s", when));
  if (cycles < 5120) report_error($sformatf("DONE after %0d cycles %s, before a complete run", cycles, when));
  if (cycles >= 6000) report_error($sformatf("BIST took %0d cycles %s", cycles, when));
  if (cycles > bist_cycles_worst) bist_cycles_worst = cycles;

  foreach (models[i]) models[i].bist_done(failing, address);
  expect_bist_status(models[0].bist_status(), when);
endtask

// LEAD BEFORE BIST_START
// The instruction is queued on a falling tck edge after some idle steps, and its request is
// seen on the first clk_core edge after Update-IR ends. Eight leads give four phases of that
// edge against tck. The first lead is taken for which the bounds put DONE on one tck edge
// and, with need_gap, leave a quarter clk_core period between the latest rise of done and
// the tck edge that takes it. Where no lead does, a complete run narrows the bounds.
task plan_lead(input bit [11:0] failing, input bit [8:0] address, input bit need_gap,
               output realtime done_time);
  realtime reference;
  realtime seen;
  int      lead = 0;

  done_time = 0.0;
  for (int attempt = 0; attempt < 6 && done_time == 0.0; attempt++) begin
    if (attempt > 0) status_run(failing, address, "of a run that narrows the DONE latency");
    port_wait();
    @(negedge tck);
    reference = $realtime;
    for (lead = 0; lead < 8; lead++) begin
      seen = edge_after(reference + (lead + 10.5) * tck_period, core_edge, core_period);
      done_time = done_edge(seen);
      if (need_gap && done_time - 2.0 * tck_period - latest_rise(seen) < core_period / 4.0) done_time = 0.0;
      if (done_time != 0.0) break;
    end
  end
  if (done_time == 0.0) begin
    report_error("stimulus: no lead puts DONE on one tck edge");
    return;
  end
  repeat (lead) tap_queue(1'b0);
endtask

task check_done_plan(realtime done_time);
  realtime planned = done_edge(request_seen);
  if (planned - done_time > 1.0 || done_time - planned > 1.0) begin
    report_error("stimulus: BIST_START missed its planned edge");
  end
endtask

// RESET IN THE FIRST CYCLE AFTER DONE
// The reset is asserted 0.75 periods after the first clk_core edge after DONE, and the status
// is read while it is held. BIST_START is then loaded with the release in Exit1-IR or inside
// Update-IR. Its request may count as held across the reset or as a new one, so ABORTED and
// DONE from a complete run are both right.
task reset_after_done(bit [11:0] failing, bit [8:0] address, int release_step);
  bit [3:0]   captured;
  bit [127:0] status;
  realtime    done_time;
  realtime    first_edge;
  realtime    request_edge;
  realtime    planned_edge;
  int         polls = 0;
  int         cycles;
  longint     start;

  plan_lead(failing, address, 1'b0, done_time);
  if (done_time == 0.0) return;
  request_bist();
  check_done_plan(done_time);

  first_edge = edge_after(done_time, core_edge, core_period);
  foreach (models[i]) models[i].bist_done(failing, address);
  assert_core_reset_at(first_edge + 0.75 * core_period);
  $display("DONE set at %0.3f ns, core reset asserted at %0.3f ns", done_time, core_reset_time);
  expect_bist_status(models[0].bist_status(), "while rst_core_n is held from the first cycle after DONE");
  idle_core(8);

  request_bist(release_step);
  start = tap_update_cycle;
  request_edge = tap_update_time + tck_period;
  if (release_step == 1) planned_edge = tap_update_time;
  else planned_edge = request_edge;
  if (planned_edge <= core_release_time || planned_edge - core_release_time >= tck_period) begin
    report_error($sformatf("stimulus: BIST_START with release step %0d missed the first tck edge after the release",
                           release_step));
  end

  tap_instruction(IR_BIST_STATUS, captured);
  do begin
    tap_data(STATUS_BITS, '0, status);
    polls++;
  end while (status[0] !== 1'b1 && status[122] !== 1'b1 && polls < 20);
  cycles = int'(tap_capture_cycle - start);
  if (status[122] === 1'b1) begin
    foreach (models[i]) models[i].bist_refused();
    $display("BIST_START %0.3f ns after the release of rst_core_n: ABORTED", request_edge - core_release_time);
  end else if (status[0] === 1'b1) begin
    if (cycles < 5120) report_error($sformatf("DONE %0d cycles after BIST_START right after rst_core_n", cycles));
    foreach (models[i]) models[i].bist_done(failing, address);
    $display("BIST_START %0.3f ns after the release of rst_core_n: DONE after %0d cycles",
             request_edge - core_release_time, cycles);
  end else begin
    report_error("BIST_START right after rst_core_n gave neither DONE nor ABORTED");
  end
  expect_bist_status(models[0].bist_status(), "after BIST_START in the first tck cycle after rst_core_n");
endtask

// RESET BEFORE THE TAP SETS DONE
// The core's done has risen, and the TAP has not yet set DONE. A late reset comes half a tck
// period after the edge on which the TAP takes done. An early one comes between the latest
// rise of done and that edge, so that the TAP misses the level. Either way BIST_STATUS shows
// DONE with the run's results or, once the core leaves reset, ABORTED. While the reset is
// held it shows DONE or BUSY.
task reset_before_done(bit [11:0] failing, bit [8:0] address, bit early);
  bit [3:0]   captured;
  bit [127:0] status;
  realtime    done_time;
  realtime    take_edge;
  realtime    rise;
  realtime    moment;
  string      outcome;
  string      when = early ? "a core reset after done rose, before the TAP took it" :
                             "a core reset after the TAP took done, before DONE";

  plan_lead(failing, address, early, done_time);
  if (done_time == 0.0) return;
  request_bist();
  check_done_plan(done_time);

  take_edge = done_time - 2.0 * tck_period;
  rise = latest_rise(request_seen);
  moment = early ? (rise + take_edge) / 2.0 : take_edge + tck_period / 2.0;
  assert_core_reset_at(moment);
  $display("done rises by %0.3f ns, DONE due at %0.3f ns, core reset asserted at %0.3f ns",
           rise, done_time, core_reset_time);

  tap_instruction(IR_BIST_STATUS, captured);
  tap_data(STATUS_BITS, '0, status);
  if (status[0] === 1'b1) foreach (models[i]) models[i].bist_done(failing, address);
  if (status[122:0] !== models[0].bist_status()) begin
    report_error($sformatf("BIST_STATUS during %s reads %h, expected %h", when, status[122:0],
                           models[0].bist_status()));
  end
  release_core_reset();
  idle_core(40);

  if (status[0] !== 1'b1) foreach (models[i]) models[i].bist_refused();
  expect_bist_status(models[0].bist_status(), {"after ", when});
  outcome = status[0] === 1'b1 ? "DONE" : "ABORTED";
  $display("%s: %s", when, outcome);
endtask

// bist_status: DONE and the results across rst_core_n after passing runs and after runs in
// scan mode, and resets close to DONE
task run_bist_status();
  bit [11:0] every = '1;
  measure_clocks();

  status_run('0, '0, "of a passing run");
  pulse_core_reset();
  expect_bist_status(models[0].bist_status(), "after rst_core_n following a passing run");
  status_run('0, '0, "of the run after that reset");

  // With scan_mode set and scan_en low every SRAM read register gives zero, so each memory
  // fails at address 0.
  set_scan_mode(1'b1);
  status_run(every, '0, "of a run in scan mode");
  set_scan_mode(1'b0);
  expect_bist_status(models[0].bist_status(), "after SCAN_CONFIG is written back to 0");
  pulse_core_reset();
  expect_bist_status(models[0].bist_status(), "after rst_core_n following a failing run");
  set_scan_mode(1'b1);
  status_run(every, '0, "of the run in scan mode after that reset");

  reset_after_done(every, '0, 1);
  reset_before_done(every, '0, 1'b0);
  reset_before_done(every, '0, 1'b1);
  set_scan_mode(1'b0);
  status_run('0, '0, "of the passing run after the resets near DONE");
endtask

// bist_stuck: only the ECO bench supplies template bank 2 with a bit stuck at 1
task run_bist_stuck();
  bit [11:0] failing = 12'd1 << STUCK_MEMORY;
  measure_clocks();

  status_run(failing, STUCK_ADDRESS, "of a run with a stuck bit");
  pulse_core_reset();
  expect_bist_status(models[0].bist_status(), "after rst_core_n following a run with a stuck bit");
  status_run(failing, STUCK_ADDRESS, "of the run after that reset");

  reset_after_done(failing, STUCK_ADDRESS, 2);
  status_run(failing, STUCK_ADDRESS, "of the run after the reset in the first cycle after DONE");
  reset_after_done(failing, STUCK_ADDRESS, 1);
  reset_before_done(failing, STUCK_ADDRESS, 1'b0);
  reset_before_done(failing, STUCK_ADDRESS, 1'b1);
  status_run(failing, STUCK_ADDRESS, "of the run after the resets near DONE");
endtask
