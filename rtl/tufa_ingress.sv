// Request and return ports: two-entry skid buffers with registered ready.
// Each entry is hashed on capture and stamped with its transfer cycle. The
// crossbar orders a return against a request on one bank by the age flags
// formed here from the stamps of the next heads, and holds the request while
// the second return in its buffer is older.
module tufa_ingress
  import tufa_pkg::*;
#(
  parameter int NUM_BANKS = 4
) (
  input  logic           clk,
  input  logic           port_rst_n,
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
  input  logic [95:0]    vc_limit,
  output ingress_entry_t request_head,
  input  logic           request_pop,
  output ingress_entry_t return_head,
  input  logic           return_pop,
  output logic           request_older,
  output logic           return_older,
  output logic           second_return_older,
  output logic           request_over_limit,
  output logic [95:0]    limit,
  output logic           ev_request,
  output logic           ev_return
);

  localparam int REQUEST = 0;
  localparam int RETURN = 1;

  localparam int BANK_BITS = bank_bits(NUM_BANKS);

  logic                 enable_q;
  logic                 allow;
  logic [5:0]           stamp_q;
  ingress_entry_t       incoming [2];
  logic [1:0]           port_valid;
  logic [1:0]           pop;
  logic [1:0]           push;
  logic [1:0]           ready_q;
  logic [1:0]           count_q [2];
  logic [1:0]           count_next [2];
  ingress_entry_t       entry_q [2][2];
  logic [1:0]           write_q;
  logic [1:0]           read_q;
  logic [BANK_BITS-1:0] head_bank_q [2];
  logic [5:0]           head_stamp_q [2];

  always_ff @(posedge clk) begin
    enable_q <= port_rst_n & ctrl_enable;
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

  // Each buffer is a pair of entries with read and write pointers, so a pop
  // only steps a pointer and the entries are written by the port alone.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (push[p]) begin
        entry_q[p][write_q[p]] <= incoming[p];
      end
      if (!rst_n) begin
        count_q[p] <= '0;
        write_q[p] <= 1'b0;
        read_q[p] <= 1'b0;
      end else begin
        count_q[p] <= count_next[p];
        write_q[p] <= write_q[p] ^ push[p];
        read_q[p] <= read_q[p] ^ pop[p];
      end
      if (!port_rst_n) begin
        ready_q[p] <= 1'b0;
      end else begin
        ready_q[p] <= allow && count_next[p] <= 2'd1;
      end
    end
    ev_request <= rst_n & push[REQUEST];
    ev_return <= rst_n & push[RETURN];
  end

  assign req_ready = ready_q[REQUEST];
  assign ret_ready = ready_q[RETURN];

  // head bank and stamp
  // The crossbar arbitrates on these two fields, so they are kept in
  // registers of their own instead of behind the read pointer.
  logic [BANK_BITS-1:0] bank_popped [2];
  logic [BANK_BITS-1:0] bank_held [2];
  logic [5:0]           stamp_popped [2];
  logic [5:0]           stamp_held [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      if (count_q[p] == 2'd2) begin
        bank_popped[p] = entry_q[p][!read_q[p]].index[BANK_BITS-1:0];
        stamp_popped[p] = entry_q[p][!read_q[p]].stamp;
      end else begin
        bank_popped[p] = incoming[p].index[BANK_BITS-1:0];
        stamp_popped[p] = stamp_q;
      end
      if (count_q[p] == 2'd0) begin
        bank_held[p] = incoming[p].index[BANK_BITS-1:0];
        stamp_held[p] = stamp_q;
      end else begin
        bank_held[p] = head_bank_q[p];
        stamp_held[p] = head_stamp_q[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (pop[p]) begin
        head_bank_q[p] <= bank_popped[p];
        head_stamp_q[p] <= stamp_popped[p];
      end else begin
        head_bank_q[p] <= bank_held[p];
        head_stamp_q[p] <= stamp_held[p];
      end
    end
  end

  // Age of the request head against the return head, formed for each pair of
  // pops ahead of the pops themselves. Stamps count transfer cycles. A
  // request held back for 32 cycles or more can look younger than it is,
  // which only lets a return go first.
  logic [1:0] order_next;

  function automatic logic [1:0] stamp_order(logic [5:0] request_stamp, logic [5:0] return_stamp);
    logic [5:0] difference;
    difference = request_stamp - return_stamp;
    return {difference[5], !difference[5] && difference != 6'd0};
  endfunction

  always_comb begin
    logic [1:0] order [4];
    for (int c = 0; c < 4; c++) begin
      order[c] = stamp_order(c[0] ? stamp_popped[REQUEST] : stamp_held[REQUEST],
                             c[1] ? stamp_popped[RETURN] : stamp_held[RETURN]);
    end
    order_next = order[pop];
  end

  always_ff @(posedge clk) begin
    request_older <= order_next[1];
    return_older <= order_next[0];
  end

  // Age of the request head against the second return. A return that
  // waits behind another one cannot issue with the request, so the request
  // is held until it moves up. Only a second entry that stays without a pop
  // counts, since a return captured now is never older than the request
  // head.
  logic [5:0] second_stamp;
  logic [1:0] second_older;

  assign second_stamp = entry_q[RETURN][!read_q[RETURN]].stamp;

  always_comb begin
    second_older[0] = stamp_order(stamp_held[REQUEST], second_stamp)[0];
    second_older[1] = stamp_order(stamp_popped[REQUEST], second_stamp)[0];
  end

  always_ff @(posedge clk) begin
    second_return_older <= count_q[RETURN] == 2'd2 && !return_pop && second_older[request_pop];
  end

  // The VC limits come from the far side of the block and are registered
  // twice here. Each stored request is compared with the first copy a cycle
  // ahead, so the crossbar gets the outcome from a register, and it agrees
  // with the second copy, which the crossbar hands to the bank.
  logic [95:0] limit_early_q;
  logic [95:0] limit_q;
  logic [1:0]  over_limit_q;

  always_ff @(posedge clk) begin
    limit_early_q <= vc_limit;
    limit_q <= limit_early_q;
  end

  assign limit = limit_q;

  function automatic logic above_limit(logic [11:0] amount, logic [2:0] vc, logic [95:0] limits);
    return amount > limits[12 * vc +: 12];
  endfunction

  // A request arriving at the port is compared with all eight limits, and
  // its VC only selects the outcome, since it comes late from the pins.
  logic [7:0] incoming_above;
  logic       incoming_over;

  always_comb begin
    for (int v = 0; v < 8; v++) begin
      incoming_above[v] = req_data[34:23] > limit_early_q[12 * v +: 12];
    end
    incoming_over = incoming_above[req_data[22:20]];
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (push[REQUEST] && write_q[REQUEST] == 1'(k)) begin
        over_limit_q[k] <= incoming_over;
      end else begin
        over_limit_q[k] <= above_limit(entry_q[REQUEST][k].amount, tag_vc(entry_q[REQUEST][k].tag, NUM_BANKS),
                                       limit_early_q);
      end
    end
  end

  assign request_over_limit = over_limit_q[read_q[REQUEST]];

  // heads
  always_comb begin
    request_head = entry_q[REQUEST][read_q[REQUEST]];
    request_head.valid = count_q[REQUEST] != 2'd0;
    request_head.index[BANK_BITS-1:0] = head_bank_q[REQUEST];
    return_head = entry_q[RETURN][read_q[RETURN]];
    return_head.valid = count_q[RETURN] != 2'd0;
    return_head.index[BANK_BITS-1:0] = head_bank_q[RETURN];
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
