// Band buffers shared by ingest, correlator and updater on fixed access phases.
module wfs_band_port (
  input  logic         clk,
  input  logic         test_enable,  // scan_mode and scan_en, from the top: opens every gate in shift
  input  logic         rst_n,
  input  logic         scan_mode,
  output logic [1:0]   phase,

  // INGEST WRITE, PHASE 1
  input  logic         write_valid,
  input  logic [1:0]   write_buffer,
  input  logic [7:0]   write_address,
  input  logic [47:0]  write_data,

  // CORRELATOR READ, PHASE 0
  input  logic         corr_bb_rd,
  input  logic [1:0]   corr_bb_buf,
  input  logic [7:0]   corr_bb_addr,
  output logic [47:0]  corr_bb_data,

  // UPDATER READ, PHASE 2
  input  logic         upd_bb_rd,
  input  logic [1:0]   upd_bb_buf,
  input  logic [7:0]   upd_bb_addr,
  output logic [47:0]  upd_bb_data,

  // BIST
  input  logic         bist_en,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic         bist_din,
  input  logic [8:0]   bist_addr,
  input  logic [2:0]   bist_men,
  output logic [143:0] bb_rdata
);

  logic        access;
  logic        write;
  logic [1:0]  buffer;
  logic [7:0]  address;
  logic [2:0]  enable;
  logic [1:0]  corr_source;
  logic [1:0]  upd_source;
  logic        corr_fresh;     // last phase 0 carried a correlator read
  logic        upd_fresh;      // last phase 2 carried an updater read
  logic [47:0] corr_live;
  logic [47:0] upd_live;
  logic [47:0] corr_hold;
  logic [47:0] upd_hold;

  // PHASE COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      phase <= 2'd0;
    else
      phase <= phase + 2'd1;
  end

  // ACCESS SELECT
  always_comb begin
    access = 1'b0;
    write = 1'b0;
    buffer = corr_bb_buf;
    address = corr_bb_addr;
    case (phase)
      2'd0: begin
        access = corr_bb_rd;
      end
      2'd1: begin
        access = write_valid;
        write = 1'b1;
        buffer = write_buffer;
        address = write_address;
      end
      2'd2: begin
        access = upd_bb_rd;
        buffer = upd_bb_buf;
        address = upd_bb_addr;
      end
      default: ;
    endcase
  end

  // BUFFERS
  for (genvar m = 0; m < 3; m++) begin : g_buffer
    assign enable[m] = access && buffer == 2'(m);

    wfs_sram_256x48 u_sram (
      .clk         (clk),
      .test_enable (test_enable),
      .rst_n       (rst_n),
      .scan_mode   (scan_mode),
      .men         (enable[m]),
      .wen         (enable[m] && write),
      .ren         (enable[m] && !write),
      .addr        (address),
      .din         (write_data),
      .rdata       (bb_rdata[48*m +: 48]),
      .bist_en     (bist_en),
      .bist_men    (bist_men[m]),
      .bist_wen    (bist_wen),
      .bist_ren    (bist_ren),
      .bist_addr   (bist_addr[7:0]),
      .bist_din    ({48{bist_din}})
    );
  end

  // READ RETURN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_source <= 2'd0;
      upd_source <= 2'd0;
      corr_fresh <= 1'b0;
      upd_fresh <= 1'b0;
    end else begin
      if (phase == 2'd0) begin
        corr_fresh <= corr_bb_rd;
        if (corr_bb_rd)
          corr_source <= corr_bb_buf;
      end
      if (phase == 2'd2) begin
        upd_fresh <= upd_bb_rd;
        if (upd_bb_rd)
          upd_source <= upd_bb_buf;
      end
    end
  end

  always_comb begin
    case (corr_source)
      2'd1: corr_live = bb_rdata[95:48];
      2'd2: corr_live = bb_rdata[143:96];
      default: corr_live = bb_rdata[47:0];
    endcase
    case (upd_source)
      2'd1: upd_live = bb_rdata[95:48];
      2'd2: upd_live = bb_rdata[143:96];
      default: upd_live = bb_rdata[47:0];
    endcase
  end

  // A correlator word reaches rdata on phase 2 and an updater word on phase 0.
  // The other user's read of the same buffer replaces it two cycles later, so
  // each word is copied into a hold register on its second cycle.
  logic corr_hold_enable;
  logic upd_hold_enable;
  logic corr_hold_clk;
  logic upd_hold_clk;

  assign corr_hold_enable = phase == 2'd3 && corr_fresh;
  assign upd_hold_enable = phase == 2'd1 && upd_fresh;

  wfs_clock_gate u_corr_hold_gate (
    .clk         (clk),
    .enable      (corr_hold_enable),
    .test_enable (test_enable),
    .gclk        (corr_hold_clk)
  );

  wfs_clock_gate u_upd_hold_gate (
    .clk         (clk),
    .enable      (upd_hold_enable),
    .test_enable (test_enable),
    .gclk        (upd_hold_clk)
  );

  always_ff @(posedge corr_hold_clk)
    corr_hold <= corr_live;

  always_ff @(posedge upd_hold_clk)
    upd_hold <= upd_live;

  assign corr_bb_data = phase[1] && corr_fresh ? corr_live : corr_hold;
  assign upd_bb_data = !phase[1] && upd_fresh ? upd_live : upd_hold;

endmodule
