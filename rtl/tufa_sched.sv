// Wake scheduler: ready and busy bitmaps of the 1,024 waiting slots and a
// two-level round-robin picker. An arm sets a slot ready unless its wake is
// in flight, a pick moves it from ready to busy, and the wake's result
// clears busy. The picker chooses a group of 32 slots in one cycle and a
// slot of that group in the next, so it sends slot numbers, one a cycle.
// The waiting table's list walk claims slots here too: a claim of a slot
// that is neither ready nor busy sets it busy, as a pick would.
module tufa_sched (
  input  logic       clk,
  input  logic       scan_en,
  input  logic       rst_n,
  input  logic       halted,
  input  logic       arm_a_valid,
  input  logic [9:0] arm_a_slot,
  input  logic       arm_b_valid,
  input  logic [9:0] arm_b_slot,
  input  logic       clear_valid,
  input  logic [9:0] clear_slot,
  input  logic       wake_taken,
  input  logic       claim_valid,
  input  logic [9:0] claim_slot,
  output logic       pick_valid,
  output logic [9:0] pick_slot,
  output logic       claim_ok
);

  localparam int GROUPS = 32;
  localparam int WAKE_CREDITS = 8;

  typedef struct packed {
    logic       valid;
    logic [9:0] slot;
  } slot_event_t;

  // input registers
  slot_event_t arm_a_q;
  slot_event_t arm_b_q;
  slot_event_t clear_q;
  logic        halted_q;
  logic        wake_taken_q;

  always_ff @(posedge clk) begin
    arm_a_q <= '{valid: rst_n & arm_a_valid, slot: arm_a_slot};
    arm_b_q <= '{valid: rst_n & arm_b_valid, slot: arm_b_slot};
    clear_q <= '{valid: rst_n & clear_valid, slot: clear_slot};
    halted_q <= rst_n & halted;
    wake_taken_q <= rst_n & wake_taken;
  end

  // Round robin: the first set bit above the last one taken, else the first.
  // The choice is one-hot, so the bitmaps and the group registers take it
  // without a decoder.
  function automatic logic [31:0] first_set(logic [31:0] bits);
    logic [31:0] upto;
    upto = bits;
    for (int span = 1; span < 32; span = span * 2) begin
      upto = upto | (upto << span);
    end
    return bits & ~(upto << 1);
  endfunction

  function automatic logic [31:0] round_robin(logic [31:0] bits, logic [4:0] last);
    logic [31:0] above;
    for (int i = 0; i < 32; i++) begin
      above[i] = bits[i] && (5'(i) > last);
    end
    return (|above) ? first_set(above) : first_set(bits);
  endfunction

  function automatic logic [4:0] encode(logic [31:0] hot);
    logic [4:0] number;
    number = '0;
    for (int i = 0; i < 32; i++) begin
      number |= {5{hot[i]}} & 5'(i);
    end
    return number;
  endfunction

  logic [31:0] ready_q [GROUPS];
  logic [31:0] busy_q [GROUPS];
  logic [4:0]  last_bit_q [GROUPS];
  logic [GROUPS-1:0] group_any;
  logic [GROUPS-1:0] group_enable;
  logic [GROUPS-1:0] group_clk;

  // first level: a group with ready slots
  logic              group_valid_q;
  logic [4:0]        group_q;
  logic [GROUPS-1:0] group_hot_q;
  logic [4:0]        last_group_q;
  logic [GROUPS-1:0] group_choice;
  logic [4:0]        group_number;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |ready_q[g];
    end
    group_choice = round_robin(group_any, last_group_q);
    group_number = encode(group_choice);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid_q <= 1'b0;
      last_group_q <= '0;
    end else begin
      group_valid_q <= |group_any;
      if (|group_any) begin
        group_q <= group_number;
        group_hot_q <= group_choice;
        last_group_q <= group_number;
      end
    end
  end

  // second level: a slot of that group
  logic [3:0]        credits_q;
  logic [31:0]       candidates;
  logic [4:0]        candidate_last;
  logic [31:0]       bit_choice;
  logic              pick;
  logic [GROUPS-1:0] pick_group_hot_q;
  logic [31:0]       pick_bit_hot_q;

  // claims of the last cycle
  logic [GROUPS-1:0] claim_group_hot_q;
  logic [31:0]       claim_bit_hot_q;
  logic              claim_tried_q;

  // The group is selected by its one-hot copy, which spreads the select over
  // 32 registers instead of five. The bitmaps take a claim one cycle after
  // it is made, so its group leaves the claimed slot out here. A slot whose
  // claim failed is left out too, for one cycle, which keeps the decision of
  // the claim off this path.
  always_comb begin
    candidates = '0;
    candidate_last = '0;
    for (int g = 0; g < GROUPS; g++) begin
      candidates |= {32{group_hot_q[g]}} & ready_q[g] & ~({32{claim_tried_q && claim_group_hot_q[g]}} & claim_bit_hot_q);
      candidate_last |= {5{group_hot_q[g]}} & last_bit_q[g];
    end
  end

  // The bitmaps take a pick one cycle after it is made, so the search
  // leaves out the slot picked last.
  always_comb begin
    logic [31:0] search;
    search = candidates;
    if (pick_valid && pick_slot[9:5] == group_q) begin
      search = search & ~pick_bit_hot_q;
    end
    bit_choice = round_robin(search, candidate_last);
    pick = group_valid_q && (|search) && credits_q > 4'(claim_ok) && !halted_q;
  end

  // walk claims
  // A claim is decided on the bitmaps of its cycle and applied in the next,
  // as a pick is. A ready slot may have a pick on its way into the bitmaps,
  // so only a slot that is neither ready nor busy can be claimed. Each group
  // looks up its own bit, so the bitmaps need not reach one place.
  logic [GROUPS-1:0] claim_group_hot;
  logic [31:0]       claim_bit_hot;
  logic [GROUPS-1:0] claim_taken;
  logic              claim;

  always_comb begin
    claim_group_hot = GROUPS'(1) << claim_slot[9:5];
    claim_bit_hot = 32'd1 << claim_slot[4:0];
    for (int g = 0; g < GROUPS; g++) begin
      claim_taken[g] = claim_group_hot[g] && |((ready_q[g] | busy_q[g]) & claim_bit_hot);
    end
    claim = claim_valid && !(|claim_taken) && !halted_q && credits_q > 4'(pick) + 4'(claim_ok);
  end

  always_ff @(posedge clk) begin
    claim_ok <= rst_n & claim;
    claim_group_hot_q <= claim_group_hot;
    claim_bit_hot_q <= claim_bit_hot;
    claim_tried_q <= rst_n & claim_valid;
  end

  // Picks and claims stop when every wake buffer entry is held by a read in
  // flight or a wake.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_q <= 4'(WAKE_CREDITS);
      pick_valid <= 1'b0;
      pick_group_hot_q <= '0;
    end else begin
      credits_q <= credits_q - 4'(pick) - 4'(claim_ok) + 4'(wake_taken_q);
      pick_valid <= pick;
      pick_group_hot_q <= {GROUPS{pick}} & group_hot_q;
    end
    pick_slot <= {group_q, encode(bit_choice)};
    pick_bit_hot_q <= bit_choice;
  end

  // bitmaps, in clock-gated groups of 32
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [31:0] ready_bits_q;
    logic [31:0] busy_bits_q;
    logic [4:0]  last_q;
    logic [31:0] arm;
    logic [31:0] clear;
    logic [31:0] picked;
    logic [31:0] claimed;
    logic [31:0] busy_left;

    assign group_enable[g] = !rst_n || (arm_a_q.valid && arm_a_q.slot[9:5] == 5'(g))
                             || (arm_b_q.valid && arm_b_q.slot[9:5] == 5'(g))
                             || (clear_q.valid && clear_q.slot[9:5] == 5'(g))
                             || (claim_ok && claim_group_hot_q[g])
                             || pick_group_hot_q[g];

    tufa_clock_gate u_gate (
      .clk     (clk),
      .enable  (group_enable[g]),
      .scan_en (scan_en),
      .gclk    (group_clk[g])
    );

    always_comb begin
      for (int i = 0; i < 32; i++) begin
        arm[i] = (arm_a_q.valid && arm_a_q.slot == 10'(32 * g + i))
                 || (arm_b_q.valid && arm_b_q.slot == 10'(32 * g + i));
        clear[i] = clear_q.valid && clear_q.slot == 10'(32 * g + i);
        picked[i] = pick_group_hot_q[g] && pick_bit_hot_q[i];
        claimed[i] = claim_ok && claim_group_hot_q[g] && claim_bit_hot_q[i];
      end
      busy_left = busy_bits_q & ~clear;
    end

    // A wake's own result clears busy before an arm of the same cycle is
    // looked at. Any other arm of a busy or just claimed slot is dropped,
    // since the wake in flight will see the return that caused it.
    always_ff @(posedge group_clk[g]) begin
      if (!rst_n) begin
        ready_bits_q <= '0;
        busy_bits_q <= '0;
        last_q <= '0;
      end else begin
        ready_bits_q <= (ready_bits_q | (arm & ~busy_left)) & ~picked & ~claimed;
        busy_bits_q <= busy_left | picked | claimed;
        if (pick_group_hot_q[g]) begin
          last_q <= pick_slot[4:0];
        end
      end
    end

    assign ready_q[g] = ready_bits_q;
    assign busy_q[g] = busy_bits_q;
    assign last_bit_q[g] = last_q;
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(wake_taken_q && credits_q == 4'(WAKE_CREDITS)))
        else $error("wake credit returned with none taken");
    end
  end

endmodule
