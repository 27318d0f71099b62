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

// The runs of breaks outlast the 850 or so cycles that the frame before them needs to open
// band 15's slots, so that its column 15 slot opens while band_break is high. FRAMES and ERRORS
// are snapshots a few cycles old, so the idle cycles after a run come before they are read.
localparam int BREAK_RUN_CYCLES = 1000;
localparam int SNAPSHOT_CYCLES = 100;

// Waits for a falling edge and steps past the source's own, so that a beat queued next is
// taken on the returned edge.
task next_beat_edge(output longint first_edge);
  @(negedge clk_core);
  #1ns;
  first_edge = cycle + 2;
endtask

task check_bands_judged(int serial, int bands);
  int judged = bands_judged.exists(serial) ? bands_judged[serial] : 0;
  if (judged != bands) begin
    report_error($sformatf("latency judged on %0d bands of frame %0d, expected %0d", judged, serial, bands));
  end
endtask

// BREAKS AIMED AT A SLOT
// Queues a frame that stops after the second window of band 0 and waits until the model has
// planned its slot. The rest of the row is then sent so that the start of the next frame,
// which breaks band 0, is taken the given number of edges before that slot is due. With held
// set the pixel before the break completes a word, which is still held when the break comes.
task queue_aimed_break(input int edges_before, input bit held, output longint planned);
  int     frame = source.queue_workload_frame(1'b1, BAND_ROWS - 1, 16);
  longint due = -1;
  longint first_edge;
  int     beats;
  int     pixels;

  wait_stream_end();
  while (due < 0) begin
    next_beat_edge(first_edge);
    foreach (models[0].pending[i]) begin
      if (models[0].pending[i].frame == models[0].frame_serial && models[0].pending[i].index == 1) begin
        due = models[0].pending[i].open_estimate;
      end
    end
  end

  planned = due - edges_before;
  beats = int'(planned - first_edge);
  pixels = held ? beats - beats % 4 : (beats - 4) / 4 * 4;
  if (pixels < 4 || pixels > LINE_PIXELS - 16) begin
    report_error($sformatf("stimulus: %0d beats before the aimed break", beats));
  end
  if (held) source.queue_idle(beats - pixels);
  for (int c = 16; c < 16 + pixels; c++) begin
    source.queue_pixel(1'b0, 1'b0, source.image[BAND_ROWS - 1][c], frame * 16384 + (BAND_ROWS - 1) * LINE_PIXELS + c);
  end
  if (!held) source.queue_idle(beats - pixels);
endtask

task check_aimed_break(longint planned, int edges_before, bit held);
  if (models[0].last_break != planned) begin
    report_error($sformatf("stimulus: break in cycle %0d, planned %0d", models[0].last_break, planned));
  end
  $display("break %0d edges before slot 1 of band 0 is due%s", edges_before, held ? ", with a word held" : "");
endtask

// breaks: a complete frame, then 1,000 frame starts on consecutive cycles; a complete frame,
// then 500 frame starts each cut by a short line; breaks on the first pixel after a complete
// band; breaks aimed at a slot of the broken band
task run_breaks();
  int     aimed_edges [6] = '{1, 2, 3, 4, 1, 4};
  bit     aimed_held [6] = '{0, 0, 0, 0, 1, 1};
  longint planned [6];
  settings_t settings = '{enable: 1'b1, capture: 1'b1, clear: 1'b1, gain: 9'd64, thresh: 12'd90,
                          readvar: 12'd30, smooth: 3'd2};
  int     capture_frame;
  int     serial = models[0].frame_serial;
  int     bands [int];     // complete bands by frame
  longint first_edge;

  // frame starts on consecutive cycles
  source.draw_workload();
  start_capture(settings, capture_frame);
  void'(source.queue_workload_frame());
  bands[serial + 2] = 16;
  queue_frame_starts(BREAK_RUN_CYCLES);
  source.queue_idle(SNAPSHOT_CYCLES);
  end_capture(capture_frame);
  settle();
  serial += 2 + BREAK_RUN_CYCLES;

  // A frame start and a short line, repeated. band_break is high on every second cycle, so
  // the frame starts on an edge of the slot grid's parity, which puts band_break into the
  // cycles that decide an opening.
  next_beat_edge(first_edge);
  if ((first_edge - models[0].phase_origin) % 2 != 0) source.queue_idle(1);
  void'(source.queue_workload_frame());
  bands[serial + 1] = 16;
  queue_short_frames(BREAK_RUN_CYCLES / 2);
  source.queue_idle(SNAPSHOT_CYCLES);
  settle();
  serial += 1 + BREAK_RUN_CYCLES / 2;

  // An early frame start on band 1's first pixel and a long line at the end of band 2 leave
  // the band before them complete, so its slots still open.
  void'(source.queue_workload_frame(1'b1, 8, 0));
  void'(source.queue_workload_frame(1'b1, 24, 0, -1, 0, 23));
  void'(source.queue_workload_frame());
  bands[serial + 1] = 1;
  bands[serial + 2] = 3;
  bands[serial + 3] = 16;
  settle();

  // A slot due on the edge after the error pixel opens, and later ones are discarded.
  foreach (aimed_edges[i]) begin
    queue_aimed_break(aimed_edges[i], aimed_held[i], planned[i]);
    if (i > 0) check_aimed_break(planned[i - 1], aimed_edges[i - 1], aimed_held[i - 1]);
  end
  void'(source.queue_workload_frame());
  settle();
  check_aimed_break(planned[5], aimed_edges[5], aimed_held[5]);

  foreach (bands[frame]) check_bands_judged(frame, bands[frame]);
endtask
