// Two-stage signed multiplier with an addend in the second stage
//
// The first stage forms the products of a with the low and high parts of b,
// the second adds them and the addend. The product appears two edges after
// its operands, and the addend is taken in the cycle between.
module proj_mul #(
  parameter int A_WIDTH = 28,
  parameter int B_WIDTH = 25,
  parameter int LOW_WIDTH = 12,
  parameter int P_WIDTH = 52
) (
  input  logic clk,
  input  logic signed [A_WIDTH-1:0] a,
  input  logic signed [B_WIDTH-1:0] b,
  input  logic signed [P_WIDTH-1:0] addend,
  output logic signed [P_WIDTH-1:0] product
);

  localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;

  logic signed [LOW_WIDTH:0] b_low;
  logic signed [HIGH_WIDTH-1:0] b_high;
  logic signed [A_WIDTH+LOW_WIDTH:0] partial_low;
  logic signed [A_WIDTH+HIGH_WIDTH-1:0] partial_high;

  assign b_low = {1'b0, b[LOW_WIDTH-1:0]};
  assign b_high = b[B_WIDTH-1:LOW_WIDTH];

  always_ff @(posedge clk) begin
    partial_low <= a * b_low;
    partial_high <= a * b_high;
  end

  always_ff @(posedge clk)
    product <= P_WIDTH'(partial_low) + (P_WIDTH'(partial_high) <<< LOW_WIDTH) + addend;

endmodule
