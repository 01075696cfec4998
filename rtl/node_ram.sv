// Node row memory, 128 words of 48 bits in a single-port macro
module node_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [47:0] wdata,
  output logic [47:0] rdata
);

  logic [63:0] macro_rdata;

  // Clocked only when enabled, so the read data holds through stalls and
  // writes, whatever the macro does on an edge without its enable
  logic macro_clk;

  clock_gate u_gate_macro (
    .clk(clk),
    .enable(ce),
    .test_enable(scan_en),
    .gclk(macro_clk)
  );

  fakeram7_128x64 u_macro (
    .clk(macro_clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in({16'd0, wdata}),
    .rd_out(macro_rdata)
  );

  assign rdata = macro_rdata[47:0];

endmodule
