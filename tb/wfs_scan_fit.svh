// SCAN MODE IN THE PEAK SCAN

// The correlator's sum_valid leaves its register on the 70th edge after the slot opens, and
// the peak fit reads the sums on the next OFFSETS + 1 edges.
localparam int SUMS_VALID_EDGE = 70;
localparam int FIT_ENTRY_SPREAD = 3;    // idle tck cycles move the update by 5.75 core cycles
localparam int FIT_EPISODES = 4;

// Picks the idle tck cycles ahead of a one-bit SCAN_CONFIG scan so that the first core edge
// after scan_mode changes comes a set number of edges after a slot opens. scan_mode follows
// Update-DR on the falling edge of tck, half a period after the update edge. At full rate the
// slots open every 64 cycles, on the grid of the latest opening that the model knows.
task aim_scan_edge(input int target, output int idle_steps, output longint aimed_open,
                   output longint planned_update, output longint first_edge);
  realtime core_period;
  realtime edge_time;
  longint  edge_cycle;
  longint  latest;
  realtime update_time;
  longint  slots;
  longint  residual;
  port_wait();
  @(posedge clk_core);
  edge_time = $realtime;
  @(posedge clk_core);
  core_period = $realtime - edge_time;
  edge_time = $realtime;
  @(negedge clk_core);
  edge_cycle = cycle;
  latest = (models[0].pending.size() > 0) ? models[0].pending[$].open_estimate : models[0].last_open;
  @(negedge tck);
  for (idle_steps = 0; idle_steps < 12; idle_steps++) begin
    update_time = $realtime + 50.0 * (idle_steps + 5.5);
    first_edge = edge_cycle + longint'($ceil((update_time + 25.0 - edge_time) / core_period));
    slots = longint'($floor(real'(first_edge - target - latest) / 64.0 + 0.5));
    aimed_open = latest + 64 * slots;
    residual = first_edge - aimed_open - target;
    if (residual >= -FIT_ENTRY_SPREAD && residual <= FIT_ENTRY_SPREAD) begin
      planned_update = edge_cycle + longint'($floor((update_time - edge_time) / core_period));
      return;
    end
  end
  report_error("stimulus: no idle count puts scan_mode into the peak scan");
endtask

function int opened_at(longint open);
  foreach (models[0].expected[i]) begin
    if (models[0].expected[i].open_estimate == open && !models[0].expected[i].optional) return models[0].expected[i].index;
  end
  return -1;
endfunction

task switch_in_peak_scan(input bit value, input int target, output longint aimed_open, output int entry);
  int     idle_steps;
  longint planned_update;
  longint first_edge;
  aim_scan_edge(target, idle_steps, aimed_open, planned_update, first_edge);
  entry = int'(first_edge - aimed_open);
  load_scan_config(value, idle_steps);
  if (tap_update_cycle != planned_update) begin
    report_error($sformatf("stimulus: Update-DR in cycle %0d, planned %0d", tap_update_cycle, planned_update));
  end
endtask

// Templates and noise state written in scan mode are unknown until the next capture and
// clear frame.
function void forget_scan_results();
  foreach (models[i]) begin
    models[i].expected.delete();
    for (int s = 0; s < SUBAPERTURES; s++) begin
      models[i].template_known[s] = 1'b0;
      models[i].state_known[s] = 1'b0;
    end
  end
  last_record = slope_record;
endfunction

// scan_fit: SCAN_CONFIG set to 1 and back to 0 while the peak fit scans a slot's sums, in
// full-rate traffic, then a capture and clear frame after which every record is checked
task run_scan_fit();
  settings_t  settings = '{enable: 1'b1, capture: 1'b1, clear: 1'b1, gain: 9'd64, thresh: 12'd60,
                           readvar: 12'd25, smooth: 3'd2};
  bit [3:0]   captured;
  int         frame;
  longint     rise_open;
  longint     fall_open;
  int         rise_entry;
  int         fall_entry;

  source.draw_workload();
  write_settings(settings);
  tap_instruction(IR_SCAN_CONFIG, captured);

  for (int episode = 0; episode < FIT_EPISODES; episode++) begin
    // the second target reaches the end of the longer scan of the full shift set
    int target = SUMS_VALID_EDGE + 3 + ((episode % 2 == 1 && offsets > 6) ? 3 : 0);
    int rise_index;
    int fall_index;

    // capture and clear frame, then a frame checked in full up to the switch
    if (episode > 0) write_control(1'b1, 1'b1);
    idle_core(200);
    frame = source.queue_workload_frame();
    void'(source.queue_workload_frame());
    wait_position(frame, 64, 0);
    write_control(1'b0, 1'b0);

    wait_position(frame + 1, 40 + 16 * episode, 0);
    records_suspended = 1'b1;
    switch_in_peak_scan(1'b1, target, rise_open, rise_entry);
    idle_core(300);
    switch_in_peak_scan(1'b0, target, fall_open, fall_entry);
    wait_stream_end();
    idle_core(1200);

    rise_index = opened_at(rise_open);
    fall_index = opened_at(fall_open);
    if (rise_index < 0 || fall_index < 0) begin
      report_error($sformatf("stimulus: no slot opened in cycle %0d or %0d", rise_open, fall_open));
    end
    $display("scan in the peak fit: scan_mode rises %0d edges after subaperture %0d opens and falls %0d edges after subaperture %0d opens",
             rise_entry, rise_index, fall_entry, fall_index);
    forget_scan_results();
    records_suspended = 1'b0;
  end

  write_control(1'b1, 1'b1);
  idle_core(200);
  frame = source.queue_workload_frame();
  void'(source.queue_workload_frame());
  wait_position(frame, 64, 0);
  write_control(1'b0, 1'b0);
  settle();
endtask
