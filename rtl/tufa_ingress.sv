// Request and return ports: two-entry skid buffers with registered ready.
// Each entry is hashed on capture and stamped with its transfer cycle, which
// the crossbar uses to order a return against a request on one bank.
module tufa_ingress
  import tufa_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           req_valid,
  output logic           req_ready,
  input  logic [127:0]   req_data,
  input  logic           ret_valid,
  output logic           ret_ready,
  input  logic [63:0]    ret_data,
  input  logic           core_ready,
  input  logic           halted,
  input  logic           ctrl_enable,
  output ingress_entry_t request_head,
  input  logic           request_pop,
  output ingress_entry_t return_head,
  input  logic           return_pop,
  output logic           ev_request,
  output logic           ev_return
);

  localparam int REQUEST = 0;
  localparam int RETURN = 1;

  logic           enable_q;
  logic           allow;
  logic [5:0]     stamp_q;
  ingress_entry_t incoming [2];
  logic [1:0]     port_valid;
  logic [1:0]     pop;
  logic [1:0]     push;
  logic [1:0]     ready_q;
  logic [1:0]     count_q [2];
  logic [1:0]     count_next [2];
  ingress_entry_t head_q [2];
  ingress_entry_t tail_q [2];

  always_ff @(posedge clk) begin
    enable_q <= rst_n & ctrl_enable;
    if (!rst_n) begin
      stamp_q <= '0;
    end else begin
      stamp_q <= stamp_q + 6'd1;
    end
  end

  assign allow = core_ready & !halted & enable_q;

  // captured entries
  always_comb begin
    incoming[REQUEST].valid = 1'b1;
    incoming[REQUEST].index = hash_index(req_data[22:0], NUM_BANKS);
    incoming[REQUEST].tag = key_tag(req_data[22:0], NUM_BANKS);
    incoming[REQUEST].amount = req_data[34:23];
    incoming[REQUEST].rtag = req_data[50:35];
    incoming[REQUEST].amount_zero = req_data[34:23] == 12'd0;
    incoming[REQUEST].stamp = stamp_q;

    incoming[RETURN].valid = 1'b1;
    incoming[RETURN].index = hash_index(ret_data[22:0], NUM_BANKS);
    incoming[RETURN].tag = key_tag(ret_data[22:0], NUM_BANKS);
    incoming[RETURN].amount = ret_data[34:23];
    incoming[RETURN].rtag = '0;
    incoming[RETURN].amount_zero = ret_data[34:23] == 12'd0;
    incoming[RETURN].stamp = stamp_q;
  end

  assign port_valid = {ret_valid, req_valid};
  assign pop = {return_pop, request_pop};

  // Ready is registered, so it promises room for one more entry whatever the
  // crossbar takes in the same cycle.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      push[p] = port_valid[p] & ready_q[p];
      count_next[p] = count_q[p] + 2'(push[p]) - 2'(pop[p]);
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (pop[p] && count_q[p] == 2'd2) begin
        head_q[p] <= tail_q[p];
      end else if (push[p] && (count_q[p] == 2'd0 || pop[p])) begin
        head_q[p] <= incoming[p];
      end
      if (push[p] && count_q[p] == 2'd1 && !pop[p]) begin
        tail_q[p] <= incoming[p];
      end
      if (!rst_n) begin
        count_q[p] <= '0;
        ready_q[p] <= 1'b0;
      end else begin
        count_q[p] <= count_next[p];
        ready_q[p] <= allow && count_next[p] <= 2'd1;
      end
    end
    ev_request <= rst_n & push[REQUEST];
    ev_return <= rst_n & push[RETURN];
  end

  assign req_ready = ready_q[REQUEST];
  assign ret_ready = ready_q[RETURN];

  always_comb begin
    request_head = head_q[REQUEST];
    request_head.valid = count_q[REQUEST] != 2'd0;
    return_head = head_q[RETURN];
    return_head.valid = count_q[RETURN] != 2'd0;
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(pop[REQUEST] && count_q[REQUEST] == 2'd0))
        else $error("empty request buffer popped");
      assert (!(pop[RETURN] && count_q[RETURN] == 2'd0))
        else $error("empty return buffer popped");
    end
  end

endmodule
