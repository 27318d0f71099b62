// SCAN MODE IN TRAFFIC

localparam int SCAN_ENTRY_TARGET = 36;        // Update-DR after the opening, while the slot streams rows 2 to 4
localparam int SCAN_ENTRY_SPREAD = 3;         // idle tck cycles move the update by 5.75 core cycles

logic [63:0] scan_records [$];
bit          scan_watch = 1'b0;

// Light only in rows 1 to 5 of columns 0 and 7 of every window, so that every interior
// product is zero and a slot gets non-zero sums only from a clock gate that passes the
// edge pixels.
function void draw_edge_windows();
  for (int r = 0; r < COLUMNS; r++) begin
    for (int c = 0; c < COLUMNS; c++) begin
      source.fill_window(r, c, 0);
      for (int y = 1; y <= 5; y++) begin
        source.image[8 * r + y][8 * c] = 12'(source.random_between(400, 1500));
        source.image[8 * r + y][8 * c + 7] = 12'(source.random_between(400, 1500));
      end
    end
  end
endfunction

task watch_scan_records();
  while (scan_watch) begin
    @(negedge clk_core);
    if (slope_valid === 1'b1) scan_records.push_back(slope_record);
  end
endtask

// A one-bit SCAN_CONFIG scan whose Update-DR edge is kept as the update time. Idle tck
// cycles ahead of it put that edge a planned number of core cycles after a slot opening.
task load_scan_config(bit value, int idle_steps = 0);
  port_wait();
  tap_bits.delete();
  repeat (idle_steps) tap_queue(1'b0);
  tap_queue(1'b1);
  tap_queue(1'b0);
  tap_queue(1'b0);
  tap_queue(1'b1, value, 1'b1);
  tap_queue(1'b1, 1'b0, 1'b0, 2'd1);
  tap_queue(1'b0);
  port_wait();
endtask

// Slots open every 64 cycles at full rate. The core clock is measured, because the
// simulator rounds its half period, and the scan is queued just after a falling tck edge,
// so that its first step starts on the next one and Update-DR comes 4.5 tck periods later.
task aim_scan_config(output int idle_steps, output longint planned);
  realtime scan_period;
  realtime scan_edge_time;
  longint  scan_edge_cycle;
  realtime update_time;
  longint  update_cycle;
  port_wait();
  @(posedge clk_core);
  scan_edge_time = $realtime;
  @(posedge clk_core);
  scan_period = $realtime - scan_edge_time;
  scan_edge_time = $realtime;
  @(negedge clk_core);
  scan_edge_cycle = cycle;
  @(negedge tck);
  for (idle_steps = 0; idle_steps < 12; idle_steps++) begin
    update_time = $realtime + 50.0 * (idle_steps + 5.5);
    update_cycle = scan_edge_cycle + longint'($floor((update_time - scan_edge_time) / scan_period));
    planned = (update_cycle - models[0].last_open) % 64;
    if (planned >= SCAN_ENTRY_TARGET - SCAN_ENTRY_SPREAD && planned <= SCAN_ENTRY_TARGET + SCAN_ENTRY_SPREAD) return;
  end
  report_error("stimulus: no idle count puts Update-DR in the slot's rows 2 to 4");
endtask

function bit has_sums(logic [63:0] value);
  return value[57:56] != 2'b11 || value[31:0] != 32'd0;
endfunction

// Records seen in scan mode, in order: functional ones with zero sums, then exactly one
// slot that was streaming at the switch, then slots read wholly in scan mode with zero
// sums and weight zero.
function void check_scan_records();
  int lit = -1;
  foreach (scan_records[i]) begin
    if (i > 0 && scan_records[i][55:48] != 8'(scan_records[i - 1][55:48] + 1)) begin
      report_error($sformatf("scan mode: record of subaperture %0d follows %0d", scan_records[i][55:48],
                             scan_records[i - 1][55:48]));
    end
    if (has_sums(scan_records[i])) begin
      if (lit >= 0) report_error($sformatf("scan mode: subaperture %0d also has non-zero sums", scan_records[i][55:48]));
      lit = i;
    end else if (lit >= 0 && i > lit + 1 && scan_records[i][47:32] != 16'd0) begin
      report_error($sformatf("scan mode: subaperture %0d has weight %0d", scan_records[i][55:48],
                             scan_records[i][47:32]));
    end
  end
  if (lit < 0) report_error("scan mode: no slot took the edge pixels in flight into its sums");
  if (scan_records.size() < 40) report_error($sformatf("scan mode: only %0d records", scan_records.size()));
  $display("scan mode: %0d records, slot in flight at record %0d", scan_records.size(), lit);
endfunction

// scan: SCAN_CONFIG set in traffic opens every clock gate, Test-Logic-Reset closes them again
task run_scan_mode();
  settings_t  settings = '{enable: 1'b1, capture: 1'b1, clear: 1'b1, gain: 9'd64, thresh: 12'd20,
                           readvar: 12'd15, smooth: 3'd2};
  bit [3:0]   captured;
  bit [127:0] data;
  int         frame;
  int         idle_steps;
  longint     planned;
  longint     entry;

  // capture and clear frame, then one frame checked by the model
  draw_edge_windows();
  write_settings(settings);
  idle_core(200);
  void'(source.queue_frame());
  void'(source.queue_frame());
  frame = source.queue_frame();

  // scan mode from the middle of the third frame on
  tap_instruction(IR_SCAN_CONFIG, captured);
  wait_position(frame, 64, 0);
  records_suspended = 1'b1;
  scan_records.delete();
  scan_watch = 1'b1;
  fork
    watch_scan_records();
  join_none
  aim_scan_config(idle_steps, planned);
  load_scan_config(1'b1, idle_steps);
  entry = tap_update_cycle - models[0].last_open;
  if (entry != planned) begin
    report_error($sformatf("stimulus: Update-DR %0d cycles after the slot opened, planned %0d", entry, planned));
  end
  $display("scan mode: Update-DR %0d cycles after the slot opened, after %0d idle tck cycles", entry, idle_steps);
  wait_stream_end();
  idle_core(1200);

  // Test-Logic-Reset through TMS alone clears scan_mode
  port_wait();
  repeat (5) tap_queue(1'b1);
  tap_queue(1'b0);
  port_wait();
  idle_core(20);
  scan_watch = 1'b0;
  check_scan_records();
  tap_instruction(IR_SCAN_CONFIG, captured);
  tap_data(1, 128'd0, data);
  if (data[0] !== 1'b0) report_error("Test-Logic-Reset did not clear SCAN_CONFIG");

  // Templates and noise state written in scan mode are unknown until the next capture
  // and clear frame, after which the model checks every field again.
  foreach (models[i]) begin
    models[i].expected.delete();
    for (int s = 0; s < SUBAPERTURES; s++) begin
      models[i].template_known[s] = 1'b0;
      models[i].state_known[s] = 1'b0;
    end
  end
  last_record = slope_record;
  records_suspended = 1'b0;
  void'(source.queue_frame());
  void'(source.queue_frame());
  settle();
endtask
