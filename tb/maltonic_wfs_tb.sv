module maltonic_wfs_tb;
  import wfs_model_pkg::*;

  // RUN SELECTION
  string test_name = "workload";
  int    seed = 1;

  `include "wfs_bench_ports.svh"

  // ERRORS
  int error_count = 0;

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= 40) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // RANDOM NUMBERS
  // Own generators, so that a run does not depend on how the simulator seeds $urandom.
  function automatic longint unsigned next_random(longint unsigned state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  longint unsigned noise_state = 64'hC2B2_AE3D_27D4_EB4F;

  // MODEL
  wfs_model  models [$];
  int        offsets = 9;
  settings_t register_file = SETTINGS_DEFAULT;

  function automatic void stage_all(longint earliest, longint latest, settings_t settings, bit ready,
                                    bit unsure = 1'b0);
    foreach (models[i]) models[i].stage(earliest, latest, settings, ready, unsure);
  endfunction

  // A presetn that cuts a transfer leaves the core with either set, so both are followed
  // until the records tell them apart.
  function automatic void split_models(settings_t taken, longint earliest, longint latest);
    wfs_model extra [$];
    foreach (models[i]) begin
      wfs_model copy = models[i].clone();
      copy.stage(earliest, latest, taken, 1'b1);
      extra.push_back(copy);
    end
    foreach (extra[i]) models.push_back(extra[i]);
    if (models.size() > 8) report_error("too many open configuration outcomes");
  endfunction

  function automatic bit models_idle();
    foreach (models[i]) begin
      if (!models[i].idle()) return 1'b0;
    end
    return 1'b1;
  endfunction

  // CORE SAMPLING
  longint     cycle = 0;
  bit [135:0] mirror_history [4];
  longint     last_record_time = -1000;
  bit         stall_reported = 1'b0;

  always @(posedge clk_core) begin
    cycle++;
    mirror_history[int'(cycle % 4)] = mirror_in;
    foreach (models[i]) begin
      models[i].step(cycle, pix_valid, pix_frame_start, pix_line_start, pix_data);
    end
    if (models.size() > 0) begin
      while (models[0].stimulus_issues.size() > 0) begin
        report_error({"stimulus: ", models[0].stimulus_issues.pop_front()});
      end
      if (models[0].expected.size() > 0 && !records_suspended && !stall_reported) begin
        expected_record oldest;
        oldest = models[0].expected[0];
        if (!oldest.optional && cycle - oldest.open_estimate > 2000) begin
          report_error($sformatf("record of subaperture %0d is overdue", oldest.index));
          stall_reported = 1'b1;
        end
      end
    end
  end

  // PIXEL AND MIRROR SOURCE
  typedef struct packed {
    bit        valid;
    bit        frame_start;
    bit        line_start;
    bit [11:0] data;
    int        position;
  } beat_t;

  class frame_source;
    longint unsigned state = 64'h9E37_79B9_7F4A_7C15;
    beat_t           beats [$];
    int              frame_number = 0;
    int              gap_percent = 0;
    int              gap_longest = 1;
    int              long_gap_permille = 0;
    bit              band_gap = 1'b0;
    bit [11:0]       image [FRAME_LINES][LINE_PIXELS];

    function int random_below(int limit);
      state = next_random(state);
      return int'((state >> 11) % longint'(limit));
    endfunction

    function int random_between(int low, int high);
      return low + random_below(high - low + 1);
    endfunction

    function void queue_idle(int count);
      repeat (count) beats.push_back('0);
    endfunction

    function void queue_pixel(bit frame_start, bit line_start, bit [11:0] data, int position);
      beat_t beat;
      beat.valid = 1'b1;
      beat.frame_start = frame_start;
      beat.line_start = line_start;
      beat.data = data;
      beat.position = position;
      beats.push_back(beat);
    endfunction

    // Queues the current image as one frame; stop_row and stop_col end it early.
    function int queue_frame(bit with_start = 1'b1, int stop_row = FRAME_LINES, int stop_col = 0,
                             int short_row = -1, int short_length = 0, int long_row = -1);
      frame_number++;
      for (int r = 0; r < FRAME_LINES; r++) begin
        int length = (r == short_row) ? short_length : (r == long_row) ? LINE_PIXELS + 1 : LINE_PIXELS;
        for (int c = 0; c < length; c++) begin
          if (r == stop_row && c == stop_col) return frame_number;
          if (band_gap && r % BAND_ROWS == BAND_ROWS - 1 && c == 0) queue_idle(100);
          if (gap_percent > 0 && random_below(100) < gap_percent) queue_idle(random_between(1, gap_longest));
          if (long_gap_permille > 0 && random_below(1000) < long_gap_permille) queue_idle(random_between(100, 400));
          queue_pixel(with_start && r == 0 && c == 0, c == 0, image[r][c % LINE_PIXELS],
                      frame_number * 16384 + r * LINE_PIXELS + c);
        end
      end
      return frame_number;
    endfunction

    function int queue_workload_frame(bit with_start = 1'b1, int stop_row = FRAME_LINES, int stop_col = 0,
                                      int short_row = -1, int short_length = 0, int long_row = -1);
      draw_workload();
      return queue_frame(with_start, stop_row, stop_col, short_row, short_length, long_row);
    endfunction

    // A spot centre is in sixteenths of a pixel inside the 8 x 8 window.
    function void draw_spot(int sub_row, int sub_col, int centre_x, int centre_y, int amplitude,
                            int background, int noise);
      for (int y = 0; y < 8; y++) begin
        for (int x = 0; x < 8; x++) begin
          int dx = 16 * x + 8 - centre_x;
          int dy = 16 * y + 8 - centre_y;
          int falloff = 1024 - dx * dx - dy * dy;
          int value;
          if (falloff < 0) falloff = 0;
          value = background + amplitude * falloff / 1024;
          if (noise > 0) value += random_below(noise + 1);
          if (value > 4095) value = 4095;
          image[8 * sub_row + y][8 * sub_col + x] = 12'(value);
        end
      end
    endfunction

    function void fill_window(int sub_row, int sub_col, int value);
      for (int y = 0; y < 8; y++) begin
        for (int x = 0; x < 8; x++) image[8 * sub_row + y][8 * sub_col + x] = 12'(value);
      end
    endfunction

    function void draw_workload();
      for (int r = 0; r < COLUMNS; r++) begin
        for (int c = 0; c < COLUMNS; c++) begin
          draw_spot(r, c, random_between(44, 84), random_between(44, 84), random_between(300, 2500),
                    random_between(40, 300), random_between(0, 24));
        end
      end
    endfunction

    // Peak windows by subaperture column: 0 to 8 a spot of 300 on 100 moved by one of the
    // nine shifts, 9 flat, 10 dark, 11 a hole in a bright field, 12 to 15 sub-pixel spots.
    function int peak_shift(int sub_row, int sub_col);
      return (sub_col + sub_row) % 9;
    endfunction

    function void draw_peaks(bit centred);
      for (int r = 0; r < COLUMNS; r++) begin
        for (int c = 0; c < COLUMNS; c++) begin
          if (c < 9) begin
            int shift = centred ? 0 : peak_shift(r, c);
            fill_window(r, c, 100);
            image[8 * r + 3 + SHIFT_DY[shift]][8 * c + 3 + SHIFT_DX[shift]] = 12'd300;
          end else if (c == 9) begin
            fill_window(r, c, 500);
          end else if (c == 10 && !centred) begin
            fill_window(r, c, 0);
          end else if (c == 11 && !centred) begin
            fill_window(r, c, 1000);
            image[8 * r + 3][8 * c + 3] = 12'd0;
          end else if (c < 12) begin
            fill_window(r, c, 100);
            image[8 * r + 3][8 * c + 3] = 12'd300;
          end else begin
            draw_spot(r, c, random_between(52, 76), random_between(52, 76), random_between(500, 3000),
                      random_between(50, 200), 8);
          end
        end
      end
    endfunction
  endclass

  frame_source source = new();
  int          sent_position = -1;

  always @(negedge clk_core) begin
    beat_t beat;
    noise_state = next_random(noise_state);
    mirror_in[63:0] = noise_state;
    noise_state = next_random(noise_state);
    mirror_in[127:64] = noise_state;
    noise_state = next_random(noise_state);
    mirror_in[135:128] = noise_state[7:0];

    beat = '0;
    if (source.beats.size() > 0) beat = source.beats.pop_front();
    pix_valid = beat.valid;
    if (beat.valid) begin
      pix_frame_start = beat.frame_start;
      pix_line_start = beat.line_start;
      pix_data = beat.data;
      sent_position = beat.position;
    end else begin
      // flags and data without pix_valid must be ignored
      pix_frame_start = noise_state[20];
      pix_line_start = noise_state[21];
      pix_data = noise_state[43:32];
    end
  end

  // RECORD CHECKS
  bit        output_checks = 1'b0;
  bit        records_suspended = 1'b0;
  bit        scan_reset_check = 1'b0;
  bit        record_since_reset = 1'b0;
  logic [63:0] last_record = '0;
  longint    release_cycle = 0;
  longint    band_latency_worst = 0;
  int        bands_judged [int];       // bands whose last record was held to the latency limit, by frame
  int        records_seen = 0;
  int        records_whole = 0;
  int        measure_first = -1;
  int        measure_last = -1;
  int        measure_count = 0;
  longint    measure_start = 0;
  longint    measure_end = 0;
  bit        peak_check = 1'b0;
  int        peak_frame = -1;
  int        peaks_checked = 0;
  int        mirror_match [1:3];
  int        mirror_checks = 0;
  int        invalid_probe_frame = -1;
  bit        invalid_probe [int];      // INVALID that a slot near the clearing event must carry
  longint    invalid_probe_base = 0;   // opening of slot 255 before it
  int        invalid_probe_distance = 0;

  // Outputs are read on the falling edge. A value seen there belongs to cycle + 1, the
  // cycle whose inputs the next rising edge samples.
  always @(negedge clk_core) begin
    if (output_checks) begin
      check_mirror();
      check_record_port();
    end
  end

  function automatic void check_mirror();
    longint since = cycle - release_cycle;
    bit [135:0] expected = mirror_history[int'((cycle + 3) % 4)];
    if (!rst_core_n) begin
      if (mirror_out !== '0) report_error("mirror_out is not zero during core reset");
      return;
    end
    if (since <= 1) begin
      if (mirror_out !== '0) report_error("mirror_out is not zero right after core reset");
    end else if (since <= 6 && !scan_reset_check) begin
      if (mirror_out !== '0 && mirror_out !== expected) report_error("mirror_out is neither zero nor mirror_in after core reset");
    end else begin
      if (mirror_out !== expected) report_error($sformatf("mirror_out %h, expected %h", mirror_out, expected));
      for (int delay = 1; delay <= 3; delay++) begin
        if (mirror_out === mirror_history[int'((cycle + 5 - delay) % 4)]) mirror_match[delay]++;
      end
      mirror_checks++;
    end
  endfunction

  function automatic void check_record_port();
    longint now = cycle + 1;
    if (!rst_core_n) begin
      if (slope_valid !== 1'b0 || slope_record !== '0) report_error("record port is not zero during core reset");
      return;
    end
    if (records_suspended) return;
    if (slope_valid === 1'b1) begin
      if (now - last_record_time < SLOT_CYCLES) begin
        report_error($sformatf("records %0d cycles apart", now - last_record_time));
      end
      last_record_time = now;
      last_record = slope_record;
      record_since_reset = 1'b1;
      stall_reported = 1'b0;
      records_seen++;
      score_record(slope_record, now);
    end else if (slope_valid !== 1'b0) begin
      report_error("slope_valid is unknown");
    end else if (!record_since_reset) begin
      if (slope_record !== '0) report_error("slope_record is not zero before the first record after reset");
    end else if (slope_record !== last_record) begin
      report_error("slope_record changed between records");
    end
  endfunction

  function automatic bit take_expected(wfs_model model, logic [63:0] value, output expected_record found,
                                       output string reason);
    found = null;
    reason = "";
    while (model.expected.size() > 0) begin
      expected_record head = model.expected.pop_front();
      if (((value ^ head.value) & head.mask) === 64'd0) begin
        found = head;
        return 1'b1;
      end
      if (!head.optional) begin
        reason = $sformatf("record differs: seen %s (%h), expected %s, compared %h", describe_record(value),
                           value, describe_record(head.value), head.mask);
        return 1'b0;
      end
    end
    reason = $sformatf("unexpected record %s", describe_record(value));
    return 1'b0;
  endfunction

  function automatic void score_record(logic [63:0] value, longint now);
    wfs_model       survivors [$];
    expected_record matched;
    string          first_reason = "";
    foreach (models[i]) begin
      expected_record found;
      string reason;
      if (take_expected(models[i], value, found, reason)) begin
        survivors.push_back(models[i]);
        if (matched == null) matched = found;
      end else if (first_reason == "") begin
        first_reason = reason;
      end
    end
    if (survivors.size() == 0) begin
      report_error(first_reason);
      return;
    end
    models = survivors;
    if (matched.mask == '1) records_whole++;

    // a slot cannot finish before it has streamed its last word
    if (now - matched.window_end < SLOT_CYCLES - 4) begin
      report_error($sformatf("record of subaperture %0d came %0d cycles after its window was complete",
                             matched.index, now - matched.window_end));
    end
    if (!matched.optional && matched.index % COLUMNS == COLUMNS - 1) begin
      longint latency = now - matched.window_end;
      if (latency > band_latency_worst) band_latency_worst = latency;
      if (bands_judged.exists(matched.frame)) bands_judged[matched.frame]++;
      else bands_judged[matched.frame] = 1;
      if (latency > 1100) report_error($sformatf("band %0d left its last record %0d cycles after its last pixel",
                                                 matched.index / COLUMNS, latency));
    end
    if (matched.frame >= measure_first && matched.frame <= measure_last) begin
      if (measure_count == 0) measure_start = now;
      measure_end = now;
      measure_count++;
    end
    if (peak_check && matched.frame == peak_frame) check_peak(value);
    if (matched.frame == invalid_probe_frame && invalid_probe.exists(matched.index)) check_invalid_probe(matched, value);
  endfunction

  // A directed slot near the clearing event must have its INVALID compared, with the value
  // that its opening time calls for.
  function automatic void check_invalid_probe(expected_record matched, logic [63:0] value);
    bit     wanted = invalid_probe[matched.index];
    longint distance = matched.open_estimate - invalid_probe_base;
    if (matched.index == 0 && distance != invalid_probe_distance) begin
      report_error($sformatf("stimulus: slot 0 opens %0d cycles after slot 255, planned %0d", distance,
                             invalid_probe_distance));
    end
    if ((matched.mask & FIELD_INVALID) == '0) begin
      report_error($sformatf("INVALID of subaperture %0d near the clearing event was not compared", matched.index));
    end else if (value[58] !== wanted) begin
      report_error($sformatf("subaperture %0d near the clearing event carries INVALID %b, expected %b", matched.index,
                             value[58], wanted));
    end
    invalid_probe.delete(matched.index);
  endfunction

  // A spot moved by one pixel must give its integer peak at that displacement.
  function automatic void check_peak(logic [63:0] value);
    int sub_row = value[55:52];
    int sub_col = value[51:48];
    int shift = source.peak_shift(sub_row, sub_col);
    int peak_x;
    int peak_y;
    if (sub_col >= 9 || shift >= offsets) return;
    peak_x = value[56] ? $signed(value[15:0]) / 4096 : 0;
    peak_y = value[57] ? $signed(value[31:16]) / 4096 : 0;
    if (peak_x != SHIFT_DX[shift] || peak_y != SHIFT_DY[shift]) begin
      report_error($sformatf("spot moved by (%0d, %0d) gave a peak at (%0d, %0d) in subaperture %0d",
                             SHIFT_DX[shift], SHIFT_DY[shift], peak_x, peak_y, value[55:48]));
    end
    peaks_checked++;
  endfunction

  // APB
  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_CTRL = 12'h004;
  localparam bit [11:0] ADDR_GAIN = 12'h008;
  localparam bit [11:0] ADDR_THRESH = 12'h00C;
  localparam bit [11:0] ADDR_READVAR = 12'h010;
  localparam bit [11:0] ADDR_SMOOTH = 12'h014;
  localparam bit [11:0] ADDR_STATUS = 12'h018;
  localparam bit [11:0] ADDR_FRAMES = 12'h01C;
  localparam bit [11:0] ADDR_ERRORS = 12'h020;

  logic pready_late = 1'b0;

  always @(negedge pclk) pready_late = pready;

  always @(posedge pclk) begin
    if (output_checks && presetn && pready_late === 1'b1 && !(psel && penable)) begin
      report_error("pready is high outside an access phase");
    end
  end

  `include "wfs_port_agent.svh"

  function automatic void on_core_reset();
    record_since_reset = 1'b0;
    foreach (models[i]) begin
      int missing = models[i].drop_at_reset(cycle);
      if (missing > 0 && i == 0) report_error($sformatf("%0d records missing at core reset", missing));
      models[i].core_reset(cycle);
    end
  endfunction

  function automatic void on_core_release();
    release_cycle = cycle;
    foreach (models[i]) begin
      models[i].core_release(cycle);
      models[i].stage(cycle + 4, cycle + 120, presetn ? register_file : SETTINGS_DEFAULT, 1'b1);
    end
  endfunction

  // SEQUENCES
  // Kept in a class, whose methods are compiled once rather than at every call.
  class bench_sequences;
    `include "wfs_tap_tasks.svh"
    `include "wfs_scan_mode_checks.svh"

    task wait_position(int frame, int row, int col);
      int target = frame * 16384 + row * LINE_PIXELS + col;
      while (sent_position < target && source.beats.size() > 0) @(negedge clk_core);
    endtask

    task wait_stream_end();
      while (source.beats.size() > 0) @(negedge clk_core);
    endtask

    task idle_core(int count);
      repeat (count) @(negedge clk_core);
    endtask

    task wait_records();
      int waited = 0;
      wait_stream_end();
      while (!models_idle() && waited < 6000) begin
        @(negedge clk_core);
        waited++;
      end
      if (!models_idle()) report_error("the model still expects records");
    endtask

    function bit write_refused(bit [11:0] address);
      return address[11:2] < 1 || address[11:2] > 5;
    endfunction

    function bit read_refused(bit [11:0] address);
      return address[11:2] > 8;
    endfunction

    function settings_t apply_write(settings_t settings, bit [11:0] address, bit [31:0] data);
      case (address[11:2])
        1: begin
          settings.enable = data[0];
          settings.capture = data[1];
          settings.clear = data[2];
        end
        2: settings.gain = (data > 256) ? 9'd256 : data[8:0];
        3: settings.thresh = data[11:0];
        4: settings.readvar = data[11:0];
        5: settings.smooth = data[2:0];
        default: ;
      endcase
      return settings;
    endfunction

    function bit [31:0] settings_readback(settings_t settings, bit [11:0] address);
      case (address[11:2])
        1: return {29'd0, settings.clear, settings.capture, settings.enable};
        2: return {23'd0, settings.gain};
        3: return {20'd0, settings.thresh};
        4: return {20'd0, settings.readvar};
        5: return {29'd0, settings.smooth};
        default: return 32'd0;
      endcase
    endfunction

    // The setup phase starts on the next falling edge of pclk.
    task apb_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                    output bit [31:0] read_data, output bit error, output bit completed,
                    input bit aligned = 1'b0, input int reset_after = -1, input int release_lead = 0);
      port_command_t command = '0;
      int            expected_waits = (aligned && release_lead < 2) ? 2 - release_lead : 0;
      command.action = APB_ACCESS;
      command.write = write;
      command.address = address;
      command.data = data;
      command.aligned = aligned;
      command.reset_after = reset_after;
      command.release_lead = release_lead;
      port_queue(command);
      port_wait();
      read_data = apb_read_data;
      error = apb_error;
      completed = apb_completed;

      // The register side answers from the third rising edge after presetn rises, so a setup
      // phase in that cycle waits two cycles, one in the next cycle waits one.
      if (completed && apb_waits != expected_waits) begin
        report_error($sformatf("APB transfer to %h took %0d wait states, expected %0d", address, apb_waits,
                               expected_waits));
      end
    endtask

    task apb_write(input bit [11:0] address, input bit [31:0] data, input bit aligned = 1'b0,
                   input int release_lead = 0);
      bit [31:0] response;
      bit error;
      bit completed;
      int resets = apb_resets;
      apb_access(1'b1, address, data, response, error, completed, aligned, -1, release_lead);
      if (!completed || resets != apb_resets) return;
      if (error !== write_refused(address)) begin
        report_error($sformatf("write to %h gave pslverr %b", address, error));
      end
      if (!write_refused(address)) begin
        register_file = apply_write(register_file, address, data);
        stage_all(cycle + 2, cycle + 80, register_file, 1'b1);
      end
    endtask

    task apb_read(input bit [11:0] address, output bit [31:0] data);
      bit error;
      bit completed;
      apb_access(1'b0, address, 32'd0, data, error, completed);
      if (completed && error !== read_refused(address)) begin
        report_error($sformatf("read of %h gave pslverr %b", address, error));
      end
    endtask

    task apb_expect(input bit [11:0] address, input bit [31:0] expected);
      bit [31:0] value;
      apb_read(address, value);
      if (value !== expected) report_error($sformatf("register %h reads %h, expected %h", address, value, expected));
    endtask

    task write_settings(settings_t settings);
      apb_write(ADDR_CTRL, {29'd0, settings.clear, settings.capture, settings.enable});
      apb_write(ADDR_GAIN, {23'd0, settings.gain});
      apb_write(ADDR_THRESH, {20'd0, settings.thresh});
      apb_write(ADDR_READVAR, {20'd0, settings.readvar});
      apb_write(ADDR_SMOOTH, {29'd0, settings.smooth});
    endtask

    task write_control(bit capture, bit clear);
      apb_write(ADDR_CTRL, {29'd0, clear, capture, 1'b1});
    endtask

    // Read at a quiet time, when every snapshot has caught up with the core.
    task check_core_status(bit bist_running = 1'b0);
      bit [31:0] status = {28'd0, bist_running, 1'b0, 1'b1, !models[0].invalid_now()};
      bit [31:0] value;
      apb_read(ADDR_STATUS, value);
      if (models[0].invalid_unsure) status[0] = value[0];
      if (value !== status) report_error($sformatf("STATUS reads %h, expected %h", value, status));
      apb_expect(ADDR_FRAMES, {16'd0, models[0].frames});
      apb_expect(ADDR_ERRORS, {16'd0, models[0].frame_errors, models[0].line_errors});
    endtask

    // RESETS
    task assert_core_reset();
      port_action(CORE_RESET);
    endtask

    // The agent picks the command up on one falling edge and releases on the next, where
    // the pixel source drives the second beat queued before the call.
    task release_core_reset();
      port_action(CORE_RELEASE);
    endtask

    task assert_apb_reset();
      port_action(APB_RESET);
      register_file = SETTINGS_DEFAULT;
    endtask

    task release_apb_reset();
      port_action(APB_RELEASE);
    endtask

    task read_identity();
      bit [31:0] value;
      apb_read(ADDR_ID, value);
      offsets = int'(value[15:8]);
      if (value[31:16] !== 16'h5746 || value[7:0] !== 8'h01 || offsets < 5 || offsets > 9) begin
        report_error($sformatf("ID reads %h", value));
        offsets = 9;
      end
      foreach (models[i]) models[i].offsets = offsets;
    endtask

    task power_up();
      wfs_model model = new();
      models.push_back(model);
      model.core_reset(0);
      idle_core(12);
      output_checks = 1'b1;
      release_apb_reset();
      port_action(TAP_RELEASE);
      release_core_reset();
      idle_core(150);
      read_identity();
    endtask

    // BIST
    task check_bist_status(bit [127:0] status, bit [11:0] failing, bit [8:0] address);
      if (status[0] !== 1'b1 || status[1] !== 1'b0) begin
        report_error($sformatf("BIST_STATUS shows DONE %b BUSY %b", status[0], status[1]));
      end
      if (status[13:2] !== failing) report_error($sformatf("BIST_STATUS FAIL %b, expected %b", status[13:2], failing));
      if (status[122] !== 1'b0) report_error("BIST_STATUS shows ABORTED after a complete run");
      for (int m = 0; m < 12; m++) begin
        bit [8:0] expected = failing[m] ? address : 9'd0;
        if (status[14 + 9 * m +: 9] !== expected) begin
          report_error($sformatf("memory %0d first failing address %0d, expected %0d", m, status[14 + 9 * m +: 9], expected));
        end
      end
    endtask

    int      bist_cycles_worst = -1;
    bit      bist_window_kept = 1'b0;
    realtime bist_start_time = 0.0;     // first run, for the power window
    realtime bist_end_time = 0.0;

    task run_bist(input bit restart_midway = 1'b0, input bit [11:0] failing = 12'd0, input bit loaded = 1'b0,
                  input bit hold_known = 1'b0);
      bit [3:0]   captured;
      bit [127:0] status;
      bit         done = 1'b0;
      int         polls = 0;
      int         cycles;
      longint     start;
      realtime    start_time;

      if (!loaded) tap_instruction(IR_BIST_START, captured);
      start = tap_update_cycle;
      start_time = tap_update_time;
      if (!hold_known) foreach (models[i]) models[i].bist_request(start + 6);
      tap_instruction(IR_BIST_STATUS, captured);

      while (!done && polls < 400) begin
        tap_poll_done(done);
        polls++;
        if (restart_midway && polls == 40) begin
          bit [31:0] value;
          tap_data(STATUS_BITS, '0, status);
          if (status[1:0] !== 2'b10 || status[122:2] !== '0) begin
            report_error($sformatf("BIST_STATUS during a run reads %h", status[122:0]));
          end
          apb_read(ADDR_STATUS, value);
          if (value[3:1] !== 3'b101) report_error($sformatf("STATUS reads %h during BIST", value));
          tap_instruction(IR_BIST_START, captured);
          tap_instruction(IR_BIST_STATUS, captured);
        end
      end
      cycles = int'(tap_capture_cycle - start);
      if (!done) report_error("BIST never reported DONE");
      if (cycles < 5120) report_error($sformatf("DONE after %0d cycles, before March C- could cover 512 addresses", cycles));
      if (cycles >= 6000) report_error($sformatf("BIST took %0d cycles", cycles));
      if (cycles > bist_cycles_worst) bist_cycles_worst = cycles;
      if (!bist_window_kept) begin
        bist_window_kept = 1'b1;
        bist_start_time = start_time;
        bist_end_time = tap_capture_time;
      end
      foreach (models[i]) models[i].bist_done(failing);

      tap_data(STATUS_BITS, '0, status);
      check_bist_status(status, failing, 9'd0);
    endtask

    // The instruction load takes about 55 core cycles to Update-IR, so starting 38 cycles
    // after a slot opened puts the request some 30 cycles into the next slot, with the
    // updater still writing the slot before it.
    task wait_slot_phase(int after_open);
      int waited = 0;
      while (cycle - models[0].last_open != after_open && waited < 1000) begin
        @(negedge clk_core);
        waited++;
      end
    endtask

    // Two later polls show that neither a reset nor a repeated BIST_START began another run.
    task check_no_bist_run();
      bit [3:0]   captured;
      bit [127:0] status;
      tap_instruction(IR_BIST_STATUS, captured);
      tap_data(STATUS_BITS, '0, status);
      if (status[1] !== 1'b0) report_error("a BIST run is busy that nobody started");
    endtask

    `include "wfs_bist_collision.svh"
    `include "wfs_bist_recovery.svh"
    `include "wfs_bist_status.svh"
    `include "wfs_scan_test.svh"
    `include "wfs_break_runs.svh"
    `include "wfs_scan_fit.svh"

    // TESTS
    // Every test starts from a capture and clear frame of the current image, whose control
    // bits are written back to plain frames halfway through it.
    task start_capture(input settings_t settings, output int capture_frame);
      write_settings(settings);
      idle_core(200);
      capture_frame = source.queue_frame();
    endtask

    task end_capture(input int capture_frame, input bit clear = 1'b0);
      wait_position(capture_frame, 64, 0);
      write_control(1'b0, clear);
    endtask

    function void queue_workload(int frames);
      repeat (frames) void'(source.queue_workload_frame());
    endfunction

    task settle();
      wait_records();
      check_core_status();
    endtask

    // workload: full rate, template update at every subaperture, frames back to back (DR-1, DR-7)
    task run_workload();
      settings_t settings = '{enable: 1'b1, capture: 1'b1, clear: 1'b1, gain: 9'd64, thresh: 12'd120,
                              readvar: 12'd40, smooth: 3'd2};
      int capture_frame;
      measure_first = models[0].frame_serial + 2;
      measure_last = measure_first + 3;
      source.draw_workload();
      start_capture(settings, capture_frame);
      queue_workload(4);
      end_capture(capture_frame);
      settle();
    endtask

    // gaps: random pix_valid gaps and 100 cycles before the last row of every band (DR-7)
    task run_gaps();
      settings_t settings = '{enable: 1'b1, capture: 1'b1, clear: 1'b1, gain: 9'd100, thresh: 12'd80,
                              readvar: 12'd20, smooth: 3'd1};
      int capture_frame;
      source.gap_percent = 12;
      source.gap_longest = 9;
      source.long_gap_permille = 1;
      source.draw_workload();
      start_capture(settings, capture_frame);
      source.band_gap = 1'b1;
      queue_workload(2);
      end_capture(capture_frame);
      settle();
    endtask

    // peaks: spots at every shift, flat, dark and hollow windows (DR-13)
    task run_peaks();
      settings_t settings = '{enable: 1'b1, capture: 1'b1, clear: 1'b1, gain: 9'd32, thresh: 12'd50,
                              readvar: 12'd10, smooth: 3'd3};
      int capture_frame;
      peak_frame = models[0].frame_serial + 2;
      peak_check = 1'b1;
      source.draw_peaks(1'b1);
      start_capture(settings, capture_frame);
      source.draw_peaks(1'b0);
      void'(source.queue_frame());
      end_capture(capture_frame);
      settle();
      if (peaks_checked < 100) report_error($sformatf("only %0d peaks were checked", peaks_checked));
    endtask

    // errors: short line, long line, early and missing frame start, recovery at the next band 0
    task run_errors();
      settings_t settings = '{enable: 1'b1, capture: 1'b1, clear: 1'b1, gain: 9'd80, thresh: 12'd60,
                              readvar: 12'd30, smooth: 3'd2};
      int        break_columns [6] = '{4, 8, 12, 2, 7, 13};
      int capture_frame;
      source.draw_workload();
      start_capture(settings, capture_frame);
      void'(source.queue_workload_frame(1'b1, 27, 1, 26, 50));     // short line, band 3
      void'(source.queue_workload_frame(1'b1, 24, 1, 23, 100));    // short last row, slots started
      void'(source.queue_workload_frame(1'b1, 38, 0, -1, 0, 37));  // long line
      void'(source.queue_workload_frame(1'b1, 43, 40));            // early frame start
      void'(source.queue_workload_frame(1'b0, 3, 0));              // missing frame start
      source.queue_idle(50);
      queue_workload(1);

      // early frame starts at every position inside a word and after 0 to 2 idle cycles,
      // so that some break while a packed word still waits for its write phase
      foreach (break_columns[i]) begin
        void'(source.queue_workload_frame(1'b1, 8, break_columns[i]));
        source.queue_idle(i % 3);
      end

      // last rows of eight pixels: the word that completes a band's first window is still
      // held when the short line breaks the frame, and the next frame follows at once
      for (int band = 1; band <= 3; band++) begin
        void'(source.queue_workload_frame(1'b1, 8 * band + 8, 1, 8 * band + 7, 8));
      end
      queue_workload(1);
      end_capture(capture_frame);
      settle();

      // counters saturate at 255
      for (int i = 0; i < 300; i++) begin
        source.queue_pixel(1'b1, 1'b1, 12'd7, 0);
        source.queue_pixel(1'b0, 1'b1, 12'd7, 0);
      end
      for (int i = 0; i < 300; i++) source.queue_pixel(1'b1, 1'b1, 12'd9, 0);
      source.queue_idle(20);
      void'(source.queue_workload_frame(1'b1, 17, 1, 16, 30));
      settle();
    endtask

    // config: register map, switch at the next frame's first slot (DR-5), presetn in a transfer (DR-14),
    // INVALID of slots that open on either side of the clearing event
    task run_config();
      settings_t settings = '{enable: 1'b1, capture: 1'b1, clear: 1'b1, gain: 9'd64, thresh: 12'd100,
                              readvar: 12'd20, smooth: 3'd2};
      int        first_frame;
      int        second_frame;
      bit [31:0] value;
      int        taken = 0;
      int        delays [12] = '{5, 15, 25, 35, 45, 55, 65, 80, 100, 130, 170, 230};

      // register map
      apb_expect(ADDR_CTRL, 32'd1);
      apb_expect(ADDR_GAIN, 32'd16);
      apb_expect(ADDR_THRESH, 32'd0);
      apb_expect(ADDR_READVAR, 32'd0);
      apb_expect(ADDR_SMOOTH, 32'd3);
      apb_expect(ADDR_STATUS, 32'd2);
      apb_expect(ADDR_FRAMES, 32'd0);
      apb_expect(ADDR_ERRORS, 32'd0);
      apb_write(ADDR_CTRL, 32'hFFFF_FFFD);
      apb_write(ADDR_GAIN, 32'd300);
      apb_write(ADDR_THRESH, 32'hABCD_E123);
      apb_write(ADDR_READVAR, 32'hFFFF_FFFF);
      apb_write(ADDR_SMOOTH, 32'hFFFF_FFFE);
      for (bit [11:0] address = ADDR_CTRL; address <= ADDR_SMOOTH; address += 4) begin
        apb_expect(address, settings_readback(register_file, address));
      end
      apb_write(ADDR_GAIN, 32'h1FF);
      apb_expect(ADDR_GAIN, 32'd256);
      apb_write(ADDR_GAIN, 32'd200);
      apb_expect(ADDR_GAIN | 12'h003, 32'd200);
      apb_write(ADDR_THRESH | 12'h002, 32'd77);
      apb_expect(ADDR_THRESH, 32'd77);
      apb_write(ADDR_ID, 32'hFFFF_FFFF);
      apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
      apb_write(ADDR_FRAMES, 32'h1234);
      apb_write(ADDR_ERRORS, 32'h1234);
      apb_write(12'h024, 32'h1);
      apb_write(12'hFFC, 32'h1);
      apb_expect(ADDR_ID, 32'h5746_0001 + 256 * offsets);
      apb_expect(12'h024, 32'd0);
      apb_expect(12'h800, 32'd0);
      apb_expect(ADDR_FRAMES, 32'd0);

      // applied from the first slot of the next frame
      source.draw_workload();
      start_capture(settings, first_frame);
      second_frame = source.queue_workload_frame();
      void'(source.queue_workload_frame(1'b1, 17, 1, 16, 5));

      wait_position(first_frame, 64, 0);
      settings = '{enable: 1'b1, capture: 1'b0, clear: 1'b0, gain: 9'd200, thresh: 12'd150, readvar: 12'd60,
                   smooth: 3'd1};
      write_settings(settings);
      apb_write(ADDR_GAIN, 32'd40);
      wait_position(second_frame, 122, 0);
      settings = '{enable: 1'b1, capture: 1'b0, clear: 1'b0, gain: 9'd120, thresh: 12'd250, readvar: 12'd10,
                   smooth: 3'd4};
      write_settings(settings);
      settle();

      // a frame start while disabled is not taken
      apb_write(ADDR_CTRL, 32'd0);
      idle_core(200);
      void'(source.queue_frame(1'b1, 3, 0));
      source.queue_idle(100);
      settle();

      // presetn at each phase of a transfer: the core takes the whole set or none
      settings = '{enable: 1'b1, capture: 1'b0, clear: 1'b1, gain: 9'd32, thresh: 12'd60, readvar: 12'd30,
                   smooth: 3'd2};
      foreach (delays[point]) begin
        settings_t changed = settings;
        bit [31:0] response;
        bit        error;
        bit        completed;
        longint    start;
        changed.thresh = 12'(100 + 40 * point);
        write_settings(settings);
        idle_core(200);

        start = cycle;
        apb_access(1'b1, ADDR_THRESH, {20'd0, changed.thresh}, response, error, completed, 1'b0, delays[point]);
        register_file = SETTINGS_DEFAULT;
        split_models(changed, start, start + 120);
        release_apb_reset();
        idle_core(200);

        void'(source.queue_workload_frame(1'b1, 9, 1, 8, 5));
        wait_records();
        if (models.size() != 1) begin
          report_error($sformatf("presetn %0d ns into a transfer left %0d possible sets", delays[point], models.size()));
          while (models.size() > 1) void'(models.pop_back());
        end else if (models[0].applied.thresh == changed.thresh) begin
          taken++;
        end
      end
      $display("presetn inside a transfer: set taken %0d times, kept %0d times", taken, 12 - taken);

      run_invalid_edges();
    endtask

    `include "wfs_invalid_cases.svh"

    // Queues a frame, broken in band 2, whose slot 0 opens a set number of cycles after the
    // opening of slot 255 of the frame now in the stream. Slot 0 opens seven cycles after its
    // last pixel, pixel 903 of the frame, when that falls on the grid of openings.
    task queue_frame_behind(int distance, bit expected [int]);
      longint start;
      longint now;
      wait_stream_end();
      @(negedge clk_core);
      now = cycle;
      if (models[0].pending.size() == 0 || models[0].pending[$].index != SUBAPERTURES - 1) begin
        report_error("stimulus: slot 255 is not the last slot waiting to open");
        return;
      end
      invalid_probe_base = models[0].pending[$].open_estimate;
      invalid_probe_distance = distance;
      invalid_probe_frame = models[0].frame_serial + 1;
      invalid_probe = expected;
      start = invalid_probe_base + distance - READY_LATENCY - (BAND_ROWS - 1) * LINE_PIXELS - 7;

      // a beat queued after a rising edge is driven on the falling edge and taken on the next rising one
      @(posedge clk_core);
      source.queue_idle(int'(start - now - 2));
      void'(source.queue_workload_frame(1'b1, 17, 1, 16, 30));
      wait_records();
      foreach (invalid_probe[index]) report_error($sformatf("no record of subaperture %0d near the clearing event", index));
      invalid_probe.delete();
    endtask

    // tap: instructions from the first edge after trst_n (DR-6), BIST time, INVALID after BIST (DR-15)
    task run_tap();
      bit [3:0]   captured;
      bit [127:0] data;
      bit [127:0] pattern = {source.random_below(1 << 30), source.random_below(1 << 30), source.random_below(1 << 30),
                             source.random_below(1 << 30)};
      bit [3:0]   bypass_codes [4] = '{IR_BYPASS, 4'b0000, 4'b1010, 4'b0011};
      settings_t  settings = '{enable: 1'b1, capture: 1'b1, clear: 1'b0, gain: 9'd48, thresh: 12'd70,
                               readvar: 12'd25, smooth: 3'd2};
      int         frame;

      // IDCODE is the instruction after trst_n
      tap_reset_pulse();
      tap_data(32, '0, data);
      if (data[31:0] !== IDCODE_VALUE) report_error($sformatf("IDCODE after trst_n reads %h", data[31:0]));

      tap_reset_pulse();
      tap_instruction(IR_IDCODE, captured);
      tap_data(32, '0, data);
      if (data[31:0] !== IDCODE_VALUE) report_error($sformatf("IDCODE reads %h", data[31:0]));

      // Test-Logic-Reset reached through TMS alone also selects IDCODE
      tap_instruction(IR_BYPASS, captured);
      repeat (5) tap_queue(1'b1);
      tap_queue(1'b0);
      tap_data(32, '0, data);
      if (data[31:0] !== IDCODE_VALUE) report_error($sformatf("IDCODE after Test-Logic-Reset reads %h", data[31:0]));

      // BYPASS, also for codes that are not listed
      foreach (bypass_codes[i]) begin
        tap_reset_pulse();
        tap_instruction(bypass_codes[i], captured);
        tap_data(40, pattern, data);
        if (data[39:0] !== {pattern[38:0], 1'b0}) begin
          report_error($sformatf("instruction %b does not act as a one-bit bypass", bypass_codes[i]));
        end
      end

      // SCAN_CONFIG captures and updates scan_mode, and trst_n clears it
      records_suspended = 1'b1;
      tap_reset_pulse();
      tap_instruction(IR_SCAN_CONFIG, captured);
      tap_data(1, 128'd1, data);
      if (data[0] !== 1'b0) report_error("SCAN_CONFIG captured 1 after trst_n");

      // with scan_mode set the reset pin acts without its synchroniser, so the mirror bus
      // must follow mirror_in from the second cycle after release
      scan_reset_check = 1'b1;
      assert_core_reset();
      idle_core(4);
      release_core_reset();
      idle_core(12);
      scan_reset_check = 1'b0;

      // With scan_mode set every SRAM read register gives zero, so March C- must fail each
      // memory at address 0 in its r1 pass. This shows every collar's compare and record path.
      idle_core(200);
      run_bist(1'b0, 12'hFFF);
      tap_instruction(IR_SCAN_CONFIG, captured);

      tap_data(1, 128'd0, data);
      if (data[0] !== 1'b1) report_error("SCAN_CONFIG did not hold 1");
      tap_data(1, 128'd1, data);
      tap_reset_pulse();
      tap_instruction(IR_SCAN_CONFIG, captured);
      tap_data(1, 128'd0, data);
      if (data[0] !== 1'b0) report_error("trst_n did not clear SCAN_CONFIG");
      assert_apb_reset();
      assert_core_reset();
      idle_core(8);
      release_apb_reset();
      release_core_reset();
      records_suspended = 1'b0;
      idle_core(200);

      // BIST_START from the first edge after trst_n, BIST_START again during the run
      tap_reset_pulse();
      run_bist(1'b1);
      idle_core(2000);
      check_no_bist_run();
      check_core_status();

      // after BIST: a capture frame and a clear frame, then valid records
      write_settings(settings);
      idle_core(200);
      void'(source.queue_workload_frame());
      void'(source.queue_workload_frame());
      void'(source.queue_workload_frame(1'b1, 24, 1, 23, 70));
      wait_position(source.frame_number - 2, 64, 0);
      write_control(1'b0, 1'b1);
      wait_position(source.frame_number - 1, 64, 0);
      write_control(1'b0, 1'b0);
      wait_position(source.frame_number, 20, 0);
      wait_slot_phase(38);
      run_bist();
      settle();

      void'(source.queue_workload_frame(1'b1, 17, 1, 16, 30));
      settle();

      run_bist_collisions();

      // A clear frame, then a capture frame and a frame at full rate. The template write of
      // subaperture 255 is now the later event, and it falls between the openings of the
      // third frame's slots 1 and 2.
      write_control(1'b0, 1'b1);
      idle_core(200);
      frame = source.queue_workload_frame();
      void'(source.queue_workload_frame());
      void'(source.queue_workload_frame(1'b1, 17, 1, 16, 30));
      wait_position(frame, 64, 0);
      write_control(1'b1, 1'b0);
      wait_position(frame + 1, 64, 0);
      write_control(1'b0, 1'b0);
      settle();
    endtask

    // resets: each reset alone in traffic and an access in the first cycle after it (DR-3)
    task run_resets();
      bit [3:0]   captured;
      bit [127:0] data;
      bit [31:0]  value;
      bit         error;
      bit         completed;
      settings_t  settings = '{enable: 1'b1, capture: 1'b1, clear: 1'b1, gain: 9'd48, thresh: 12'd90,
                               readvar: 12'd25, smooth: 3'd2};
      int         frame;

      run_bist();
      write_settings(settings);
      idle_core(200);

      frame = source.queue_workload_frame();
      void'(source.queue_workload_frame());
      wait_position(frame, 64, 0);
      write_control(1'b0, 1'b1);

      // trst_n alone, during a DR shift
      wait_position(frame + 1, 24, 0);
      tap_instruction(IR_BYPASS, captured);
      tap_queue(1'b1);
      tap_queue(1'b0);
      tap_queue(1'b0);
      for (int i = 0; i < 40; i++) tap_queue(1'b0, 1'b1, 1'b1);
      tap_reset_pulse();
      tap_instruction(IR_IDCODE, captured);
      tap_data(32, '0, data);
      if (data[31:0] !== IDCODE_VALUE) report_error($sformatf("IDCODE after trst_n in a shift reads %h", data[31:0]));
      check_no_bist_run();

      // presetn alone, during a read, then a write in the first cycle after it
      wait_position(frame + 1, 56, 0);
      apb_access(1'b0, ADDR_FRAMES, 32'd0, value, error, completed, 1'b0, 15);
      register_file = SETTINGS_DEFAULT;
      repeat (4) @(negedge pclk);
      apb_write(ADDR_GAIN, 32'd48, 1'b1);
      apb_expect(ADDR_GAIN, 32'd48);
      apb_expect(ADDR_THRESH, 32'd0);

      // the first transfers after presetn alone: two wait states when set up in the cycle of
      // the release, one in the cycle after, none later
      for (int lead = 0; lead < 3; lead++) begin
        idle_core(40);
        assert_apb_reset();
        repeat (3) @(negedge pclk);
        apb_write(ADDR_GAIN, 32'd48, 1'b1, lead);
        apb_expect(ADDR_GAIN, 32'd48);
      end

      // presetn alone between transfers. A snapshot reaches the status registers only through
      // the synchroniser of its request, so a read set up three pclk cycles after the release
      // still finds them cleared, although the core has counted frames.
      idle_core(40);
      assert_apb_reset();
      repeat (3) @(negedge pclk);
      apb_access(1'b0, ADDR_FRAMES, 32'd0, value, error, completed, 1'b1, -1, 3);
      if (!completed || value !== 32'd0) report_error($sformatf("FRAMES reads %h right after presetn", value));

      wait_position(frame + 1, 80, 0);
      settings.capture = 1'b0;
      write_settings(settings);

      // rst_core_n alone in the next frame, a frame start in the first cycle after it
      frame = source.queue_workload_frame();
      wait_position(frame, 51, 60);
      assert_core_reset();
      source.beats.delete();
      idle_core(6);
      @(posedge clk_core);
      source.queue_idle(1);
      source.queue_pixel(1'b1, 1'b1, 12'd100, 0);
      for (int c = 1; c < 40; c++) source.queue_pixel(1'b0, 1'b0, 12'd100, 0);
      release_core_reset();
      idle_core(300);
      check_core_status();
      check_no_bist_run();

      // the core got the set again: a clear frame's weights show its threshold and read noise
      void'(source.queue_workload_frame(1'b1, 17, 1, 16, 30));
      wait_records();
      write_control(1'b1, 1'b1);
      idle_core(200);
      frame = source.queue_workload_frame();
      void'(source.queue_workload_frame(1'b1, 17, 1, 16, 30));
      wait_position(frame, 64, 0);
      write_control(1'b0, 1'b1);
      settle();

      // rst_core_n while the APB side is in reset: the core runs on defaults
      assert_apb_reset();
      assert_core_reset();
      idle_core(10);
      release_core_reset();
      idle_core(300);
      void'(source.queue_workload_frame(1'b1, 9, 1, 8, 30));
      wait_records();
      stage_all(cycle, cycle + 200, SETTINGS_DEFAULT, 1'b1, 1'b1);
      release_apb_reset();
      idle_core(400);
      check_core_status();

      // rst_core_n alone during a BIST run: the run ends without DONE, frames are taken again,
      // the TAP shows ABORTED with BUSY clear, and only a new request starts another run
      tap_instruction(IR_BIST_START, captured);
      foreach (models[i]) models[i].bist_request(tap_update_cycle + 6);
      idle_core(1500);
      assert_core_reset();
      idle_core(8);
      release_core_reset();
      idle_core(300);
      void'(source.queue_workload_frame(1'b1, 17, 1, 16, 30));
      wait_records();
      idle_core(4000);
      tap_instruction(IR_BIST_STATUS, captured);
      tap_data(STATUS_BITS, '0, data);
      if (data[122:0] !== {1'b1, 122'd0}) begin
        report_error($sformatf("BIST_STATUS after a core reset in a run reads %h", data[122:0]));
      end
      tap_reset_pulse();
      check_no_bist_run();
      run_bist();

      recover_aborted_bist(1'b0);
      recover_aborted_bist(1'b1);
    endtask

    task report_part(string part, int records_before, int whole_before, int errors_before);
      $display("part %s: %0d records checked, %0d of them in every field, %0d errors", part,
               records_seen - records_before, records_whole - whole_before, error_count - errors_before);
    endtask

    // breaks_scan_fit: the band break runs, then the peak scan runs, each with its own summary
    task run_breaks_scan_fit();
      int records_before = records_seen;
      int whole_before = records_whole;
      int errors_before = error_count;
      run_breaks();
      report_part("breaks", records_before, whole_before, errors_before);

      records_before = records_seen;
      whole_before = records_whole;
      errors_before = error_count;
      run_scan_fit();
      report_part("scan_fit", records_before, whole_before, errors_before);
    endtask

    task finish_run();
      wait_records();
      idle_core(100);
      if (mirror_checks > 0) begin
        int delay = 0;
        for (int d = 1; d <= 3; d++) begin
          if (mirror_match[d] == mirror_checks) delay = d;
        end
        $display("FIGURE passthrough_cycles %0d", delay);
      end
      if (measure_count > 1) begin
        $display("FIGURE subaperture_cycles %0.2f", real'(measure_end - measure_start) / real'(measure_count - 1));
      end
      if (band_latency_worst > 0) $display("FIGURE band_latency_cycles %0d", band_latency_worst);
      if (bist_cycles_worst >= 0) $display("FIGURE bist_cycles %0d", bist_cycles_worst);
      if (models[0].invalid_unchecked > 0) begin
        report_error($sformatf("%0d slots near the clearing event left INVALID unchecked", models[0].invalid_unchecked));
      end
      if (test_name == "tap" && bist_window_kept) begin
        $display("FIGURE bist_start_ns %0d", longint'(bist_start_time / 1ns));
        $display("FIGURE bist_end_ns %0d", longint'(bist_end_time / 1ns));
      end
      end_bench();
    endtask

  endclass

  bench_sequences sequences = new();

  // END OF RUN
  task automatic end_bench();
    $display("run %s: %0d records checked, %0d of them in every field, %0d errors", test_name, records_seen,
             records_whole, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", error_count);
    end
    $finish(0);
  endtask

  initial begin
    #(20ms);
    report_error("watchdog: the run did not finish");
    end_bench();
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    source.state ^= longint'(seed) * 64'hD1B5_4A32_D192_ED03;
    noise_state ^= longint'(seed) * 64'h9E37_79B9_7F4A_7C15;
    sequences.power_up();
    case (test_name)
      "workload": sequences.run_workload();
      "gaps":     sequences.run_gaps();
      "peaks":    sequences.run_peaks();
      "errors":   sequences.run_errors();
      "config":   sequences.run_config();
      "tap":      sequences.run_tap();
      "resets":   sequences.run_resets();
      "scan":     sequences.run_scan_mode();
      "bist_status": sequences.run_bist_status();
      "bist_stuck":  sequences.run_bist_stuck();
      "scan_status":  sequences.run_scan_status();
      "scan_request": sequences.run_scan_request();
      "breaks_scan_fit": sequences.run_breaks_scan_fit();
      default:    report_error($sformatf("no test named %s", test_name));
    endcase
    sequences.finish_run();
  end

endmodule
