// Pixel lane: coordinate, taps and bilinear filter of one pixel per beat
//
// The coordinate register steps the lane's source position through the leaf
// with additions only, from the row origin and gradients that tile setup
// broadcasts. The tap
// register turns it into clamped taps, weights and the border flag for the line
// cache. The two stages after the cache filter luma at the lane's own position
// and one chroma component (U on even lanes, V on odd ones) at the even pixel's
// position, so an odd lane takes its chroma taps and weights from its partner.
module lane
  import gdc_pkg::*;
#(
  parameter int LANES = 4,
  parameter int INDEX = 0
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  cfg_t                   cfg,
  input  logic                   stall_skid,
  input  logic                   stall_fill,
  input  logic                   stall_conflict,

  input  logic                   coord_jump,
  input  logic [1:0][33:0]       row_origin,
  input  logic [1:0][33:0]       row_gradient,
  input  logic [1:0][33:0]       beat_step,
  input  logic [11:0]            box_x_lo,
  input  logic [11:0]            box_x_hi,
  input  logic [10:0]            box_m_lo,
  input  logic [10:0]            box_m_hi,
  input  logic [11:0]            box_r_lo,
  input  logic [11:0]            box_r_hi,

  output logic                   border_next,
  input  logic                   pair_border_next,
  input  logic [10:0]            pair_m0,
  input  logic [10:0]            pair_m1,

  output logic [11:0]            tap_y0,
  output logic [11:0]            tap_y1,
  output logic [11:0]            tap_x0,
  output logic [11:0]            tap_x1,
  output logic [10:0]            tap_m0,
  output logic [10:0]            tap_m1,
  output logic                   tap_skip,
  output logic [18:0]            tap_side,

  input  logic                   cache_valid,
  input  logic [3:0][7:0]        cache_y,
  input  logic [3:0][7:0]        cache_c,
  input  logic [19*LANES+24:0]   cache_side,

  output logic [7:0]             pixel_y,
  output logic [7:0]             pixel_c
);

  localparam int SLOT = 19;
  localparam int PAIR = (INDEX / 2) * 2;
  localparam bit EVEN = (INDEX % 2) == 0;

  logic advance;
  assign advance = !(stall_skid | stall_fill | stall_conflict);

  // Coordinate register
  logic             gclk_coord;
  logic [1:0][33:0] position;

  clock_gate u_gate_coord (
    .clk(clk),
    .enable(rst | advance),
    .test_enable(scan_en),
    .gclk(gclk_coord)
  );

  // Every sum wraps at 34 bits. The true position always fits, so the wrapped
  // sums are exact.
  always_ff @(posedge gclk_coord) begin
    for (int a = 0; a < 2; a++) begin
      if (coord_jump) begin
        position[a] <= row_origin[a] + 34'(INDEX) * row_gradient[a];
      end else begin
        position[a] <= position[a] + beat_step[a];
      end
    end
  end

  // Taps and weights
  logic [22:0] coarse_x;
  logic [22:0] coarse_y;
  logic [16:0] tap_x;
  logic [16:0] tap_y;
  logic        border_x;
  logic        border_y;

  assign coarse_x = {position[0][33], position[0][33:12]} + 23'(position[0][11]);
  assign coarse_y = {position[1][33], position[1][33:12]} + 23'(position[1][11]);
  assign tap_x = coarse_x[22:6];
  assign tap_y = coarse_y[22:6];
  assign border_x = tap_x[16] | (tap_x[15:0] >= {3'b000, cfg.src_width});
  assign border_y = tap_y[16] | (tap_y[15:0] >= {3'b000, cfg.src_height});
  assign border_next = border_x | border_y;

  function automatic logic [11:0] clamp_luma(input logic [16:0] value, input logic [11:0] low, input logic [11:0] high);
    if ($signed(value) < $signed({5'b00000, low}))
      return low;
    if ($signed(value) > $signed({5'b00000, high}))
      return high;
    return value[11:0];
  endfunction

  function automatic logic [10:0] clamp_chroma(input logic [15:0] value, input logic [10:0] low, input logic [10:0] high);
    if ($signed(value) < $signed({5'b00000, low}))
      return low;
    if ($signed(value) > $signed({5'b00000, high}))
      return high;
    return value[10:0];
  endfunction

  // Tap register
  logic       gclk_tap;
  logic [5:0] side_weight_x;
  logic [5:0] side_weight_y;
  logic [5:0] side_weight_m;
  logic       side_border;

  assign tap_side = {side_border, side_weight_m, side_weight_y, side_weight_x};

  clock_gate u_gate_tap (
    .clk(clk),
    .enable(rst | advance),
    .test_enable(scan_en),
    .gclk(gclk_tap)
  );

  always_ff @(posedge gclk_tap) begin
    tap_x0 <= clamp_luma(tap_x, box_x_lo, box_x_hi);
    tap_x1 <= clamp_luma(tap_x + 17'd1, box_x_lo, box_x_hi);
    tap_y0 <= clamp_luma(tap_y, box_r_lo, box_r_hi);
    tap_y1 <= clamp_luma(tap_y + 17'd1, box_r_lo, box_r_hi);
    side_weight_x <= coarse_x[5:0];
    side_weight_y <= coarse_y[5:0];
    side_border <= border_next;
  end

  if (EVEN) begin : gen_chroma
    logic [21:0] coarse_m;
    logic [15:0] tap_m;

    assign coarse_m = {position[0][33], position[0][33:13]} + 22'(position[0][12]);
    assign tap_m = coarse_m[21:6];

    always_ff @(posedge gclk_tap) begin
      tap_m0 <= clamp_chroma(tap_m, box_m_lo, box_m_hi);
      tap_m1 <= clamp_chroma(tap_m + 16'd1, box_m_lo, box_m_hi);
      side_weight_m <= coarse_m[5:0];
      tap_skip <= border_next;
    end
  end else begin : gen_pair
    assign tap_m0 = pair_m0;
    assign tap_m1 = pair_m1;
    assign side_weight_m = 6'd0;

    always_ff @(posedge gclk_tap) begin
      tap_skip <= border_next & pair_border_next;
    end
  end

  // Multiply stage
  logic        gclk_multiply;
  logic        multiply_valid;
  logic [18:0] own_slot;
  logic [18:0] pair_slot;
  logic [5:0]  weight_x;
  logic [5:0]  weight_m;
  logic [13:0] luma_top;
  logic [13:0] luma_bottom;
  logic [13:0] chroma_top;
  logic [13:0] chroma_bottom;
  logic [5:0]  luma_weight_y;
  logic [5:0]  chroma_weight_y;
  logic        luma_border;
  logic        chroma_border;

  assign own_slot = cache_side[SLOT * INDEX +: SLOT];
  assign pair_slot = cache_side[SLOT * PAIR +: SLOT];
  assign weight_x = own_slot[5:0];
  assign weight_m = pair_slot[17:12];

  clock_gate u_gate_multiply (
    .clk(clk),
    .enable(rst | (!stall_skid & cache_valid)),
    .test_enable(scan_en),
    .gclk(gclk_multiply)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      multiply_valid <= 1'b0;
    end else if (!stall_skid) begin
      multiply_valid <= cache_valid;
    end
  end

  always_ff @(posedge gclk_multiply) begin
    luma_top <= (7'd64 - weight_x) * cache_y[0] + weight_x * cache_y[1];
    luma_bottom <= (7'd64 - weight_x) * cache_y[2] + weight_x * cache_y[3];
    chroma_top <= (7'd64 - weight_m) * cache_c[0] + weight_m * cache_c[1];
    chroma_bottom <= (7'd64 - weight_m) * cache_c[2] + weight_m * cache_c[3];
    luma_weight_y <= own_slot[11:6];
    chroma_weight_y <= pair_slot[11:6];
    luma_border <= own_slot[18];
    chroma_border <= pair_slot[18];
  end

  // Sum and round
  logic        gclk_sum;
  logic [19:0] luma_sum;
  logic [19:0] chroma_sum;
  logic [7:0]  chroma_colour;

  assign luma_sum = (7'd64 - luma_weight_y) * luma_top + luma_weight_y * luma_bottom + 20'd2048;
  assign chroma_sum = (7'd64 - chroma_weight_y) * chroma_top + chroma_weight_y * chroma_bottom + 20'd2048;
  assign chroma_colour = EVEN ? cfg.border_u : cfg.border_v;

  clock_gate u_gate_sum (
    .clk(clk),
    .enable(rst | (!stall_skid & multiply_valid)),
    .test_enable(scan_en),
    .gclk(gclk_sum)
  );

  always_ff @(posedge gclk_sum) begin
    pixel_y <= luma_border ? cfg.border_y : luma_sum[19:12];
    pixel_c <= chroma_border ? chroma_colour : chroma_sum[19:12];
  end

endmodule
