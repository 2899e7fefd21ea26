// Field layouts, hash and SEC-DED codes shared by the core
package tufa_pkg;

  // sizes
  localparam int WAYS = 4;
  localparam int WAIT_MACROS = 8;

  // grant status
  localparam logic [2:0] STATUS_GRANT = 3'd0;
  localparam logic [2:0] STATUS_SET_FULL = 3'd1;
  localparam logic [2:0] STATUS_WAITQ_FULL = 3'd2;
  localparam logic [2:0] STATUS_PENDING_FULL = 3'd3;
  localparam logic [2:0] STATUS_VC_LIMIT = 3'd4;
  localparam logic [2:0] STATUS_ECC = 3'd5;
  localparam logic [2:0] STATUS_AMOUNT_ZERO = 3'd6;

  // operation kinds in a bank
  localparam logic [1:0] KIND_REQUEST = 2'd0;
  localparam logic [1:0] KIND_RETURN = 2'd1;
  localparam logic [1:0] KIND_WAKE = 2'd2;

  // Context entry, 56 data bits of the (64,56) word. At 8 banks the top tag bit is zero.
  typedef struct packed {
    logic [13:0] tag;
    logic [9:0]  tail;
    logic [9:0]  head;
    logic [9:0]  pending;
    logic [11:0] credit;
  } entry_t;

  // ingress skid buffer entry, hashed at capture
  typedef struct packed {
    logic        valid;
    logic [9:0]  index;
    logic [13:0] tag;
    logic [11:0] amount;
    logic [15:0] rtag;
    logic        amount_zero;
    logic [5:0]  stamp;
  } ingress_entry_t;

  // corrected waiting record on its way to lane A
  typedef struct packed {
    logic        valid;
    logic [9:0]  slot;
    logic [11:0] context_index;
    logic [11:0] amount;
    logic [15:0] rtag;
    logic        next_valid;
    logic [9:0]  next;
    logic        corrected;
    logic        uncorrectable;
  } wake_t;

  // operation from the crossbar to a bank
  typedef struct packed {
    logic        valid;
    logic [1:0]  kind;
    logic [6:0]  set;
    logic [1:0]  way;
    logic [13:0] tag;
    logic [11:0] amount;
    logic [15:0] rtag;
    logic [11:0] limit;
    logic [2:0]  early_status;
    logic        slot_valid;
    logic [9:0]  slot;
    logic        next_valid;
    logic [9:0]  next;
    logic        record_corrected;
  } bank_op_t;

  // result of one bank operation, collected by the merge
  typedef struct packed {
    logic        valid;
    logic        lane_a;
    logic        respond;
    logic [2:0]  status;
    logic [22:0] key;
    logic [11:0] amount;
    logic [15:0] rtag;
    logic [9:0]  slot;
    logic        free_slot;
    logic        clear_busy;
    logic        arm;
    logic [9:0]  arm_slot;
    logic        write_record;
    logic [11:0] context_index;
    logic        link;
    logic [9:0]  link_slot;
    logic        request;
    logic        queued;
    logic        woken;
    logic        stalled;
    logic        return_error;
    logic        corrected;
    logic        uncorrectable;
  } bank_result_t;

  // hash

  function automatic int index_bits(int banks);
    return (banks == 8) ? 10 : 9;
  endfunction

  function automatic int bank_bits(int banks);
    return (banks == 8) ? 3 : 2;
  endfunction

  // index = low key bits ^ next key bits ^ the fold of the rest
  function automatic logic [9:0] hash_index(logic [22:0] key, int banks);
    int width;
    logic [31:0] wide;
    logic [9:0] index;
    width = index_bits(banks);
    wide = {9'b0, key};
    index = '0;
    for (int i = 0; i < 10; i++) begin
      if (i < width) begin
        index[i] = wide[i] ^ wide[i + width] ^ wide[i + 2 * width];
      end
    end
    return index;
  endfunction

  function automatic logic [13:0] key_tag(logic [22:0] key, int banks);
    int width;
    logic [31:0] wide;
    logic [13:0] tag;
    width = index_bits(banks);
    wide = {9'b0, key};
    for (int i = 0; i < 14; i++) begin
      tag[i] = wide[i + width];
    end
    return tag;
  endfunction

  function automatic logic [22:0] rebuild_key(logic [13:0] tag, logic [9:0] index, int banks);
    int width;
    logic [31:0] wide_tag;
    logic [22:0] key;
    width = index_bits(banks);
    wide_tag = {18'b0, tag};
    for (int i = 0; i < 23; i++) begin
      if (i < width) begin
        key[i] = index[i] ^ wide_tag[i] ^ wide_tag[i + width];
      end else begin
        key[i] = wide_tag[i - width];
      end
    end
    return key;
  endfunction

  // The VC is the top three key bits, kept in the stored tag.
  function automatic logic [2:0] tag_vc(logic [13:0] tag, int banks);
    int width;
    logic [2:0] vc;
    width = index_bits(banks);
    for (int i = 0; i < 3; i++) begin
      vc[i] = tag[20 - width + i];
    end
    return vc;
  endfunction

  // SEC-DED codes

  typedef logic [63:0][7:0] code_columns_t;

  typedef struct packed {
    logic [63:0] data;
    logic        corrected;
    logic        uncorrectable;
  } code_result_t;

  function automatic int ones(int value);
    int count;
    count = 0;
    for (int i = 0; i < 8; i++) begin
      count += (value >> i) & 1;
    end
    return count;
  endfunction

  // Hsiao code: every data column has an odd weight of three or more, so a
  // single error gives an odd syndrome and a double error an even one.
  function automatic code_columns_t hsiao_columns(int check_bits, int data_bits);
    code_columns_t columns;
    int count;
    columns = '0;
    count = 0;
    for (int weight = 3; weight <= check_bits; weight += 2) begin
      for (int value = 0; value < (1 << check_bits); value++) begin
        if (ones(value) == weight && count < data_bits) begin
          columns[count] = 8'(value);
          count++;
        end
      end
    end
    return columns;
  endfunction

  localparam code_columns_t ENTRY_COLUMNS = hsiao_columns(8, 56);
  localparam code_columns_t RECORD_COLUMNS = hsiao_columns(7, 40);
  localparam code_columns_t LINK_COLUMNS = hsiao_columns(5, 11);

  function automatic logic [7:0] code_check(logic [63:0] data, code_columns_t columns, int data_bits);
    logic [7:0] check;
    check = '0;
    for (int i = 0; i < 64; i++) begin
      if (i < data_bits && data[i]) begin
        check ^= columns[i];
      end
    end
    return check;
  endfunction

  function automatic code_result_t code_decode(logic [63:0] data, logic [7:0] check, code_columns_t columns,
                                               int data_bits);
    code_result_t result;
    logic [7:0] syndrome;
    logic matched;
    logic single_check;
    syndrome = code_check(data, columns, data_bits) ^ check;
    matched = 1'b0;
    result.data = data;
    for (int i = 0; i < 64; i++) begin
      if (i < data_bits && syndrome == columns[i]) begin
        result.data[i] = ~data[i];
        matched = 1'b1;
      end
    end
    single_check = (syndrome != 8'b0) && ((syndrome & (syndrome - 8'd1)) == 8'b0);
    result.corrected = matched | single_check;
    result.uncorrectable = (syndrome != 8'b0) && !matched && !single_check;
    return result;
  endfunction

  // context entry, check bits in 63:56
  function automatic logic [63:0] entry_encode(entry_t entry);
    return {code_check({8'b0, entry}, ENTRY_COLUMNS, 56), entry};
  endfunction

  function automatic code_result_t entry_decode(logic [63:0] word);
    return code_decode({8'b0, word[55:0]}, word[63:56], ENTRY_COLUMNS, 56);
  endfunction

  // Waiting record, request part in bits 46:0: context index 11:0, amount 23:12,
  // request tag 39:24, check bits 46:40.
  function automatic logic [46:0] record_encode(logic [39:0] record);
    logic [7:0] check;
    check = code_check({24'b0, record}, RECORD_COLUMNS, 40);
    return {check[6:0], record};
  endfunction

  function automatic code_result_t record_decode(logic [46:0] part);
    return code_decode({24'b0, part[39:0]}, {1'b0, part[46:40]}, RECORD_COLUMNS, 40);
  endfunction

  // Waiting record, next part in bits 62:47: next slot 9:0, next valid 10, check bits 15:11.
  function automatic logic [15:0] link_encode(logic [10:0] link);
    logic [7:0] check;
    check = code_check({53'b0, link}, LINK_COLUMNS, 11);
    return {check[4:0], link};
  endfunction

  function automatic code_result_t link_decode(logic [15:0] part);
    return code_decode({53'b0, part[10:0]}, {3'b0, part[15:11]}, LINK_COLUMNS, 11);
  endfunction

  // write mask of a next-field update
  localparam logic [63:0] LINK_MASK = {1'b0, 16'hFFFF, 47'b0};

endpackage
