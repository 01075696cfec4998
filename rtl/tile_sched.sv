// Tile and grid-node scheduler
//
// We walk the frame's tiles in raster order and hand each one to the check
// once its four corners are written in the node store. The one evaluator is
// shared between the check's points, which always win, and the grid nodes,
// which take the remaining slots. Node rows 0 and 1 are free to go from the
// start, and every later node (j+2, c) earns a credit when the check has read
// the corners of tile (j, c), so it never overwrites a node still to be read.
module tile_sched
  import gdc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  cfg_t        cfg,
  input  logic        start,
  input  logic        stall,

  output logic        req_valid,
  input  logic        req_ready,
  output logic [11:0] req_u,
  output logic [11:0] req_v,
  output logic [7:0]  req_tag,
  input  logic        resp_valid,
  input  pos_t        resp_pos,
  input  logic [7:0]  resp_tag,

  output logic        node_write,
  output logic        node_write_odd,
  output logic [6:0]  node_write_col,
  output pos_t        node_write_pos,
  output logic        fetch,
  output logic        fetch_odd,
  output logic [6:0]  fetch_col,
  input  logic        fetch_done,

  output logic        tile_valid,
  input  logic        tile_ready,
  output logic [6:0]  tile_tx,
  output logic [6:0]  tile_ty,
  output logic        tile_last,
  input  logic        check_valid,
  input  logic [2:0]  check_c,
  input  logic [2:0]  check_r,
  output logic        check_taken,
  output logic        point_valid,
  output logic [2:0]  point_c,
  output logic [2:0]  point_r,
  output pos_t        point_pos
);

  logic [6:0] tiles_x;
  logic [6:0] tiles_y;

  assign tiles_x = cfg.out_width[11:5];
  assign tiles_y = cfg.out_height[11:5];

  // Walk state
  logic       tiles_active;
  logic [6:0] next_tx;
  logic [6:0] next_ty;
  logic [6:0] check_tx;
  logic [6:0] check_ty;
  logic [7:0] node_row;
  logic [6:0] node_col;
  logic [8:0] node_credits;
  logic [7:0] written_row;
  logic [6:0] written_col;

  // Corners of the next tile written
  logic [7:0] south_row;
  logic [7:0] east_col;
  logic       corners_written;

  assign south_row = {1'b0, next_ty} + 8'd1;
  assign east_col = {1'b0, next_tx} + 8'd1;
  assign corners_written = (written_row > south_row) | ((written_row == south_row) & ({1'b0, written_col} > east_col));

  assign tile_valid = tiles_active & corners_written;
  assign tile_tx = next_tx;
  assign tile_ty = next_ty;
  assign tile_last = (next_tx == tiles_x - 7'd1) & (next_ty == tiles_y - 7'd1);

  logic hand;

  assign hand = tile_valid & tile_ready & !stall;
  assign fetch = hand;
  assign fetch_odd = next_ty[0];
  assign fetch_col = next_tx;

  // Evaluator arbitration
  logic       node_pending;
  logic       take;
  logic       node_taken;
  logic [11:0] check_u;
  logic [11:0] check_v;

  assign node_pending = node_credits != 9'd0;
  assign check_u = {check_tx, 5'd0} + {6'd0, check_c, 3'd0};
  assign check_v = {check_ty, 5'd0} + {6'd0, check_r, 3'd0};

  assign req_valid = check_valid | node_pending;
  assign req_u = check_valid ? check_u : {node_col, 5'd0};
  assign req_v = check_valid ? check_v : {node_row[6:0], 5'd0};
  assign req_tag = check_valid ? {2'b00, check_r, check_c} : {1'b1, node_col};

  assign take = req_valid & req_ready & !stall;
  assign check_taken = take & check_valid;
  assign node_taken = take & !check_valid;

  // Response routing
  assign node_write = resp_valid & resp_tag[7];
  assign node_write_odd = written_row[0];
  assign node_write_col = resp_tag[6:0];
  assign node_write_pos = resp_pos;
  assign point_valid = resp_valid & !resp_tag[7];
  assign point_c = resp_tag[2:0];
  assign point_r = resp_tag[5:3];
  assign point_pos = resp_pos;

  // Node credits
  logic [7:0] credit_row;
  logic       credit_earned;
  logic [1:0] credit_add;
  logic [8:0] first_credits;

  assign credit_row = {1'b0, check_ty} + 8'd2;
  assign credit_earned = fetch_done & (credit_row <= {1'b0, tiles_y});
  assign credit_add = !credit_earned ? 2'd0 : (check_tx == tiles_x - 7'd1) ? 2'd2 : 2'd1;
  assign first_credits = {1'b0, tiles_x, 1'b0} + 9'd2;

  logic gclk_walk;

  clock_gate u_gate_walk (
    .clk(clk),
    .enable(rst | start | !stall),
    .test_enable(scan_en),
    .gclk(gclk_walk)
  );

  always_ff @(posedge gclk_walk) begin
    if (rst) begin
      tiles_active <= 1'b0;
      node_credits <= 9'd0;
    end else if (start) begin
      tiles_active <= 1'b1;
      next_tx <= 7'd0;
      next_ty <= 7'd0;
      node_row <= 8'd0;
      node_col <= 7'd0;
      node_credits <= first_credits;
      written_row <= 8'd0;
      written_col <= 7'd0;
    end else begin
      // tile hand-off
      if (hand) begin
        check_tx <= next_tx;
        check_ty <= next_ty;
        if (tile_last) begin
          tiles_active <= 1'b0;
        end
        if (next_tx == tiles_x - 7'd1) begin
          next_tx <= 7'd0;
          next_ty <= next_ty + 7'd1;
        end else begin
          next_tx <= next_tx + 7'd1;
        end
      end

      // node requests
      node_credits <= node_credits + {7'd0, credit_add} - {8'd0, node_taken};
      if (node_taken) begin
        if (node_col == tiles_x) begin
          node_col <= 7'd0;
          node_row <= node_row + 8'd1;
        end else begin
          node_col <= node_col + 7'd1;
        end
      end

      // node writes
      if (node_write) begin
        if (written_col == tiles_x) begin
          written_col <= 7'd0;
          written_row <= written_row + 8'd1;
        end else begin
          written_col <= written_col + 7'd1;
        end
      end
    end
  end

  // Nodes come back in the order they were asked for
  assert property (@(posedge clk) disable iff (rst) !(node_write & !stall) | (resp_tag[6:0] == written_col));

endmodule
