// Grid node rows in two single-port macros
//
// Corner row j lives in macro j mod 2 at the node's column. A fetch reads the
// west and then the east column of a tile from both macros at once and hands
// each pair on in the cycle after its read. An evaluator write always goes
// through in its cycle, and a read that meets it waits one cycle, so no write
// is dropped and a read never sees a node older than the last write.
module node_store
  import gdc_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       stall,

  input  logic       node_write,
  input  logic       node_write_odd,
  input  logic [6:0] node_write_col,
  input  pos_t       node_write_pos,

  input  logic       fetch,
  input  logic       fetch_odd,
  input  logic [6:0] fetch_col,
  output logic       corner_valid,
  output logic       corner_east,
  output pos_t       corner_north,
  output pos_t       corner_south,
  output logic       fetch_done
);

  logic       reading;
  logic       read_east;
  logic       north_odd;
  logic [6:0] west_col;
  logic       data_valid;
  logic       data_east;

  // Macro access
  logic       read_issue;
  logic [6:0] read_addr;
  logic       write0;
  logic       write1;
  logic       ce0;
  logic       ce1;
  logic [6:0] addr;
  logic [47:0] rdata0;
  logic [47:0] rdata1;

  assign read_issue = reading & !node_write;
  assign read_addr = west_col + {6'd0, read_east};
  assign write0 = node_write & !node_write_odd;
  assign write1 = node_write & node_write_odd;
  assign ce0 = !stall & (write0 | read_issue);
  assign ce1 = !stall & (write1 | read_issue);
  assign addr = node_write ? node_write_col : read_addr;

  node_ram u_ram0 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(ce0),
    .we(write0),
    .addr(addr),
    .wdata(node_write_pos),
    .rdata(rdata0)
  );

  node_ram u_ram1 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(ce1),
    .we(write1),
    .addr(addr),
    .wdata(node_write_pos),
    .rdata(rdata1)
  );

  // Read sequence
  logic gclk_read;

  clock_gate u_gate_read (
    .clk(clk),
    .enable(rst | !stall),
    .test_enable(scan_en),
    .gclk(gclk_read)
  );

  always_ff @(posedge gclk_read) begin
    if (rst) begin
      reading <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      if (fetch) begin
        reading <= 1'b1;
        read_east <= 1'b0;
        north_odd <= fetch_odd;
        west_col <= fetch_col;
      end else if (read_issue) begin
        reading <= !read_east;
        read_east <= 1'b1;
      end
      data_valid <= read_issue;
      data_east <= read_east;
    end
  end

  assign corner_valid = data_valid;
  assign corner_east = data_east;
  assign corner_north = north_odd ? rdata1 : rdata0;
  assign corner_south = north_odd ? rdata0 : rdata1;
  assign fetch_done = data_valid & data_east;

  assert property (@(posedge clk) disable iff (rst) !fetch | !reading);

endmodule
