// Bonette-IRB package
package irb_pkg;

  // expanded-channel lanes of every array
  localparam int LANES = 4;

  // macro geometry
  localparam int SRAM_DEPTH = 256;
  localparam int SRAM_ADDR = 8;
  localparam int WIDE_BITS = 128;
  localparam int RES_BITS = 64;

  // block limits
  localparam int MAX_IN_COLS = 18;
  localparam int MAX_OUT_COLS = 16;
  localparam int MAX_CIN = 32;
  localparam int MAX_CEXP = 128;
  localparam int MAX_COUT = 32;

  // load stream header kinds
  localparam logic [3:0] KIND_EXPAND = 4'd1;
  localparam logic [3:0] KIND_PROJECT = 4'd2;
  localparam logic [3:0] KIND_PARAM = 4'd3;
  localparam logic [3:0] KIND_ROW = 4'd4;

  // parameter memory map
  localparam int PRM_TAPS_BASE = 0;
  localparam int PRM_EXPAND_BASE = 96;
  localparam int PRM_DEPTH_BASE = 160;
  localparam int PRM_PROJECT_BASE = 224;

  // block configuration, as held in the registers
  typedef struct packed {
    logic [3:0] cin_groups;
    logic [3:0] cexp_words;
    logic [2:0] cout_beats;
    logic [4:0] in_cols;
    logic [9:0] in_rows;
    logic stride2;
    logic pad_left;
    logic pad_right;
    logic pad_top;
    logic pad_bottom;
    logic residual;
    logic [4:0] shift_expand;
    logic [4:0] shift_depth;
    logic [4:0] shift_project;
    logic [4:0] shift_residual;
  } cfg_t;

endpackage
