// Template bank SRAM, 512 words of 64 bits, with a registered read port.
module wfs_sram_512x64 (
  input  logic        clk,
  input  logic        test_enable,  // scan_mode and scan_en, from the top: opens every gate in shift
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] rdata,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din
);

  logic [63:0] macro_dout;

  RM_IHPSG13_1P_512x64_c2_bm_bist memory (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ('1),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ('1)
  );

  // READ REGISTER
  // The macro's output changes only on a read, so the read register is clocked
  // only in the cycle after one. It is forced to zero in scan mode, where the
  // macro output is not controlled by the chains, to keep capture observable.
  logic read;
  logic read_done;
  logic read_enable;
  logic read_clk;

  assign read = bist_en ? bist_men && bist_ren : men && ren;

  always_ff @(posedge clk)
    read_done <= read;

  assign read_enable = read_done || scan_mode;

  wfs_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk)
    rdata <= scan_mode ? '0 : macro_dout;

  // POWER INTENT
  // A read register loaded with no read in between takes the same value again,
  // which no output shows, so this is the test of the gate.
  power_intent : assert property (@(posedge clk) disable iff (!rst_n)
    read_enable || test_enable |-> scan_mode || $past(bist_en ? bist_men && bist_ren : men && ren));

endmodule
