// Output groups: east output register and skid register
//
// The lanes' bytes are packed into a YUYV group (at two lanes the first pair
// waits in a half-group register for the second). The output register moves
// on its own handshake, and the skid register beside it catches the group that
// is already in flight when pix_ready falls. The skid register's state is the
// skid stall cause, so the sum stage never offers a group that has no room.
module out_pack
  import gdc_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      stall_skid,
  input  logic                      stall_fill,
  input  logic                      stall_conflict,
  input  logic                      coord_enter,

  input  logic                      cache_valid,
  input  logic [19*LANES+24:0]      cache_side,
  input  logic [LANES-1:0][7:0]     pixel_y,
  input  logic [LANES-1:0][7:0]     pixel_c,

  output logic                      pix_valid,
  input  logic                      pix_ready,
  output logic [63:0]               pix_data,
  output logic [11:0]               pix_x,
  output logic [11:0]               pix_y,
  output logic                      pix_last,
  output logic                      skid_next,
  output logic                      frame_done
);

  // Group place beside the lanes' multiply and sum stages
  logic        multiply_valid;
  logic        sum_valid;
  logic [24:0] multiply_place;
  logic [24:0] sum_place;
  logic        gclk_multiply;
  logic        gclk_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      multiply_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else if (!stall_skid) begin
      multiply_valid <= cache_valid;
      sum_valid <= multiply_valid;
    end
  end

  clock_gate u_gate_multiply (
    .clk(clk),
    .enable(rst | (!stall_skid & cache_valid)),
    .test_enable(scan_en),
    .gclk(gclk_multiply)
  );

  always_ff @(posedge gclk_multiply) begin
    multiply_place <= cache_side[19 * LANES +: 25];
  end

  clock_gate u_gate_sum (
    .clk(clk),
    .enable(rst | (!stall_skid & multiply_valid)),
    .test_enable(scan_en),
    .gclk(gclk_sum)
  );

  always_ff @(posedge gclk_sum) begin
    sum_place <= multiply_place;
  end

  // Packing
  logic                     take;
  logic                     group_in;
  logic [LANES-1:0][15:0]   beat_data;
  logic [63:0]              group_data;
  logic [24:0]              group_place;

  assign take = !stall_skid & sum_valid;

  for (genvar k = 0; k < LANES; k++) begin : gen_beat
    assign beat_data[k] = {pixel_c[k], pixel_y[k]};
  end

  if (LANES == 4) begin : gen_whole
    assign group_in = take;
    assign group_data = beat_data;
    assign group_place = sum_place;
  end else begin : gen_half
    logic        gclk_half;
    logic [31:0] half_data;

    clock_gate u_gate_half (
      .clk(clk),
      .enable(rst | (take & !sum_place[1])),
      .test_enable(scan_en),
      .gclk(gclk_half)
    );

    always_ff @(posedge gclk_half) begin
      half_data <= beat_data;
    end

    assign group_in = take & sum_place[1];
    assign group_data = {beat_data, half_data};
    assign group_place = {sum_place[24:2], 2'b00};
  end

  // Output and skid registers
  logic        out_full;
  logic        skid_full;
  logic        handshake;
  logic        out_free;
  logic        load_out;
  logic        load_skid;
  logic [63:0] skid_data;
  logic [24:0] skid_place;
  logic        gclk_out;
  logic        gclk_skid;

  assign handshake = pix_valid & pix_ready;
  assign out_free = !out_full | handshake;
  assign load_out = out_free & (skid_full | group_in);
  assign load_skid = group_in & !out_free;
  assign skid_next = skid_full ? !out_free : load_skid;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_full <= 1'b0;
      skid_full <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      if (out_free) begin
        out_full <= skid_full | group_in;
      end
      skid_full <= skid_next;
      frame_done <= handshake & pix_last;
    end
  end

  clock_gate u_gate_out (
    .clk(clk),
    .enable(rst | load_out),
    .test_enable(scan_en),
    .gclk(gclk_out)
  );

  always_ff @(posedge gclk_out) begin
    if (skid_full) begin
      pix_data <= skid_data;
      {pix_last, pix_y, pix_x} <= skid_place;
    end else begin
      pix_data <= group_data;
      {pix_last, pix_y, pix_x} <= group_place;
    end
  end

  clock_gate u_gate_skid (
    .clk(clk),
    .enable(rst | load_skid),
    .test_enable(scan_en),
    .gclk(gclk_skid)
  );

  always_ff @(posedge gclk_skid) begin
    skid_data <= group_data;
    skid_place <= group_place;
  end

  // The valid falls as soon as the synchronized reset asserts, which is
  // asynchronous, so no group is taken while the block is in reset.
  assign pix_valid = out_full & !rst;

  // Latency check. Each beat's count of unstalled edges at its entry to the
  // coordinate register is queued, and compared when its group reaches the
  // output or skid register. These registers feed only the assertion.
  logic       unstalled;
  logic [7:0] edge_count;
  logic [7:0] edge_count_next;
  logic [7:0] entry_count [16];
  logic [3:0] entry_write;
  logic [3:0] entry_read;
  logic [4:0] entry_used;
  logic [7:0] held_count;

  assign unstalled = !(stall_skid | stall_fill | stall_conflict);
  assign edge_count_next = edge_count + 8'(unstalled);

  always_ff @(posedge clk) begin
    if (rst) begin
      edge_count <= 8'd0;
      entry_write <= 4'd0;
      entry_read <= 4'd0;
      entry_used <= 5'd0;
    end
    // Nothing is tracked or checked before the first reset has acted, which
    // in four-state simulation is the first edges with an unknown reset.
    else if (!rst) begin
      edge_count <= edge_count_next;
      if (coord_enter) begin
        entry_count[entry_write] <= edge_count_next;
        entry_write <= entry_write + 4'd1;
      end
      if (take) begin
        entry_read <= entry_read + 4'd1;
        assert (entry_used != 5'd0);
        if (group_in) begin
          assert (8'(edge_count_next - entry_count[entry_read]) <= 8'd9);
        end else begin
          held_count <= entry_count[entry_read];
        end
        if (group_in && LANES == 2) begin
          assert (8'(edge_count_next - held_count) <= 8'd9);
        end
      end
      entry_used <= entry_used + 5'(coord_enter) - 5'(take);
      assert (entry_used <= 5'd15);
    end
  end

endmodule
