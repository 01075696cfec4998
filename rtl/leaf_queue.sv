// Leaf queue: three tile records of 5 x 5 points, read by the fill and tile setup
//
// The check builds its record in place in the next free slot. Fine points
// (odd column or row) are written as their evaluations return, and the nine
// even points and the header are loaded at the push. Each reader has its own
// pointer and takes a next pulse at any edge, stall or not. A slot is reused
// only after both readers have moved past its record.
module leaf_queue
  import gdc_pkg::*;
(
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,
  input  logic           stall,

  output logic           free,
  input  logic           fine_write,
  input  logic [2:0]     fine_c,
  input  logic [2:0]     fine_r,
  input  pos_t           fine_pos,
  input  logic           push,
  input  logic [6:0]     push_tx,
  input  logic [6:0]     push_ty,
  input  logic           push_split32,
  input  logic [3:0]     push_split16,
  input  logic           push_last,
  input  pos_t [8:0]     push_coarse,

  output logic           lq_fill_valid,
  output logic [6:0]     lq_fill_tx,
  output logic [6:0]     lq_fill_ty,
  output logic           lq_fill_split32,
  output logic [3:0]     lq_fill_split16,
  output logic           lq_fill_last,
  input  logic           lq_fill_next,
  input  logic [4:0]     lq_fill_point,
  output pos_t           lq_fill_pos,

  output logic           lq_setup_valid,
  output logic [6:0]     lq_setup_tx,
  output logic [6:0]     lq_setup_ty,
  output logic           lq_setup_split32,
  output logic [3:0]     lq_setup_split16,
  output logic           lq_setup_last,
  input  logic           lq_setup_next,
  input  logic [4:0]     lq_setup_point,
  output pos_t           lq_setup_pos
);

  localparam int SLOTS = 3;

  // Pointers and counts
  logic [1:0] write_slot;
  logic [1:0] fill_slot;
  logic [1:0] setup_slot;
  logic [1:0] fill_count;
  logic [1:0] setup_count;
  logic [1:0] occupancy;
  logic       pushed;

  assign pushed = push & !stall;
  assign occupancy = (fill_count > setup_count) ? fill_count : setup_count;
  assign free = occupancy != 2'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= 2'd0;
      fill_slot <= 2'd0;
      setup_slot <= 2'd0;
      fill_count <= 2'd0;
      setup_count <= 2'd0;
    end else begin
      if (pushed) begin
        write_slot <= (write_slot == 2'd2) ? 2'd0 : write_slot + 2'd1;
      end
      if (lq_fill_next) begin
        fill_slot <= (fill_slot == 2'd2) ? 2'd0 : fill_slot + 2'd1;
      end
      if (lq_setup_next) begin
        setup_slot <= (setup_slot == 2'd2) ? 2'd0 : setup_slot + 2'd1;
      end
      fill_count <= fill_count + {1'b0, pushed} - {1'b0, lq_fill_next};
      setup_count <= setup_count + {1'b0, pushed} - {1'b0, lq_setup_next};
    end
  end

  // Record storage. The arrays span the whole range of their indices (four
  // slots for the two-bit pointers, 32 points for the five-bit point numbers),
  // so every read is in range. Slot 3 and points 25 to 31 are not stored and
  // read zero.
  localparam int SLOT_CODES = 4;
  localparam int POINT_CODES = 32;

  pos_t       points [SLOT_CODES][POINT_CODES];
  logic [6:0] tx [SLOT_CODES];
  logic [6:0] ty [SLOT_CODES];
  logic       split32 [SLOT_CODES];
  logic [3:0] split16 [SLOT_CODES];
  logic       last [SLOT_CODES];

  for (genvar s = 0; s < SLOT_CODES; s++) begin : gen_unused_point
    for (genvar p = (s < SLOTS) ? 25 : 0; p < POINT_CODES; p++) begin : gen_zero
      assign points[s][p] = '0;
    end
  end

  for (genvar s = SLOTS; s < SLOT_CODES; s++) begin : gen_unused_slot
    assign tx[s] = '0;
    assign ty[s] = '0;
    assign split32[s] = 1'b0;
    assign split16[s] = '0;
    assign last[s] = 1'b0;
  end

  for (genvar s = 0; s < SLOTS; s++) begin : gen_slot
    logic       gclk_record;
    logic [6:0] slot_tx;
    logic [6:0] slot_ty;
    logic       slot_split32;
    logic [3:0] slot_split16;
    logic       slot_last;

    clock_gate u_gate_record (
      .clk(clk),
      .enable(rst | (pushed & (write_slot == 2'(s)))),
      .test_enable(scan_en),
      .gclk(gclk_record)
    );

    always_ff @(posedge gclk_record) begin
      slot_tx <= push_tx;
      slot_ty <= push_ty;
      slot_split32 <= push_split32;
      slot_split16 <= push_split16;
      slot_last <= push_last;
    end

    assign tx[s] = slot_tx;
    assign ty[s] = slot_ty;
    assign split32[s] = slot_split32;
    assign split16[s] = slot_split16;
    assign last[s] = slot_last;

    for (genvar p = 0; p < 25; p++) begin : gen_point
      localparam int C = p % 5;
      localparam int R = p / 5;

      pos_t value;

      if ((C % 2 == 0) && (R % 2 == 0)) begin : gen_coarse
        always_ff @(posedge gclk_record) begin
          value <= push_coarse[3 * (R / 2) + C / 2];
        end
      end else begin : gen_fine
        logic gclk_fine;

        clock_gate u_gate_fine (
          .clk(clk),
          .enable(rst | (fine_write & !stall & (write_slot == 2'(s)) & (fine_c == 3'(C)) & (fine_r == 3'(R)))),
          .test_enable(scan_en),
          .gclk(gclk_fine)
        );

        always_ff @(posedge gclk_fine) begin
          value <= fine_pos;
        end
      end

      assign points[s][p] = value;
    end
  end

  // Readers
  assign lq_fill_valid = fill_count != 2'd0;
  assign lq_fill_tx = tx[fill_slot];
  assign lq_fill_ty = ty[fill_slot];
  assign lq_fill_split32 = split32[fill_slot];
  assign lq_fill_split16 = split16[fill_slot];
  assign lq_fill_last = last[fill_slot];
  assign lq_fill_pos = points[fill_slot][lq_fill_point];

  assign lq_setup_valid = setup_count != 2'd0;
  assign lq_setup_tx = tx[setup_slot];
  assign lq_setup_ty = ty[setup_slot];
  assign lq_setup_split32 = split32[setup_slot];
  assign lq_setup_split16 = split16[setup_slot];
  assign lq_setup_last = last[setup_slot];
  assign lq_setup_pos = points[setup_slot][lq_setup_point];

  // The pointers count 0 to 2 and never reach the unused slot code.
  assert property (@(posedge clk) disable iff (rst) write_slot != 2'd3);
  assert property (@(posedge clk) disable iff (rst) fill_slot != 2'd3);
  assert property (@(posedge clk) disable iff (rst) setup_slot != 2'd3);
  assert property (@(posedge clk) disable iff (rst) !pushed | free);
  assert property (@(posedge clk) disable iff (rst) !lq_fill_next | lq_fill_valid);
  assert property (@(posedge clk) disable iff (rst) !lq_setup_next | lq_setup_valid);

endmodule
