// Fisheye geometric distortion correction engine, flat top level.
// The front end in the west evaluates grid nodes and check points and queues
// each tile's leaves, the fill loads the line cache from the source port, and
// the lanes in the east interpolate, filter and pack the output groups. One
// three-cause stall, replicated per region, holds the pipeline registers.
module gdc
  import gdc_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  output logic         src_req_valid,
  input  logic         src_req_ready,
  output logic [11:0]  src_req_row,
  output logic [8:0]   src_req_word,
  output logic [6:0]   src_req_len,
  input  logic         src_beat_valid,
  output logic         src_beat_ready,
  input  logic [127:0] src_beat_data,

  output logic         pix_valid,
  input  logic         pix_ready,
  output logic [63:0]  pix_data,
  output logic [11:0]  pix_x,
  output logic [11:0]  pix_y,
  output logic         pix_last,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  localparam int SIDE_W = 19 * LANES + 25;

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // Resets
  logic rst_async;
  logic prst_async;
  logic rst;
  logic prst;

  reset_sync u_reset_core (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst(rst_async)
  );

  reset_sync u_reset_apb (
    .clk(pclk),
    .rst_n(presetn),
    .test_mode(test_mode),
    .rst(prst_async)
  );

  // The units take each reset one flop after its synchronizer, so that the
  // reset pins reach no clock gate enable without a flop between. Only the
  // port valids and readys below, and the start request on its way into clk,
  // see the asynchronous assertion. In test mode the pins bypass the
  // synchronizers, and these flops, being on the scan chains, give scan
  // control of the units' reset.
  logic rst_registered;
  logic prst_registered;

  always_ff @(posedge clk) begin
    rst_registered <= rst_async;
  end

  always_ff @(posedge pclk) begin
    prst_registered <= prst_async;
  end

  assign rst = rst_registered;
  assign prst = prst_registered;

  // Port valids and readys, forced low while a reset is asserted
  logic pack_pix_valid;
  logic fill_req_valid;
  logic fill_beat_ready;
  logic regs_pready;

  assign pix_valid = pack_pix_valid & ~rst_async;
  assign src_req_valid = fill_req_valid & ~rst_async;
  assign src_beat_ready = fill_beat_ready & ~rst_async;
  assign apb_pready = regs_pready & ~prst_async;

  // Configuration registers and crossing
  cfg_t       cfg_p;
  cfg_t       cfg;
  logic       start_write;
  logic       start;
  logic       frame_done;
  logic       overflow;
  logic       status_busy;
  logic       status_start_pending;
  logic       status_overflow;
  logic       status_core_reset;
  logic [7:0] status_frame_count;

  apb_regs #(.LANES(LANES)) u_apb_regs (
    .pclk(pclk),
    .prst(prst),
    .scan_en(scan_en),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(regs_pready),
    .apb_pslverr(apb_pslverr),
    .status_busy(status_busy),
    .status_start_pending(status_start_pending),
    .status_overflow(status_overflow),
    .status_core_reset(status_core_reset),
    .status_frame_count(status_frame_count),
    .cfg_p(cfg_p),
    .start_write(start_write)
  );

  cdc u_cdc (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .pclk(pclk),
    .prst(prst),
    .prst_async(prst_async),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .cfg_p(cfg_p),
    .start_write(start_write),
    .frame_done(frame_done),
    .overflow(overflow),
    .cfg(cfg),
    .start(start),
    .status_busy(status_busy),
    .status_start_pending(status_start_pending),
    .status_overflow(status_overflow),
    .status_core_reset(status_core_reset),
    .status_frame_count(status_frame_count)
  );

  // Stall causes and their regional replicas
  logic skid_next;
  logic fill_wait_next;
  logic conflict_next;
  logic stall_skid_w;
  logic stall_skid_m;
  logic stall_skid_e;
  logic stall_fill_m;
  logic stall_fill_e;
  logic stall_conflict_m;
  logic stall_conflict_e;

  stall_ctrl u_stall_ctrl (
    .clk(clk),
    .rst(rst),
    .skid_next(skid_next),
    .fill_wait_next(fill_wait_next),
    .conflict_next(conflict_next),
    .stall_skid_w(stall_skid_w),
    .stall_skid_m(stall_skid_m),
    .stall_skid_e(stall_skid_e),
    .stall_fill_m(stall_fill_m),
    .stall_fill_e(stall_fill_e),
    .stall_conflict_m(stall_conflict_m),
    .stall_conflict_e(stall_conflict_e)
  );

  // Front end: tile walk, evaluator, node rows, curvature check
  logic        eval_req_valid;
  logic        eval_req_ready;
  logic [11:0] eval_req_u;
  logic [11:0] eval_req_v;
  logic [7:0]  eval_req_tag;
  logic        eval_resp_valid;
  pos_t        eval_resp_pos;
  logic [7:0]  eval_resp_tag;
  logic        node_write;
  logic        node_write_odd;
  logic [6:0]  node_write_col;
  pos_t        node_write_pos;
  logic        fetch;
  logic        fetch_odd;
  logic [6:0]  fetch_col;
  logic        fetch_done;
  logic        corner_valid;
  logic        corner_east;
  pos_t        corner_north;
  pos_t        corner_south;
  logic        tile_valid;
  logic        tile_ready;
  logic [6:0]  tile_tx;
  logic [6:0]  tile_ty;
  logic        tile_last;
  logic        check_valid;
  logic [2:0]  check_c;
  logic [2:0]  check_r;
  logic        check_taken;
  logic        point_valid;
  logic [2:0]  point_c;
  logic [2:0]  point_r;
  pos_t        point_pos;

  tile_sched u_tile_sched (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cfg(cfg),
    .start(start),
    .stall(stall_skid_w),
    .req_valid(eval_req_valid),
    .req_ready(eval_req_ready),
    .req_u(eval_req_u),
    .req_v(eval_req_v),
    .req_tag(eval_req_tag),
    .resp_valid(eval_resp_valid),
    .resp_pos(eval_resp_pos),
    .resp_tag(eval_resp_tag),
    .node_write(node_write),
    .node_write_odd(node_write_odd),
    .node_write_col(node_write_col),
    .node_write_pos(node_write_pos),
    .fetch(fetch),
    .fetch_odd(fetch_odd),
    .fetch_col(fetch_col),
    .fetch_done(fetch_done),
    .tile_valid(tile_valid),
    .tile_ready(tile_ready),
    .tile_tx(tile_tx),
    .tile_ty(tile_ty),
    .tile_last(tile_last),
    .check_valid(check_valid),
    .check_c(check_c),
    .check_r(check_r),
    .check_taken(check_taken),
    .point_valid(point_valid),
    .point_c(point_c),
    .point_r(point_r),
    .point_pos(point_pos)
  );

  proj_eval u_proj_eval (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cfg(cfg),
    .stall(stall_skid_w),
    .req_valid(eval_req_valid),
    .req_ready(eval_req_ready),
    .req_u(eval_req_u),
    .req_v(eval_req_v),
    .req_tag(eval_req_tag),
    .resp_valid(eval_resp_valid),
    .resp_pos(eval_resp_pos),
    .resp_tag(eval_resp_tag)
  );

  node_store u_node_store (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .stall(stall_skid_w),
    .node_write(node_write),
    .node_write_odd(node_write_odd),
    .node_write_col(node_write_col),
    .node_write_pos(node_write_pos),
    .fetch(fetch),
    .fetch_odd(fetch_odd),
    .fetch_col(fetch_col),
    .corner_valid(corner_valid),
    .corner_east(corner_east),
    .corner_north(corner_north),
    .corner_south(corner_south),
    .fetch_done(fetch_done)
  );

  logic       lq_fill_valid;
  logic [6:0] lq_fill_tx;
  logic [6:0] lq_fill_ty;
  logic       lq_fill_split32;
  logic [3:0] lq_fill_split16;
  logic       lq_fill_last;
  logic       lq_fill_next;
  logic [4:0] lq_fill_point;
  pos_t       lq_fill_pos;
  logic       lq_setup_valid;
  logic [6:0] lq_setup_tx;
  logic [6:0] lq_setup_ty;
  logic       lq_setup_split32;
  logic [3:0] lq_setup_split16;
  logic       lq_setup_last;
  logic       lq_setup_next;
  logic [4:0] lq_setup_point;
  pos_t       lq_setup_pos;

  curve_check u_curve_check (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cfg(cfg),
    .stall(stall_skid_w),
    .tile_valid(tile_valid),
    .tile_ready(tile_ready),
    .tile_tx(tile_tx),
    .tile_ty(tile_ty),
    .tile_last(tile_last),
    .corner_valid(corner_valid),
    .corner_east(corner_east),
    .corner_north(corner_north),
    .corner_south(corner_south),
    .check_valid(check_valid),
    .check_c(check_c),
    .check_r(check_r),
    .check_taken(check_taken),
    .point_valid(point_valid),
    .point_c(point_c),
    .point_r(point_r),
    .point_pos(point_pos),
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

  // Fill: footprints, source requests and cache writes
  logic        unit_valid;
  logic        unit_half;
  logic [1:0]  unit_level;
  logic [3:0]  unit_index;
  logic        unit_empty;
  logic [11:0] unit_r_lo;
  logic [11:0] unit_r_hi;
  logic [8:0]  unit_w_lo;
  logic [8:0]  unit_w_hi;
  logic [6:0]  unit_nwp;
  logic        unit_next;
  logic [1:0]  half_ready;
  logic [1:0]  half_free;
  logic        cache_wen;
  logic [1:0]  cache_wbank;
  logic [6:0]  cache_waddr;
  logic [63:0] cache_wdata_y;
  logic [63:0] cache_wdata_c;

  fill u_fill (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cfg(cfg),
    .start(start),
    .stall_skid(stall_skid_w),
    .lq_fill_valid(lq_fill_valid),
    .lq_fill_split32(lq_fill_split32),
    .lq_fill_split16(lq_fill_split16),
    .lq_fill_next(lq_fill_next),
    .lq_fill_point(lq_fill_point),
    .lq_fill_pos(lq_fill_pos),
    .unit_valid(unit_valid),
    .unit_half(unit_half),
    .unit_level(unit_level),
    .unit_index(unit_index),
    .unit_empty(unit_empty),
    .unit_r_lo(unit_r_lo),
    .unit_r_hi(unit_r_hi),
    .unit_w_lo(unit_w_lo),
    .unit_w_hi(unit_w_hi),
    .unit_nwp(unit_nwp),
    .unit_next(unit_next),
    .half_ready(half_ready),
    .half_free(half_free),
    .overflow(overflow),
    .src_req_valid(fill_req_valid),
    .src_req_ready(src_req_ready),
    .src_req_row(src_req_row),
    .src_req_word(src_req_word),
    .src_req_len(src_req_len),
    .src_beat_valid(src_beat_valid),
    .src_beat_ready(fill_beat_ready),
    .src_beat_data(src_beat_data),
    .cache_wen(cache_wen),
    .cache_wbank(cache_wbank),
    .cache_waddr(cache_waddr),
    .cache_wdata_y(cache_wdata_y),
    .cache_wdata_c(cache_wdata_c)
  );

  // Tile setup broadcast
  logic             coord_jump;
  logic             coord_enter;
  logic [1:0][33:0] row_origin;
  logic [1:0][33:0] row_gradient;
  logic [1:0][33:0] beat_step;
  logic [11:0]      box_x_lo;
  logic [11:0]      box_x_hi;
  logic [10:0]      box_m_lo;
  logic [10:0]      box_m_hi;
  logic [11:0]      box_r_lo;
  logic [11:0]      box_r_hi;
  logic             grp_valid;
  logic             grp_half;
  logic [11:0]      grp_r_lo;
  logic [8:0]       grp_w_lo;
  logic [6:0]       grp_nwp;
  logic             grp_unit_last;
  logic [24:0]      grp_place;

  tile_setup #(.LANES(LANES)) u_tile_setup (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cfg(cfg),
    .stall_skid(stall_skid_e),
    .stall_fill(stall_fill_e),
    .stall_conflict(stall_conflict_e),
    .lq_setup_valid(lq_setup_valid),
    .lq_setup_tx(lq_setup_tx),
    .lq_setup_ty(lq_setup_ty),
    .lq_setup_split32(lq_setup_split32),
    .lq_setup_split16(lq_setup_split16),
    .lq_setup_last(lq_setup_last),
    .lq_setup_point(lq_setup_point),
    .lq_setup_pos(lq_setup_pos),
    .lq_setup_next(lq_setup_next),
    .unit_valid(unit_valid),
    .unit_half(unit_half),
    .unit_level(unit_level),
    .unit_index(unit_index),
    .unit_empty(unit_empty),
    .unit_r_lo(unit_r_lo),
    .unit_r_hi(unit_r_hi),
    .unit_w_lo(unit_w_lo),
    .unit_w_hi(unit_w_hi),
    .unit_nwp(unit_nwp),
    .unit_next(unit_next),
    .half_ready(half_ready),
    .fill_wait_next(fill_wait_next),
    .coord_jump(coord_jump),
    .coord_enter(coord_enter),
    .row_origin(row_origin),
    .row_gradient(row_gradient),
    .beat_step(beat_step),
    .box_x_lo(box_x_lo),
    .box_x_hi(box_x_hi),
    .box_m_lo(box_m_lo),
    .box_m_hi(box_m_hi),
    .box_r_lo(box_r_lo),
    .box_r_hi(box_r_hi),
    .grp_valid(grp_valid),
    .grp_half(grp_half),
    .grp_r_lo(grp_r_lo),
    .grp_w_lo(grp_w_lo),
    .grp_nwp(grp_nwp),
    .grp_unit_last(grp_unit_last),
    .grp_place(grp_place)
  );

  // Lanes and line cache
  logic [LANES-1:0][11:0]     tap_y0;
  logic [LANES-1:0][11:0]     tap_y1;
  logic [LANES-1:0][11:0]     tap_x0;
  logic [LANES-1:0][11:0]     tap_x1;
  logic [LANES-1:0][10:0]     tap_m0;
  logic [LANES-1:0][10:0]     tap_m1;
  logic [LANES-1:0]           tap_skip;
  logic [LANES-1:0][18:0]     tap_side;
  logic [LANES-1:0]           border_next;
  logic                       cache_valid;
  logic [LANES-1:0][3:0][7:0] cache_y;
  logic [LANES-1:0][3:0][7:0] cache_c;
  logic [SIDE_W-1:0]          cache_side;
  logic [LANES-1:0][7:0]      pixel_y;
  logic [LANES-1:0][7:0]      pixel_c;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    localparam int PAIR = (k / 2) * 2;

    lane #(.LANES(LANES), .INDEX(k)) u_lane (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .cfg(cfg),
      .stall_skid(stall_skid_e),
      .stall_fill(stall_fill_e),
      .stall_conflict(stall_conflict_e),
      .coord_jump(coord_jump),
      .row_origin(row_origin),
      .row_gradient(row_gradient),
      .beat_step(beat_step),
      .box_x_lo(box_x_lo),
      .box_x_hi(box_x_hi),
      .box_m_lo(box_m_lo),
      .box_m_hi(box_m_hi),
      .box_r_lo(box_r_lo),
      .box_r_hi(box_r_hi),
      .border_next(border_next[k]),
      .pair_border_next(border_next[PAIR]),
      .pair_m0(tap_m0[PAIR]),
      .pair_m1(tap_m1[PAIR]),
      .tap_y0(tap_y0[k]),
      .tap_y1(tap_y1[k]),
      .tap_x0(tap_x0[k]),
      .tap_x1(tap_x1[k]),
      .tap_m0(tap_m0[k]),
      .tap_m1(tap_m1[k]),
      .tap_skip(tap_skip[k]),
      .tap_side(tap_side[k]),
      .cache_valid(cache_valid),
      .cache_y(cache_y[k]),
      .cache_c(cache_c[k]),
      .cache_side(cache_side),
      .pixel_y(pixel_y[k]),
      .pixel_c(pixel_c[k])
    );
  end

  line_cache #(.LANES(LANES), .SIDE_W(SIDE_W)) u_line_cache (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cfg(cfg),
    .stall_skid(stall_skid_m),
    .stall_fill(stall_fill_m),
    .stall_conflict(stall_conflict_m),
    .cache_wen(cache_wen),
    .cache_wbank(cache_wbank),
    .cache_waddr(cache_waddr),
    .cache_wdata_y(cache_wdata_y),
    .cache_wdata_c(cache_wdata_c),
    .grp_valid(grp_valid),
    .grp_half(grp_half),
    .grp_r_lo(grp_r_lo),
    .grp_w_lo(grp_w_lo),
    .grp_nwp(grp_nwp),
    .grp_unit_last(grp_unit_last),
    .tap_y0(tap_y0),
    .tap_y1(tap_y1),
    .tap_x0(tap_x0),
    .tap_x1(tap_x1),
    .tap_m0(tap_m0),
    .tap_m1(tap_m1),
    .tap_skip(tap_skip),
    .grp_side({grp_place, tap_side}),
    .out_valid(cache_valid),
    .out_y(cache_y),
    .out_c(cache_c),
    .out_side(cache_side),
    .conflict_next(conflict_next),
    .half_free(half_free)
  );

  // East output
  out_pack #(.LANES(LANES)) u_out_pack (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .stall_skid(stall_skid_e),
    .stall_fill(stall_fill_e),
    .stall_conflict(stall_conflict_e),
    .coord_enter(coord_enter),
    .cache_valid(cache_valid),
    .cache_side(cache_side),
    .pixel_y(pixel_y),
    .pixel_c(pixel_c),
    .pix_valid(pack_pix_valid),
    .pix_ready(pix_ready),
    .pix_data(pix_data),
    .pix_x(pix_x),
    .pix_y(pix_y),
    .pix_last(pix_last),
    .skid_next(skid_next),
    .frame_done(frame_done)
  );

endmodule
