// Free waiting slots. A bitmap of 1,024 flops, grouped by macro, feeds a
// two-entry offer queue for the crossbar. Each cycle with room in the queue
// one macro is searched for its lowest free slot, the macros taken in turn
// among those that have one. Slots in the queue are out of the bitmap.
module tufa_slot_alloc (
  input  logic       clk,
  input  logic       scan_en,
  input  logic       rst_n,
  input  logic       free_valid,
  input  logic [9:0] free_slot,
  output logic       offer_valid,
  output logic [9:0] offer_slot,
  input  logic       offer_take
);

  localparam int GROUPS = 32;

  // Bit {m, w} of the bitmap is slot {w, m}: macro m, word w.
  logic [1023:0] free_q;
  logic [1023:0] free_next;
  logic [GROUPS-1:0] group_enable;
  logic [GROUPS-1:0] group_clk;

  logic [7:0]   has_free;
  logic         search_valid_q;
  logic [2:0]   search_macro_q;
  logic [7:0]   search_hot_q;
  logic [2:0]   next_macro;
  logic         next_valid;
  logic         search_enable;
  logic [127:0] search_bits;
  logic         found;
  logic [6:0]   found_word;

  logic [9:0]   offer_q [2];
  logic [1:0]   offer_count_q;

  logic       found_q;
  logic [9:0] found_bit_q;
  logic       search_any;
  logic       search_spare;

  // The slot found in the cycle before is still in the bitmap, so it is
  // masked out of has_free. The macro being searched is chosen again only if
  // it keeps a second free slot, since the one found now is gone by then.
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      logic [127:0] macro_bits;
      macro_bits = free_q[128 * m +: 128];
      if (found_q && found_bit_q[9:7] == 3'(m)) begin
        macro_bits[found_bit_q[6:0]] = 1'b0;
      end
      has_free[m] = |macro_bits;
    end
  end

  // next macro with a free slot after the one being searched
  always_comb begin
    next_valid = |(has_free & ~search_hot_q)
                 || (search_enable ? search_spare : search_any);
    next_macro = search_macro_q;
    for (int step = 7; step >= 1; step--) begin
      if (has_free[3'(search_macro_q + 3'(step))]) begin
        next_macro = search_macro_q + 3'(step);
      end
    end
  end

  // The bitmap clears a found slot one cycle later, so the search leaves out
  // the slot found last. The macro is selected by a one-hot copy of its
  // number, which spreads the select of 128 bits over eight registers.
  always_comb begin
    search_bits = '0;
    for (int m = 0; m < 8; m++) begin
      search_bits |= {128{search_hot_q[m]}} & free_q[128 * m +: 128];
    end
    if (found_q && found_bit_q[9:7] == search_macro_q) begin
      search_bits[found_bit_q[6:0]] = 1'b0;
    end
  end

  assign search_enable = search_valid_q && offer_count_q <= 2'd1;

  // lowest free word, by groups of eight
  logic [15:0] word_group_any;
  logic [15:0] word_group_spare;
  logic [2:0]  word_group_first [16];

  always_comb begin
    logic seen;

    for (int g = 0; g < 16; g++) begin
      word_group_any[g] = |search_bits[8 * g +: 8];
      word_group_spare[g] = 1'b0;
      word_group_first[g] = 3'd0;
      for (int b = 7; b >= 0; b--) begin
        if (search_bits[8 * g + b]) begin
          word_group_first[g] = 3'(b);
        end
      end
      seen = 1'b0;
      for (int b = 0; b < 8; b++) begin
        word_group_spare[g] |= search_bits[8 * g + b] && seen;
        seen |= search_bits[8 * g + b];
      end
    end

    // at least two free slots in the searched macro
    search_any = |word_group_any;
    search_spare = |word_group_spare;
    seen = 1'b0;
    for (int g = 0; g < 16; g++) begin
      search_spare |= word_group_any[g] && seen;
      seen |= word_group_any[g];
    end

    found = search_enable && search_any;
    found_word = '0;
    for (int g = 15; g >= 0; g--) begin
      if (word_group_any[g]) begin
        found_word = {4'(g), word_group_first[g]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_valid_q <= 1'b0;
      search_macro_q <= '0;
      search_hot_q <= 8'd1;
    end else if (search_enable || !search_valid_q) begin
      search_valid_q <= next_valid;
      search_macro_q <= next_macro;
      search_hot_q <= 8'd1 << next_macro;
    end
  end

  // offer queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_count_q <= '0;
    end else begin
      offer_count_q <= offer_count_q + 2'(found) - 2'(offer_take);
    end
    if (offer_take) begin
      offer_q[0] <= offer_q[1];
    end
    if (found) begin
      if (offer_count_q == 2'(offer_take)) begin
        offer_q[0] <= {found_word, search_macro_q};
      end else begin
        offer_q[1] <= {found_word, search_macro_q};
      end
    end
  end

  assign offer_valid = offer_count_q != 2'd0;
  assign offer_slot = offer_q[0];

  // bitmap, in clock-gated groups of 32
  logic [9:0] free_bit;

  assign free_bit = {free_slot[2:0], free_slot[9:3]};

  always_ff @(posedge clk) begin
    found_q <= rst_n & found;
    found_bit_q <= {search_macro_q, found_word};
  end

  always_comb begin
    for (int i = 0; i < 1024; i++) begin
      free_next[i] = free_q[i];
      if (found_q && found_bit_q == 10'(i)) begin
        free_next[i] = 1'b0;
      end
      if (free_valid && free_bit == 10'(i)) begin
        free_next[i] = 1'b1;
      end
      if (!rst_n) begin
        free_next[i] = 1'b1;
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_enable[g] = !rst_n || (found_q && found_bit_q[9:5] == 5'(g))
                        || (free_valid && free_bit[9:5] == 5'(g));
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    tufa_clock_gate u_gate (
      .clk     (clk),
      .enable  (group_enable[g]),
      .scan_en (scan_en),
      .gclk    (group_clk[g])
    );

    logic [31:0] free_bits_q;

    always_ff @(posedge group_clk[g]) begin
      free_bits_q <= free_next[32 * g +: 32];
    end

    assign free_q[32 * g +: 32] = free_bits_q;
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(free_valid && free_q[free_bit]))
        else $error("slot %0d freed twice", free_slot);
      assert (!(offer_take && offer_count_q == 2'd0))
        else $error("empty offer taken");
      assert (!(search_enable && !search_any))
        else $error("search of macro %0d found no free slot", search_macro_q);
    end
  end

endmodule
