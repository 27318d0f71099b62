// Shared types and constants of the slope processor core.
package wfs_pkg;

  // GEOMETRY
  localparam int PIXEL_BITS = 12;
  localparam int TEMPLATE_BITS = 16;
  localparam int SUM_BITS = 34;
  localparam int SLOT_CYCLES = 64;
  localparam int MEMORIES = 12;

  // CONFIGURATION SET
  typedef struct packed {
    logic        enable;
    logic        capture;
    logic        clear;
    logic [8:0]  gain;
    logic [11:0] thresh;
    logic [11:0] readvar;
    logic [2:0]  smooth;
  } config_t;

  localparam config_t CONFIG_DEFAULT = '{
    enable:  1'b1,
    capture: 1'b0,
    clear:   1'b0,
    gain:    9'd16,
    thresh:  12'd0,
    readvar: 12'd0,
    smooth:  3'd3
  };

  // SLOT CONTEXT
  typedef struct packed {
    logic [7:0] index;     // 16*row + col
    logic [1:0] buffer;    // band buffer of the slot's band
    logic [3:0] tag;       // accepted-frame count, low bits
    logic       invalid;   // templates or state not trusted
    config_t    cfg;       // set applied when the slot opened
  } slot_t;

endpackage
