// Output record: joins each slot's slopes with its weight.
module wfs_record_out
  import wfs_pkg::*;
(
  input  logic        clk,
  input  logic        test_enable,  // scan_mode and scan_en, from the top: opens every gate in shift
  input  logic        rst_n,

  // PEAK FIT
  input  logic        fit_valid,
  input  logic [15:0] fit_slope_x,
  input  logic [15:0] fit_slope_y,
  input  logic        fit_nofit_x,
  input  logic        fit_nofit_y,
  input  slot_t       fit_ctx,

  // NOISE ESTIMATOR
  input  logic        weight_valid,
  input  logic [15:0] weight,

  // RECORD PORT
  output logic        slope_valid,
  output logic [63:0] slope_record,
  output logic        idle
);

  logic        fit_waiting;
  logic        weight_waiting;
  logic [15:0] held_slope_x;
  logic [15:0] held_slope_y;
  logic        held_nofit_x;
  logic        held_nofit_y;
  logic [7:0]  held_index;
  logic        held_invalid;
  logic        held_capture;
  logic [3:0]  held_tag;
  logic [15:0] held_weight;
  logic [5:0]  gap;
  logic        emit;
  logic        held_fit_clk;
  logic        held_weight_clk;
  logic        record_clk;

  // Both halves arrive once per slot and in slot order, so one register each is enough
  wfs_clock_gate u_held_fit_gate (
    .clk         (clk),
    .enable      (fit_valid),
    .test_enable (test_enable),
    .gclk        (held_fit_clk)
  );

  wfs_clock_gate u_held_weight_gate (
    .clk         (clk),
    .enable      (weight_valid),
    .test_enable (test_enable),
    .gclk        (held_weight_clk)
  );

  always_ff @(posedge held_fit_clk) begin
    held_slope_x <= fit_slope_x;
    held_slope_y <= fit_slope_y;
    held_nofit_x <= fit_nofit_x;
    held_nofit_y <= fit_nofit_y;
    held_index <= fit_ctx.index;
    held_invalid <= fit_ctx.invalid;
    held_capture <= fit_ctx.cfg.capture;
    held_tag <= fit_ctx.tag;
  end

  always_ff @(posedge held_weight_clk)
    held_weight <= weight;

  // The fit and weight latencies both vary with the data, so records are
  // spaced by 64 cycles here to keep the port at one record per slot time.
  assign emit = fit_waiting && weight_waiting && gap == 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_waiting <= 1'b0;
      weight_waiting <= 1'b0;
      slope_valid <= 1'b0;
      gap <= 6'd0;
    end else begin
      fit_waiting <= fit_valid || (fit_waiting && !emit);
      weight_waiting <= weight_valid || (weight_waiting && !emit);
      slope_valid <= emit;
      if (emit)
        gap <= 6'd63;
      else if (gap != 6'd0)
        gap <= gap - 6'd1;
    end
  end

  // RECORD
  wfs_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (emit),
    .test_enable (test_enable),
    .gclk        (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n)
      slope_record <= 64'd0;
    else
      slope_record <= {held_tag, held_capture, held_invalid, held_nofit_y, held_nofit_x,
                       held_index, held_weight, held_slope_y, held_slope_x};
  end

  assign idle = !fit_waiting && !weight_waiting && !slope_valid;

  // CHECKS
  fit_not_overwritten : assert property (@(posedge clk) disable iff (!rst_n) fit_valid |-> !fit_waiting || emit);
  weight_not_overwritten : assert property (@(posedge clk) disable iff (!rst_n) weight_valid |-> !weight_waiting || emit);

  // The fit and weight inputs hold until after the record leaves, so an open holding gate
  // changes no output, and its clock is held to the valid cycles.
  held_fit_gated : assert property (@(posedge held_fit_clk) disable iff (!rst_n || test_enable) fit_valid);
  held_weight_gated : assert property (@(posedge held_weight_clk) disable iff (!rst_n || test_enable) weight_valid);

endmodule
