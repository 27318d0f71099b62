// Maltonic-WFS slope processor slice.
module maltonic_wfs
  import wfs_pkg::*;
#(
  parameter int OFFSETS = 9
) (
  // CORE CLOCK AND RESET
  input  logic         clk_core,
  input  logic         rst_core_n,

  // PIXEL PORT
  input  logic         pix_valid,
  input  logic         pix_frame_start,
  input  logic         pix_line_start,
  input  logic [11:0]  pix_data,

  // RECORD PORT
  output logic         slope_valid,
  output logic [63:0]  slope_record,

  // MIRROR BUS
  input  logic [135:0] mirror_in,
  output logic [135:0] mirror_out,

  // APB
  input  logic         pclk,
  input  logic         presetn,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // TAP
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  output logic         tdo_en,

  // SCAN
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic         scan_mode;
  logic         test_enable;
  logic         rst_n;
  logic         apb_rst_n;
  logic [1:0]   phase;
  config_t      cfg_staged;
  logic         cfg_ready;

  // RESETS
  wfs_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_n)
  );

  wfs_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .scan_mode (scan_mode),
    .rst_out_n (apb_rst_n)
  );

  // MIRROR BUS
  wfs_mirror_pipe u_mirror (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .mirror_in  (mirror_in),
    .mirror_out (mirror_out)
  );

  // CONFIGURATION AND STATUS
  logic        trusted;
  logic        bist_busy;
  logic [15:0] frames;
  logic [7:0]  line_errors;
  logic [7:0]  frame_errors;

  wfs_apb_regs #(
    .OFFSETS (OFFSETS)
  ) u_apb (
    .pclk              (pclk),
    .test_enable       (test_enable),
    .presetn           (apb_rst_n),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .paddr             (paddr),
    .pwdata            (pwdata),
    .prdata            (prdata),
    .pready            (pready),
    .pslverr           (pslverr),
    .clk_core          (clk_core),
    .rst_core_n        (rst_n),
    .cfg_staged        (cfg_staged),
    .cfg_ready         (cfg_ready),
    .stat_valid        (trusted),
    .stat_bist         (bist_busy),
    .stat_frames       (frames),
    .stat_line_errors  (line_errors),
    .stat_frame_errors (frame_errors)
  );

  // TEST ACCESS AND MEMORY BIST
  logic         bist_req;
  logic         bist_done;
  logic         bist_refused;
  logic [11:0]  bist_fail;
  logic [107:0] bist_fail_addr;
  logic         bist_hold;
  logic         bist_en;
  logic         bist_wen;
  logic         bist_ren;
  logic         bist_din;
  logic [8:0]   bist_addr;
  logic [11:0]  bist_men;
  logic [143:0] bb_rdata;
  logic [511:0] tb_rdata;
  logic [63:0]  ns_rdata;
  logic         datapath_idle;

  wfs_tap u_tap (
    .tck            (tck),
    .test_enable    (test_enable),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .scan_en        (scan_en),
    .tdo            (tdo),
    .tdo_en         (tdo_en),
    .bist_req       (bist_req),
    .scan_mode      (scan_mode),
    .bist_done      (bist_done),
    .bist_refused   (bist_refused),
    .bist_fail      (bist_fail),
    .bist_fail_addr (bist_fail_addr)
  );

  wfs_mbist u_mbist (
    .clk            (clk_core),
    .test_enable    (test_enable),
    .rst_n          (rst_n),
    .scan_mode      (scan_mode),
    .bist_req       (bist_req),
    .datapath_idle  (datapath_idle),
    .bist_hold      (bist_hold),
    .bist_en        (bist_en),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_din       (bist_din),
    .bist_addr      (bist_addr),
    .bist_men       (bist_men),
    .bb_rdata       (bb_rdata),
    .tb_rdata       (tb_rdata),
    .ns_rdata       (ns_rdata),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_fail_addr (bist_fail_addr),
    .bist_busy      (bist_busy),
    .bist_refused   (bist_refused)
  );

  // INGEST
  logic        write_valid;
  logic [7:0]  write_address;
  logic [47:0] write_data;
  logic [1:0]  band_pointer;
  logic        window_ready;
  logic        band_break;
  logic        break_waiting;
  logic        frame_start;
  logic        band_started;
  logic        ingest_idle;

  wfs_ingest u_ingest (
    .clk             (clk_core),
    .test_enable     (test_enable),
    .rst_n           (rst_n),
    .pix_valid       (pix_valid),
    .pix_frame_start (pix_frame_start),
    .pix_line_start  (pix_line_start),
    .pix_data        (pix_data),
    .enable          (cfg_staged.enable),
    .cfg_ready       (cfg_ready),
    .bist_hold       (bist_hold),
    .phase           (phase),
    .write_valid     (write_valid),
    .write_address   (write_address),
    .write_data      (write_data),
    .band_pointer    (band_pointer),
    .window_ready    (window_ready),
    .band_break      (band_break),
    .break_waiting   (break_waiting),
    .frame_start     (frame_start),
    .band_started    (band_started),
    .idle            (ingest_idle),
    .line_errors     (line_errors),
    .frame_errors    (frame_errors)
  );

  // SCHEDULER
  logic        slot_open;
  slot_t       slot_ctx;
  logic        upd_done;
  slot_t       upd_ctx;
  logic        weight_valid;
  logic [15:0] weight;
  logic [7:0]  weight_index;
  logic        weight_clear;
  logic        scheduler_idle;

  wfs_scheduler u_scheduler (
    .clk           (clk_core),
    .test_enable   (test_enable),
    .rst_n         (rst_n),
    .phase         (phase),
    .cfg_staged    (cfg_staged),
    .bist_hold     (bist_hold),
    .window_ready  (window_ready),
    .band_break    (band_break),
    .break_waiting (break_waiting),
    .frame_start   (frame_start),
    .ingest_idle   (ingest_idle),
    .band_pointer  (band_pointer),
    .band_started  (band_started),
    .slot_open     (slot_open),
    .slot_ctx      (slot_ctx),
    .upd_done      (upd_done),
    .upd_ctx       (upd_ctx),
    .weight_valid  (weight_valid),
    .weight_index  (weight_index),
    .weight_clear  (weight_clear),
    .frames        (frames),
    .trusted       (trusted),
    .idle          (scheduler_idle)
  );

  // BAND BUFFERS
  logic        corr_bb_rd;
  logic [1:0]  corr_bb_buf;
  logic [7:0]  corr_bb_addr;
  logic [47:0] corr_bb_data;
  logic        upd_bb_rd;
  logic [1:0]  upd_bb_buf;
  logic [7:0]  upd_bb_addr;
  logic [47:0] upd_bb_data;

  wfs_band_port u_band_port (
    .clk           (clk_core),
    .test_enable   (test_enable),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .phase         (phase),
    .write_valid   (write_valid),
    .write_buffer  (band_pointer),
    .write_address (write_address),
    .write_data    (write_data),
    .corr_bb_rd    (corr_bb_rd),
    .corr_bb_buf   (corr_bb_buf),
    .corr_bb_addr  (corr_bb_addr),
    .corr_bb_data  (corr_bb_data),
    .upd_bb_rd     (upd_bb_rd),
    .upd_bb_buf    (upd_bb_buf),
    .upd_bb_addr   (upd_bb_addr),
    .upd_bb_data   (upd_bb_data),
    .bist_en       (bist_en),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_din      (bist_din),
    .bist_addr     (bist_addr),
    .bist_men      (bist_men[2:0]),
    .bb_rdata      (bb_rdata)
  );

  // TEMPLATE BANKS
  logic        corr_tb_rd;
  logic [2:0]  corr_tb_bank;
  logic [8:0]  corr_tb_addr;
  logic [63:0] corr_tb_data;
  logic        upd_tb_rd;
  logic        upd_tb_wr;
  logic [2:0]  upd_tb_bank;
  logic [8:0]  upd_tb_addr;
  logic [63:0] upd_tb_wdata;
  logic [63:0] upd_tb_data;

  wfs_template_port u_template_port (
    .clk          (clk_core),
    .test_enable  (test_enable),
    .rst_n        (rst_n),
    .scan_mode    (scan_mode),
    .corr_tb_rd   (corr_tb_rd),
    .corr_tb_bank (corr_tb_bank),
    .corr_tb_addr (corr_tb_addr),
    .corr_tb_data (corr_tb_data),
    .upd_tb_rd    (upd_tb_rd),
    .upd_tb_wr    (upd_tb_wr),
    .upd_tb_bank  (upd_tb_bank),
    .upd_tb_addr  (upd_tb_addr),
    .upd_tb_wdata (upd_tb_wdata),
    .upd_tb_data  (upd_tb_data),
    .bist_en      (bist_en),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_din     (bist_din),
    .bist_addr    (bist_addr),
    .bist_men     (bist_men),
    .tb_rdata     (tb_rdata)
  );

  // CORRELATION
  logic                             win_valid;
  logic [11:0]                      win_pixel;
  logic                             win_first;
  logic                             win_last;
  slot_t                            win_ctx;
  logic                             sum_valid;
  logic [OFFSETS-1:0][SUM_BITS-1:0] sum_values;
  slot_t                            sum_ctx;
  logic                             fit_busy;
  logic                             upd_busy;
  logic                             corr_busy;

  wfs_correlator #(
    .OFFSETS (OFFSETS)
  ) u_correlator (
    .clk          (clk_core),
    .test_enable  (test_enable),
    .rst_n        (rst_n),
    .scan_mode    (scan_mode),
    .phase        (phase),
    .slot_open    (slot_open),
    .slot_ctx     (slot_ctx),
    .corr_bb_rd   (corr_bb_rd),
    .corr_bb_buf  (corr_bb_buf),
    .corr_bb_addr (corr_bb_addr),
    .corr_bb_data (corr_bb_data),
    .corr_tb_rd   (corr_tb_rd),
    .corr_tb_bank (corr_tb_bank),
    .corr_tb_addr (corr_tb_addr),
    .corr_tb_data (corr_tb_data),
    .win_valid    (win_valid),
    .win_pixel    (win_pixel),
    .win_first    (win_first),
    .win_last     (win_last),
    .win_ctx      (win_ctx),
    .sum_valid    (sum_valid),
    .sum_values   (sum_values),
    .sum_ctx      (sum_ctx),
    .fit_busy     (fit_busy),
    .upd_busy     (upd_busy),
    .corr_busy    (corr_busy)
  );

  // PEAK FIT
  logic        peak_valid;
  logic [1:0]  peak_x;
  logic [1:0]  peak_y;
  logic        fit_valid;
  logic [15:0] fit_slope_x;
  logic [15:0] fit_slope_y;
  logic        fit_nofit_x;
  logic        fit_nofit_y;
  slot_t       fit_ctx;

  wfs_peak_fit #(
    .OFFSETS (OFFSETS)
  ) u_peak_fit (
    .clk         (clk_core),
    .test_enable (test_enable),
    .scan_mode   (scan_mode),
    .rst_n       (rst_n),
    .sum_valid   (sum_valid),
    .sum_values  (sum_values),
    .sum_ctx     (sum_ctx),
    .peak_valid  (peak_valid),
    .peak_x      (peak_x),
    .peak_y      (peak_y),
    .fit_valid   (fit_valid),
    .fit_slope_x (fit_slope_x),
    .fit_slope_y (fit_slope_y),
    .fit_nofit_x (fit_nofit_x),
    .fit_nofit_y (fit_nofit_y),
    .fit_ctx     (fit_ctx),
    .fit_busy    (fit_busy)
  );

  // TEMPLATE UPDATE
  wfs_template_updater u_updater (
    .clk          (clk_core),
    .test_enable  (test_enable),
    .rst_n        (rst_n),
    .phase        (phase),
    .peak_valid   (peak_valid),
    .peak_x       (peak_x),
    .peak_y       (peak_y),
    .peak_ctx     (fit_ctx),
    .upd_bb_rd    (upd_bb_rd),
    .upd_bb_buf   (upd_bb_buf),
    .upd_bb_addr  (upd_bb_addr),
    .upd_bb_data  (upd_bb_data),
    .upd_tb_rd    (upd_tb_rd),
    .upd_tb_wr    (upd_tb_wr),
    .upd_tb_bank  (upd_tb_bank),
    .upd_tb_addr  (upd_tb_addr),
    .upd_tb_wdata (upd_tb_wdata),
    .upd_tb_data  (upd_tb_data),
    .upd_done     (upd_done),
    .upd_ctx      (upd_ctx),
    .upd_busy     (upd_busy)
  );

  // NOISE AND WEIGHT
  logic noise_idle;

  wfs_noise_estimator u_noise (
    .clk          (clk_core),
    .test_enable  (test_enable),
    .rst_n        (rst_n),
    .scan_mode    (scan_mode),
    .win_valid    (win_valid),
    .win_pixel    (win_pixel),
    .win_first    (win_first),
    .win_last     (win_last),
    .win_ctx      (win_ctx),
    .weight_valid (weight_valid),
    .weight       (weight),
    .weight_index (weight_index),
    .weight_clear (weight_clear),
    .idle         (noise_idle),
    .bist_en      (bist_en),
    .bist_men     (bist_men[11]),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_din     (bist_din),
    .bist_addr    (bist_addr),
    .ns_rdata     (ns_rdata)
  );

  // RECORDS
  logic record_idle;

  wfs_record_out u_record (
    .clk          (clk_core),
    .test_enable  (test_enable),
    .rst_n        (rst_n),
    .fit_valid    (fit_valid),
    .fit_slope_x  (fit_slope_x),
    .fit_slope_y  (fit_slope_y),
    .fit_nofit_x  (fit_nofit_x),
    .fit_nofit_y  (fit_nofit_y),
    .fit_ctx      (fit_ctx),
    .weight_valid (weight_valid),
    .weight       (weight),
    .slope_valid  (slope_valid),
    .slope_record (slope_record),
    .idle         (record_idle)
  );

  // IDLE FOR BIST
  assign datapath_idle = !corr_busy && ingest_idle && scheduler_idle && noise_idle && record_idle;

  // TEST ENABLE
  // The one test-enable net of the clock gates added for power: every such gate passes
  // every edge in shift, and follows its enable in capture, func and mbist, where
  // scan_mode holds the net at 0 whatever scan_en does.
  assign test_enable = scan_mode && scan_en;

  // Scan is stitched in the layout, which connects scan_en and scan_in there
  assign scan_out = 8'd0;

endmodule
