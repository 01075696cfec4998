// Stand-in for the evaluator, used by the front-end bench only. It answers
// from a table of the 8-pixel grid that the bench loads, after a fixed number
// of unstalled cycles. It takes at most one request in 8 unstalled cycles,
// and sometimes holds ready low a few cycles longer to vary the phase.
module proj_eval
  import gdc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  cfg_t        cfg,
  input  logic        stall,
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [11:0] req_u,
  input  logic [11:0] req_v,
  input  logic [7:0]  req_tag,
  output logic        resp_valid,
  output pos_t        resp_pos,
  output logic [7:0]  resp_tag
);

  localparam int DEPTH = 128;

  logic [47:0] table_mem [0:32767];
  int          latency = 40;

  logic        pipe_valid [DEPTH];
  logic [7:0]  pipe_tag [DEPTH];
  logic [11:0] pipe_u [DEPTH];
  logic [11:0] pipe_v [DEPTH];
  logic [3:0]  wait_count;
  logic        take;

  assign req_ready = wait_count == 4'd0;
  assign take = req_valid & req_ready & !stall;

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_count <= 4'd0;
      for (int i = 0; i < DEPTH; i++) begin
        pipe_valid[i] <= 1'b0;
      end
    end else if (!stall) begin
      if (take) begin
        wait_count <= $urandom_range(1) ? 4'(7 + $urandom_range(8)) : 4'd7;
      end else if (wait_count != 4'd0) begin
        wait_count <= wait_count - 4'd1;
      end
      pipe_valid[0] <= take;
      pipe_tag[0] <= req_tag;
      pipe_u[0] <= req_u;
      pipe_v[0] <= req_v;
      for (int i = 1; i < DEPTH; i++) begin
        pipe_valid[i] <= pipe_valid[i - 1];
        pipe_tag[i] <= pipe_tag[i - 1];
        pipe_u[i] <= pipe_u[i - 1];
        pipe_v[i] <= pipe_v[i - 1];
      end
    end
  end

  // Response after latency edges
  int columns;
  int index;

  assign columns = int'(cfg.out_width) / 8 + 1;
  assign index = (int'(pipe_v[latency - 1]) / 8) * columns + int'(pipe_u[latency - 1]) / 8;
  assign resp_valid = pipe_valid[latency - 1];
  assign resp_tag = pipe_tag[latency - 1];
  assign resp_pos = table_mem[index];

endmodule
