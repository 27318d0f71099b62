// APB3 register file with the configuration and status crossings to the core.
module wfs_apb_regs
  import wfs_pkg::*;
#(
  parameter int OFFSETS = 9
) (
  input  logic        pclk,
  input  logic        test_enable,  // scan_mode and scan_en, from the top: opens every gate in shift
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        clk_core,
  input  logic        rst_core_n,
  output config_t     cfg_staged,
  output logic        cfg_ready,
  input  logic        stat_valid,
  input  logic        stat_bist,
  input  logic [15:0] stat_frames,
  input  logic [7:0]  stat_line_errors,
  input  logic [7:0]  stat_frame_errors
);

  localparam logic [31:0] ID_VALUE = 32'h5746_0000 + 32'(256 * OFFSETS) + 32'd1;

  // Word addresses
  localparam logic [9:0] ADDR_ID      = 10'd0;
  localparam logic [9:0] ADDR_CTRL    = 10'd1;
  localparam logic [9:0] ADDR_GAIN    = 10'd2;
  localparam logic [9:0] ADDR_THRESH  = 10'd3;
  localparam logic [9:0] ADDR_READVAR = 10'd4;
  localparam logic [9:0] ADDR_SMOOTH  = 10'd5;
  localparam logic [9:0] ADDR_STATUS  = 10'd6;
  localparam logic [9:0] ADDR_FRAMES  = 10'd7;
  localparam logic [9:0] ADDR_ERRORS  = 10'd8;

  typedef struct packed {
    logic        valid;
    logic        ready;
    logic        bist;
    logic [15:0] frames;
    logic [7:0]  line_errors;
    logic [7:0]  frame_errors;
  } status_t;

  // APB side
  logic [9:0]  word;
  logic        respond;
  logic        writable;
  logic        readable;
  logic        write;
  logic [31:0] read_value;
  logic [2:0]  control;             // clear, capture, enable
  logic [8:0]  gain;
  logic [11:0] thresh;
  logic [11:0] readvar;
  logic [2:0]  smooth;
  config_t     settings;
  config_t     transfer;            // no reset, held while cfg_request is high
  logic        dirty;
  logic        cfg_request;
  logic        apb_running;
  logic        start_transfer;
  status_t     status;
  logic        status_ack;
  logic        status_capture;
  logic        cfg_ack_seen;
  logic        cfg_asking_seen;
  logic        status_request_seen;

  // Core side
  logic        cfg_request_seen;
  logic        apb_running_seen;
  logic        status_ack_seen;
  logic [2:0]  holdoff;
  logic        settled;
  logic        cfg_ack;
  logic        cfg_received;
  logic        cfg_asking;
  logic        take;
  status_t     snapshot;            // no reset, held while status_request is high
  logic        status_request;
  logic        start_snapshot;

  // ADDRESS DECODE
  assign word = paddr[11:2];
  assign respond = psel & ~pready;
  assign writable = (word >= ADDR_CTRL) & (word <= ADDR_SMOOTH);
  assign readable = word <= ADDR_ERRORS;
  assign write = psel & penable & pready & pwrite & ~pslverr;

  // READ MUX
  always_comb begin
    read_value = '0;
    case (word)
      ADDR_ID:      read_value = ID_VALUE;
      ADDR_CTRL:    read_value[2:0] = {settings.clear, settings.capture, settings.enable};
      ADDR_GAIN:    read_value[8:0] = settings.gain;
      ADDR_THRESH:  read_value[11:0] = settings.thresh;
      ADDR_READVAR: read_value[11:0] = settings.readvar;
      ADDR_SMOOTH:  read_value[2:0] = settings.smooth;
      ADDR_STATUS:  read_value[3:0] = {status.bist, dirty | cfg_request, status.ready, status.valid};
      ADDR_FRAMES:  read_value[15:0] = status.frames;
      ADDR_ERRORS:  read_value[15:0] = {status.frame_errors, status.line_errors};
      default:      read_value = '0;
    endcase
  end

  // APB RESPONSE
  // The response is loaded in the cycle after psel rises, so every APB output
  // comes straight from a register and the access phase needs no wait state.
  // A transfer whose setup phase fell inside the reset gets its response one
  // cycle into the access phase instead of hanging the bus.
  logic response_enable;
  logic response_clk;

  assign response_enable = respond || !presetn;

  wfs_clock_gate u_response_gate (
    .clk         (pclk),
    .enable      (response_enable),
    .test_enable (test_enable),
    .gclk        (response_clk)
  );

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      pready <= respond;
      pslverr <= respond & (pwrite ? ~writable : ~readable);
    end
  end

  always_ff @(posedge response_clk or negedge presetn) begin
    if (!presetn)
      prdata <= '0;
    else
      prdata <= read_value;
  end

  // REGISTER FILE
  // Gain, threshold and read variance each take a gate, and the short control
  // and smoothing fields keep their load enables. Every gate in front of a
  // register with an asynchronous reset also opens during that reset, because
  // a reset held low from power-up gives the simulator no falling edge to act on.
  logic gain_enable;
  logic gain_clk;
  logic thresh_enable;
  logic thresh_clk;
  logic readvar_enable;
  logic readvar_clk;

  assign gain_enable = write && word == ADDR_GAIN || !presetn;
  assign thresh_enable = write && word == ADDR_THRESH || !presetn;
  assign readvar_enable = write && word == ADDR_READVAR || !presetn;

  wfs_clock_gate u_gain_gate (
    .clk         (pclk),
    .enable      (gain_enable),
    .test_enable (test_enable),
    .gclk        (gain_clk)
  );

  wfs_clock_gate u_thresh_gate (
    .clk         (pclk),
    .enable      (thresh_enable),
    .test_enable (test_enable),
    .gclk        (thresh_clk)
  );

  wfs_clock_gate u_readvar_gate (
    .clk         (pclk),
    .enable      (readvar_enable),
    .test_enable (test_enable),
    .gclk        (readvar_clk)
  );

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      control <= {CONFIG_DEFAULT.clear, CONFIG_DEFAULT.capture, CONFIG_DEFAULT.enable};
      smooth <= CONFIG_DEFAULT.smooth;
    end else if (write) begin
      if (word == ADDR_CTRL)
        control <= pwdata[2:0];
      if (word == ADDR_SMOOTH)
        smooth <= pwdata[2:0];
    end
  end

  always_ff @(posedge gain_clk or negedge presetn) begin
    if (!presetn)
      gain <= CONFIG_DEFAULT.gain;
    else
      gain <= pwdata[8] ? 9'd256 : pwdata[8:0];
  end

  always_ff @(posedge thresh_clk or negedge presetn) begin
    if (!presetn)
      thresh <= CONFIG_DEFAULT.thresh;
    else
      thresh <= pwdata[11:0];
  end

  always_ff @(posedge readvar_clk or negedge presetn) begin
    if (!presetn)
      readvar <= CONFIG_DEFAULT.readvar;
    else
      readvar <= pwdata[11:0];
  end

  assign settings = '{
    enable:  control[0],
    capture: control[1],
    clear:   control[2],
    gain:    gain,
    thresh:  thresh,
    readvar: readvar,
    smooth:  smooth
  };

  // APB SIDE SYNCHRONISERS
  wfs_sync #(
    .WIDTH (3)
  ) apb_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     ({cfg_ack, cfg_asking, status_request}),
    .q     ({cfg_ack_seen, cfg_asking_seen, status_request_seen})
  );

  // CONFIGURATION SENDER
  assign start_transfer = ~cfg_request & ~cfg_ack_seen & (dirty | cfg_asking_seen);

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      dirty <= 1'b0;
      cfg_request <= 1'b0;
      apb_running <= 1'b0;
    end else begin
      dirty <= write | (dirty & ~start_transfer);
      if (start_transfer)
        cfg_request <= 1'b1;
      else if (cfg_ack_seen)
        cfg_request <= 1'b0;
      apb_running <= 1'b1;
    end
  end

  // The transfer register has no reset, so a presetn that drops the request
  // while the core samples leaves the word intact. It cannot be loaded again
  // until four pclk periods after the reset, long after the core has sampled.
  logic transfer_enable;
  logic transfer_clk;

  assign transfer_enable = start_transfer;

  wfs_clock_gate u_transfer_gate (
    .clk         (pclk),
    .enable      (transfer_enable),
    .test_enable (test_enable),
    .gclk        (transfer_clk)
  );

  always_ff @(posedge transfer_clk)
    transfer <= settings;

  // STATUS RECEIVER
  logic status_enable;
  logic status_clk;

  assign status_capture = status_request_seen & ~status_ack;
  assign status_enable = status_capture || !presetn;

  wfs_clock_gate u_status_gate (
    .clk         (pclk),
    .enable      (status_enable),
    .test_enable (test_enable),
    .gclk        (status_clk)
  );

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn)
      status_ack <= 1'b0;
    else
      status_ack <= status_request_seen;
  end

  always_ff @(posedge status_clk or negedge presetn) begin
    if (!presetn)
      status <= '0;
    else
      status <= snapshot;
  end

  // CORE SIDE SYNCHRONISERS
  wfs_sync #(
    .WIDTH (3)
  ) core_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     ({cfg_request, apb_running, status_ack}),
    .q     ({cfg_request_seen, apb_running_seen, status_ack_seen})
  );

  // The core waits seven cycles after its reset before it takes a set or sends
  // a snapshot. The pclk side may still be sampling a snapshot from before the
  // reset for up to two of its cycles, and the synchronised levels are not
  // valid until the synchronisers have filled.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      holdoff <= '0;
    else if (!settled)
      holdoff <= holdoff + 3'd1;
  end

  assign settled = &holdoff;

  // CONFIGURATION RECEIVER
  logic staged_enable;
  logic staged_clk;

  assign take = settled & cfg_request_seen & ~cfg_ack;
  assign staged_enable = take || !rst_core_n;

  wfs_clock_gate u_staged_gate (
    .clk         (clk_core),
    .enable      (staged_enable),
    .test_enable (test_enable),
    .gclk        (staged_clk)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_ack <= 1'b0;
      cfg_received <= 1'b0;
      cfg_asking <= 1'b0;
      cfg_ready <= 1'b0;
    end else begin
      cfg_ack <= take | (cfg_ack & cfg_request_seen);
      cfg_received <= cfg_received | take;
      cfg_asking <= ~cfg_received & ~take;
      cfg_ready <= cfg_ready | take | (settled & ~apb_running_seen);
    end
  end

  always_ff @(posedge staged_clk or negedge rst_core_n) begin
    if (!rst_core_n)
      cfg_staged <= CONFIG_DEFAULT;
    else
      cfg_staged <= transfer;
  end

  // STATUS SENDER
  assign start_snapshot = settled & ~status_request & ~status_ack_seen;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      status_request <= 1'b0;
    else if (start_snapshot)
      status_request <= 1'b1;
    else if (status_ack_seen)
      status_request <= 1'b0;
  end

  logic snapshot_enable;
  logic snapshot_clk;

  assign snapshot_enable = start_snapshot;

  wfs_clock_gate u_snapshot_gate (
    .clk         (clk_core),
    .enable      (snapshot_enable),
    .test_enable (test_enable),
    .gclk        (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot.valid <= stat_valid;
    snapshot.ready <= cfg_received;
    snapshot.bist <= stat_bist;
    snapshot.frames <= stat_frames;
    snapshot.line_errors <= stat_line_errors;
    snapshot.frame_errors <= stat_frame_errors;
  end

  // CHECKS
  // Power intent of the gates whose extra loads no output would show. The reset term of an
  // enable is left out, since a check that ends after reset falls would see the load of reset.
  response_loads : assert property (@(posedge pclk) disable iff (!presetn) response_enable && presetn |=> pready);
  staged_loads : assert property (@(posedge clk_core) disable iff (!rst_core_n) staged_enable && rst_core_n |=> $rose(cfg_ack));
  snapshot_loads : assert property (@(posedge clk_core) disable iff (!rst_core_n) snapshot_enable |=> $rose(status_request));

endmodule
