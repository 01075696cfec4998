// Footprint of a set of source points: the rows and 8-pixel words that the
// taps of every pixel between them touch, clipped to the frame. Rounding and
// clipping are monotonic, so the first stage keeps the running minimum and
// maximum of each point's clipped bounds, and the second derives the pair
// counts and the fit test from that box.
module footprint
  import gdc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  cfg_t        cfg,
  input  logic        hold,
  input  logic        clear,
  input  logic        point_valid,
  input  pos_t        point,
  output logic        box_valid,
  output logic        empty,
  output logic        fits,
  output logic [11:0] r_lo,
  output logic [11:0] r_hi,
  output logic [8:0]  w_lo,
  output logic [8:0]  w_hi,
  output logic [6:0]  nwp
);

  // Frame bounds
  logic [12:0] width_less_one;
  logic [8:0]  word_bound;
  logic [12:0] height_less_one;
  logic [11:0] row_bound;

  assign width_less_one = cfg.src_width - 13'd1;
  assign word_bound = width_less_one[11:3];
  assign height_less_one = cfg.src_height - 13'd1;
  assign row_bound = height_less_one[11:0];

  // Rounded coordinates of the point
  logic [24:0] x_plus_2;
  logic [24:0] x_plus_516;
  logic [24:0] y_plus_2;
  logic [24:0] y_plus_258;

  assign x_plus_2 = {point.sx[23], point.sx} + 25'd2;
  assign x_plus_516 = {point.sx[23], point.sx} + 25'd516;
  assign y_plus_2 = {point.sy[23], point.sy} + 25'd2;
  assign y_plus_258 = {point.sy[23], point.sy} + 25'd258;

  // Luma column and row of the point (x_lo, y_lo of a single point)
  logic [16:0] column;
  logic [16:0] row;

  assign column = x_plus_2[24:8];
  assign row = y_plus_2[24:8];

  // Sides of the frame that the point lies beyond
  logic point_left;
  logic point_right;
  logic point_above;
  logic point_below;

  assign point_left = column[16] & ~(&column);
  assign point_right = ~column[16] & (column[15:0] >= {3'd0, cfg.src_width});
  assign point_above = row[16] & ~(&row);
  assign point_below = ~row[16] & (row[15:0] >= {3'd0, cfg.src_height});

  // Clipped word and row bounds of the point
  logic [13:0] word_lo_raw;
  logic [13:0] word_hi_raw;
  logic [16:0] row_hi_raw;
  logic [8:0]  point_w_lo;
  logic [8:0]  point_w_hi;
  logic [11:0] point_r_lo;
  logic [11:0] point_r_hi;

  assign word_lo_raw = x_plus_2[24:11];
  assign word_hi_raw = x_plus_516[24:11];
  assign row_hi_raw = y_plus_258[24:8];

  always_comb begin
    if (word_lo_raw[13])
      point_w_lo = 9'd0;
    else if (word_lo_raw[12:0] > {4'd0, word_bound})
      point_w_lo = word_bound;
    else
      point_w_lo = word_lo_raw[8:0];

    if (word_hi_raw[13])
      point_w_hi = 9'd0;
    else if (word_hi_raw[12:0] > {4'd0, word_bound})
      point_w_hi = word_bound;
    else
      point_w_hi = word_hi_raw[8:0];

    if (row[16])
      point_r_lo = 12'd0;
    else if (row[15:0] > {4'd0, row_bound})
      point_r_lo = row_bound;
    else
      point_r_lo = row[11:0];

    if (row_hi_raw[16])
      point_r_hi = 12'd0;
    else if (row_hi_raw[15:0] > {4'd0, row_bound})
      point_r_hi = row_bound;
    else
      point_r_hi = row_hi_raw[11:0];
  end

  // Control
  logic advance;
  logic take_point;
  logic start_set;
  logic have_point;
  logic pending;

  assign advance = ~hold;
  assign take_point = advance & point_valid;
  assign start_set = clear | ~have_point;

  logic gclk_control;

  clock_gate u_gate_control (
    .clk(clk),
    .enable(rst | advance),
    .test_enable(scan_en),
    .gclk(gclk_control)
  );

  always_ff @(posedge gclk_control) begin
    if (rst) begin
      have_point <= 1'b0;
      pending <= 1'b0;
      box_valid <= 1'b0;
    end
    else begin
      have_point <= point_valid | (have_point & ~clear);
      pending <= point_valid;
      if (point_valid | clear)
        box_valid <= 1'b0;
      else if (pending)
        box_valid <= 1'b1;
    end
  end

  // Running box
  logic all_left;
  logic all_right;
  logic all_above;
  logic all_below;
  logic gclk_box;

  clock_gate u_gate_box (
    .clk(clk),
    .enable(rst | take_point),
    .test_enable(scan_en),
    .gclk(gclk_box)
  );

  always_ff @(posedge gclk_box) begin
    if (start_set) begin
      w_lo <= point_w_lo;
      w_hi <= point_w_hi;
      r_lo <= point_r_lo;
      r_hi <= point_r_hi;
      all_left <= point_left;
      all_right <= point_right;
      all_above <= point_above;
      all_below <= point_below;
    end
    else begin
      if (point_w_lo < w_lo)
        w_lo <= point_w_lo;
      if (point_w_hi > w_hi)
        w_hi <= point_w_hi;
      if (point_r_lo < r_lo)
        r_lo <= point_r_lo;
      if (point_r_hi > r_hi)
        r_hi <= point_r_hi;
      all_left <= all_left & point_left;
      all_right <= all_right & point_right;
      all_above <= all_above & point_above;
      all_below <= all_below & point_below;
    end
  end

  // Pair counts and fit test
  logic [8:0]  word_pairs;
  logic [11:0] row_pairs;
  logic [8:0]  word_span;
  logic [11:0] row_span;
  logic [13:0] entries;
  logic        area_fits;
  logic        box_empty;

  assign word_span = w_hi - w_lo;
  assign row_span = r_hi - r_lo;
  assign word_pairs = {1'b0, word_span[8:1]} + 9'd1;
  assign row_pairs = {1'b0, row_span[11:1]} + 12'd1;
  assign entries = row_pairs[6:0] * word_pairs[6:0];
  assign area_fits = (row_pairs <= 12'd64) & (word_pairs <= 9'd64) & (entries <= 14'd64);
  assign box_empty = all_left | all_right | all_above | all_below;

  logic gclk_result;

  clock_gate u_gate_result (
    .clk(clk),
    .enable(rst | (advance & pending)),
    .test_enable(scan_en),
    .gclk(gclk_result)
  );

  always_ff @(posedge gclk_result) begin
    empty <= box_empty;
    fits <= box_empty | (area_fits & (word_span <= 9'd126));
    nwp <= word_pairs[6:0];
  end

endmodule
