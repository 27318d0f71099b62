package wfs_model_pkg;

  // GEOMETRY
  localparam int LINE_PIXELS = 128;
  localparam int FRAME_LINES = 128;
  localparam int BAND_ROWS = 8;
  localparam int COLUMNS = 16;
  localparam int SUBAPERTURES = 256;
  localparam int WINDOW_PIXELS = 64;
  localparam int SLOT_CYCLES = 64;

  // SLOT TIMING
  // Slots open on every fourth cycle counted from the release of rst_core_n, at least
  // READY_LATENCY cycles after the last pixel of the window and SLOT_CYCLES after the
  // previous slot. Cycles count the rising edges of clk_core, and a pixel belongs to the edge
  // that takes it. The margin covers configuration changes and cut slots.
  localparam int READY_LATENCY = 7;       // last pixel of a window to its slot opening
  localparam int GRID_AFTER_RELEASE = 1;  // first edge that samples rst_core_n high
  localparam int OPEN_MARGIN = 24;
  localparam int BREAK_LAST_OPEN = 1;     // error pixel to the last edge that opens a slot of its band
  localparam int RECORD_MARGIN = 400;     // a record is out by this long after its opening

  // CLEARING EVENTS
  // Cycles from the opening of slot 255 to the updater's last template write and to the
  // weight leaving the noise stage. The weight is later by the divider's run unless the
  // variance is zero or the weight saturates. A slot that opens TRUST_DELAY cycles after
  // the event or later no longer carries INVALID.
  localparam int TEMPLATE_WRITTEN = 164;
  localparam int WEIGHT_SENT = 95;
  localparam int WEIGHT_DIVIDED = 112;
  localparam int TRUST_DELAY = 2;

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

  function automatic bit weight_divided(bit [31:0] flux_state, bit [31:0] var_state);
    longint flux = longint'(flux_state >> 8);
    longint variance = longint'(var_state >> 8);
    return variance != 0 && flux * flux < 65536 * variance;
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
    longint templates_from = 0;       // first opening with trusted templates
    longint state_from = 0;           // first opening with trusted noise state
    int     invalid_unchecked = 0;    // optional slots near an event, INVALID not compared

    // ingest
    bit        in_reset = 1'b1;
    longint    phase_origin = 0;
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
    longint    last_break = -1;       // edge that took the last error pixel

    // BIST_STATUS as the TAP must show it
    bit         status_done = 1'b0;
    bit         status_busy = 1'b0;
    bit         status_aborted = 1'b0;
    bit [11:0]  status_fail = '0;
    bit [107:0] status_address = '0;

    // scheduler and results
    longint         last_open = -100000;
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
      copy.templates_from = templates_from;
      copy.state_from = state_from;
      copy.invalid_unchecked = invalid_unchecked;
      copy.in_reset = in_reset;
      copy.phase_origin = phase_origin;
      copy.bist_busy = bist_busy;
      copy.status_done = status_done;
      copy.status_busy = status_busy;
      copy.status_aborted = status_aborted;
      copy.status_fail = status_fail;
      copy.status_address = status_address;
      copy.in_frame = in_frame;
      copy.row = row;
      copy.col = col;
      copy.frame_serial = frame_serial;
      copy.tag = tag;
      copy.frames = frames;
      copy.line_errors = line_errors;
      copy.frame_errors = frame_errors;
      copy.last_break = last_break;
      copy.band_pixels = band_pixels;
      copy.last_open = last_open;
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
      applied = SETTINGS_DEFAULT;
      frames = 16'd0;
      tag = 4'd0;
      line_errors = 8'd0;
      frame_errors = 8'd0;
      last_open = -100000;
      stage(now, now, SETTINGS_DEFAULT, 1'b0);
    endfunction

    function void core_release(longint now);
      in_reset = 1'b0;
      phase_origin = now + GRID_AFTER_RELEASE;
    endfunction

    // first cycle from earliest on that lies on the four-cycle grid of slot openings
    function longint slot_grid(longint earliest);
      longint offset = (earliest - phase_origin) % 4;
      if (offset < 0) offset += 4;
      return (offset == 0) ? earliest : earliest + 4 - offset;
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

    // BIST_STATUS follows the TAP alone, so a core reset leaves it as it is. A refused
    // request reads ABORTED, and DONE keeps the results of the run that set it.
    function void bist_request(longint now);
      cut(now, -1, -1);
      in_frame = 1'b0;
      bist_busy = 1'b1;
      status_busy = 1'b1;
      status_done = 1'b0;
      status_aborted = 1'b0;
    endfunction

    function void bist_refused();
      bist_busy = 1'b0;
      status_busy = 1'b0;
      status_aborted = 1'b1;
    endfunction

    // A scan shift clears DONE and drops a pending request, as Test-Logic-Reset does, and
    // leaves ABORTED as it was.
    function void scan_shift();
      status_busy = 1'b0;
      status_done = 1'b0;
    endfunction

    // FAIL and the addresses read zero unless DONE is set.
    function bit [122:0] bist_status();
      if (status_done) return {status_aborted, status_address, status_fail, status_busy, 1'b1};
      return {status_aborted, 120'd0, status_busy, 1'b0};
    endfunction

    // A hold that starts in a known cycle lets every slot that opens by then run.
    function void bist_hold_from(longint hold);
      model_slot kept [$];
      foreach (pending[i]) begin
        if (pending[i].open_estimate <= hold) kept.push_back(pending[i]);
      end
      pending = kept;
      in_frame = 1'b0;
      bist_busy = 1'b1;
    endfunction

    // March C- ends with a pass of w0 and r0, so every memory holds zeros afterwards.
    function void bist_done(bit [11:0] failing = '0, bit [8:0] address = '0);
      bist_busy = 1'b0;
      status_busy = 1'b0;
      status_done = 1'b1;
      status_fail = failing;
      for (int m = 0; m < 12; m++) status_address[9 * m +: 9] = failing[m] ? address : 9'd0;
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
    endfunction

    // SLOT CUTS
    // frame < 0 cuts every pending slot, otherwise only those of one band of one frame. The
    // scheduler sees a break from the edge after the error pixel, so the cut of a band is
    // exact, while a BIST hold may start anywhere in the margin.
    function void cut(longint now, int frame, int band);
      model_slot kept [$];
      foreach (pending[i]) begin
        model_slot slot = pending[i];
        bit affected = (frame < 0) || (slot.frame == frame && slot.band == band);
        if (!affected) begin
          kept.push_back(slot);
        end else if (frame >= 0) begin
          if (slot.open_estimate <= now + BREAK_LAST_OPEN) kept.push_back(slot);
        end else if (slot.open_estimate <= now + OPEN_MARGIN) begin
          slot.optional = 1'b1;
          kept.push_back(slot);
        end
      end
      pending = kept;
    endfunction

    // A break on the pixel after a line's last one belongs to the next line, so after a band's
    // last row it leaves that complete band's slots alone.
    function void break_frame(longint now);
      cut(now, frame_serial, ((col == LINE_PIXELS) ? row + 1 : row) / BAND_ROWS);
      in_frame = 1'b0;
      last_break = now;
    endfunction

    // INGEST
    function void step(longint now, bit valid, bit frame_start, bit line_start, bit [11:0] data);
      if (valid && !in_reset) take_pixel(now, frame_start, line_start, data);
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
      slot.open_estimate = slot_grid(now + READY_LATENCY);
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
      if (!invalid && (slot.open_estimate < templates_from || slot.open_estimate < state_from)) invalid = 1'b1;

      // A cut slot may open late or not at all, so near an event its flag is left open and counted.
      if (slot.optional && !invalid
          && slot.open_estimate < OPEN_MARGIN + (templates_from > state_from ? templates_from : state_from)) begin
        invalid_known = 1'b0;
        invalid_unchecked++;
      end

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
          if (settings.capture && need_capture) begin
            need_capture = 1'b0;
            templates_from = slot.open_estimate + TEMPLATE_WRITTEN + TRUST_DELAY;
          end
          if (settings.clear && need_clear) begin
            need_clear = 1'b0;
            state_from = slot.open_estimate + TRUST_DELAY
                         + (weight_divided(flux_state[index], var_state[index]) ? WEIGHT_DIVIDED : WEIGHT_SENT);
          end
          if (settings.capture && settings.clear) invalid_unsure = 1'b0;
        end
      end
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
