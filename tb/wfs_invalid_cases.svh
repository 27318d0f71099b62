// INVALID AT THE CLEARING EVENT
// Each case leaves either the templates or the noise state to be trusted last, then puts
// slot 0 of a frame behind on the last opening that still carries INVALID or on the first
// without it.

task restart_core();
  assert_core_reset();
  idle_core(8);
  release_core_reset();
  idle_core(300);
endtask

// The template write of subaperture 255 comes after its weight in a capture and clear frame.
task template_edge(int distance, bit invalid);
  int frame;
  restart_core();
  write_control(1'b1, 1'b1);
  idle_core(200);
  frame = source.queue_workload_frame();
  wait_position(frame, 64, 0);
  write_control(1'b0, 1'b0);
  queue_frame_behind(distance, '{0: invalid, 1: 1'b0});
  settle();
endtask

// A capture frame, then a clear frame. A dark window 255 gives a zero variance, so the
// weight leaves without the divider.
task weight_edge(int distance, bit invalid, bit dark);
  int frame;
  int clear_frame;
  restart_core();
  write_control(1'b1, 1'b0);
  idle_core(200);
  frame = source.queue_workload_frame();
  source.draw_workload();
  if (dark) source.fill_window(COLUMNS - 1, COLUMNS - 1, 0);
  clear_frame = source.queue_frame();
  wait_position(frame, 64, 0);
  write_control(1'b0, 1'b1);
  wait_position(clear_frame, 64, 0);
  write_control(1'b0, 1'b0);
  queue_frame_behind(distance, '{0: invalid, 1: 1'b0});
  settle();
endtask

task run_invalid_edges();
  template_edge(TEMPLATE_WRITTEN, 1'b1);
  template_edge(TEMPLATE_WRITTEN + 4, 1'b0);
  weight_edge(WEIGHT_DIVIDED, 1'b1, 1'b0);
  weight_edge(WEIGHT_DIVIDED + 4, 1'b0, 1'b0);
  weight_edge(WEIGHT_SENT + 1, 1'b1, 1'b1);
  weight_edge(WEIGHT_SENT + 5, 1'b0, 1'b1);
endtask
