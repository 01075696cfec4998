// APB register file of the frame configuration, start and status.
// Address decode, read data and the error flag are registered in every
// cycle, so the access phase presents what the setup phase decoded and no
// port-to-port path exists. Writes complete in the access phase without
// wait states. A START write is refused with an error when the setup phase
// finds a frame or a start in progress or the core in reset.
module apb_regs
  import gdc_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic        pclk,
  input  logic        prst,
  input  logic        scan_en,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        status_busy,
  input  logic        status_start_pending,
  input  logic        status_overflow,
  input  logic        status_core_reset,
  input  logic [7:0]  status_frame_count,
  output cfg_t        cfg_p,
  output logic        start_write
);

  // Register indices (byte offset / 4)
  localparam int CTRL = 0;
  localparam int STATUS = 1;
  localparam int OUT_SIZE = 2;
  localparam int SRC_SIZE = 3;
  localparam int R00 = 4;
  localparam int R01 = 5;
  localparam int R02 = 6;
  localparam int R10 = 7;
  localparam int R11 = 8;
  localparam int R12 = 9;
  localparam int R20 = 10;
  localparam int R21 = 11;
  localparam int R22 = 12;
  localparam int CU = 13;
  localparam int CV = 14;
  localparam int FOCAL = 15;
  localparam int K1 = 16;
  localparam int K3 = 17;
  localparam int K5 = 18;
  localparam int K7 = 19;
  localparam int K9 = 20;
  localparam int SRC_CX = 21;
  localparam int SRC_CY = 22;
  localparam int SCALE = 23;
  localparam int THETA_MAX = 24;
  localparam int THRESH = 25;
  localparam int BORDER = 26;
  localparam int ID = 27;
  localparam logic [23:0] ID_CODE = 24'h474443;

  // Stored fields
  logic [11:0] out_width;
  logic [11:0] out_height;
  logic [12:0] src_width;
  logic [12:0] src_height;
  logic signed [23:0] r00;
  logic signed [23:0] r01;
  logic signed [23:0] r02;
  logic signed [23:0] r10;
  logic signed [23:0] r11;
  logic signed [23:0] r12;
  logic signed [23:0] r20;
  logic signed [23:0] r21;
  logic signed [23:0] r22;
  logic signed [19:0] cu;
  logic signed [19:0] cv;
  logic [19:0] focal;
  logic signed [23:0] k1;
  logic signed [23:0] k3;
  logic signed [23:0] k5;
  logic signed [23:0] k7;
  logic signed [23:0] k9;
  logic signed [23:0] src_cx;
  logic signed [23:0] src_cy;
  logic [23:0] scale;
  logic [23:0] theta_max;
  logic [15:0] thresh;
  logic [7:0] border_y;
  logic [7:0] border_u;
  logic [7:0] border_v;

  // Decode
  logic [4:0] index;
  logic       mapped;
  logic       read_only;

  assign index = apb_paddr[6:2];
  assign mapped = (apb_paddr[11:7] == 5'd0) & (apb_paddr[1:0] == 2'd0) & (index <= 5'(ID));
  assign read_only = (index == 5'(STATUS)) | (index == 5'(ID));

  // Read mux
  logic [31:0] read_value;

  always_comb begin
    case (index)
      5'(STATUS):    read_value = {8'd0, status_frame_count, 12'd0, status_core_reset, status_overflow,
                                   status_start_pending, status_busy};
      5'(OUT_SIZE):  read_value = {4'd0, out_height, 4'd0, out_width};
      5'(SRC_SIZE):  read_value = {3'd0, src_height, 3'd0, src_width};
      5'(R00):       read_value = {8'd0, r00};
      5'(R01):       read_value = {8'd0, r01};
      5'(R02):       read_value = {8'd0, r02};
      5'(R10):       read_value = {8'd0, r10};
      5'(R11):       read_value = {8'd0, r11};
      5'(R12):       read_value = {8'd0, r12};
      5'(R20):       read_value = {8'd0, r20};
      5'(R21):       read_value = {8'd0, r21};
      5'(R22):       read_value = {8'd0, r22};
      5'(CU):        read_value = {12'd0, cu};
      5'(CV):        read_value = {12'd0, cv};
      5'(FOCAL):     read_value = {12'd0, focal};
      5'(K1):        read_value = {8'd0, k1};
      5'(K3):        read_value = {8'd0, k3};
      5'(K5):        read_value = {8'd0, k5};
      5'(K7):        read_value = {8'd0, k7};
      5'(K9):        read_value = {8'd0, k9};
      5'(SRC_CX):    read_value = {8'd0, src_cx};
      5'(SRC_CY):    read_value = {8'd0, src_cy};
      5'(SCALE):     read_value = {8'd0, scale};
      5'(THETA_MAX): read_value = {8'd0, theta_max};
      5'(THRESH):    read_value = {16'd0, thresh};
      5'(BORDER):    read_value = {8'd0, border_v, border_u, border_y};
      5'(ID):        read_value = {ID_CODE, 8'(LANES)};
      default:       read_value = 32'd0;
    endcase
  end

  // Setup phase capture
  logic       start_request;
  logic       start_refused;
  logic       frame_empty;
  logic [4:0] index_q;
  logic       bad_access_q;
  logic       start_request_q;

  assign start_request = apb_pwrite & mapped & (index == 5'(CTRL)) & apb_pwdata[0];
  // A frame with no tile or no source pixel would never end, so its START is
  // refused as well. This also catches a START held through an APB reset.
  assign frame_empty = (out_width[11:5] == 7'd0) | (out_height[11:5] == 7'd0)
                     | (src_width[12:1] == 12'd0) | (src_height == 13'd0);
  assign start_refused = status_busy | status_start_pending | status_core_reset | frame_empty;

  // pslverr comes straight from a flop, because the APB budgets leave no
  // time for a path from psel or penable to the port.
  always_ff @(posedge pclk) begin
    apb_prdata <= mapped ? read_value : 32'd0;
    index_q <= index;
    bad_access_q <= ~mapped | (apb_pwrite & read_only);
    start_request_q <= start_request & ~start_refused;
    apb_pslverr <= apb_psel & (~mapped | (apb_pwrite & read_only) | (start_request & start_refused));
  end

  // Access phase
  logic access;

  assign apb_pready = ~prst;
  assign access = apb_psel & apb_penable & ~prst;
  assign start_write = access & apb_pwrite & start_request_q;

  // Register writes
  logic [28:0] write_data;
  logic [26:2] write_word;
  logic [26:2] gclk_word;

  assign write_data = prst ? 29'd0 : apb_pwdata[28:0];

  for (genvar i = OUT_SIZE; i <= BORDER; i++) begin : gen_word
    assign write_word[i] = access & apb_pwrite & ~bad_access_q & (index_q == 5'(i));

    clock_gate u_gate_word (
      .clk(pclk),
      .enable(prst | write_word[i]),
      .test_enable(scan_en),
      .gclk(gclk_word[i])
    );
  end

  always_ff @(posedge gclk_word[OUT_SIZE]) begin
    out_width <= write_data[11:0];
    out_height <= write_data[27:16];
  end

  always_ff @(posedge gclk_word[SRC_SIZE]) begin
    src_width <= write_data[12:0];
    src_height <= write_data[28:16];
  end

  always_ff @(posedge gclk_word[R00]) r00 <= write_data[23:0];
  always_ff @(posedge gclk_word[R01]) r01 <= write_data[23:0];
  always_ff @(posedge gclk_word[R02]) r02 <= write_data[23:0];
  always_ff @(posedge gclk_word[R10]) r10 <= write_data[23:0];
  always_ff @(posedge gclk_word[R11]) r11 <= write_data[23:0];
  always_ff @(posedge gclk_word[R12]) r12 <= write_data[23:0];
  always_ff @(posedge gclk_word[R20]) r20 <= write_data[23:0];
  always_ff @(posedge gclk_word[R21]) r21 <= write_data[23:0];
  always_ff @(posedge gclk_word[R22]) r22 <= write_data[23:0];
  always_ff @(posedge gclk_word[CU]) cu <= write_data[19:0];
  always_ff @(posedge gclk_word[CV]) cv <= write_data[19:0];
  always_ff @(posedge gclk_word[FOCAL]) focal <= write_data[19:0];
  always_ff @(posedge gclk_word[K1]) k1 <= write_data[23:0];
  always_ff @(posedge gclk_word[K3]) k3 <= write_data[23:0];
  always_ff @(posedge gclk_word[K5]) k5 <= write_data[23:0];
  always_ff @(posedge gclk_word[K7]) k7 <= write_data[23:0];
  always_ff @(posedge gclk_word[K9]) k9 <= write_data[23:0];
  always_ff @(posedge gclk_word[SRC_CX]) src_cx <= write_data[23:0];
  always_ff @(posedge gclk_word[SRC_CY]) src_cy <= write_data[23:0];
  always_ff @(posedge gclk_word[SCALE]) scale <= write_data[23:0];
  always_ff @(posedge gclk_word[THETA_MAX]) theta_max <= write_data[23:0];
  always_ff @(posedge gclk_word[THRESH]) thresh <= write_data[15:0];

  always_ff @(posedge gclk_word[BORDER]) begin
    border_y <= write_data[7:0];
    border_u <= write_data[15:8];
    border_v <= write_data[23:16];
  end

  assign cfg_p.out_width = out_width;
  assign cfg_p.out_height = out_height;
  assign cfg_p.src_width = src_width;
  assign cfg_p.src_height = src_height;
  assign cfg_p.r00 = r00;
  assign cfg_p.r01 = r01;
  assign cfg_p.r02 = r02;
  assign cfg_p.r10 = r10;
  assign cfg_p.r11 = r11;
  assign cfg_p.r12 = r12;
  assign cfg_p.r20 = r20;
  assign cfg_p.r21 = r21;
  assign cfg_p.r22 = r22;
  assign cfg_p.cu = cu;
  assign cfg_p.cv = cv;
  assign cfg_p.focal = focal;
  assign cfg_p.k1 = k1;
  assign cfg_p.k3 = k3;
  assign cfg_p.k5 = k5;
  assign cfg_p.k7 = k7;
  assign cfg_p.k9 = k9;
  assign cfg_p.src_cx = src_cx;
  assign cfg_p.src_cy = src_cy;
  assign cfg_p.scale = scale;
  assign cfg_p.theta_max = theta_max;
  assign cfg_p.thresh = thresh;
  assign cfg_p.border_y = border_y;
  assign cfg_p.border_u = border_u;
  assign cfg_p.border_v = border_v;

endmodule
