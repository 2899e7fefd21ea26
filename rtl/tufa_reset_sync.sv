// Reset synchronizer, both edges delayed by two clock edges
module tufa_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_n
);

  logic meta_q;
  logic sync_q;

  always_ff @(posedge clk) begin
    meta_q <= rst_in_n;
    sync_q <= meta_q;
  end

  assign rst_n = sync_q;

endmodule
