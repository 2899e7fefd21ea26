// Reference model of the credit tracker, applied in order of effect
package tufa_ref_pkg;

  // Sizes, all following the bank count (4 or 8)
  localparam int NUM_BANKS = 4;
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
  localparam logic [31:0] ID_VALUE = 32'h5443_5201;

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

  // One context: a way of a set
  class tufa_entry;
    logic [22:0] key;
    int credit;
    record_t waiting[$];

    function bit live();
      return credit != 0 || waiting.size() != 0;
    endfunction
  endclass

  // Context table, waiting lists and limits
  // Operations are applied in the order in which they take effect. A wake
  // chain is run as soon as a return arms it. Where the design may run it
  // later, the outcome of every request is the same, provided that no return
  // exceeds the outstanding credit and that no limit is lowered under a
  // waiting request while its wake may be in flight.
  class tufa_model;
    int limit[8];
    tufa_entry ways[TABLE_SETS][WAYS];
    int slots_used;
    response_t responses[$];

    int requests;
    int returns;
    int grants;
    int rejects;
    int queued;
    int wakes;
    int return_errors;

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
      end
      slots_used = 0;
      responses.delete();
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
    endfunction

    // Request, in the order of the interface's decision list
    function void request(logic [22:0] key, int amount, logic [15:0] tag);
      int index;
      int way;
      tufa_entry entry;
      record_t record;

      requests++;
      index = key_index(key);

      if (amount == 0) begin
        respond(key, amount, tag, ST_AMOUNT_ZERO, 0);
        return;
      end
      if (amount > limit[key_vc(key)]) begin
        respond(key, amount, tag, ST_VC_LIMIT, 0);
        return;
      end

      way = find_way(key);
      if (way < 0) begin
        way = free_way(index);
        if (way < 0) begin
          respond(key, amount, tag, ST_SET_FULL, 0);
          return;
        end
        ways[index][way].key = key;
      end
      entry = ways[index][way];

      if (entry.waiting.size() == 0 && entry.credit + amount <= limit[key_vc(key)]) begin
        entry.credit += amount;
        respond(key, amount, tag, ST_GRANT, 0);
        return;
      end

      if (entry.waiting.size() >= PENDING_MAX) begin
        respond(key, amount, tag, ST_PENDING_FULL, 0);
        return;
      end
      if (slots_used >= WAIT_SLOTS) begin
        respond(key, amount, tag, ST_WAITQ_FULL, 0);
        return;
      end
      record.key = key;
      record.amount = amount;
      record.tag = tag;
      entry.waiting.push_back(record);
      slots_used++;
      queued++;
    endfunction

    // Return; an unknown key or an excess amount counts as a return error
    function void credit_return(logic [22:0] key, int amount);
      int way;
      tufa_entry entry;

      returns++;
      way = find_way(key);
      if (way < 0) begin
        return_errors++;
        return;
      end
      entry = ways[key_index(key)][way];
      if (amount > entry.credit) begin
        entry.credit = 0;
        return_errors++;
      end else begin
        entry.credit -= amount;
      end
      if (entry.waiting.size() != 0) wake_chain(entry);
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
