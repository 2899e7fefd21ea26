// Wake scheduler: ready and busy bitmaps of the 1,024 waiting slots and a
// two-level round-robin picker. An arm sets a slot ready unless its wake is
// in flight, a pick moves it from ready to busy, and the wake's result
// clears busy. The picker chooses a group of 32 slots in one cycle and a
// slot of that group in the next, so it sends slot numbers, one a cycle.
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
  output logic       pick_valid,
  output logic [9:0] pick_slot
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
  function automatic logic [5:0] round_robin(logic [31:0] bits, logic [4:0] last);
    logic [31:0] above;
    logic [5:0]  choice;
    for (int i = 0; i < 32; i++) begin
      above[i] = bits[i] && (5'(i) > last);
    end
    choice = '0;
    for (int i = 31; i >= 0; i--) begin
      if (bits[i]) begin
        choice = {1'b1, 5'(i)};
      end
    end
    for (int i = 31; i >= 0; i--) begin
      if (above[i]) begin
        choice = {1'b1, 5'(i)};
      end
    end
    return choice;
  endfunction

  logic [31:0] ready_q [GROUPS];
  logic [4:0]  last_bit_q [GROUPS];
  logic [GROUPS-1:0] group_any;
  logic [GROUPS-1:0] group_enable;
  logic [GROUPS-1:0] group_clk;

  // first level: a group with ready slots
  logic       group_valid_q;
  logic [4:0] group_q;
  logic [4:0] last_group_q;
  logic [5:0] group_choice;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |ready_q[g];
    end
    group_choice = round_robin(group_any, last_group_q);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid_q <= 1'b0;
      last_group_q <= '0;
    end else begin
      group_valid_q <= group_choice[5];
      if (group_choice[5]) begin
        group_q <= group_choice[4:0];
        last_group_q <= group_choice[4:0];
      end
    end
  end

  // second level: a slot of that group
  logic [3:0]  credits_q;
  logic [31:0] candidates;
  logic [5:0]  bit_choice;
  logic        pick;

  // The bitmaps take a pick one cycle after it is made, so the search
  // leaves out the slot picked last.
  always_comb begin
    candidates = ready_q[group_q];
    if (pick_valid && pick_slot[9:5] == group_q) begin
      candidates[pick_slot[4:0]] = 1'b0;
    end
    bit_choice = round_robin(candidates, last_bit_q[group_q]);
    pick = group_valid_q && bit_choice[5] && credits_q != 4'd0 && !halted_q;
  end

  // Picks stop when every wake buffer entry is held by a read in flight or a wake.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_q <= 4'(WAKE_CREDITS);
      pick_valid <= 1'b0;
    end else begin
      credits_q <= credits_q - 4'(pick) + 4'(wake_taken_q);
      pick_valid <= pick;
    end
    pick_slot <= {group_q, bit_choice[4:0]};
  end

  // bitmaps, in clock-gated groups of 32
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [31:0] ready_bits_q;
    logic [31:0] busy_bits_q;
    logic [4:0]  last_q;
    logic [31:0] arm;
    logic [31:0] clear;
    logic [31:0] picked;
    logic [31:0] busy_left;

    assign group_enable[g] = !rst_n || (arm_a_q.valid && arm_a_q.slot[9:5] == 5'(g))
                             || (arm_b_q.valid && arm_b_q.slot[9:5] == 5'(g))
                             || (clear_q.valid && clear_q.slot[9:5] == 5'(g))
                             || (pick_valid && pick_slot[9:5] == 5'(g));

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
        picked[i] = pick_valid && pick_slot == 10'(32 * g + i);
      end
      busy_left = busy_bits_q & ~clear;
    end

    // A wake's own result clears busy before an arm of the same cycle is
    // looked at. Any other arm of a busy slot is dropped, since the wake in
    // flight will see the return that caused it.
    always_ff @(posedge group_clk[g]) begin
      if (!rst_n) begin
        ready_bits_q <= '0;
        busy_bits_q <= '0;
        last_q <= '0;
      end else begin
        ready_bits_q <= (ready_bits_q | (arm & ~busy_left)) & ~picked;
        busy_bits_q <= busy_left | picked;
        if (|picked) begin
          last_q <= pick_slot[4:0];
        end
      end
    end

    assign ready_q[g] = ready_bits_q;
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
