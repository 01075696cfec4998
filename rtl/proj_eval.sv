// Projection evaluator: output position to source position
//
// A fixed schedule repeats every 8 cycles, and one request enters at phase 0
// of each round. Two multipliers rotate the ray, a vectoring CORDIC gives its
// azimuth and radius, a second one the incidence angle, a third multiplier
// runs the lens polynomial, and a rotating CORDIC turns the lens radius back
// to the azimuth. Every resource is busy in fixed phases of the round, so
// seven evaluations are in flight and each answer leaves 56 cycles after its
// request. A stall freezes everything, the phase ring included.
module proj_eval
  import gdc_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  cfg_t cfg,
  input  logic stall,
  input  logic req_valid,
  output logic req_ready,
  input  logic [11:0] req_u,
  input  logic [11:0] req_v,
  input  logic [7:0] req_tag,
  output logic resp_valid,
  output pos_t resp_pos,
  output logic [7:0] resp_tag
);

  localparam logic [23:0] INV_GAIN = 24'd10188014;
  localparam logic [24:0] HALF_PI = 25'd6588397;
  localparam logic signed [29:0] RAY_LIMIT = 30'sd33554431;
  localparam logic signed [31:0] HORNER_LIMIT = 32'sd134217727;
  localparam logic signed [25:0] POS_LIMIT = 26'sd8388607;

  // Phase ring and clock gates
  logic [7:0] at;
  logic advance;
  logic gclk_run;
  logic gclk_phase0;
  logic gclk_phase1;
  logic gclk_phase2;
  logic gclk_phase4;
  logic gclk_phase6;
  logic gclk_phase7;

  assign advance = !stall;

  clock_gate u_gate_run (.clk(clk), .enable(rst | advance), .test_enable(scan_en), .gclk(gclk_run));
  clock_gate u_gate_phase0 (.clk(clk), .enable(rst | (advance & at[0])), .test_enable(scan_en), .gclk(gclk_phase0));
  clock_gate u_gate_phase1 (.clk(clk), .enable(rst | (advance & at[1])), .test_enable(scan_en), .gclk(gclk_phase1));
  clock_gate u_gate_phase2 (.clk(clk), .enable(rst | (advance & at[2])), .test_enable(scan_en), .gclk(gclk_phase2));
  clock_gate u_gate_phase4 (.clk(clk), .enable(rst | (advance & at[4])), .test_enable(scan_en), .gclk(gclk_phase4));
  clock_gate u_gate_phase6 (.clk(clk), .enable(rst | (advance & at[6])), .test_enable(scan_en), .gclk(gclk_phase6));
  clock_gate u_gate_phase7 (.clk(clk), .enable(rst | (advance & at[7])), .test_enable(scan_en), .gclk(gclk_phase7));

  // The operand selects and the CORDIC shifts and loads come straight from
  // flops, so each CORDIC keeps its own copy of the phase.
  logic [2:0] azimuth_step;
  logic [2:0] incidence_step;
  logic [2:0] source_step;
  logic azimuth_load;
  logic incidence_load;
  logic source_load;

  always_ff @(posedge gclk_run)
    if (rst) begin
      at <= 8'b0000_0001;
      azimuth_step <= 3'd6;
      incidence_step <= 3'd4;
      source_step <= 3'd2;
      azimuth_load <= 1'b0;
      incidence_load <= 1'b0;
      source_load <= 1'b0;
    end else begin
      at <= {at[6:0], at[7]};
      azimuth_step <= azimuth_step + 3'd1;
      incidence_step <= incidence_step + 3'd1;
      source_step <= source_step + 3'd1;
      azimuth_load <= at[1];
      incidence_load <= at[3];
      source_load <= at[5];
    end

  assign req_ready = !rst & at[0];

  // Saturation helpers
  function automatic logic signed [25:0] ray_saturate(input logic signed [45:0] total);
    logic signed [29:0] shifted;
    shifted = total[45:16];
    if (shifted > RAY_LIMIT)
      ray_saturate = RAY_LIMIT[25:0];
    else if (shifted < -RAY_LIMIT)
      ray_saturate = -RAY_LIMIT[25:0];
    else
      ray_saturate = shifted[25:0];
  endfunction

  function automatic logic signed [27:0] horner_saturate(input logic signed [51:0] total);
    logic signed [31:0] shifted;
    shifted = total[51:20];
    if (shifted > HORNER_LIMIT)
      horner_saturate = HORNER_LIMIT[27:0];
    else if (shifted < -HORNER_LIMIT)
      horner_saturate = -HORNER_LIMIT[27:0];
    else
      horner_saturate = shifted[27:0];
  endfunction

  function automatic logic signed [23:0] pos_saturate(input logic signed [25:0] total);
    if (total > POS_LIMIT)
      pos_saturate = POS_LIMIT[23:0];
    else if (total < -POS_LIMIT)
      pos_saturate = -POS_LIMIT[23:0];
    else
      pos_saturate = total[23:0];
  endfunction

  // Node chain, one entry a round
  logic [6:0] node_valid;
  logic [6:0][7:0] node_tag;
  logic [6:2] node_flip;
  logic [6:4] node_invalid;
  logic [5:3][23:0] node_phi;
  logic [24:0] z_abs_held;
  logic z_negative_held;

  logic azimuth_flip;
  logic [24:0] z_abs;
  logic z_negative;
  logic [23:0] phi_captured;
  logic theta_invalid;

  always_ff @(posedge gclk_phase0)
    if (rst)
      node_valid <= '0;
    else
      node_valid <= {node_valid[5:0], req_valid};

  always_ff @(posedge gclk_phase0) begin
    node_tag <= {node_tag[5:0], req_tag};
    node_flip <= {node_flip[5:2], azimuth_flip};
    node_invalid <= {node_invalid[5:4], theta_invalid};
    node_phi <= {node_phi[4:3], phi_captured};
    z_abs_held <= z_abs;
    z_negative_held <= z_negative;
  end

  // Ray, 4 fraction bits
  logic signed [20:0] u_scaled;
  logic signed [20:0] v_scaled;
  logic signed [20:0] ray_x;
  logic signed [20:0] ray_y;
  logic signed [20:0] ray_z;

  assign u_scaled = {5'd0, req_u, 4'd0};
  assign v_scaled = {5'd0, req_v, 4'd0};
  assign ray_z = {1'b0, cfg.focal};

  always_ff @(posedge gclk_phase0) begin
    ray_x <= u_scaled - cfg.cu;
    ray_y <= v_scaled - cfg.cv;
  end

  // Rotation rows x' and y', one product a cycle in phases 2 to 7
  logic signed [20:0] rotate_a;
  logic signed [23:0] rotate_b;
  logic signed [45:0] rotate_addend;
  logic signed [45:0] rotate_sum;

  assign rotate_a = ({21{at[2] | at[5]}} & ray_x)
                  | ({21{at[3] | at[6]}} & ray_y)
                  | ({21{at[4] | at[7]}} & ray_z);

  assign rotate_b = ({24{at[2]}} & cfg.r00)
                  | ({24{at[3]}} & cfg.r01)
                  | ({24{at[4]}} & cfg.r02)
                  | ({24{at[5]}} & cfg.r10)
                  | ({24{at[6]}} & cfg.r11)
                  | ({24{at[7]}} & cfg.r12);

  // half an LSB of x' starts each row
  assign rotate_addend = (at[3] | at[6]) ? 46'sd32768 : rotate_sum;

  proj_mul #(.A_WIDTH(21), .B_WIDTH(24), .LOW_WIDTH(12), .P_WIDTH(46)) u_mul_rotate (
    .clk(gclk_run),
    .a(rotate_a),
    .b(rotate_b),
    .addend(rotate_addend),
    .product(rotate_sum)
  );

  // Second multiplier: row z', gain of the radius, scale and theta times scale
  logic signed [51:0] shared_addend;
  logic signed [51:0] shared_product;
  logic signed [27:0] shared_a;
  logic signed [24:0] shared_b;
  logic [27:0] rho_raw;
  logic [23:0] theta;
  logic [23:0] scale_gain;
  logic [23:0] theta_scale;

  // phases 1 and 3 are free and multiply zeros
  assign shared_a = ({28{at[5]}} & 28'(ray_x))
                  | ({28{at[6]}} & 28'(ray_y))
                  | ({28{at[7]}} & 28'(ray_z))
                  | ({28{at[0]}} & {4'd0, cfg.scale})
                  | ({28{at[2]}} & rho_raw)
                  | ({28{at[4]}} & {4'd0, theta});

  assign shared_b = ({25{at[5]}} & 25'(cfg.r20))
                  | ({25{at[6]}} & 25'(cfg.r21))
                  | ({25{at[7]}} & 25'(cfg.r22))
                  | ({25{at[0] | at[2]}} & {1'b0, INV_GAIN})
                  | ({25{at[4]}} & {1'b0, scale_gain});

  always_comb
    if (at[6])
      shared_addend = 52'sd32768;
    else if (at[7] | at[0])
      shared_addend = shared_product;
    else
      shared_addend = 52'sd8388608;

  proj_mul #(.A_WIDTH(28), .B_WIDTH(25), .LOW_WIDTH(12), .P_WIDTH(52)) u_mul_shared (
    .clk(gclk_run),
    .a(shared_a),
    .b(shared_b),
    .addend(shared_addend),
    .product(shared_product)
  );

  always_ff @(posedge gclk_phase2)
    scale_gain <= shared_product[47:24];

  always_ff @(posedge gclk_phase6)
    theta_scale <= shared_product[47:24];

  // Rotated ray, rounded and saturated, left half-plane turned by pi
  logic signed [25:0] x_rotated;
  logic signed [25:0] y_rotated;
  logic signed [25:0] z_rotated;
  logic [27:0] azimuth_x_start;
  logic [27:0] azimuth_y_start;

  assign y_rotated = ray_saturate(rotate_sum);
  assign z_rotated = ray_saturate(shared_product[45:0]);

  always_ff @(posedge gclk_phase6)
    x_rotated <= ray_saturate(rotate_sum);

  always_ff @(posedge gclk_phase1) begin
    azimuth_flip <= x_rotated[25];
    azimuth_x_start <= x_rotated[25] ? 28'(-x_rotated) : 28'(x_rotated);
    azimuth_y_start <= x_rotated[25] ? 28'(-y_rotated) : 28'(y_rotated);
    z_negative <= z_rotated[25];
    z_abs <= z_rotated[25] ? 25'(-z_rotated) : 25'(z_rotated);
  end

  // Azimuth and radius, phases 2 to 1
  logic [23:0] phi;

  proj_cordic #(.WIDTH(28), .ANGLE_WIDTH(24), .ROTATE(1'b0)) u_cordic_azimuth (
    .clk(gclk_run),
    .load(azimuth_load),
    .step(azimuth_step),
    .x_start(azimuth_x_start),
    .y_start(azimuth_y_start),
    .angle_start('0),
    .x(rho_raw),
    .y(),
    .angle(phi)
  );

  always_ff @(posedge gclk_phase2)
    phi_captured <= phi;

  // Incidence angle, phases 4 to 3, z' < 0 turned by pi/2
  logic [27:0] rho;
  logic [27:0] incidence_x_start;
  logic [27:0] incidence_y_start;
  logic [24:0] incidence_angle_start;
  logic [24:0] incidence_angle;

  assign rho = {1'b0, shared_product[50:24]};
  assign incidence_x_start = z_negative_held ? rho : {3'd0, z_abs_held};
  assign incidence_y_start = z_negative_held ? {3'd0, z_abs_held} : rho;
  assign incidence_angle_start = z_negative_held ? HALF_PI : '0;

  proj_cordic #(.WIDTH(28), .ANGLE_WIDTH(25), .ROTATE(1'b0)) u_cordic_incidence (
    .clk(gclk_run),
    .load(incidence_load),
    .step(incidence_step),
    .x_start(incidence_x_start),
    .y_start(incidence_y_start),
    .angle_start(incidence_angle_start),
    .x(),
    .y(),
    .angle(incidence_angle)
  );

  logic [23:0] theta_clamped;

  assign theta_clamped = incidence_angle[24] ? '0 : incidence_angle[23:0];

  always_ff @(posedge gclk_phase4) begin
    theta <= theta_clamped;
    theta_invalid <= theta_clamped > cfg.theta_max;
  end

  // Lens polynomial: theta^2, four Horner steps, then h times theta scale
  logic signed [27:0] lens_a;
  logic signed [24:0] lens_b;
  logic signed [51:0] lens_addend;
  logic signed [51:0] lens_product;
  logic signed [27:0] horner;
  logic [23:0] theta_square;
  logic [23:0] theta_square_held;

  assign lens_a = ({28{at[5]}} & {4'd0, theta})
                | ({28{at[0]}} & {cfg.k9, 4'd0})
                | ({28{at[1] | at[3] | at[4] | at[6]}} & horner);

  assign lens_b = ({25{at[5]}} & {1'b0, theta})
                | ({25{at[0] | at[3] | at[6]}} & {1'b0, theta_square})
                | ({25{at[1]}} & {1'b0, theta_square_held})
                | ({25{at[4]}} & {1'b0, theta_scale});

  // K << 24 plus half an LSB of the 20-bit shift
  assign lens_addend = ({52{at[1]}} & {{4{cfg.k7[23]}}, cfg.k7, 24'h080000})
                     | ({52{at[4]}} & {{4{cfg.k5[23]}}, cfg.k5, 24'h080000})
                     | ({52{at[7]}} & {{4{cfg.k3[23]}}, cfg.k3, 24'h080000})
                     | ({52{at[2]}} & {{4{cfg.k1[23]}}, cfg.k1, 24'h080000})
                     | ({52{at[5]}} & 52'sd33554432)
                     | ({52{at[6]}} & 52'sd8388608);

  proj_mul #(.A_WIDTH(28), .B_WIDTH(25), .LOW_WIDTH(12), .P_WIDTH(52)) u_mul_lens (
    .clk(gclk_run),
    .a(lens_a),
    .b(lens_b),
    .addend(lens_addend),
    .product(lens_product)
  );

  always_ff @(posedge gclk_run)
    horner <= horner_saturate(lens_product);

  always_ff @(posedge gclk_phase7)
    theta_square <= lens_product[47:24];

  always_ff @(posedge gclk_phase6)
    theta_square_held <= theta_square;

  // Back to the azimuth, phases 6 to 5
  logic [25:0] source_x;
  logic [25:0] source_y;

  proj_cordic #(.WIDTH(26), .ANGLE_WIDTH(24), .ROTATE(1'b1)) u_cordic_source (
    .clk(gclk_run),
    .load(source_load),
    .step(source_step),
    .x_start(lens_product[51:26]),
    .y_start('0),
    .angle_start(node_phi[5]),
    .x(source_x),
    .y(source_y),
    .angle()
  );

  // Undo the flip, round to 8 fraction bits, add the lens center
  logic [25:0] x_flipped;
  logic [25:0] y_flipped;
  logic signed [26:0] x_rounding;
  logic signed [26:0] y_rounding;
  logic signed [24:0] x_offset;
  logic signed [24:0] y_offset;
  logic signed [25:0] x_source_sum;
  logic signed [25:0] y_source_sum;
  logic [1:0] round_bias;

  // -X rounds as ~X + 1 + 2
  assign round_bias = node_flip[6] ? 2'd3 : 2'd2;
  assign x_flipped = source_x ^ {26{node_flip[6]}};
  assign y_flipped = source_y ^ {26{node_flip[6]}};
  assign x_rounding = {x_flipped[25], x_flipped} + 27'(round_bias);
  assign y_rounding = {y_flipped[25], y_flipped} + 27'(round_bias);

  always_ff @(posedge gclk_phase6) begin
    x_offset <= x_rounding[26:2];
    y_offset <= y_rounding[26:2];
  end

  assign x_source_sum = cfg.src_cx + x_offset;
  assign y_source_sum = cfg.src_cy + y_offset;

  always_ff @(posedge gclk_phase7) begin
    resp_pos.sx <= node_invalid[6] ? POS_INVALID : pos_saturate(x_source_sum);
    resp_pos.sy <= node_invalid[6] ? POS_INVALID : pos_saturate(y_source_sum);
    resp_tag <= node_tag[6];
  end

  always_ff @(posedge gclk_run)
    if (rst)
      resp_valid <= 1'b0;
    else
      resp_valid <= node_valid[6] & at[7];

endmodule
