// BIST REQUEST AGAINST THE LAST SLOT
// The frame's last pixel is held back, and the request is loaded so that the core's hold
// starts in a known cycle. The pixel then goes out so that slot 255 opens either in the
// first cycle of the hold, where it must run and give its record, or in the second, where
// it must not open. Only both outcomes together show that the hold met the opening.

// Cycle in which the core's hold starts for a request whose IR scan enters Exit1-IR on the
// given tck edge. Update-IR follows one tck period later and the request leaves on the next
// rising edge, after which the synchroniser and the state register take three clk_core edges.
// Edges are counted from a measured one, because the simulator rounds the half period.
realtime clock_period;
realtime edge_time;
longint  edge_cycle;

function longint hold_cycle(realtime exit_edge);
  realtime request_time = exit_edge + 100.0;
  longint  first_edge = edge_cycle + longint'($floor((request_time - edge_time) / clock_period)) + 1;
  return first_edge + 2;
endfunction

task bist_against_last_slot(bit opens);
  int      frame;
  beat_t   held = '0;
  realtime reference;
  longint  hold;
  longint  opening;
  int      idle_steps = 0;
  int      records;

  frame = source.queue_workload_frame(1'b1, FRAME_LINES - 1, LINE_PIXELS - 1);
  held.valid = 1'b1;
  held.data = source.image[FRAME_LINES - 1][LINE_PIXELS - 1];
  held.position = frame * 16384 + FRAME_LINES * LINE_PIXELS - 1;
  wait_records();
  records = records_seen;

  // Idle tck cycles ahead of the scan move the hold by 5.75 core cycles each, which
  // reaches every cycle of the four-cycle grid of openings.
  port_wait();
  tap_bits.delete();
  @(posedge clk_core);
  edge_time = $realtime;
  @(posedge clk_core);
  clock_period = $realtime - edge_time;
  edge_time = $realtime;
  @(negedge clk_core);
  edge_cycle = cycle;
  @(posedge tck);
  reference = $realtime;
  do begin
    hold = hold_cycle(reference + 50.0 * (idle_steps + 8));
    opening = opens ? hold : hold + 1;
    if (models[0].slot_grid(opening) == opening) break;
    idle_steps++;
  end while (idle_steps < 8);
  if (idle_steps == 8) report_error("stimulus: no idle count puts the hold on the grid");
  repeat (idle_steps) tap_queue(1'b0);
  tap_queue_instruction(IR_BIST_START);

  // the pixel is taken seven cycles before the opening, on the edge after it is queued
  while (cycle < opening - READY_LATENCY - 2) @(negedge clk_core);
  @(posedge clk_core);
  source.beats.push_back(held);
  @(negedge clk_core);
  if (cycle != opening - READY_LATENCY - 1) report_error("stimulus: the held pixel missed its cycle");
  port_wait();
  repeat (idle_steps) void'(tap_bits.pop_front());
  void'(tap_captured_instruction());
  $display("BIST hold from cycle %0d, slot 255 planned in cycle %0d", hold, opening);
  foreach (models[i]) models[i].bist_hold_from(hold);

  run_bist(1'b0, 12'd0, 1'b1, 1'b1);
  settle();
  if (records_seen - records != int'(opens)) begin
    report_error($sformatf("slot 255 opening %0d cycles into the BIST hold gave %0d records", opening - hold,
                           records_seen - records));
  end
endtask

// The slot that opens is compared whole, so it follows a capture and clear frame.
task run_bist_collisions();
  int frame;
  bist_against_last_slot(1'b0);
  write_control(1'b1, 1'b1);
  idle_core(200);
  frame = source.queue_workload_frame();
  wait_position(frame, 64, 0);
  write_control(1'b0, 1'b0);
  bist_against_last_slot(1'b1);
endtask
