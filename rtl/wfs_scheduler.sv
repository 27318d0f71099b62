// Slot scheduler: opens one slot per written subaperture window.
module wfs_scheduler
  import wfs_pkg::*;
(
  input  logic        clk,
  input  logic        test_enable,  // scan_mode and scan_en, from the top: opens every gate in shift
  input  logic        rst_n,
  input  logic [1:0]  phase,
  input  config_t     cfg_staged,
  input  logic        bist_hold,

  // INGEST
  input  logic        window_ready,
  input  logic        band_break,
  input  logic        break_waiting,
  input  logic        frame_start,
  input  logic        ingest_idle,
  input  logic [1:0]  band_pointer,
  output logic        band_started,

  // SLOTS
  output logic        slot_open,
  output slot_t       slot_ctx,

  // COMPLETION
  input  logic        upd_done,
  input  slot_t       upd_ctx,
  input  logic        weight_valid,
  input  logic [7:0]  weight_index,
  input  logic        weight_clear,

  // STATUS
  output logic [15:0] frames,
  output logic        trusted,
  output logic        idle
);

  logic [4:0]  pending;          // written windows not yet opened
  logic [3:0]  band_ready;       // written windows of the band that ingest is in
  logic [3:0]  band;
  logic [3:0]  column;
  logic [1:0]  slot_buffer;
  logic        restart;          // next band is band 0 of a new frame
  logic [5:0]  gap;
  logic [3:0]  tag;
  config_t     applied;
  logic        templates_trusted;
  logic        state_trusted;

  // WINDOW CREDITS
  logic [3:0] ready_after;
  logic [4:0] pending_after;
  logic       lagging;
  logic       flush;
  logic       open;
  logic       frame_first;

  assign ready_after = band_ready + 4'(window_ready);
  assign pending_after = pending + 5'(window_ready);
  assign lagging = pending_after > {1'b0, ready_after};
  assign band_started = {1'b0, ready_after} > pending_after;

  // During a BIST hold every unopened window is dropped once ingest has
  // settled, and the slot position follows the band pointer that it left.
  assign flush = bist_hold && ingest_idle;

  // The decision is taken on phase 2 so that slot_open leaves a register on phase 3. While a
  // break is on its way only a window of an earlier, complete band may open, since the break
  // can touch only the band that ingest is in.
  assign open = phase == 2'd2 && pending != 5'd0 && gap == 6'd0 && !bist_hold
                && (lagging || !(break_waiting || band_break));
  assign frame_first = band == 4'd0 && column == 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 5'd0;
      band_ready <= 4'd0;
      band <= 4'd0;
      column <= 4'd0;
      slot_buffer <= 2'd0;
      restart <= 1'b0;
    end else if (flush) begin
      pending <= 5'd0;
      band_ready <= 4'd0;
      band <= 4'd0;
      column <= 4'd0;
      slot_buffer <= band_pointer;
      restart <= 1'b0;
    end else if (band_break) begin
      band_ready <= 4'd0;
      if (lagging) begin
        pending <= pending_after - 5'(ready_after) - 5'(open);
        restart <= 1'b1;
        if (open) begin
          column <= column + 4'd1;
          if (column == 4'd15) begin
            band <= 4'd0;
            slot_buffer <= slot_buffer == 2'd2 ? 2'd0 : slot_buffer + 2'd1;
            restart <= 1'b0;
          end
        end
      end else begin
        pending <= 5'd0;
        band <= 4'd0;
        column <= 4'd0;
        restart <= 1'b0;
        if (band_started)
          slot_buffer <= slot_buffer == 2'd2 ? 2'd0 : slot_buffer + 2'd1;
      end
    end else begin
      band_ready <= ready_after;
      pending <= pending_after - 5'(open);
      if (open) begin
        column <= column + 4'd1;
        if (column == 4'd15) begin
          band <= restart ? 4'd0 : band + 4'd1;
          slot_buffer <= slot_buffer == 2'd2 ? 2'd0 : slot_buffer + 2'd1;
          restart <= 1'b0;
        end
      end
    end
  end

  // SLOT SPACING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      gap <= 6'd0;
    else if (open)
      gap <= 6'd63;
    else if (gap != 6'd0)
      gap <= gap - 6'd1;
  end

  // SLOT CONTEXT
  logic slot_ctx_clk;
  logic applied_load;
  logic applied_clk;

  assign applied_load = open && frame_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      slot_open <= 1'b0;
    else
      slot_open <= open;
  end

  wfs_clock_gate u_slot_ctx_gate (
    .clk         (clk),
    .enable      (open),
    .test_enable (test_enable),
    .gclk        (slot_ctx_clk)
  );

  always_ff @(posedge slot_ctx_clk or negedge rst_n) begin
    if (!rst_n)
      slot_ctx <= '0;
    else begin
      slot_ctx.index <= {band, column};
      slot_ctx.buffer <= slot_buffer;
      slot_ctx.tag <= frame_first ? frames[3:0] : tag;
      slot_ctx.invalid <= !(templates_trusted && state_trusted);
      slot_ctx.cfg <= frame_first ? cfg_staged : applied;
    end
  end

  // FRAME SET
  wfs_clock_gate u_applied_gate (
    .clk         (clk),
    .enable      (applied_load),
    .test_enable (test_enable),
    .gclk        (applied_clk)
  );

  always_ff @(posedge applied_clk or negedge rst_n) begin
    if (!rst_n) begin
      applied <= CONFIG_DEFAULT;
      tag <= 4'd0;
    end else begin
      applied <= cfg_staged;
      tag <= frames[3:0];
    end
  end

  // FRAME COUNT
  logic frames_clk;

  wfs_clock_gate u_frames_gate (
    .clk         (clk),
    .enable      (frame_start),
    .test_enable (test_enable),
    .gclk        (frames_clk)
  );

  always_ff @(posedge frames_clk or negedge rst_n) begin
    if (!rst_n)
      frames <= 16'd0;
    else
      frames <= frames + 16'd1;
  end

  // TRUST STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      templates_trusted <= 1'b0;
      state_trusted <= 1'b0;
    end else if (bist_hold) begin
      templates_trusted <= 1'b0;
      state_trusted <= 1'b0;
    end else begin
      if (upd_done && upd_ctx.index == 8'd255 && upd_ctx.cfg.capture)
        templates_trusted <= 1'b1;
      if (weight_valid && weight_index == 8'd255 && weight_clear)
        state_trusted <= 1'b1;
    end
  end

  assign trusted = templates_trusted && state_trusted;
  assign idle = !slot_open;

  // CHECKS
  // The correlator reads the context only while slot_open is high, so an open context gate
  // changes no output, and its clock is held to the opening cycles.
  slot_ctx_gated : assert property (@(posedge slot_ctx_clk) disable iff (!rst_n || test_enable) open);

endmodule
