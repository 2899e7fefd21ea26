// Context table bank: four ways of 128 sets and the update pipeline.
// One operation a cycle reads its set at edge 3 and is ECC corrected at 5.
// The writes of the five operations ahead of it replace the words it read:
// three from the history at 5, one from the update register at 6, and the
// last inside the one-cycle update loop at 7. The updated way is written at
// edge 8. After reset the bank writes empty entries to all 128 sets.
module tufa_bank
  import tufa_pkg::*;
#(
  parameter int NUM_BANKS = 4,
  parameter int BANK = 0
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

  localparam int BANK_BITS = bank_bits(NUM_BANKS);
  localparam int HISTORY = 3;

  typedef struct packed {
    logic       wrote;
    logic [6:0] set;
    logic [1:0] way;
    entry_t     entry;
  } write_t;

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
    logic [15:0] rtag;
    logic [2:0]  early_status;
    logic        slot_valid;
    logic [9:0]  slot;
    logic        next_valid;
    logic [9:0]  next;
    logic        record_corrected;
    logic        over_limit;
    logic        vc_changed;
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

  function automatic way_view_t make_view(entry_t entry, logic [11:0] amount, logic [11:0] headroom,
                                          logic [13:0] tag, logic [9:0] slot);
    way_view_t view;
    view.entry = entry;
    view.live = (entry.credit != 12'd0) || (entry.pending != 10'd0);
    view.tag_equal = entry.tag == tag;
    view.pending_zero = entry.pending == 10'd0;
    view.pending_full = &entry.pending;
    view.pending_two = |entry.pending[9:1];
    view.head_equal = entry.head == slot;
    view.fits = entry.credit <= headroom;
    view.excess = amount > entry.credit;
    view.credit_add = entry.credit + amount;
    view.credit_sub = entry.credit - amount;
    view.pending_inc = entry.pending + 10'd1;
    view.pending_dec = entry.pending - 10'd1;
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

  bank_op_t     op2_q;
  bank_op_t     op3_q;
  bank_op_t     op4_q;
  bank_op_t     op5_q;
  logic [63:0]  raw4_q [WAYS];
  logic         collided4_q;
  entry_t       entry5_q [WAYS];
  logic [3:0]   corrected5_q;
  logic [3:0]   uncorrectable5_q;
  logic [11:0]  headroom5_q;
  logic         over_limit5_q;
  logic         vc_changed5_q;
  logic         set_match5_q;
  logic [3:0]   forwarded5_q;
  merge_t       merge_q;
  way_view_t    view_q [WAYS];
  update_t      update_q;
  write_t       history_q [1:HISTORY-1];
  write_t       history [HISTORY];

  logic         clearing_q;
  logic [6:0]   clear_set_q;
  logic [95:0]  limit_q;

  logic         inject_armed_q;
  logic         inject_table_q;
  logic [2:0]   inject_unit_q;
  logic [5:0]   inject_bit_a_q;
  logic [5:0]   inject_bit_b_q;
  logic         inject_flip_a_q;
  logic         inject_flip_b_q;
  logic         inject_used_q;

  // clock gate
  assign pipe_enable = !rst_n | clearing_q | op2_q.valid | op3_q.valid | op4_q.valid | op5_q.valid
                       | merge_q.valid | update_q.valid | history_q[1].wrote | history_q[2].wrote;

  tufa_clock_gate u_gate (
    .clk     (clk),
    .enable  (pipe_enable),
    .scan_en (scan_en),
    .gclk    (gated_clk)
  );

  // bank input register
  always_ff @(posedge clk) begin
    if (lane_a_here) begin
      op2_q <= lane_a;
    end else begin
      op2_q <= lane_b;
    end
    op2_q.valid <= rst_n & (lane_a_here | lane_b_here);
  end

  // local copies of the VC limits and the injection request
  always_ff @(posedge clk) begin
    limit_q <= vc_limit;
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
  assign inject_now = inject_go & update_q.write.wrote & !clearing_q;
  assign flip_mask = ({63'b0, inject_flip_a_q} << inject_bit_a_q) | ({63'b0, inject_flip_b_q} << inject_bit_b_q);

  always_comb begin
    write_data = entry_encode(update_q.write.entry);
    if (inject_now) begin
      write_data = write_data ^ flip_mask;
    end
    if (clearing_q) begin
      write_data = '0;
    end
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    tufa_sram_1r1w_128x64 u_ram (
      .clk     (clk),
      .scan_en (scan_en),
      .rd_en   (op2_q.valid),
      .rd_addr (op2_q.set),
      .rd_data (read_data[w]),
      .wr_en   (clearing_q | (update_q.write.wrote & (update_q.write.way == 2'(w)))),
      .wr_addr (clearing_q ? clear_set_q : update_q.write.set),
      .wr_data (write_data),
      .wr_mask ('1)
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

  // read stages
  always_ff @(posedge gated_clk) begin
    op3_q <= op2_q;
    op4_q <= op3_q;
    collided4_q <= history[1].wrote && history[1].set == op3_q.set && history[1].way == op3_q.way;
    for (int w = 0; w < WAYS; w++) begin
      raw4_q[w] <= read_data[w];
    end
    if (!rst_n) begin
      op3_q.valid <= 1'b0;
      op4_q.valid <= 1'b0;
    end
  end

  // history of written ways, youngest first
  always_comb begin
    history[0] = update_q.write;
    for (int j = 1; j < HISTORY; j++) begin
      history[j] = history_q[j];
    end
  end

  always_ff @(posedge gated_clk) begin
    history_q[1] <= history[0];
    for (int j = 2; j < HISTORY; j++) begin
      history_q[j] <= history_q[j - 1];
    end
    if (!rst_n) begin
      for (int j = 1; j < HISTORY; j++) begin
        history_q[j].wrote <= 1'b0;
      end
    end
  end

  // ECC correction
  code_result_t decoded [WAYS];
  entry_t       raw_entry;
  entry_t       fixed_entry;
  logic         collided;
  logic [2:0]   wake_vc;
  logic [11:0]  wake_limit;
  logic [12:0]  wake_room;
  logic [12:0]  request_room;
  entry_t       older [WAYS];
  logic [3:0]   older_forwarded;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      decoded[w] = entry_decode(raw4_q[w]);
    end
  end

  // A wake's limit follows the VC in the stored tag, which does not change
  // while the context is live. We take it from the raw word to keep the limit
  // lookup beside the decoder, and re-arm the wake in the rare case that
  // correction changes those bits. The operation five ahead writes at the
  // edge that read this word, so its entry stands in for the raw one.
  always_comb begin
    raw_entry = raw4_q[op4_q.way][55:0];
    fixed_entry = decoded[op4_q.way].data[55:0];
    collided = collided4_q;
    if (collided) begin
      raw_entry = history[2].entry;
    end
    wake_vc = tag_vc(raw_entry.tag, NUM_BANKS);
    wake_limit = limit_q[12 * wake_vc +: 12];
    wake_room = {1'b0, wake_limit} - {1'b0, op4_q.amount};
    request_room = {1'b0, op4_q.limit} - {1'b0, op4_q.amount};
  end

  // An operation takes the writes of the five operations ahead of it in
  // place of the memory word. The third to fifth are in the history now and
  // are merged here. The second is in the merge register and is merged in
  // the next stage, and the first in the update stage.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      older[w] = decoded[w].data[55:0];
      older_forwarded[w] = 1'b0;
      for (int j = HISTORY - 1; j >= 0; j--) begin
        if (history[j].wrote && history[j].set == op4_q.set && history[j].way == 2'(w)) begin
          older[w] = history[j].entry;
          older_forwarded[w] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    op5_q <= op4_q;
    for (int w = 0; w < WAYS; w++) begin
      entry5_q[w] <= older[w];
      corrected5_q[w] <= decoded[w].corrected;
      uncorrectable5_q[w] <= decoded[w].uncorrectable;
    end
    if (op4_q.kind == KIND_WAKE) begin
      headroom5_q <= wake_room[11:0];
      over_limit5_q <= wake_room[12];
    end else begin
      headroom5_q <= request_room[11:0];
      over_limit5_q <= 1'b0;
    end
    vc_changed5_q <= !collided && tag_vc(fixed_entry.tag, NUM_BANKS) != wake_vc;
    set_match5_q <= merge_q.set == op4_q.set;
    forwarded5_q <= older_forwarded;
    if (!rst_n) begin
      op5_q.valid <= 1'b0;
    end
  end

  // merge stage: forwarding from the youngest write, whose view is formed
  // beside those of the ways and chosen afterwards
  logic [3:0]  forwarded;
  way_view_t   stored_view [WAYS];
  way_view_t   young_view;
  merge_t      merge_next;
  way_view_t   view_next [WAYS];
  logic [13:0] key_tag_next;

  always_comb begin
    young_view = make_view(history[0].entry, op5_q.amount, headroom5_q, op5_q.tag, op5_q.slot);
    for (int w = 0; w < WAYS; w++) begin
      stored_view[w] = make_view(entry5_q[w], op5_q.amount, headroom5_q, op5_q.tag, op5_q.slot);
      view_next[w] = stored_view[w];
      forwarded[w] = forwarded5_q[w];
      if (history[0].wrote && set_match5_q && update_q.way_hot[w]) begin
        view_next[w] = young_view;
        forwarded[w] = 1'b1;
      end
    end
  end

  always_comb begin
    if (op5_q.kind == KIND_WAKE) begin
      key_tag_next = view_next[op5_q.way].entry.tag;
    end else begin
      key_tag_next = op5_q.tag;
    end
    merge_next.valid = op5_q.valid;
    merge_next.kind = op5_q.kind;
    merge_next.set = op5_q.set;
    merge_next.way = op5_q.way;
    merge_next.tag = op5_q.tag;
    merge_next.amount = op5_q.amount;
    merge_next.rtag = op5_q.rtag;
    merge_next.early_status = op5_q.early_status;
    merge_next.slot_valid = op5_q.slot_valid;
    merge_next.slot = op5_q.slot;
    merge_next.next_valid = op5_q.next_valid;
    merge_next.next = op5_q.next;
    merge_next.record_corrected = op5_q.record_corrected;
    merge_next.over_limit = over_limit5_q;
    merge_next.vc_changed = vc_changed5_q;
    merge_next.headroom = headroom5_q;
    merge_next.same_set_prev = merge_q.valid && (merge_q.set == op5_q.set);
    merge_next.key_equal_prev = merge_q.tag == op5_q.tag;
    merge_next.key = rebuild_key(key_tag_next, 10'({op5_q.set, BANK_BITS'(BANK)}), NUM_BANKS);
    merge_next.corrected = corrected5_q & ~forwarded;
    merge_next.uncorrectable = uncorrectable5_q & ~forwarded;
  end

  always_ff @(posedge gated_clk) begin
    merge_q <= merge_next;
    for (int w = 0; w < WAYS; w++) begin
      view_q[w] <= view_next[w];
    end
    if (!rst_n) begin
      merge_q.valid <= 1'b0;
    end
  end

  // update stage, the one-cycle loop
  logic [3:0]   prev_mask;
  way_view_t    prev_view;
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
  update_t      update_next;

  // The operation ahead wrote at most one way of this set. Its entry and
  // flags replace that way's view here, and its ECC flags no longer apply.
  assign prev_entry = update_q.write.entry;
  assign prev_mask = (merge_q.same_set_prev && update_q.write.wrote) ? update_q.way_hot : 4'b0000;

  always_comb begin
    prev_view = make_view(prev_entry, merge_q.amount, merge_q.headroom, merge_q.tag, merge_q.slot);
    if (update_q.allocated) begin
      prev_view.tag_equal = merge_q.key_equal_prev;
    end else begin
      prev_view.tag_equal = 1'b0;
      for (int w = 0; w < WAYS; w++) begin
        prev_view.tag_equal = prev_view.tag_equal | (update_q.way_hot[w] & view_q[w].tag_equal);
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
    corrected_now = merge_q.corrected & ~prev_mask;
    uncorrectable_now = merge_q.uncorrectable & ~prev_mask;
  end

  always_comb begin
    case (merge_q.kind)
      KIND_REQUEST: target = hit_any ? hit_now : first_free;
      KIND_RETURN: target = hit_now;
      default: target = 4'b0001 << merge_q.way;
    endcase
    use_prev = |(target & prev_mask);
    chosen = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (target[w]) begin
        chosen = chosen | view_q[w];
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
      updated[w] = updated_entry(view_q[w], merge_q.kind, merge_q.over_limit, merge_q.slot, merge_q.next);
    end
    updated[WAYS] = updated_entry(prev_view, merge_q.kind, merge_q.over_limit, merge_q.slot, merge_q.next);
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
    uses_data = !(merge_q.kind == KIND_REQUEST && merge_q.early_status != STATUS_GRANT);
    if (merge_q.kind == KIND_WAKE) begin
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
    result_next.valid = merge_q.valid;
    result_next.status = STATUS_GRANT;
    result_next.key = merge_q.key;
    result_next.amount = merge_q.amount;
    result_next.rtag = merge_q.rtag;
    result_next.slot = merge_q.slot;
    result_next.context_index = 12'({BANK_BITS'(BANK), merge_q.set, 2'b00});
    result_next.link_slot = chosen.entry.tail;

    case (merge_q.kind)
      KIND_REQUEST: begin
        result_next.lane_a = 1'b1;
        result_next.request = 1'b1;
        result_next.respond = 1'b1;
        if (merge_q.early_status != STATUS_GRANT) begin
          result_next.status = merge_q.early_status;
        end else if (error_hit) begin
          result_next.status = STATUS_ECC;
        end else if (!hit_any && set_full) begin
          result_next.status = STATUS_SET_FULL;
        end else if (!hit_any) begin
          modify = 1'b1;
          allocated = 1'b1;
          new_entry = '0;
          new_entry.tag = merge_q.tag;
          new_entry.credit = merge_q.amount;
        end else if (chosen.pending_zero && chosen.fits) begin
          modify = 1'b1;
        end else if (chosen.pending_full) begin
          result_next.status = STATUS_PENDING_FULL;
        end else if (!merge_q.slot_valid) begin
          result_next.status = STATUS_WAITQ_FULL;
        end else begin
          modify = 1'b1;
          result_next.link = !chosen.pending_zero;
          result_next.respond = 1'b0;
          result_next.write_record = 1'b1;
          result_next.queued = 1'b1;
        end
        result_next.free_slot = merge_q.slot_valid & !result_next.queued;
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
        if (merge_q.early_status == STATUS_ECC || error_hit) begin
          result_next.respond = 1'b1;
          result_next.status = STATUS_ECC;
        end else if (!chosen.head_equal) begin
          // a walked wake behind one that did not fit
          modify = 1'b0;
        end else if ((!merge_q.next_valid && chosen.pending_two) || merge_q.vc_changed) begin
          // the link to the next record was not readable yet, or the limit
          // was taken from a VC that correction changed
          result_next.arm = 1'b1;
          result_next.arm_slot = merge_q.slot;
        end else if (merge_q.over_limit || chosen.fits) begin
          modify = 1'b1;
          result_next.respond = 1'b1;
          if (merge_q.over_limit) begin
            result_next.status = STATUS_VC_LIMIT;
          end
          result_next.free_slot = 1'b1;
          result_next.arm = chosen.pending_two;
          result_next.arm_slot = merge_q.next;
          result_next.woken = 1'b1;
        end else begin
          result_next.stalled = 1'b1;
        end
      end
    endcase

    result_next.context_index[1:0] = (target[1] | target[3]) ? {target[3], 1'b1} : {target[2], 1'b0};
    result_next.corrected = uses_data & ((|(corrected_now & (merge_q.kind == KIND_WAKE ? target : 4'hF)))
                                         | (merge_q.kind == KIND_WAKE && merge_q.record_corrected));
    result_next.uncorrectable = uses_data & (error_hit
                                             | (merge_q.kind == KIND_WAKE && merge_q.early_status == STATUS_ECC));
  end

  // A corrected way is written back when the operation writes nothing else.
  always_comb begin
    update_next.valid = merge_q.valid;
    update_next.allocated = allocated;
    update_next.write.set = merge_q.set;
    update_next.result = result_next;
    if (modify) begin
      update_next.way_hot = target;
      update_next.write.wrote = merge_q.valid;
      update_next.write.way = result_next.context_index[1:0];
      update_next.write.entry = new_entry;
    end else begin
      update_next.way_hot = writeback_onehot;
      update_next.write.wrote = merge_q.valid & uses_data & !error_hit & (|writeback_onehot);
      update_next.write.way = (writeback_onehot[1] | writeback_onehot[3]) ? {writeback_onehot[3], 1'b1}
                                                                           : {writeback_onehot[2], 1'b0};
      update_next.write.entry = writeback_entry;
    end
  end

  always_ff @(posedge gated_clk) begin
    update_q <= update_next;
    if (!rst_n) begin
      update_q.valid <= 1'b0;
      update_q.write.wrote <= 1'b0;
      update_q.result.valid <= 1'b0;
    end
  end

  assign result = update_q.result;

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(lane_a_here && lane_b_here))
        else $error("both lanes sent to bank %0d", BANK);
      assert (!(merge_q.valid && merge_q.kind == KIND_WAKE && merge_q.early_status == STATUS_GRANT
                && !error_hit && chosen.pending_zero))
        else $error("wake for an empty list in bank %0d", BANK);
      assert ($onehot0(hit_now) || !merge_q.valid || merge_q.kind == KIND_WAKE)
        else $error("two ways hit in bank %0d", BANK);
    end
  end

endmodule
