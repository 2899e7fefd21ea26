// Bank 1 as the result merge sees it: a result counts only while its valid bit is set
module bank_seen
  import tufa_pkg::*;
#(
  parameter int NUM_BANKS = 4
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,
  input  bank_op_t     lane_a,
  input  logic         lane_a_here,
  input  bank_op_t     lane_b,
  input  logic         lane_b_here,
  input  logic [95:0]  vc_limit,
  input  logic         inject_armed,
  input  logic         inject_table,
  input  logic [2:0]   inject_unit,
  input  logic [5:0]   inject_bit_a,
  input  logic [5:0]   inject_bit_b,
  input  logic         inject_flip_a,
  input  logic         inject_flip_b,
  output logic         inject_applied,
  output bank_result_t result,
  output logic         clear_done
);

  bank_result_t bank_result;

  tufa_bank #(
    .NUM_BANKS (NUM_BANKS),
    .BANK      (1)
  ) u_bank (
    .*,
    .result (bank_result)
  );

  assign result = bank_result.valid ? bank_result : '0;

endmodule
