// Template bank SRAM, 512 words of 64 bits, with a registered read port.
module wfs_sram_512x64 (
  input  logic        clk,
  input  logic        test_enable,  // scan_mode and scan_en, from the top: opens every gate in shift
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

  // The macro output is not controlled by the scan chains, so it is forced to
  // zero in scan mode to keep the capture register observable.
  always_ff @(posedge clk)
    rdata <= scan_mode ? '0 : macro_dout;

endmodule
