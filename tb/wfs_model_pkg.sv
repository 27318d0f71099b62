package wfs_model_pkg;

  // GEOMETRY
  localparam int LINE_PIXELS = 128;
  localparam int FRAME_LINES = 128;
  localparam int BAND_ROWS = 8;
  localparam int COLUMNS = 16;
  localparam int SUBAPERTURES = 256;
  localparam int WINDOW_PIXELS = 64;
  localparam int SLOT_CYCLES = 64;

  // SLOT TIMING ESTIMATES
  // The model does not know the exact pipeline depth, so every slot opening is an
  // estimate with a margin. Events that fall inside the margin make a record optional.
  localparam int READY_LATENCY = 6;       // last pixel of a window to its slot opening
  localparam int OPEN_MARGIN = 24;        // uncertainty of an estimated opening
  localparam int RECORD_MARGIN = 400;     // a record is out by this long after its opening
  localparam int OPEN_SPREAD = 8;         // error of the distance between two estimated openings

  // CLEARING EVENTS
  // Cycles from the opening of slot 255 to the event that completes its frame. The window
  // streams for a slot time after the opening, and the noise stage then writes the state and
  // sends the weight about 40 cycles later, taken here as 24 to 56. The updater writes the
  // last template word after the second slot behind has opened at full rate and before the
  // third opens.
  localparam int WEIGHT_EARLIEST = SLOT_CYCLES + 24;
  localparam int WEIGHT_LATEST = SLOT_CYCLES + 56;
  localparam int TEMPLATE_EARLIEST = 2 * SLOT_CYCLES;
  localparam int TEMPLATE_LATEST = 3 * SLOT_CYCLES;

  // CONFIGURATION SET
  // The defaults are the register reset values, kept apart from the design's own constant.
  typedef wfs_pkg::config_t settings_t;

  localparam settings_t SETTINGS_DEFAULT = '{
    enable:  1'b1,
    capture: 1'b0,
    clear:   1'b0,
    gain:    9'd16,
    thresh:  12'd0,
    readvar: 12'd0,
    smooth:  3'd3
  };

  typedef bit [11:0] window_t [WINDOW_PIXELS];
  typedef bit [15:0] template_t [WINDOW_PIXELS];
  typedef longint sums_t [9];

  typedef struct packed {
    bit signed [15:0] slope_x;
    bit signed [15:0] slope_y;
    bit               nofit_x;
    bit               nofit_y;
    bit signed [2:0]  px;
    bit signed [2:0]  py;
  } fit_t;

  // RECORD FIELDS
  localparam bit [63:0] FIELD_SLOPES  = 64'h0000_0000_FFFF_FFFF;
  localparam bit [63:0] FIELD_WEIGHT  = 64'h0000_FFFF_0000_0000;
  localparam bit [63:0] FIELD_INDEX   = 64'h00FF_0000_0000_0000;
  localparam bit [63:0] FIELD_NOFIT   = 64'h0300_0000_0000_0000;
  localparam bit [63:0] FIELD_INVALID = 64'h0400_0000_0000_0000;
  localparam bit [63:0] FIELD_CAPTURE = 64'h0800_0000_0000_0000;
  localparam bit [63:0] FIELD_TAG     = 64'hF000_0000_0000_0000;

  // SHIFT TABLE
  localparam int SHIFT_DX [9] = '{0, -1, 1, 0, 0, -1, 1, -1, 1};
  localparam int SHIFT_DY [9] = '{0, 0, 0, -1, 1, -1, -1, 1, 1};

  function automatic int shift_index(int dx, int dy, int offsets);
    for (int i = 0; i < offsets; i++) begin
      if (SHIFT_DX[i] == dx && SHIFT_DY[i] == dy) return i;
    end
    return -1;
  endfunction

  // CORRELATION
  function automatic sums_t correlate(window_t window, template_t tmpl, int offsets);
    sums_t sums;
    for (int i = 0; i < 9; i++) begin
      sums[i] = 0;
      if (i < offsets) begin
        for (int y = 1; y <= 6; y++) begin
          for (int x = 1; x <= 6; x++) begin
            longint pixel = longint'(window[8 * y + x]);
            longint value = longint'(tmpl[8 * (y - SHIFT_DY[i]) + (x - SHIFT_DX[i])]);
            sums[i] += pixel * value;
          end
        end
      end
    end
    return sums;
  endfunction

  // PEAK FIT
  function automatic void fit_axis(sums_t sums, int offsets, int px, int py, bit along_y,
                                   output bit signed [15:0] slope, output bit nofit);
    int position = along_y ? py : px;
    int centre = shift_index(px, py, offsets);
    int left = along_y ? shift_index(px, py - 1, offsets) : shift_index(px - 1, py, offsets);
    int right = along_y ? shift_index(px, py + 1, offsets) : shift_index(px + 1, py, offsets);
    longint cl;
    longint c0;
    longint cr;
    longint curvature;
    longint difference;
    longint quotient;

    slope = 16'(4096 * position);
    nofit = 1'b1;
    if (left < 0 || right < 0) return;

    cl = sums[left];
    c0 = sums[centre];
    cr = sums[right];
    curvature = cl - 2 * c0 + cr;
    if (curvature >= 0) return;

    difference = cr - cl;
    quotient = ((difference < 0 ? -difference : difference) * 4096) / (2 * -curvature);
    if (difference < 0) quotient = -quotient;
    slope = 16'(4096 * position + quotient);
    nofit = 1'b0;
  endfunction

  function automatic fit_t peak_fit(sums_t sums, int offsets);
    fit_t fit;
    int best = 0;
    bit signed [15:0] slope;
    bit nofit;

    for (int i = 1; i < offsets; i++) begin
      if (sums[i] > sums[best]) best = i;
    end
    fit.px = 3'(SHIFT_DX[best]);
    fit.py = 3'(SHIFT_DY[best]);

    fit_axis(sums, offsets, SHIFT_DX[best], SHIFT_DY[best], 1'b0, slope, nofit);
    fit.slope_x = slope;
    fit.nofit_x = nofit;
    fit_axis(sums, offsets, SHIFT_DX[best], SHIFT_DY[best], 1'b1, slope, nofit);
    fit.slope_y = slope;
    fit.nofit_y = nofit;
    return fit;
  endfunction

  // TEMPLATE UPDATE
  function automatic template_t update_template(template_t tmpl, window_t window, int px, int py,
                                                int gain, bit capture);
    template_t updated = tmpl;
    for (int y = 0; y < 8; y++) begin
      for (int x = 0; x < 8; x++) begin
        int source_x = x + px;
        int source_y = y + py;
        if (capture) begin
          updated[8 * y + x] = 16'(16 * int'(window[8 * y + x]));
        end else if (source_x >= 0 && source_x < 8 && source_y >= 0 && source_y < 8) begin
          int value = int'(tmpl[8 * y + x]);
          int target = 16 * int'(window[8 * source_y + source_x]);
          int product = gain * (target - value);
          updated[8 * y + x] = 16'(value + (product >>> 8));
        end
      end
    end
    return updated;
  endfunction

  // NOISE AND WEIGHT
  function automatic void window_noise(window_t window, int thresh, int readvar,
                                       output longint flux, output longint variance);
    longint count = 0;
    flux = 0;
    for (int i = 0; i < WINDOW_PIXELS; i++) begin
      if (int'(window[i]) > thresh) begin
        flux += longint'(int'(window[i]) - thresh);
        count++;
      end
    end
    variance = flux + count * longint'(readvar);
  endfunction

  function automatic bit [31:0] smooth_state(bit [31:0] state, longint sample, int shift, bit clear);
    longint target = 256 * sample;
    longint difference = target - longint'(state);
    if (clear) return target[31:0];
    return 32'(longint'(state) + (difference >>> shift));
  endfunction

  function automatic bit [15:0] reconstructor_weight(bit [31:0] flux_state, bit [31:0] var_state);
    longint flux = longint'(flux_state >> 8);
    longint variance = longint'(var_state >> 8);
    if (variance == 0) return 16'd0;
    if (flux * flux >= 65536 * variance) return 16'hFFFF;
    return 16'((flux * flux) / variance);
  endfunction

  // RECORD
  function automatic bit [63:0] pack_record(fit_t fit, bit [15:0] weight, int index, bit invalid,
                                            bit capture, bit [3:0] tag);
    return {tag, capture, invalid, fit.nofit_y, fit.nofit_x, 8'(index), weight,
            fit.slope_y, fit.slope_x};
  endfunction

  function automatic string describe_record(bit [63:0] value);
    return $sformatf("index %0d tag %0d cap %0b inv %0b nofit %0b%0b weight %0d slope (%0d, %0d)",
                     value[55:48], value[63:60], value[59], value[58], value[57], value[56],
                     value[47:32], $signed(value[15:0]), $signed(value[31:16]));
  endfunction

  // CONFIGURATION HISTORY
  // A change reaches the core somewhere between its earliest and latest cycle.
  class settings_change;
    longint    earliest;
    longint    latest;
    settings_t settings;
    bit        ready;
    bit        unsure;
  endclass

  class model_slot;
    int      index;
    int      frame;
    int      band;
    bit [3:0] tag;
    longint  window_end;
    longint  open_estimate;
    longint  gap_before;      // last cycle without a pixel up to window_end
    bit      optional;
    window_t window;

    function model_slot copy();
      model_slot twin = new();
      twin.index = index;
      twin.frame = frame;
      twin.band = band;
      twin.tag = tag;
      twin.window_end = window_end;
      twin.open_estimate = open_estimate;
      twin.gap_before = gap_before;
      twin.optional = optional;
      twin.window = window;
      return twin;
    endfunction
  endclass

  class expected_record;
    bit [63:0] value;
    bit [63:0] mask;
    bit        optional;
    int        index;
    int        frame;
    longint    open_estimate;
    longint    window_end;
  endclass

  // SLICE MODEL
  class wfs_model;
    int offsets = 9;

    // memories of the model
    template_t templates [];
    bit        template_known [];
    bit [31:0] flux_state [];
    bit [31:0] var_state [];
    bit        state_known [];

    // configuration
    settings_change history [$];
    settings_t applied = SETTINGS_DEFAULT;

    // INVALID rule
    bit     need_capture = 1'b1;
    bit     need_clear = 1'b1;
    bit     invalid_unsure = 1'b0;
    longint clear_open = -100000;     // opening of the slot 255 that completed the last needed frame
    longint clear_band_start = 0;
    bit     clear_by_template = 1'b0;
    int     clear_slots = 3;          // slots opened after it, counted up to 3
    bit     clear_irregular = 1'b0;
    int     invalid_unchecked = 0;    // slots near the event whose INVALID is not compared

    // ingest
    bit        in_reset = 1'b1;
    bit        bist_busy = 1'b0;
    bit        in_frame = 1'b0;
    int        row = 0;
    int        col = 0;
    int        frame_serial = 0;
    bit [3:0]  tag = 4'd0;
    bit [15:0] frames = 16'd0;
    bit [7:0]  line_errors = 8'd0;
    bit [7:0]  frame_errors = 8'd0;
    bit [11:0] band_pixels [];

    // scheduler and results
    longint         last_open = -100000;
    longint         last_gap = 0;
    model_slot      pending [$];
    expected_record expected [$];
    string          stimulus_issues [$];

    function new();
      templates = new[SUBAPERTURES];
      template_known = new[SUBAPERTURES];
      flux_state = new[SUBAPERTURES];
      var_state = new[SUBAPERTURES];
      state_known = new[SUBAPERTURES];
      band_pixels = new[BAND_ROWS * LINE_PIXELS];
    endfunction

    function wfs_model clone();
      wfs_model copy = new();
      copy.offsets = offsets;
      copy.templates = templates;
      copy.template_known = template_known;
      copy.flux_state = flux_state;
      copy.var_state = var_state;
      copy.state_known = state_known;
      foreach (history[i]) copy.history.push_back(history[i]);
      copy.applied = applied;
      copy.need_capture = need_capture;
      copy.need_clear = need_clear;
      copy.invalid_unsure = invalid_unsure;
      copy.clear_open = clear_open;
      copy.clear_band_start = clear_band_start;
      copy.clear_by_template = clear_by_template;
      copy.clear_slots = clear_slots;
      copy.clear_irregular = clear_irregular;
      copy.invalid_unchecked = invalid_unchecked;
      copy.in_reset = in_reset;
      copy.bist_busy = bist_busy;
      copy.in_frame = in_frame;
      copy.row = row;
      copy.col = col;
      copy.frame_serial = frame_serial;
      copy.tag = tag;
      copy.frames = frames;
      copy.line_errors = line_errors;
      copy.frame_errors = frame_errors;
      copy.band_pixels = band_pixels;
      copy.last_open = last_open;
      copy.last_gap = last_gap;
      foreach (pending[i]) copy.pending.push_back(pending[i].copy());
      foreach (expected[i]) copy.expected.push_back(expected[i]);
      return copy;
    endfunction

    // CONFIGURATION LOOKUP
    function void stage(longint earliest, longint latest, settings_t settings, bit ready, bit unsure = 1'b0);
      settings_change change = new();
      change.earliest = earliest;
      change.latest = latest;
      change.settings = settings;
      change.ready = ready;
      change.unsure = unsure;
      history.push_back(change);
      while (history.size() > 64) void'(history.pop_front());
    endfunction

    // Returns 1 when a change may land inside [low, high] and alters what is compared.
    function bit settings_between(longint low, longint high, bit whole_set,
                                  output settings_t settings, output bit ready);
      bit ambiguous = 1'b0;
      settings = SETTINGS_DEFAULT;
      ready = 1'b0;
      foreach (history[i]) begin
        settings_change change = history[i];
        if (change.earliest > high) break;
        if (change.latest >= low) begin
          bit differs = (change.ready != ready) || (change.settings.enable != settings.enable);
          if (whole_set) differs = differs || (change.settings != settings);
          if (change.unsure || differs) ambiguous = 1'b1;
        end
        settings = change.settings;
        ready = change.ready;
      end
      return ambiguous;
    endfunction

    function bit accepts_frame(longint now);
      settings_t settings;
      bit ready;
      if (settings_between(now, now, 1'b0, settings, ready)) begin
        stimulus_issues.push_back($sformatf("frame start in cycle %0d meets a configuration change", now));
      end
      return ready && settings.enable && !bist_busy && !in_reset;
    endfunction

    // RESETS AND BIST
    function void core_reset(longint now);
      pending.delete();
      in_reset = 1'b1;
      in_frame = 1'b0;
      bist_busy = 1'b0;
      for (int i = 0; i < SUBAPERTURES; i++) begin
        template_known[i] = 1'b0;
        state_known[i] = 1'b0;
      end
      need_capture = 1'b1;
      need_clear = 1'b1;
      invalid_unsure = 1'b0;
      clear_slots = 3;
      applied = SETTINGS_DEFAULT;
      frames = 16'd0;
      tag = 4'd0;
      line_errors = 8'd0;
      frame_errors = 8'd0;
      last_open = -100000;
      stage(now, now, SETTINGS_DEFAULT, 1'b0);
    endfunction

    function void core_release();
      in_reset = 1'b0;
    endfunction

    // Records of slots that opened long before the reset must already be out.
    function int drop_at_reset(longint now);
      int missing = 0;
      foreach (expected[i]) begin
        if (!expected[i].optional && expected[i].open_estimate < now - RECORD_MARGIN) missing++;
      end
      expected.delete();
      return missing;
    endfunction

    function void bist_request(longint now);
      cut(now, -1, -1);
      in_frame = 1'b0;
      bist_busy = 1'b1;
    endfunction

    // March C- ends with a pass of w0 and r0, so every memory holds zeros afterwards.
    function void bist_done();
      bist_busy = 1'b0;
      for (int i = 0; i < SUBAPERTURES; i++) begin
        for (int j = 0; j < WINDOW_PIXELS; j++) templates[i][j] = 16'd0;
        template_known[i] = 1'b1;
        flux_state[i] = 32'd0;
        var_state[i] = 32'd0;
        state_known[i] = 1'b1;
      end
      need_capture = 1'b1;
      need_clear = 1'b1;
      invalid_unsure = 1'b0;
      clear_slots = 3;
    endfunction

    // SLOT CUTS
    // frame < 0 cuts every pending slot, otherwise only those of one band of one frame.
    function void cut(longint now, int frame, int band);
      model_slot kept [$];
      foreach (pending[i]) begin
        model_slot slot = pending[i];
        bit affected = (frame < 0) || (slot.frame == frame && slot.band == band);
        if (!affected) begin
          kept.push_back(slot);
        end else if (slot.open_estimate <= now + OPEN_MARGIN) begin
          slot.optional = 1'b1;
          kept.push_back(slot);
        end
      end
      pending = kept;
    endfunction

    function void break_frame(longint now);
      cut(now, frame_serial, row / BAND_ROWS);
      in_frame = 1'b0;
    endfunction

    // INGEST
    function void step(longint now, bit valid, bit frame_start, bit line_start, bit [11:0] data);
      if (valid && !in_reset) take_pixel(now, frame_start, line_start, data);
      else last_gap = now;
      while (pending.size() > 0) begin
        if (pending[0].open_estimate + OPEN_MARGIN > now) break;
        commit(pending.pop_front());
      end
    endfunction

    function void take_pixel(longint now, bit frame_start, bit line_start, bit [11:0] data);
      if (frame_start) begin
        if (in_frame) begin
          if (frame_errors != 8'hFF) frame_errors++;
          break_frame(now);
        end
        if (accepts_frame(now)) begin
          in_frame = 1'b1;
          row = 0;
          col = 0;
          frames++;
          tag = frames[3:0];
          frame_serial++;
          store(now, data);
        end
        return;
      end

      if (!in_frame) return;

      if (line_start != (col == LINE_PIXELS)) begin
        if (line_errors != 8'hFF) line_errors++;
        break_frame(now);
        return;
      end

      if (line_start) begin
        row++;
        col = 0;
      end
      store(now, data);
    endfunction

    function void store(longint now, bit [11:0] data);
      band_pixels[LINE_PIXELS * (row % BAND_ROWS) + col] = data;
      if (row % BAND_ROWS == BAND_ROWS - 1 && col % 8 == 7) window_complete(now);
      col++;
      if (row == FRAME_LINES - 1 && col == LINE_PIXELS) in_frame = 1'b0;
    endfunction

    function void window_complete(longint now);
      model_slot slot = new();
      longint previous = (pending.size() > 0) ? pending[$].open_estimate : last_open;
      int column = col / 8;
      slot.band = row / BAND_ROWS;
      slot.index = COLUMNS * slot.band + column;
      slot.frame = frame_serial;
      slot.tag = tag;
      slot.window_end = now;
      slot.open_estimate = now + READY_LATENCY;
      slot.gap_before = last_gap;
      if (previous + SLOT_CYCLES > slot.open_estimate) slot.open_estimate = previous + SLOT_CYCLES;
      slot.optional = 1'b0;
      for (int y = 0; y < 8; y++) begin
        for (int x = 0; x < 8; x++) slot.window[8 * y + x] = band_pixels[LINE_PIXELS * y + 8 * column + x];
      end
      pending.push_back(slot);
    endfunction

    // SLOT RESULT
    function void commit(model_slot slot);
      expected_record record = new();
      settings_t settings;
      bit ready;
      sums_t sums;
      fit_t fit;
      longint flux;
      longint variance;
      bit [15:0] weight;
      bit invalid;
      bit invalid_known;
      int index = slot.index;

      if (index == 0) begin
        if (settings_between(slot.open_estimate - OPEN_MARGIN, slot.open_estimate + OPEN_MARGIN, 1'b1,
                             settings, ready)) begin
          stimulus_issues.push_back($sformatf("frame switch near cycle %0d meets a configuration change",
                                              slot.open_estimate));
        end
        applied = settings;
      end
      settings = applied;

      invalid = need_capture || need_clear;
      invalid_known = !invalid_unsure;
      if (!invalid && clear_slots < 3) settle_invalid(slot, invalid, invalid_known);

      sums = correlate(slot.window, templates[index], offsets);
      fit = peak_fit(sums, offsets);

      window_noise(slot.window, int'(settings.thresh), int'(settings.readvar), flux, variance);
      flux_state[index] = smooth_state(flux_state[index], flux, int'(settings.smooth), settings.clear);
      var_state[index] = smooth_state(var_state[index], variance, int'(settings.smooth), settings.clear);
      if (settings.clear) state_known[index] = 1'b1;
      weight = reconstructor_weight(flux_state[index], var_state[index]);

      record.value = pack_record(fit, weight, index, invalid, settings.capture, slot.tag);
      record.mask = FIELD_INDEX | FIELD_CAPTURE | FIELD_TAG;
      if (invalid_known) record.mask |= FIELD_INVALID;
      if (template_known[index]) record.mask |= FIELD_SLOPES | FIELD_NOFIT;
      if (state_known[index]) record.mask |= FIELD_WEIGHT;
      record.optional = slot.optional;
      record.index = index;
      record.frame = slot.frame;
      record.open_estimate = slot.open_estimate;
      record.window_end = slot.window_end;
      expected.push_back(record);

      templates[index] = update_template(templates[index], slot.window, int'(fit.px), int'(fit.py),
                                         int'(settings.gain), settings.capture);
      if (settings.capture) template_known[index] = 1'b1;

      // whether an optional slot ran is unknown, and with it the memories it writes
      if (slot.optional) begin
        template_known[index] = 1'b0;
        state_known[index] = 1'b0;
      end

      last_open = slot.open_estimate;

      if (index == SUBAPERTURES - 1) begin
        bit captures = settings.capture && need_capture;
        bit clears = captures || (settings.clear && need_clear);
        if (slot.optional) begin
          if (clears) invalid_unsure = 1'b1;
        end else begin
          if (settings.capture) need_capture = 1'b0;
          if (settings.clear) need_clear = 1'b0;
          if (clears && !need_capture && !need_clear) begin
            clear_open = slot.open_estimate;
            clear_band_start = slot.window_end - BAND_ROWS * LINE_PIXELS + 1;
            clear_by_template = captures;
            clear_slots = 0;
            clear_irregular = 1'b0;
          end
          if (settings.capture && settings.clear) invalid_unsure = 1'b0;
        end
      end
    endfunction

    // INVALID AFTER THE LAST NEEDED FRAME
    // A capture frame is complete with the last template write of slot 255, a clear frame
    // once the weight of slot 255 has left the noise stage. At full rate the slots before
    // the event are known by their order. Otherwise a slot is compared when its distance from
    // slot 255, give or take OPEN_SPREAD, lies wholly before or after the event. A word waits
    // up to four cycles for its write phase and a slot up to four more to open, so two
    // estimates are off by different amounts.
    // Slots open at least 64 cycles apart, which bounds the opening from below whatever the
    // gaps. A slot in neither case is left unchecked and counted.
    function void settle_invalid(model_slot slot, inout bit invalid, inout bit invalid_known);
      int     order = clear_slots + 1;
      int     write_after = clear_by_template ? 2 : 1;
      longint event_earliest = clear_by_template ? TEMPLATE_EARLIEST : WEIGHT_EARLIEST;
      longint event_latest = clear_by_template ? TEMPLATE_LATEST : WEIGHT_LATEST;
      longint distance = slot.open_estimate - clear_open;
      bit     regular = !clear_irregular && !slot.optional;
      bit     full_rate = regular && slot.gap_before < clear_band_start
                          && distance <= SLOT_CYCLES * order + OPEN_MARGIN;
      longint soonest = distance - (regular ? OPEN_SPREAD : 2 * OPEN_MARGIN);

      if (soonest < SLOT_CYCLES * order) soonest = SLOT_CYCLES * order;
      if (full_rate && order <= write_after) begin
        invalid = 1'b1;
      end else if (regular && distance + OPEN_SPREAD <= event_earliest) begin
        invalid = 1'b1;
      end else if (soonest < event_latest) begin
        invalid_known = 1'b0;
        invalid_unchecked++;
      end

      if (slot.optional) clear_irregular = 1'b1;
      else clear_slots++;
    endfunction

    function bit invalid_now();
      return need_capture || need_clear;
    endfunction

    function bit idle();
      if (pending.size() > 0) return 1'b0;
      foreach (expected[i]) begin
        if (!expected[i].optional) return 1'b0;
      end
      return 1'b1;
    endfunction
  endclass

endpackage
