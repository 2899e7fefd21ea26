// Waiting table: 1,024 request records in eight macros, slot s in macro
// s[2:0] at word s[9:3]. An enqueue writes the new record and sets the old
// tail's next field through the write mask. When both fall in one macro the
// next-field write waits in a 16-entry buffer and drains through free write
// cycles of its macro. A pick from the scheduler reads one record, which is
// corrected and sent to the crossbar as a wake. The record's next field then
// starts a read of its successor, claimed in the scheduler, so a list is
// walked at one record every two cycles.
module tufa_waitq
  import tufa_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        rst_n,
  input  logic        pick_valid,
  input  logic [9:0]  pick_slot,
  input  logic        record_valid,
  input  logic [9:0]  record_slot,
  input  logic [11:0] record_context,
  input  logic [11:0] record_amount,
  input  logic [15:0] record_rtag,
  input  logic        link_valid,
  input  logic [9:0]  link_slot,
  input  logic [9:0]  link_next,
  input  logic        request_done,
  input  logic        inject_armed,
  input  logic        inject_table,
  input  logic [2:0]  inject_unit,
  input  logic [5:0]  inject_bit_a,
  input  logic [5:0]  inject_bit_b,
  input  logic        inject_flip_a,
  input  logic        inject_flip_b,
  input  logic        claim_ok,
  input  logic        walk_stop_valid,
  input  logic [11:0] walk_stop_context,
  output logic        claim_valid,
  output logic [9:0]  claim_slot,
  output logic        inject_applied,
  output wake_t       wake,
  output logic [1:0]  link_credit
);

  localparam int BUFFER_DEPTH = 16;

  typedef struct packed {
    logic [9:0] slot;
    logic [9:0] next;
  } link_entry_t;

  typedef struct packed {
    logic        enable;
    logic        link_only;
    logic [6:0]  addr;
    logic [63:0] data;
  } macro_write_t;

  typedef struct packed {
    logic       valid;
    logic [9:0] slot;
    logic       collide;
  } read_t;

  typedef struct packed {
    logic        valid;
    logic [9:0]  slot;
    logic        collide;
    logic        walked;
  } fetch_t;

  // next-write buffer
  link_entry_t  buffer_q [BUFFER_DEPTH];
  logic [3:0]   buffer_head_q;
  logic [3:0]   buffer_tail_q;
  logic [4:0]   buffer_count_q;
  link_entry_t  buffer_head;
  logic [2:0]   record_macro;
  logic [2:0]   head_macro;
  logic [2:0]   link_macro;
  logic         drain;
  logic         direct;
  logic         push;

  assign buffer_head = buffer_q[buffer_head_q];
  assign record_macro = record_slot[2:0];
  assign head_macro = buffer_head.slot[2:0];
  assign link_macro = link_slot[2:0];

  // A new record always takes its macro's port. The buffer head goes next,
  // then the new link if its macro is still free; it queues otherwise.
  assign drain = (buffer_count_q != 5'd0) && !(record_valid && head_macro == record_macro);
  assign direct = link_valid && !(record_valid && link_macro == record_macro) && !(drain && link_macro == head_macro);
  assign push = link_valid && !direct;

  always_ff @(posedge clk) begin
    if (push) begin
      buffer_q[buffer_tail_q] <= '{slot: link_slot, next: link_next};
    end
    if (!rst_n) begin
      buffer_head_q <= '0;
      buffer_tail_q <= '0;
      buffer_count_q <= '0;
    end else begin
      buffer_head_q <= buffer_head_q + 4'(drain);
      buffer_tail_q <= buffer_tail_q + 4'(push);
      buffer_count_q <= buffer_count_q + 5'(push) - 5'(drain);
    end
  end

  // Each request held a link credit from the crossbar. It comes back now,
  // or when its link leaves the buffer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_credit <= '0;
    end else begin
      link_credit[0] <= request_done & !push;
      link_credit[1] <= drain;
    end
  end

  // injection request
  logic        inject_armed_q;
  logic        inject_table_q;
  logic [2:0]  inject_unit_q;
  logic [63:0] flip_mask_q;
  logic        inject_used_q;
  logic        inject_now;

  always_ff @(posedge clk) begin
    inject_armed_q <= rst_n & inject_armed;
    inject_table_q <= inject_table;
    inject_unit_q <= inject_unit;
    flip_mask_q <= ({63'b0, inject_flip_a} << inject_bit_a) | ({63'b0, inject_flip_b} << inject_bit_b);
  end

  // write port of each macro
  macro_write_t write_next [WAIT_MACROS];
  macro_write_t write_q [WAIT_MACROS];
  logic [63:0]  record_word;
  logic [63:0]  drain_word;
  logic [63:0]  direct_word;

  assign record_word = {17'b0, record_encode({record_rtag, record_amount, record_context})};
  assign drain_word = {1'b0, link_encode({1'b1, buffer_head.next}), 47'b0};
  assign direct_word = {1'b0, link_encode({1'b1, link_next}), 47'b0};

  always_comb begin
    inject_now = 1'b0;
    for (int m = 0; m < WAIT_MACROS; m++) begin
      write_next[m] = '0;
      if (record_valid && record_macro == 3'(m)) begin
        write_next[m].enable = 1'b1;
        write_next[m].addr = record_slot[9:3];
        write_next[m].data = record_word;
      end else if (drain && head_macro == 3'(m)) begin
        write_next[m].enable = 1'b1;
        write_next[m].link_only = 1'b1;
        write_next[m].addr = buffer_head.slot[9:3];
        write_next[m].data = drain_word;
      end else if (direct && link_macro == 3'(m)) begin
        write_next[m].enable = 1'b1;
        write_next[m].link_only = 1'b1;
        write_next[m].addr = link_slot[9:3];
        write_next[m].data = direct_word;
      end
      if (inject_armed_q && inject_table_q && inject_unit_q == 3'(m) && !inject_used_q && write_next[m].enable) begin
        write_next[m].data = write_next[m].data ^ flip_mask_q;
        inject_now = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < WAIT_MACROS; m++) begin
      write_q[m] <= write_next[m];
      if (!rst_n) begin
        write_q[m].enable <= 1'b0;
      end
    end
    if (!inject_armed_q) begin
      inject_used_q <= 1'b0;
    end else if (inject_now) begin
      inject_used_q <= 1'b1;
    end
    inject_applied <= rst_n & inject_now;
  end

  // read address, one pick a cycle
  read_t        read_q;
  fetch_t       fetch_q;
  macro_write_t write_same;
  logic [63:0]  read_data [WAIT_MACROS];
  logic         walk;
  logic [9:0]   walk_slot;
  logic         walk_collide;

  // A read of the word whose next field is written at the same edge gets
  // undefined next bits, which the wake then treats as null.
  assign write_same = write_next[pick_slot[2:0]];

  always_ff @(posedge clk) begin
    read_q.valid <= rst_n & pick_valid;
    read_q.slot <= pick_slot;
    read_q.collide <= write_same.enable && write_same.addr == pick_slot[9:3];
  end

  // The walk's read goes straight to the macro, a cycle after its
  // predecessor's data, and meets the write that is already registered.
  assign walk_collide = write_q[walk_slot[2:0]].enable && write_q[walk_slot[2:0]].addr == walk_slot[9:3];

  for (genvar m = 0; m < WAIT_MACROS; m++) begin : g_ram
    logic read_enable;
    logic [6:0] read_addr;

    assign read_enable = (read_q.valid && read_q.slot[2:0] == 3'(m)) || (walk && walk_slot[2:0] == 3'(m));
    assign read_addr = walk ? walk_slot[9:3] : read_q.slot[9:3];

    tufa_sram_1r1w_128x64 u_ram (
      .clk       (clk),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .rd_en     (read_enable),
      .rd_addr   (read_addr),
      .rd_data   (read_data[m]),
      .wr_en     (write_q[m].enable),
      .wr_addr   (write_q[m].addr),
      .wr_data   (write_q[m].data),
      .wr_mask   (write_q[m].link_only ? LINK_MASK : '1)
    );
  end

  always_ff @(posedge clk) begin
    fetch_q.valid <= rst_n & (read_q.valid | walk);
    fetch_q.slot <= walk ? walk_slot : read_q.slot;
    fetch_q.collide <= walk ? walk_collide : read_q.collide;
    fetch_q.walked <= walk;
  end

  // The scheduler decides the claim of a walked read while it is in the
  // macro.
  assign claim_valid = fetch_q.valid & fetch_q.walked;
  assign claim_slot = fetch_q.slot;

  // read data, one register for each half of the table
  // Whether the next field can continue a walk is worked out from the read
  // data before the register, to keep the check off the walk's next read.
  fetch_t       half_q [2];
  logic [63:0]  half_data_q [2];
  logic         half_next_q [2];
  logic [63:0]  read_word [2];
  code_result_t read_link [2];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      read_word[h] = read_data[4 * h + 32'(fetch_q.slot[1:0])];
      read_link[h] = link_decode(read_word[h][62:47]);
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      half_q[h] <= fetch_q;
      half_q[h].valid <= rst_n & fetch_q.valid & (fetch_q.slot[2] == 1'(h));
      half_data_q[h] <= read_word[h];
      half_next_q[h] <= read_word[h][57] && !read_link[h].corrected && !read_link[h].uncorrectable;
    end
  end

  // walk stops
  // A wake that did not fit leaves the walked wakes behind it with nothing
  // to do, so its context's walk ends. A walk passes this stage every other
  // cycle, so the stop is held for two.
  typedef struct packed {
    logic        valid;
    logic [11:0] context_index;
  } stop_t;

  stop_t stop_q [2];

  always_ff @(posedge clk) begin
    stop_q[0] <= '{valid: rst_n & walk_stop_valid, context_index: walk_stop_context};
    stop_q[1] <= stop_q[0];
  end

  // correction into a wake
  // A walked record leaves only when its claim succeeded. Its next field
  // continues the walk only when it is clean, its context's walk has not
  // been stopped and the read port is free.
  fetch_t       fetched;
  logic [63:0]  word;
  code_result_t record_result;
  code_result_t link_result;
  wake_t        wake_next;
  logic         fetched_live;
  logic         fetched_next;
  logic         stopped;

  always_comb begin
    if (half_q[1].valid) begin
      fetched = half_q[1];
      word = half_data_q[1];
      fetched_next = half_next_q[1];
    end else begin
      fetched = half_q[0];
      word = half_data_q[0];
      fetched_next = half_next_q[0];
    end
    record_result = record_decode(word[46:0]);
    link_result = link_decode(word[62:47]);
    fetched_live = (half_q[0].valid | half_q[1].valid) && (!fetched.walked || claim_ok);
    stopped = (stop_q[0].valid && stop_q[0].context_index == word[11:0])
              || (stop_q[1].valid && stop_q[1].context_index == word[11:0]);
    walk = fetched_live && fetched_next && !fetched.collide && !stopped && !read_q.valid;
    walk_slot = word[56:47];
    wake_next.valid = fetched_live;
    wake_next.slot = fetched.slot;
    wake_next.context_index = record_result.data[11:0];
    wake_next.amount = record_result.data[23:12];
    wake_next.rtag = record_result.data[39:24];
    wake_next.next_valid = link_result.data[10] & !fetched.collide;
    wake_next.next = link_result.data[9:0];
    wake_next.corrected = record_result.corrected | (link_result.corrected & !fetched.collide);
    wake_next.uncorrectable = record_result.uncorrectable | (link_result.uncorrectable & !fetched.collide);
  end

  always_ff @(posedge clk) begin
    wake <= wake_next;
    if (!rst_n) begin
      wake.valid <= 1'b0;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && buffer_count_q == 5'(BUFFER_DEPTH)))
        else $error("next-write buffer overflow");
      assert (!(read_q.valid && read_q.collide && !write_q[read_q.slot[2:0]].link_only))
        else $error("record read while it is written, slot %0d", read_q.slot);
      assert (!(walk && walk_collide && !write_q[walk_slot[2:0]].link_only))
        else $error("walk read while its record is written, slot %0d", walk_slot);
    end
  end

endmodule
