// Behavioural line cache for the east bench: contract timing, taps from the test image
module east_cache_model #(
  parameter int LANES = 4,
  parameter int SIDE_W = 64
) (
  input  logic                          clk,
  input  logic                          rst,
  input  gdc_pkg::cfg_t                 cfg,
  input  logic                          stall_skid,
  input  logic                          stall_fill,
  input  logic                          stall_conflict,

  input  logic                          grp_valid,
  input  logic                          grp_half,
  input  logic [11:0]                   grp_r_lo,
  input  logic [8:0]                    grp_w_lo,
  input  logic [6:0]                    grp_nwp,
  input  logic                          grp_unit_last,
  input  logic [LANES-1:0][11:0]        tap_y0,
  input  logic [LANES-1:0][11:0]        tap_y1,
  input  logic [LANES-1:0][11:0]        tap_x0,
  input  logic [LANES-1:0][11:0]        tap_x1,
  input  logic [LANES-1:0][10:0]        tap_m0,
  input  logic [LANES-1:0][10:0]        tap_m1,
  input  logic [LANES-1:0]              tap_skip,
  input  logic [SIDE_W-1:0]             grp_side,

  output logic                          out_valid,
  output logic [LANES-1:0][3:0][7:0]    out_y,
  output logic [LANES-1:0][3:0][7:0]    out_c,
  output logic [SIDE_W-1:0]             out_side,
  output logic                          conflict_next,
  output logic [1:0]                    half_free,

  output int                            extra_passes
);

  import gdc_tb_pkg::*;

  typedef struct {
    logic                   half;
    logic                   unit_last;
    logic [LANES-1:0][11:0] y0;
    logic [LANES-1:0][11:0] y1;
    logic [LANES-1:0][11:0] x0;
    logic [LANES-1:0][11:0] x1;
    logic [LANES-1:0][10:0] m0;
    logic [LANES-1:0][10:0] m1;
    logic [LANES-1:0]       skip;
    logic [SIDE_W-1:0]      side;
  } group_t;

  int conflict_percent = 0;
  int max_passes = 3;

  initial begin
    void'($value$plusargs("conflict_pct=%d", conflict_percent));
    void'($value$plusargs("max_passes=%d", max_passes));
  end

  function automatic int draw_passes();
    if ($urandom_range(99) < conflict_percent)
      return 2 + $urandom_range(max_passes - 2);
    return 1;
  endfunction

  group_t address_group;
  group_t read_group;
  logic   address_valid;
  int     address_passes;
  logic   read_valid;
  int     next_passes;

  logic   take;
  logic   read_edge;
  logic   final_pass;
  int     remaining;
  int     next_remaining;

  assign take = grp_valid & !stall_skid & !stall_fill & !stall_conflict;
  assign read_edge = !stall_skid & !stall_fill;
  assign final_pass = read_edge & address_valid & (address_passes == 1);

  always_comb begin
    remaining = address_valid ? address_passes - int'(read_edge) : 0;
    next_remaining = (remaining >= 1) ? remaining : (take ? next_passes : 0);
    conflict_next = next_remaining >= 2;
  end

  // Group taps into the unit's box and the source frame
  task automatic check_group();
    for (int k = 0; k < LANES; k++) begin
      int even;
      even = k & ~1;
      if (!tap_skip[k]) begin
        if (tap_x0[k] >= cfg.src_width || tap_x1[k] >= cfg.src_width || tap_y0[k] >= cfg.src_height
            || tap_y1[k] >= cfg.src_height || tap_m0[k] >= cfg.src_width / 2 || tap_m1[k] >= cfg.src_width / 2)
          $fatal(1, "lane %0d tap outside the source", k);
        if (tap_y0[k] < grp_r_lo || tap_x0[k] < 8 * grp_w_lo || tap_m0[k] < 4 * grp_w_lo)
          $fatal(1, "lane %0d tap below the unit's box", k);
        if (tap_x1[k] < tap_x0[k] || tap_x1[k] > tap_x0[k] + 1 || tap_y1[k] < tap_y0[k] || tap_y1[k] > tap_y0[k] + 1)
          $fatal(1, "lane %0d second tap not next to the first", k);
      end
      if (tap_m0[k] !== tap_m0[even] || tap_m1[k] !== tap_m1[even])
        $fatal(1, "lane %0d chroma taps differ from its pair's", k);
    end
  endtask

  always_ff @(posedge clk) begin
    if (rst) begin
      address_valid <= 1'b0;
      address_passes <= 0;
      read_valid <= 1'b0;
      out_valid <= 1'b0;
      half_free <= 2'b00;
      next_passes <= draw_passes();
      extra_passes <= 0;
    end else begin
      half_free <= 2'b00;
      if (!stall_skid) begin
        out_valid <= read_valid;
        if (read_valid) begin
          for (int k = 0; k < LANES; k++) begin
            int even;
            even = k & ~1;
            if (read_group.skip[k]) begin
              out_y[k] <= 'x;
              out_c[k] <= 'x;
            end else begin
              out_y[k][0] <= source_y(read_group.x0[k], read_group.y0[k]);
              out_y[k][1] <= source_y(read_group.x1[k], read_group.y0[k]);
              out_y[k][2] <= source_y(read_group.x0[k], read_group.y1[k]);
              out_y[k][3] <= source_y(read_group.x1[k], read_group.y1[k]);
              out_c[k][0] <= source_c(k, read_group.m0[k], read_group.y0[even]);
              out_c[k][1] <= source_c(k, read_group.m1[k], read_group.y0[even]);
              out_c[k][2] <= source_c(k, read_group.m0[k], read_group.y1[even]);
              out_c[k][3] <= source_c(k, read_group.m1[k], read_group.y1[even]);
            end
          end
          out_side <= read_group.side;
        end
        read_valid <= final_pass;
        if (final_pass) begin
          read_group <= address_group;
          if (address_group.unit_last)
            half_free[address_group.half] <= 1'b1;
        end
      end
      if (read_edge & address_valid) begin
        address_passes <= address_passes - 1;
        if (address_passes == 1)
          address_valid <= 1'b0;
        else
          extra_passes <= extra_passes + 1;
      end
      if (take) begin
        check_group();
        address_valid <= 1'b1;
        address_passes <= next_passes;
        address_group <= '{grp_half, grp_unit_last, tap_y0, tap_y1, tap_x0, tap_x1, tap_m0, tap_m1, tap_skip, grp_side};
        next_passes <= draw_passes();
      end
    end
  end

  function automatic logic [7:0] source_c(int lane, int m, int y);
    return (lane % 2 == 0) ? source_u(m, y) : source_v(m, y);
  endfunction

endmodule
