// Shared types and sizes of gdc
package gdc_pkg;

  // Source and output positions
  localparam int POS_W = 24;
  localparam logic signed [POS_W-1:0] POS_INVALID = 24'sh800000;

  typedef struct packed {
    logic signed [POS_W-1:0] sx;
    logic signed [POS_W-1:0] sy;
  } pos_t;

  // Frame configuration, captured from the APB registers at start
  typedef struct packed {
    logic [11:0] out_width;
    logic [11:0] out_height;
    logic [12:0] src_width;
    logic [12:0] src_height;
    logic signed [23:0] r00;
    logic signed [23:0] r01;
    logic signed [23:0] r02;
    logic signed [23:0] r10;
    logic signed [23:0] r11;
    logic signed [23:0] r12;
    logic signed [23:0] r20;
    logic signed [23:0] r21;
    logic signed [23:0] r22;
    logic signed [19:0] cu;
    logic signed [19:0] cv;
    logic [19:0] focal;
    logic signed [23:0] k1;
    logic signed [23:0] k3;
    logic signed [23:0] k5;
    logic signed [23:0] k7;
    logic signed [23:0] k9;
    logic signed [23:0] src_cx;
    logic signed [23:0] src_cy;
    logic [23:0] scale;
    logic [23:0] theta_max;
    logic [15:0] thresh;
    logic [7:0] border_y;
    logic [7:0] border_u;
    logic [7:0] border_v;
  } cfg_t;

endpackage
