// Leaf queue's gated clocks: no record or point gate opens in a stalled cycle
module leaf_queue_gates (
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic stall
);

  int edges = 0;
  int stalled = 0;

  // A gate that opens while stalled loads the value the queue takes anyway at
  // the next free edge, so the frame stays right and only this check sees it.
  task automatic gate_edge(input int slot, input int point);
    if (rst || scan_en)
      return;
    edges++;
    if (stall) begin
      stalled++;
      if (point < 0)
        $fatal(1, "leaf_queue_gates: record gate of slot %0d rose in a stalled cycle", slot);
      else
        $fatal(1, "leaf_queue_gates: gate of slot %0d point %0d rose in a stalled cycle", slot, point);
    end
  endtask

  for (genvar s = 0; s < 3; s++) begin : g_slot
    always @(posedge gen_slot[s].gclk_record)
      gate_edge(s, -1);

    for (genvar p = 0; p < 25; p++) begin : g_point
      if (((p % 5) % 2 != 0) || ((p / 5) % 2 != 0)) begin : g_fine
        always @(posedge gen_slot[s].gen_point[p].gen_fine.gclk_fine)
          gate_edge(s, p);
      end
    end
  end

  final
    $display("leaf_queue_gates: %0d gated edges outside reset, %0d in stalled cycles", edges, stalled);

endmodule

bind leaf_queue leaf_queue_gates u_gates (.clk(clk), .rst(rst), .scan_en(scan_en), .stall(stall));
