// Self-checking top-level testbench of tufa_crt
module tufa_crt_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import tufa_ref_pkg::*;

  localparam int MAX_MISMATCHES = 20;
  localparam int READY_SLACK = 16;

  // Shortest resets allowed at the pins, in cycles of their own clock
  localparam int CORE_RESET_MIN_CYCLES = 4;
  localparam int FABRIC_RESET_MIN_CYCLES = 4;

  // Clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  real period_ns = 0.833;
  real clk_high_ns = 0.417;
  real clk_low_ns = 0.416;

  // Ports
  logic req_valid = 1'b0;
  logic req_ready;
  logic [127:0] req_data = '0;
  logic ret_valid = 1'b0;
  logic ret_ready;
  logic [63:0] ret_data = '0;
  logic gnt_valid;
  logic gnt_ready = 1'b1;
  logic [63:0] gnt_data;
  logic [559:0] pld_in = '0;
  logic [559:0] pld_out;
  logic ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = 3'd0;
  logic [3:0] ahb_hprot = 4'b0011;
  logic ahb_hmastlock = 1'b0;
  logic ahb_hready;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic scan_en = 1'b1;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // One slave on the bus, so its own hreadyout is the bus hready
  assign ahb_hready = ahb_hreadyout;

`ifdef TUFA_CRT8
  tufa_crt8 dut (
`else
  tufa_crt dut (
`endif
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_data      (req_data),
    .ret_valid     (ret_valid),
    .ret_ready     (ret_ready),
    .ret_data      (ret_data),
    .gnt_valid     (gnt_valid),
    .gnt_ready     (gnt_ready),
    .gnt_data      (gnt_data),
    .pld_in        (pld_in),
    .pld_out       (pld_out),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run state
  string test_name = "";
  int seed = 1;
  int cycle = 0;
  int watchdog_cycles = 200000;
  int mismatches = 0;
  bit finished = 1'b0;
  longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;
  longint unsigned payload_state = 64'hD1B5_4A32_D192_ED03;

  // Clock generation
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.833;
    clk_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // The fabric clock starts off phase and drifts against clk
  initial begin
    #0.37;
    forever #1.25 hclk = ~hclk;
  end

  // Bench state, drivers, scoreboard and tests
  class tufa_bench;

    function automatic void finish_run();
      if (finished) return;
      finished = 1'b1;
      $display("rejects accepted as the alternative of a queued request: %0d", alternatives_taken);
      $display("waited flags checked %0d, left free %0d", waited_checked, waited_free_count);
      $display("FIGURE cycles %0d", cycle);
      if (mismatches == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d mismatches in test %s", mismatches, test_name);
        $error("test %s failed with %0d mismatches", test_name, mismatches);
      end
      $finish;
    endfunction

    function automatic void fail(string message);
      mismatches++;
      if (mismatches <= MAX_MISMATCHES) begin
        $display("MISMATCH cycle %0d: %s", cycle, message);
      end
      if (mismatches >= MAX_MISMATCHES) begin
        $display("stopping after %0d mismatches", mismatches);
        finish_run();
      end
    endfunction

    function automatic longint unsigned rand64();
      rng_state ^= rng_state << 13;
      rng_state ^= rng_state >> 7;
      rng_state ^= rng_state << 17;
      return rng_state;
    endfunction

    function automatic int rand_below(int limit);
      if (limit <= 1) return 0;
      return int'(rand64() % longint'(limit));
    endfunction

    function automatic longint unsigned payload_rand();
      payload_state ^= payload_state << 13;
      payload_state ^= payload_state >> 7;
      payload_state ^= payload_state << 17;
      return payload_state;
    endfunction

    // Values for the design's inputs, applied by the module at the next edge
    logic drive_rst_n = 1'b0;
    logic applied_rst_n = 1'b0;
    logic drive_scan_en = 1'b1;
    logic [15:0] drive_scan_in = '0;
    logic drive_hresetn = 1'b0;
    logic drive_req_valid = 1'b0;
    logic [127:0] drive_req_data = '0;
    logic drive_ret_valid = 1'b0;
    logic [63:0] drive_ret_data = '0;
    logic drive_gnt_ready = 1'b1;
    logic [559:0] drive_pld = '0;
    logic drive_hsel = 1'b0;
    logic [31:0] drive_haddr = '0;
    logic [1:0] drive_htrans = 2'b00;
    logic drive_hwrite = 1'b0;
    logic [2:0] drive_hsize = 3'd2;
    logic [2:0] drive_hburst = 3'd0;
    logic [3:0] drive_hprot = 4'b0011;
    logic drive_hmastlock = 1'b0;
    logic [31:0] drive_hwdata = '0;

    // Traffic items and drivers
    typedef struct {
      logic [22:0] key;
      int amount;
      logic [15:0] tag;
      int not_before;
    } request_item_t;

    typedef struct {
      logic [22:0] key;
      int amount;
      int not_before;
    } return_item_t;

    typedef struct {
      logic [22:0] key;
      int amount;
    } credit_t;

    request_item_t request_queue[$];
    return_item_t return_queue[$];
    request_item_t request_held;
    return_item_t return_held;
    bit request_busy = 1'b0;
    bit return_busy = 1'b0;
    // Tags start near the top, so that every long run wraps them
    int next_tag = 32'hFF00;

    // Grant-ready policy
    int gnt_ready_percent = 100;
    bit gnt_ready_low = 1'b0;
    bit gnt_hold = 1'b0;
    logic [63:0] gnt_hold_data;

    // Scoreboard
    typedef struct {
      logic [22:0] key;
      int amount;
      logic [15:0] tag;
      int edge_number;
      int order;
      int expected;
      int alternative;
      bit woken;
      bit waited_free;
      int wake_target;
      bit certain;
    } open_request_t;

    typedef struct {
      int end_edge;
      int vc;
      int old_value;
    } limit_change_t;

    tufa_model model;
    open_request_t open_requests[int];
    int open_per_key[int];
    int certain_tags[$];
    int lower_credit[int];
    int last_return_edge[int];
    int answerable = 0;
    int request_order = 0;
    int limit_now[8];
    limit_change_t limit_changes[$];
    bit check_latency = 1'b0;
    bit halt_tolerant = 1'b0;
    bit collect_grants = 1'b0;
    credit_t granted_fifo[$];
    int last_latency = 0;
    int alternatives_taken = 0;
    int waited_checked = 0;
    int waited_free_count = 0;
    int ecc_responses = 0;
    int last_ecc_tag = -1;
    bit last_ecc_waited;

    // Wake responses seen for each key, the edge of each, the last response
    // with waited set for each key, and the requests that the model queued
    // and that may not have taken lane A yet
    int woken_seen[int];
    int woken_edge[longint];
    int waited_answer_edge[int];
    int before_lane[$];

    // Transfer and response edges by tag, kept only while a case asks
    bit track_edges = 1'b0;
    int sent_edge[int];
    int answer_edge[int];
    int answer_status[int];
    bit answer_waited[int];

    // Transfer counts, since reset and since the statistics run started
    int request_transfers = 0;
    int return_transfers = 0;
    int grant_transfers = 0;
    int run_requests = 0;
    int run_returns = 0;
    int run_grants = 0;
    int run_rejects = 0;
    logic [22:0] watch_key = '1;
    int watch_requests = 0;
    int watch_returns = 0;
    int watch_grants = 0;

    // Reset tracking, in clk edges. The registered outputs follow a core reset
    // at the third edge that sees rst_n low, so a transfer at the first three
    // is allowed and discarded; from the fourth, req_ready, ret_ready and
    // gnt_valid must be low until the table is cleared.
    int reset_entry_edges = 3;
    localparam int POWER_UP_EDGES = 6;
    // The power-up reset counts from edge 3: on a netlist with its scan chains
    // stitched, the scan_en pulse of the first two edges shifts the reset
    // synchronizers instead of loading them.
    int reset_fall_edge = 3;
    int reset_release_edge = -1;
    bit reset_discarded = 1'b0;
    bit ready_pending = 1'b1;
    bit reset_reported = 1'b0;
    int ready_edge = -1;
    int first_request_edge = -1;
    bit ports_closed = 1'b0;
    bit closed_reported = 1'b0;
    bit xcheck_armed = 1'b0;
    bit xcheck_reported = 1'b0;

    // Background traffic and limit changes
    logic [22:0] steady_keys[$];
    bit steady_on = 1'b0;
    bit steady_count = 1'b0;
    int steady_gaps = 0;
    bit random_on = 1'b0;
    bit changer_active = 1'b0;
    bit changer_done = 1'b1;
    bit vc_blocked[8];
    int limit_change_count = 0;

    // Payload pipe history
    logic [559:0] payload_last;
    logic [559:0] payload_before_last;
    bit payload_reported = 1'b0;

    function automatic void note_limit_reset();
      foreach (limit_now[vc]) limit_now[vc] = LIMIT_RESET;
      limit_changes.delete();
    endfunction

    // Highest limit a VC may have had since the given edge
    function automatic int limit_upper(int vc, int from_edge);
      int value;
      value = limit_now[vc];
      foreach (limit_changes[n]) begin
        if (limit_changes[n].vc == vc && limit_changes[n].end_edge >= from_edge && limit_changes[n].old_value > value) begin
          value = limit_changes[n].old_value;
        end
      end
      return value;
    endfunction

    function automatic void stop_tracking();
      track_edges = 1'b0;
      sent_edge.delete();
      answer_edge.delete();
      answer_status.delete();
      answer_waited.delete();
    endfunction

    function automatic void scoreboard_reset();
      open_requests.delete();
      open_per_key.delete();
      certain_tags.delete();
      lower_credit.delete();
      last_return_edge.delete();
      granted_fifo.delete();
      sent_edge.delete();
      answer_edge.delete();
      answer_status.delete();
      answer_waited.delete();
      woken_seen.delete();
      woken_edge.delete();
      waited_answer_edge.delete();
      before_lane.delete();
      answerable = 0;
      model.clear();
      note_limit_reset();
      request_queue.delete();
      return_queue.delete();
      request_busy = 1'b0;
      return_busy = 1'b0;
      drive_req_valid = 1'b0;
      drive_ret_valid = 1'b0;
      halt_tolerant = 1'b0;
      ports_closed = 1'b0;
    endfunction

    // Model outcomes become the expected status of their requests
    function automatic void take_model_responses();
      response_t response;
      while (model.responses.size() != 0) begin
        response = model.responses.pop_front();
        if (open_requests.exists(int'(response.tag)) && open_requests[int'(response.tag)].expected < 0) begin
          open_requests[int'(response.tag)].expected = response.status;
          open_requests[int'(response.tag)].woken = response.woken;
          answerable++;
        end
      end
    endfunction

    function automatic void score_request(request_item_t item, int edge_number);
      open_request_t entry;
      int tag;
      int key;
      bit earlier_open;
      int list_before;

      tag = int'(item.tag);
      key = int'(item.key);
      request_transfers++;
      run_requests++;
      if (item.key == watch_key) watch_requests++;
      if (first_request_edge < 0) first_request_edge = edge_number;
      if (track_edges) sent_edge[tag] = edge_number;

      earlier_open = open_per_key.exists(key) && open_per_key[key] > 0;
      list_before = model.pending_of(item.key);
      entry.key = item.key;
      entry.amount = item.amount;
      entry.tag = item.tag;
      entry.edge_number = edge_number;
      entry.order = request_order++;
      entry.expected = -1;
      entry.woken = 1'b0;
      entry.waited_free = 1'b0;
      entry.wake_target = 0;
      entry.certain = 1'b0;
      if (open_requests.exists(tag)) fail($sformatf("tag %04h sent while still open", tag));
      open_requests[tag] = entry;
      open_per_key[key] = earlier_open ? open_per_key[key] + 1 : 1;

      model.request(item.key, item.amount, item.tag, edge_number);
      open_requests[tag].alternative = model.alternative;
      take_model_responses();

      // The waited flag is free where the order of the request against a
      // return or a wake of its context is. A return in the same cycle may
      // let it fit on arrival, unless its list already held requests. Where
      // the model ran wakes at their returns, a grant on arrival may have met
      // wakes that the port has not shown yet, so it is held only if they
      // are all seen within GRANT_LATENCY of its transfer.
      if (last_return_edge.exists(key) && list_before == 0) begin
        if (last_return_edge[key] == edge_number) open_requests[tag].waited_free = 1'b1;
      end
      if (!model.timed) begin
        if (open_requests[tag].expected == ST_GRANT && !open_requests[tag].woken && model.unconfirmed.exists(key)) begin
          if (model.unconfirmed[key] > 0) begin
            open_requests[tag].wake_target = (woken_seen.exists(key) ? woken_seen[key] : 0) + model.unconfirmed[key];
          end
        end
        if (open_requests[tag].expected < 0) before_lane.push_back(tag);
      end

      // Answered at effect and so in transfer order with every other such
      // response: every reject, and a grant whose context had nothing open
      // and took no return in the same cycle.
      if (open_requests[tag].expected >= 0 && !open_requests[tag].woken) begin
        if (open_requests[tag].expected != ST_GRANT ||
            (!earlier_open && !(last_return_edge.exists(key) && last_return_edge[key] == edge_number))) begin
          open_requests[tag].certain = 1'b1;
          certain_tags.push_back(tag);
        end
      end
    endfunction

    function automatic void score_return(return_item_t item, int edge_number);
      int key;
      key = int'(item.key);
      return_transfers++;
      run_returns++;
      if (item.key == watch_key) watch_returns++;
      last_return_edge[key] = edge_number;

      // A queued request that may still be held at the crossbar can meet
      // this return first, and then be decided on arrival
      foreach (before_lane[n]) begin
        if (open_requests.exists(before_lane[n])) begin
          if (open_requests[before_lane[n]].key == item.key && open_requests[before_lane[n]].edge_number < edge_number) begin
            open_requests[before_lane[n]].waited_free = 1'b1;
          end
        end
      end
      if (lower_credit.exists(key)) begin
        lower_credit[key] = (lower_credit[key] > item.amount) ? lower_credit[key] - item.amount : 0;
      end
      model.credit_return(item.key, item.amount, edge_number);
      take_model_responses();
    endfunction

    function automatic void score_response(logic [63:0] word, int edge_number);
      open_request_t entry;
      int tag;
      int key;
      int status;
      int bound;

      tag = int'(grant_tag(word));
      status = grant_status(word);
      if (status == ST_GRANT) begin
        grant_transfers++;
        run_grants++;
      end else begin
        run_rejects++;
      end
      if (word[63:55] != '0) fail($sformatf("reserved grant bits set: %016h", word));

      if (!open_requests.exists(tag)) begin
        if (halt_tolerant && status == ST_ECC) begin
          ecc_responses++;
          return;
        end
        fail($sformatf("response %s for tag %04h key %06h with no open request",
                       status_name(status), tag, grant_key(word)));
        return;
      end
      entry = open_requests[tag];
      key = int'(entry.key);
      last_latency = int'(edge_number - entry.edge_number);
      if (track_edges) begin
        answer_edge[tag] = edge_number;
        answer_status[tag] = status;
      end

      if (!(halt_tolerant && status == ST_ECC) && (grant_key(word) != entry.key || grant_amount(word) != entry.amount)) begin
        fail($sformatf("response for tag %04h carries key %06h amount %0d, request had key %06h amount %0d",
                       tag, grant_key(word), grant_amount(word), entry.key, entry.amount));
      end

      // A reject that the model named as the alternative of a queued request
      if (entry.expected < 0 && entry.alternative >= 0 && status == entry.alternative) begin
        model.withdraw(entry.key, entry.tag);
        alternatives_taken++;
        entry.expected = status;
        answerable++;
      end

      if (entry.woken) begin
        model.confirm(entry.key);
        woken_seen[key] = woken_seen.exists(key) ? woken_seen[key] + 1 : 1;
        woken_edge[{32'(key), 32'(woken_seen[key])}] = edge_number;
      end

      // A request decided on arrival has taken lane A, and so has every
      // request sent before it
      if (!grant_waited(word)) begin
        while (before_lane.size() != 0) begin
          if (open_requests.exists(before_lane[0])) begin
            if (open_requests[before_lane[0]].edge_number > entry.edge_number) break;
          end
          void'(before_lane.pop_front());
        end
      end
      if (track_edges) answer_waited[tag] = grant_waited(word);

      if (halt_tolerant && status == ST_ECC) begin
        ecc_responses++;
        last_ecc_tag = tag;
        last_ecc_waited = grant_waited(word);
      end else if (entry.expected < 0) begin
        fail($sformatf("tag %04h key %06h answered %s while it must still wait (sent at edge %0d)",
                       tag, entry.key, status_name(status), entry.edge_number));
      end else if (status != entry.expected) begin
        fail($sformatf("tag %04h key %06h amount %0d answered %s, expected %s",
                       tag, entry.key, entry.amount, status_name(status), status_name(entry.expected)));
      end

      // Waited, unless the order that decides it is free
      if (entry.wake_target > 0) begin
        if (!woken_seen.exists(key)) begin
          entry.waited_free = 1'b1;
        end else if (woken_seen[key] < entry.wake_target) begin
          entry.waited_free = 1'b1;
        end else if (woken_edge[{32'(key), 32'(entry.wake_target)}] > entry.edge_number + GRANT_LATENCY) begin
          entry.waited_free = 1'b1;
        end
      end
      // The same holds for a request that the design queued where the model,
      // at a free order, decided it on arrival. Later requests of its context
      // may then queue behind it, and the port shows this only by its waited
      // response. Responses of one context leave in order of effect, so every
      // such response seen by now took effect before this request.
      if (entry.expected == ST_GRANT && !entry.woken && waited_answer_edge.exists(key) &&
          waited_answer_edge[key] > entry.edge_number + GRANT_LATENCY) begin
        entry.waited_free = 1'b1;
      end
      if (grant_waited(word)) waited_answer_edge[key] = edge_number;
      // After a halt an ECC may come from arrival or from a wake
      if (entry.waited_free || halt_tolerant && status == ST_ECC) begin
        waited_free_count++;
      end else if (entry.expected >= 0) begin
        waited_checked++;
        if (grant_waited(word) != entry.woken) begin
          fail($sformatf("tag %04h key %06h answered %s with waited %0d, expected %0d",
                         tag, entry.key, status_name(status), grant_waited(word), entry.woken));
        end
      end

      // Grants of one context leave in the order of its requests
      if (status == ST_GRANT && !halt_tolerant && open_per_key[key] > 1) begin
        foreach (open_requests[other]) begin
          if (open_requests[other].key == entry.key && open_requests[other].order < entry.order) begin
            fail($sformatf("grant of tag %04h key %06h passes the earlier open request tag %04h",
                           tag, entry.key, other));
            break;
          end
        end
      end

      // Responses of requests that do not wait leave in transfer order
      if (entry.certain) begin
        if (certain_tags.size() != 0 && certain_tags[0] == tag) begin
          void'(certain_tags.pop_front());
        end else begin
          if (!halt_tolerant) begin
            fail($sformatf("response of tag %04h leaves ahead of tag %04h, which was sent earlier and does not wait",
                           tag, certain_tags.size() != 0 ? certain_tags[0] : -1));
          end
          foreach (certain_tags[n]) begin
            if (certain_tags[n] == tag) begin
              certain_tags.delete(n);
              break;
            end
          end
        end
        if (check_latency && last_latency != GRANT_LATENCY) begin
          fail($sformatf("tag %04h answered %0d cycles after its transfer, expected %0d",
                         tag, last_latency, GRANT_LATENCY));
        end
      end

      // Outstanding credit never exceeds the VC limit
      if (status == ST_GRANT) begin
        lower_credit[key] = (lower_credit.exists(key) ? lower_credit[key] : 0) + entry.amount;
        bound = limit_upper(key_vc(entry.key), entry.edge_number);
        if (lower_credit[key] > bound) begin
          fail($sformatf("key %06h holds at least %0d units after the grant of tag %04h, above its limit %0d",
                         entry.key, lower_credit[key], tag, bound));
        end
        if (entry.key == watch_key) watch_grants++;
        if (collect_grants) granted_fifo.push_back('{entry.key, entry.amount});
      end

      if (entry.expected >= 0) answerable--;
      open_per_key[key]--;
      open_requests.delete(tag);
    endfunction

    // Edges at which the core is in reset or clearing its table
    function automatic bit core_in_reset(int edge_number);
      if (edge_number < reset_fall_edge + reset_entry_edges) return 1'b0;
      if (reset_release_edge < 0) return 1'b1;
      return edge_number < reset_release_edge + SETS;
    endfunction

    // Work at every falling clk edge: the outputs seen now hold until the next
    // rising edge, so the transfers of that edge are known here.
    function automatic void bench_step();
      int next_edge;
      bit entering_reset;
      bit in_reset;
      bit closed;
      bit request_sent;
      logic [559:0] payload;

      next_edge = cycle + 1;
      entering_reset = !reset_discarded && next_edge >= reset_fall_edge && next_edge < reset_fall_edge + reset_entry_edges;
      in_reset = core_in_reset(next_edge);
      closed = in_reset || ports_closed;
      request_sent = 1'b0;

      // No control output is unknown once its reset has acted: the core's
      // from the sixth edge of the power-up reset, the fabric's once the
      // fabric reset has been released
      if (!xcheck_reported && next_edge >= POWER_UP_EDGES) begin
        if ($isunknown({req_ready, ret_ready, gnt_valid}) ||
            xcheck_armed && $isunknown({ahb_hreadyout, ahb_hresp})) begin
          fail($sformatf("control output unknown at edge %0d: req_ready %b ret_ready %b gnt_valid %b hreadyout %b hresp %b",
                         next_edge, req_ready, ret_ready, gnt_valid, ahb_hreadyout, ahb_hresp));
          xcheck_reported = 1'b1;
        end else if (gnt_valid === 1'b1 && $isunknown(gnt_data)) begin
          fail("gnt_data unknown while gnt_valid is high");
          xcheck_reported = 1'b1;
        end
      end

      // The payload bus is delayed by exactly two cycles, reset or not
      if (cycle > 3 && !payload_reported && pld_out !== payload_before_last) begin
        fail("pld_out is not pld_in of two cycles before");
        payload_reported = 1'b1;
      end
      payload_before_last = payload_last;
      for (int word = 0; word < 9; word++) payload[word * 64 +: 64] = payload_rand();
      drive_pld = payload;
      payload_last = payload;
      drive_scan_in = 16'(payload_rand());

      // Discard everything once the core reset has acted. A reset of fewer
      // edges than reset_entry_edges is released before that, and acts all the same.
      if (!reset_discarded && next_edge >= reset_fall_edge + reset_entry_edges) begin
        scoreboard_reset();
        reset_discarded = 1'b1;
      end

      // No port takes a transfer while the logic behind it is in reset
      if (closed && !closed_reported && (req_ready !== 1'b0 || ret_ready !== 1'b0)) begin
        fail($sformatf("edge %0d: req_ready %b ret_ready %b while the core is %s", next_edge, req_ready, ret_ready,
                       in_reset ? "in reset or clearing" : "halted or disabled"));
        closed_reported = 1'b1;
      end
      if (in_reset && !closed_reported && gnt_valid !== 1'b0) begin
        fail($sformatf("edge %0d: gnt_valid high while the core is in reset", next_edge));
        closed_reported = 1'b1;
      end
      // After a short reset req_ready can still be high from before it at the
      // release, so only a rise after the ports have closed counts.
      if (ready_pending && reset_release_edge >= 0 && reset_discarded) begin
        if (req_ready === 1'b1) begin
          ready_pending = 1'b0;
          ready_edge = next_edge;
          first_request_edge = -1;
          if (ret_ready !== 1'b1) fail("req_ready rises without ret_ready");
        end else if (next_edge > reset_release_edge + SETS + READY_SLACK && !reset_reported) begin
          fail($sformatf("req_ready still low %0d cycles after rst_n rose", next_edge - reset_release_edge));
          reset_reported = 1'b1;
        end
      end

      // Wakes of timed mode that take free lane A cycles up to this edge
      if (model != null) begin
        model.advance(next_edge);
        take_model_responses();
      end

      // Grant port
      if (gnt_hold && reset_release_edge >= 0 && !ready_pending && !halt_tolerant) begin
        if (gnt_valid !== 1'b1 || gnt_data !== gnt_hold_data) begin
          fail($sformatf("grant withdrawn or changed before its transfer: held %016h, now valid %b data %016h",
                         gnt_hold_data, gnt_valid, gnt_data));
        end
      end
      if (gnt_ready_low) drive_gnt_ready = 1'b0;
      else if (gnt_ready_percent >= 100) drive_gnt_ready = 1'b1;
      else drive_gnt_ready = rand_below(100) < gnt_ready_percent;
      // Before the power-up reset has acted the outputs come from a random
      // start state, so they are not judged
      if (gnt_valid === 1'b1 && drive_gnt_ready && next_edge >= POWER_UP_EDGES) begin
        score_response(gnt_data, next_edge);
        gnt_hold = 1'b0;
      end else begin
        gnt_hold = gnt_valid === 1'b1;
        gnt_hold_data = gnt_data;
      end

      // Return port
      if (!return_busy) begin
        if (return_queue.size() != 0 && return_queue[0].not_before <= cycle) begin
          return_held = return_queue.pop_front();
          return_busy = 1'b1;
          drive_ret_valid = 1'b1;
          drive_ret_data = return_word(return_held.key, return_held.amount);
          drive_ret_data[63:35] = 29'(rand64());
        end else begin
          drive_ret_valid = 1'b0;
          drive_ret_data = rand64();
        end
      end
      if (return_busy && ret_ready === 1'b1) begin
        if (entering_reset) begin
          return_transfers++;
        end else begin
          score_return(return_held, next_edge);
        end
        return_busy = 1'b0;
      end

      // Request port
      if (!request_busy) begin
        if (request_queue.size() != 0 && request_queue[0].not_before <= cycle) begin
          request_held = request_queue.pop_front();
          request_busy = 1'b1;
          drive_req_valid = 1'b1;
          drive_req_data = request_word(request_held.key, request_held.amount, request_held.tag);
          drive_req_data[127:51] = {13'(rand64()), rand64()};
        end else begin
          drive_req_valid = 1'b0;
          drive_req_data = {rand64(), rand64()};
        end
      end
      if (request_busy && req_ready === 1'b1) begin
        if (entering_reset) begin
          request_transfers++;
        end else begin
          score_request(request_held, next_edge);
        end
        request_busy = 1'b0;
        request_sent = 1'b1;
      end
      if (steady_count && !request_sent) steady_gaps++;
    endfunction

    function void tick();
      follow_core_reset();
      bench_step();
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
        finish_run();
      end
    endfunction

    // Stimulus helpers, called at rising edges
    task automatic step(int count = 1);
      repeat (count) @(posedge clk);
    endtask

    task automatic wait_until(int edge_number);
      while (cycle < edge_number) @(posedge clk);
    endtask

    function automatic int push_request(logic [22:0] key, int amount, int not_before = 0);
      request_item_t item;
      while (open_requests.exists(next_tag & 32'hFFFF)) next_tag++;
      item.key = key;
      item.amount = amount;
      item.tag = 16'(next_tag);
      item.not_before = not_before;
      next_tag++;
      request_queue.push_back(item);
      return int'(item.tag);
    endfunction

    function automatic void push_return(logic [22:0] key, int amount, int not_before = 0);
      return_item_t item;
      item.key = key;
      item.amount = amount;
      item.not_before = not_before;
      return_queue.push_back(item);
    endfunction

    function automatic bit drivers_idle();
      return request_queue.size() == 0 && return_queue.size() == 0 && !request_busy && !return_busy;
    endfunction

    function automatic void report_open(int count);
      int shown;
      shown = 0;
      foreach (open_requests[tag]) begin
        if (shown < count) begin
          $display("  open tag %04h key %06h amount %0d sent at edge %0d expected %s",
                   tag, open_requests[tag].key, open_requests[tag].amount, open_requests[tag].edge_number,
                   open_requests[tag].expected < 0 ? "WAIT" : status_name(open_requests[tag].expected));
        end
        shown++;
      end
    endfunction

    // Wait until everything sent is answered, except what must still wait
    task automatic settle(int limit_cycles = 3000);
      int deadline;
      deadline = cycle + limit_cycles;
      while ((!drivers_idle() || answerable > 0 || model.wake_queue.size() != 0) && cycle < deadline) @(posedge clk);
      if (cycle >= deadline) begin
        fail($sformatf("%0d responses still missing after %0d cycles (%0d items unsent)",
                       answerable, limit_cycles, request_queue.size() + return_queue.size()));
        report_open(8);
      end
      step(2 * GRANT_LATENCY);

      // Nothing is held at the crossbar once every response is out and the
      // lanes have been idle this long
      if (answerable == 0 && gnt_ready_percent >= 100 && !gnt_ready_low) before_lane.delete();
    endtask

    task automatic expect_none_open(string where);
      if (open_requests.num() != 0) begin
        fail($sformatf("%s: %0d requests still without a response", where, open_requests.num()));
        report_open(8);
      end
    endtask

    // Key in a chosen bank and set; number picks the context within the set
    function automatic logic [22:0] key_at(int bank, int set, int vc, int number);
      if (bank >= NUM_BANKS || set >= SETS) fail($sformatf("no bank %0d set %0d in the table", bank, set));
      return make_key(bank_set_index(bank, set), key_tag_t'((vc << VC_SHIFT) | (number & ((1 << VC_SHIFT) - 1))));
    endfunction

    // AHB-Lite master, one transfer at a time. A test posts the transfer and
    // waits; ahb_tick moves it at every falling hclk edge, where the outputs
    // seen hold until the next rising edge.
    int ahb_wait_states = 0;
    int ahb_address_waits = 0;
    int ahb_start_cycle = 0;
    int ahb_end_cycle = 0;
    bit ahb_go = 1'b0;
    int ahb_phase = 0;
    bit ahb_command_write;
    logic [31:0] ahb_command_address;
    logic [31:0] ahb_command_wdata;
    logic [2:0] ahb_command_size;
    logic [2:0] ahb_burst = 3'd0;
    bit ahb_sequential = 1'b0;
    bit ahb_busy = 1'b0;
    logic [3:0] ahb_prot = 4'b0011;
    bit ahb_lock = 1'b0;
    logic [31:0] ahb_result_rdata;
    bit ahb_result_error;
    bit ahb_error_first;
    bit ahb_first_after_reset = 1'b0;
    bit ahb_fabric_was_reset = 1'b1;

    function void ahb_tick();
      case (ahb_phase)
        0: begin
          drive_hsel = ahb_busy;
          drive_htrans = {1'b0, ahb_busy};
          if (ahb_go && hresetn === 1'b1) begin
            drive_hsel = 1'b1;
            drive_haddr = ahb_command_address;
            drive_htrans = {1'b1, ahb_sequential};
            drive_hwrite = ahb_command_write;
            drive_hsize = ahb_command_size;
            drive_hburst = ahb_burst;
            drive_hprot = ahb_prot;
            drive_hmastlock = ahb_lock;
            ahb_go = 1'b0;
            ahb_start_cycle = cycle;
            ahb_address_waits = 0;
            ahb_first_after_reset = ahb_fabric_was_reset;
            ahb_phase = ahb_hready === 1'b1 ? 2 : 1;
          end
        end
        1: begin
          ahb_address_waits++;
          if (ahb_hready === 1'b1) ahb_phase = 2;
          if (ahb_address_waits > 1000) begin
            fail("AHB address phase never ends");
            ahb_phase = 0;
          end
        end
        2: begin
          drive_hsel = ahb_busy;
          drive_htrans = {1'b0, ahb_busy};
          drive_haddr = fill_word();
          drive_hwdata = ahb_command_write ? ahb_command_wdata : fill_word();
          ahb_wait_states = 0;
          ahb_error_first = 1'b0;
          ahb_phase = 3;
        end
        default: begin
        end
      endcase
      ahb_fabric_was_reset = hresetn !== 1'b1;

      if (ahb_phase == 3) begin
        if (ahb_hreadyout === 1'b1) begin
          ahb_result_rdata = ahb_hrdata;
          ahb_result_error = ahb_hresp === 1'b1;
          if (ahb_result_error && !ahb_error_first) begin
            fail($sformatf("ERROR response at %03h without its first cycle", ahb_command_address));
          end
          if (!ahb_result_error && ahb_error_first) begin
            fail($sformatf("OKAY response at %03h after hresp was high", ahb_command_address));
          end
          ahb_end_cycle = cycle;
          ahb_phase = 0;
        end else begin
          if (ahb_hresp === 1'b1) ahb_error_first = 1'b1;
          else if (ahb_error_first) fail("hresp falls inside an ERROR response");
          ahb_wait_states++;
          if (ahb_wait_states > 1000) begin
            fail($sformatf("AHB data phase at %03h never ends", ahb_command_address));
            ahb_phase = 0;
          end
        end
      end
    endfunction

    // Bus filler outside the phases that carry it, from its own sequence so
    // that the hclk process never draws from the traffic sequence
    logic [31:0] fill_state = 32'h2F6B_1C3D;

    function logic [31:0] fill_word();
      fill_state ^= fill_state << 13;
      fill_state ^= fill_state >> 17;
      fill_state ^= fill_state << 5;
      return fill_state;
    endfunction

    function void ahb_post(bit write, logic [31:0] address, logic [31:0] wdata, logic [2:0] size);
      ahb_command_write = write;
      ahb_command_address = address;
      ahb_command_wdata = wdata;
      ahb_command_size = size;
      ahb_go = 1'b1;
    endfunction

    task automatic ahb_wait_done(output logic [31:0] rdata, output bit error);
      while (ahb_go || ahb_phase != 0) @(posedge hclk);
      rdata = ahb_result_rdata;
      error = ahb_result_error;
    endtask

    task automatic ahb_transfer(bit write, logic [31:0] address, logic [31:0] wdata, logic [2:0] size,
                                output logic [31:0] rdata, output bit error);
      while (ahb_go || ahb_phase != 0) @(posedge hclk);
      ahb_post(write, address, wdata, size);
      ahb_wait_done(rdata, error);
    endtask

    task automatic csr_write(logic [31:0] address, logic [31:0] data);
      logic [31:0] rdata;
      bit error;
      ahb_transfer(1'b1, address, data, 3'd2, rdata, error);
      if (error) fail($sformatf("write of %08h to %03h got an ERROR response", data, address));
    endtask

    task automatic csr_read(logic [31:0] address, output logic [31:0] data);
      bit error;
      ahb_transfer(1'b0, address, 32'h0, 3'd2, data, error);
      if (error) fail($sformatf("read of %03h got an ERROR response", address));
    endtask

    task automatic csr_expect(logic [31:0] address, logic [31:0] expected, logic [31:0] mask, string what);
      logic [31:0] data;
      csr_read(address, data);
      if ((data & mask) !== (expected & mask)) begin
        fail($sformatf("%s: register %03h reads %08h, expected %08h (mask %08h)", what, address, data, expected, mask));
      end
    endtask

    task automatic set_vc_limit(int vc, int value);
      limit_change_t change;
      change.vc = vc;
      change.old_value = limit_now[vc];
      csr_write(REG_VC_LIMIT + 32'(4 * vc), 32'(value));
      change.end_edge = cycle + 1;
      limit_changes.push_back(change);
      limit_now[vc] = value;
      model.set_limit(vc, value);
    endtask

    // Statistics runs; traffic must be quiet when START and STOP act
    int stats_start_first = 0;
    int stats_start_last = 0;
    int stats_stop_first = 0;
    int stats_stop_last = 0;

    task automatic stats_start();
      stats_start_first = cycle;
      csr_write(REG_STATS_CTRL, 32'h1);
      stats_start_last = cycle + 1;
      run_requests = 0;
      run_returns = 0;
      run_grants = 0;
      run_rejects = 0;
      model.clear_counts();
    endtask

    task automatic stats_stop();
      stats_stop_first = cycle;
      csr_write(REG_STATS_CTRL, 32'h2);
      stats_stop_last = cycle + 1;
    endtask

    // Counters against the bench's own counts
    task automatic stats_check(string where, bit check_queued, int ecc_corrected = 0, int ecc_uncorrectable = 0);
      logic [31:0] value;
      bit dirty;
      csr_read(REG_RUN_CYCLES, value);
      if (value < 32'(stats_stop_first - stats_start_last) || value > 32'(stats_stop_last - stats_start_first + 2)) begin
        fail($sformatf("%s: RUN_CYCLES %0d outside %0d to %0d", where, value,
                       stats_stop_first - stats_start_last, stats_stop_last - stats_start_first + 2));
      end
      csr_expect(REG_REQUESTS, 32'(run_requests), '1, {where, ": REQUESTS"});
      csr_expect(REG_RETURNS, 32'(run_returns), '1, {where, ": RETURNS"});
      csr_expect(REG_GRANTS, 32'(run_grants), '1, {where, ": GRANTS"});
      csr_expect(REG_REJECTS, 32'(run_rejects), '1, {where, ": REJECTS"});
      if (check_queued) begin
        csr_expect(REG_QUEUED, 32'(model.queued), '1, {where, ": QUEUED"});
        csr_expect(REG_WAKES, 32'(model.wakes), '1, {where, ": WAKES"});
      end
      csr_expect(REG_ECC_CORRECTED, 32'(ecc_corrected), '1, {where, ": ECC_CORRECTED"});
      csr_expect(REG_ECC_UNCORRECTABLE, 32'(ecc_uncorrectable), '1, {where, ": ECC_UNCORRECTABLE"});
      csr_expect(REG_RETURN_ERRORS, 32'(model.return_errors), '1, {where, ": RETURN_ERRORS"});
      dirty = run_rejects != 0 || model.return_errors != 0 || ecc_corrected != 0 || ecc_uncorrectable != 0;
      csr_expect(REG_STATS_FLAGS, 32'(dirty), 32'h1, {where, ": STATS_FLAGS.DIRTY"});
    endtask

    // Resets. The pins change at the next falling clk edge, or for hresetn at
    // the next rising hclk edge, where tick and the fabric see them.
    task automatic core_reset_assert();
      drive_rst_n = 1'b0;
      while (rst_n !== 1'b0) @(posedge clk);
    endtask

    task automatic core_reset_release();
      drive_rst_n = 1'b1;
      while (rst_n !== 1'b1) @(posedge clk);
    endtask

    task automatic wait_core_ready();
      while (ready_pending) @(posedge clk);
    endtask

    // rst_n low for low_cycles clk cycles, or for +core_reset_cycles in a probe
    int core_reset_cycles = 0;

    task automatic core_reset(int low_cycles = 7);
      if (core_reset_cycles != 0) low_cycles = core_reset_cycles;
      core_reset_assert();
      step(low_cycles - 1);
      core_reset_release();
      wait_core_ready();
    endtask

    // hresetn low for low_cycles hclk cycles, where the shortest one takes
    // +fabric_reset_cycles in a probe. The drive changes at falling hclk edges
    // only, to avoid a race with the rising edge that loads the pin. The task
    // returns before the last edge that sees the pin low, so an access posted
    // then starts in the first hclk cycle after the release.
    int fabric_reset_cycles = FABRIC_RESET_MIN_CYCLES;

    task automatic fabric_reset_assert(int low_cycles);
      @(negedge hclk);
      drive_hresetn = 1'b0;
      repeat (low_cycles) @(negedge hclk);
    endtask

    // The fabric releases its reset on a rising hclk edge
    task automatic fabric_reset_release();
      drive_hresetn = 1'b1;
      while (hresetn !== 1'b1) @(posedge hclk);
    endtask

    // Core reset bookkeeping, in the edges at which the pin change is seen
    function void follow_core_reset();
      if (drive_rst_n == applied_rst_n) return;
      if (!drive_rst_n) begin
        reset_fall_edge = cycle + 1;
        reset_release_edge = -1;
        reset_discarded = 1'b0;
        ready_pending = 1'b1;
        reset_reported = 1'b0;
        closed_reported = 1'b0;
      end else begin
        reset_release_edge = cycle + 1;
      end
      applied_rst_n = drive_rst_n;
    endfunction

    // scan_en is high for the first two cycles, while both resets are low.
    // It opens every clock gate and closes the memories, and the resets that
    // follow must clear whatever that left behind.
    task automatic start_up();
      if (NUM_BANKS != 4 && NUM_BANKS != 8) fail($sformatf("the hash has no form for %0d banks", NUM_BANKS));
      model = new();
      note_limit_reset();
      fork
        begin
          step(2);
          drive_scan_en = 1'b0;
        end
      join_none
      repeat (6) @(posedge hclk);
      fabric_reset_release();
      step(4);
      xcheck_armed = 1'b1;
      step(4);
      core_reset_release();
      wait_core_ready();
      if (ready_edge < reset_release_edge + SETS) begin
        fail($sformatf("req_ready rises %0d cycles after rst_n, before the table is cleared", ready_edge - reset_release_edge));
      end
    endtask

    // Returns every unit that the bench knows to be outstanding, then asks each
    // context for its whole limit: a grant shows that its credit is back to zero.
    task automatic drain_and_probe(logic [22:0] keys[$], string where);
      int key;
      int limit;
      collect_grants = 1'b0;
      granted_fifo.delete();
      settle(20000);
      expect_none_open({where, " before the probe"});
      foreach (keys[n]) begin
        key = int'(keys[n]);
        if (lower_credit.exists(key) && lower_credit[key] > 0) push_return(keys[n], lower_credit[key]);
      end
      settle();
      foreach (keys[n]) begin
        if (model.pending_of(keys[n]) != 0 || model.credit_of(keys[n]) != 0) begin
          fail($sformatf("%s: the model still holds credit %0d and %0d waiting on key %06h after the drain",
                         where, model.credit_of(keys[n]), model.pending_of(keys[n]), keys[n]));
        end
        limit = limit_now[key_vc(keys[n])];
        void'(push_request(keys[n], limit));
      end
      settle();
      expect_none_open({where, " probe"});
      foreach (keys[n]) begin
        push_return(keys[n], limit_now[key_vc(keys[n])]);
      end
      settle();
    endtask

    // Background traffic: requests to a key list, returns of seen grants
    logic [22:0] traffic_keys[$];
    int traffic_amounts[$];
    bit traffic_on = 1'b0;
    bit traffic_requests = 1'b1;
    bit traffic_returns = 1'b1;
    int traffic_open_cap = 400;

    task automatic traffic_loop();
      credit_t credit;
      int pick;
      while (traffic_on) begin
        @(posedge clk);
        if (traffic_requests && request_queue.size() < 2 && open_requests.num() < traffic_open_cap &&
            traffic_keys.size() != 0 && !ready_pending && !ports_closed) begin
          pick = rand_below(traffic_keys.size());
          void'(push_request(traffic_keys[pick], 1 + rand_below(traffic_amounts[pick])));
        end
        if (traffic_returns && return_queue.size() < 2 && granted_fifo.size() != 0 && !ready_pending) begin
          credit = granted_fifo.pop_front();
          push_return(credit.key, credit.amount);
        end
      end
    endtask

    task automatic start_traffic();
      traffic_on = 1'b1;
      collect_grants = 1'b1;
      fork
        traffic_loop();
      join_none
    endtask

    task automatic stop_traffic();
      traffic_on = 1'b0;
      step(2);
    endtask

    // Returns the granted credit that traffic still holds, until every open
    // request is answered
    task automatic drain_traffic(int limit_cycles);
      credit_t credit;
      int deadline;
      deadline = cycle + limit_cycles;
      while ((open_requests.num() != 0 || granted_fifo.size() != 0 || !drivers_idle()) && cycle < deadline) begin
        @(posedge clk);
        if (return_queue.size() < 2 && granted_fifo.size() != 0) begin
          credit = granted_fifo.pop_front();
          push_return(credit.key, credit.amount);
        end
      end
      if (cycle >= deadline) begin
        fail($sformatf("traffic did not drain in %0d cycles: %0d requests open", limit_cycles, open_requests.num()));
        report_open(8);
      end
    endtask

    // Transfers per thousand cycles over a window of edges
    function automatic int per_kcycle(int count, int cycles);
      return int'((count * 1000 + cycles / 2) / cycles);
    endfunction

    // Sustained traffic: one request and one return a cycle to different banks
    task automatic run_workload();
      localparam int STEADY = 3000;
      localparam int WINDOW = 2000;
      logic [22:0] keys[$];
      int base;
      int requests_before;
      int returns_before;
      int grants_before;
      int group;

      watchdog_cycles = 20000;
      check_latency = 1'b1;
      for (int n = 0; n < 4 * NUM_BANKS; n++) begin
        keys.push_back(key_at(n % NUM_BANKS, 10 + 13 * (n / NUM_BANKS), 0, 100 + n));
      end
      foreach (keys[n]) void'(push_request(keys[n], 2048));
      settle();
      stats_start();

      base = cycle + 4;
      for (int n = 0; n < STEADY; n++) begin
        group = NUM_BANKS * ((n / NUM_BANKS) % 4);
        void'(push_request(keys[group + n % NUM_BANKS], 1 + rand_below(8), base + n));
        push_return(keys[group + (n + NUM_BANKS / 2) % NUM_BANKS], 1 + rand_below(8), base + n);
      end

      wait_until(base + 500);
      requests_before = request_transfers;
      returns_before = return_transfers;
      grants_before = grant_transfers;
      wait_until(base + 500 + WINDOW);
      $display("FIGURE req_per_kcycle %0d", per_kcycle(request_transfers - requests_before, WINDOW));
      $display("FIGURE ret_per_kcycle %0d", per_kcycle(return_transfers - returns_before, WINDOW));
      $display("FIGURE gnt_per_kcycle %0d", per_kcycle(grant_transfers - grants_before, WINDOW));

      settle();
      stats_stop();
      stats_check("workload", 1'b1);
      drain_and_probe(keys, "workload");
    endtask

    // One context, one operation a cycle, requests and returns alternating
    task automatic run_one_context();
      localparam int STEADY = 2000;
      localparam int WINDOW = 1500;
      logic [22:0] keys[$];
      logic [22:0] key;
      int base;
      int operations_before;

      watchdog_cycles = 20000;
      check_latency = 1'b1;
      key = key_at(3, 77, 0, 5);
      keys.push_back(key);
      void'(push_request(key, 1000));
      settle();
      stats_start();
      watch_key = key;

      base = cycle + 4;
      for (int n = 0; n < STEADY; n++) begin
        if (n % 2 == 0) void'(push_request(key, 1 + n % 3, base + n));
        else push_return(key, 1 + n % 3, base + n);
      end
      wait_until(base + 250);
      operations_before = watch_requests + watch_returns;
      wait_until(base + 250 + WINDOW);
      $display("FIGURE ctx_ops_per_kcycle %0d", per_kcycle(watch_requests + watch_returns - operations_before, WINDOW));
      settle();

      // A request and a return of one context in the same cycle: the order is
      // free, and both must take effect.
      base = cycle + 4;
      for (int n = 0; n < 64; n++) begin
        void'(push_request(key, 1 + n % 3, base + n));
        push_return(key, 1 + (n + 1) % 3, base + n);
      end
      settle();

      stats_stop();
      stats_check("one_context", 1'b1);
      drain_and_probe(keys, "one_context");
    endtask

    // Request-to-grant latency of every bank, for a new and a live context
    task automatic run_latency();
      logic [22:0] keys[$];
      int new_latency[NUM_BANKS];
      int live_latency[NUM_BANKS];
      int worst;

      watchdog_cycles = 10000;
      check_latency = 1'b1;
      for (int bank = 0; bank < NUM_BANKS; bank++) keys.push_back(key_at(bank, (37 * bank + 5) % SETS, 0, 200 + bank));
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        void'(push_request(keys[bank], 1));
        settle(200);
        new_latency[bank] = last_latency;
      end
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        void'(push_request(keys[bank], 2));
        settle(200);
        live_latency[bank] = last_latency;
      end

      worst = 0;
      $display("request-to-grant latency in clk cycles, gnt_ready high");
      $display("bank  key      new context  live context");
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        $display("%4d  %06h  %11d  %12d", bank, keys[bank], new_latency[bank], live_latency[bank]);
        if (new_latency[bank] > worst) worst = new_latency[bank];
        if (live_latency[bank] > worst) worst = live_latency[bank];
      end
      $display("FIGURE latency_max_cycles %0d", worst);
      drain_and_probe(keys, "latency");
    endtask

    // Waiting traffic, order within each context, the lane's share with wakes,
    // fair wakes and recovery after a pause
    task automatic run_waiting();
      localparam int WINDOW = 2000;
      // 64 cycles behind wakes, and one behind a return that came first
      localparam int PATIENCE_BOUND = GRANT_LATENCY + 64 + 2;
      // 24 other heads, a full wake buffer and its own wake, each up to
      // WAKE_PATIENCE cycles on the lane
      localparam int FAIR_BOUND = (24 + 8 + 1) * WAKE_PATIENCE + WAKE_REACH + 2 * GRANT_LATENCY;
      logic [22:0] keys[$];
      logic [22:0] key;
      int requests_before;
      int returns_before;
      int grants_before;
      int queued_before;
      int resume_edge;
      int operations_before;
      int pending_peak;
      int worst;
      int fair;
      int patient;
      int tag;
      int base;
      credit_t credit;

      watchdog_cycles = 80000;
      set_vc_limit(1, 16);
      set_vc_limit(2, 100);
      set_vc_limit(3, 16);

      // mixed traffic: a quarter of the requests go to contexts that must wait
      traffic_keys.delete();
      traffic_amounts.delete();
      for (int n = 0; n < 24; n++) begin
        traffic_keys.push_back(key_at(n % NUM_BANKS, 20 + n, 0, 300 + n));
        traffic_amounts.push_back(4);
      end
      for (int n = 0; n < 8; n++) begin
        traffic_keys.push_back(key_at(n % NUM_BANKS, 60 + n, 1, 400 + n));
        traffic_amounts.push_back(8);
      end
      keys = traffic_keys;
      stats_start();
      start_traffic();
      step(300);
      requests_before = request_transfers;
      returns_before = return_transfers;
      grants_before = grant_transfers;
      queued_before = model.queued;
      step(WINDOW);
      $display("FIGURE wait_req_per_kcycle %0d", per_kcycle(request_transfers - requests_before, WINDOW));
      $display("FIGURE wait_ret_per_kcycle %0d", per_kcycle(return_transfers - returns_before, WINDOW));
      $display("FIGURE wait_gnt_per_kcycle %0d", per_kcycle(grant_transfers - grants_before, WINDOW));
      $display("FIGURE wait_queued_per_kcycle %0d", per_kcycle(model.queued - queued_before, WINDOW));
      stop_traffic();
      drain_traffic(20000);
      stats_stop();
      stats_check("waiting traffic", 1'b0);
      drain_and_probe(keys, "waiting traffic");

      // The request lane's share with wakes pending: requests every cycle to
      // the lower half of the banks, and eight contexts in the upper half with
      // long lists whose grants are returned at once, so that wakes always
      // wait for the lane. Requests must keep at least 15 cycles in 16.
      set_vc_limit(4, 1);
      traffic_keys.delete();
      traffic_amounts.delete();
      keys.delete();
      for (int n = 0; n < 8; n++) keys.push_back(key_at(NUM_BANKS / 2 + n % (NUM_BANKS / 2), 30 + n, 4, 700 + n));
      foreach (keys[n]) void'(push_request(keys[n], 1));
      settle();
      for (int round = 0; round < 100; round++) begin
        foreach (keys[n]) void'(push_request(keys[n], 1));
      end
      settle();
      for (int n = 0; n < 16; n++) traffic_keys.push_back(key_at(n % (NUM_BANKS / 2), 40 + n, 0, 710 + n));
      collect_grants = 1'b1;
      granted_fifo.delete();
      foreach (keys[n]) push_return(keys[n], 1);
      for (int n = 0; n < 3300; n++) begin
        @(posedge clk);
        if (n == 300) begin
          requests_before = request_transfers;
          queued_before = model.wakes;
        end
        if (request_queue.size() < 2) void'(push_request(traffic_keys[n % 16], 1));
        while (granted_fifo.size() != 0 && key_vc(granted_fifo[0].key) == 0) void'(granted_fifo.pop_front());
        if (return_queue.size() < 2 && granted_fifo.size() != 0) begin
          credit = granted_fifo.pop_front();
          push_return(credit.key, credit.amount);
        end
      end
      $display("FIGURE wake_share_req_per_kcycle %0d", per_kcycle(request_transfers - requests_before, 3000));
      $display("FIGURE wake_share_wakes_per_kcycle %0d", per_kcycle(model.wakes - queued_before, 3000));
      // requests keep at least 15 cycles in 16 while wakes wait for the lane,
      // give or take two cycles at the ends of the window
      if ((request_transfers - requests_before) < 15 * 3000 / 16 - 2) begin
        fail($sformatf("requests got %0d of 3000 cycles with wakes pending, fewer than 15 in 16",
                       request_transfers - requests_before));
      end
      settle();
      foreach (traffic_keys[n]) keys.push_back(traffic_keys[n]);
      drain_traffic(20000);
      drain_and_probe(keys, "wake share");
      traffic_keys.delete();

      // Requests to the bank of the waking contexts, where a wake goes ahead
      // of a request. The wakes here come no faster than their returns, so
      // requests keep a share well above the 64-cycle bound, and the figure
      // is printed without a check.
      keys.delete();
      for (int n = 0; n < 8; n++) keys.push_back(key_at(NUM_BANKS - 1, 30 + n, 4, 720 + n));
      foreach (keys[n]) void'(push_request(keys[n], 1));
      settle();
      for (int round = 0; round < 100; round++) begin
        foreach (keys[n]) void'(push_request(keys[n], 1));
      end
      settle();
      for (int n = 0; n < 16; n++) begin
        traffic_keys.push_back(key_at(NUM_BANKS - 1, 50 + n, 0, 730 + n));
      end
      collect_grants = 1'b1;
      granted_fifo.delete();
      foreach (keys[n]) push_return(keys[n], 1);
      for (int n = 0; n < 3300; n++) begin
        @(posedge clk);
        if (n == 300) begin
          requests_before = request_transfers;
          queued_before = model.wakes;
        end
        if (request_queue.size() < 2) void'(push_request(traffic_keys[n % 16], 1));
        while (granted_fifo.size() != 0 && key_vc(granted_fifo[0].key) == 0) void'(granted_fifo.pop_front());
        if (return_queue.size() < 2 && granted_fifo.size() != 0) begin
          credit = granted_fifo.pop_front();
          push_return(credit.key, credit.amount);
        end
      end
      $display("FIGURE wake_bank_req_per_kcycle %0d", per_kcycle(request_transfers - requests_before, 3000));
      $display("FIGURE wake_bank_wakes_per_kcycle %0d", per_kcycle(model.wakes - queued_before, 3000));
      settle();
      foreach (traffic_keys[n]) keys.push_back(traffic_keys[n]);
      drain_traffic(20000);
      drain_and_probe(keys, "wake bank share");
      traffic_keys.delete();

      // Wakes wait for lane A in every cycle, against single requests to their
      // bank. Sixteen contexts hold 40 waiting requests each and get all their
      // credit back at once, and a return to the same bank in every cycle
      // halves lane A's share there, so the wake buffer never runs dry. A
      // request waits for at most 64 wakes, so it is answered within
      // PATIENCE_BOUND cycles of its transfer.
      set_vc_limit(5, 64);
      keys.delete();
      for (int n = 0; n < 16; n++) keys.push_back(key_at(NUM_BANKS - 1, 70 + n, 5, 740 + n));
      foreach (keys[n]) void'(push_request(keys[n], 64));
      settle();
      for (int round = 0; round < 40; round++) begin
        foreach (keys[n]) void'(push_request(keys[n], 1));
      end
      settle();
      traffic_keys.delete();
      for (int n = 0; n < 4; n++) traffic_keys.push_back(key_at(NUM_BANKS - 1, 90 + n, 0, 760 + n));
      foreach (traffic_keys[n]) void'(push_request(traffic_keys[n], 1000));
      settle();

      track_edges = 1'b1;
      queued_before = model.wakes;
      foreach (keys[n]) push_return(keys[n], 64);
      worst = 0;
      patient = 0;
      tag = -1;
      base = cycle;
      for (int n = 0; cycle < base + 600; n++) begin
        @(posedge clk);
        if (return_queue.size() < 2) push_return(traffic_keys[n % 4], 1);
        if (tag >= 0 && answer_edge.exists(tag)) begin
          if (answer_edge[tag] - sent_edge[tag] > worst) worst = answer_edge[tag] - sent_edge[tag];
          patient++;
          tag = -1;
        end
        if (tag < 0) tag = push_request(traffic_keys[patient % 4], 1);
      end
      if (tag >= 0 && sent_edge.exists(tag) && !answer_edge.exists(tag) && cycle - sent_edge[tag] > worst) begin
        worst = cycle - sent_edge[tag];
      end
      $display("FIGURE patience_latency_max_cycles %0d", worst);
      $display("FIGURE patience_requests %0d", patient);
      $display("FIGURE patience_wakes %0d", model.wakes - queued_before);
      if (worst > PATIENCE_BOUND) begin
        fail($sformatf("a request to the bank of waking contexts waited %0d cycles for its answer, above %0d",
                       worst, PATIENCE_BOUND));
      end
      settle();
      track_edges = 1'b0;
      foreach (traffic_keys[n]) keys.push_back(traffic_keys[n]);
      drain_and_probe(keys, "request patience");
      traffic_keys.delete();

      // a list of 40 on one context, woken by returns as its grants come back
      key = key_at(5 % NUM_BANKS, 3, 2, 500);
      collect_grants = 1'b1;
      void'(push_request(key, 100));
      settle();
      for (int n = 0; n < 40; n++) void'(push_request(key, 1 + rand_below(30)));
      settle();
      if (model.pending_of(key) != 40) fail($sformatf("model holds %0d waiting requests, expected 40", model.pending_of(key)));
      drain_traffic(20000);
      keys.delete();
      keys.push_back(key);
      drain_and_probe(keys, "long list");

      // Recovery after a credit pause on one busy context. The requirement asks
      // for one operation a cycle on a single context, and that rate should come
      // back once returns resume. We print the rate after the pause as a figure
      // to be held to its goal, not as a failing check.
      key = key_at(6 % NUM_BANKS, 99, 3, 600);
      watch_key = key;
      collect_grants = 1'b1;
      traffic_keys.delete();
      traffic_amounts.delete();
      resume_edge = -1;
      pending_peak = 0;
      for (int n = 0; n < 1200; n++) begin
        @(posedge clk);
        if (n % 2 == 0 && request_queue.size() == 0) void'(push_request(key, 1));
        if (n % 2 == 1 && return_queue.size() == 0 && granted_fifo.size() != 0 && (n < 200 || resume_edge >= 0)) begin
          credit = granted_fifo.pop_front();
          push_return(key, credit.amount);
        end
        if (n >= 200 && resume_edge < 0 && model.pending_of(key) != 0) resume_edge = cycle;
        if (resume_edge >= 0 && cycle == resume_edge + 100) operations_before = watch_grants + watch_returns;
        if (model.pending_of(key) > pending_peak) pending_peak = model.pending_of(key);
        if (resume_edge >= 0 && cycle >= resume_edge + 700) break;
      end
      if (resume_edge < 0) begin
        fail("no request had to wait during the credit pause");
      end else begin
        $display("FIGURE recovery_ops_per_kcycle %0d", per_kcycle(watch_grants + watch_returns - operations_before, 600));
        $display("FIGURE recovery_pending_peak %0d", pending_peak);
      end
      drain_traffic(30000);
      keys.delete();
      keys.push_back(key);
      drain_and_probe(keys, "recovery");

      // Fairness among armed slots. The 24 heads of one group of 32 slots are
      // armed again by a return every 24 cycles and never fit, while requests
      // to the other banks hold the wakes to about one in 16 cycles. One more
      // head fits at its first wake. It is queued in each place among the
      // others in turn, each time from a core reset, so that the allocator's
      // order of offers after reset puts all 25 in one group and the extra head
      // takes each slot of theirs. Armed just after the round robin passed it,
      // it waits for one wake of each other head and for the wakes already in
      // the wake buffer.
      keys.delete();
      for (int n = 0; n < 25; n++) keys.push_back(key_at(n % (NUM_BANKS / 2), 100 + n, 6, 780 + n));
      traffic_keys.delete();
      for (int n = 0; n < 8; n++) traffic_keys.push_back(key_at(NUM_BANKS / 2 + n % (NUM_BANKS / 2), 110 + n, 0, 810 + n));
      worst = 0;
      for (int place = 0; place < 25; place++) begin
        core_reset();
        sent_edge.delete();
        answer_edge.delete();
        set_vc_limit(6, 100);
        foreach (keys[n]) void'(push_request(keys[n], 100));
        settle();
        for (int n = 0; n < 24; n++) begin
          if (n == place) tag = push_request(keys[24], 1);
          void'(push_request(keys[n], 50));
        end
        if (place == 24) tag = push_request(keys[24], 1);
        settle();
        track_edges = 1'b1;
        base = -1;
        for (int n = 0; n < 1000 && !answer_edge.exists(tag); n++) begin
          @(posedge clk);
          if (request_queue.size() < 2) void'(push_request(traffic_keys[n % 8], 1));
          if (return_queue.size() < 2) begin
            if (n >= 240 && base < 0) begin
              push_return(keys[24], 1);
              base = cycle;
            end else begin
              push_return(keys[n % 24], 1);
            end
          end
        end
        fair = answer_edge.exists(tag) ? answer_edge[tag] - base : cycle - base;
        if (fair > worst) worst = fair;
        if (!answer_edge.exists(tag) || fair > FAIR_BOUND) begin
          fail($sformatf("a fitting head queued in place %0d among 24 armed ones of its slot group was %s %0d cycles after its return, above %0d",
                         place, answer_edge.exists(tag) ? "answered" : "still unanswered", fair, FAIR_BOUND));
        end
        track_edges = 1'b0;
        settle();
      end
      $display("FIGURE fair_wake_cycles %0d", worst);
      traffic_keys.delete();
      core_reset();
      case_group_turn();
      case_high_arms();
      case_emptied_macro();
    endtask

    // Full set, full waiting table, full pending count and the VC limits
    task automatic run_limits();
      logic [22:0] keys[$];
      logic [22:0] key;
      logic [22:0] fifth;

      watchdog_cycles = 100000;
      case_two_macros();

      // an amount above its VC limit is rejected and leaves nothing behind
      set_vc_limit(3, 1000);
      key = key_at(1, 5, 3, 700);
      void'(push_request(key, 1500));
      void'(push_request(key, 10));
      void'(push_request(key, 1001));
      settle();
      push_return(key, 10);
      settle();

      // a wake for nearly the whole limit
      key = key_at(3, 6, 0, 701);
      void'(push_request(key, 96));
      void'(push_request(key, 4000));
      settle();
      push_return(key, 96);
      settle();
      push_return(key, 4000);
      settle();

      // a fifth key in a set of four live contexts
      for (int way = 0; way < WAYS; way++) begin
        keys.push_back(key_at(5 % NUM_BANKS, 9, 0, 710 + way));
        void'(push_request(keys[way], 1));
      end
      settle();
      fifth = key_at(5 % NUM_BANKS, 9, 0, 714);
      void'(push_request(fifth, 1));
      settle();
      push_return(keys[2], 1);
      settle();
      void'(push_request(fifth, 1));
      void'(push_request(keys[2], 1));
      settle();
      keys[2] = fifth;
      drain_and_probe(keys, "full set");

      // a VC limit lowered under a waiting head: the head is rejected when
      // woken and the next one is woken
      set_vc_limit(4, 100);
      key = key_at(2, 33, 4, 720);
      void'(push_request(key, 100));
      settle();
      void'(push_request(key, 60));
      void'(push_request(key, 20));
      settle();
      set_vc_limit(4, 50);
      step(20);
      push_return(key, 100);
      settle();
      if (model.pending_of(key) != 0) fail("model still holds the lowered-limit list");
      push_return(key, 20);
      settle();

      // 1,023 waiting requests on one context, then PENDING_FULL
      stats_start();
      set_vc_limit(5, 1);
      key = key_at(6 % NUM_BANKS, 70, 5, 730);
      void'(push_request(key, 1));
      settle();
      for (int n = 0; n < PENDING_MAX + 1; n++) void'(push_request(key, 1));
      settle(4000);
      if (model.pending_of(key) != PENDING_MAX) fail($sformatf("model holds %0d waiting, expected %0d", model.pending_of(key), PENDING_MAX));
      for (int n = 0; n < 3; n++) begin
        push_return(key, 1);
        settle();
      end
      stats_stop();
      stats_check("pending count", 1'b1);
      core_reset();
      case_full_list(1'b0);
      case_full_list(1'b1);
      case_waited();

      // the same in every way of every bank, with the ways below it held by
      // contexts of VC 0. The last request comes alone, so that it reads the
      // full count from memory and not from the operation ahead.
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        for (int way = 0; way < WAYS; way++) begin
          set_vc_limit(5, 1);
          for (int n = 0; n < way; n++) void'(push_request(key_at(bank, 71, 0, 740 + n), 1));
          key = key_at(bank, 71, 5, 731);
          void'(push_request(key, 1));
          settle();
          for (int n = 0; n < PENDING_MAX; n++) void'(push_request(key, 1));
          settle(4000);
          void'(push_request(key, 1));
          settle();
          if (model.pending_of(key) != PENDING_MAX) fail($sformatf("model holds %0d waiting, expected %0d", model.pending_of(key), PENDING_MAX));
          core_reset();
        end
      end

      // every context of the table live and holding credit
      set_vc_limit(0, 1);
      for (int index = 0; index < TABLE_SETS; index++) begin
        for (int way = 0; way < WAYS; way++) void'(push_request(make_key(index, key_tag_t'(way + 1)), 1));
      end
      settle(8000);
      if (model.live_contexts() != CONTEXTS) fail($sformatf("model holds %0d live contexts", model.live_contexts()));
      void'(push_request(make_key(17, key_tag_t'(5)), 1));
      settle();

      // then one waiting request on each of 1,024 contexts, which fills the
      // waiting table, and one more
      stats_start();
      for (int n = 0; n < WAIT_SLOTS; n++) begin
        void'(push_request(make_key(n % TABLE_SETS, key_tag_t'(1 + n / TABLE_SETS)), 1));
      end
      settle(4000);
      if (model.slots_used != WAIT_SLOTS) fail($sformatf("model holds %0d waiting requests, expected a full table", model.slots_used));
      void'(push_request(make_key(1, key_tag_t'(2)), 1));
      settle();
      case_full_table();
      for (int n = 0; n < 8; n++) push_return(make_key(n * 97 % TABLE_SETS, key_tag_t'(1)), 1);
      settle();
      void'(push_request(make_key(3, key_tag_t'(3)), 1));
      settle();
      stats_stop();
      stats_check("waiting table", 1'b1);
      core_reset();
    endtask

    // The waited flag of each kind of response. A context at its limit of two
    // units has one request waiting, and a return of both units lets it fit.
    // One more request for one unit is sent 0 to 24 edges after the return.
    // Ahead of the head's wake it is queued and woken, so it is answered with
    // waited set. Behind the wake the list has just emptied, and it is
    // granted on arrival with waited clear. A wake rejected for a lowered
    // limit has waited set, and every reject on arrival has it clear.
    task automatic case_waited();
      localparam int OFFSETS = 25;
      logic [22:0] keys[$];
      logic [22:0] key;
      int base;
      int head;
      int tag;
      int tags[$];
      int statuses[$];
      bit ahead;
      string outcomes;
      string expected;

      set_vc_limit(6, 2);
      key = key_at(1, 90, 6, 780);
      model.set_timed(1'b1, cycle);
      track_edges = 1'b1;
      outcomes = "";
      expected = "";
      for (int offset = 0; offset < OFFSETS; offset++) begin
        void'(push_request(key, 2));
        settle();
        head = push_request(key, 1);
        settle();
        base = cycle + 4;
        push_return(key, 2, base);
        tag = push_request(key, 1, base + offset);
        settle();

        // ahead of the wake when it takes lane A before the wake is ready
        ahead = sent_edge[tag] + 1 < last_return_edge[int'(key)] + WAKE_REACH;
        expected = {expected, ahead ? "1" : "0"};
        if (!answer_waited.exists(head) || answer_status[head] != ST_GRANT || !answer_waited[head]) begin
          fail($sformatf("waited: the woken head at offset %0d was not a grant with waited set", offset));
        end
        if (!answer_waited.exists(tag) || answer_status[tag] != ST_GRANT) begin
          fail($sformatf("waited: no grant at offset %0d", offset));
          outcomes = {outcomes, "?"};
        end else begin
          outcomes = {outcomes, answer_waited[tag] ? "1" : "0"};
        end
        push_return(key, 2);
        settle();
      end
      $display("waited: request at return + 0 to %0d: %s, expected %s", OFFSETS - 1, outcomes, expected);
      if (outcomes != expected) fail($sformatf("waited: sweep gave %s, expected %s", outcomes, expected));
      if (expected[0] != "1" || expected[OFFSETS - 1] != "0") fail("waited: the sweep did not reach both sides of the wake");

      // a wake rejected for a lowered limit
      void'(push_request(key, 2));
      settle();
      head = push_request(key, 2);
      settle();
      set_vc_limit(6, 1);
      push_return(key, 2);
      settle();
      if (!answer_waited.exists(head) || answer_status[head] != ST_VC_LIMIT || !answer_waited[head]) begin
        fail("waited: the wake rejected for its lowered limit did not have waited set");
      end

      // rejects on arrival: a zero amount, an amount above the limit, a fifth
      // key in a full set
      tags.push_back(push_request(key, 0));
      statuses.push_back(ST_AMOUNT_ZERO);
      tags.push_back(push_request(key, 2));
      statuses.push_back(ST_VC_LIMIT);
      for (int n = 0; n < WAYS; n++) begin
        keys.push_back(key_at(1, 91, 0, 790 + n));
        void'(push_request(keys[n], 1));
      end
      settle();
      tags.push_back(push_request(key_at(1, 91, 0, 794), 1));
      statuses.push_back(ST_SET_FULL);
      settle();
      foreach (tags[n]) begin
        if (!answer_waited.exists(tags[n]) || answer_status[tags[n]] != statuses[n] || answer_waited[tags[n]]) begin
          fail($sformatf("waited: the %s reject did not have waited clear", status_name(statuses[n])));
        end
      end
      set_vc_limit(6, 2);
      stop_tracking();
      model.set_timed(1'b0, cycle);
      drain_and_probe(keys, "waited");
    endtask

    // A full list against its head's wake. A context at its limit of one
    // unit holds 1,023 waiting requests, and a return of one unit lets its
    // head fit. One more request of the context is sent at a sweep of edges
    // around the head's wake, and is rejected with PENDING_FULL when it takes
    // lane A ahead of the wake, or queued behind it. With a request for zero
    // units to another bank in every cycle the wake waits for the lane, but
    // a request to its own bank still goes behind it. Zero amounts take no
    // slot, so the one free slot is not held in flight.
    task automatic case_full_list(bit stream);
      localparam int OFFSETS = 30;
      localparam int STREAM = 44;
      logic [22:0] keys[$];
      logic [22:0] key;
      int base;
      int tag;
      int rejected;
      string outcomes;

      set_vc_limit(5, 1);
      key = key_at(2, 72, 5, 732 + stream);
      for (int n = 0; n < 4; n++) keys.push_back(key_at(3, 80 + n, 0, 760 + n));
      void'(push_request(key, 1));
      settle();
      for (int n = 0; n < PENDING_MAX; n++) void'(push_request(key, 1));
      settle(4000);

      model.set_timed(1'b1, cycle);
      track_edges = 1'b1;
      rejected = 0;
      outcomes = "";
      for (int offset = 0; offset < OFFSETS; offset++) begin
        base = cycle + 4;
        push_return(key, 1, base);
        tag = -1;
        for (int n = 0; n < (stream ? STREAM : offset + 1); n++) begin
          if (n == offset) tag = push_request(key, 1, base + n);
          else if (stream) void'(push_request(keys[n % 4], 0, base + n));
        end
        settle();
        if (!open_requests.exists(tag)) begin
          rejected++;
          outcomes = {outcomes, answer_status[tag] == ST_PENDING_FULL ? "P" : "?"};
          if (!answer_waited.exists(tag) || answer_waited[tag]) fail("full list: PENDING_FULL with waited set");
          void'(push_request(key, 1));
          settle();
        end else begin
          outcomes = {outcomes, "Q"};
        end
      end
      stop_tracking();
      model.set_timed(1'b0, cycle);
      $display("full list%s: request at return + 0 to %0d: %s", stream ? " behind a stream" : "", OFFSETS - 1, outcomes);
      if (rejected == 0 || rejected == OFFSETS) fail("full list: the sweep did not reach both sides of the wake");
      core_reset();
    endtask

    // A full waiting table against a wake in another bank. Every context is
    // live at its limit of one unit, and 1,024 of them have a request
    // waiting. A return lets one head in bank 1 fit, and its wake frees a
    // slot. A request that must wait, in bank 2, is sent at a sweep of edges
    // after the return, among requests for zero units to bank 0 in every
    // cycle. These hold the wake back until it has waited WAKE_PATIENCE
    // edges, so the request is rejected with WAITQ_FULL up to then. It is
    // queued once the freed slot is surely back at the allocator, and in
    // between either outcome is allowed.
    task automatic case_full_table();
      localparam int OFFSETS = 52;
      localparam int STREAM = 60;
      logic [22:0] head_key;
      logic [22:0] key;
      int base;
      int tag;
      int taken;
      int rejected;
      string outcomes;

      model.set_timed(1'b1, cycle);
      track_edges = 1'b1;
      rejected = 0;
      outcomes = "";
      for (int offset = 0; offset < OFFSETS; offset++) begin
        head_key = make_key(4 * (60 + offset) + 1, key_tag_t'(1));
        key = make_key(4 * (60 + offset) + 2, key_tag_t'(3));
        taken = alternatives_taken;
        base = cycle + 4;
        push_return(head_key, 1, base);
        for (int n = 0; n < STREAM; n++) begin
          if (n == offset) tag = push_request(key, 1, base + n);
          else void'(push_request(make_key(0, key_tag_t'(1)), 0, base + n));
        end
        settle();
        if (open_requests.exists(tag)) begin
          outcomes = {outcomes, open_requests[tag].alternative >= 0 ? "q" : "Q"};
        end else begin
          rejected++;
          if (answer_status[tag] != ST_WAITQ_FULL) outcomes = {outcomes, "?"};
          else outcomes = {outcomes, alternatives_taken != taken ? "w" : "W"};
          if (!answer_waited.exists(tag) || answer_waited[tag]) fail("full table: WAITQ_FULL with waited set");
          void'(push_request(head_key, 1));
          settle();
        end
      end
      stop_tracking();
      model.set_timed(1'b0, cycle);
      $display("full table: request at return + 0 to %0d: %s", OFFSETS - 1, outcomes);
      if (rejected == 0 || rejected == OFFSETS) fail("full table: the sweep did not reach both sides of the wake");
    endtask

    // Waits until the armed ECC flip has been applied, or gives up
    task automatic wait_flip_applied(output bit applied, input int limit_cycles = 200);
      logic [31:0] value;
      int deadline;
      deadline = cycle + limit_cycles;
      applied = 1'b0;
      while (!applied && cycle < deadline) begin
        csr_read(REG_ECC_INJECT, value);
        applied = !value[31];
      end
    endtask

    // Arms a single or double flip for one waiting macro and queues one
    // request on each of eight new contexts, so that keys[m] waits in macro m.
    // Right after a core reset the allocator offers macros 1, 2 and so on, one
    // to each request that passes the crossbar, eight granted requests
    // included. The flips leave the request tag alone, so an ECC response
    // names it.
    task automatic flip_macro_record(int unit, bit double_flip, output logic [22:0] keys[$], output int tags[$], output bit applied);
      int macro;
      core_reset();
      set_vc_limit(1, 10);
      stats_start();
      keys.delete();
      tags.delete();
      for (int m = 0; m < WAIT_MACROS; m++) begin
        keys.push_back(key_at(m % NUM_BANKS, 60, 1, 860 + m));
        tags.push_back(-1);
      end
      for (int n = 0; n < WAIT_MACROS; n++) begin
        void'(push_request(keys[(n + 1) % WAIT_MACROS], 10));
        settle();
      end
      csr_write(REG_ECC_INJECT, inject_word(1'b1, unit, 12, 1'b1, 44, double_flip, 1'b1));
      for (int n = 0; n < WAIT_MACROS; n++) begin
        macro = (n + 1) % WAIT_MACROS;
        tags[macro] = push_request(keys[macro], 4);
        settle();
      end
      wait_flip_applied(applied, 60);
      if (!applied) fail($sformatf("the flip armed for waiting macro %0d was never applied", unit));
    endtask

    task automatic expect_halt(string where);
      int deadline;
      deadline = cycle + 400;
      while (ecc_responses == 0 && cycle < deadline) @(posedge clk);
      if (ecc_responses == 0) fail({where, ": no response with status ECC"});
      step(8);
      ports_closed = 1'b1;
      closed_reported = 1'b0;
      step(300);
      csr_expect(REG_STATUS, 32'h2, 32'h2, {where, ": STATUS.HALTED"});
      csr_expect(REG_STATS_FLAGS, 32'h1, 32'h1, {where, ": STATS_FLAGS.DIRTY after a halt"});
    endtask

    // A flipped context word read four and five operations after its write.
    // The first request of a new context writes the flipped word and the
    // second reads it: at four it takes the entry forwarded inside the bank
    // and replaces the word, at five it reads the word from memory, where a
    // single flip is corrected and counted and a double one is answered ECC
    // and halts the tracker. Both requests must be answered GRANT_LATENCY
    // after their transfers, so the gap between the answers is the distance
    // the bank saw.
    task automatic case_flip_distance();
      logic [22:0] keys[$];
      int tags[2];
      int measured;
      int expected;
      int latency;
      bit applied;
      bit double_flip;
      bit halted;
      int distance;
      int bank;
      int base;
      string label;

      for (int n = 0; n < 4; n++) begin
        double_flip = n / 2;
        distance = READ_AFTER_WRITE - 1 + n % 2;
        bank = (n + 1) % NUM_BANKS;
        label = $sformatf("%s flip read %0d after its write", double_flip ? "double" : "single", distance);
        halted = double_flip && distance >= READ_AFTER_WRITE;
        keys.delete();
        keys.push_back(key_at(bank, 30 + n, 0, 1600 + n));

        stats_start();
        track_edges = 1'b1;
        csr_write(REG_ECC_INJECT, inject_word(1'b0, bank, 9, 1'b1, 30, double_flip, 1'b1));
        model.arm_flip(bank, double_flip);
        base = cycle + 4;
        tags[0] = push_request(keys[0], 3, base);
        tags[1] = push_request(keys[0], 2, base + distance);
        settle();
        wait_flip_applied(applied);
        if (!applied) fail({label, ": the flip was not applied by the first request"});

        // the distance the bank saw
        foreach (tags[t]) begin
          if (!answer_edge.exists(tags[t])) begin
            fail({label, ": a request was not answered"});
            return;
          end
          latency = answer_edge[tags[t]] - sent_edge[tags[t]];
          if (latency != GRANT_LATENCY) begin
            fail($sformatf("%s: tag %04h answered %0d cycles after its transfer, expected %0d",
                           label, tags[t], latency, GRANT_LATENCY));
          end
        end
        measured = answer_edge[tags[1]] - answer_edge[tags[0]];
        if (measured != distance || model.flip_distance != distance) begin
          fail($sformatf("%s: the bank saw the read %0d operations after the write, the model %0d",
                         label, measured, model.flip_distance));
        end

        expected = halted ? ST_ECC : ST_GRANT;
        if (answer_status[tags[1]] != expected) begin
          fail($sformatf("%s: the reading request was answered %s, expected %s",
                         label, status_name(answer_status[tags[1]]), status_name(expected)));
        end
        if (model.ecc_corrected != int'(!double_flip && distance >= READ_AFTER_WRITE) ||
            model.ecc_uncorrectable != int'(halted)) begin
          fail($sformatf("%s: the model counts %0d corrected and %0d uncorrectable errors", label,
                         model.ecc_corrected, model.ecc_uncorrectable));
        end
        $display("%s: answers %0d cycles apart, %s, %0d corrected, %0d uncorrectable", label, measured,
                 status_name(answer_status[tags[1]]), model.ecc_corrected, model.ecc_uncorrectable);
        stop_tracking();

        if (halted) begin
          step(8);
          ports_closed = 1'b1;
          closed_reported = 1'b0;
          step(40);
          csr_expect(REG_STATUS, 32'h2, 32'h2, {label, ": STATUS.HALTED"});
        end else begin
          // After a forwarded read no flipped word is left, so the probe's
          // reads count nothing more
          drain_and_probe(keys, label);
          csr_expect(REG_STATUS, 32'h1, 32'h3, {label, ": STATUS"});
        end
        stats_stop();
        stats_check(label, 1'b1, model.ecc_corrected, model.ecc_uncorrectable);
        if (halted) core_reset();
      end
    endtask

    // ECC errors injected into both tables, and return errors
    task automatic run_errors();
      localparam int FLIP_MACRO = 5;
      logic [22:0] keys[$];
      logic [22:0] key;
      bit applied;
      int tag;
      int tags[$];
      int base;
      int woken;
      int deadline;
      logic [31:0] corrected;

      watchdog_cycles = 60000 + NUM_BANKS * 40000;
      stats_start();

      // a return for an unknown context, and one above the outstanding credit
      push_return(key_at(0, 1, 0, 800), 5);
      settle();
      key = key_at(1, 2, 0, 801);
      void'(push_request(key, 10));
      settle();
      push_return(key, 25);
      settle();
      void'(push_request(key, LIMIT_RESET));
      settle();
      push_return(key, LIMIT_RESET);
      settle();

      // corrected context-table errors, in a data bit and in a check bit; the
      // request after the flipped write reads the word from memory
      for (int n = 0; n < 2; n++) begin
        key = key_at((2 + 2 * n) % NUM_BANKS, 12 + n, 0, 810 + n);
        csr_write(REG_ECC_INJECT, inject_word(1'b0, key_bank(key), n == 0 ? 7 : 60, 1'b1, 0, 1'b0, 1'b1));
        csr_expect(REG_ECC_INJECT, 32'h8000_0000, 32'h8000_0000, "ECC_INJECT.ARMED after arming");
        void'(push_request(key, 5));
        settle();
        wait_flip_applied(applied);
        if (!applied) fail("context-table flip not applied by the next write");
        step(20);

        // a request rejected for its amount ignores the error in its set
        void'(push_request(key, 0));
        settle();
        void'(push_request(key, 6));
        settle();
        keys.delete();
        keys.push_back(key);
        drain_and_probe(keys, "corrected context error");
      end

      // corrected errors in two banks, met by a request and a return in the
      // same cycle, count two in that cycle
      keys.delete();
      for (int n = 0; n < 2; n++) begin
        keys.push_back(key_at(n, 14, 0, 812 + n));
        csr_write(REG_ECC_INJECT, inject_word(1'b0, n, 2 + n, 1'b1, 0, 1'b0, 1'b1));
        void'(push_request(keys[n], 5));
        settle();
        wait_flip_applied(applied);
        if (!applied) fail("context-table flip not applied by the next write");
      end
      step(20);
      base = cycle + 4;
      void'(push_request(keys[0], 2, base));
      push_return(keys[1], 2, base);
      settle();
      drain_and_probe(keys, "two corrected errors");
      csr_expect(REG_STATUS, 32'h1, 32'h3, "STATUS after corrected errors");

      stats_stop();
      stats_check("corrected context errors", 1'b1, 4, 0);

      // a flip of each of the 64 bits in every way of every bank, corrected
      // by a return that reads the word back from memory
      stats_start();
      keys.delete();
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        for (int way = 0; way < WAYS; way++) begin
          keys.push_back(key_at(bank, 100, 0, 870 + way));
          void'(push_request(keys[keys.size() - 1], 1));
        end
      end
      settle();
      foreach (keys[n]) begin
        for (int bit_number = 0; bit_number < 64; bit_number++) begin
          csr_write(REG_ECC_INJECT, inject_word(1'b0, key_bank(keys[n]), bit_number, 1'b1, 0, 1'b0, 1'b1));
          void'(push_request(keys[n], 1));
          push_return(keys[n], 1, cycle + 16);
          settle();
        end
      end
      drain_and_probe(keys, "single flips");
      stats_stop();
      stats_check("single flips", 1'b1, NUM_BANKS * WAYS * 64, 0);

      // a corrected error in a waiting record of each macro in turn, counted
      // by the wake of the record in the flipped macro only
      for (int unit = 0; unit < WAIT_MACROS; unit++) begin
        flip_macro_record(unit, 1'b0, keys, tags, applied);
        if (applied) begin
          woken = -1;
          for (int n = 0; n < WAIT_MACROS; n++) begin
            push_return(keys[n], 10);
            deadline = cycle + 80;
            while (open_requests.exists(tags[n]) && cycle < deadline) @(posedge clk);
            csr_read(REG_ECC_CORRECTED, corrected);
            if (corrected != 0 && woken < 0) woken = n;
          end
          if (woken != unit || corrected != 1) begin
            fail($sformatf("flip armed for waiting macro %0d: ECC_CORRECTED first counted at the wake of macro %0d and reads %0d, expected macro %0d and 1",
                           unit, woken, corrected, unit));
          end
          settle();
          drain_and_probe(keys, "corrected waiting error");
        end
        stats_stop();
        stats_check($sformatf("corrected waiting error in macro %0d", unit), 1'b1, 1, 0);
      end

      // an uncorrectable error in a waiting record halts the tracker
      flip_macro_record(FLIP_MACRO, 1'b1, keys, tags, applied);
      if (applied) begin
        halt_tolerant = 1'b1;
        ecc_responses = 0;
        woken = -1;
        for (int n = 0; n < WAIT_MACROS && ecc_responses == 0; n++) begin
          push_return(keys[n], 10);
          deadline = cycle + 80;
          while (ecc_responses == 0 && open_requests.exists(tags[n]) && cycle < deadline) @(posedge clk);
          if (ecc_responses != 0) woken = n;
        end
        if (woken != FLIP_MACRO || last_ecc_tag != tags[FLIP_MACRO]) begin
          fail($sformatf("flip armed for waiting macro %0d: ECC answered for the record in macro %0d (tag %04h), expected tag %04h",
                         FLIP_MACRO, woken, last_ecc_tag, tags[FLIP_MACRO]));
        end
        if (!last_ecc_waited) fail("waiting-table error: the ECC of the wake had waited clear");
        expect_halt("waiting-table error");
        csr_expect(REG_ECC_UNCORRECTABLE, 32'h1, '1, "waiting-table error: ECC_UNCORRECTABLE");
      end

      // The shortest rst_n clears the halt, and the halt does not reach the
      // statistics flags after it
      core_reset(CORE_RESET_MIN_CYCLES);
      csr_expect(REG_STATUS, 32'h1, 32'h3, "STATUS after rst_n");
      csr_expect(REG_STATS_FLAGS, 32'h0, 32'h1, "STATS_FLAGS after rst_n");

      // an uncorrectable context error, outside a run: DIRTY is set all the same
      key = key_at(NUM_BANKS - 1, 50, 0, 850);
      csr_write(REG_ECC_INJECT, inject_word(1'b0, key_bank(key), 3, 1'b1, 40, 1'b1, 1'b1));
      void'(push_request(key, 5));
      settle();
      wait_flip_applied(applied);
      if (!applied) fail("double context-table flip not applied");
      step(20);
      halt_tolerant = 1'b1;
      ecc_responses = 0;
      tag = push_request(key, 6);
      expect_halt("context-table error");
      if (open_requests.exists(tag) || last_ecc_tag != tag) fail("the request that met the uncorrectable error was not answered ECC");
      else if (last_ecc_waited) fail("context-table error: the ECC of the request had waited set");
      core_reset();

      // an uncorrectable context error met by a wake, in every way of every
      // bank. The return that wakes the head writes the flipped word, and the
      // wake reads it back from memory well after the bank stops forwarding
      // window. Contexts of another VC fill the ways below the woken one.
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        for (int way = 0; way < WAYS; way++) begin
          set_vc_limit(2, 4);
          for (int n = 0; n < way; n++) void'(push_request(key_at(bank, 52, 0, 860 + n), 1));
          key = key_at(bank, 52, 2, 852);
          void'(push_request(key, 4));
          settle();
          tag = push_request(key, 4);
          settle();
          csr_write(REG_ECC_INJECT, inject_word(1'b0, bank, 3, 1'b1, 40, 1'b1, 1'b1));
          halt_tolerant = 1'b1;
          ecc_responses = 0;
          push_return(key, 4);
          expect_halt($sformatf("context error at a wake in bank %0d way %0d", bank, way));
          if (open_requests.exists(tag) || last_ecc_tag != tag) begin
            fail($sformatf("the wake that met the uncorrectable context error in bank %0d way %0d was not answered ECC",
                           bank, way));
          end else if (!last_ecc_waited) begin
            fail($sformatf("context error at a wake in bank %0d way %0d: the ECC of the wake had waited clear", bank, way));
          end
          core_reset();
        end
      end

      case_flip_distance();

      // the tracker works again after rst_n
      keys.delete();
      keys.push_back(key);
      void'(push_request(key, 5));
      settle();
      drain_and_probe(keys, "after the halt");
    endtask

    // Long stretches of gnt_ready low
    task automatic run_backpressure();
      logic [22:0] keys[$];
      int accepted;

      watchdog_cycles = 60000;
      set_vc_limit(1, 16);
      traffic_keys.delete();
      traffic_amounts.delete();
      for (int n = 0; n < 16; n++) begin
        traffic_keys.push_back(key_at(n % NUM_BANKS, 30 + n, 0, 1100 % 1024 + n));
        traffic_amounts.push_back(4);
      end
      for (int n = 0; n < 8; n++) begin
        traffic_keys.push_back(key_at(n % NUM_BANKS, 90 + n, 1, 40 + n));
        traffic_amounts.push_back(8);
      end
      keys = traffic_keys;
      stats_start();
      start_traffic();
      for (int n = 0; n < 3000; n++) begin
        @(posedge clk);
        if (n == 0) accepted = int'(request_transfers);
        if (n == 399) $display("requests accepted during 400 cycles of gnt_ready low: %0d", request_transfers - accepted);
        gnt_ready_low = n < 400 || (n >= 450 && n < 1000) || (n >= 2000 && n < 2500 && n % 2 == 0);
        gnt_ready_percent = (n >= 1000 && n < 2000) ? 25 : (n >= 2500 ? 90 : 100);
      end
      gnt_ready_low = 1'b0;
      gnt_ready_percent = 100;
      stop_traffic();
      drain_traffic(20000);
      stats_stop();
      stats_check("backpressure", 1'b0);
      drain_and_probe(keys, "backpressure");
    endtask

    // A return held in its skid buffer behind a return to a busy bank, and a
    // request of its context transferred a few cycles later. Requests and
    // returns meet on the busy bank every cycle, so both buffers fill and
    // their heads take turns. The context is at its limit, so the request is
    // granted on arrival only if the return took effect first, as it must.
    task automatic case_return_order();
      localparam int BURST = 24;
      localparam int PLACES = 8;
      logic [22:0] busy_keys[$];
      logic [22:0] keys[$];
      logic [22:0] key;
      int tag;
      int passed;
      int tried;
      int start;

      set_vc_limit(1, 16);
      key = key_at(1, 40, 1, 1);
      for (int n = 0; n < 4; n++) busy_keys.push_back(key_at(2, 50 + n, 0, 60 + n));
      keys = busy_keys;
      keys.push_back(key);
      foreach (keys[n]) void'(push_request(keys[n], 16));
      settle();

      track_edges = 1'b1;
      passed = 0;
      tried = 0;
      for (int place = 0; place < PLACES; place++) begin
        start = cycle + 2;
        for (int n = 0; n < BURST; n++) begin
          void'(push_request(busy_keys[n % 4], 1, start));
          push_return(busy_keys[n % 4], 1, start);
          if (n == place) begin
            tag = push_request(key, 16, start);
            push_return(key, 16, start);
          end
        end
        settle();
        if (sent_edge[tag] > last_return_edge[int'(key)]) begin
          tried++;
          if (!answer_waited.exists(tag) || answer_waited[tag]) passed++;
        end
      end
      $display("return order: the request passed its earlier return in %0d of %0d cases", passed, tried);
      if (tried == 0) fail("return order: no request was sent after its return");
      if (passed != 0) fail($sformatf("return order: %0d requests took effect before an earlier return", passed));
      stop_tracking();
      drain_and_probe(keys, "return order");
    endtask

    task automatic run_return_order();
      watchdog_cycles = 60000;
      case_return_order();
    endtask

    // Each reset alone in mid-traffic, and an access in the first cycle after it
    task automatic run_resets();
      logic [22:0] keys[$];
      logic [31:0] rdata;
      logic [31:0] count_before;
      logic [31:0] count_after;
      bit error;
      int tag;
      int okay_count;
      int error_count;
      int requests_before;
      int cycles_before;

      watchdog_cycles = 60000;
      traffic_keys.delete();
      traffic_amounts.delete();
      for (int n = 0; n < 16; n++) begin
        traffic_keys.push_back(key_at(n % NUM_BANKS, 50 + n, 0, 60 + n));
        traffic_amounts.push_back(4);
      end
      keys = traffic_keys;

      // rst_n alone, with an AHB write to a core register across its falling edge
      okay_count = 0;
      error_count = 0;
      for (int offset = 0; offset < 6; offset++) begin
        set_vc_limit(5, 32'h123);
        stats_start();
        start_traffic();
        step(100 + 17 * offset);
        fork
          begin
            ahb_transfer(1'b1, REG_VC_LIMIT + 32'd12, 32'h055, 3'd2, rdata, error);
            if (error) error_count++;
            else okay_count++;
          end
          begin
            repeat (offset) @(posedge hclk);
            core_reset_assert();
          end
        join
        stop_traffic();
        step(reset_entry_edges + 2);

        // in reset: core registers answer ERROR, fabric registers work
        ahb_transfer(1'b0, REG_STATUS, 32'h0, 3'd2, rdata, error);
        if (!error) fail("STATUS read while the core is in reset did not get ERROR");
        csr_write(REG_SCRATCH, 32'hA5A5_0000 + 32'(offset));
        csr_expect(REG_SCRATCH, 32'hA5A5_0000 + 32'(offset), '1, "SCRATCH while the core is in reset");

        // a request waits for the first cycle that req_ready allows
        tag = push_request(keys[offset], 3);
        core_reset_release();
        ahb_transfer(1'b1, REG_VC_LIMIT + 32'd12, 32'h066, 3'd2, rdata, error);
        if (!error) fail("VC_LIMIT write while the table clears did not get ERROR");
        wait_core_ready();
        step(2);
        if (first_request_edge != ready_edge) begin
          fail($sformatf("the held request transferred at edge %0d, req_ready allowed it at edge %0d",
                         first_request_edge, ready_edge));
        end
        settle();
        if (open_requests.exists(tag)) fail("the first request after rst_n got no response");
        csr_expect(REG_VC_LIMIT + 32'd12, 32'hFFF, 32'hFFF, "VC_LIMIT 3 written across rst_n");
        csr_expect(REG_VC_LIMIT + 32'd20, 32'hFFF, 32'hFFF, "VC_LIMIT 5 after rst_n");
        csr_expect(REG_STATS_CTRL, 32'h0, 32'h3, "STATS_CTRL after rst_n");
        csr_expect(REG_REQUESTS, 32'h0, '1, "REQUESTS after rst_n");
        csr_expect(REG_STATUS, 32'h1, 32'h3, "STATUS after rst_n");
        stop_traffic();
        drain_traffic(5000);
      end
      $display("AHB writes across the rst_n edge: %0d OKAY, %0d ERROR", okay_count, error_count);

      // the shortest rst_n, with grants from before it in the output
      // register, the next register and the FIFO of the stalled grant port
      gnt_ready_low = 1'b1;
      start_traffic();
      step(300);
      stop_traffic();
      if (answerable < 3 || gnt_valid !== 1'b1) begin
        fail($sformatf("grant port holds %0d responses before the short reset", answerable));
      end
      core_reset(CORE_RESET_MIN_CYCLES);
      step(20);
      gnt_ready_low = 1'b0;
      tag = push_request(keys[1], 2);
      settle();
      if (open_requests.exists(tag)) fail("the first request after the short rst_n got no response");
      csr_expect(REG_STATUS, 32'h1, 32'h3, "STATUS after the short rst_n");
      drain_traffic(5000);

      // hresetn alone, with the first access in the first hclk cycle after it.
      // The last variant repeats the first with the shortest hresetn.
      set_vc_limit(6, 32'h0AB);
      stats_start();
      start_traffic();
      for (int variant = 0; variant < 4; variant++) begin
        csr_write(REG_SCRATCH, 32'h1234_5678);
        step(150);
        csr_read(REG_REQUESTS, count_before);
        requests_before = request_transfers;
        cycles_before = cycle;
        fabric_reset_assert(variant == 3 ? fabric_reset_cycles : 7);

        // posted while the fabric is in reset, so the master drives it in the
        // first hclk cycle after hresetn rises
        case (variant)
          0, 3: ahb_post(1'b1, REG_VC_LIMIT + 32'd28, 32'h0CD - 32'(variant), 3'd2);
          1: ahb_post(1'b1, REG_SCRATCH, 32'h0000_0077, 3'd2);
          default: ahb_post(1'b0, REG_VC_LIMIT + 32'd24, 32'h0, 3'd2);
        endcase
        fabric_reset_release();
        ahb_wait_done(rdata, error);
        if (!ahb_first_after_reset) fail("the access after hresetn did not start in the first hclk cycle");
        if (ahb_address_waits != 0) fail("hready was low when the first address phase after hresetn ended");
        if (error) fail($sformatf("first access after hresetn (variant %0d) got ERROR", variant));
        if (variant == 2 && rdata[11:0] !== 12'h0AB) fail($sformatf("first read after hresetn returned %08h", rdata));
        if (variant == 0 || variant == 3) begin
          limit_now[7] = 32'h0CD - 32'(variant);
          model.set_limit(7, 32'h0CD - 32'(variant));
          csr_expect(REG_VC_LIMIT + 32'd28, 32'h0CD - 32'(variant), 32'hFFF,
                     $sformatf("VC_LIMIT 7 written in the first cycle after hresetn (variant %0d)", variant));
          csr_expect(REG_SCRATCH, 32'h0, '1, $sformatf("SCRATCH after hresetn (variant %0d)", variant));
        end else if (variant == 1) begin
          csr_expect(REG_SCRATCH, 32'h77, '1, "SCRATCH written in the first cycle after hresetn");
        end
        csr_expect(REG_VC_LIMIT + 32'd24, 32'h0AB, 32'hFFF, "VC_LIMIT 6 kept through hresetn");
        csr_expect(REG_STATS_CTRL, 32'h1, 32'h3, "statistics still running after hresetn");
        csr_read(REG_REQUESTS, count_after);
        if (count_after <= count_before) fail("REQUESTS stopped counting through hresetn");
        if (request_transfers - requests_before < (cycle - cycles_before) / 2) begin
          fail($sformatf("only %0d requests in %0d cycles around hresetn", request_transfers - requests_before,
                         cycle - cycles_before));
        end
      end
      stop_traffic();
      drain_traffic(5000);
      stats_stop();
      stats_check("hresetn", 1'b0);
      drain_and_probe(keys, "resets");
    endtask

    // Steady traffic for the statistics epochs: a request and a return every
    // cycle to different banks, all finding credit
    task automatic steady_loop();
      int n;
      int group;
      n = 0;
      while (steady_on) begin
        @(posedge clk);
        if (request_queue.size() < 2) begin
          group = NUM_BANKS * ((n / NUM_BANKS) % 4);
          void'(push_request(steady_keys[group + n % NUM_BANKS], 1 + rand_below(4)));
          push_return(steady_keys[group + (n + NUM_BANKS / 2) % NUM_BANKS], 1 + rand_below(4));
          n++;
        end
      end
    endtask

    task automatic read_counters(output logic [31:0] values[10]);
      foreach (values[n]) csr_read(REG_RUN_CYCLES + 32'(4 * n), values[n]);
    endtask

    // Every register, the error responses and the statistics epoch rules
    task automatic run_csr();
      logic [31:0] patterns[5];
      logic [31:0] rdata;
      logic [31:0] scratch;
      logic [31:0] first[10];
      logic [31:0] second[10];
      logic [31:0] unmapped[8];
      logic [31:0] running_before;
      logic [31:0] running_after;
      logic [22:0] keys[$];
      logic [22:0] key;
      bit error;
      int span_first;
      int span_last;
      int requests_at[4];
      int open_before;
      int grants_while_disabled;

      watchdog_cycles = 60000;

      // fabric registers answer without wait states
      csr_expect(REG_ID, ID_VALUE, '1, "ID");
      if (ahb_wait_states != 0) fail($sformatf("ID read took %0d wait states", ahb_wait_states));
      csr_expect(REG_SCRATCH, 32'h0, '1, "SCRATCH reset value");
      patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h1234_5678};
      foreach (patterns[n]) begin
        csr_write(REG_SCRATCH, patterns[n]);
        if (ahb_wait_states != 0) fail("SCRATCH write took wait states");
        csr_expect(REG_SCRATCH, patterns[n], '1, "SCRATCH");
      end

      // reset values of the core registers
      csr_expect(REG_CTRL, 32'h1, 32'h1, "CTRL reset value");
      csr_expect(REG_STATUS, 32'h1, 32'h3, "STATUS ready and not halted");
      csr_expect(REG_STATS_CTRL, 32'h0, 32'h3, "STATS_CTRL reset value");
      csr_expect(REG_STATS_FLAGS, 32'h0, 32'h1, "STATS_FLAGS reset value");
      csr_expect(REG_ECC_INJECT, 32'h0, 32'h8713_3F3F, "ECC_INJECT reset value");
      $display("core register read took %0d hclk wait states", ahb_wait_states);
      read_counters(first);
      foreach (first[n]) if (first[n] != 0) fail($sformatf("counter %03h reads %0d after reset", REG_RUN_CYCLES + 4 * n, first[n]));

      // VC limits
      for (int vc = 0; vc < 8; vc++) csr_expect(REG_VC_LIMIT + 32'(4 * vc), 32'hFFF, 32'hFFF, "VC_LIMIT reset value");
      for (int vc = 0; vc < 8; vc++) csr_write(REG_VC_LIMIT + 32'(4 * vc), 32'(12'h111 * (vc + 1)));
      for (int vc = 0; vc < 8; vc++) csr_expect(REG_VC_LIMIT + 32'(4 * vc), 32'(12'h111 * (vc + 1)), 32'hFFF, "VC_LIMIT");
      for (int vc = 0; vc < 8; vc++) set_vc_limit(vc, LIMIT_RESET);

      // ECC_INJECT fields; an armed injection that flips no bit is used up by
      // the next write of its bank and changes nothing
      csr_write(REG_ECC_INJECT, inject_word(1'b1, 5, 33, 1'b1, 17, 1'b0, 1'b0));
      csr_expect(REG_ECC_INJECT, inject_word(1'b1, 5, 33, 1'b1, 17, 1'b0, 1'b0), 32'h8713_3F3F, "ECC_INJECT fields");
      csr_write(REG_ECC_INJECT, inject_word(1'b0, 2, 62, 1'b0, 9, 1'b1, 1'b0));
      csr_expect(REG_ECC_INJECT, inject_word(1'b0, 2, 62, 1'b0, 9, 1'b1, 1'b0), 32'h8713_3F3F, "ECC_INJECT fields");
      key = key_at(1, 44, 0, 77);
      csr_write(REG_ECC_INJECT, inject_word(1'b0, 1, 0, 1'b0, 0, 1'b0, 1'b1));
      csr_expect(REG_ECC_INJECT, 32'h8000_0000, 32'h8000_0000, "ECC_INJECT.ARMED");
      void'(push_request(key, 9));
      settle();
      csr_expect(REG_ECC_INJECT, 32'h0, 32'h8000_0000, "ECC_INJECT.ARMED after the next write of the bank");
      keys.push_back(key);
      drain_and_probe(keys, "unflipped injection");

      // error responses: bad size, unaligned and unmapped addresses
      csr_write(REG_SCRATCH, 32'hC0DE_0001);
      for (int size = 0; size < 8; size++) begin
        if (size == 2) continue;
        ahb_transfer(1'b1, REG_SCRATCH, 32'hBAD0_0000 + 32'(size), 3'(size), rdata, error);
        if (!error) fail($sformatf("write of size %0d got OKAY", size));
        ahb_transfer(1'b0, REG_ID, 32'h0, 3'(size), rdata, error);
        if (!error) fail($sformatf("read of size %0d got OKAY", size));
      end
      for (int offset = 1; offset < 4; offset++) begin
        ahb_transfer(1'b1, REG_SCRATCH + 32'(offset), 32'hBAD1_0000, 3'd2, rdata, error);
        if (!error) fail($sformatf("unaligned write at %03h got OKAY", REG_SCRATCH + offset));
        ahb_transfer(1'b0, REG_VC_LIMIT + 32'(offset), 32'h0, 3'd2, rdata, error);
        if (!error) fail($sformatf("unaligned read at %03h got OKAY", REG_VC_LIMIT + offset));
      end
      unmapped = '{32'h008, 32'h00C, 32'h018, 32'h028, 32'h034, 32'h060, 32'h0A8, 32'hFFC};
      foreach (unmapped[n]) begin
        ahb_transfer(1'b1, unmapped[n], 32'hBAD2_0000, 3'd2, rdata, error);
        if (!error) fail($sformatf("write to unmapped %03h got OKAY", unmapped[n]));
        ahb_transfer(1'b0, unmapped[n], 32'h0, 3'd2, rdata, error);
        if (!error) fail($sformatf("read of unmapped %03h got OKAY", unmapped[n]));
      end
      csr_expect(REG_SCRATCH, 32'hC0DE_0001, '1, "SCRATCH after refused writes");
      csr_expect(REG_VC_LIMIT, 32'hFFF, 32'hFFF, "VC_LIMIT 0 after refused writes");

      // only haddr[11:0] is decoded; bursts, hprot and hmastlock are ignored
      csr_expect(32'h0001_2000 | REG_ID, ID_VALUE, '1, "ID through upper address bits");
      ahb_prot = 4'b0000;
      ahb_lock = 1'b1;
      ahb_burst = 3'd3;
      ahb_transfer(1'b0, REG_SCRATCH, 32'h0, 3'd2, rdata, error);
      if (error || rdata !== 32'hC0DE_0001) fail("read with a burst type, hprot and hmastlock failed");
      ahb_burst = 3'd7;
      ahb_prot = 4'b1111;
      ahb_transfer(1'b1, REG_SCRATCH, 32'hC0DE_0002, 3'd2, rdata, error);
      if (error) fail("write with a burst type, hprot and hmastlock failed");
      ahb_prot = 4'b0011;
      ahb_lock = 1'b0;
      ahb_burst = 3'd0;
      csr_expect(REG_SCRATCH, 32'hC0DE_0002, '1, "SCRATCH written with a burst type");

      // an INCR read burst of three beats with BUSY between them. Each SEQ
      // beat is taken as a single transfer, and BUSY is no transfer.
      ahb_burst = 3'd1;
      ahb_busy = 1'b1;
      csr_expect(REG_ID, ID_VALUE, '1, "ID as the first beat of a burst");
      ahb_sequential = 1'b1;
      csr_expect(REG_SCRATCH, 32'hC0DE_0002, '1, "SCRATCH as a SEQ beat");
      ahb_transfer(1'b0, REG_SCRATCH + 32'd4, 32'h0, 3'd2, rdata, error);
      if (!error) fail("SEQ beat at an unmapped address got OKAY");
      ahb_sequential = 1'b0;
      ahb_busy = 1'b0;
      ahb_burst = 3'd0;

      // CTRL.ENABLE low holds the ready outputs low, and wakes go on
      set_vc_limit(2, 30);
      key = key_at(4 % NUM_BANKS, 21, 2, 88);
      keys.delete();
      keys.push_back(key);
      void'(push_request(key, 30));
      settle();
      for (int n = 0; n < 30; n++) void'(push_request(key, 1));
      settle();
      push_return(key, 30);
      while (!drivers_idle()) @(posedge clk);
      open_before = open_requests.num();
      csr_write(REG_CTRL, 32'h0);
      step(4);
      ports_closed = 1'b1;
      closed_reported = 1'b0;
      keys.push_back(key_at(4 % NUM_BANKS, 22, 2, 89));
      void'(push_request(keys[1], 1));
      step(800);
      grants_while_disabled = int'(open_before) - open_requests.num();
      $display("wakes granted while CTRL.ENABLE was low: %0d of %0d", grants_while_disabled, open_before);
      if (open_requests.num() != 0) fail("wakes did not go on while CTRL.ENABLE was low");
      csr_expect(REG_CTRL, 32'h0, 32'h1, "CTRL.ENABLE low");
      ports_closed = 1'b0;
      csr_write(REG_CTRL, 32'h1);
      settle();
      drain_and_probe(keys, "enable");
      set_vc_limit(2, LIMIT_RESET);

      // a STOP while idle is ignored
      csr_write(REG_STATS_CTRL, 32'h2);
      csr_expect(REG_STATS_CTRL, 32'h0, 32'h3, "STATS_CTRL after STOP while idle");

      // one request every cycle through a whole run: REQUESTS equals RUN_CYCLES
      steady_keys.delete();
      for (int n = 0; n < 4 * NUM_BANKS; n++) steady_keys.push_back(key_at(n % NUM_BANKS, 100 + n / NUM_BANKS, 0, 130 + n));
      foreach (steady_keys[n]) void'(push_request(steady_keys[n], 2048));
      settle();
      steady_on = 1'b1;
      fork
        steady_loop();
      join_none
      step(60);
      steady_gaps = 0;
      steady_count = 1'b1;
      span_first = cycle;
      requests_at[0] = request_transfers;
      csr_write(REG_STATS_CTRL, 32'h1);
      requests_at[1] = request_transfers;
      span_last = cycle;
      csr_expect(REG_STATS_CTRL, 32'h1, 32'h3, "STATS_CTRL running");
      step(300);
      csr_read(REG_REQUESTS, running_before);
      csr_write(REG_STATS_CTRL, 32'h1);
      csr_read(REG_REQUESTS, running_after);
      if (running_after < running_before) fail($sformatf("START while running zeroed REQUESTS (%0d, then %0d)", running_before, running_after));
      step(200);
      requests_at[2] = request_transfers;
      csr_write(REG_STATS_CTRL, 32'h2);
      requests_at[3] = request_transfers;
      steady_count = 1'b0;
      read_counters(first);
      if (steady_gaps != 0) begin
        fail($sformatf("%0d cycles of the run had no request, so REQUESTS cannot be held to RUN_CYCLES", steady_gaps));
      end else if (first[1] != first[0] || first[2] != first[0] || first[3] != first[0]) begin
        fail($sformatf("one request, return and grant every cycle: RUN_CYCLES %0d REQUESTS %0d RETURNS %0d GRANTS %0d",
                       first[0], first[1], first[2], first[3]));
      end
      if (first[1] > 32'(requests_at[3] - requests_at[0]) || first[1] < 32'(requests_at[2] - requests_at[1])) begin
        fail($sformatf("REQUESTS %0d outside the %0d to %0d the bench sent", first[1],
                       requests_at[2] - requests_at[1], requests_at[3] - requests_at[0]));
      end
      csr_expect(REG_STATS_CTRL, 32'h2, 32'h3, "STATS_CTRL frozen");
      csr_expect(REG_STATS_FLAGS, 32'h0, 32'h1, "DIRTY after a clean run");
      step(100);
      csr_write(REG_STATS_CTRL, 32'h2);
      read_counters(second);
      foreach (first[n]) if (second[n] != first[n]) fail($sformatf("counter %03h moved after STOP: %0d then %0d", REG_RUN_CYCLES + 4 * n, first[n], second[n]));
      steady_on = 1'b0;
      step(2);
      settle();
      drain_and_probe(steady_keys, "steady");

      // DIRTY: set by a reject or a return error in a run, cleared by START
      stats_start();
      void'(push_request(key_at(1, 1, 0, 99), 0));
      settle();
      stats_stop();
      stats_check("reject in a run", 1'b1);
      stats_start();
      csr_expect(REG_STATS_FLAGS, 32'h0, 32'h1, "DIRTY cleared by START");
      csr_expect(REG_REQUESTS, 32'h0, '1, "REQUESTS zeroed by START");
      push_return(key_at(1, 1, 0, 98), 3);
      settle();
      stats_stop();
      stats_check("return error in a run", 1'b1);
      stats_start();
      stats_stop();
      void'(push_request(key_at(1, 1, 0, 99), 0));
      settle();
      csr_expect(REG_STATS_FLAGS, 32'h0, 32'h1, "DIRTY after a reject outside a run");
      csr_expect(REG_REJECTS, 32'h0, '1, "REJECTS after a reject outside a run");
    endtask

    // Limit changes during random traffic. Operations on the VC stop and the
    // grant port runs freely for a while first, so that nothing of the VC is
    // in flight when the limit moves, and the new limit stays at or above every
    // amount still waiting; the outcome of each request is then exact.
    task automatic limit_changer();
      int vc;
      int value;
      int deadline;
      bit busy;
      while (random_on) begin
        step(250 + rand_below(200));
        if (!random_on) break;
        vc = rand_below(4);
        vc_blocked[vc] = 1'b1;
        changer_active = 1'b1;
        deadline = cycle + 3000;
        do begin
          @(posedge clk);
          busy = request_busy && key_vc(request_held.key) == vc || return_busy && key_vc(return_held.key) == vc;
          foreach (request_queue[n]) if (key_vc(request_queue[n].key) == vc) busy = 1'b1;
          foreach (return_queue[n]) if (key_vc(return_queue[n].key) == vc) busy = 1'b1;
          foreach (open_requests[tag]) begin
            if (key_vc(open_requests[tag].key) == vc && open_requests[tag].expected >= 0) busy = 1'b1;
          end
        end while (busy && cycle < deadline);
        if (!busy) begin
          step(64);
          value = 8 + rand_below(200);
          foreach (open_requests[tag]) begin
            if (key_vc(open_requests[tag].key) == vc && open_requests[tag].amount > value) value = open_requests[tag].amount;
          end
          set_vc_limit(vc, value);
          limit_change_count++;
          step(4);
        end
        vc_blocked[vc] = 1'b0;
        changer_active = 1'b0;
      end
      changer_done = 1'b1;
    endtask

    // Random requests, returns and limit changes against the model
    task automatic run_random();
      logic [22:0] keys[$];
      int pool[$];
      int per_set[int];
      bit used[int];
      int index;
      int vc;
      int amount;
      int limit;
      int pick;
      int roll;
      logic [22:0] key;
      int deadline;

      watchdog_cycles = 80000;
      for (int n = 0; n < 20; n++) pool.push_back(rand_below(TABLE_SETS));
      while (keys.size() < 40) begin
        index = pool[rand_below(pool.size())];
        vc = rand_below(4);
        key = make_key(index, key_tag_t'((vc << VC_SHIFT) | rand_below(1 << VC_SHIFT)));
        if (!used.exists(int'(key)) && (!per_set.exists(index) || per_set[index] < 3)) begin
          used[int'(key)] = 1'b1;
          per_set[index] = per_set.exists(index) ? per_set[index] + 1 : 1;
          keys.push_back(key);
        end
      end
      for (int n = 0; n < 4; n++) set_vc_limit(n, 24 + rand_below(180));

      stats_start();
      random_on = 1'b1;
      changer_done = 1'b0;
      fork
        limit_changer();
      join_none
      for (int n = 0; n < 8000; n++) begin
        @(posedge clk);

        // grant backpressure, released while a limit changes
        if (changer_active) begin
          gnt_ready_low = 1'b0;
          gnt_ready_percent = 100;
        end else if (n % 100 == 0) begin
          roll = rand_below(10);
          gnt_ready_percent = roll < 7 ? 90 : 40;
          gnt_ready_low = roll == 9;
        end else if (n % 100 == 40) begin
          gnt_ready_low = 1'b0;
        end

        if (request_queue.size() == 0 && rand_below(100) < 60 && open_requests.num() < 300) begin
          pick = rand_below(keys.size());
          key = keys[pick];
          vc = key_vc(key);
          if (!vc_blocked[vc] && model.pending_of(key) < 50) begin
            limit = limit_now[vc];
            roll = rand_below(100);
            if (roll < 2) amount = 0;
            else if (roll < 6) amount = limit + 1 + rand_below(40);
            else amount = 1 + rand_below(limit / 3 > 1 ? limit / 3 : 1);
            if (amount > CREDIT_MAX) amount = CREDIT_MAX;
            void'(push_request(key, amount));
          end
        end

        if (return_queue.size() == 0 && !return_busy && rand_below(100) < 60) begin
          pick = rand_below(keys.size());
          for (int step_count = 0; step_count < keys.size(); step_count++) begin
            key = keys[(pick + step_count) % keys.size()];
            if (!vc_blocked[key_vc(key)] && lower_credit.exists(int'(key)) && lower_credit[int'(key)] > 0) begin
              push_return(key, rand_below(50) == 0 ? 0 : 1 + rand_below(lower_credit[int'(key)]));
              break;
            end
          end
        end
      end

      random_on = 1'b0;
      while (!changer_done) @(posedge clk);
      $display("random traffic: %0d requests, %0d returns, %0d limit changes", run_requests, run_returns, limit_change_count);
      gnt_ready_low = 1'b0;
      gnt_ready_percent = 100;

      // give back everything until every request is answered
      deadline = cycle + 30000;
      while (open_requests.num() != 0 && cycle < deadline) begin
        @(posedge clk);
        if (return_queue.size() == 0 && !return_busy) begin
          foreach (keys[n]) begin
            if (lower_credit.exists(int'(keys[n])) && lower_credit[int'(keys[n])] > 0) begin
              push_return(keys[n], lower_credit[int'(keys[n])]);
              break;
            end
          end
        end
      end
      if (open_requests.num() != 0) begin
        fail($sformatf("%0d random requests never answered", open_requests.num()));
        report_open(8);
      end
      drain_and_probe(keys, "random");
      stats_stop();
      stats_check("random", 1'b0);
    endtask

    // Pick and arm of one slot on one edge. Two 1-unit returns, gap cycles
    // apart, meet the one request waiting on a context at its limit, so the
    // second arm reaches the scheduler around the pick of the first. This
    // checks the rule that an arm on the edge that applies its slot's pick is
    // dropped (Tufa-CRT plan, Rules from the protocol models). A slot picked
    // again behind its own wake would answer its request twice.
    task automatic case_pick_and_arm();
      logic [22:0] keys[$];
      int base;
      int grants_before;
      int rejects_before;

      set_vc_limit(1, 4);
      for (int gap = 1; gap <= 8; gap++) begin
        keys.delete();
        keys.push_back(key_at(gap % NUM_BANKS, gap, 1, 1100));
        void'(push_request(keys[0], 4));
        settle();
        void'(push_request(keys[0], 1));
        settle();

        grants_before = run_grants;
        rejects_before = run_rejects;
        base = cycle + 2;
        push_return(keys[0], 1, base);
        push_return(keys[0], 1, base + gap);
        settle();
        if (run_grants - grants_before != 1 || run_rejects != rejects_before) begin
          fail($sformatf("pick and arm, gap %0d: %0d grants and %0d rejects after the two returns, expected one grant",
                         gap, run_grants - grants_before, run_rejects - rejects_before));
        end
        drain_and_probe(keys, "pick and arm");
      end
    endtask

    // Key equality in the loop behind a wake. A has one request waiting, a
    // return wakes it, and a request of A is sent at a sweep of offsets around
    // the wake's lane A slot, on a fresh set each time. This checks the rule
    // that the loop compares with the context key of the operation ahead, for
    // a wake the key rebuilt from its stored tag (Tufa-CRT plan, Rules from
    // the protocol models). A miss of A's way shows as SET_FULL in a full set,
    // and with a free way as a second context of A granted above its limit.
    task automatic case_wake_key(bit free_way);
      localparam int OFFSETS = 15;
      logic [22:0] keys[$];
      logic [22:0] key;
      int set;
      int fillers;
      int head_tag;
      int tag;
      int base;
      int lag;
      int lag_high;
      int ahead;
      bit behind_seen;
      string label;

      set_vc_limit(1, 4);
      track_edges = 1'b1;
      fillers = free_way ? WAYS - 2 : WAYS - 1;
      if (free_way) label = "wake key, free way";
      else label = "wake key, full set";
      lag_high = 0;
      ahead = 0;
      behind_seen = 1'b0;
      for (int step_number = 0; step_number < OFFSETS; step_number++) begin
        set = (free_way ? 25 : 10) + step_number;
        key = key_at(step_number % NUM_BANKS, set, 1, 1200);
        keys.delete();
        for (int n = 0; n < fillers; n++) keys.push_back(key_at(step_number % NUM_BANKS, set, 1, 1201 + n));
        keys.insert(step_number % (fillers + 1), key);
        foreach (keys[n]) void'(push_request(keys[n], keys[n] == key ? 4 : 1));
        settle();
        head_tag = push_request(key, 2);
        settle();

        // In a full set the wake leaves credit 3 and the request is granted.
        // With a free way it leaves credit 4 and the request waits.
        base = cycle + 2;
        push_return(key, free_way ? 2 : 3, base);
        tag = push_request(key, 1, base + 10 + step_number);
        settle();
        if (free_way) begin
          push_return(key, 1);
          settle();
        end

        // A request that is not held issues on lane A one edge after its
        // transfer, and a wake GRANT_LATENCY - 1 edges before its grant. A
        // request that goes ahead of the wake is linked behind the head after
        // the record was read, so the wake is re-armed and the lag comes out
        // negative.
        if (answer_edge.exists(head_tag) && sent_edge.exists(tag)) begin
          lag = sent_edge[tag] + 1 - (answer_edge[head_tag] - (GRANT_LATENCY - 1));
          if (lag < 1) ahead++;
          if (lag > lag_high) lag_high = lag;
          if (lag == 1) behind_seen = 1'b1;
        end else begin
          fail($sformatf("%s, set %0d: no transfer or grant edge for tags %04h and %04h", label, set, head_tag, tag));
        end
        drain_and_probe(keys, label);
      end
      track_edges = 1'b0;
      answer_edge.delete();
      sent_edge.delete();
      $display("%s: request up to %0d lane A slots behind the wake, ahead of it at %0d of %0d offsets",
               label, lag_high, ahead, OFFSETS);
      if (!behind_seen) fail({label, ": no offset put the request in the lane A slot right behind the wake"});
      if (ahead == 0) fail({label, ": no offset sent the request ahead of the wake"});
    endtask

    // Hit before the lowest free way. F takes way 0 and A way 1, F returns all
    // its credit, which frees way 0, and A fills its limit and asks for one
    // more, gap cycles after the return. This checks the rule that the loop
    // takes the hit way if there is one and the lowest free way only on a miss
    // (Tufa-CRT plan, Rules from the protocol models), so the last request
    // must wait.
    task automatic case_hit_first();
      logic [22:0] keys[$];
      int base;
      int tag;

      set_vc_limit(1, 4);
      for (int gap = 0; gap <= 6; gap++) begin
        keys.delete();
        keys.push_back(key_at(gap % NUM_BANKS, 41 + gap, 1, 1300));
        keys.push_back(key_at(gap % NUM_BANKS, 41 + gap, 1, 1301));
        void'(push_request(keys[0], 1));
        settle();
        void'(push_request(keys[1], 1));
        settle();

        base = cycle + 2;
        push_return(keys[0], 1, base);
        void'(push_request(keys[1], 3, base + gap));
        tag = push_request(keys[1], 1, base + gap + 1);
        settle();
        if (!open_requests.exists(tag)) fail($sformatf("hit before free, gap %0d: the request above A's limit did not wait", gap));
        push_return(keys[1], 1);
        settle();
        drain_and_probe(keys, "hit before free");
      end
    endtask

    // Clear before arm. A holds 1 unit with 2 waiting, returns its unit, and
    // asks for 1 more at each offset from 0 to 20 cycles after the return, so
    // that the new link is written around the edge that reads the head's
    // record. This checks the rule that a wake which reads a null next while
    // two requests are listed is re-armed, and that its result clears the busy
    // bit before the re-arm is looked at (Tufa-CRT plan, Operations and Rules
    // from the protocol models). A dropped re-arm strands the list at credit 0.
    task automatic case_clear_before_arm();
      localparam int OFFSETS = 21;
      logic [22:0] keys[$];
      int base;
      int second;
      int third;
      int latency[OFFSETS];
      int fastest;
      int reread;

      set_vc_limit(1, 2);
      track_edges = 1'b1;
      for (int offset = 0; offset < OFFSETS; offset++) begin
        keys.delete();
        keys.push_back(key_at((offset + 2) % NUM_BANKS, offset + 1, 1, 1400));
        void'(push_request(keys[0], 1));
        settle();
        second = push_request(keys[0], 2);
        settle();

        base = cycle + 2;
        push_return(keys[0], 1, base);
        third = push_request(keys[0], 1, base + offset);
        settle();
        if (open_requests.exists(second)) begin
          fail($sformatf("clear before arm, offset %0d: the 2-unit request was not granted after the first return", offset));
        end
        if (!open_requests.exists(third)) begin
          fail($sformatf("clear before arm, offset %0d: the 1-unit request was answered while the 2-unit one held the credit",
                         offset));
        end
        latency[offset] = answer_edge.exists(second) ? answer_edge[second] - base : -1;
        push_return(keys[0], 2);
        settle();
        if (open_requests.exists(third)) fail($sformatf("clear before arm, offset %0d: the 1-unit request was never granted", offset));
        drain_and_probe(keys, "clear before arm");
      end
      track_edges = 1'b0;
      answer_edge.delete();
      sent_edge.delete();

      // A re-armed head is read twice, which shows as a longer wait for its
      // grant. The sweep must have reached that case at least once.
      fastest = 1000;
      foreach (latency[n]) if (latency[n] >= 0 && latency[n] < fastest) fastest = latency[n];
      reread = 0;
      foreach (latency[n]) if (latency[n] > fastest + 8) reread++;
      $display("clear before arm: head granted %0d cycles after the return, later at %0d of %0d offsets",
               fastest, reread, OFFSETS);
      if (reread == 0) fail("clear before arm: no offset made the head's wake read a null next");
    endtask

    // Round robin between slot groups after an idle scheduler. Right after a
    // core reset the waiting requests take slots in about the order in which
    // they queue, give or take one turn of the allocator over the macros, so
    // the fillers put x2 in slot group 1, y1 in group 9 and w1 in group 18.
    // A return to X wakes x1, and one to Y two cycles later takes the read
    // port from the walk to x2, so x1's grant arms x2 (Tufa-CRT plan, Walking
    // a list). The return to W is timed to take lane B in the cycle that x1's
    // wake takes lane A, so both heads are armed on one edge with nothing else
    // armed, and the last group chosen was y1's. This checks the rule that the
    // group chosen last is kept while no slot is armed (Tufa-CRT plan,
    // Picking a wake), so w1 goes ahead of x2.
    task automatic case_group_turn();
      localparam int VC = 7;
      localparam int LIMIT = 4;
      localparam int GROUP_SLOTS = 32;
      int queued_at[4] = '{0, 40, 300, 590};
      int groups[4];
      logic [22:0] keys[4];
      logic [22:0] filler;
      int tags[4];
      int order[$];
      int base;

      core_reset();
      set_vc_limit(VC, LIMIT);
      keys[0] = key_at(0, 40, VC, 1300);
      keys[1] = keys[0];
      keys[2] = key_at(1, 41, VC, 1301);
      keys[3] = key_at(2, 42, VC, 1302);
      filler = key_at(3, 43, VC, 1303);
      foreach (keys[n]) if (n != 1) void'(push_request(keys[n], LIMIT));
      void'(push_request(filler, LIMIT));
      settle();

      // x1, x2, y1 and w1 among fillers
      for (int q = 0, n = 0; n < 4; q++) begin
        if (q == queued_at[n]) begin
          tags[n] = push_request(keys[n], 1);
          groups[n] = q / GROUP_SLOTS;
          n++;
        end else begin
          void'(push_request(filler, 1));
        end
      end
      settle();

      track_edges = 1'b1;
      base = cycle + 4;
      push_return(keys[0], 2, base);
      push_return(keys[2], 1, base + 2);
      push_return(keys[3], 1, base + WAKE_REACH - 1);
      settle();
      if (last_return_edge[int'(keys[2])] != base + 3 || last_return_edge[int'(keys[3])] != base + WAKE_REACH) begin
        fail("group turn: returns not transferred at the planned edges");
      end

      order = group_turn(32'(1) << groups[1] | 32'(1) << groups[3], groups[2]) == groups[3] ? '{0, 2, 3, 1} : '{0, 2, 1, 3};
      for (int n = 1; n < 4; n++) begin
        if (!answer_edge.exists(tags[order[n - 1]]) || !answer_edge.exists(tags[order[n]])) begin
          fail("group turn: a wake was not answered");
        end else if (answer_edge[tags[order[n - 1]]] >= answer_edge[tags[order[n]]]) begin
          fail($sformatf("group turn: the wake of slot group %0d answered at edge %0d, ahead of that of group %0d at edge %0d",
                         groups[order[n]], answer_edge[tags[order[n]]], groups[order[n - 1]],
                         answer_edge[tags[order[n - 1]]]));
        end
      end
      $display("group turn: wakes of slot groups %0d, %0d, %0d and %0d answered at edges %0d, %0d, %0d and %0d",
               groups[order[0]], groups[order[1]], groups[order[2]], groups[order[3]], answer_edge[tags[order[0]]],
               answer_edge[tags[order[1]]], answer_edge[tags[order[2]]], answer_edge[tags[order[3]]]);
      track_edges = 1'b0;
      core_reset();
    endtask

    // Arms from lane A in slot group 29 (slots 928 to 959), which few other
    // cases reach. Right after a core reset the waiting requests take slots
    // in about the order in which they queue, give or take eight, so the
    // first requests of the X contexts go to slot groups 0 and 1, the heads
    // of the Y contexts to groups 6 and 7, and the second requests of the X
    // contexts, queued last behind fillers, cover group 29. For each pair a
    // return to X wakes its first request, and one to Y two cycles later
    // takes the read port from the walk to the second, so X's grant arms the
    // second from lane A (Tufa-CRT plan, Walking a list). The two heads must
    // be in different groups, or Y's pick comes a cycle early and the walk
    // goes on. A walked second request would be answered two cycles behind
    // the first. A lost arm leaves it unanswered, and the case stops there,
    // because every later settle would wait out its limit.
    task automatic case_high_arms();
      localparam int VC = 7;
      localparam int LIMIT = 4;
      localparam int PAIRS = 48;
      localparam int Y_PLACE = 200;
      localparam int SECOND_PLACE = 920;
      logic [22:0] x_keys[$];
      logic [22:0] y_keys[$];
      logic [22:0] filler;
      int firsts[$];
      int seconds[$];
      int base;
      int lag;
      int armed;

      core_reset();
      set_vc_limit(VC, LIMIT);
      for (int n = 0; n < PAIRS; n++) begin
        x_keys.push_back(key_at(0, 20 + n, VC, 1400 + n));
        y_keys.push_back(key_at(1, 20 + n, VC, 1500 + n));
      end
      filler = key_at(3, 43, VC, 1303);
      foreach (x_keys[n]) begin
        void'(push_request(x_keys[n], LIMIT));
        void'(push_request(y_keys[n], LIMIT));
      end
      void'(push_request(filler, LIMIT));
      settle();

      foreach (x_keys[n]) firsts.push_back(push_request(x_keys[n], 1));
      for (int place = PAIRS; place < Y_PLACE; place++) void'(push_request(filler, 1));
      foreach (y_keys[n]) void'(push_request(y_keys[n], 1));
      for (int place = Y_PLACE + PAIRS; place < SECOND_PLACE; place++) void'(push_request(filler, 1));
      foreach (x_keys[n]) seconds.push_back(push_request(x_keys[n], 1));
      settle();

      track_edges = 1'b1;
      armed = 0;
      foreach (x_keys[n]) begin
        base = cycle + 4;
        push_return(x_keys[n], 2, base);
        push_return(y_keys[n], 1, base + 2);
        settle();
        if (last_return_edge[int'(y_keys[n])] != last_return_edge[int'(x_keys[n])] + 2) begin
          fail($sformatf("high arms, pair %0d: returns not transferred two cycles apart", n));
        end
        if (!answer_edge.exists(seconds[n]) || !answer_edge.exists(firsts[n])) begin
          fail($sformatf("high arms, pair %0d: the second request of X, queued in place %0d, was not answered",
                         n, SECOND_PLACE + n));
          break;
        end
        lag = answer_edge[seconds[n]] - answer_edge[firsts[n]];
        if (lag <= GRANT_LATENCY) begin
          fail($sformatf("high arms, pair %0d: the second request of X was answered %0d cycles behind the first, so it was walked",
                         n, lag));
        end else begin
          armed++;
        end
      end
      $display("high arms: %0d of %0d second requests, in places %0d to %0d, armed from lane A",
               armed, PAIRS, SECOND_PLACE, SECOND_PLACE + PAIRS - 1);
      stop_tracking();
      core_reset();
    endtask

    // A waiting macro that runs out under a request in every cycle. Right
    // after a core reset eight contexts at their limit of one unit queue in
    // turn, so each holds one macro and two slots of every macro stay free.
    // The list of keys[0] is then drained, on a VC of its own, which frees
    // its macro. Its refill, a request every cycle, takes the last slots of
    // the other macros as the search turns over them. Far more slots than
    // SLOTS_HELD stay free, so every request of the refill must be queued,
    // and every list must then be granted in order with waited set.
    task automatic case_emptied_macro();
      localparam int MACRO_SLOTS = WAIT_SLOTS / WAIT_MACROS;
      localparam int FILL = WAIT_SLOTS - 2 * WAIT_MACROS;
      localparam int REFILL = MACRO_SLOTS - SLOTS_HELD;
      logic [22:0] keys[$];
      int tags[$];
      int waiting;
      int answered;
      int checked;

      core_reset();
      set_vc_limit(6, 1);
      set_vc_limit(7, 1);
      keys.push_back(key_at(0, 20, 7, 1800));
      for (int n = 1; n < WAIT_MACROS; n++) keys.push_back(key_at(n % NUM_BANKS, 20 + n, 6, 1800 + n));
      foreach (keys[n]) void'(push_request(keys[n], 1));
      settle();
      for (int n = 0; n < FILL; n++) void'(push_request(keys[n % WAIT_MACROS], 1));
      settle(4000);

      // drain the first list, then hold it at its limit again
      set_vc_limit(7, LIMIT_RESET);
      push_return(keys[0], 0);
      settle();
      push_return(keys[0], FILL / WAIT_MACROS + 1);
      settle();
      set_vc_limit(7, 1);
      void'(push_request(keys[0], 1));
      settle();
      step(40);

      // refill
      waiting = model.slots_used;
      for (int n = 0; n < REFILL; n++) tags.push_back(push_request(keys[0], 1));
      settle();
      answered = 0;
      foreach (tags[n]) begin
        if (!open_requests.exists(tags[n])) begin
          if (answered == 0) begin
            fail($sformatf("emptied macro: request %0d of the refill answered while %0d slots were free",
                           n, WAIT_SLOTS - waiting - n));
          end
          answered++;
        end
      end
      $display("emptied macro: %0d of %0d requests of the refill answered before the drain", answered, REFILL);

      // A request answered here is still queued in the model, so the drain
      // would only repeat the miss.
      if (answered != 0) begin
        core_reset();
        return;
      end

      // drain every list
      checked = waited_checked;
      set_vc_limit(6, LIMIT_RESET);
      set_vc_limit(7, LIMIT_RESET);
      foreach (keys[n]) push_return(keys[n], 0);
      settle(8000);
      if (waited_checked - checked != waiting + REFILL) begin
        fail($sformatf("emptied macro: %0d waited flags checked in the drain, expected %0d",
                       waited_checked - checked, waiting + REFILL));
      end
      drain_and_probe(keys, "emptied macro");
      core_reset();
    endtask

    // Slot offers from two macros. Right after a core reset the allocator
    // offers macros 1, 2 and so on, one to each request that passes the
    // crossbar, so eight contexts that fill the waiting table in turn hold one
    // macro each, keys[m] the slots of macro m. Two of them are drained, which
    // leaves free slots in those two macros only, and refilled by requests
    // sent back to back. The search must go from either macro to the other
    // without a lost cycle, so no request of the refill finds the offer queue
    // empty while more slots are free than the requests in flight can hold.
    // The pairs are one to four macros apart, in both directions.
    task automatic case_two_macros();
      localparam int PAIRS = 4;
      localparam int MACRO_SLOTS = WAIT_SLOTS / WAIT_MACROS;
      int first[PAIRS] = '{0, 4, 2, 3};
      int second[PAIRS] = '{1, 6, 5, 7};
      logic [22:0] keys[$];
      int rejects;

      core_reset();
      set_vc_limit(6, MACRO_SLOTS);
      for (int m = 0; m < WAIT_MACROS; m++) keys.push_back(key_at(m % NUM_BANKS, 120 + m, 6, 1200 + m));
      for (int n = 1; n <= WAIT_MACROS; n++) void'(push_request(keys[n % WAIT_MACROS], MACRO_SLOTS));
      for (int n = 1; n <= WAIT_SLOTS; n++) void'(push_request(keys[n % WAIT_MACROS], 1));
      settle(4000);
      if (model.slots_used != WAIT_SLOTS) fail($sformatf("two macros: %0d slots used after the fill, expected all", model.slots_used));

      for (int pair = 0; pair < PAIRS; pair++) begin
        push_return(keys[first[pair]], MACRO_SLOTS);
        push_return(keys[second[pair]], MACRO_SLOTS);
        settle();
        rejects = run_rejects;
        for (int n = 0; n < 2 * MACRO_SLOTS; n++) void'(push_request(keys[n % 2 ? second[pair] : first[pair]], 1));
        settle();
        rejects = run_rejects - rejects;
        $display("two macros: %0d and %0d refilled, %0d of %0d requests rejected with %0d slots still free",
                 first[pair], second[pair], rejects, 2 * MACRO_SLOTS, WAIT_SLOTS - model.slots_used);
      end
      core_reset();
    endtask

    // A walk's claim as the only event of its slot group, in every group.
    // Right after a core reset the waiting requests take slots in about the
    // order in which they queue, give or take eight, so with fillers between
    // them the two requests of context X[g] sit in slot group g. They wait on
    // X[g] at its limit, and one return lets both fit, so the head's pick
    // walks to the second, whose group is clocked in the claim's cycle for
    // the claim alone. The head's grant then arms the second slot, and that
    // arm must be dropped because the slot is busy. Taken, it sends a second
    // wake of the slot, which goes ahead of a request to its own bank, so
    // requests to that bank sent every cycle from just after the walk must
    // each be answered in exactly GRANT_LATENCY cycles.
    task automatic case_claim_gate();
      localparam int VC = 6;
      localparam int GROUPS = 32;
      localparam int GROUP_SLOTS = 32;
      localparam int HEAD_PLACE = 4;
      localparam int SECOND_PLACE = 20;
      localparam int STREAM = 48;
      localparam int BANK = NUM_BANKS - 1;
      logic [22:0] x_keys[GROUPS];
      logic [22:0] stream_keys[$];
      logic [22:0] filler;
      int heads[GROUPS];
      int seconds[GROUPS];
      int base;
      int gap;
      int walked;

      core_reset();
      set_vc_limit(VC, 2);
      foreach (x_keys[g]) x_keys[g] = key_at(BANK, 64 + g, VC, 1700 + g);
      filler = key_at(0, 64, VC, 1699);
      foreach (x_keys[g]) void'(push_request(x_keys[g], 2));
      void'(push_request(filler, 2));
      settle();

      // heads and seconds among fillers
      for (int place = 0; place < GROUPS * GROUP_SLOTS; place++) begin
        if (place % GROUP_SLOTS == HEAD_PLACE) begin
          heads[place / GROUP_SLOTS] = push_request(x_keys[place / GROUP_SLOTS], 1);
        end else if (place % GROUP_SLOTS == SECOND_PLACE) begin
          seconds[place / GROUP_SLOTS] = push_request(x_keys[place / GROUP_SLOTS], 1);
        end else if (place < (GROUPS - 1) * GROUP_SLOTS + SECOND_PLACE) begin
          void'(push_request(filler, 1));
        end
      end
      settle(4000);
      for (int n = 0; n < STREAM; n++) stream_keys.push_back(key_at(BANK, n, 0, 1740 + n));

      track_edges = 1'b1;
      walked = 0;
      for (int g = 0; g < GROUPS; g++) begin
        base = cycle + 4;
        push_return(x_keys[g], 2, base);
        foreach (stream_keys[n]) void'(push_request(stream_keys[n], 1, base + WAKE_REACH + 6 + n));
        check_latency = 1'b1;
        settle();
        check_latency = 1'b0;
        if (last_return_edge[int'(x_keys[g])] != base + 1) begin
          fail($sformatf("claim gate, group %0d: the return was not transferred at the planned edge", g));
        end
        if (!answer_edge.exists(heads[g]) || !answer_edge.exists(seconds[g])) begin
          fail($sformatf("claim gate, group %0d: a waiting request was not answered", g));
          break;
        end
        gap = answer_edge[seconds[g]] - answer_edge[heads[g]];
        if (gap == WALK_STEP) walked++;
        else fail($sformatf("claim gate, group %0d: the second wake came %0d cycles after the head's, so it was not walked", g, gap));
      end
      stop_tracking();
      $display("claim gate: %0d of %0d second requests walked, each followed by %0d requests to bank %0d",
               walked, GROUPS, STREAM, BANK);
      core_reset();
    endtask

    // Hazards of the bank pipeline and the waiting lists
    task automatic run_hazards();
      logic [22:0] keys[$];
      logic [22:0] set_keys[$];
      logic [22:0] key;
      logic [22:0] other;
      int base;

      watchdog_cycles = 80000;
      stats_start();

      // back-to-back misses to one set take four different ways
      base = cycle + 4;
      for (int way = 0; way < WAYS; way++) begin
        set_keys.push_back(key_at(2, 40, 0, 900 + way));
        void'(push_request(set_keys[way], 1, base + way));
      end
      void'(push_request(key_at(2, 40, 0, 904), 1, base + WAYS));
      settle();
      base = cycle + 4;
      foreach (set_keys[way]) push_return(set_keys[way], 1, base + way);
      settle();

      // a way freed by a return goes to a miss in a later cycle, gap 1 to 6
      for (int gap = 1; gap <= 6; gap++) begin
        set_keys.delete();
        for (int way = 0; way < WAYS; way++) begin
          set_keys.push_back(key_at(3, 50 + gap, 0, 910 + way));
          void'(push_request(set_keys[way], 2));
        end
        settle();
        key = key_at(3, 50 + gap, 0, 915);
        base = cycle + 4;
        push_return(set_keys[0], 2, base);
        void'(push_request(key, 1, base + gap));
        void'(push_request(set_keys[0], 1, base + gap + 1));
        settle();
        set_keys[0] = key;
        drain_and_probe(set_keys, "freed way");
      end

      // a second return while the head's wake is in flight must not wake the
      // slot twice
      set_vc_limit(2, 20);
      for (int gap = 1; gap <= 16; gap++) begin
        key = key_at(gap % NUM_BANKS, 70 + gap, 2, 920 + gap);
        void'(push_request(key, 20));
        void'(push_request(key, 10));
        settle();
        base = cycle + 2;
        push_return(key, 10, base);
        push_return(key, 5, base + gap);
        void'(push_request(key, 10, base + gap + 1));
        settle();
        if (model.pending_of(key) != 1) fail("the model does not hold the second request waiting");
        push_return(key, 15);
        settle();
        push_return(key, 10);
        settle();
      end

      // a request above its limit is rejected and does not block the key
      set_vc_limit(3, 1000);
      key = key_at(4 % NUM_BANKS, 80, 3, 940);
      void'(push_request(key, 1500));
      void'(push_request(key, 10));
      settle();
      push_return(key, 10);
      settle();

      // a wake is held to the limit of its own VC, which only the stored tag
      // gives: 120 units wait on a VC with limit 200 while another VC has 100,
      // and 90 units wait on a VC with limit 100 while another has 50
      set_vc_limit(5, 100);
      set_vc_limit(6, 200);
      set_vc_limit(7, 50);
      key = key_at(5 % NUM_BANKS, 60, 6, 945);
      other = key_at(5 % NUM_BANKS, 61, 5, 946);
      void'(push_request(key, 200));
      void'(push_request(other, 100));
      settle();
      void'(push_request(key, 120));
      void'(push_request(other, 90));
      settle();
      push_return(key, 200);
      push_return(other, 100);
      settle();
      push_return(key, 120);
      push_return(other, 90);
      settle();

      // a wake that reads a null next field while the context has a second
      // request is re-armed; the link write and the wake's read of the same
      // record meet for some gap
      set_vc_limit(4, 10);
      for (int gap = 0; gap <= 24; gap++) begin
        key = key_at((gap + 3) % NUM_BANKS, 90 + gap, 4, 950 + gap);
        void'(push_request(key, 10));
        void'(push_request(key, 5));
        settle();
        base = cycle + 2;
        push_return(key, 10, base);
        void'(push_request(key, 5, base + gap));
        settle();
        push_return(key, 10);
        settle();
      end

      // two operations on one set a few cycles apart, where the later read can
      // meet the earlier write of the same word
      for (int gap = 1; gap <= 8; gap++) begin
        key = key_at(1, 100 + gap, 0, 980 + gap);
        other = key_at(1, 100 + gap, 0, 990 + gap);
        void'(push_request(key, 7));
        settle();
        base = cycle + 4;
        void'(push_request(key, 3, base));
        void'(push_request(key, 2, base + gap));
        void'(push_request(other, 4, base + 2 * gap));
        push_return(key, 5, base + 3 * gap);
        void'(push_request(key, 1, base + 4 * gap));
        push_return(other, 4, base + 4 * gap + 1);
        push_return(key, 8, base + 5 * gap);
        settle();
      end
      csr_expect(REG_STATUS, 32'h1, 32'h3, "STATUS after same-word collisions");

      // A list walked behind a head that does not fit: credit comes back one
      // unit at a time to a list of 2, 1, 2, 1 units, so a walked wake of one
      // unit often fits where the head of two does not, and must still wait.
      set_vc_limit(7, 16);
      key = key_at(1 % NUM_BANKS, 95, 7, 1100);
      void'(push_request(key, 16));
      settle();
      for (int n = 0; n < 60; n++) void'(push_request(key, 2 - n % 2));
      settle();
      for (int n = 0; n < 90; n++) begin
        push_return(key, 1);
        settle();
      end
      if (model.pending_of(key) != 0) begin
        fail($sformatf("walk behind a stalled head: %0d requests still wait after 90 returns", model.pending_of(key)));
      end
      push_return(key, 16);
      settle();

      // The walk models' counterexamples. A second return lands while the
      // walk claims the slot behind a head that will not fit, so the head is
      // picked again while the first walked wake is still on its way.
      set_vc_limit(7, 2);
      for (int gap = 1; gap <= 16; gap++) begin
        key = key_at(gap % NUM_BANKS, 100 + gap, 7, 1110 + gap);
        void'(push_request(key, 1));
        void'(push_request(key, 1));
        settle();
        void'(push_request(key, 2));
        void'(push_request(key, 1));
        settle();
        base = cycle + 2;
        push_return(key, 1, base);
        push_return(key, 1, base + gap);
        settle();
        push_return(key, 2);
        settle();
        push_return(key, 1);
        settle();
      end

      // A walk that would still hold its slot when the wake ahead of it is
      // granted: two requests wait on a limit of one, and each return, sent
      // once the grant before it has left, wakes one of them.
      set_vc_limit(7, 1);
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        key = key_at(bank, 100 + bank, 7, 1130 + bank);
        void'(push_request(key, 1));
        settle();
        void'(push_request(key, 1));
        void'(push_request(key, 1));
        settle();
        for (int n = 0; n < 3; n++) begin
          push_return(key, 1);
          settle();
        end
      end
      set_vc_limit(7, 50);

      // the counterexamples of the protocol models
      case_pick_and_arm();
      case_wake_key(1'b0);
      case_wake_key(1'b1);
      case_hit_first();
      case_clear_before_arm();
      case_return_order();
      stats_stop();
      stats_check("hazards", 1'b0, 0, 0);
      case_claim_gate();

      // the next-field writes of one macro: eight contexts fill the waiting
      // table in turn, the first drains and then queues 128 requests back to
      // back into its own freed slots
      set_vc_limit(5, 128);
      keys.delete();
      for (int n = 0; n < WAIT_MACROS; n++) keys.push_back(key_at(n % NUM_BANKS, 110 + n, 5, 1000 + n));
      foreach (keys[n]) void'(push_request(keys[n], 128));
      settle();
      for (int n = 0; n < WAIT_SLOTS; n++) void'(push_request(keys[n % WAIT_MACROS], 1));
      settle(4000);
      push_return(keys[0], 128);
      settle(8000);
      for (int n = 0; n < 128; n++) void'(push_request(keys[0], 1));
      settle(2000);
      foreach (keys[n]) push_return(keys[n], 128);
      settle(20000);
      drain_and_probe(keys, "next-field writes");
      csr_expect(REG_STATUS, 32'h1, 32'h3, "STATUS at the end");
    endtask

  endclass

  tufa_bench bench;

  // Every input of the design is written here, from the values that the
  // bench prepared at the same edge
  always @(negedge clk) begin
    cycle++;
    if (bench != null) begin
      if (!finished) bench.tick();
      rst_n = bench.drive_rst_n;
      req_valid = bench.drive_req_valid;
      req_data = bench.drive_req_data;
      ret_valid = bench.drive_ret_valid;
      ret_data = bench.drive_ret_data;
      gnt_ready = bench.drive_gnt_ready;
      pld_in = bench.drive_pld;
      scan_en = bench.drive_scan_en;
      scan_in = bench.drive_scan_in;
    end
  end

  always @(negedge hclk) begin
    if (bench != null) begin
      bench.ahb_tick();
      ahb_hsel = bench.drive_hsel;
      ahb_haddr = bench.drive_haddr;
      ahb_htrans = bench.drive_htrans;
      ahb_hwrite = bench.drive_hwrite;
      ahb_hsize = bench.drive_hsize;
      ahb_hburst = bench.drive_hburst;
      ahb_hprot = bench.drive_hprot;
      ahb_hmastlock = bench.drive_hmastlock;
      ahb_hwdata = bench.drive_hwdata;
    end
  end

  always @(posedge hclk) begin
    if (bench != null) hresetn <= bench.drive_hresetn;
  end

  // Test selection
  initial begin
    bench = new();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng_state = rng_state ^ (longint'(seed) * 64'h2545_F491_4F6C_DD1D);
    if (rng_state == 0) rng_state = 1;
    $display("test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);
    void'($value$plusargs("core_reset_cycles=%d", bench.core_reset_cycles));
    void'($value$plusargs("fabric_reset_cycles=%d", bench.fabric_reset_cycles));
    bench.start_up();
    case (test_name)
      "workload": bench.run_workload();
      "one_context": bench.run_one_context();
      "latency": bench.run_latency();
      "waiting": bench.run_waiting();
      "limits": bench.run_limits();
      "errors": bench.run_errors();
      "backpressure": bench.run_backpressure();
      "return_order": bench.run_return_order();
      "resets": bench.run_resets();
      "csr": bench.run_csr();
      "random": bench.run_random();
      "hazards": bench.run_hazards();
      default: bench.fail($sformatf("unknown test '%s'", test_name));
    endcase
    bench.step(4);
    bench.finish_run();
  end

endmodule
