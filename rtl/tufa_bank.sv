// Context table bank: four ways of 128 sets and the update pipeline.
// One operation a cycle reads its set at edge 4 and is ECC corrected at 5,
// straight from the macros' read data. The writes of the four operations
// ahead of it replace the words it read: two from the update register and the
// history at 5, one from the update register at 6, and the last inside the
// one-cycle update loop at 7. The updated way is written at edge 8. After
// reset the bank writes empty entries to all 128 sets.
module tufa_bank
  import tufa_pkg::*;
#(
  parameter int NUM_BANKS = 4,
  parameter int BANK = 0
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         test_mode,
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

  localparam int BANK_BITS = bank_bits(NUM_BANKS);
  localparam int HISTORY = 2;

  typedef struct packed {
    logic       wrote;
    logic [6:0] set;
    logic [1:0] way;
    entry_t     entry;
  } write_t;

  // one way at the merge register: its entry and the flags that steer the loop
  typedef struct packed {
    entry_t      entry;
    logic        live;
    logic        tag_equal;
    logic        pending_zero;
    logic        pending_full;
    logic        pending_two;
    logic        head_equal;
    logic        fits;
    logic        excess;
  } way_entry_t;

  // one way as the update stage sees it
  typedef struct packed {
    entry_t      entry;
    logic        live;
    logic        tag_equal;
    logic        pending_zero;
    logic        pending_full;
    logic        pending_two;
    logic        head_equal;
    logic        fits;
    logic        excess;
    logic [11:0] credit_add;
    logic [11:0] credit_sub;
    logic [9:0]  pending_inc;
    logic [9:0]  pending_dec;
  } way_view_t;

  typedef struct packed {
    logic        valid;
    logic [1:0]  kind;
    logic [6:0]  set;
    logic [1:0]  way;
    logic [13:0] tag;
    logic [11:0] amount;
    logic [2:0]  early_status;
    logic        slot_valid;
    logic [9:0]  slot;
    logic        next_valid;
    logic [9:0]  next;
    logic        record_corrected;
    logic        over_limit;
    logic [11:0] headroom;
    logic        same_set_prev;
    logic        key_equal_prev;
    logic [22:0] key;
    logic [3:0]  corrected;
    logic [3:0]  uncorrectable;
  } merge_t;

  typedef struct packed {
    logic         valid;
    logic         allocated;
    logic [3:0]   way_hot;
    write_t       write;
    bank_result_t result;
  } update_t;

  function automatic way_entry_t make_way(entry_t entry, logic [11:0] amount, logic [11:0] headroom,
                                          logic [13:0] tag, logic [9:0] slot);
    way_entry_t way;
    way.entry = entry;
    way.live = (entry.credit != 12'd0) || (entry.pending != 10'd0);
    way.tag_equal = entry.tag == tag;
    way.pending_zero = entry.pending == 10'd0;
    way.pending_full = &entry.pending;
    way.pending_two = |entry.pending[9:1];
    way.head_equal = entry.head == slot;
    way.fits = entry.credit <= headroom;
    way.excess = amount > entry.credit;
    return way;
  endfunction

  // The sums of one way, formed in the update stage beside the target choice
  function automatic way_view_t make_view(way_entry_t way, logic [11:0] amount);
    way_view_t view;
    view.entry = way.entry;
    view.live = way.live;
    view.tag_equal = way.tag_equal;
    view.pending_zero = way.pending_zero;
    view.pending_full = way.pending_full;
    view.pending_two = way.pending_two;
    view.head_equal = way.head_equal;
    view.fits = way.fits;
    view.excess = way.excess;
    view.credit_add = way.entry.credit + amount;
    view.credit_sub = way.entry.credit - amount;
    view.pending_inc = way.entry.pending + 10'd1;
    view.pending_dec = way.entry.pending - 10'd1;
    return view;
  endfunction

  // The entry that an operation writes when the given way is its target.
  // Cases that write nothing leave any value here.
  function automatic entry_t updated_entry(way_view_t view, logic [1:0] kind, logic over_limit, logic [9:0] slot,
                                           logic [9:0] next);
    entry_t entry;
    entry = view.entry;
    case (kind)
      KIND_REQUEST: begin
        if (view.pending_zero && view.fits) begin
          entry.credit = view.credit_add;
        end else begin
          entry.pending = view.pending_inc;
          entry.tail = slot;
          if (view.pending_zero) begin
            entry.head = slot;
          end
        end
      end
      KIND_RETURN: begin
        entry.credit = view.excess ? 12'd0 : view.credit_sub;
      end
      default: begin
        if (!over_limit) begin
          entry.credit = view.credit_add;
        end
        entry.pending = view.pending_dec;
        entry.head = next;
      end
    endcase
    return entry;
  endfunction

  logic         gated_clk;
  logic         pipe_enable;
  logic         op3_clk;
  logic         op4_clk;
  logic         op5_clk;
  logic         merge_clk;
  logic         update_clk;
  logic         history_clk;

  bank_op_t     op2_q;
  bank_op_t     op3_q;
  bank_op_t     op4_q;
  bank_op_t     op5_q;
  entry_t       entry5_q [WAYS];
  logic [3:0]   corrected5_q;
  logic [3:0]   uncorrectable5_q;
  logic [11:0]  headroom5_q;
  logic         set_match5_q;
  logic [3:0]   forwarded5_q;
  merge_t       merge_q;
  way_entry_t   view_q [WAYS];
  update_t      update_q;
  write_t       history_q [1:HISTORY-1];
  write_t       history [HISTORY];

  // Each stage's data registers load only when an operation enters them, on
  // a clock gate of their own. Their valid bits and write flags run on the
  // bank's clock gate, and the stage registers are read through views with
  // those bits put back in.
  logic         op3_valid_q;
  logic         op4_valid_q;
  logic         op5_valid_q;
  logic         merge_valid_q;
  logic         update_valid_q;
  logic         update_wrote_q;
  logic         result_valid_q;
  logic         history_wrote_q [1:HISTORY-1];
  bank_op_t     op3;
  bank_op_t     op4;
  bank_op_t     op5;
  merge_t       merge;
  update_t      update;
  merge_t       merge_next;
  update_t      update_next;

  logic         clearing_q;
  logic [6:0]   clear_set_q;

  logic         inject_armed_q;
  logic         inject_table_q;
  logic [2:0]   inject_unit_q;
  logic [5:0]   inject_bit_a_q;
  logic [5:0]   inject_bit_b_q;
  logic         inject_flip_a_q;
  logic         inject_flip_b_q;
  logic         inject_used_q;

  // clock gates
  assign pipe_enable = !rst_n | clearing_q | op2_q.valid | op3_valid_q | op4_valid_q | op5_valid_q
                       | merge_valid_q | update_valid_q | history_wrote_q[1];

  tufa_clock_gate u_gate (
    .clk     (clk),
    .enable  (pipe_enable),
    .scan_en (scan_en),
    .gclk    (gated_clk)
  );

  tufa_clock_gate u_op3_gate (
    .clk     (clk),
    .enable  (op2_q.valid),
    .scan_en (scan_en),
    .gclk    (op3_clk)
  );

  tufa_clock_gate u_op4_gate (
    .clk     (clk),
    .enable  (op3_valid_q),
    .scan_en (scan_en),
    .gclk    (op4_clk)
  );

  tufa_clock_gate u_op5_gate (
    .clk     (clk),
    .enable  (op4_valid_q),
    .scan_en (scan_en),
    .gclk    (op5_clk)
  );

  tufa_clock_gate u_merge_gate (
    .clk     (clk),
    .enable  (op5_valid_q),
    .scan_en (scan_en),
    .gclk    (merge_clk)
  );

  tufa_clock_gate u_update_gate (
    .clk     (clk),
    .enable  (merge_valid_q),
    .scan_en (scan_en),
    .gclk    (update_clk)
  );

  tufa_clock_gate u_history_gate (
    .clk     (clk),
    .enable  (update_wrote_q),
    .scan_en (scan_en),
    .gclk    (history_clk)
  );

  always_comb begin
    op3 = op3_q;
    op3.valid = op3_valid_q;
    op4 = op4_q;
    op4.valid = op4_valid_q;
    op5 = op5_q;
    op5.valid = op5_valid_q;
    merge = merge_q;
    merge.valid = merge_valid_q;
    update = update_q;
    update.valid = update_valid_q;
    update.write.wrote = update_wrote_q;
    update.result.valid = result_valid_q;
  end

  // valid bits and write flags
  always_ff @(posedge gated_clk) begin
    op3_valid_q <= rst_n & op2_q.valid;
    op4_valid_q <= rst_n & op3_valid_q;
    op5_valid_q <= rst_n & op4_valid_q;
    merge_valid_q <= rst_n & merge_next.valid;
    update_valid_q <= rst_n & update_next.valid;
    update_wrote_q <= rst_n & update_next.write.wrote;
    result_valid_q <= rst_n & update_next.result.valid;
    history_wrote_q[1] <= rst_n & update_wrote_q;
    for (int j = 2; j < HISTORY; j++) begin
      history_wrote_q[j] <= rst_n & history_wrote_q[j - 1];
    end
  end

  // bank input register
  always_ff @(posedge clk) begin
    if (lane_a_here) begin
      op2_q <= lane_a;
    end else begin
      op2_q <= lane_b;
    end
    op2_q.valid <= rst_n & (lane_a_here | lane_b_here);
  end

  // the injection request
  always_ff @(posedge clk) begin
    inject_armed_q <= rst_n & inject_armed;
    inject_table_q <= inject_table;
    inject_unit_q <= inject_unit;
    inject_bit_a_q <= inject_bit_a;
    inject_bit_b_q <= inject_bit_b;
    inject_flip_a_q <= inject_flip_a;
    inject_flip_b_q <= inject_flip_b;
  end

  // table clear after reset
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      clearing_q <= 1'b1;
      clear_set_q <= '0;
    end else if (clearing_q) begin
      clear_set_q <= clear_set_q + 7'd1;
      if (clear_set_q == 7'd127) begin
        clearing_q <= 1'b0;
      end
    end
  end

  assign clear_done = !clearing_q;

  // macros
  logic [63:0] read_data [WAYS];
  logic [63:0] write_data;
  logic [63:0] flip_mask;
  logic        inject_go;
  logic        inject_now;

  assign inject_go = inject_armed_q & !inject_table_q & (inject_unit_q == 3'(BANK)) & !inject_used_q;
  assign inject_now = inject_go & update.write.wrote & !clearing_q;
  assign flip_mask = ({63'b0, inject_flip_a_q} << inject_bit_a_q) | ({63'b0, inject_flip_b_q} << inject_bit_b_q);

  always_comb begin
    write_data = entry_encode(update.write.entry);
    if (inject_now) begin
      write_data = write_data ^ flip_mask;
    end
    if (clearing_q) begin
      write_data = '0;
    end
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    tufa_sram_1r1w_128x64 u_ram (
      .clk       (clk),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .rd_en     (op3.valid),
      .rd_addr   (op3.set),
      .rd_data   (read_data[w]),
      .wr_en     (clearing_q | (update.write.wrote & (update.write.way == 2'(w)))),
      .wr_addr   (clearing_q ? clear_set_q : update.write.set),
      .wr_data   (write_data),
      .wr_mask   ('1)
    );
  end

  // The flip is applied once per arming. The CSR drops ARMED a few cycles
  // after the pulse, so the bank remembers that it has used this one.
  always_ff @(posedge clk) begin
    if (!inject_armed_q) begin
      inject_used_q <= 1'b0;
    end else if (inject_now) begin
      inject_used_q <= 1'b1;
    end
  end

  assign inject_applied = inject_now;

  // read stages: the macros read at edge 4, from the address in op3
  always_ff @(posedge op3_clk) begin
    op3_q <= op2_q;
  end

  always_ff @(posedge op4_clk) begin
    op4_q <= op3;
  end

  // history of written ways, youngest first
  always_comb begin
    history[0] = update.write;
    for (int j = 1; j < HISTORY; j++) begin
      history[j] = history_q[j];
      history[j].wrote = history_wrote_q[j];
    end
  end

  always_ff @(posedge history_clk) begin
    history_q[1] <= history[0];
  end

  // ECC correction, straight from the macros' read data
  code_result_t decoded [WAYS];
  logic [12:0]  request_room;
  entry_t       older [WAYS];
  logic [3:0]   older_forwarded;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      decoded[w] = entry_decode(read_data[w]);
    end
    request_room = {1'b0, op4.limit} - {1'b0, op4.amount};
  end

  // An operation takes the writes of the four operations ahead of it in
  // place of the memory word. The fourth wrote on the edge of the read, which
  // leaves that word undefined, and it and the third are in the history now
  // and are merged here. The second is in the merge register and is merged
  // in the next stage, and the first in the update stage.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      older[w] = decoded[w].data[55:0];
      older_forwarded[w] = 1'b0;
      for (int j = HISTORY - 1; j >= 0; j--) begin
        if (history[j].wrote && history[j].set == op4.set && history[j].way == 2'(w)) begin
          older[w] = history[j].entry;
          older_forwarded[w] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge op5_clk) begin
    op5_q <= op4;
    for (int w = 0; w < WAYS; w++) begin
      entry5_q[w] <= older[w];
      corrected5_q[w] <= decoded[w].corrected;
      uncorrectable5_q[w] <= decoded[w].uncorrectable;
    end
    headroom5_q <= request_room[11:0];
    set_match5_q <= merge.set == op4.set;
    forwarded5_q <= older_forwarded;
  end

  // merge stage: forwarding from the youngest write, whose liveness and key
  // equality are formed beside those of the ways and chosen afterwards
  logic [3:0]  forwarded;
  way_entry_t  young_way;
  way_entry_t  view_next [WAYS];
  logic [13:0] key_tag_next;
  logic        young_target;
  logic [12:0] stored_room;
  logic [12:0] young_room;
  logic [12:0] wake_room;
  logic [11:0] headroom_next;

  // A wake's limit follows the VC in the stored tag, which does not change
  // while the context is live. It is taken here from the corrected entry with
  // every earlier write merged in, so correction needs no retry. The headroom
  // is formed for the stored and the youngest entry and chosen afterwards,
  // to keep the forwarding select off the limit lookup.
  function automatic logic [12:0] room(logic [13:0] tag, logic [95:0] limits, logic [11:0] amount);
    logic [2:0] vc;
    vc = tag_vc(tag, NUM_BANKS);
    return {1'b0, limits[12 * vc +: 12]} - {1'b0, amount};
  endfunction

  always_comb begin
    young_target = history[0].wrote && set_match5_q && update.way_hot[op5.way];
    stored_room = room(entry5_q[op5.way].tag, vc_limit, op5.amount);
    young_room = room(history[0].entry.tag, vc_limit, op5.amount);
    wake_room = young_target ? young_room : stored_room;
    headroom_next = (op5.kind == KIND_WAKE) ? wake_room[11:0] : headroom5_q;
  end

  always_comb begin
    young_way = make_way(history[0].entry, op5.amount, headroom_next, op5.tag, op5.slot);
    for (int w = 0; w < WAYS; w++) begin
      view_next[w] = make_way(entry5_q[w], op5.amount, headroom_next, op5.tag, op5.slot);
      forwarded[w] = forwarded5_q[w];
      if (history[0].wrote && set_match5_q && update.way_hot[w]) begin
        view_next[w] = young_way;
        forwarded[w] = 1'b1;
      end
    end
  end

  always_comb begin
    if (op5.kind == KIND_WAKE) begin
      key_tag_next = view_next[op5.way].entry.tag;
    end else begin
      key_tag_next = op5.tag;
    end
    merge_next.valid = op5.valid;
    merge_next.kind = op5.kind;
    merge_next.set = op5.set;
    merge_next.way = op5.way;
    merge_next.tag = op5.tag;
    merge_next.amount = op5.amount;
    merge_next.early_status = op5.early_status;
    merge_next.slot_valid = op5.slot_valid;
    merge_next.slot = op5.slot;
    merge_next.next_valid = op5.next_valid;
    merge_next.next = op5.next;
    merge_next.record_corrected = op5.record_corrected;
    merge_next.over_limit = (op5.kind == KIND_WAKE) & wake_room[12];
    merge_next.headroom = headroom_next;
    merge_next.same_set_prev = merge.valid && (merge.set == op5.set);
    merge_next.key_equal_prev = merge.tag == op5.tag;
    merge_next.key = rebuild_key(key_tag_next, 10'({op5.set, BANK_BITS'(BANK)}), NUM_BANKS);
    merge_next.corrected = corrected5_q & ~forwarded;
    merge_next.uncorrectable = uncorrectable5_q & ~forwarded;
  end

  always_ff @(posedge merge_clk) begin
    merge_q <= merge_next;
    for (int w = 0; w < WAYS; w++) begin
      view_q[w] <= view_next[w];
    end
  end

  // update stage, the one-cycle loop
  logic [3:0]   prev_mask;
  way_view_t    prev_view;
  way_view_t    way_view [WAYS];
  entry_t       prev_entry;
  logic [3:0]   live_now;
  logic [3:0]   hit_now;
  logic [3:0]   free_now;
  logic [3:0]   first_free;
  logic         hit_any;
  logic         set_full;
  logic [3:0]   target;
  logic         use_prev;
  way_view_t    chosen;
  entry_t       updated [WAYS + 1];
  entry_t       chosen_update;
  logic [3:0]   corrected_now;
  logic [3:0]   uncorrectable_now;
  logic [3:0]   writeback_onehot;
  entry_t       writeback_entry;
  logic         uses_data;
  logic         error_hit;
  logic         modify;
  logic         allocated;
  entry_t       new_entry;
  bank_result_t result_next;

  // The operation ahead wrote at most one way of this set. Its entry and
  // flags replace that way's view here, and its ECC flags no longer apply.
  assign prev_entry = update.write.entry;
  assign prev_mask = (merge.same_set_prev && update.write.wrote) ? update.way_hot : 4'b0000;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_view[w] = make_view(view_q[w], merge.amount);
    end
    prev_view = make_view(make_way(prev_entry, merge.amount, merge.headroom, merge.tag, merge.slot), merge.amount);
    if (update.allocated) begin
      prev_view.tag_equal = merge.key_equal_prev;
    end else begin
      prev_view.tag_equal = 1'b0;
      for (int w = 0; w < WAYS; w++) begin
        prev_view.tag_equal = prev_view.tag_equal | (update.way_hot[w] & view_q[w].tag_equal);
      end
    end
  end

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      if (prev_mask[w]) begin
        live_now[w] = prev_view.live;
        hit_now[w] = prev_view.live & prev_view.tag_equal;
      end else begin
        live_now[w] = view_q[w].live;
        hit_now[w] = view_q[w].live & view_q[w].tag_equal;
      end
    end
    hit_any = |hit_now;
    free_now = ~live_now;
    first_free = free_now & ~(free_now - 4'd1);
    set_full = ~|free_now;
    corrected_now = merge.corrected & ~prev_mask;
    uncorrectable_now = merge.uncorrectable & ~prev_mask;
  end

  always_comb begin
    case (merge.kind)
      KIND_REQUEST: target = hit_any ? hit_now : first_free;
      KIND_RETURN: target = hit_now;
      default: target = 4'b0001 << merge.way;
    endcase
    use_prev = |(target & prev_mask);
    chosen = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (target[w]) begin
        chosen = chosen | way_view[w];
      end
    end
    if (use_prev) begin
      chosen = prev_view;
    end
  end

  // Each candidate's update is formed ahead of the target choice, which
  // then only selects among them.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      updated[w] = updated_entry(way_view[w], merge.kind, merge.over_limit, merge.slot, merge.next);
    end
    updated[WAYS] = updated_entry(prev_view, merge.kind, merge.over_limit, merge.slot, merge.next);
    chosen_update = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (target[w] && !prev_mask[w]) begin
        chosen_update = chosen_update | updated[w];
      end
    end
    if (use_prev) begin
      chosen_update = chosen_update | updated[WAYS];
    end
  end

  // Requests and returns compare every way, so an error in any way counts.
  // A wake touches only its own way. Rejected requests use no data.
  always_comb begin
    uses_data = !(merge.kind == KIND_REQUEST && merge.early_status != STATUS_GRANT);
    if (merge.kind == KIND_WAKE) begin
      error_hit = |(uncorrectable_now & target);
      writeback_onehot = corrected_now & target;
    end else begin
      error_hit = |uncorrectable_now;
      writeback_onehot = corrected_now & ~(corrected_now - 4'd1);
    end
    writeback_entry = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (writeback_onehot[w]) begin
        writeback_entry = writeback_entry | view_q[w].entry;
      end
    end
  end

  always_comb begin
    modify = 1'b0;
    allocated = 1'b0;
    new_entry = chosen_update;
    result_next = '0;
    result_next.valid = merge.valid;
    result_next.status = STATUS_GRANT;
    result_next.key = merge.key;
    result_next.amount = merge.amount;
    // The merge takes the tag of a request or wake from its own delay line.
    result_next.rtag = '0;
    result_next.slot = merge.slot;
    result_next.context_index = 12'({BANK_BITS'(BANK), merge.set, 2'b00});
    result_next.link_slot = chosen.entry.tail;

    case (merge.kind)
      KIND_REQUEST: begin
        result_next.lane_a = 1'b1;
        result_next.request = 1'b1;
        result_next.respond = 1'b1;
        if (merge.early_status != STATUS_GRANT) begin
          result_next.status = merge.early_status;
        end else if (error_hit) begin
          result_next.status = STATUS_ECC;
        end else if (!hit_any && set_full) begin
          result_next.status = STATUS_SET_FULL;
        end else if (!hit_any) begin
          modify = 1'b1;
          allocated = 1'b1;
          new_entry = '0;
          new_entry.tag = merge.tag;
          new_entry.credit = merge.amount;
        end else if (chosen.pending_zero && chosen.fits) begin
          modify = 1'b1;
        end else if (chosen.pending_full) begin
          result_next.status = STATUS_PENDING_FULL;
        end else if (!merge.slot_valid) begin
          result_next.status = STATUS_WAITQ_FULL;
        end else begin
          modify = 1'b1;
          result_next.link = !chosen.pending_zero;
          result_next.respond = 1'b0;
          result_next.write_record = 1'b1;
          result_next.queued = 1'b1;
        end
        result_next.free_slot = merge.slot_valid & !result_next.queued;
      end

      KIND_RETURN: begin
        if (error_hit) begin
          modify = 1'b0;
        end else if (!hit_any) begin
          result_next.return_error = 1'b1;
        end else begin
          modify = 1'b1;
          result_next.return_error = chosen.excess;
          result_next.arm = !chosen.pending_zero;
          result_next.arm_slot = chosen.entry.head;
        end
      end

      default: begin
        result_next.lane_a = 1'b1;
        result_next.clear_busy = 1'b1;
        if (merge.early_status == STATUS_ECC || error_hit) begin
          result_next.respond = 1'b1;
          result_next.status = STATUS_ECC;
        end else if (!chosen.head_equal) begin
          // a walked wake behind one that did not fit
          modify = 1'b0;
        end else if (!merge.next_valid && chosen.pending_two) begin
          // the link to the next record was not readable yet
          result_next.arm = 1'b1;
          result_next.arm_slot = merge.slot;
        end else if (merge.over_limit || chosen.fits) begin
          modify = 1'b1;
          result_next.respond = 1'b1;
          if (merge.over_limit) begin
            result_next.status = STATUS_VC_LIMIT;
          end
          result_next.free_slot = 1'b1;
          result_next.arm = chosen.pending_two;
          result_next.arm_slot = merge.next;
          result_next.woken = 1'b1;
        end else begin
          result_next.stalled = 1'b1;
        end
      end
    endcase

    result_next.context_index[1:0] = (target[1] | target[3]) ? {target[3], 1'b1} : {target[2], 1'b0};
    result_next.corrected = uses_data & ((|(corrected_now & (merge.kind == KIND_WAKE ? target : 4'hF)))
                                         | (merge.kind == KIND_WAKE && merge.record_corrected));
    result_next.uncorrectable = uses_data & (error_hit
                                             | (merge.kind == KIND_WAKE && merge.early_status == STATUS_ECC));
  end

  // A corrected way is written back when the operation writes nothing else.
  always_comb begin
    update_next.valid = merge.valid;
    update_next.allocated = allocated;
    update_next.write.set = merge.set;
    update_next.result = result_next;
    if (modify) begin
      update_next.way_hot = target;
      update_next.write.wrote = merge.valid;
      update_next.write.way = result_next.context_index[1:0];
      update_next.write.entry = new_entry;
    end else begin
      update_next.way_hot = writeback_onehot;
      update_next.write.wrote = merge.valid & uses_data & !error_hit & (|writeback_onehot);
      update_next.write.way = (writeback_onehot[1] | writeback_onehot[3]) ? {writeback_onehot[3], 1'b1}
                                                                           : {writeback_onehot[2], 1'b0};
      update_next.write.entry = writeback_entry;
    end
  end

  always_ff @(posedge update_clk) begin
    update_q <= update_next;
  end

  assign result = update.result;

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(lane_a_here && lane_b_here))
        else $error("both lanes sent to bank %0d", BANK);
      assert (!(merge.valid && merge.kind == KIND_WAKE && merge.early_status == STATUS_GRANT
                && !error_hit && chosen.pending_zero))
        else $error("wake for an empty list in bank %0d", BANK);
      assert ($onehot0(hit_now) || !merge.valid || merge.kind == KIND_WAKE)
        else $error("two ways hit in bank %0d", BANK);
    end
  end

endmodule
