// Unit bench of footprint against the specification's formulas
module tb;
  import gdc_pkg::*;

  logic        clk = 1'b0;
  logic        rst;
  logic        scan_en = 1'b0;
  cfg_t        cfg;
  logic        hold;
  logic        clear;
  logic        point_valid;
  pos_t        point;
  logic        box_valid;
  logic        empty;
  logic        fits;
  logic [11:0] r_lo;
  logic [11:0] r_hi;
  logic [8:0]  w_lo;
  logic [8:0]  w_hi;
  logic [6:0]  nwp;

  footprint dut (.*);

  always #0.5 clk = ~clk;

  int errors = 0;
  int sets_checked = 0;
  int sets_empty = 0;
  int sets_fit = 0;

  // Literal formulas
  int ref_points_x[$];
  int ref_points_y[$];
  bit exp_empty;
  bit exp_fits;
  int exp_r_lo;
  int exp_r_hi;
  int exp_w_lo;
  int exp_w_hi;
  int exp_nwp;

  function automatic int clip(int value, int top);
    if (value < 0)
      return 0;
    if (value > top)
      return top;
    return value;
  endfunction

  function automatic void reference(int width, int height);
    int cx_min, cx_max, cy_min, cy_max, cm_min, cm_max;
    int x_lo, x_hi, y_lo, y_hi, m_lo, m_hi, nrp;
    cx_min = 1 << 30;
    cy_min = 1 << 30;
    cm_min = 1 << 30;
    cx_max = -(1 << 30);
    cy_max = -(1 << 30);
    cm_max = -(1 << 30);
    foreach (ref_points_x[i]) begin
      int cx, cy, cm;
      cx = (ref_points_x[i] + 2) >>> 2;
      cy = (ref_points_y[i] + 2) >>> 2;
      cm = (ref_points_x[i] + 4) >>> 3;
      if (cx < cx_min) cx_min = cx;
      if (cx > cx_max) cx_max = cx;
      if (cy < cy_min) cy_min = cy;
      if (cy > cy_max) cy_max = cy;
      if (cm < cm_min) cm_min = cm;
      if (cm > cm_max) cm_max = cm;
    end
    x_lo = cx_min >>> 6;
    x_hi = (cx_max >>> 6) + 1;
    y_lo = cy_min >>> 6;
    y_hi = (cy_max >>> 6) + 1;
    m_lo = cm_min >>> 6;
    m_hi = (cm_max >>> 6) + 1;
    exp_empty = (x_hi < 0) || (x_lo > width - 1) || (y_hi < 0) || (y_lo > height - 1);
    x_lo = clip(x_lo, width - 1);
    x_hi = clip(x_hi, width - 1);
    m_lo = clip(m_lo, width / 2 - 1);
    m_hi = clip(m_hi, width / 2 - 1);
    y_lo = clip(y_lo, height - 1);
    y_hi = clip(y_hi, height - 1);
    exp_r_lo = y_lo;
    exp_r_hi = y_hi;
    exp_w_lo = ((x_lo >>> 3) < (m_lo >>> 2)) ? (x_lo >>> 3) : (m_lo >>> 2);
    exp_w_hi = ((x_hi >>> 3) > (m_hi >>> 2)) ? (x_hi >>> 3) : (m_hi >>> 2);
    nrp = ((exp_r_hi - exp_r_lo) >>> 1) + 1;
    exp_nwp = ((exp_w_hi - exp_w_lo) >>> 1) + 1;
    exp_fits = exp_empty || ((nrp * exp_nwp <= 64) && (exp_w_hi - exp_w_lo + 1 <= 127));
  endfunction

  // Stimulus values
  function automatic int random_coordinate(int size, int spread, int reach, bit wild);
    int mode;
    int value;
    mode = wild ? $urandom_range(0, 9) : 9;
    if (mode == 0)
      value = int'($urandom_range(0, 32'h00ffffff)) - (1 << 23);
    else if (mode == 1)
      value = -(1 << 23);
    else if (mode == 2)
      value = 256 * int'($urandom_range(0, size)) + int'($urandom_range(0, 8)) - 4;
    else if (mode == 3)
      value = 2048 * int'($urandom_range(0, size / 8 + 1)) + int'($urandom_range(0, 1040)) - 520;
    else
      value = spread + int'($urandom_range(0, reach));
    if (value > (1 << 23) - 1)
      value = (1 << 23) - 1;
    if (value < -(1 << 23))
      value = -(1 << 23);
    return value;
  endfunction

  task automatic idle_cycle(bit hold_value);
    hold = hold_value;
    clear = $urandom_range(0, 1);
    point_valid = $urandom_range(0, 1);
    point.sx = 24'($urandom);
    point.sy = 24'($urandom);
    if (!hold_value) begin
      clear = 1'b0;
      point_valid = 1'b0;
    end
    @(negedge clk);
  endtask

  // Outputs must not change across a held edge
  logic [51:0] before_edge;
  logic        held_edge;

  always @(posedge clk) begin
    before_edge <= {box_valid, empty, fits, r_lo, r_hi, w_lo, w_hi, nwp};
    held_edge <= hold & ~rst;
  end

  always @(negedge clk) begin
    if (held_edge && before_edge !== {box_valid, empty, fits, r_lo, r_hi, w_lo, w_hi, nwp}) begin
      $error("outputs changed across a held edge: %h to %h", before_edge, {box_valid, empty, fits, r_lo, r_hi, w_lo, w_hi, nwp});
      errors++;
    end
  end

  task automatic run_set(int width, int height);
    int count;
    int spread_x;
    int spread_y;
    int advancing;
    int reach;
    bit wild;
    bit long_row;
    int long_start;
    int long_span;
    long_row = (width >= 2048) && (height >= 2) && ($urandom_range(0, 9) == 0);
    long_start = 2 * int'($urandom_range(0, (width - 1032) / 16));
    long_span = $urandom_range(126, 127);
    count = $urandom_range(1, 25);
    spread_x = 256 * int'($urandom_range(0, width + 40)) - 5120;
    spread_y = 256 * int'($urandom_range(0, height + 40)) - 5120;
    if ($urandom_range(0, 3) == 0)
      spread_x = spread_x * 9;
    wild = ($urandom_range(0, 3) == 0);
    case ($urandom_range(0, 3))
      0: reach = 512;
      1: reach = 4096;
      2: reach = 16384;
      default: reach = 65536;
    endcase
    ref_points_x.delete();
    ref_points_y.delete();

    // Clear alone ahead of the points, or with the first point
    if ($urandom_range(0, 3) == 0) begin
      hold = 1'b0;
      clear = 1'b1;
      point_valid = 1'b0;
      @(negedge clk);
      while ($urandom_range(0, 2) == 0)
        idle_cycle(1'b1);
      if (box_valid !== 1'b0) begin
        $error("box_valid high after a clear");
        errors++;
      end
      clear = 1'b0;
    end
    else begin
      if ($urandom_range(0, 3) == 0)
        idle_cycle(1'b1);
      clear = 1'b1;
    end

    for (int i = 0; i < count; i++) begin
      int x;
      int y;
      x = random_coordinate(width, spread_x, reach, wild);
      y = random_coordinate(height, spread_y, reach, wild);
      // One row pair and 127 or 128 words: the beat count limit decides
      if (long_row) begin
        x = (i == 0) ? 2048 * long_start : 2048 * (long_start + long_span) - 516 + int'($urandom_range(0, 2047));
        y = 512 * (height / 4) + int'($urandom_range(0, 253));
      end
      ref_points_x.push_back(x);
      ref_points_y.push_back(y);
      point.sx = 24'(x);
      point.sy = 24'(y);
      point_valid = 1'b1;
      if (i != 0)
        clear = 1'b0;
      hold = 1'b1;
      while ($urandom_range(0, 4) == 0)
        @(negedge clk);
      hold = 1'b0;
      @(negedge clk);
      clear = 1'b0;
      point_valid = 1'b0;
      if (i != count - 1) begin
        while ($urandom_range(0, 6) == 0)
          idle_cycle($urandom_range(0, 1));
      end
    end

    // box_valid two advancing edges after the last point, not earlier
    reference(width, height);
    advancing = 0;
    while (advancing < 1) begin
      if (box_valid !== 1'b0) begin
        $error("box_valid early");
        errors++;
      end
      hold = ($urandom_range(0, 3) == 0);
      clear = 1'b0;
      point_valid = 1'b0;
      if (!hold)
        advancing++;
      @(negedge clk);
    end
    hold = 1'b0;
    repeat ($urandom_range(1, 4)) begin
      if (box_valid !== 1'b1) begin
        $error("box_valid missing two cycles after the last point");
        errors++;
      end
      if (empty !== exp_empty || fits !== exp_fits) begin
        $error("empty %0d fits %0d, expected %0d %0d", empty, fits, exp_empty, exp_fits);
        errors++;
      end
      if (!exp_empty && (r_lo !== 12'(exp_r_lo) || r_hi !== 12'(exp_r_hi) || w_lo !== 9'(exp_w_lo)
                         || w_hi !== 9'(exp_w_hi))) begin
        $error("box rows %0d..%0d words %0d..%0d, expected %0d..%0d %0d..%0d",
               r_lo, r_hi, w_lo, w_hi, exp_r_lo, exp_r_hi, exp_w_lo, exp_w_hi);
        errors++;
      end
      if (!exp_empty && exp_fits && nwp !== 7'(exp_nwp)) begin
        $error("nwp %0d, expected %0d", nwp, exp_nwp);
        errors++;
      end
      idle_cycle($urandom_range(0, 1));
    end
    sets_checked++;
    if (exp_empty)
      sets_empty++;
    else if (exp_fits)
      sets_fit++;
  endtask

  initial begin
    int width;
    int height;
    rst = 1'b1;
    hold = 1'b0;
    clear = 1'b0;
    point_valid = 1'b0;
    point = '0;
    cfg = '0;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    for (int frame = 0; frame < 60; frame++) begin
      case ($urandom_range(0, 3))
        0: width = 2 * int'($urandom_range(1, 2048));
        1: width = 4096;
        2: width = 2 * int'($urandom_range(1, 12));
        default: width = 2 * int'($urandom_range(100, 1000));
      endcase
      case ($urandom_range(0, 3))
        0: height = $urandom_range(1, 4096);
        1: height = 4096;
        2: height = $urandom_range(1, 20);
        default: height = $urandom_range(200, 2000);
      endcase
      cfg.src_width = 13'(width);
      cfg.src_height = 13'(height);
      repeat (100)
        run_set(width, height);
    end
    $display("footprint: %0d sets, %0d empty, %0d fit, %0d overflow", sets_checked, sets_empty,
             sets_fit, sets_checked - sets_empty - sets_fit);
    if (errors == 0)
      $display("PASS west_footprint_tb");
    else
      $error("FAIL west_footprint_tb: %0d errors", errors);
    $finish;
  end

endmodule
