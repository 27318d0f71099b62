module record_tag_proof
  import wfs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  // INGEST AND CONFIGURATION
  input  config_t     cfg_staged,
  input  logic        bist_hold,
  input  logic        window_ready,
  input  logic        band_break,
  input  logic        break_waiting,
  input  logic        frame_start,
  input  logic        ingest_idle,
  input  logic [1:0]  band_pointer,

  // UPDATER
  input  logic        upd_done,
  input  slot_t       upd_ctx,
  input  logic        upd_busy,

  // TEMPLATE DATA
  input  logic [63:0] corr_tb_data
);

  // TEST ENABLE
  // Shift is no functional use, and the interface keeps scan_en low outside it.
  logic test_enable;

  assign test_enable = 1'b0;

  // RESET FIRST
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb begin
    if (!started)
      assume (!rst_n);
  end

  // BAND PORT
  // Only the phase and the correlator's read path are used, so the other ports are tied off.
  logic [1:0]  phase;
  logic        corr_bb_rd;
  logic [1:0]  corr_bb_buf;
  logic [7:0]  corr_bb_addr;
  logic [47:0] corr_bb_data;

  wfs_band_port u_band_port (
    .write_valid   (1'b0),
    .write_buffer  (2'd0),
    .write_address (8'd0),
    .write_data    (48'd0),
    .upd_bb_rd     (1'b0),
    .upd_bb_buf    (2'd0),
    .upd_bb_addr   (8'd0),
    .upd_bb_data   (),
    .bist_en       (1'b0),
    .bist_wen      (1'b0),
    .bist_ren      (1'b0),
    .bist_din      (1'b0),
    .bist_addr     (9'd0),
    .bist_men      (3'd0),
    .bb_rdata      (),
    .*
  );

  // SLOT PATH
  logic                     slot_open;
  slot_t                    slot_ctx;
  logic                     win_valid;
  logic [11:0]              win_pixel;
  logic                     win_first;
  logic                     win_last;
  slot_t                    win_ctx;
  logic                     sum_valid;
  logic [8:0][SUM_BITS-1:0] sum_values;
  slot_t                    sum_ctx;
  logic                     fit_busy;
  logic                     fit_valid;
  logic [15:0]              fit_slope_x;
  logic [15:0]              fit_slope_y;
  logic                     fit_nofit_x;
  logic                     fit_nofit_y;
  slot_t                    fit_ctx;
  logic                     weight_valid;
  logic [15:0]              weight;
  logic [7:0]               weight_index;
  logic                     weight_clear;

  wfs_scheduler u_scheduler (
    .band_started (),
    .frames       (),
    .trusted      (),
    .idle         (),
    .*
  );

  wfs_correlator u_correlator (
    .corr_tb_rd   (),
    .corr_tb_bank (),
    .corr_tb_addr (),
    .corr_busy    (),
    .*
  );

  wfs_peak_fit u_peak_fit (
    .peak_valid (),
    .peak_x     (),
    .peak_y     (),
    .*
  );

  wfs_noise_estimator u_noise (
    .idle      (),
    .bist_en   (1'b0),
    .bist_men  (1'b0),
    .bist_wen  (1'b0),
    .bist_ren  (1'b0),
    .bist_din  (1'b0),
    .bist_addr (9'd0),
    .ns_rdata  (),
    .*
  );

  // WEIGHT INTO THE RECORD STAGE
  logic record_weight_valid;

`ifdef LATE_WEIGHT
  logic [31:0] weight_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      weight_delay <= '0;
    else
      weight_delay <= {weight_delay[30:0], weight_valid};
  end

  assign record_weight_valid = weight_delay[31];
`else
  assign record_weight_valid = weight_valid;
`endif

  // RECORD STAGE
  logic        slope_valid;
  logic [63:0] slope_record;

  wfs_record_out u_record (
    .weight_valid (record_weight_valid),
    .idle         (),
    .*
  );

  // MUTANT TAG
  logic [3:0] mutant_tag;
  logic [3:0] mutant_sent;

  always_ff @(posedge clk) begin
    if (!fit_valid)
      mutant_tag <= fit_ctx.tag;
    mutant_sent <= mutant_tag;
  end

  // PROPERTY
  always_comb begin
    if (started && slope_valid)
      tag_as_sent: assert (slope_record[63:60] == mutant_sent);
  end

  // The invariants below hold for the weight timing of the design only, so the late variant
  // is checked on the property alone.
`ifndef LATE_WEIGHT
  // SLOT AGES
  // age counts the cycles since the latest slot opened and older those since the one
  // before. Both wrap from 255 to 252 instead of stopping, so that they keep the phase.
  // Slots open at least 64 cycles apart and a record leaves by age 113, so every control
  // register below is a function of these two ages, and at most one of them lies in any
  // window that an invariant names.
  logic [7:0] age;
  logic [7:0] older;
  logic [7:0] newest;
  logic [7:0] prior;

  function automatic logic [7:0] step(logic [7:0] value);
    return value == 8'd255 ? 8'd252 : value + 8'd1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age <= 8'd253;
      older <= 8'd253;
    end else if (slot_open) begin
      age <= 8'd1;
      older <= step(age);
    end else begin
      age <= step(age);
      older <= step(older);
    end
  end

  assign newest = slot_open ? 8'd0 : age;
  assign prior = slot_open ? age : older;

  // AGE HELPERS
  function automatic logic between(logic [7:0] value, int low, int high);
    return int'(value) >= low && int'(value) <= high;
  endfunction

  function automatic logic either(logic [7:0] first, logic [7:0] second, int low, int high);
    return between(first, low, high) || between(second, low, high);
  endfunction

  function automatic logic interior(int position);
    return position >= 0 && position < 64 && position / 8 >= 1 && position / 8 <= 6
           && position % 8 >= 1 && position % 8 <= 6;
  endfunction

  // interior pixels of a window before the given position
  function automatic int interior_count(int position);
    int count = 0;
    for (int index = 0; index < 64; index++)
      count += int'(interior(index) && index < position);
    return count;
  endfunction

  function automatic logic [5:0] stream_at(logic [7:0] value);
    return between(value, 4, 66) ? 6'(int'(value) - 3) : 6'd0;
  endfunction

  function automatic logic [3:0] countdown(logic [7:0] value, int low, int high, int last);
    return between(value, low, high) ? 4'(last - int'(value)) : 4'd0;
  endfunction

  // INVARIANTS
  always_comb begin
    if (started) begin
      // scheduler
      assert (prior >= 8'd252 || int'(prior) >= int'(newest) + 64);
      assert (phase == 2'(newest + 8'd3));
      assert (u_scheduler.gap == (newest <= 8'd63 ? 6'(8'd63 - newest) : 6'd0));

      // correlator reads
      assert (u_correlator.reading == between(newest, 1, 60));
      assert (u_correlator.read_index == (between(newest, 1, 60) ? 4'((int'(newest) + 3) / 4) : 4'd0));
      assert (corr_bb_rd == (between(newest, 1, 61) && newest[1:0] == 2'd1));
      assert (u_correlator.request_delay[0] == (between(newest, 2, 62) && newest[1:0] == 2'd2));
      assert (u_correlator.request_delay[1] == (between(newest, 3, 63) && newest[1:0] == 2'd3));

      // window stream
      assert (u_correlator.word_hold == ((between(newest, 4, 66) && newest[1:0] != 2'd3)
                                         || (between(prior, 4, 66) && prior[1:0] != 2'd3)));
      assert (u_correlator.stream_position == (stream_at(newest) | stream_at(prior)));
      assert (win_valid == either(newest, prior, 4, 67));
      assert (win_first == either(newest, prior, 4, 4));
      assert (win_last == either(newest, prior, 67, 67));
      assert (u_correlator.win_interior == (interior(int'(newest) - 4) || interior(int'(prior) - 4)));
      for (int stage = 1; stage <= 10; stage++)
        assert (u_correlator.interior_delay[stage] == (interior(int'(newest) - 4 - stage)
                                                       || interior(int'(prior) - 4 - stage)));

      // products and sums
      assert (u_correlator.product_count == 6'((interior_count(int'(newest) - 14)
                                                + interior_count(int'(prior) - 14)) % 36));
      assert (u_correlator.product_first == either(newest, prior, 24, 24));
      assert (u_correlator.product_last == either(newest, prior, 69, 69));
      assert (u_correlator.sum_enable == (interior(int'(newest) - 15) || interior(int'(prior) - 15)));
      assert (sum_valid == either(newest, prior, 70, 70));

      // peak search and fit
      assert (u_peak_fit.scanning == either(newest, prior, 71, 78));
      if (between(newest, 71, 78))
        assert (u_peak_fit.scan_index == 4'(int'(newest) - 70));
      if (between(prior, 71, 78))
        assert (u_peak_fit.scan_index == 4'(int'(prior) - 70));
      assert (u_peak_fit.setup == either(newest, prior, 79, 79));
      assert (u_peak_fit.second_setup == either(newest, prior, 80, 80));
      assert (u_peak_fit.u_divider.busy == (either(newest, prior, 80, 91) || either(newest, prior, 93, 104)));
      assert (u_peak_fit.u_divider.count == (countdown(newest, 80, 91, 92) | countdown(prior, 80, 91, 92)
                                             | countdown(newest, 93, 104, 105) | countdown(prior, 93, 104, 105)));
      assert (u_peak_fit.u_divider.done == (either(newest, prior, 92, 92) || either(newest, prior, 105, 105)));
      if (either(newest, prior, 80, 92))
        assert (!u_peak_fit.divider_axis);
      if (either(newest, prior, 93, 105))
        assert (u_peak_fit.divider_axis);
      assert (fit_valid == either(newest, prior, 106, 106));
      assert (fit_busy == either(newest, prior, 71, 106));

      // weight
      assert (u_noise.sums_ready == either(newest, prior, 68, 68));
      assert (u_noise.state_ready == either(newest, prior, 69, 69));
      assert (u_noise.square_steps == 5'((between(newest, 70, 93) ? 94 - int'(newest) : 0)
                                         + (between(prior, 70, 93) ? 94 - int'(prior) : 0)));
      assert (u_noise.square_done == either(newest, prior, 94, 94));
      if (u_noise.u_divider.busy)
        assert ((between(newest, 95, 110) && u_noise.u_divider.count == 5'(111 - int'(newest)))
                || (between(prior, 95, 110) && u_noise.u_divider.count == 5'(111 - int'(prior))));
      else
        assert (u_noise.u_divider.count == 5'd0);
      if (u_noise.u_divider.done)
        assert (either(newest, prior, 111, 111));
      if (weight_valid)
        assert (either(newest, prior, 95, 95) || either(newest, prior, 112, 112));
      if (u_noise.u_divider.busy || u_noise.u_divider.done)
        assert (!u_record.weight_waiting);

      // record stage
      if (u_record.fit_waiting)
        assert (either(newest, prior, 107, 113));
      if (u_record.weight_waiting)
        assert (either(newest, prior, 96, 113));
      if ((u_record.weight_waiting || u_noise.u_divider.busy || u_noise.u_divider.done || weight_valid)
          && either(newest, prior, 107, 113))
        assert (u_record.fit_waiting);
      if (either(newest, prior, 96, 106))
        assert (u_noise.u_divider.busy || u_record.weight_waiting);
      if (either(newest, prior, 107, 110) && u_record.fit_waiting)
        assert (u_noise.u_divider.busy || u_record.weight_waiting);
      if (either(newest, prior, 111, 111) && u_record.fit_waiting)
        assert (u_noise.u_divider.done || u_record.weight_waiting);
      if (either(newest, prior, 112, 112) && u_record.fit_waiting)
        assert (weight_valid || u_record.weight_waiting);
      if (either(newest, prior, 113, 113) && u_record.fit_waiting)
        assert (u_record.weight_waiting);
      if (either(newest, prior, 107, 107))
        assert (u_record.fit_waiting);
      if (between(newest, 50, 106) || (between(newest, 107, 113) && u_record.fit_waiting))
        assert (int'(u_record.gap) + int'(newest) <= 113);
      if (between(prior, 50, 106) || (between(prior, 107, 113) && u_record.fit_waiting))
        assert (int'(u_record.gap) + int'(prior) <= 113);

      // tags
      if (either(newest, prior, 72, 113))
        assert (mutant_tag == fit_ctx.tag);
      if (u_record.fit_waiting)
        assert (u_record.held_tag == fit_ctx.tag);
    end
  end
`endif

endmodule
