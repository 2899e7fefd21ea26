// Result merge: takes the lane A and lane B results from the banks, at most
// one of each a cycle, and hands them on to the grant FIFO, the slot
// allocator, the scheduler, the waiting table and the statistics. It also
// holds the halt flag and collects the banks' clear and injection status.
module tufa_merge
  import tufa_pkg::*;
#(
  parameter int NUM_BANKS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  bank_result_t [NUM_BANKS-1:0] results,
  input  logic [15:0]          lane_a_rtag,
  input  logic [NUM_BANKS-1:0] clear_done,
  input  logic [NUM_BANKS-1:0] bank_inject_applied,
  input  logic                 waitq_inject_applied,

  output logic                 grant_push,
  output logic [63:0]          grant_data,
  output logic                 grant_credit,

  output logic                 free_valid,
  output logic [9:0]           free_slot,

  output logic                 arm_a_valid,
  output logic [9:0]           arm_a_slot,
  output logic                 arm_b_valid,
  output logic [9:0]           arm_b_slot,
  output logic                 clear_valid,
  output logic [9:0]           clear_slot,

  output logic                 record_valid,
  output logic [9:0]           record_slot,
  output logic [11:0]          record_context,
  output logic [11:0]          record_amount,
  output logic [15:0]          record_rtag,
  output logic                 link_valid,
  output logic [9:0]           link_slot,
  output logic [9:0]           link_next,
  output logic                 request_done,
  output logic                 walk_stop_valid,
  output logic [11:0]          walk_stop_context,

  output logic                 ev_queued,
  output logic                 ev_wake,
  output logic [1:0]           ev_ecc_corrected,
  output logic [1:0]           ev_ecc_uncorrectable,
  output logic                 ev_return_error,

  output logic                 halted,
  output logic                 core_ready,
  output logic                 inject_done
);

  localparam int RTAG_DELAY = 6;

  bank_result_t lane_a_next;
  bank_result_t lane_b_next;
  bank_result_t lane_a_q;
  bank_result_t lane_b_q;
  logic [15:0]  rtag_q [RTAG_DELAY];

  // one result of each lane at most, so the banks are ORed together
  always_comb begin
    lane_a_next = '0;
    lane_b_next = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (results[b].valid && results[b].lane_a) begin
        lane_a_next = lane_a_next | results[b];
      end
      if (results[b].valid && !results[b].lane_a) begin
        lane_b_next = lane_b_next | results[b];
      end
    end
  end

  // request tags
  // A lane A result reaches the banks' outputs six edges after the crossbar
  // sent its operation, so the tag waits here instead of in every bank.
  always_ff @(posedge clk) begin
    rtag_q[0] <= lane_a_rtag;
    for (int i = 1; i < RTAG_DELAY; i++) begin
      rtag_q[i] <= rtag_q[i - 1];
    end
  end

  always_ff @(posedge clk) begin
    lane_a_q <= lane_a_next;
    lane_a_q.rtag <= rtag_q[RTAG_DELAY - 1];
    lane_b_q <= lane_b_next;
    if (!rst_n) begin
      lane_a_q.valid <= 1'b0;
      lane_b_q.valid <= 1'b0;
    end
  end

  // grant port
  // Every wake result clears its slot's busy bit and no request result
  // does, so that bit is the grant's waited flag.
  assign grant_push = lane_a_q.valid & lane_a_q.respond;
  assign grant_data = {9'b0, lane_a_q.clear_busy, lane_a_q.rtag, lane_a_q.amount, lane_a_q.key, lane_a_q.status};
  assign grant_credit = lane_a_q.valid & !lane_a_q.respond;

  // slots
  assign free_valid = lane_a_q.valid & lane_a_q.free_slot;
  assign free_slot = lane_a_q.slot;

  // scheduler
  assign arm_a_valid = lane_a_q.valid & lane_a_q.arm;
  assign arm_a_slot = lane_a_q.arm_slot;
  assign arm_b_valid = lane_b_q.valid & lane_b_q.arm;
  assign arm_b_slot = lane_b_q.arm_slot;
  assign clear_valid = lane_a_q.valid & lane_a_q.clear_busy;
  assign clear_slot = lane_a_q.slot;

  // waiting table
  assign walk_stop_valid = lane_a_q.valid & lane_a_q.stalled;
  assign walk_stop_context = lane_a_q.context_index;
  assign record_valid = lane_a_q.valid & lane_a_q.write_record;
  assign record_slot = lane_a_q.slot;
  assign record_context = lane_a_q.context_index;
  assign record_amount = lane_a_q.amount;
  assign record_rtag = lane_a_q.rtag;
  assign link_valid = lane_a_q.valid & lane_a_q.link;
  assign link_slot = lane_a_q.link_slot;
  assign link_next = lane_a_q.slot;
  assign request_done = lane_a_q.valid & lane_a_q.request;

  // statistics
  assign ev_queued = lane_a_q.valid & lane_a_q.queued;
  assign ev_wake = lane_a_q.valid & lane_a_q.woken;
  assign ev_ecc_corrected = 2'(lane_a_q.valid & lane_a_q.corrected) + 2'(lane_b_q.valid & lane_b_q.corrected);
  assign ev_ecc_uncorrectable = 2'(lane_a_q.valid & lane_a_q.uncorrectable)
                                + 2'(lane_b_q.valid & lane_b_q.uncorrectable);
  assign ev_return_error = lane_b_q.valid & lane_b_q.return_error;

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      halted <= 1'b0;
      core_ready <= 1'b0;
      inject_done <= 1'b0;
    end else begin
      if (ev_ecc_uncorrectable != 2'd0) begin
        halted <= 1'b1;
      end
      core_ready <= &clear_done;
      inject_done <= (|bank_inject_applied) | waitq_inject_applied;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        for (int c = b + 1; c < NUM_BANKS; c++) begin
          assert (!(results[b].valid && results[c].valid && results[b].lane_a == results[c].lane_a))
            else $error("banks %0d and %0d return the same lane", b, c);
        end
      end
    end
  end

endmodule
