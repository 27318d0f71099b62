module wfs_tap_pause_tb;

  // CLOCKS
  real  period_ns = 8.695;
  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #3.3;
    forever #10 pclk = ~pclk;
  end

  initial begin
    #7.1;
    forever #25 tck = ~tck;
  end

  // PORTS
  logic         rst_core_n = 1'b0;
  logic         presetn = 1'b0;
  logic         trst_n = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  wire          tdo;
  wire          tdo_en;
  wire          slope_valid;
  wire  [63:0]  slope_record;
  wire  [135:0] mirror_out;
  wire  [31:0]  prdata;
  wire          pready;
  wire          pslverr;
  wire  [7:0]   scan_out;

  maltonic_wfs dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .pix_valid       (1'b0),
    .pix_frame_start (1'b0),
    .pix_line_start  (1'b0),
    .pix_data        (12'd0),
    .slope_valid     (slope_valid),
    .slope_record    (slope_record),
    .mirror_in       (136'd0),
    .mirror_out      (mirror_out),
    .pclk            (pclk),
    .presetn         (presetn),
    .psel            (1'b0),
    .penable         (1'b0),
    .pwrite          (1'b0),
    .paddr           (12'd0),
    .pwdata          (32'd0),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .tck             (tck),
    .trst_n          (trst_n),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .tdo_en          (tdo_en),
    .scan_en         (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out)
  );

  // ERRORS
  int error_count = 0;
  int tck_cycles = 0;
  int bits_checked = 0;

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= 20) $display("ERROR tck cycle %0d: %s", tck_cycles, message);
  endfunction

  initial begin
    #200us;
    report_error("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $error("watchdog");
    $finish(0);
  end

  // REFERENCE TAP
  // The controller follows the state diagram of IEEE 1149.1, and the registers are those of the
  // interface note, so every cycle's tdo_en and every shifted bit are predicted here.
  typedef enum {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  localparam bit [3:0]  IR_IDCODE = 4'b0001;
  localparam bit [3:0]  IR_BIST_STATUS = 4'b0101;
  localparam bit [3:0]  IR_SCAN_CONFIG = 4'b0110;
  localparam bit [3:0]  IR_BYPASS = 4'b1111;
  localparam bit [3:0]  IR_UNLISTED = 4'b1010;
  localparam bit [3:0]  IR_CAPTURED = 4'b0001;
  localparam bit [31:0] IDCODE_VALUE = 32'h5574_6001;
  localparam int        STATUS_BITS = 123;

  tap_state_t state = TEST_LOGIC_RESET;
  bit [3:0]   instruction = IR_IDCODE;
  bit [3:0]   instruction_shift = '0;
  bit [127:0] data_shift = '0;
  int         data_length = 1;
  bit         scan_mode = 1'b0;
  bit         shifted_out [$];

  function automatic tap_state_t next_state(tap_state_t from, bit mode);
    case (from)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return mode ? UPDATE_IR : SHIFT_IR;
      default:          return mode ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // BIST_START is never updated here, so no run is requested and BIST_STATUS captures zero.
  function automatic void capture_data();
    data_shift = '0;
    case (instruction)
      IR_IDCODE: begin
        data_length = 32;
        data_shift[31:0] = IDCODE_VALUE;
      end
      IR_BIST_STATUS: data_length = STATUS_BITS;
      IR_SCAN_CONFIG: begin
        data_length = 1;
        data_shift[0] = scan_mode;
      end
      default: data_length = 1;
    endcase
  endfunction

  function automatic void advance(bit mode, bit data_in);
    case (state)
      TEST_LOGIC_RESET: instruction = IR_IDCODE;
      CAPTURE_DR: capture_data();
      SHIFT_DR: begin
        data_shift = data_shift >> 1;
        data_shift[data_length - 1] = data_in;
      end
      UPDATE_DR: if (instruction == IR_SCAN_CONFIG) scan_mode = data_shift[0];
      CAPTURE_IR: instruction_shift = IR_CAPTURED;
      SHIFT_IR: instruction_shift = {data_in, instruction_shift[3:1]};
      UPDATE_IR: instruction = instruction_shift;
      default: ;
    endcase
    state = next_state(state, mode);
  endfunction

  // TAP CYCLE
  // TMS and TDI change just after the falling edge of tck, and tdo and tdo_en are sampled
  // 2 ns before the rising edge, when they show the cycle's own state.
  task automatic tap_step(bit mode, bit data_in = 1'b0);
    bit shifting;
    bit expected;

    @(negedge tck);
    #1;
    tms = mode;
    tdi = data_in;
    #22;
    shifting = state inside {SHIFT_DR, SHIFT_IR};
    if (tdo_en !== shifting) report_error($sformatf("tdo_en is %b in %s", tdo_en, state.name()));
    if (shifting) begin
      expected = state == SHIFT_IR ? instruction_shift[0] : data_shift[0];
      if (tdo !== expected) report_error($sformatf("tdo is %b in %s, expected %b", tdo, state.name(), expected));
      shifted_out.push_back(tdo);
      bits_checked++;
    end

    @(posedge tck);
    advance(mode, data_in);
    tck_cycles++;
  endtask

  task automatic expect_state(tap_state_t expected);
    if (state != expected) begin
      report_error($sformatf("bench sequence is in %s, meant %s", state.name(), expected.name()));
    end
  endtask

  // WALKS
  task automatic run_idle(int cycles);
    repeat (cycles) tap_step(1'b0);
    expect_state(RUN_TEST_IDLE);
  endtask

  task automatic enter_shift_dr();
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    expect_state(SHIFT_DR);
  endtask

  task automatic enter_shift_ir();
    tap_step(1'b1);
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    expect_state(SHIFT_IR);
  endtask

  // From Run-Test/Idle through Capture straight to Exit1, with TMS high in Capture.
  task automatic capture_dr_to_exit1();
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b1);
    expect_state(EXIT1_DR);
  endtask

  task automatic capture_ir_to_exit1();
    tap_step(1'b1);
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b1);
    expect_state(EXIT1_IR);
  endtask

  // Shifts bits from offset on, and leaves to Exit1 with the last one when asked.
  task automatic shift_bits(bit [127:0] data, int offset, int count, bit leave);
    for (int i = 0; i < count; i++) tap_step(leave && i == count - 1, data[offset + i]);
  endtask

  // From Exit1 through Pause, staying there, and back through Exit2 to Shift.
  task automatic pause_and_resume(int extra_cycles);
    tap_step(1'b0);
    repeat (extra_cycles) tap_step(1'b0);
    tap_step(1'b1);
    tap_step(1'b0);
  endtask

  // From Exit1 through Pause and Exit2 to Update, then Run-Test/Idle.
  task automatic pause_and_update(int extra_cycles);
    tap_step(1'b0);
    repeat (extra_cycles) tap_step(1'b0);
    tap_step(1'b1);
    tap_step(1'b1);
    tap_step(1'b0);
    expect_state(RUN_TEST_IDLE);
  endtask

  // From Exit1 to Update, then Run-Test/Idle.
  task automatic update_and_idle();
    tap_step(1'b1);
    tap_step(1'b0);
    expect_state(RUN_TEST_IDLE);
  endtask

  // Compares what tdo gave since the last call with the expected bits, first bit at index 0.
  task automatic check_shifted(string what, bit [255:0] expected, int count);
    bit [255:0] seen = '0;
    if (shifted_out.size() != count) begin
      report_error($sformatf("%s: %0d bits shifted, expected %0d", what, shifted_out.size(), count));
    end
    for (int i = 0; i < count && i < shifted_out.size(); i++) seen[i] = shifted_out[i];
    for (int i = 0; i < count; i++) begin
      if (seen[i] !== expected[i]) begin
        report_error($sformatf("%s: bit %0d is %b, expected %b", what, i, seen[i], expected[i]));
        break;
      end
    end
    shifted_out.delete();
  endtask

  // Loads an instruction through Shift-IR and Exit1-IR to Update-IR.
  task automatic load_instruction(bit [3:0] code);
    enter_shift_ir();
    shift_bits({124'd0, code}, 0, 4, 1'b1);
    update_and_idle();
    check_shifted("instruction capture", {252'd0, IR_CAPTURED}, 4);
  endtask

  // A plain DR scan of 32 bits that must give IDCODE.
  task automatic scan_idcode(string what, bit [127:0] data);
    enter_shift_dr();
    shift_bits(data, 0, 32, 1'b1);
    update_and_idle();
    check_shifted(what, {224'd0, IDCODE_VALUE}, 32);
  endtask

  // SEQUENCE
  initial begin : tap_sequence
    bit [127:0] pattern;
    int         seed;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    pattern = {$urandom(seed), $urandom, $urandom, $urandom};

    // resets
    #200;
    rst_core_n = 1'b1;
    presetn = 1'b1;
    @(negedge tck);
    #1;
    trst_n = 1'b1;
    repeat (4) @(posedge clk_core);

    // Test-Logic-Reset holds with TMS high
    tap_step(1'b1);
    tap_step(1'b1);
    expect_state(TEST_LOGIC_RESET);
    run_idle(3);

    // IDCODE split once across Pause-DR, then the first TDI bits after 32
    enter_shift_dr();
    shift_bits(pattern, 0, 11, 1'b1);
    expect_state(EXIT1_DR);
    pause_and_resume(5);
    expect_state(SHIFT_DR);
    shift_bits(pattern, 11, 29, 1'b1);
    update_and_idle();
    check_shifted("IDCODE across one pause", {216'd0, pattern[7:0], IDCODE_VALUE}, 40);

    // IDCODE split after its first and before its last bit, left through Exit2-DR to Update-DR
    enter_shift_dr();
    shift_bits(pattern, 0, 1, 1'b1);
    pause_and_resume(2);
    shift_bits(pattern, 1, 30, 1'b1);
    pause_and_resume(7);
    shift_bits(pattern, 31, 1, 1'b1);
    pause_and_update(1);
    check_shifted("IDCODE across two pauses", {224'd0, IDCODE_VALUE}, 32);

    // Capture-DR straight to Exit1-DR and on to Update-DR shifts nothing
    capture_dr_to_exit1();
    update_and_idle();
    check_shifted("Capture-DR to Exit1-DR to Update-DR", '0, 0);

    // Capture-DR straight to Exit1-DR, then Pause-DR, keeps the captured IDCODE whole
    capture_dr_to_exit1();
    pause_and_resume(3);
    shift_bits(pattern, 0, 32, 1'b1);
    update_and_idle();
    check_shifted("IDCODE after Capture-DR to Exit1-DR", {224'd0, IDCODE_VALUE}, 32);

    // BYPASS through Pause-IR, with 0110 ahead of it in the shifted bits
    enter_shift_ir();
    shift_bits({120'd0, IR_BYPASS, 4'b0110}, 0, 3, 1'b1);
    expect_state(EXIT1_IR);
    pause_and_resume(4);
    expect_state(SHIFT_IR);
    shift_bits({120'd0, IR_BYPASS, 4'b0110}, 3, 5, 1'b1);
    update_and_idle();
    check_shifted("instruction across Pause-IR", {248'd0, 4'b0110, IR_CAPTURED}, 8);

    // BYPASS delays TDI by one cycle, also across Pause-DR
    enter_shift_dr();
    shift_bits(pattern, 0, 10, 1'b1);
    pause_and_resume(5);
    shift_bits(pattern, 10, 10, 1'b1);
    update_and_idle();
    check_shifted("BYPASS across Pause-DR", {236'd0, pattern[18:0], 1'b0}, 20);

    // Capture-IR straight to Exit1-IR and Update-IR loads the captured 0001, IDCODE
    capture_ir_to_exit1();
    update_and_idle();
    scan_idcode("IDCODE after Capture-IR to Exit1-IR to Update-IR", pattern);

    // an unlisted code through Exit2-IR to Update-IR selects BYPASS
    enter_shift_ir();
    shift_bits({124'd0, IR_UNLISTED}, 0, 4, 1'b1);
    pause_and_update(2);
    check_shifted("instruction before Exit2-IR to Update-IR", {252'd0, IR_CAPTURED}, 4);
    capture_dr_to_exit1();
    pause_and_resume(1);
    shift_bits(pattern, 40, 6, 1'b1);
    update_and_idle();
    check_shifted("unlisted code as BYPASS", {250'd0, pattern[44:40], 1'b0}, 6);

    // Capture-IR to Exit1-IR and Pause-IR, then back to Shift-IR for SCAN_CONFIG
    capture_ir_to_exit1();
    pause_and_resume(3);
    expect_state(SHIFT_IR);
    shift_bits({124'd0, IR_SCAN_CONFIG}, 0, 4, 1'b1);
    update_and_idle();
    check_shifted("instruction after Capture-IR to Exit1-IR", {252'd0, IR_CAPTURED}, 4);

    // scan_mode set through Exit2-DR to Update-DR, kept by an update of its own capture
    enter_shift_dr();
    shift_bits(128'd1, 0, 1, 1'b1);
    pause_and_update(3);
    check_shifted("SCAN_CONFIG before it is set", '0, 1);
    capture_dr_to_exit1();
    update_and_idle();
    capture_dr_to_exit1();
    pause_and_resume(2);
    shift_bits(128'd0, 0, 1, 1'b1);
    update_and_idle();
    check_shifted("SCAN_CONFIG once set", 256'd1, 1);
    enter_shift_dr();
    shift_bits(128'd0, 0, 1, 1'b1);
    update_and_idle();
    check_shifted("SCAN_CONFIG once cleared", '0, 1);

    // BIST_STATUS reads zero across Pause-DR, with no run requested since trst_n
    enter_shift_ir();
    shift_bits({124'd0, IR_BIST_STATUS}, 0, 2, 1'b1);
    pause_and_resume(1);
    shift_bits({124'd0, IR_BIST_STATUS}, 2, 2, 1'b1);
    update_and_idle();
    check_shifted("instruction capture across Pause-IR", {252'd0, IR_CAPTURED}, 4);
    enter_shift_dr();
    shift_bits(pattern, 0, 60, 1'b1);
    pause_and_resume(4);
    shift_bits(pattern, 60, 67, 1'b1);
    update_and_idle();
    check_shifted("BIST_STATUS across Pause-DR", {129'd0, pattern[3:0], 123'd0}, 127);

    // five TMS high from Pause-DR reach Test-Logic-Reset, which selects IDCODE
    load_instruction(IR_BYPASS);
    enter_shift_dr();
    shift_bits(pattern, 0, 3, 1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    expect_state(PAUSE_DR);
    repeat (5) tap_step(1'b1);
    expect_state(TEST_LOGIC_RESET);
    check_shifted("BYPASS before Test-Logic-Reset", {253'd0, pattern[1:0], 1'b0}, 3);
    run_idle(1);
    scan_idcode("IDCODE after Test-Logic-Reset", pattern);

    // trst_n in Pause-IR also selects IDCODE
    enter_shift_ir();
    shift_bits({124'd0, IR_BYPASS}, 0, 2, 1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    expect_state(PAUSE_IR);
    trst_n = 1'b0;
    state = TEST_LOGIC_RESET;
    instruction = IR_IDCODE;
    tap_step(1'b1);
    tap_step(1'b1);
    @(negedge tck);
    #1;
    trst_n = 1'b1;
    tap_step(1'b1);
    run_idle(1);
    check_shifted("instruction before trst_n", {254'd0, IR_CAPTURED[1:0]}, 2);
    scan_idcode("IDCODE after trst_n", pattern);

    $display("%0d tck cycles, %0d shifted bits checked, %0d errors", tck_cycles, bits_checked, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", error_count);
    end
    $finish(0);
  end

endmodule
