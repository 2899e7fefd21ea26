// Reference model of the credit tracker, applied in order of effect
package tufa_ref_pkg;

  // Sizes, all following the bank count (4 or 8)
`ifdef TUFA_CRT8
  localparam int NUM_BANKS = 8;
`else
  localparam int NUM_BANKS = 4;
`endif
  localparam int INDEX_BITS = NUM_BANKS == 8 ? 10 : 9;
  localparam int TAG_BITS = 23 - INDEX_BITS;
  localparam int VC_SHIFT = TAG_BITS - 3;
  localparam int SETS = 128;
  localparam int TABLE_SETS = SETS * NUM_BANKS;
  localparam int WAYS = 4;
  localparam int CONTEXTS = TABLE_SETS * WAYS;
  localparam int WAIT_SLOTS = 1024;
  localparam int WAIT_MACROS = 8;
  localparam int PENDING_MAX = 1023;
  localparam int CREDIT_MAX = 4095;
  localparam int LIMIT_RESET = 4095;
  localparam int GRANT_LATENCY = 10;

  // Lane A timing of a quiet tracker, in clk edges. A request issues on lane
  // A one edge after its transfer. The first wake of a return reaches the
  // crossbar WAKE_REACH edges after the return's transfer, and a list walk
  // brings the next one WALK_STEP edges after that. A wake that has waited
  // WAKE_PATIENCE edges takes the lane from a request of another bank.
  localparam int WAKE_REACH = 18;
  localparam int WALK_STEP = 2;
  localparam int WAKE_PATIENCE = 16;
  // A slot that a request did not need, or that a wake freed, can be out of
  // the allocator for SLOT_RECYCLE edges after the operation took lane A.
  // Requests in flight and the allocator's offers hold at most SLOTS_HELD.
  localparam int SLOT_RECYCLE = 14;
  localparam int SLOTS_HELD = 10;
  // A bank forwards the writes of the four operations ahead of a read, so an
  // operation reads a word from memory only when it takes its lane at least
  // READ_AFTER_WRITE edges after the operation that wrote it.
  localparam int READ_AFTER_WRITE = 5;

  typedef enum int {
    ST_GRANT = 0,
    ST_SET_FULL = 1,
    ST_WAITQ_FULL = 2,
    ST_PENDING_FULL = 3,
    ST_VC_LIMIT = 4,
    ST_ECC = 5,
    ST_AMOUNT_ZERO = 6,
    ST_UNUSED = 7
  } status_e;

  // Register offsets
  localparam logic [31:0] REG_ID = 32'h000;
  localparam logic [31:0] REG_SCRATCH = 32'h004;
  localparam logic [31:0] REG_CTRL = 32'h010;
  localparam logic [31:0] REG_STATUS = 32'h014;
  localparam logic [31:0] REG_STATS_CTRL = 32'h020;
  localparam logic [31:0] REG_STATS_FLAGS = 32'h024;
  localparam logic [31:0] REG_ECC_INJECT = 32'h030;
  localparam logic [31:0] REG_VC_LIMIT = 32'h040;
  localparam logic [31:0] REG_RUN_CYCLES = 32'h080;
  localparam logic [31:0] REG_REQUESTS = 32'h084;
  localparam logic [31:0] REG_RETURNS = 32'h088;
  localparam logic [31:0] REG_GRANTS = 32'h08C;
  localparam logic [31:0] REG_REJECTS = 32'h090;
  localparam logic [31:0] REG_QUEUED = 32'h094;
  localparam logic [31:0] REG_WAKES = 32'h098;
  localparam logic [31:0] REG_ECC_CORRECTED = 32'h09C;
  localparam logic [31:0] REG_ECC_UNCORRECTABLE = 32'h0A0;
  localparam logic [31:0] REG_RETURN_ERRORS = 32'h0A4;
  localparam logic [31:0] ID_VALUE = {16'h5443, 4'h5, 4'($clog2(NUM_BANKS)), 8'h01};

  function automatic string status_name(int status);
    case (status)
      ST_GRANT: return "GRANT";
      ST_SET_FULL: return "SET_FULL";
      ST_WAITQ_FULL: return "WAITQ_FULL";
      ST_PENDING_FULL: return "PENDING_FULL";
      ST_VC_LIMIT: return "VC_LIMIT";
      ST_ECC: return "ECC";
      ST_AMOUNT_ZERO: return "AMOUNT_ZERO";
      default: return "UNUSED";
    endcase
  endfunction

  // Wake order between slot groups of 32: the first group with an armed
  // slot above the group chosen last, else the lowest. The last group stays
  // while no slot is armed.
  function automatic int group_turn(logic [31:0] armed, int last);
    for (int group = last + 1; group < 32; group++) begin
      if (armed[group]) return group;
    end
    for (int group = 0; group <= last; group++) begin
      if (armed[group]) return group;
    end
    return -1;
  endfunction

  typedef logic [TAG_BITS-1:0] key_tag_t;

  // Key hash
  // The key is {vc, src}. The context index is the low key bits folded with
  // the next ones and the rest. Bank and set come from the index, and the
  // stored tag is the key above the index bits, with the VC at its top.
  function automatic int key_index(logic [22:0] key);
    if (NUM_BANKS == 8) return int'(key[9:0] ^ key[19:10] ^ {7'b0, key[22:20]});
    return int'(key[8:0] ^ key[17:9] ^ {4'b0, key[22:18]});
  endfunction

  function automatic int key_bank(logic [22:0] key);
    return key_index(key) % NUM_BANKS;
  endfunction

  function automatic int key_set(logic [22:0] key);
    return key_index(key) / NUM_BANKS;
  endfunction

  function automatic int key_vc(logic [22:0] key);
    return int'(key[22:20]);
  endfunction

  // Key with a chosen index and tag, the inverse of the hash. The hash is
  // linear, so the low bits are the index folded with the tag alone.
  function automatic logic [22:0] make_key(int index, key_tag_t tag);
    logic [22:0] key;
    key = '0;
    key[22:INDEX_BITS] = tag;
    key[INDEX_BITS-1:0] = INDEX_BITS'(index) ^ INDEX_BITS'(key_index(key));
    return key;
  endfunction

  function automatic int bank_set_index(int bank, int set);
    return set * NUM_BANKS + bank;
  endfunction

  // Port words
  function automatic logic [127:0] request_word(logic [22:0] key, int amount, logic [15:0] tag);
    logic [127:0] word;
    word = '0;
    word[22:0] = key;
    word[34:23] = 12'(amount);
    word[50:35] = tag;
    return word;
  endfunction

  function automatic logic [63:0] return_word(logic [22:0] key, int amount);
    logic [63:0] word;
    word = '0;
    word[22:0] = key;
    word[34:23] = 12'(amount);
    return word;
  endfunction

  function automatic int grant_status(logic [63:0] word);
    return int'(word[2:0]);
  endfunction

  function automatic logic [22:0] grant_key(logic [63:0] word);
    return word[25:3];
  endfunction

  function automatic int grant_amount(logic [63:0] word);
    return int'(word[37:26]);
  endfunction

  function automatic logic [15:0] grant_tag(logic [63:0] word);
    return word[53:38];
  endfunction

  function automatic bit grant_waited(logic [63:0] word);
    return word[54];
  endfunction

  function automatic logic [31:0] inject_word(bit waiting_table, int unit, int bit_a, bit flip_a,
                                              int bit_b, bit flip_b, bit armed);
    logic [31:0] word;
    word = '0;
    word[5:0] = 6'(bit_a);
    word[13:8] = 6'(bit_b);
    word[16] = flip_a;
    word[17] = flip_b;
    word[20] = waiting_table;
    word[26:24] = 3'(unit);
    word[31] = armed;
    return word;
  endfunction

  typedef struct {
    logic [22:0] key;
    int amount;
    logic [15:0] tag;
  } record_t;

  typedef struct {
    logic [15:0] tag;
    logic [22:0] key;
    int amount;
    int status;
    bit woken;
  } response_t;

  // wake on its way to lane A, timed mode
  typedef struct {
    int index;
    int way;
    int reach;
  } wake_t;

  // One context: a way of a set
  class tufa_entry;
    logic [22:0] key;
    int credit;
    record_t waiting[$];
    bit armed;

    function bit live();
      return credit != 0 || waiting.size() != 0;
    endfunction
  endclass

  // Context table, waiting lists and limits
  // Operations are applied in the order in which they take effect. By
  // default a wake chain is run as soon as a return arms it, which is the
  // earliest the design can run it. Far from a full list or table the
  // outcome of every request is the same, provided that no return exceeds
  // the outstanding credit and that no limit is lowered under a waiting
  // request while its wake may be in flight. Near a full list or table a
  // request that meets a wake still on its way may be rejected, so the
  // model names that reject as the alternative outcome.
  //
  // In timed mode, for a quiet tracker, wakes take lane A as the crossbar
  // does: in a cycle with no request, ahead of a request to their own bank,
  // or ahead of any request once they have waited WAKE_PATIENCE edges. The
  // walked wakes that follow a wake that did not fit are not modelled. They
  // take lane A cycles but change nothing.
  //
  // An ECC flip armed for a bank lands on the next write of that bank by a
  // request or a return, and is met by a later one on the same set that
  // takes its lane READ_AFTER_WRITE or more edges after the write. The lane
  // edge is the request's in a quiet tracker, one edge after the transfer,
  // and a return is given the same. Only requests have been run against
  // the design this way. Wakes neither take nor meet a flip here, so a case
  // that arms one keeps wakes out of its bank.
  class tufa_model;
    int limit[8];
    tufa_entry ways[TABLE_SETS][WAYS];
    int slots_used;
    response_t responses[$];

    bit timed;
    wake_t wake_queue[$];
    int lane_edge;
    int last_wake_edge;
    int request_slot_edges[$];
    int wake_slot_edges[$];
    int unconfirmed[int];
    int unconfirmed_total;
    int alternative;

    int requests;
    int returns;
    int grants;
    int rejects;
    int queued;
    int wakes;
    int return_errors;
    int ecc_corrected;
    int ecc_uncorrectable;

    // ECC flip: armed for a bank, then the flipped word in memory
    bit flip_armed;
    int flip_bank;
    bit flip_double;
    int flip_index;
    int flip_way;
    int flip_edge;
    int flip_distance;
    bit corrected_read;

    function new();
      foreach (ways[index, way]) ways[index][way] = new();
      clear();
    endfunction

    function void clear();
      foreach (limit[vc]) limit[vc] = LIMIT_RESET;
      foreach (ways[index, way]) begin
        ways[index][way].key = '0;
        ways[index][way].credit = 0;
        ways[index][way].waiting.delete();
        ways[index][way].armed = 1'b0;
      end
      slots_used = 0;
      responses.delete();
      timed = 1'b0;
      wake_queue.delete();
      lane_edge = 0;
      last_wake_edge = 0;
      request_slot_edges.delete();
      wake_slot_edges.delete();
      unconfirmed.delete();
      unconfirmed_total = 0;
      alternative = -1;
      flip_armed = 1'b0;
      flip_index = -1;
      flip_distance = -1;
      corrected_read = 1'b0;
      clear_counts();
    endfunction

    function void clear_counts();
      requests = 0;
      returns = 0;
      grants = 0;
      rejects = 0;
      queued = 0;
      wakes = 0;
      return_errors = 0;
      ecc_corrected = 0;
      ecc_uncorrectable = 0;
    endfunction

    function void set_limit(int vc, int value);
      limit[vc] = value;
    endfunction

    // Live way holding the key, or -1
    function int find_way(logic [22:0] key);
      int index;
      index = key_index(key);
      for (int way = 0; way < WAYS; way++) begin
        if (ways[index][way].live() && ways[index][way].key == key) return way;
      end
      return -1;
    endfunction

    function int free_way(int index);
      for (int way = 0; way < WAYS; way++) begin
        if (!ways[index][way].live()) return way;
      end
      return -1;
    endfunction

    function int live_in_set(int index);
      int count;
      count = 0;
      for (int way = 0; way < WAYS; way++) begin
        if (ways[index][way].live()) count++;
      end
      return count;
    endfunction

    function int credit_of(logic [22:0] key);
      int way;
      way = find_way(key);
      return (way < 0) ? 0 : ways[key_index(key)][way].credit;
    endfunction

    function int pending_of(logic [22:0] key);
      int way;
      way = find_way(key);
      return (way < 0) ? 0 : ways[key_index(key)][way].waiting.size();
    endfunction

    function void respond(logic [22:0] key, int amount, logic [15:0] tag, int status, bit woken);
      response_t response;
      response.key = key;
      response.amount = amount;
      response.tag = tag;
      response.status = status;
      response.woken = woken;
      responses.push_back(response);
      if (status == ST_GRANT) grants++;
      else rejects++;
      if (woken) begin
        unconfirmed[int'(key)] = unconfirmed.exists(int'(key)) ? unconfirmed[int'(key)] + 1 : 1;
        unconfirmed_total++;
      end
    endfunction

    // The response of a wake was seen at the grant port, so the wake has
    // taken effect in the design too
    function void confirm(logic [22:0] key);
      if (!unconfirmed.exists(int'(key))) return;
      if (unconfirmed[int'(key)] > 0) begin
        unconfirmed[int'(key)]--;
        unconfirmed_total--;
      end
    endfunction

    // Slots that may be out of the allocator at a lane A edge
    function int slots_held(int edge_number);
      int held;
      while (request_slot_edges.size() != 0 && request_slot_edges[0] + SLOT_RECYCLE <= edge_number) begin
        void'(request_slot_edges.pop_front());
      end
      while (wake_slot_edges.size() != 0 && wake_slot_edges[0] + SLOT_RECYCLE <= edge_number) begin
        void'(wake_slot_edges.pop_front());
      end
      held = request_slot_edges.size() < SLOTS_HELD ? request_slot_edges.size() : SLOTS_HELD;
      held += timed ? wake_slot_edges.size() : unconfirmed_total;
      return held;
    endfunction

    // ECC flips

    function void arm_flip(int bank, bit double_flip);
      flip_armed = 1'b1;
      flip_bank = bank;
      flip_double = double_flip;
    endfunction

    // What an operation on the set meets at its lane edge: 0 nothing or the
    // forwarded entry, 1 a corrected error, 2 an uncorrectable one
    function int flip_read(int index, int lane);
      if (flip_index != index) return 0;
      flip_distance = lane - flip_edge;
      if (flip_distance < READ_AFTER_WRITE) return 0;
      if (flip_double) begin
        ecc_uncorrectable++;
        return 2;
      end
      ecc_corrected++;
      corrected_read = 1'b1;
      return 1;
    endfunction

    // The way that an operation wrote at its lane edge, or -1. An operation
    // that writes nothing writes back the word it corrected. A write replaces
    // the flipped word of its way and takes an armed flip of its bank.
    function void wrote(int index, int way, int lane);
      if (way < 0 && corrected_read) way = flip_way;
      corrected_read = 1'b0;
      if (way < 0) return;
      if (flip_index == index && flip_way == way) flip_index = -1;
      if (flip_armed && index % NUM_BANKS == flip_bank) begin
        flip_armed = 1'b0;
        flip_index = index;
        flip_way = way;
        flip_edge = lane;
      end
    endfunction

    // Request transferred at the given edge, in the order of the
    // interface's decision list
    function void request(logic [22:0] key, int amount, logic [15:0] tag, int edge_number);
      int index;
      int way;
      int lane;
      int free_slots;
      int others;
      tufa_entry entry;
      record_t record;

      requests++;
      index = key_index(key);
      alternative = -1;
      lane = take_lane(key_bank(key), edge_number + 1);

      if (amount == 0) begin
        respond(key, amount, tag, ST_AMOUNT_ZERO, 0);
        return;
      end
      if (amount > limit[key_vc(key)]) begin
        respond(key, amount, tag, ST_VC_LIMIT, 0);
        return;
      end

      if (flip_read(index, lane) == 2) begin
        respond(key, amount, tag, ST_ECC, 0);
        return;
      end

      way = find_way(key);
      if (way < 0) begin
        way = free_way(index);
        if (way < 0) begin
          respond(key, amount, tag, ST_SET_FULL, 0);
          request_slot_edges.push_back(lane);
          wrote(index, -1, lane);
          return;
        end
        ways[index][way].key = key;
      end
      entry = ways[index][way];

      if (entry.waiting.size() == 0 && entry.credit + amount <= limit[key_vc(key)]) begin
        entry.credit += amount;
        respond(key, amount, tag, ST_GRANT, 0);
        request_slot_edges.push_back(lane);
        wrote(index, way, lane);
        return;
      end

      if (entry.waiting.size() >= PENDING_MAX) begin
        respond(key, amount, tag, ST_PENDING_FULL, 0);
        request_slot_edges.push_back(lane);
        wrote(index, -1, lane);
        return;
      end

      // Each wake of this context that the design may not have taken yet
      // leaves the request one more to wait behind.
      others = 0;
      if (!timed && unconfirmed.exists(int'(key))) others = unconfirmed[int'(key)];
      if (entry.waiting.size() + others >= PENDING_MAX) alternative = ST_PENDING_FULL;

      free_slots = WAIT_SLOTS - slots_used;
      if (free_slots == 0) begin
        respond(key, amount, tag, ST_WAITQ_FULL, 0);
        wrote(index, -1, lane);
        return;
      end
      if (free_slots <= slots_held(lane)) alternative = ST_WAITQ_FULL;

      record.key = key;
      record.amount = amount;
      record.tag = tag;
      entry.waiting.push_back(record);
      slots_used++;
      queued++;
      wrote(index, way, lane);
    endfunction

    // A request that the model queued was rejected with its alternative
    function void withdraw(logic [22:0] key, logic [15:0] tag);
      int index;
      int way;
      index = key_index(key);
      way = find_way(key);
      if (way < 0) return;
      foreach (ways[index][way].waiting[n]) begin
        if (ways[index][way].waiting[n].tag == tag) begin
          ways[index][way].waiting.delete(n);
          slots_used--;
          queued--;
          rejects++;
          return;
        end
      end
    endfunction

    // Return transferred at the given edge; an unknown key or an excess
    // amount counts as a return error
    function void credit_return(logic [22:0] key, int amount, int edge_number);
      int index;
      int way;
      tufa_entry entry;
      wake_t wake;

      returns++;
      index = key_index(key);
      if (flip_read(index, edge_number + 1) == 2) return;
      way = find_way(key);
      wrote(index, way, edge_number + 1);
      if (way < 0) begin
        return_errors++;
        return;
      end
      entry = ways[index][way];
      if (amount > entry.credit) begin
        entry.credit = 0;
        return_errors++;
      end else begin
        entry.credit -= amount;
      end
      if (entry.waiting.size() == 0) return;
      if (!timed) begin
        wake_chain(entry);
      end else if (!entry.armed) begin
        entry.armed = 1'b1;
        wake.index = key_index(key);
        wake.way = way;
        wake.reach = edge_number + WAKE_REACH;
        queue_wake(wake);
      end
    endfunction

    // Wakes from the head until one does not fit
    function void wake_chain(tufa_entry entry);
      record_t head;
      int entry_limit;

      while (entry.waiting.size() != 0) begin
        head = entry.waiting[0];
        entry_limit = limit[key_vc(entry.key)];
        if (head.amount > entry_limit) begin
          respond(head.key, head.amount, head.tag, ST_VC_LIMIT, 1);
        end else if (entry.credit + head.amount <= entry_limit) begin
          entry.credit += head.amount;
          respond(head.key, head.amount, head.tag, ST_GRANT, 1);
        end else begin
          break;
        end
        void'(entry.waiting.pop_front());
        slots_used--;
        wakes++;
      end
    endfunction

    // Timed mode, lane A

    // The wake buffer is first in, first out, in the order of reach
    function void queue_wake(wake_t wake);
      int at;
      at = wake_queue.size();
      while (at > 0 && wake_queue[at - 1].reach > wake.reach) at--;
      wake_queue.insert(at, wake);
    endfunction

    // One wake of a chain takes lane A at the edge
    function void take_wake(int edge_number);
      wake_t wake;
      tufa_entry entry;
      record_t head;
      int entry_limit;

      wake = wake_queue.pop_front();
      lane_edge = edge_number;
      last_wake_edge = edge_number;
      entry = ways[wake.index][wake.way];
      entry.armed = 1'b0;
      if (entry.waiting.size() == 0) return;
      head = entry.waiting[0];
      entry_limit = limit[key_vc(entry.key)];
      if (head.amount > entry_limit) begin
        respond(head.key, head.amount, head.tag, ST_VC_LIMIT, 1);
      end else if (entry.credit + head.amount <= entry_limit) begin
        entry.credit += head.amount;
        respond(head.key, head.amount, head.tag, ST_GRANT, 1);
      end else begin
        return;
      end
      void'(entry.waiting.pop_front());
      slots_used--;
      wakes++;
      wake_slot_edges.push_back(edge_number);
      if (entry.waiting.size() != 0) begin
        entry.armed = 1'b1;
        wake.reach += WALK_STEP;
        queue_wake(wake);
      end
    endfunction

    // Wakes that take lane A in free cycles up to the edge
    function void advance(int edge_number);
      int start;
      if (!timed) return;
      while (wake_queue.size() != 0) begin
        start = wake_queue[0].reach > lane_edge + 1 ? wake_queue[0].reach : lane_edge + 1;
        if (start > edge_number) break;
        take_wake(start);
      end
    endfunction

    // Lane A edge of a request of the bank that wants the edge. The wake at
    // the head of the buffer goes first when it is there and goes to the
    // same bank, or when it has waited WAKE_PATIENCE edges.
    function int take_lane(int bank, int edge_number);
      int start;
      int waited_from;
      wake_t wake;
      if (!timed) return edge_number;
      if (edge_number <= lane_edge) edge_number = lane_edge + 1;
      while (wake_queue.size() != 0) begin
        wake = wake_queue[0];
        start = wake.reach > lane_edge + 1 ? wake.reach : lane_edge + 1;
        waited_from = wake.reach > last_wake_edge + 1 ? wake.reach : last_wake_edge + 1;
        if (start < edge_number) begin
          take_wake(start);
        end else if (start == edge_number && (wake.index % NUM_BANKS == bank || edge_number - waited_from >= WAKE_PATIENCE)) begin
          take_wake(edge_number);
          edge_number++;
        end else begin
          break;
        end
      end
      lane_edge = edge_number;
      return edge_number;
    endfunction

    // Timed mode starts with no wake on its way, and leaving it runs every
    // wake still on its way
    function void set_timed(bit on, int edge_number);
      wake_t wake;
      tufa_entry entry;
      if (on && !timed) begin
        lane_edge = edge_number;
        last_wake_edge = edge_number;
      end
      if (!on) begin
        while (wake_queue.size() != 0) begin
          wake = wake_queue.pop_front();
          entry = ways[wake.index][wake.way];
          entry.armed = 1'b0;
          wake_chain(entry);
        end
      end
      timed = on;
    endfunction

    function int live_contexts();
      int count;
      count = 0;
      foreach (ways[index, way]) begin
        if (ways[index][way].live()) count++;
      end
      return count;
    endfunction
  endclass

endpackage
