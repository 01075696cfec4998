// Behavioural model of the kit's single-port 128x64 SRAM, simulation only
module fakeram7_128x64 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [6:0]  addr_in,
  input      [63:0] wd_in,
  output reg [63:0] rd_out
);

  reg [63:0] mem [0:127];

  // An edge without the enable leaves the read data unknown, as the kit's
  // models do
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (we_in === 1'b1)
        mem[addr_in] <= wd_in;
      else if (we_in === 1'b0)
        rd_out <= mem[addr_in];
      else
        rd_out <= 64'bx;
    end
    else begin
      rd_out <= 64'bx;
    end
  end

endmodule
