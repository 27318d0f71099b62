// March C- memory BIST sequencer driving all twelve SRAM macros at once.
module wfs_mbist (
  input  logic         clk,
  input  logic         test_enable,  // scan_mode and scan_en, from the top: opens every gate in shift
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         bist_req,
  input  logic         datapath_idle,
  output logic         bist_hold,
  output logic         bist_en,
  output logic         bist_wen,
  output logic         bist_ren,
  output logic         bist_din,
  output logic [8:0]   bist_addr,
  output logic [11:0]  bist_men,
  input  logic [143:0] bb_rdata,
  input  logic [511:0] tb_rdata,
  input  logic [63:0]  ns_rdata,
  output logic         bist_done,
  output logic [11:0]  bist_fail,
  output logic [107:0] bist_fail_addr,
  output logic         bist_busy,
  output logic         bist_refused
);

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    QUIET,
    ENTER,
    RUN,
    LEAVE,
    EXIT,
    DONE
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        request;
  logic        request_valid;
  logic        armed;
  logic        held;
  logic        active;
  logic        gclk;

  // Sequencer
  logic [2:0]  element;        // march element 0 to 5
  logic        second;         // second operation of a read-write pair
  logic        paired;
  logic        descending;
  logic        address_last;
  logic        step_last;
  logic        element_last;
  logic        run_last;
  logic        turn;
  logic [2:0]  element_next;
  logic        second_next;
  logic [8:0]  address_next;
  logic        write_next;
  logic        data_next;
  logic        men_small;
  logic        men_large;
  logic        step_enable;
  logic        step_clk;

  // Compare pipeline
  logic        check_read;
  logic        check_compare;
  logic        expected_read;
  logic        expected_compare;
  logic [8:0]  address_read;
  logic [8:0]  address_compare;
  logic        check_small;

  // REQUEST
  // The constant bit marks when the synchroniser has filled after a reset.
  // Until then its zero output is not a request seen low.
  wfs_sync #(
    .WIDTH (2)
  ) request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({1'b1, bist_req}),
    .q     ({request_valid, request})
  );

  // A run starts only on a request that was seen low since this reset, so a
  // reset of the TAP or of the core alone never starts one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      armed <= 1'b0;
    else if (request_valid && !request)
      armed <= 1'b1;
  end

  // A request that is still high after a core reset is refused until it
  // falls. The level outlasts a reset pulse of any length, so the TAP can end
  // the request even when it never sees the reset itself.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bist_refused <= 1'b0;
    else
      bist_refused <= request_valid & request & ~armed;
  end

  // CONTROL
  always_comb begin
    state_next = state;
    case (state)
      IDLE:  if (request && armed) state_next = HOLD;
      HOLD:  if (held && datapath_idle) state_next = QUIET;
      QUIET: state_next = ENTER;
      ENTER: state_next = RUN;
      RUN:   if (run_last) state_next = LEAVE;
      LEAVE: state_next = EXIT;
      EXIT:  state_next = DONE;
      DONE:  if (!request) state_next = IDLE;
      default: state_next = IDLE;
    endcase
  end

  // Idle is taken from the second HOLD cycle on, because a unit may still start
  // an access in the first one on a decision made before hold rose.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      held <= 1'b0;
      bist_hold <= 1'b0;
      bist_done <= 1'b0;
      bist_busy <= 1'b0;
      active <= 1'b0;
    end else begin
      state <= state_next;
      held <= state == HOLD;
      bist_hold <= (state_next != IDLE) & (state_next != DONE);
      bist_done <= state_next == DONE;
      bist_busy <= state_next != IDLE;
      active <= (state_next != IDLE) & (state_next != HOLD) & (state_next != DONE);
    end
  end

  // CLOCK GATE
  wfs_clock_gate sequencer_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_mode),
    .gclk        (gclk)
  );

  // MARCH ORDER
  // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1),
  // 4 down(r1,w0), 5 up(r0).
  assign paired = (element != 3'd0) & (element != 3'd5);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign address_last = descending ? (bist_addr == 9'd0) : (bist_addr == 9'h1ff);
  assign step_last = ~paired | second;
  assign element_last = step_last & address_last;
  assign run_last = element_last & (element == 3'd5);

  // The address stays put where the direction turns, after elements 2 and 4,
  // and wraps by itself between elements of the same direction.
  assign turn = element_last & ((element == 3'd2) | (element == 3'd4));

  always_comb begin
    element_next = element + 3'(element_last);
    second_next = paired & ~second;
    address_next = bist_addr;
    if (step_last && !turn)
      address_next = descending ? bist_addr - 9'd1 : bist_addr + 9'd1;
  end

  always_comb begin
    write_next = 1'b1;
    data_next = 1'b0;
    case (element_next)
      3'd1: begin
        write_next = second_next;
        data_next = second_next;
      end
      3'd2: begin
        write_next = second_next;
        data_next = ~second_next;
      end
      3'd3: begin
        write_next = second_next;
        data_next = second_next;
      end
      3'd4: begin
        write_next = second_next;
        data_next = ~second_next;
      end
      3'd5: write_next = 1'b0;
      default: ;
    endcase
  end

  // SEQUENCER
  // The march position steps in ENTER and in every RUN cycle but the last, on a
  // gate of its own below the sequencer gate.
  assign step_enable = (state == ENTER) | ((state == RUN) & ~run_last);

  wfs_clock_gate u_step_gate (
    .clk         (gclk),
    .enable      (step_enable),
    .test_enable (test_enable),
    .gclk        (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      element <= '0;
      second <= 1'b0;
      bist_addr <= '0;
    end else if (state == ENTER) begin
      element <= '0;
      second <= 1'b0;
      bist_addr <= '0;
    end else begin
      element <= element_next;
      second <= second_next;
      bist_addr <= address_next;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_din <= 1'b0;
      men_small <= 1'b0;
      men_large <= 1'b0;
    end else begin
      bist_en <= (state == QUIET) | (state == ENTER) | (state == RUN);
      if (state == ENTER) begin
        bist_wen <= 1'b1;
        bist_ren <= 1'b0;
        bist_din <= 1'b0;
        men_small <= 1'b1;
        men_large <= 1'b1;
      end else if ((state == RUN) && !run_last) begin
        bist_wen <= write_next;
        bist_ren <= ~write_next;
        bist_din <= data_next;
        men_small <= ~address_next[8];
        men_large <= 1'b1;
      end else begin
        bist_wen <= 1'b0;
        bist_ren <= 1'b0;
        men_small <= 1'b0;
        men_large <= 1'b0;
      end
    end
  end

  // A step outside ENTER and RUN moves only the idle macros' BIST pins, which no
  // output shows, so the step gate is held to the sequencer's own conditions.
  step_intent : assert property (@(posedge clk) disable iff (!rst_n || scan_mode)
    active && (step_enable || test_enable) |-> state == ENTER || state == RUN && !run_last);

  // The 256-word macros sit out the upper half of every sweep.
  assign bist_men = {men_small, {8{men_large}}, {3{men_small}}};

  // COMPARE PIPELINE
  // Read data reaches the wrappers' rdata registers two cycles after the
  // operation, so the expected value and address follow it by two stages.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      check_read <= 1'b0;
      check_compare <= 1'b0;
    end else begin
      check_read <= bist_ren;
      check_compare <= check_read;
    end
  end

  always_ff @(posedge gclk) begin
    expected_read <= bist_din;
    expected_compare <= expected_read;
    address_read <= bist_addr;
    address_compare <= address_read;
  end

  assign check_small = check_compare & ~address_compare[8];

  // COLLARS
  for (genvar buffer = 0; buffer < 3; buffer++) begin : g_band_buffer
    wfs_mbist_collar #(
      .WIDTH (48)
    ) collar (
      .clk         (gclk),
      .test_enable (test_enable),
      .clear       (state == QUIET),
      .check       (check_small),
      .expected    (expected_compare),
      .address     (address_compare),
      .rdata       (bb_rdata[48*buffer +: 48]),
      .fail        (bist_fail[buffer]),
      .fail_addr   (bist_fail_addr[9*buffer +: 9])
    );
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_template_bank
    wfs_mbist_collar #(
      .WIDTH (64)
    ) collar (
      .clk         (gclk),
      .test_enable (test_enable),
      .clear       (state == QUIET),
      .check       (check_compare),
      .expected    (expected_compare),
      .address     (address_compare),
      .rdata       (tb_rdata[64*bank +: 64]),
      .fail        (bist_fail[3 + bank]),
      .fail_addr   (bist_fail_addr[9*(3 + bank) +: 9])
    );
  end

  wfs_mbist_collar #(
    .WIDTH (64)
  ) noise_state_collar (
    .clk         (gclk),
    .test_enable (test_enable),
    .clear       (state == QUIET),
    .check       (check_small),
    .expected    (expected_compare),
    .address     (address_compare),
    .rdata       (ns_rdata),
    .fail        (bist_fail[11]),
    .fail_addr   (bist_fail_addr[99 +: 9])
  );

endmodule
