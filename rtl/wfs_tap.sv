// IEEE 1149.1 TAP controller with IDCODE, BYPASS, BIST and scan configuration.
module wfs_tap (
  input  logic         tck,
  input  logic         test_enable,  // scan_mode and scan_en, from the top: opens every gate in shift
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  input  logic         scan_en,
  output logic         tdo,
  output logic         tdo_en,
  output logic         bist_req,
  output logic         scan_mode,
  input  logic         bist_done,
  input  logic         bist_refused,
  input  logic [11:0]  bist_fail,
  input  logic [107:0] bist_fail_addr
);

  localparam logic [31:0] IDCODE_VALUE = 32'h5574_6001;
  localparam int STATUS_BITS = 123;

  // Instructions
  localparam logic [3:0] IDCODE      = 4'b0001;
  localparam logic [3:0] BIST_START  = 4'b0100;
  localparam logic [3:0] BIST_STATUS = 4'b0101;
  localparam logic [3:0] SCAN_CONFIG = 4'b0110;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  state_t                   state;
  state_t                   state_next;
  logic [3:0]               instruction_shift;
  logic [3:0]               instruction;
  logic [STATUS_BITS-1:0]   data_shift;   // shared by every data register
  logic [STATUS_BITS-1:0]   data_shifted;
  logic [STATUS_BITS-1:0]   data_capture;
  logic [STATUS_BITS-1:0]   status;
  logic                     select_idcode;
  logic                     select_status;
  logic                     select_scan;
  logic                     select_single;
  logic                     done_seen;
  logic                     done_flag;
  logic                     refused_seen;
  logic                     aborted;
  logic                     start_bist;
  logic                     request_rst_n;

  // CONTROLLER
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  // trst_n acts directly, without a synchroniser, so that the controller
  // follows TMS from the first TCK edge after release.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= state_next;
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR)
      instruction_shift <= IDCODE;
    else if (state == SHIFT_IR)
      instruction_shift <= {tdi, instruction_shift[3:1]};
  end

  // The instruction and the scan configuration change on the falling edge
  // in the update states, as IEEE 1149.1 requires.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      instruction <= IDCODE;
    else if (state == TEST_LOGIC_RESET)
      instruction <= IDCODE;
    else if (state == UPDATE_IR)
      instruction <= instruction_shift;
  end

  assign select_idcode = instruction == IDCODE;
  assign select_status = instruction == BIST_STATUS;
  assign select_scan = instruction == SCAN_CONFIG;
  assign select_single = ~select_idcode & ~select_status;

  // BIST REQUEST AND RESULT FLAG
  wfs_sync done_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (bist_done),
    .q     (done_seen)
  );

  wfs_sync refused_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (bist_refused),
    .q     (refused_seen)
  );

  assign start_bist = (state == UPDATE_IR) & (instruction_shift == BIST_START);

  // A scan shift (scan_mode and scan_en both high) clears the request and
  // the done flag as trst_n does, since the shift overwrites the BIST
  // results and the sequencer's state. tck is held while scan_en is high in
  // scan mode, so this reset never ends near a tck edge. A run in scan mode
  // with scan_en low, SCAN_CONFIG written back to 0 and a core reset leave
  // the flag as they found it.
  assign request_rst_n = trst_n & ~(scan_mode & scan_en);

  // Test-Logic-Reset clears the request like trst_n, because trst_n may be
  // tied high on the board. A refusal outranks done, since the core reset
  // that caused it has also cleared the results.
  always_ff @(posedge tck or negedge request_rst_n) begin
    if (!request_rst_n) begin
      bist_req <= 1'b0;
      done_flag <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      bist_req <= 1'b0;
      done_flag <= 1'b0;
    end else if (start_bist) begin
      bist_req <= 1'b1;
      done_flag <= 1'b0;
    end else if (refused_seen) begin
      bist_req <= 1'b0;
    end else if (done_seen) begin
      bist_req <= 1'b0;
      done_flag <= done_flag | bist_req;
    end
  end

  // ABORTED keeps trst_n alone, so that a refusal seen before a scan test is
  // still shown after it.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      aborted <= 1'b0;
    else if (state == TEST_LOGIC_RESET)
      aborted <= 1'b0;
    else if (start_bist)
      aborted <= 1'b0;
    else if (refused_seen)
      aborted <= aborted | bist_req;
  end

  // DATA REGISTERS
  // The results are read only while the done flag is set, because only then
  // are they known to be stable in the core domain.
  assign status = done_flag ? {aborted, bist_fail_addr, bist_fail, bist_req, 1'b1} : {aborted, 120'd0, bist_req, 1'b0};

  always_comb begin
    data_capture = status;
    if (select_idcode)
      data_capture[31:0] = IDCODE_VALUE;
    else if (select_scan)
      data_capture[0] = scan_mode;
    else if (!select_status)
      data_capture[0] = 1'b0;
  end

  always_comb begin
    data_shifted = {tdi, data_shift[STATUS_BITS-1:1]};
    if (select_idcode)
      data_shifted[31] = tdi;
    if (select_single)
      data_shifted[0] = tdi;
  end

  logic data_shift_enable;
  logic data_shift_clk;

  assign data_shift_enable = state == CAPTURE_DR || state == SHIFT_DR;

  wfs_clock_gate u_data_shift_gate (
    .clk         (tck),
    .enable      (data_shift_enable),
    .test_enable (test_enable),
    .gclk        (data_shift_clk)
  );

  always_ff @(posedge data_shift_clk) begin
    if (state == CAPTURE_DR)
      data_shift <= data_capture;
    else
      data_shift <= data_shifted;
  end

  // SCAN CONFIGURATION
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      scan_mode <= 1'b0;
    else if (state == TEST_LOGIC_RESET)
      scan_mode <= 1'b0;
    else if ((state == UPDATE_DR) && select_scan)
      scan_mode <= data_shift[0];
  end

  // TEST DATA OUTPUT
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo_en <= (state == SHIFT_IR) | (state == SHIFT_DR);
      if (state == SHIFT_IR)
        tdo <= instruction_shift[0];
      else if (state == SHIFT_DR)
        tdo <= data_shift[0];
    end
  end

endmodule
