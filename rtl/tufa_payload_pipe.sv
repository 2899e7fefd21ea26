// Receive payload bus stages of the neighbouring block
module tufa_payload_pipe (
  input  logic         clk,
  input  logic [559:0] pld_in,
  output logic [559:0] pld_out
);

  logic [559:0] stage1_q;
  logic [559:0] stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= pld_in;
    stage2_q <= stage1_q;
  end

  assign pld_out = stage2_q;

endmodule
