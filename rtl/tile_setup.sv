// Leaf walk and lane setup
//
// We walk the leaves of the leaf queue's current tile in Z order, read each
// leaf's four corners one per cycle and turn them into its origin and gradients
// in the shadow registers, during the previous leaf. The walker behind the
// shadow counts beats and rows in the lanes' coordinate registers, and keeps
// the origin and gradient of the row that the lanes load next, and the step
// between beats, in registers that are broadcast to every lane. It also drives
// the common part of each group towards the line cache. A leaf whose cache half
// is not written yet holds the lanes through the fill stall cause.
module tile_setup
  import gdc_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  cfg_t             cfg,
  input  logic             stall_skid,
  input  logic             stall_fill,
  input  logic             stall_conflict,

  input  logic             lq_setup_valid,
  input  logic [6:0]       lq_setup_tx,
  input  logic [6:0]       lq_setup_ty,
  input  logic             lq_setup_split32,
  input  logic [3:0]       lq_setup_split16,
  input  logic             lq_setup_last,
  output logic [4:0]       lq_setup_point,
  input  pos_t             lq_setup_pos,
  output logic             lq_setup_next,

  input  logic             unit_valid,
  input  logic             unit_half,
  input  logic [1:0]       unit_level,
  input  logic [3:0]       unit_index,
  input  logic             unit_empty,
  input  logic [11:0]      unit_r_lo,
  input  logic [11:0]      unit_r_hi,
  input  logic [8:0]       unit_w_lo,
  input  logic [8:0]       unit_w_hi,
  input  logic [6:0]       unit_nwp,
  output logic             unit_next,
  input  logic [1:0]       half_ready,
  output logic             fill_wait_next,

  output logic             coord_jump,
  output logic             coord_enter,
  output logic [1:0][33:0] row_origin,
  output logic [1:0][33:0] row_gradient,
  output logic [1:0][33:0] beat_step,
  output logic [11:0]      box_x_lo,
  output logic [11:0]      box_x_hi,
  output logic [10:0]      box_m_lo,
  output logic [10:0]      box_m_hi,
  output logic [11:0]      box_r_lo,
  output logic [11:0]      box_r_hi,

  output logic             grp_valid,
  output logic             grp_half,
  output logic [11:0]      grp_r_lo,
  output logic [8:0]       grp_w_lo,
  output logic [6:0]       grp_nwp,
  output logic             grp_unit_last,
  output logic [24:0]      grp_place
);

  logic advance;
  assign advance = !(stall_skid | stall_fill | stall_conflict);

  // Leaf of the current tile record
  logic [1:0] leaf_child;
  logic [1:0] leaf_quad;
  logic [2:0] leaf_size;
  logic [2:0] grid_step;
  logic [2:0] grid_c;
  logic [2:0] grid_r;
  logic       tile_last_leaf;
  logic       unit_last_leaf;

  always_comb begin
    if (!lq_setup_split32) begin
      leaf_size = 3'd5;
      grid_step = 3'd4;
      grid_c = 3'd0;
      grid_r = 3'd0;
    end else if (!lq_setup_split16[leaf_child]) begin
      leaf_size = 3'd4;
      grid_step = 3'd2;
      grid_c = {1'b0, leaf_child[0], 1'b0};
      grid_r = {1'b0, leaf_child[1], 1'b0};
    end else begin
      leaf_size = 3'd3;
      grid_step = 3'd1;
      grid_c = {1'b0, leaf_child[0], leaf_quad[0]};
      grid_r = {1'b0, leaf_child[1], leaf_quad[1]};
    end
  end

  assign tile_last_leaf = (leaf_size == 3'd5) | ((leaf_child == 2'd3) & ((leaf_size == 3'd4) | (leaf_quad == 2'd3)));

  always_comb begin
    case (unit_level)
      2'd0: unit_last_leaf = tile_last_leaf;
      2'd1: unit_last_leaf = (leaf_size == 3'd4) | (leaf_quad == 2'd3);
      default: unit_last_leaf = 1'b1;
    endcase
  end

  // Corner reads: P00, P10, P01 and P11 in phases 0 to 3, gxy in phase 4
  logic [2:0] phase;
  logic [2:0] point_c;
  logic [2:0] point_r;
  logic       shadow_valid;
  logic       consume;
  logic       phase_start;
  logic       phase_move;

  assign point_c = grid_c + (phase[0] ? grid_step : 3'd0);
  assign point_r = grid_r + (phase[1] ? grid_step : 3'd0);
  assign lq_setup_point = {2'b00, point_r} * 5'd5 + {2'b00, point_c};

  assign phase_start = lq_setup_valid & unit_valid & (!shadow_valid | consume);
  assign phase_move = advance & ((phase != 3'd0) | phase_start);

  assign lq_setup_next = advance & (phase == 3'd4) & tile_last_leaf;
  assign unit_next = advance & (phase == 3'd4) & unit_last_leaf;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 3'd0;
      leaf_child <= 2'd0;
      leaf_quad <= 2'd0;
    end else if (phase_move) begin
      phase <= (phase == 3'd4) ? 3'd0 : phase + 3'd1;
      if (phase == 3'd4) begin
        if (tile_last_leaf) begin
          leaf_child <= 2'd0;
          leaf_quad <= 2'd0;
        end else if ((leaf_size == 3'd4) | (leaf_quad == 2'd3)) begin
          leaf_child <= leaf_child + 2'd1;
          leaf_quad <= 2'd0;
        end else begin
          leaf_quad <= leaf_quad + 2'd1;
        end
      end
    end
  end

  // Gradients
  logic             gclk_corner;
  pos_t             corner;
  logic [1:0][33:0] shadow_d;
  logic [1:0][33:0] shadow_gx;
  logic [1:0][33:0] shadow_gy;
  logic [1:0][33:0] shadow_gxy;

  clock_gate u_gate_corner (
    .clk(clk),
    .enable(rst | phase_move),
    .test_enable(scan_en),
    .gclk(gclk_corner)
  );

  // The size is held from the first read so that the shifts below do not wait
  // for the leaf queue's record.
  logic [2:0] gradient_size;

  always_ff @(posedge gclk_corner) begin
    corner <= lq_setup_pos;
    if (phase == 3'd0) begin
      gradient_size <= leaf_size;
    end
  end

  logic [1:0][24:0] corner_delta;
  logic [1:0][33:0] delta_wide;
  logic [1:0][33:0] edge_gradient;
  logic [1:0][33:0] cross_gradient;
  logic [1:0][24:0] east_delta;
  logic [1:0][25:0] cross_base;
  logic [1:0][26:0] cross_delta;
  logic [1:0][33:0] cross_wide;

  for (genvar a = 0; a < 2; a++) begin : gen_axis
    logic [23:0] corner_axis;
    logic [23:0] origin_axis;

    assign corner_axis = (a == 0) ? corner.sx : corner.sy;
    assign origin_axis = shadow_d[a][33:10];
    assign corner_delta[a] = {corner_axis[23], corner_axis} - {origin_axis[23], origin_axis};
    assign delta_wide[a] = {{9{corner_delta[a][24]}}, corner_delta[a]};

    always_comb begin
      case (gradient_size)
        3'd3: edge_gradient[a] = delta_wide[a] << 7;
        3'd4: edge_gradient[a] = delta_wide[a] << 6;
        default: edge_gradient[a] = delta_wide[a] << 5;
      endcase
    end

    // The cross term is P11 - (P10 + P01 - P00). The bracket is summed while
    // P01 is read, so the last corner meets a single subtraction.
    assign cross_delta[a] = {{3{corner_axis[23]}}, corner_axis} - {cross_base[a][25], cross_base[a]};
    assign cross_wide[a] = {{7{cross_delta[a][26]}}, cross_delta[a]};

    always_comb begin
      case (gradient_size)
        3'd3: cross_gradient[a] = cross_wide[a] << 4;
        3'd4: cross_gradient[a] = cross_wide[a] << 2;
        default: cross_gradient[a] = cross_wide[a];
      endcase
    end
  end

  // Shadow registers
  logic        gclk_shadow;
  logic [11:0] shadow_x;
  logic [11:0] shadow_y;
  logic [2:0]  shadow_size;
  logic        shadow_half;
  logic        shadow_empty;
  logic        shadow_unit_last;
  logic        shadow_frame_last;
  logic [11:0] shadow_x_lo;
  logic [11:0] shadow_x_hi;
  logic [10:0] shadow_m_lo;
  logic [10:0] shadow_m_hi;
  logic [11:0] shadow_r_lo;
  logic [11:0] shadow_r_hi;
  logic [8:0]  shadow_w_lo;
  logic [6:0]  shadow_nwp;
  logic [11:0] luma_limit;
  logic [11:0] luma_top;
  logic [10:0] chroma_limit;
  logic [10:0] chroma_top;

  clock_gate u_gate_shadow (
    .clk(clk),
    .enable(rst | (advance & (phase != 3'd0))),
    .test_enable(scan_en),
    .gclk(gclk_shadow)
  );

  assign luma_limit = 12'(cfg.src_width - 13'd1);
  assign chroma_limit = 11'(cfg.src_width[12:1] - 12'd1);
  assign luma_top = {unit_w_hi, 3'b111};
  assign chroma_top = {unit_w_hi, 2'b11};

  always_ff @(posedge gclk_shadow) begin
    case (phase)
      3'd1: begin
        shadow_d[0] <= {corner.sx, 10'd0};
        shadow_d[1] <= {corner.sy, 10'd0};
      end
      3'd2: begin
        shadow_gx <= edge_gradient;
        east_delta <= corner_delta;
      end
      3'd3: begin
        shadow_gy <= edge_gradient;
        cross_base[0] <= {{2{corner.sx[23]}}, corner.sx} + {east_delta[0][24], east_delta[0]};
        cross_base[1] <= {{2{corner.sy[23]}}, corner.sy} + {east_delta[1][24], east_delta[1]};
      end
      3'd4: begin
        shadow_gxy <= cross_gradient;
        shadow_x <= {lq_setup_tx, 5'd0} + {6'd0, grid_c, 3'd0};
        shadow_y <= {lq_setup_ty, 5'd0} + {6'd0, grid_r, 3'd0};
        shadow_size <= leaf_size;
        shadow_half <= unit_half;
        shadow_empty <= unit_empty;
        shadow_unit_last <= unit_last_leaf;
        shadow_frame_last <= lq_setup_last & tile_last_leaf;
        shadow_x_lo <= {unit_w_lo, 3'b000};
        shadow_x_hi <= (luma_top < luma_limit) ? luma_top : luma_limit;
        shadow_m_lo <= {unit_w_lo, 2'b00};
        shadow_m_hi <= (chroma_top < chroma_limit) ? chroma_top : chroma_limit;
        shadow_r_lo <= unit_r_lo;
        shadow_r_hi <= unit_r_hi;
        shadow_w_lo <= unit_w_lo;
        shadow_nwp <= unit_nwp;
      end
      default: begin
      end
    endcase
  end

  // Leaf switch
  logic [1:0] half_ready_local;
  logic       shadow_ready;
  logic       coord_valid;
  logic [3:0] coord_column;
  logic [4:0] coord_line;
  logic [2:0] coord_size;
  logic [3:0] last_column;
  logic [4:0] last_line;
  logic       row_last;
  logic       leaf_end;
  logic       coord_load;
  logic       coord_row;

  // half_ready comes from the fill at the west end, so it is retimed here and
  // only this copy decides the switch.
  always_ff @(posedge clk) begin
    if (rst) begin
      half_ready_local <= 2'b00;
    end else begin
      half_ready_local <= half_ready;
    end
  end

  assign last_column = 4'((1 << coord_size) / LANES - 1);
  assign last_line = 5'((1 << coord_size) - 1);
  assign row_last = coord_column == last_column;
  assign leaf_end = !coord_valid | (row_last & (coord_line == last_line));

  assign shadow_ready = shadow_valid & (shadow_empty | half_ready_local[shadow_half]);
  assign coord_load = leaf_end & shadow_ready;
  assign coord_row = coord_valid & row_last & !leaf_end;
  assign coord_jump = coord_load | coord_row;
  assign coord_enter = advance & (coord_load | !leaf_end);
  assign consume = advance & coord_load;
  assign fill_wait_next = leaf_end & shadow_valid & !shadow_empty & !half_ready_local[shadow_half];

  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_valid <= 1'b0;
    end else if (advance & (phase == 3'd4)) begin
      shadow_valid <= 1'b1;
    end else if (consume) begin
      shadow_valid <= 1'b0;
    end
  end

  // Coordinate register, common part
  logic        gclk_coord;
  logic [11:0] coord_x;
  logic [11:0] coord_y;
  logic [11:0] coord_origin_x;
  logic        coord_half;
  logic        coord_unit_last;
  logic        coord_frame_last;
  logic [8:0]  coord_w_lo;
  logic [6:0]  coord_nwp;

  clock_gate u_gate_coord (
    .clk(clk),
    .enable(rst | advance),
    .test_enable(scan_en),
    .gclk(gclk_coord)
  );

  always_ff @(posedge gclk_coord) begin
    if (rst) begin
      coord_valid <= 1'b0;
    end else if (coord_load) begin
      coord_valid <= 1'b1;
      coord_x <= shadow_x;
      coord_y <= shadow_y;
      coord_origin_x <= shadow_x;
      coord_column <= 4'd0;
      coord_line <= 5'd0;
      coord_size <= shadow_size;
      coord_half <= shadow_half;
      coord_unit_last <= shadow_unit_last;
      coord_frame_last <= shadow_frame_last;
      coord_w_lo <= shadow_w_lo;
      coord_nwp <= shadow_nwp;
      box_x_lo <= shadow_x_lo;
      box_x_hi <= shadow_x_hi;
      box_m_lo <= shadow_m_lo;
      box_m_hi <= shadow_m_hi;
      box_r_lo <= shadow_r_lo;
      box_r_hi <= shadow_r_hi;
    end else if (leaf_end) begin
      coord_valid <= 1'b0;
    end else if (row_last) begin
      coord_x <= coord_origin_x;
      coord_y <= coord_y + 12'd1;
      coord_column <= 4'd0;
      coord_line <= coord_line + 5'd1;
    end else begin
      coord_x <= coord_x + 12'(LANES);
      coord_column <= coord_column + 4'd1;
    end
  end

  // Row origin and gradient of the lanes' next jump. Within a leaf they step
  // by gy and gxy. Once the lanes are in the leaf's last row they hold the
  // next leaf's D and gx, which are final from phase 3 on, so the jump into the
  // next leaf is the same sum as a row jump.
  logic             gclk_row;
  logic [1:0][33:0] leaf_gy;
  logic [1:0][33:0] leaf_gxy;
  logic             last_row_after;
  logic             shadow_origin_final;
  logic             load_shadow_origin;

  assign last_row_after = leaf_end | (coord_line == last_line) | (coord_row & (coord_line + 5'd1 == last_line));
  assign shadow_origin_final = shadow_valid | (phase == 3'd3) | (phase == 3'd4);
  assign load_shadow_origin = !coord_load & last_row_after & shadow_origin_final;

  clock_gate u_gate_row (
    .clk(clk),
    .enable(rst | (advance & (coord_jump | load_shadow_origin))),
    .test_enable(scan_en),
    .gclk(gclk_row)
  );

  // At a leaf jump the row registers hold the new leaf's D and gx already, so
  // only the increments change.
  always_ff @(posedge gclk_row) begin
    if (coord_load) begin
      leaf_gy <= shadow_gy;
      leaf_gxy <= shadow_gxy;
    end
    // Each axis is added and shifted on its own, so no carry crosses from x to y
    for (int a = 0; a < 2; a++) begin
      if (load_shadow_origin) begin
        row_origin[a] <= shadow_d[a];
        row_gradient[a] <= shadow_gx[a];
      end else begin
        row_origin[a] <= row_origin[a] + (coord_load ? shadow_gy[a] : leaf_gy[a]);
        row_gradient[a] <= row_gradient[a] + (coord_load ? shadow_gxy[a] : leaf_gxy[a]);
      end
      if (coord_jump) begin
        beat_step[a] <= row_gradient[a] << $clog2(LANES);
      end
    end
  end

  // Group to the line cache, beside the lanes' tap registers
  logic gclk_group;

  clock_gate u_gate_group (
    .clk(clk),
    .enable(rst | advance),
    .test_enable(scan_en),
    .gclk(gclk_group)
  );

  always_ff @(posedge gclk_group) begin
    if (rst) begin
      grp_valid <= 1'b0;
    end else begin
      grp_valid <= coord_valid;
    end
    grp_half <= coord_half;
    grp_r_lo <= box_r_lo;
    grp_w_lo <= coord_w_lo;
    grp_nwp <= coord_nwp;
    grp_unit_last <= coord_valid & (row_last & (coord_line == last_line)) & coord_unit_last;
    grp_place <= {coord_valid & (row_last & (coord_line == last_line)) & coord_frame_last, coord_y, coord_x};
  end

  // The unit at the head of the queue must hold the leaf being set up, and the
  // lanes must jump into a new leaf at its own origin.
  always_ff @(posedge clk) begin
    if (!rst && advance && coord_load) begin
      assert (row_origin == shadow_d && row_gradient == shadow_gx);
    end
    if (!rst && advance && phase == 3'd4) begin
      if (unit_level == 2'd1) begin
        assert (lq_setup_split32 && unit_index[3:2] == leaf_child);
      end
      if (unit_level == 2'd2) begin
        assert (leaf_size == 3'd3 && unit_index == {leaf_child, leaf_quad});
      end
    end
  end

endmodule
