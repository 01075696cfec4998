// Unit bench of tile_setup, the lanes and out_pack against the reference model

module east_tb;

  import gdc_pkg::*;

  parameter int LANES = 4;
  localparam int SIDE_W = 19 * LANES + 25;

  // Case and knobs
  string vectors;
  int    ready_percent = 100;
  int    fill_delay = 0;
  int    record_delay = 0;
  int    reset_at = -1;
  int    expect_latency = -1;
  int    timeout = 200000;

  logic [1219:0] tiles [512];
  logic [63:0]   units [4096];
  logic [91:0]   groups [32768];
  logic [31:0]   params [8];
  int            tile_count;
  int            unit_count;
  int            group_count;

  logic clk = 1'b0;
  logic rst = 1'b1;
  cfg_t cfg;
  int   cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Stall causes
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

  stall_ctrl u_stall (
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

  // Leaf queue, tile setup's reader only
  int            setup_record;
  int            record_wait;
  logic          lq_setup_valid;
  logic [4:0]    lq_setup_point;
  logic          lq_setup_next;
  logic [1219:0] record;
  pos_t          lq_setup_pos;

  assign record = tiles[setup_record];
  assign lq_setup_valid = (setup_record < tile_count) && (record_wait == 0);
  assign lq_setup_pos = record[48 * lq_setup_point +: 48];

  always @(posedge clk) begin
    if (rst) begin
      setup_record <= 0;
      record_wait <= 0;
    end else if (lq_setup_next) begin
      if (!lq_setup_valid)
        $fatal(1, "lq_setup_next without a record");
      setup_record <= setup_record + 1;
      record_wait <= ($urandom_range(3) == 0) ? $urandom_range(record_delay) : 0;
    end else if (record_wait > 0) begin
      record_wait <= record_wait - 1;
    end
  end

  // Fill: unit queue and half status
  int          unit_head;
  int          unit_push;
  int          half_unit [2];
  bit          half_busy [2];
  int          half_ready_cycle [2];
  logic        unit_valid;
  logic        unit_next;
  logic [63:0] head;
  logic [1:0]  half_ready;
  logic [1:0]  half_free;

  assign unit_valid = unit_head < unit_push;
  assign head = units[unit_head];

  for (genvar h = 0; h < 2; h++) begin : gen_half
    assign half_ready[h] = half_busy[h] && (cycle >= half_ready_cycle[h]);
  end

  always @(posedge clk) begin
    int head_next;
    int push_next;
    bit busy_next [2];
    head_next = unit_head;
    push_next = unit_push;
    busy_next = half_busy;
    if (rst) begin
      head_next = 0;
      push_next = 0;
      busy_next = '{0, 0};
    end else begin
      if (unit_next) begin
        if (!unit_valid)
          $fatal(1, "unit_next with an empty unit queue");
        head_next++;
      end
      for (int h = 0; h < 2; h++) begin
        if (half_free[h]) begin
          if (!half_busy[h])
            $fatal(1, "half_free[%0d] for a free half", h);
          busy_next[h] = 0;
        end
      end
      if (push_next < unit_count && push_next - head_next < 2 && !busy_next[push_next % 2]
          && $urandom_range(3) != 0) begin
        if (units[push_next][0] != 1'(push_next % 2))
          $fatal(1, "unit %0d in the wrong half", push_next);
        busy_next[push_next % 2] = 1;
        half_unit[push_next % 2] <= push_next;
        half_ready_cycle[push_next % 2] <= cycle + 1 + $urandom_range(fill_delay);
        push_next++;
      end
    end
    unit_head <= head_next;
    unit_push <= push_next;
    half_busy <= busy_next;
  end

  // Units under test
  logic                     coord_jump;
  logic                     coord_enter;
  logic [1:0][33:0]         row_origin;
  logic [1:0][33:0]         row_gradient;
  logic [1:0][33:0]         beat_step;
  logic [11:0]              box_x_lo;
  logic [11:0]              box_x_hi;
  logic [10:0]              box_m_lo;
  logic [10:0]              box_m_hi;
  logic [11:0]              box_r_lo;
  logic [11:0]              box_r_hi;
  logic                     grp_valid;
  logic                     grp_half;
  logic [11:0]              grp_r_lo;
  logic [8:0]               grp_w_lo;
  logic [6:0]               grp_nwp;
  logic                     grp_unit_last;
  logic [24:0]              grp_place;
  logic [LANES-1:0][11:0]   tap_y0;
  logic [LANES-1:0][11:0]   tap_y1;
  logic [LANES-1:0][11:0]   tap_x0;
  logic [LANES-1:0][11:0]   tap_x1;
  logic [LANES-1:0][10:0]   tap_m0;
  logic [LANES-1:0][10:0]   tap_m1;
  logic [LANES-1:0]         tap_skip;
  logic [LANES-1:0][18:0]   tap_side;
  logic [LANES-1:0]         border_next;
  logic                     out_valid;
  logic [LANES-1:0][3:0][7:0] out_y;
  logic [LANES-1:0][3:0][7:0] out_c;
  logic [SIDE_W-1:0]        out_side;
  logic [LANES-1:0][7:0]    pixel_y;
  logic [LANES-1:0][7:0]    pixel_c;
  logic                     pix_valid;
  logic                     pix_ready = 1'b0;
  logic [63:0]              pix_data;
  logic [11:0]              pix_x;
  logic [11:0]              pix_y;
  logic                     pix_last;
  logic                     frame_done;
  int                       extra_passes;

  tile_setup #(.LANES(LANES)) u_setup (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .cfg(cfg),
    .stall_skid(stall_skid_e),
    .stall_fill(stall_fill_e),
    .stall_conflict(stall_conflict_e),
    .lq_setup_valid(lq_setup_valid),
    .lq_setup_tx(record[1206:1200]),
    .lq_setup_ty(record[1213:1207]),
    .lq_setup_split32(record[1214]),
    .lq_setup_split16(record[1218:1215]),
    .lq_setup_last(record[1219]),
    .lq_setup_point(lq_setup_point),
    .lq_setup_pos(lq_setup_pos),
    .lq_setup_next(lq_setup_next),
    .unit_valid(unit_valid),
    .unit_half(head[0]),
    .unit_level(head[2:1]),
    .unit_index(head[6:3]),
    .unit_empty(head[7]),
    .unit_r_lo(head[19:8]),
    .unit_r_hi(head[31:20]),
    .unit_w_lo(head[40:32]),
    .unit_w_hi(head[49:41]),
    .unit_nwp(head[56:50]),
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

  for (genvar k = 0; k < LANES; k++) begin : gen_lane
    localparam int PAIR = (k / 2) * 2;

    lane #(.LANES(LANES), .INDEX(k)) u_lane (
      .clk(clk),
      .rst(rst),
      .scan_en(1'b0),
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
      .cache_valid(out_valid),
      .cache_y(out_y[k]),
      .cache_c(out_c[k]),
      .cache_side(out_side),
      .pixel_y(pixel_y[k]),
      .pixel_c(pixel_c[k])
    );
  end

  east_cache_model #(.LANES(LANES), .SIDE_W(SIDE_W)) u_cache (
    .clk(clk),
    .rst(rst),
    .cfg(cfg),
    .stall_skid(stall_skid_m),
    .stall_fill(stall_fill_m),
    .stall_conflict(stall_conflict_m),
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
    .out_valid(out_valid),
    .out_y(out_y),
    .out_c(out_c),
    .out_side(out_side),
    .conflict_next(conflict_next),
    .half_free(half_free),
    .extra_passes(extra_passes)
  );

  out_pack #(.LANES(LANES)) u_pack (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .stall_skid(stall_skid_e),
    .stall_fill(stall_fill_e),
    .stall_conflict(stall_conflict_e),
    .coord_enter(coord_enter),
    .cache_valid(out_valid),
    .cache_side(out_side),
    .pixel_y(pixel_y),
    .pixel_c(pixel_c),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_data(pix_data),
    .pix_x(pix_x),
    .pix_y(pix_y),
    .pix_last(pix_last),
    .skid_next(skid_next),
    .frame_done(frame_done)
  );

  // Groups at the cache: their unit, its half and its fill
  int group_unit;

  always @(posedge clk) begin
    if (rst) begin
      group_unit <= 0;
    end else if (grp_valid && !stall_skid_m && !stall_fill_m && !stall_conflict_m) begin
      logic [63:0] unit;
      unit = units[group_unit];
      if (grp_half != unit[0])
        $fatal(1, "group of unit %0d in half %0d", group_unit, grp_half);
      if (unit[7] && tap_skip != '1)
        $fatal(1, "group of empty unit %0d reads the cache", group_unit);
      if (!unit[7] && tap_skip != '1 && !(half_unit[grp_half] == group_unit && half_ready[grp_half]))
        $fatal(1, "group of unit %0d read before its half was written", group_unit);
      if (grp_unit_last)
        group_unit <= group_unit + 1;
    end
  end

  // Output port
  logic        offered;
  logic [88:0] offered_group;
  int          received;
  int          frame_done_count;
  int          last_handshake_cycle;

  always @(posedge clk) begin
    if (rst) begin
      offered <= 1'b0;
      received <= 0;
      frame_done_count <= 0;
    end else begin
      if (offered && !pix_valid)
        $fatal(1, "pix_valid fell before the handshake");
      if (offered && pix_valid && {pix_last, pix_y, pix_x, pix_data} != offered_group)
        $fatal(1, "group changed before the handshake");
      offered <= pix_valid && !pix_ready;
      offered_group <= {pix_last, pix_y, pix_x, pix_data};
      if (pix_valid && pix_ready) begin
        if (received >= group_count)
          $fatal(1, "group beyond the frame's last");
        if ({pix_last, pix_y, pix_x, pix_data} !== groups[received][88:0])
          $fatal(1, "group %0d: got x %0d y %0d last %0d data %h, expected x %0d y %0d last %0d data %h",
                 received, pix_x, pix_y, pix_last, pix_data, groups[received][75:64], groups[received][87:76],
                 groups[received][88], groups[received][63:0]);
        received <= received + 1;
        last_handshake_cycle <= cycle;
      end
      if (frame_done) begin
        if (!(received == group_count && last_handshake_cycle == cycle - 1))
          $fatal(1, "frame_done not right after the last group");
        frame_done_count <= frame_done_count + 1;
      end
    end
  end

  always @(negedge clk) begin
    pix_ready <= $urandom_range(99) < ready_percent;
  end

  // Latency of the first beat when nothing stalls
  int first_enter = -1;
  int first_out = -1;

  always @(posedge clk) begin
    if (!rst) begin
      if (coord_enter && first_enter < 0)
        first_enter = cycle;
      if (pix_valid && first_out < 0)
        first_out = cycle - 1;
    end
  end

  // Activity
  int stall_cycles [3];

  always @(posedge clk) begin
    if (rst) begin
      stall_cycles = '{0, 0, 0};
    end else begin
      stall_cycles[0] += int'(stall_skid_e);
      stall_cycles[1] += int'(stall_fill_e);
      stall_cycles[2] += int'(stall_conflict_e);
    end
  end

  task automatic reset_cycles(int count);
    rst = 1'b1;
    repeat (count) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vectors))
      $fatal(1, "no +vectors=DIR");
    void'($value$plusargs("ready_pct=%d", ready_percent));
    void'($value$plusargs("fill_delay=%d", fill_delay));
    void'($value$plusargs("record_delay=%d", record_delay));
    void'($value$plusargs("reset_at=%d", reset_at));
    void'($value$plusargs("expect_latency=%d", expect_latency));
    void'($value$plusargs("timeout=%d", timeout));
    $readmemh({vectors, "/params.hex"}, params);
    $readmemh({vectors, "/tiles.hex"}, tiles);
    $readmemh({vectors, "/units.hex"}, units);
    $readmemh({vectors, "/groups.hex"}, groups);
    tile_count = params[5];
    unit_count = params[6];
    group_count = params[7];
    cfg = '0;
    cfg.src_width = params[0][12:0];
    cfg.src_height = params[1][12:0];
    cfg.border_y = params[2][7:0];
    cfg.border_u = params[3][7:0];
    cfg.border_v = params[4][7:0];

    reset_cycles(6);

    if (reset_at >= 0) begin
      // Core reset in mid-frame with a group waiting on the port
      wait (received >= reset_at);
      @(posedge clk);
      wait (pix_valid && !pix_ready);
      #0.2;
      rst = 1'b1;
      #0.01;
      if (pix_valid !== 1'b0)
        $fatal(1, "pix_valid not forced low by the reset");
      reset_cycles(4);
      if (pix_valid !== 1'b0 || skid_next !== 1'b0 || fill_wait_next !== 1'b0 || conflict_next !== 1'b0)
        $fatal(1, "control outputs not cleared by the reset");
      first_enter = -1;
      first_out = -1;
    end

    fork
      wait (received == group_count);
      begin
        repeat (timeout) @(posedge clk);
        $fatal(1, "timeout with %0d of %0d groups", received, group_count);
      end
    join_any
    disable fork;

    repeat (30) @(posedge clk);
    if (pix_valid)
      $fatal(1, "pix_valid after the frame's last group");
    if (frame_done_count != 1)
      $fatal(1, "%0d frame_done pulses", frame_done_count);
    if (expect_latency >= 0 && first_out - first_enter != expect_latency)
      $fatal(1, "first beat took %0d unstalled cycles, expected %0d", first_out - first_enter, expect_latency);
    $display("east_tb PASS: %0d lanes, %s, %0d groups in %0d cycles, first latency %0d, stall cycles skid %0d fill %0d conflict %0d, extra passes %0d",
             LANES, vectors, group_count, last_handshake_cycle, first_out - first_enter,
             stall_cycles[0], stall_cycles[1], stall_cycles[2], extra_passes);
    $finish;
  end

endmodule
