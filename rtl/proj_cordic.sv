// Iterative CORDIC of the projection evaluator, two iterations a cycle
//
// An evaluation takes eight cycles. In the cycle with load high the two
// iterations start from the start values, and in every later cycle from the
// state registers, so the result stands in the state registers during the
// next evaluation's load cycle. Vectoring drives y to zero, rotating drives
// the angle to zero. Every shifted operand is rounded half up through the
// adder's carry input.
module proj_cordic #(
  parameter int WIDTH = 28,
  parameter int ANGLE_WIDTH = 25,
  parameter bit ROTATE = 1'b0
) (
  input  logic clk,
  input  logic load,
  input  logic [2:0] step,
  input  logic [WIDTH-1:0] x_start,
  input  logic [WIDTH-1:0] y_start,
  input  logic [ANGLE_WIDTH-1:0] angle_start,
  output logic [WIDTH-1:0] x,
  output logic [WIDTH-1:0] y,
  output logic [ANGLE_WIDTH-1:0] angle
);

  // atan(2^-i), radians with 22 fraction bits
  function automatic logic [ANGLE_WIDTH-1:0] atan_of(input logic [3:0] index);
    case (index)
      4'd0: atan_of = ANGLE_WIDTH'(3294199);
      4'd1: atan_of = ANGLE_WIDTH'(1944679);
      4'd2: atan_of = ANGLE_WIDTH'(1027515);
      4'd3: atan_of = ANGLE_WIDTH'(521583);
      4'd4: atan_of = ANGLE_WIDTH'(261803);
      4'd5: atan_of = ANGLE_WIDTH'(131029);
      4'd6: atan_of = ANGLE_WIDTH'(65531);
      4'd7: atan_of = ANGLE_WIDTH'(32767);
      4'd8: atan_of = ANGLE_WIDTH'(16384);
      4'd9: atan_of = ANGLE_WIDTH'(8192);
      4'd10: atan_of = ANGLE_WIDTH'(4096);
      4'd11: atan_of = ANGLE_WIDTH'(2048);
      4'd12: atan_of = ANGLE_WIDTH'(1024);
      4'd13: atan_of = ANGLE_WIDTH'(512);
      4'd14: atan_of = ANGLE_WIDTH'(256);
      default: atan_of = ANGLE_WIDTH'(128);
    endcase
  endfunction

  logic [WIDTH-1:0] x_chain [0:2];
  logic [WIDTH-1:0] y_chain [0:2];
  logic [ANGLE_WIDTH-1:0] angle_chain [0:2];

  assign x_chain[0] = load ? x_start : x;
  assign y_chain[0] = load ? y_start : y;
  assign angle_chain[0] = load ? angle_start : angle;

  for (genvar j = 0; j < 2; j++) begin : g_iteration
    logic [3:0] shift;
    logic signed [WIDTH:0] x_extended;
    logic signed [WIDTH:0] y_extended;
    logic signed [WIDTH:0] x_shifted;
    logic signed [WIDTH:0] y_shifted;
    logic turn_left;
    logic x_carry;
    logic y_carry;
    logic [ANGLE_WIDTH-1:0] step_angle;

    assign shift = {step, j == 1};

    // bit 0 after the shift is the rounding bit
    assign x_extended = {x_chain[j], 1'b0};
    assign y_extended = {y_chain[j], 1'b0};
    assign x_shifted = x_extended >>> shift;
    assign y_shifted = y_extended >>> shift;

    if (ROTATE) begin : g_rotate
      assign turn_left = !angle_chain[j][ANGLE_WIDTH-1];
    end else begin : g_vector
      assign turn_left = y_chain[j][WIDTH-1];
    end

    // left: x - y', y + x', angle - atan; right: x + y', y - x', angle + atan
    assign step_angle = atan_of(shift);
    assign x_carry = y_shifted[0] ^ turn_left;
    assign y_carry = !(x_shifted[0] ^ turn_left);
    assign x_chain[j+1] = x_chain[j] + (y_shifted[WIDTH:1] ^ {WIDTH{turn_left}}) + {{(WIDTH-1){1'b0}}, x_carry};
    assign y_chain[j+1] = y_chain[j] + (x_shifted[WIDTH:1] ^ {WIDTH{!turn_left}}) + {{(WIDTH-1){1'b0}}, y_carry};
    assign angle_chain[j+1] = angle_chain[j] + (step_angle ^ {ANGLE_WIDTH{turn_left}}) + {{(ANGLE_WIDTH-1){1'b0}}, turn_left};
  end

  always_ff @(posedge clk) begin
    x <= x_chain[2];
    y <= y_chain[2];
    angle <= angle_chain[2];
  end

endmodule
