// Eight template banks shared by the correlator and the template updater.
module wfs_template_port (
  input  logic         clk,
  input  logic         test_enable,  // scan_mode and scan_en, from the top: opens every gate in shift
  input  logic         rst_n,
  input  logic         scan_mode,

  // CORRELATOR
  input  logic         corr_tb_rd,
  input  logic [2:0]   corr_tb_bank,
  input  logic [8:0]   corr_tb_addr,
  output logic [63:0]  corr_tb_data,

  // UPDATER
  input  logic         upd_tb_rd,
  input  logic         upd_tb_wr,
  input  logic [2:0]   upd_tb_bank,
  input  logic [8:0]   upd_tb_addr,
  input  logic [63:0]  upd_tb_wdata,
  output logic [63:0]  upd_tb_data,

  // BIST
  input  logic         bist_en,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic         bist_din,
  input  logic [8:0]   bist_addr,
  input  logic [11:0]  bist_men,
  output logic [511:0] tb_rdata
);

  localparam int BANKS = 8;
  localparam int FIRST_MEMORY = 3;

  // SHARED BUSES
  // The correlator owns phase 0 and the updater the other phases, so one address bus and
  // one write bus serve all banks and take their hold delay once.
  logic [8:0]  address;
  logic [63:0] bist_data;

  assign address = corr_tb_rd ? corr_tb_addr : upd_tb_addr;
  assign bist_data = {64{bist_din}};

  // BANKS
  logic [BANKS-1:0][63:0] bank_data;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic corr_hit;
    logic upd_hit;

    assign corr_hit = corr_tb_rd && corr_tb_bank == 3'(bank);
    assign upd_hit = (upd_tb_rd || upd_tb_wr) && upd_tb_bank == 3'(bank);

    wfs_sram_512x64 u_sram (
      .clk         (clk),
      .test_enable (test_enable),
      .rst_n       (rst_n),
      .scan_mode   (scan_mode),
      .men         (corr_hit || upd_hit),
      .wen         (upd_hit && upd_tb_wr),
      .ren         (corr_hit || (upd_hit && upd_tb_rd)),
      .addr        (address),
      .din         (upd_tb_wdata),
      .rdata       (bank_data[bank]),
      .bist_en     (bist_en),
      .bist_men    (bist_men[FIRST_MEMORY + bank]),
      .bist_wen    (bist_wen),
      .bist_ren    (bist_ren),
      .bist_addr   (bist_addr),
      .bist_din    (bist_data)
    );
  end

  assign tb_rdata = bank_data;

  // READ RETURN
  // Each reader gets its own return register, loaded only when its word reaches the
  // wrappers' capture registers, so it holds until that reader's next word.
  logic [1:0]       corr_pending;
  logic [1:0]       upd_pending;
  logic [1:0][2:0]  corr_bank_delay;
  logic [1:0][2:0]  upd_bank_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_pending <= '0;
      upd_pending <= '0;
      corr_bank_delay <= '0;
      upd_bank_delay <= '0;
    end else begin
      corr_pending <= {corr_pending[0], corr_tb_rd};
      upd_pending <= {upd_pending[0], upd_tb_rd};
      corr_bank_delay <= {corr_bank_delay[0], corr_tb_bank};
      upd_bank_delay <= {upd_bank_delay[0], upd_tb_bank};
    end
  end

  logic corr_return_enable;
  logic upd_return_enable;
  logic corr_return_clk;
  logic upd_return_clk;

  assign corr_return_enable = corr_pending[1];
  assign upd_return_enable = upd_pending[1];

  wfs_clock_gate u_corr_return_gate (
    .clk         (clk),
    .enable      (corr_return_enable),
    .test_enable (test_enable),
    .gclk        (corr_return_clk)
  );

  wfs_clock_gate u_upd_return_gate (
    .clk         (clk),
    .enable      (upd_return_enable),
    .test_enable (test_enable),
    .gclk        (upd_return_clk)
  );

  always_ff @(posedge corr_return_clk)
    corr_tb_data <= bank_data[corr_bank_delay[1]];

  always_ff @(posedge upd_return_clk)
    upd_tb_data <= bank_data[upd_bank_delay[1]];

  // CHECKS
  // A return register loaded again between its reader's words may show no change
  // at the outputs, so each gate is held to its reader's read of two cycles before.
  corr_return_intent : assert property (@(posedge clk) disable iff (!rst_n || scan_mode)
    corr_return_enable || test_enable |-> $past(corr_tb_rd, 2));
  upd_return_intent : assert property (@(posedge clk) disable iff (!rst_n || scan_mode)
    upd_return_enable || test_enable |-> $past(upd_tb_rd, 2));
  one_reader : assert property (@(posedge clk) disable iff (!rst_n) !(corr_tb_rd && (upd_tb_rd || upd_tb_wr)));

endmodule
