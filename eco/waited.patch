diff --git a/rtl/tufa_gnt_out.sv b/rtl/tufa_gnt_out.sv
index a753432..664b1ef 100644
--- a/rtl/tufa_gnt_out.sv
+++ b/rtl/tufa_gnt_out.sv
@@ -21,7 +21,7 @@ module tufa_gnt_out (
 );
 
   localparam int DEPTH = 14;
-  localparam int WIDTH = 54;
+  localparam int WIDTH = 55;
 
   logic [WIDTH-1:0] storage_q [DEPTH];
   logic [3:0]       read_q;
@@ -99,7 +99,7 @@ module tufa_gnt_out (
   assign next_valid_held = next_valid_q | push_valid;
 
   // The FIFO's non-empty flag is kept in a register of its own, because it
-  // selects the source of all 54 bits of the next register.
+  // selects the source of all 55 bits of the next register.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       read_q <= '0;
diff --git a/rtl/tufa_merge.sv b/rtl/tufa_merge.sv
index e842b9e..957a4c7 100644
--- a/rtl/tufa_merge.sv
+++ b/rtl/tufa_merge.sv
@@ -80,8 +80,10 @@ module tufa_merge
   end
 
   // grant port
+  // Every wake result clears its slot's busy bit and no request result
+  // does, so that bit is the grant's waited flag.
   assign grant_push = lane_a_q.valid & lane_a_q.respond;
-  assign grant_data = {10'b0, lane_a_q.rtag, lane_a_q.amount, lane_a_q.key, lane_a_q.status};
+  assign grant_data = {9'b0, lane_a_q.clear_busy, lane_a_q.rtag, lane_a_q.amount, lane_a_q.key, lane_a_q.status};
   assign grant_credit = lane_a_q.valid & !lane_a_q.respond;
 
   // slots
diff --git a/tb/tufa_crt_tb.sv b/tb/tufa_crt_tb.sv
index f8dd392..3067b1a 100644
--- a/tb/tufa_crt_tb.sv
+++ b/tb/tufa_crt_tb.sv
@@ -117,6 +117,7 @@ module tufa_crt_tb;
       if (finished) return;
       finished = 1'b1;
       $display("rejects accepted as the alternative of a queued request: %0d", alternatives_taken);
+      $display("waited flags checked %0d, left free %0d", waited_checked, waited_free_count);
       $display("FIGURE cycles %0d", cycle);
       if (mismatches == 0) begin
         $display("BENCH PASS");
@@ -223,6 +224,8 @@ module tufa_crt_tb;
       int expected;
       int alternative;
       bit woken;
+      bit waited_free;
+      int wake_target;
       bit certain;
     } open_request_t;
 
@@ -248,14 +251,24 @@ module tufa_crt_tb;
     credit_t granted_fifo[$];
     int last_latency = 0;
     int alternatives_taken = 0;
+    int waited_checked = 0;
+    int waited_free_count = 0;
     int ecc_responses = 0;
     int last_ecc_tag = -1;
+    bit last_ecc_waited;
+
+    // Wake responses seen for each key, the edge of each, and the requests
+    // that the model queued and that may not have taken lane A yet
+    int woken_seen[int];
+    int woken_edge[longint];
+    int before_lane[$];
 
     // Transfer and response edges by tag, kept only while a case asks
     bit track_edges = 1'b0;
     int sent_edge[int];
     int answer_edge[int];
     int answer_status[int];
+    bit answer_waited[int];
 
     // Transfer counts, since reset and since the statistics run started
     int request_transfers = 0;
@@ -334,6 +347,10 @@ module tufa_crt_tb;
       sent_edge.delete();
       answer_edge.delete();
       answer_status.delete();
+      answer_waited.delete();
+      woken_seen.delete();
+      woken_edge.delete();
+      before_lane.delete();
       answerable = 0;
       model.clear();
       note_limit_reset();
@@ -365,6 +382,7 @@ module tufa_crt_tb;
       int tag;
       int key;
       bit earlier_open;
+      int list_before;
 
       tag = int'(item.tag);
       key = int'(item.key);
@@ -375,6 +393,7 @@ module tufa_crt_tb;
       if (track_edges) sent_edge[tag] = edge_number;
 
       earlier_open = open_per_key.exists(key) && open_per_key[key] > 0;
+      list_before = model.pending_of(item.key);
       entry.key = item.key;
       entry.amount = item.amount;
       entry.tag = item.tag;
@@ -382,6 +401,8 @@ module tufa_crt_tb;
       entry.order = request_order++;
       entry.expected = -1;
       entry.woken = 1'b0;
+      entry.waited_free = 1'b0;
+      entry.wake_target = 0;
       entry.certain = 1'b0;
       if (open_requests.exists(tag)) fail($sformatf("tag %04h sent while still open", tag));
       open_requests[tag] = entry;
@@ -391,6 +412,24 @@ module tufa_crt_tb;
       open_requests[tag].alternative = model.alternative;
       take_model_responses();
 
+      // The waited flag is free where the order of the request against a
+      // return or a wake of its context is. A return in the same cycle may
+      // let it fit on arrival, unless its list already held requests. Where
+      // the model ran wakes at their returns, a grant on arrival may have met
+      // wakes that the port has not shown yet, so it is held only if they
+      // are all seen within GRANT_LATENCY of its transfer.
+      if (last_return_edge.exists(key) && list_before == 0) begin
+        if (last_return_edge[key] == edge_number) open_requests[tag].waited_free = 1'b1;
+      end
+      if (!model.timed) begin
+        if (open_requests[tag].expected == ST_GRANT && !open_requests[tag].woken && model.unconfirmed.exists(key)) begin
+          if (model.unconfirmed[key] > 0) begin
+            open_requests[tag].wake_target = (woken_seen.exists(key) ? woken_seen[key] : 0) + model.unconfirmed[key];
+          end
+        end
+        if (open_requests[tag].expected < 0) before_lane.push_back(tag);
+      end
+
       // Answered at effect and so in transfer order with every other such
       // response: every reject, and a grant whose context had nothing open
       // and took no return in the same cycle.
@@ -410,6 +449,16 @@ module tufa_crt_tb;
       run_returns++;
       if (item.key == watch_key) watch_returns++;
       last_return_edge[key] = edge_number;
+
+      // A queued request that may still be held at the crossbar can meet
+      // this return first, and then be decided on arrival
+      foreach (before_lane[n]) begin
+        if (open_requests.exists(before_lane[n])) begin
+          if (open_requests[before_lane[n]].key == item.key && open_requests[before_lane[n]].edge_number < edge_number) begin
+            open_requests[before_lane[n]].waited_free = 1'b1;
+          end
+        end
+      end
       if (lower_credit.exists(key)) begin
         lower_credit[key] = (lower_credit[key] > item.amount) ? lower_credit[key] - item.amount : 0;
       end
@@ -432,7 +481,7 @@ module tufa_crt_tb;
       end else begin
         run_rejects++;
       end
-      if (word[63:54] != '0) fail($sformatf("reserved grant bits set: %016h", word));
+      if (word[63:55] != '0) fail($sformatf("reserved grant bits set: %016h", word));
 
       if (!open_requests.exists(tag)) begin
         if (halt_tolerant && status == ST_ECC) begin
@@ -464,10 +513,28 @@ module tufa_crt_tb;
         answerable++;
       end
 
-      if (entry.woken) model.confirm(entry.key);
+      if (entry.woken) begin
+        model.confirm(entry.key);
+        woken_seen[key] = woken_seen.exists(key) ? woken_seen[key] + 1 : 1;
+        woken_edge[{32'(key), 32'(woken_seen[key])}] = edge_number;
+      end
+
+      // A request decided on arrival has taken lane A, and so has every
+      // request sent before it
+      if (!grant_waited(word)) begin
+        while (before_lane.size() != 0) begin
+          if (open_requests.exists(before_lane[0])) begin
+            if (open_requests[before_lane[0]].edge_number > entry.edge_number) break;
+          end
+          void'(before_lane.pop_front());
+        end
+      end
+      if (track_edges) answer_waited[tag] = grant_waited(word);
+
       if (halt_tolerant && status == ST_ECC) begin
         ecc_responses++;
         last_ecc_tag = tag;
+        last_ecc_waited = grant_waited(word);
       end else if (entry.expected < 0) begin
         fail($sformatf("tag %04h key %06h answered %s while it must still wait (sent at edge %0d)",
                        tag, entry.key, status_name(status), entry.edge_number));
@@ -476,6 +543,27 @@ module tufa_crt_tb;
                        tag, entry.key, entry.amount, status_name(status), status_name(entry.expected)));
       end
 
+      // Waited, unless the order that decides it is free
+      if (entry.wake_target > 0) begin
+        if (!woken_seen.exists(key)) begin
+          entry.waited_free = 1'b1;
+        end else if (woken_seen[key] < entry.wake_target) begin
+          entry.waited_free = 1'b1;
+        end else if (woken_edge[{32'(key), 32'(entry.wake_target)}] > entry.edge_number + GRANT_LATENCY) begin
+          entry.waited_free = 1'b1;
+        end
+      end
+      // After a halt an ECC may come from arrival or from a wake
+      if (entry.waited_free || halt_tolerant && status == ST_ECC) begin
+        waited_free_count++;
+      end else if (entry.expected >= 0) begin
+        waited_checked++;
+        if (grant_waited(word) != entry.woken) begin
+          fail($sformatf("tag %04h key %06h answered %s with waited %0d, expected %0d",
+                         tag, entry.key, status_name(status), grant_waited(word), entry.woken));
+        end
+      end
+
       // Grants of one context leave in the order of its requests
       if (status == ST_GRANT && !halt_tolerant && open_per_key[key] > 1) begin
         foreach (open_requests[other]) begin
@@ -735,13 +823,17 @@ module tufa_crt_tb;
     task automatic settle(int limit_cycles = 3000);
       int deadline;
       deadline = cycle + limit_cycles;
-      while ((!drivers_idle() || answerable > 0) && cycle < deadline) @(posedge clk);
+      while ((!drivers_idle() || answerable > 0 || model.wake_queue.size() != 0) && cycle < deadline) @(posedge clk);
       if (cycle >= deadline) begin
         fail($sformatf("%0d responses still missing after %0d cycles (%0d items unsent)",
                        answerable, limit_cycles, request_queue.size() + return_queue.size()));
         report_open(8);
       end
       step(2 * GRANT_LATENCY);
+
+      // Nothing is held at the crossbar once every response is out and the
+      // lanes have been idle this long
+      if (answerable == 0 && gnt_ready_percent >= 100 && !gnt_ready_low) before_lane.delete();
     endtask
 
     task automatic expect_none_open(string where);
@@ -1613,6 +1705,7 @@ module tufa_crt_tb;
       core_reset();
       case_full_list(1'b0);
       case_full_list(1'b1);
+      case_waited();
 
       // the same in every way of every bank, with the ways below it held by
       // contexts of VC 0. The last request comes alone, so that it reads the
@@ -1663,6 +1756,102 @@ module tufa_crt_tb;
       core_reset();
     endtask
 
+    // The waited flag of each kind of response. A context at its limit of two
+    // units has one request waiting, and a return of both units lets it fit.
+    // One more request for one unit is sent 0 to 24 edges after the return.
+    // Ahead of the head's wake it is queued and woken, so it is answered with
+    // waited set. Behind the wake the list has just emptied, and it is
+    // granted on arrival with waited clear. A wake rejected for a lowered
+    // limit has waited set, and every reject on arrival has it clear.
+    task automatic case_waited();
+      localparam int OFFSETS = 25;
+      logic [22:0] keys[$];
+      logic [22:0] key;
+      int base;
+      int head;
+      int tag;
+      int tags[$];
+      int statuses[$];
+      bit ahead;
+      string outcomes;
+      string expected;
+
+      set_vc_limit(6, 2);
+      key = key_at(1, 90, 6, 780);
+      model.set_timed(1'b1, cycle);
+      track_edges = 1'b1;
+      outcomes = "";
+      expected = "";
+      for (int offset = 0; offset < OFFSETS; offset++) begin
+        void'(push_request(key, 2));
+        settle();
+        head = push_request(key, 1);
+        settle();
+        base = cycle + 4;
+        push_return(key, 2, base);
+        tag = push_request(key, 1, base + offset);
+        settle();
+
+        // ahead of the wake when it takes lane A before the wake is ready
+        ahead = sent_edge[tag] + 1 < last_return_edge[int'(key)] + WAKE_REACH;
+        expected = {expected, ahead ? "1" : "0"};
+        if (!answer_waited.exists(head) || answer_status[head] != ST_GRANT || !answer_waited[head]) begin
+          fail($sformatf("waited: the woken head at offset %0d was not a grant with waited set", offset));
+        end
+        if (!answer_waited.exists(tag) || answer_status[tag] != ST_GRANT) begin
+          fail($sformatf("waited: no grant at offset %0d", offset));
+          outcomes = {outcomes, "?"};
+        end else begin
+          outcomes = {outcomes, answer_waited[tag] ? "1" : "0"};
+        end
+        push_return(key, 2);
+        settle();
+      end
+      $display("waited: request at return + 0 to %0d: %s, expected %s", OFFSETS - 1, outcomes, expected);
+      if (outcomes != expected) fail($sformatf("waited: sweep gave %s, expected %s", outcomes, expected));
+      if (expected[0] != "1" || expected[OFFSETS - 1] != "0") fail("waited: the sweep did not reach both sides of the wake");
+
+      // a wake rejected for a lowered limit
+      void'(push_request(key, 2));
+      settle();
+      head = push_request(key, 2);
+      settle();
+      set_vc_limit(6, 1);
+      push_return(key, 2);
+      settle();
+      if (!answer_waited.exists(head) || answer_status[head] != ST_VC_LIMIT || !answer_waited[head]) begin
+        fail("waited: the wake rejected for its lowered limit did not have waited set");
+      end
+
+      // rejects on arrival: a zero amount, an amount above the limit, a fifth
+      // key in a full set
+      tags.push_back(push_request(key, 0));
+      statuses.push_back(ST_AMOUNT_ZERO);
+      tags.push_back(push_request(key, 2));
+      statuses.push_back(ST_VC_LIMIT);
+      for (int n = 0; n < WAYS; n++) begin
+        keys.push_back(key_at(1, 91, 0, 790 + n));
+        void'(push_request(keys[n], 1));
+      end
+      settle();
+      tags.push_back(push_request(key_at(1, 91, 0, 794), 1));
+      statuses.push_back(ST_SET_FULL);
+      settle();
+      foreach (tags[n]) begin
+        if (!answer_waited.exists(tags[n]) || answer_status[tags[n]] != statuses[n] || answer_waited[tags[n]]) begin
+          fail($sformatf("waited: the %s reject did not have waited clear", status_name(statuses[n])));
+        end
+      end
+      set_vc_limit(6, 2);
+      track_edges = 1'b0;
+      sent_edge.delete();
+      answer_edge.delete();
+      answer_status.delete();
+      answer_waited.delete();
+      model.set_timed(1'b0, cycle);
+      drain_and_probe(keys, "waited");
+    endtask
+
     // A full list against its head's wake. A context at its limit of one
     // unit holds 1,023 waiting requests, and a return of one unit lets its
     // head fit. One more request of the context is sent at a sweep of edges
@@ -1705,6 +1894,7 @@ module tufa_crt_tb;
         if (!open_requests.exists(tag)) begin
           rejected++;
           outcomes = {outcomes, answer_status[tag] == ST_PENDING_FULL ? "P" : "?"};
+          if (!answer_waited.exists(tag) || answer_waited[tag]) fail("full list: PENDING_FULL with waited set");
           void'(push_request(key, 1));
           settle();
         end else begin
@@ -1715,6 +1905,7 @@ module tufa_crt_tb;
       sent_edge.delete();
       answer_edge.delete();
       answer_status.delete();
+      answer_waited.delete();
       model.set_timed(1'b0, cycle);
       $display("full list%s: request at return + 0 to %0d: %s", stream ? " behind a stream" : "", OFFSETS - 1, outcomes);
       if (rejected == 0 || rejected == OFFSETS) fail("full list: the sweep did not reach both sides of the wake");
@@ -1762,6 +1953,7 @@ module tufa_crt_tb;
           rejected++;
           if (answer_status[tag] != ST_WAITQ_FULL) outcomes = {outcomes, "?"};
           else outcomes = {outcomes, alternatives_taken != taken ? "w" : "W"};
+          if (!answer_waited.exists(tag) || answer_waited[tag]) fail("full table: WAITQ_FULL with waited set");
           void'(push_request(head_key, 1));
           settle();
         end
@@ -1770,6 +1962,7 @@ module tufa_crt_tb;
       sent_edge.delete();
       answer_edge.delete();
       answer_status.delete();
+      answer_waited.delete();
       model.set_timed(1'b0, cycle);
       $display("full table: request at return + 0 to %0d: %s", OFFSETS - 1, outcomes);
       if (rejected == 0 || rejected == OFFSETS) fail("full table: the sweep did not reach both sides of the wake");
@@ -1833,7 +2026,6 @@ module tufa_crt_tb;
 
     // ECC errors injected into both tables, and return errors
     task automatic run_errors();
-      localparam int CORRECTED_MACRO = 3;
       localparam int FLIP_MACRO = 5;
       logic [22:0] keys[$];
       logic [22:0] key;
@@ -1905,27 +2097,29 @@ module tufa_crt_tb;
       stats_stop();
       stats_check("corrected context errors", 1'b1, 4, 0);
 
-      // a corrected error in a waiting record, counted by the wake of the
-      // record in the flipped macro only
-      flip_macro_record(CORRECTED_MACRO, 1'b0, keys, tags, applied);
-      if (applied) begin
-        woken = -1;
-        for (int n = 0; n < WAIT_MACROS; n++) begin
-          push_return(keys[n], 10);
-          deadline = cycle + 80;
-          while (open_requests.exists(tags[n]) && cycle < deadline) @(posedge clk);
-          csr_read(REG_ECC_CORRECTED, corrected);
-          if (corrected != 0 && woken < 0) woken = n;
-        end
-        if (woken != CORRECTED_MACRO || corrected != 1) begin
-          fail($sformatf("flip armed for waiting macro %0d: ECC_CORRECTED first counted at the wake of macro %0d and reads %0d, expected macro %0d and 1",
-                         CORRECTED_MACRO, woken, corrected, CORRECTED_MACRO));
+      // a corrected error in a waiting record of each macro in turn, counted
+      // by the wake of the record in the flipped macro only
+      for (int unit = 0; unit < WAIT_MACROS; unit++) begin
+        flip_macro_record(unit, 1'b0, keys, tags, applied);
+        if (applied) begin
+          woken = -1;
+          for (int n = 0; n < WAIT_MACROS; n++) begin
+            push_return(keys[n], 10);
+            deadline = cycle + 80;
+            while (open_requests.exists(tags[n]) && cycle < deadline) @(posedge clk);
+            csr_read(REG_ECC_CORRECTED, corrected);
+            if (corrected != 0 && woken < 0) woken = n;
+          end
+          if (woken != unit || corrected != 1) begin
+            fail($sformatf("flip armed for waiting macro %0d: ECC_CORRECTED first counted at the wake of macro %0d and reads %0d, expected macro %0d and 1",
+                           unit, woken, corrected, unit));
+          end
+          settle();
+          drain_and_probe(keys, "corrected waiting error");
         end
-        settle();
-        drain_and_probe(keys, "corrected waiting error");
+        stats_stop();
+        stats_check($sformatf("corrected waiting error in macro %0d", unit), 1'b1, 1, 0);
       end
-      stats_stop();
-      stats_check("corrected waiting error", 1'b1, 1, 0);
 
       // an uncorrectable error in a waiting record halts the tracker
       flip_macro_record(FLIP_MACRO, 1'b1, keys, tags, applied);
@@ -1943,6 +2137,7 @@ module tufa_crt_tb;
           fail($sformatf("flip armed for waiting macro %0d: ECC answered for the record in macro %0d (tag %04h), expected tag %04h",
                          FLIP_MACRO, woken, last_ecc_tag, tags[FLIP_MACRO]));
         end
+        if (!last_ecc_waited) fail("waiting-table error: the ECC of the wake had waited clear");
         expect_halt("waiting-table error");
         csr_expect(REG_ECC_UNCORRECTABLE, 32'h1, '1, "waiting-table error: ECC_UNCORRECTABLE");
       end
@@ -1963,6 +2158,25 @@ module tufa_crt_tb;
       tag = push_request(key, 6);
       expect_halt("context-table error");
       if (open_requests.exists(tag) || last_ecc_tag != tag) fail("the request that met the uncorrectable error was not answered ECC");
+      else if (last_ecc_waited) fail("context-table error: the ECC of the request had waited set");
+      core_reset();
+
+      // an uncorrectable context error met by a wake. The return that wakes
+      // the head writes the flipped word, and the wake reads it back from
+      // memory well after the six-cycle forwarding window.
+      set_vc_limit(2, 4);
+      key = key_at(2 % NUM_BANKS, 52, 2, 852);
+      void'(push_request(key, 4));
+      settle();
+      tag = push_request(key, 4);
+      settle();
+      csr_write(REG_ECC_INJECT, inject_word(1'b0, key_bank(key), 3, 1'b1, 40, 1'b1, 1'b1));
+      halt_tolerant = 1'b1;
+      ecc_responses = 0;
+      push_return(key, 4);
+      expect_halt("context error at a wake");
+      if (open_requests.exists(tag) || last_ecc_tag != tag) fail("the wake that met the uncorrectable context error was not answered ECC");
+      else if (!last_ecc_waited) fail("context error at a wake: the ECC of the wake had waited clear");
       core_reset();
 
       // the tracker works again after rst_n
diff --git a/tb/tufa_ref_pkg.sv b/tb/tufa_ref_pkg.sv
index e736b6c..17397d4 100644
--- a/tb/tufa_ref_pkg.sv
+++ b/tb/tufa_ref_pkg.sv
@@ -147,6 +147,10 @@ package tufa_ref_pkg;
     return word[53:38];
   endfunction
 
+  function automatic bit grant_waited(logic [63:0] word);
+    return word[54];
+  endfunction
+
   function automatic logic [31:0] inject_word(bit waiting_table, int unit, int bit_a, bit flip_a,
                                               int bit_b, bit flip_b, bit armed);
     logic [31:0] word;
@@ -331,7 +335,8 @@ package tufa_ref_pkg;
     // The response of a wake was seen at the grant port, so the wake has
     // taken effect in the design too
     function void confirm(logic [22:0] key);
-      if (unconfirmed.exists(int'(key)) && unconfirmed[int'(key)] > 0) begin
+      if (!unconfirmed.exists(int'(key))) return;
+      if (unconfirmed[int'(key)] > 0) begin
         unconfirmed[int'(key)]--;
         unconfirmed_total--;
       end
@@ -403,7 +408,8 @@ package tufa_ref_pkg;
 
       // Each wake of this context that the design may not have taken yet
       // leaves the request one more to wait behind.
-      others = (!timed && unconfirmed.exists(int'(key))) ? unconfirmed[int'(key)] : 0;
+      others = 0;
+      if (!timed && unconfirmed.exists(int'(key))) others = unconfirmed[int'(key)];
       if (entry.waiting.size() + others >= PENDING_MAX) alternative = ST_PENDING_FULL;
 
       free_slots = WAIT_SLOTS - slots_used;
