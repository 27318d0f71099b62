// BAND BREAKS IN A ROW

// Each beat is a frame start with random data, so every one opens a one-pixel frame that
// the next one cuts short.
function void queue_frame_starts(int count);
  for (int i = 0; i < count; i++) begin
    source.queue_pixel(1'b1, 1'b1, 12'(source.random_below(4096)), source.frame_number * 16384 + 16383);
  end
endfunction

// A frame start and a short line on the next cycle drop a frame every second cycle.
function void queue_short_frames(int count);
  for (int i = 0; i < count; i++) begin
    source.queue_pixel(1'b1, 1'b1, 12'(source.random_below(4096)), source.frame_number * 16384 + 16383);
    source.queue_pixel(1'b0, 1'b1, 12'(source.random_below(4096)), source.frame_number * 16384 + 16383);
  end
endfunction

task check_bands_judged(int serial, int bands);
  int judged = bands_judged.exists(serial) ? bands_judged[serial] : 0;
  if (judged != bands) begin
    report_error($sformatf("latency judged on %0d bands of frame %0d, expected %0d", judged, serial, bands));
  end
endtask

// breaks: a complete frame, then 400 frame starts on consecutive cycles; a complete frame, then
// 200 frame starts each cut by a short line; breaks on the first pixel after a complete band
task run_breaks();
  settings_t settings = '{enable: 1'b1, capture: 1'b1, clear: 1'b1, gain: 9'd64, thresh: 12'd90,
                          readvar: 12'd30, smooth: 3'd2};
  int capture_frame;
  int serial = models[0].frame_serial;
  int bands [int];     // complete bands by frame

  // frame starts on consecutive cycles
  source.draw_workload();
  start_capture(settings, capture_frame);
  void'(source.queue_workload_frame());
  bands[serial + 2] = 16;
  queue_frame_starts(400);
  end_capture(capture_frame);
  settle();
  serial += 402;

  // a frame start and a short line, repeated
  void'(source.queue_workload_frame());
  bands[serial + 1] = 16;
  queue_short_frames(200);
  settle();
  serial += 201;

  // An early frame start on band 1's first pixel and a long line at the end of band 2 leave
  // the band before them complete, so its slots still open.
  void'(source.queue_workload_frame(1'b1, 8, 0));
  void'(source.queue_workload_frame(1'b1, 24, 0, -1, 0, 23));
  void'(source.queue_workload_frame());
  bands[serial + 1] = 1;
  bands[serial + 2] = 3;
  bands[serial + 3] = 16;
  settle();

  foreach (bands[frame]) check_bands_judged(frame, bands[frame]);
endtask
