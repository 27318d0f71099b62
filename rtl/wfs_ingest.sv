// Pixel ingest: frame checks, packing and band buffer writes.
module wfs_ingest (
  input  logic        clk,
  input  logic        test_enable,  // scan_mode and scan_en, from the top: opens every gate in shift
  input  logic        rst_n,

  // PIXEL PORT
  input  logic        pix_valid,
  input  logic        pix_frame_start,
  input  logic        pix_line_start,
  input  logic [11:0] pix_data,

  // CONTROL
  input  logic        enable,          // staged CTRL.ENABLE
  input  logic        cfg_ready,
  input  logic        bist_hold,
  input  logic [1:0]  phase,

  // BAND BUFFER WRITE
  output logic        write_valid,
  output logic [7:0]  write_address,
  output logic [47:0] write_data,
  output logic [1:0]  band_pointer,

  // SCHEDULER
  output logic        window_ready,    // last word of a window written
  output logic        band_break,      // band dropped or cut, after its last write
  output logic        break_waiting,
  output logic        frame_start,     // frame start accepted
  input  logic        band_started,
  output logic        idle,

  // ERROR COUNTS
  output logic [7:0]  line_errors,
  output logic [7:0]  frame_errors
);

  logic        pixel_valid;
  logic        pixel_frame_start;
  logic        pixel_line_start;
  logic [11:0] pixel_data;
  logic        in_frame;
  logic [6:0]  column;
  logic [6:0]  row;
  logic [35:0] pack;
  logic        window_last;
  logic        band_last;

  // INPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
      pixel_frame_start <= 1'b0;
      pixel_line_start <= 1'b0;
    end else begin
      pixel_valid <= pix_valid;
      pixel_frame_start <= pix_frame_start;
      pixel_line_start <= pix_line_start;
    end
  end

  always_ff @(posedge clk)
    pixel_data <= pix_data;

  // FRAME CHECKS
  logic frame_mark;
  logic line_mark;
  logic accept;
  logic early_start;
  logic short_line;
  logic long_line;
  logic drop;
  logic take;
  logic [6:0] pixel_column;
  logic [6:0] pixel_row;
  logic word_complete;
  logic frame_done;

  assign frame_mark = pixel_valid && pixel_frame_start;
  assign line_mark = pixel_valid && (pixel_line_start || pixel_frame_start);
  assign accept = frame_mark && enable && cfg_ready && !bist_hold;
  assign early_start = in_frame && frame_mark;
  assign short_line = in_frame && line_mark && !pixel_frame_start && column != 7'd0;
  assign long_line = in_frame && pixel_valid && !line_mark && column == 7'd0;
  assign drop = in_frame && (early_start || short_line || long_line || bist_hold);
  assign take = accept || (in_frame && pixel_valid && !drop);

  assign pixel_column = accept ? 7'd0 : column;
  assign pixel_row = accept ? 7'd0 : row;
  assign word_complete = take && pixel_column[1:0] == 2'd3;
  assign frame_done = take && pixel_row == 7'd127 && pixel_column == 7'd127;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      in_frame <= 1'b0;
    else if (accept)
      in_frame <= 1'b1;
    else if (drop || frame_done)
      in_frame <= 1'b0;
  end

  // PACKING
  logic pack_clk;
  logic word_clk;

  wfs_clock_gate u_pack_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_enable),
    .gclk        (pack_clk)
  );

  always_ff @(posedge pack_clk or negedge rst_n) begin
    if (!rst_n) begin
      column <= 7'd0;
      row <= 7'd0;
    end else begin
      column <= pixel_column + 7'd1;
      if (pixel_column == 7'd127)
        row <= pixel_row + 7'd1;
      else
        row <= pixel_row;
    end
  end

  always_ff @(posedge pack_clk)
    pack <= {pixel_data, pack[35:12]};

  wfs_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_complete),
    .test_enable (test_enable),
    .gclk        (word_clk)
  );

  always_ff @(posedge word_clk) begin
    write_data <= {pixel_data, pack};
    write_address <= {pixel_row[2:0], pixel_column[6:2]};
    window_last <= pixel_row[2:0] == 3'd7 && pixel_column[2];
    band_last <= pixel_row[2:0] == 3'd7 && pixel_column[6:2] == 5'd31;
  end

  // ERROR COUNTS
  logic line_error_count;
  logic frame_error_count;
  logic line_errors_clk;
  logic frame_errors_clk;

  assign line_error_count = (short_line || long_line) && line_errors != 8'hff;
  assign frame_error_count = early_start && frame_errors != 8'hff;

  wfs_clock_gate u_line_errors_gate (
    .clk         (clk),
    .enable      (line_error_count),
    .test_enable (test_enable),
    .gclk        (line_errors_clk)
  );

  wfs_clock_gate u_frame_errors_gate (
    .clk         (clk),
    .enable      (frame_error_count),
    .test_enable (test_enable),
    .gclk        (frame_errors_clk)
  );

  always_ff @(posedge line_errors_clk or negedge rst_n) begin
    if (!rst_n)
      line_errors <= 8'd0;
    else
      line_errors <= line_errors + 8'd1;
  end

  always_ff @(posedge frame_errors_clk or negedge rst_n) begin
    if (!rst_n)
      frame_errors <= 8'd0;
    else
      frame_errors <= frame_errors + 8'd1;
  end

  // HOLDING REGISTER
  // A packed word waits here for the next phase 1. A word is packed at most
  // once every four cycles, so it never has to wait behind another one.
  logic writing;
  logic break_release;

  assign writing = write_valid && phase == 2'd1;
  assign break_release = break_waiting && (!write_valid || phase == 2'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      band_pointer <= 2'd0;
    end else begin
      if (word_complete)
        write_valid <= 1'b1;
      else if (writing)
        write_valid <= 1'b0;
      if ((writing && band_last) || (band_break && band_started))
        band_pointer <= band_pointer == 2'd2 ? 2'd0 : band_pointer + 2'd1;
    end
  end

  // SCHEDULER EVENTS
  // A break is passed on only after the word still held from before it has
  // been written, so the scheduler sees the writes and the break in order.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_ready <= 1'b0;
      band_break <= 1'b0;
      break_waiting <= 1'b0;
      frame_start <= 1'b0;
    end else begin
      window_ready <= writing && window_last;
      band_break <= break_release;
      if (drop)
        break_waiting <= 1'b1;
      else if (break_release)
        break_waiting <= 1'b0;
      frame_start <= accept;
    end
  end

  assign idle = !in_frame && !write_valid && !break_waiting && !band_break && !window_ready;

endmodule
