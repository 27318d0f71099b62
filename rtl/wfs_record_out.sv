// Output record: joins each slot's slopes with its weight.
module wfs_record_out
  import wfs_pkg::*;
(
  input  logic        clk,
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
  logic        emit;

  // Both halves arrive once per slot and in slot order, so one register each is enough
  always_ff @(posedge clk) begin
    if (fit_valid) begin
      held_slope_x <= fit_slope_x;
      held_slope_y <= fit_slope_y;
      held_nofit_x <= fit_nofit_x;
      held_nofit_y <= fit_nofit_y;
      held_index <= fit_ctx.index;
      held_invalid <= fit_ctx.invalid;
      held_capture <= fit_ctx.cfg.capture;
      held_tag <= fit_ctx.tag;
    end
    if (weight_valid)
      held_weight <= weight;
  end

  assign emit = fit_waiting && weight_waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_waiting <= 1'b0;
      weight_waiting <= 1'b0;
      slope_valid <= 1'b0;
      slope_record <= 64'd0;
    end else begin
      fit_waiting <= fit_valid || (fit_waiting && !emit);
      weight_waiting <= weight_valid || (weight_waiting && !emit);
      slope_valid <= emit;
      if (emit)
        slope_record <= {held_tag, held_capture, held_invalid, held_nofit_y, held_nofit_x,
                         held_index, held_weight, held_slope_y, held_slope_x};
    end
  end

  assign idle = !fit_waiting && !weight_waiting && !slope_valid;

endmodule
