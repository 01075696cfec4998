// Node row memory, 128 words of 48 bits in a single-port macro
module node_ram (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [47:0] wdata,
  output logic [47:0] rdata
);

  logic [63:0] macro_rdata;

  fakeram7_128x64 u_macro (
    .clk(clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in({16'd0, wdata}),
    .rd_out(macro_rdata)
  );

  assign rdata = macro_rdata[47:0];

endmodule
