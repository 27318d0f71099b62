// CLOCKS
// Each clock keeps its own grid of edges while it is held, so that edges measured before a
// hold still predict those after it. A hold stops the clock low, and it starts again with a
// whole high phase.
real  period_ns = 8.695;
logic core_clock = 1'b0;
logic apb_clock = 1'b0;
logic test_clock = 1'b0;
logic tck = 1'b0;
bit   clocks_held = 1'b0;     // clk_core and pclk
bit   tck_held = 1'b0;
bit   core_phase = 1'b0;
bit   apb_phase = 1'b0;
bit   tck_phase = 1'b0;
event tck_slot;               // every rising edge of tck's grid, held or not

// In a scan test the tester drives clk_core and pclk from one test clock.
wire  clk_core = core_clock | test_clock;
wire  pclk = apb_clock | test_clock;

initial begin
  void'($value$plusargs("period_ns=%f", period_ns));
  forever begin
    #(period_ns / 2.0 * 1ns);
    core_phase = ~core_phase;
    core_clock = core_phase & ~clocks_held;
  end
end

// odd start offsets keep the edges of the three clocks drifting against each other
initial begin
  #(3.3ns);
  forever begin
    #(10ns);
    apb_phase = ~apb_phase;
    apb_clock = apb_phase & ~clocks_held;
  end
end

initial begin
  #(7.1ns);
  forever begin
    #(25ns);
    tck_phase = ~tck_phase;
    tck = tck_phase & ~tck_held;
    if (tck_phase) -> tck_slot;
  end
end

// PORTS
logic         rst_core_n = 1'b0;
logic         presetn = 1'b0;
logic         trst_n = 1'b0;
logic         pix_valid = 1'b0;
logic         pix_frame_start = 1'b0;
logic         pix_line_start = 1'b0;
logic [11:0]  pix_data = '0;
wire          slope_valid;
wire  [63:0]  slope_record;
logic [135:0] mirror_in = '0;
wire  [135:0] mirror_out;
logic         psel = 1'b0;
logic         penable = 1'b0;
logic         pwrite = 1'b0;
logic [11:0]  paddr = '0;
logic [31:0]  pwdata = '0;
wire  [31:0]  prdata;
wire          pready;
wire          pslverr;
logic         tms = 1'b1;
logic         tdi = 1'b0;
wire          tdo;
wire          tdo_en;
logic         scan_en = 1'b0;
logic [7:0]   scan_in = '0;
wire  [7:0]   scan_out;

maltonic_wfs dut (
  .clk_core        (clk_core),
  .rst_core_n      (rst_core_n),
  .pix_valid       (pix_valid),
  .pix_frame_start (pix_frame_start),
  .pix_line_start  (pix_line_start),
  .pix_data        (pix_data),
  .slope_valid     (slope_valid),
  .slope_record    (slope_record),
  .mirror_in       (mirror_in),
  .mirror_out      (mirror_out),
  .pclk            (pclk),
  .presetn         (presetn),
  .psel            (psel),
  .penable         (penable),
  .pwrite          (pwrite),
  .paddr           (paddr),
  .pwdata          (pwdata),
  .prdata          (prdata),
  .pready          (pready),
  .pslverr         (pslverr),
  .tck             (tck),
  .trst_n          (trst_n),
  .tms             (tms),
  .tdi             (tdi),
  .tdo             (tdo),
  .tdo_en          (tdo_en),
  .scan_en         (scan_en),
  .scan_in         (scan_in),
  .scan_out        (scan_out)
);
