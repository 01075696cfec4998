// Stall cause flops, one replica of each cause per region that obeys it. The
// west units obey only the skid cause, so fill and conflict have no west copy.
module stall_ctrl (
  input  logic clk,
  input  logic rst,
  input  logic skid_next,
  input  logic fill_wait_next,
  input  logic conflict_next,
  output logic stall_skid_w,
  output logic stall_skid_m,
  output logic stall_skid_e,
  output logic stall_fill_m,
  output logic stall_fill_e,
  output logic stall_conflict_m,
  output logic stall_conflict_e
);

  // The replicas must stay separate flops, one per region, so the one-cycle
  // stall path stays local after placement.
  always_ff @(posedge clk) begin
    if (rst) begin
      stall_skid_w <= 1'b0;
      stall_skid_m <= 1'b0;
      stall_skid_e <= 1'b0;
      stall_fill_m <= 1'b0;
      stall_fill_e <= 1'b0;
      stall_conflict_m <= 1'b0;
      stall_conflict_e <= 1'b0;
    end
    else begin
      stall_skid_w <= skid_next;
      stall_skid_m <= skid_next;
      stall_skid_e <= skid_next;
      stall_fill_m <= fill_wait_next;
      stall_fill_e <= fill_wait_next;
      stall_conflict_m <= conflict_next;
      stall_conflict_e <= conflict_next;
    end
  end

endmodule
