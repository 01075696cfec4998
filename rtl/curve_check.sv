// Curvature check of one tile at a time, feeding the leaf queue
//
// A tile's corners come from the node store, then its center and edge
// midpoints are evaluated and compared with the corners' interpolation. A
// tile that misses, or whose corners overflow a cache half, has its four
// children checked the same way, 16 new points in all because the shared edge
// midpoints are asked for once. Every point is compared against the nine even
// points of the 5 x 5 grid, which we keep here, and the finished record is
// pushed into the leaf queue slot it was built in.
module curve_check
  import gdc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  cfg_t        cfg,
  input  logic        stall,

  input  logic        tile_valid,
  output logic        tile_ready,
  input  logic [6:0]  tile_tx,
  input  logic [6:0]  tile_ty,
  input  logic        tile_last,

  input  logic        corner_valid,
  input  logic        corner_east,
  input  pos_t        corner_north,
  input  pos_t        corner_south,

  output logic        check_valid,
  output logic [2:0]  check_c,
  output logic [2:0]  check_r,
  input  logic        check_taken,
  input  logic        point_valid,
  input  logic [2:0]  point_c,
  input  logic [2:0]  point_r,
  input  pos_t        point_pos,

  output logic        lq_fill_valid,
  output logic [6:0]  lq_fill_tx,
  output logic [6:0]  lq_fill_ty,
  output logic        lq_fill_split32,
  output logic [3:0]  lq_fill_split16,
  output logic        lq_fill_last,
  input  logic        lq_fill_next,
  input  logic [4:0]  lq_fill_point,
  output pos_t        lq_fill_pos,

  output logic        lq_setup_valid,
  output logic [6:0]  lq_setup_tx,
  output logic [6:0]  lq_setup_ty,
  output logic        lq_setup_split32,
  output logic [3:0]  lq_setup_split16,
  output logic        lq_setup_last,
  input  logic        lq_setup_next,
  input  logic [4:0]  lq_setup_point,
  output pos_t        lq_setup_pos
);

  typedef enum logic [1:0] {
    IDLE,
    FETCH,
    PARENT,
    CHILD
  } phase_t;

  phase_t     phase;
  logic [6:0] tx;
  logic [6:0] ty;
  logic       last;
  logic [4:0] issue_count;
  logic [4:0] resp_count;
  logic       curve32;
  logic [3:0] curve16;
  logic       over32;
  logic [3:0] over16;

  logic queue_free;
  logic accept;
  logic corner_taken;
  logic point_taken;
  logic point_fine;

  assign tile_ready = (phase == IDLE) & queue_free;
  assign accept = tile_valid & tile_ready & !stall;
  assign corner_taken = corner_valid & (phase == FETCH) & !stall;
  assign point_taken = point_valid & !stall;
  assign point_fine = point_c[0] | point_r[0];

  // Request order, center and edge midpoints of each node
  always_comb begin
    check_c = 3'd0;
    check_r = 3'd0;
    if (phase == PARENT) begin
      case (issue_count[2:0])
        3'd0: begin check_c = 3'd2; check_r = 3'd2; end
        3'd1: begin check_c = 3'd2; check_r = 3'd0; end
        3'd2: begin check_c = 3'd0; check_r = 3'd2; end
        3'd3: begin check_c = 3'd4; check_r = 3'd2; end
        default: begin check_c = 3'd2; check_r = 3'd4; end
      endcase
    end else begin
      case (issue_count[3:0])
        4'd0: begin check_c = 3'd1; check_r = 3'd1; end
        4'd1: begin check_c = 3'd1; check_r = 3'd0; end
        4'd2: begin check_c = 3'd0; check_r = 3'd1; end
        4'd3: begin check_c = 3'd2; check_r = 3'd1; end
        4'd4: begin check_c = 3'd1; check_r = 3'd2; end
        4'd5: begin check_c = 3'd3; check_r = 3'd1; end
        4'd6: begin check_c = 3'd3; check_r = 3'd0; end
        4'd7: begin check_c = 3'd4; check_r = 3'd1; end
        4'd8: begin check_c = 3'd3; check_r = 3'd2; end
        4'd9: begin check_c = 3'd1; check_r = 3'd3; end
        4'd10: begin check_c = 3'd0; check_r = 3'd3; end
        4'd11: begin check_c = 3'd2; check_r = 3'd3; end
        4'd12: begin check_c = 3'd1; check_r = 3'd4; end
        4'd13: begin check_c = 3'd3; check_r = 3'd3; end
        4'd14: begin check_c = 3'd4; check_r = 3'd3; end
        default: begin check_c = 3'd3; check_r = 3'd4; end
      endcase
    end
  end

  assign check_valid = ((phase == PARENT) & (issue_count < 5'd5)) | ((phase == CHILD) & (issue_count < 5'd16));

  // Even points of the grid, row by row. The array spans the whole range of
  // its two-bit indices, so every read is in range; row 3 and column 3 are
  // not stored and read zero.
  pos_t coarse [4][4];

  for (genvar i = 0; i < 4; i++) begin : gen_coarse_unused
    assign coarse[3][i] = '0;
    if (i < 3) begin : gen_column
      assign coarse[i][3] = '0;
    end
  end

  for (genvar r = 0; r < 3; r++) begin : gen_coarse_row
    for (genvar c = 0; c < 3; c++) begin : gen_coarse_col
      logic gclk_coarse;
      logic load;
      pos_t value;

      if ((r != 1) && (c != 1)) begin : gen_corner
        assign load = corner_taken & (corner_east == (c == 2));

        always_ff @(posedge gclk_coarse) begin
          value <= (r == 0) ? corner_north : corner_south;
        end
      end else begin : gen_point
        assign load = point_taken & (point_c == 3'(2 * c)) & (point_r == 3'(2 * r));

        always_ff @(posedge gclk_coarse) begin
          value <= point_pos;
        end
      end

      clock_gate u_gate_coarse (
        .clk(clk),
        .enable(rst | load),
        .test_enable(scan_en),
        .gclk(gclk_coarse)
      );

      assign coarse[r][c] = value;
    end
  end

  // Compare engine: four operand steps, difference, threshold
  pos_t       probe_pos;
  logic [2:0] probe_c;
  logic [2:0] probe_r;
  logic       sum_busy;
  logic [1:0] sum_step;
  logic       diff_pending;
  logic       test_pending;
  logic       engine_idle;

  assign engine_idle = !sum_busy & !diff_pending & !test_pending;

  logic       level32;
  logic       column_mid;
  logic       row_mid;
  logic [2:0] half_step;
  logic [2:0] operand_c;
  logic [2:0] operand_r;
  pos_t       operand;

  assign level32 = !probe_c[0] & !probe_r[0];
  assign column_mid = level32 ? (probe_c == 3'd2) : probe_c[0];
  assign row_mid = level32 ? (probe_r == 3'd2) : probe_r[0];
  assign half_step = level32 ? 3'd2 : 3'd1;
  assign operand_c = !column_mid ? probe_c : sum_step[0] ? probe_c + half_step : probe_c - half_step;
  assign operand_r = !row_mid ? probe_r : sum_step[1] ? probe_r + half_step : probe_r - half_step;
  assign operand = coarse[operand_r[2:1]][operand_c[2:1]];

  logic gclk_probe;

  clock_gate u_gate_probe (
    .clk(clk),
    .enable(rst | point_taken),
    .test_enable(scan_en),
    .gclk(gclk_probe)
  );

  always_ff @(posedge gclk_probe) begin
    probe_pos <= point_pos;
    probe_c <= point_c;
    probe_r <= point_r;
  end

  logic signed [25:0] sum_x;
  logic signed [25:0] sum_y;
  logic signed [25:0] sum_base_x;
  logic signed [25:0] sum_base_y;
  logic gclk_sum;

  assign sum_base_x = (sum_step == 2'd0) ? 26'sd0 : sum_x;
  assign sum_base_y = (sum_step == 2'd0) ? 26'sd0 : sum_y;

  clock_gate u_gate_sum (
    .clk(clk),
    .enable(rst | (sum_busy & !stall)),
    .test_enable(scan_en),
    .gclk(gclk_sum)
  );

  always_ff @(posedge gclk_sum) begin
    sum_x <= sum_base_x + {{2{operand.sx[23]}}, operand.sx};
    sum_y <= sum_base_y + {{2{operand.sy[23]}}, operand.sy};
  end

  logic signed [26:0] scaled_x;
  logic signed [26:0] scaled_y;
  logic signed [26:0] diff_x;
  logic signed [26:0] diff_y;
  logic gclk_diff;

  assign scaled_x = {probe_pos.sx[23], probe_pos.sx, 2'b00};
  assign scaled_y = {probe_pos.sy[23], probe_pos.sy, 2'b00};

  clock_gate u_gate_diff (
    .clk(clk),
    .enable(rst | (diff_pending & !stall)),
    .test_enable(scan_en),
    .gclk(gclk_diff)
  );

  always_ff @(posedge gclk_diff) begin
    diff_x <= scaled_x - {sum_x[25], sum_x};
    diff_y <= scaled_y - {sum_y[25], sum_y};
  end

  // Threshold in 1/1024 pixel
  logic signed [26:0] limit;
  logic       exceed;
  logic [3:0] children_hit;

  assign limit = {9'd0, cfg.thresh, 2'b00};
  assign exceed = (diff_x > limit) | (diff_x < -limit) | (diff_y > limit) | (diff_y < -limit);

  // A shared midpoint counts for both children beside it
  logic west_half;
  logic east_half;
  logic north_half;
  logic south_half;

  assign west_half = probe_c <= 3'd2;
  assign east_half = probe_c >= 3'd2;
  assign north_half = probe_r <= 3'd2;
  assign south_half = probe_r >= 3'd2;
  assign children_hit = {east_half & south_half, west_half & south_half, east_half & north_half, west_half & north_half};

  // Footprint of each node's four corners
  logic       foot_busy;
  logic       foot_feed;
  logic       foot_children;
  logic [1:0] foot_child;
  logic [1:0] foot_step;
  logic [1:0] foot_c;
  logic [1:0] foot_r;
  logic       foot_box_valid;
  logic       foot_fits;

  assign foot_c = foot_children ? {1'b0, foot_child[0]} + {1'b0, foot_step[0]} : {foot_step[0], 1'b0};
  assign foot_r = foot_children ? {1'b0, foot_child[1]} + {1'b0, foot_step[1]} : {foot_step[1], 1'b0};

  // Register the corner so the footprint's first stage gets the whole cycle
  logic foot_point_valid;
  logic foot_clear;
  pos_t foot_point;
  logic gclk_foot;

  clock_gate u_gate_foot (
    .clk(clk),
    .enable(rst | (foot_feed & !stall)),
    .test_enable(scan_en),
    .gclk(gclk_foot)
  );

  always_ff @(posedge gclk_foot) begin
    foot_point <= coarse[foot_r][foot_c];
  end

  footprint u_footprint (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cfg(cfg),
    .hold(stall),
    .clear(foot_clear),
    .point_valid(foot_point_valid),
    .point(foot_point),
    .box_valid(foot_box_valid),
    .empty(),
    .fits(foot_fits),
    .r_lo(),
    .r_hi(),
    .w_lo(),
    .w_hi(),
    .nwp()
  );

  // Tile sequence
  logic parent_done;
  logic child_done;
  logic split32;
  logic push;

  assign parent_done = (phase == PARENT) & (resp_count == 5'd5) & engine_idle & !foot_busy;
  assign child_done = (phase == CHILD) & (resp_count == 5'd16) & engine_idle & !foot_busy;
  assign split32 = curve32 | over32;
  assign push = (parent_done & !split32) | child_done;

  logic gclk_control;

  clock_gate u_gate_control (
    .clk(clk),
    .enable(rst | !stall),
    .test_enable(scan_en),
    .gclk(gclk_control)
  );

  always_ff @(posedge gclk_control) begin
    if (rst) begin
      phase <= IDLE;
      sum_busy <= 1'b0;
      diff_pending <= 1'b0;
      test_pending <= 1'b0;
      foot_busy <= 1'b0;
      foot_feed <= 1'b0;
      foot_point_valid <= 1'b0;
      foot_clear <= 1'b0;
    end else begin
      // tile steps
      case (phase)
        IDLE: begin
          if (accept) begin
            phase <= FETCH;
            tx <= tile_tx;
            ty <= tile_ty;
            last <= tile_last;
            issue_count <= 5'd0;
            resp_count <= 5'd0;
            curve32 <= 1'b0;
            curve16 <= 4'd0;
            over32 <= 1'b0;
            over16 <= 4'd0;
          end
        end
        FETCH: begin
          if (corner_valid & corner_east) begin
            phase <= PARENT;
            foot_busy <= 1'b1;
            foot_feed <= 1'b1;
            foot_children <= 1'b0;
            foot_step <= 2'd0;
          end
        end
        PARENT: begin
          if (parent_done) begin
            if (split32) begin
              phase <= CHILD;
              issue_count <= 5'd0;
              resp_count <= 5'd0;
              foot_busy <= 1'b1;
              foot_feed <= 1'b1;
              foot_children <= 1'b1;
              foot_child <= 2'd0;
              foot_step <= 2'd0;
            end else begin
              phase <= IDLE;
            end
          end
        end
        default: begin
          if (child_done) begin
            phase <= IDLE;
          end
        end
      endcase

      // requests and responses
      if (check_taken) begin
        issue_count <= issue_count + 5'd1;
      end
      if (point_valid) begin
        resp_count <= resp_count + 5'd1;
      end

      // compare engine
      if (point_valid) begin
        sum_busy <= 1'b1;
        sum_step <= 2'd0;
      end else if (sum_busy) begin
        sum_step <= sum_step + 2'd1;
        if (sum_step == 2'd3) begin
          sum_busy <= 1'b0;
        end
      end
      diff_pending <= sum_busy & (sum_step == 2'd3);
      test_pending <= diff_pending;
      if (test_pending & exceed) begin
        if (level32) begin
          curve32 <= 1'b1;
        end else begin
          curve16 <= curve16 | children_hit;
        end
      end

      // footprint feed
      foot_point_valid <= foot_feed;
      foot_clear <= foot_feed & (foot_step == 2'd0);
      if (foot_feed) begin
        foot_step <= foot_step + 2'd1;
        if (foot_step == 2'd3) begin
          foot_feed <= 1'b0;
        end
      end else if (foot_busy & foot_box_valid) begin
        if (!foot_children) begin
          over32 <= !foot_fits;
          foot_busy <= 1'b0;
        end else begin
          over16[foot_child] <= !foot_fits;
          foot_child <= foot_child + 2'd1;
          if (foot_child == 2'd3) begin
            foot_busy <= 1'b0;
          end else begin
            foot_feed <= 1'b1;
          end
        end
      end
    end
  end

  // Leaf queue
  pos_t [8:0] record_coarse;

  for (genvar i = 0; i < 9; i++) begin : gen_record_coarse
    assign record_coarse[i] = coarse[i / 3][i % 3];
  end

  leaf_queue u_queue (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .stall(stall),
    .free(queue_free),
    .fine_write(point_valid & point_fine),
    .fine_c(point_c),
    .fine_r(point_r),
    .fine_pos(point_pos),
    .push(push),
    .push_tx(tx),
    .push_ty(ty),
    .push_split32(split32),
    .push_split16(split32 ? (curve16 | over16) : 4'd0),
    .push_last(last),
    .push_coarse(record_coarse),
    .lq_fill_valid(lq_fill_valid),
    .lq_fill_tx(lq_fill_tx),
    .lq_fill_ty(lq_fill_ty),
    .lq_fill_split32(lq_fill_split32),
    .lq_fill_split16(lq_fill_split16),
    .lq_fill_last(lq_fill_last),
    .lq_fill_next(lq_fill_next),
    .lq_fill_point(lq_fill_point),
    .lq_fill_pos(lq_fill_pos),
    .lq_setup_valid(lq_setup_valid),
    .lq_setup_tx(lq_setup_tx),
    .lq_setup_ty(lq_setup_ty),
    .lq_setup_split32(lq_setup_split32),
    .lq_setup_split16(lq_setup_split16),
    .lq_setup_last(lq_setup_last),
    .lq_setup_next(lq_setup_next),
    .lq_setup_point(lq_setup_point),
    .lq_setup_pos(lq_setup_pos)
  );

  // A new point must not land while the last one is still being compared
  assert property (@(posedge clk) disable iff (rst) !point_taken | engine_idle);

endmodule
