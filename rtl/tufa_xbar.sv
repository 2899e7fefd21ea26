// Crossbar to the banks. Lane A carries requests and wakes, lane B returns,
// and both issue in one cycle when they go to different banks. On a conflict
// the older of a request and a return goes first, and otherwise the lanes
// take turns. A request also waits while an older return sits second in its
// buffer, because that return cannot issue before the next cycle. Requests are checked against their VC limit here and take a
// free waiting slot from the allocator's offer. Lane A needs a grant FIFO
// credit, and a request also a credit of the waiting table's link buffer.
module tufa_xbar
  import tufa_pkg::*;
#(
  parameter int NUM_BANKS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  ingress_entry_t       request_head,
  output logic                 request_pop,
  input  ingress_entry_t       return_head,
  output logic                 return_pop,
  input  logic                 request_older,
  input  logic                 return_older,
  input  logic                 second_return_older,
  input  logic                 request_over_limit,
  input  wake_t                wake_in,
  output logic                 wake_taken,
  input  logic                 offer_valid,
  input  logic [9:0]           offer_slot,
  output logic                 offer_take,
  input  logic                 grant_credit_merge,
  input  logic                 grant_credit_port,
  input  logic [1:0]           link_credit,
  input  logic [95:0]          vc_limit,
  input  logic                 halted,
  input  logic                 core_ready,
  output bank_op_t             lane_a,
  output logic [NUM_BANKS-1:0] lane_a_bank,
  output bank_op_t             lane_b,
  output logic [NUM_BANKS-1:0] lane_b_bank
);

  localparam int BANK_BITS = bank_bits(NUM_BANKS);
  localparam int GRANT_CREDITS = 16;
  localparam int LINK_CREDITS = 16;
  localparam int WAKE_DEPTH = 8;
  localparam logic [3:0] WAKE_PATIENCE = 4'd15;
  localparam logic [5:0] REQUEST_PATIENCE = 6'd63;

  logic        halted_q;
  logic        ready_q;
  logic [4:0]  grant_credits_q;
  logic [4:0]  link_credits_q;
  logic        grant_ok_q;
  logic        link_ok_q;
  logic        turn_a_q;

  always_ff @(posedge clk) begin
    halted_q <= rst_n & halted;
    ready_q <= rst_n & core_ready;
  end

  // wake buffer
  wake_t      wake_buffer_q [WAKE_DEPTH];
  logic [2:0] wake_read_q;
  logic [2:0] wake_write_q;
  logic [3:0] wake_count_q;
  logic       wake_ready_q;
  logic [3:0] wake_age_q;
  logic       wake_patient_q;
  logic [3:0] wake_count_in;
  wake_t      wake_head;
  logic       wake_pop;

  assign wake_head = wake_buffer_q[wake_read_q];

  // The counts are stepped ahead, so the late pop only selects.
  assign wake_count_in = wake_count_q + 4'(wake_in.valid);

  always_ff @(posedge clk) begin
    if (wake_in.valid) begin
      wake_buffer_q[wake_write_q] <= wake_in;
    end
    if (!rst_n) begin
      wake_read_q <= '0;
      wake_write_q <= '0;
      wake_count_q <= '0;
      wake_ready_q <= 1'b0;
      wake_age_q <= '0;
      wake_patient_q <= 1'b0;
    end else begin
      wake_write_q <= wake_write_q + 3'(wake_in.valid);
      if (wake_pop) begin
        wake_read_q <= wake_read_q + 3'd1;
        wake_count_q <= wake_count_in - 4'd1;
        wake_ready_q <= wake_count_in != 4'd1;
        wake_age_q <= '0;
        wake_patient_q <= 1'b0;
      end else begin
        wake_count_q <= wake_count_in;
        wake_ready_q <= wake_count_in != 4'd0;
        if (!wake_ready_q) begin
          wake_age_q <= '0;
        end else if (!wake_patient_q) begin
          wake_age_q <= wake_age_q + 4'd1;
        end
        wake_patient_q <= wake_ready_q && wake_age_q >= WAKE_PATIENCE - 4'd1;
      end
    end
  end

  // request checks
  logic [2:0]  request_vc;
  logic [11:0] request_limit;
  logic [2:0]  request_status;

  always_comb begin
    request_vc = tag_vc(request_head.tag, NUM_BANKS);
    request_limit = vc_limit[12 * request_vc +: 12];
    if (request_head.amount_zero) begin
      request_status = STATUS_AMOUNT_ZERO;
    end else if (request_over_limit) begin
      request_status = STATUS_VC_LIMIT;
    end else begin
      request_status = STATUS_GRANT;
    end
  end

  // request patience
  // A request passed over 63 times by wakes to its own bank goes first.
  logic       request_passed;
  logic [5:0] request_age_q;
  logic       request_patient_q;

  always_ff @(posedge clk) begin
    if (!rst_n || request_pop) begin
      request_age_q <= '0;
      request_patient_q <= 1'b0;
    end else if (request_passed && !request_patient_q) begin
      request_age_q <= request_age_q + 6'd1;
      request_patient_q <= request_age_q >= REQUEST_PATIENCE - 6'd1;
    end
  end

  // lane arbitration
  // A wake goes ahead of a request to its own bank, since that bank could
  // not take both in one cycle with a return, and an old waiting request
  // should not fall behind new ones.
  logic                 active;
  logic                 request_go;
  logic                 wake_go;
  logic                 wake_first;
  logic                 same_bank;
  logic                 pick_wake;
  logic                 pick_request;
  logic                 a_valid;
  logic                 b_valid;
  logic [BANK_BITS-1:0] a_bank;
  logic [BANK_BITS-1:0] b_bank;
  logic                 conflict;
  logic                 take_turn;
  logic                 a_first;
  logic                 issue_a;
  logic                 issue_b;

  always_comb begin
    active = ready_q & !halted_q;
    request_go = active && request_head.valid && grant_ok_q && link_ok_q && !second_return_older;
    wake_go = active && wake_ready_q && grant_ok_q;
    wake_first = wake_go && wake_patient_q;
    same_bank = wake_head.context_index[9 +: BANK_BITS] == request_head.index[BANK_BITS-1:0];
    pick_wake = wake_go && (wake_first || !request_go || (same_bank && !request_patient_q));
    pick_request = request_go && !pick_wake;
    a_valid = pick_wake | pick_request;
    b_valid = active & return_head.valid;
    if (pick_wake) begin
      a_bank = wake_head.context_index[9 +: BANK_BITS];
    end else begin
      a_bank = request_head.index[BANK_BITS-1:0];
    end
    b_bank = return_head.index[BANK_BITS-1:0];
    conflict = a_valid && b_valid && a_bank == b_bank;
    take_turn = 1'b0;
    if (pick_request && request_older) begin
      a_first = 1'b1;
    end else if (pick_request && return_older) begin
      a_first = 1'b0;
    end else begin
      a_first = turn_a_q;
      take_turn = conflict;
    end
    issue_a = a_valid && (!conflict || a_first);
    issue_b = b_valid && (!conflict || !a_first);
  end

  assign request_pop = issue_a & pick_request;
  assign request_passed = request_go & pick_wake;
  assign return_pop = issue_b;
  assign wake_pop = issue_a & pick_wake;
  assign offer_take = request_pop && request_status == STATUS_GRANT && offer_valid;

  // credits, stepped ahead of the issue decision
  logic [4:0] grant_base;
  logic [4:0] link_base;

  assign grant_base = grant_credits_q + 5'(grant_credit_merge) + 5'(grant_credit_port);
  assign link_base = link_credits_q + 5'(link_credit[0]) + 5'(link_credit[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_credits_q <= 5'(GRANT_CREDITS);
      grant_ok_q <= 1'b1;
      link_credits_q <= 5'(LINK_CREDITS);
      link_ok_q <= 1'b1;
      turn_a_q <= 1'b0;
      wake_taken <= 1'b0;
    end else begin
      if (issue_a) begin
        grant_credits_q <= grant_base - 5'd1;
        grant_ok_q <= grant_base != 5'd1;
      end else begin
        grant_credits_q <= grant_base;
        grant_ok_q <= grant_base != 5'd0;
      end
      if (request_pop) begin
        link_credits_q <= link_base - 5'd1;
        link_ok_q <= link_base != 5'd1;
      end else begin
        link_credits_q <= link_base;
        link_ok_q <= link_base != 5'd0;
      end
      if (take_turn) begin
        turn_a_q <= !turn_a_q;
      end
      wake_taken <= wake_pop;
    end
  end

  // lane registers
  bank_op_t lane_a_next;
  bank_op_t lane_b_next;

  always_comb begin
    lane_a_next = '0;
    lane_a_next.valid = issue_a;
    if (pick_wake) begin
      lane_a_next.kind = KIND_WAKE;
      lane_a_next.set = wake_head.context_index[8:2];
      lane_a_next.way = wake_head.context_index[1:0];
      lane_a_next.amount = wake_head.amount;
      lane_a_next.rtag = wake_head.rtag;
      lane_a_next.early_status = wake_head.uncorrectable ? STATUS_ECC : STATUS_GRANT;
      lane_a_next.slot_valid = 1'b1;
      lane_a_next.slot = wake_head.slot;
      lane_a_next.next_valid = wake_head.next_valid;
      lane_a_next.next = wake_head.next;
      lane_a_next.record_corrected = wake_head.corrected;
    end else begin
      lane_a_next.kind = KIND_REQUEST;
      lane_a_next.set = request_head.index[BANK_BITS +: 7];
      lane_a_next.tag = request_head.tag;
      lane_a_next.amount = request_head.amount;
      lane_a_next.rtag = request_head.rtag;
      lane_a_next.limit = request_limit;
      lane_a_next.early_status = request_status;
      lane_a_next.slot_valid = offer_take;
      lane_a_next.slot = offer_slot;
    end

    lane_b_next = '0;
    lane_b_next.valid = issue_b;
    lane_b_next.kind = KIND_RETURN;
    lane_b_next.set = return_head.index[BANK_BITS +: 7];
    lane_b_next.tag = return_head.tag;
    lane_b_next.amount = return_head.amount;
  end

  always_ff @(posedge clk) begin
    lane_a <= lane_a_next;
    lane_b <= lane_b_next;
    for (int b = 0; b < NUM_BANKS; b++) begin
      lane_a_bank[b] <= rst_n && issue_a && a_bank == BANK_BITS'(b);
      lane_b_bank[b] <= rst_n && issue_b && b_bank == BANK_BITS'(b);
    end
    if (!rst_n) begin
      lane_a.valid <= 1'b0;
      lane_b.valid <= 1'b0;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(wake_in.valid && wake_count_q == 4'(WAKE_DEPTH) && !wake_pop))
        else $error("wake buffer overflow");
      assert (grant_credits_q <= 5'(GRANT_CREDITS))
        else $error("grant credits above the FIFO depth");
      assert (link_credits_q <= 5'(LINK_CREDITS))
        else $error("link credits above the buffer depth");
    end
  end

endmodule
