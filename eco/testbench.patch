--- a/tb/bre_engine_tb.sv
+++ b/tb/bre_engine_tb.sv
@@ -23,7 +23,7 @@
   // Revision under test. The ECO revision holds a store that meets a reduce
   // to its word between the reduce's read and write, so the stored value is
   // final from d = STORE_LEADS_LIMIT + 1 + h on.
-  localparam bit ECO_REVISION = 1'b0;
+  localparam bit ECO_REVISION = 1'b1;
 
   // Fabric edges after a reset input rises at which the first access is sampled
   localparam int AHB_CORE_RELEASE_CYCLES   = 4;
@@ -2449,6 +2449,157 @@
   // Hazard run
   // ==========================================================================
 
+  // A store that matches a reduce in flight, by sub-bank and the low four row
+  // bits, while a stream of reduces to the slice's other sub-bank pair
+  // follows that reduce. The store is to the reduce's own flit, or to a flit
+  // that differs only in row bit 4, and is accepted 3 to 6 cycles after the
+  // reduce. Reduce issue must stop until the store is granted, or the store
+  // and the accesses behind it wait for as long as the stream lasts.
+  //
+  // A store has no response, so its wait is read from a load of the same
+  // flit offered at the next edge. The two requests fit in the skid
+  // register's two entries and in the two access credits that the top holds
+  // for the slice, so the load is accepted one edge after the store. LSU
+  // accesses take effect in order, so the load reaches its SRAM one cycle
+  // after the store is granted, and its latency less LOAD_LATENCY is the
+  // store's wait. That wait is at most WRITE_WAIT_LIMIT, as for any LSU
+  // access. The granted store leaves R to A3 empty with no reduce issued, so
+  // the load waits no more and returns within LOAD_LATENCY + WRITE_WAIT_LIMIT
+  // cycles.
+  task automatic store_under_stream();
+    logic [11:0]  reduce_addr;
+    logic [11:0]  store_addr;
+    logic [11:0]  stream [$];
+    logic [255:0] old_value;
+    logic [255:0] stored;
+    logic [255:0] operand;
+    logic [255:0] expected;
+    logic [127:0] reduced;
+    logic [127:0] got;
+    longint       start;
+    int           serial;
+    int           last_serial;
+    int           store_sequence;
+    int           load_sequence;
+    int           distance;
+    int           latency;
+    int           store_wait;
+    int           shortest;
+    int           longest;
+    bit           beside;
+    bit           stream_running;
+    string        flit_kind;
+    string        label;
+    string        waits;
+
+    for (int pair = 0; pair < 2; pair++) begin
+      for (int kind = 0; kind < 2; kind++) begin
+        beside      = kind == 1;
+        flit_kind   = "same flit";
+        if (beside) begin
+          flit_kind = "other flit";
+        end
+        reduce_addr = flit_address(6, 240 + pair);
+        store_addr  = beside ? reduce_addr ^ 12'h100 : reduce_addr;
+        stream.delete();
+        for (int index = 0; index < 16; index++) begin
+          stream.push_back(flit_address(6, 2 * (121 + index) + 1 - pair));
+        end
+        waits = "";
+
+        for (int target = 3; target <= 6; target++) begin
+          label     = $sformatf("matched store under a stream, sub-banks %0d and %0d, %s, distance %0d",
+                                2 * pair, 2 * pair + 1, flit_kind, target);
+          old_value = random_flit(OP_IADD);
+          stored    = random_flit(OP_IADD);
+          operand   = random_flit(OP_IADD) | fill_elements(32'd1);
+          store_now(reduce_addr, old_value);
+          if (beside) begin
+            store_now(store_addr, old_value);
+          end
+          initialize(stream, "matched store setup");
+
+          // Matched reduce, then the stream on the other pair
+          wait_request(push_arm(12, 32));
+          wait_request(push_arm(13, 40 * 32));
+          start  = cycle + 16;
+          serial = push_flit(reduce_addr, OP_IADD, 12, operand, start);
+          for (int index = 0; index < 40; index++) begin
+            last_serial = push_flit(stream[index % 16], OP_IADD, 13, random_flit(OP_IADD), start);
+          end
+
+          // Store and the load behind it
+          claim_tag(50);
+          store_sequence = push_store(store_addr, stored, 2'b11, start + target);
+          load_sequence  = push_request(KIND_LOAD, store_addr, 2'b11, 50, '0, start + target);
+          wait_tags(50, 1, label, shortest, longest);
+          stream_running = net_accepted_seq < last_serial;
+          wait_closed(12, label);
+          wait_closed(13, label);
+          drain(label);
+
+          // Acceptance edges
+          distance = int'(lsu_accept_cycle[store_sequence] - net_accept_cycle[serial]);
+          if (distance != target) begin
+            report_error($sformatf("%s: store accepted %0d cycles after the reduce", label, distance));
+          end
+          if (lsu_accept_cycle[load_sequence] != lsu_accept_cycle[store_sequence] + 1) begin
+            report_error($sformatf("%s: load accepted %0d cycles after the store, not 1", label,
+                                   lsu_accept_cycle[load_sequence] - lsu_accept_cycle[store_sequence]));
+          end
+
+          // Wait bounds
+          latency    = tag_latency[50];
+          store_wait = latency - LOAD_LATENCY;
+          waits      = {waits, $sformatf(" %0d", store_wait)};
+          if (store_wait > WRITE_WAIT_LIMIT) begin
+            report_error($sformatf("%s: load behind the store took %0d cycles, limit %0d, so the store waited %0d cycles, limit %0d",
+                                   label, latency, LOAD_LATENCY + WRITE_WAIT_LIMIT, store_wait, WRITE_WAIT_LIMIT));
+          end else if (store_wait <= 0) begin
+            report_error($sformatf("%s: load behind the store took %0d cycles, so the store never waited for the pipeline",
+                                   label, latency));
+          end else if (!stream_running) begin
+            report_error($sformatf("%s: the reduce stream had ended at net_in before the load returned", label));
+          end
+
+          // Data. A half that the reduce reads before the store enters keeps
+          // the stored value, and the load behind the store returns it. The
+          // reduce applies to the stored value in the other half, which the
+          // load may return before or after the reduce.
+          for (int half = 0; half < 2; half++) begin
+            got     = tag_data[50][half*128 +: 128];
+            reduced = reduce_word(OP_IADD, stored[half*128 +: 128], operand[half*128 +: 128]);
+            if (!beside && distance <= STORE_LEADS_LIMIT + half) begin
+              expected[half*128 +: 128] = reduced;
+              if (got !== stored[half*128 +: 128] && got !== reduced) begin
+                report_error($sformatf("%s: load behind the store, half %0d is %032h, expected %032h or %032h",
+                                       label, half, got, stored[half*128 +: 128], reduced));
+              end
+            end else begin
+              expected[half*128 +: 128] = stored[half*128 +: 128];
+              if (got !== stored[half*128 +: 128]) begin
+                report_error($sformatf("%s: load behind the store, half %0d is %032h, stored %032h",
+                                       label, half, got, stored[half*128 +: 128]));
+              end
+            end
+          end
+          load_expect(store_addr, expected, $sformatf("%s, stored flit", label));
+          if (beside) begin
+            load_expect(reduce_addr, {reduce_word(OP_IADD, old_value[255:128], operand[255:128]),
+                                      reduce_word(OP_IADD, old_value[127:0], operand[127:0])},
+                        $sformatf("%s, reduced flit", label));
+          end
+          foreach (stream[index]) begin
+            void'(issue_load(stream[index]));
+          end
+          drain($sformatf("%s, stream loads", label));
+        end
+        $display("hazards matched store: sub-banks %0d and %0d, %s, store wait at distances 3 to 6:%s",
+                 2 * pair, 2 * pair + 1, flit_kind, waits);
+      end
+    end
+  endtask
+
   task automatic test_hazards();
     logic [11:0]  addresses [$];
     logic [11:0]  word_addr;
@@ -2550,6 +2701,9 @@
       drain("D2");
     end
 
+    // ECO queue hold under a stream on the other sub-banks
+    store_under_stream();
+
     // D3, responses of several slices meeting at the merge
     addresses.delete();
     for (int index = 0; index < 32; index++) begin
--- a/tests/slice/slice_tb.sv
+++ b/tests/slice/slice_tb.sv
@@ -20,7 +20,7 @@
 
   // Revision under test. The ECO revision holds a store that enters while a
   // reduce to its word is between read and write, so no store is lost.
-  localparam bit ECO_REVISION = 1'b0;
+  localparam bit ECO_REVISION = 1'b1;
 
   // Port to port load latency of the slice, access_valid to response_valid
   localparam int LOAD_LATENCY = 3;
@@ -786,6 +786,74 @@
     finish_test();
   endtask
 
+  // A store that matches a reduce in flight, while a stream of reduces to
+  // the other two sub-banks keeps R to A3 busy. Reduce issue must stop
+  // until the store is granted, or the store and the load behind it wait
+  // for as long as the stream lasts.
+  task automatic test_matched_store_under_stream();
+    logic [255:0] stored;
+    int           reduce_sent;
+    int           store_sent;
+    int           store_wait;
+    int           waited;
+    bit           stream_running;
+    start_test("matched store under a reduce stream on the other sub-banks");
+    initialize(9'd240, 32);
+
+    // Matched reduce on sub-banks 0 and 1, stream on sub-banks 2 and 3
+    send_reduce(9'd240, OP_IADD, 4'd14, random_flit());
+    for (int flit = 0; flit < 40; flit++) begin
+      send_reduce(9'(241 + 2 * (flit % 16)), OP_IADD, 4'd15, random_flit());
+    end
+    wait_cycles(1);
+    reduce_sent = last_reduce_sent;
+
+    // Both words of the store follow the reduce at e = 4, in either lane mode
+    wait_cycles(3);
+    stored = random_flit();
+    access_credit_cycles.delete();
+    send_store(9'd240, 2'b11, stored);
+    wait_cycles(1);
+    store_sent = last_access_sent;
+    check(store_sent - reduce_sent == 4, $sformatf("store sent %0d cycles after its reduce", store_sent - reduce_sent));
+    for (int half = 0; half < 2; half++) begin
+      known[word_index(9'd240, half)] = 1'b1;
+    end
+
+    // The reduce is ordered ahead of the store, so the load behind the store
+    // returns the stored flit although the reduce is still in flight.
+    send_load(9'd240);
+    wait_cycles(1);
+    loads[loads.size() - 1].data    = stored;
+    loads[loads.size() - 1].checked = 1'b1;
+
+    // Stream state when the store's credit returns
+    waited = 0;
+    while (access_credit_cycles.size() == 0 && waited < 400) begin
+      wait_cycles(1);
+      waited = waited + 1;
+    end
+    stream_running = reduce_waiting.size() > 0;
+    wait_drained();
+
+    // Store wait, counted from its uncontended access credit
+    check(access_credit_cycles.size() == 2 && latencies.size() == 1, "access credits or load response missing");
+    if (access_credit_cycles.size() == 2 && latencies.size() == 1) begin
+      store_wait = access_credit_cycles[0] - store_sent - 2;
+      check(store_wait <= ACCESS_WAIT, $sformatf("matched store waited %0d cycles under the stream, bound %0d",
+                                                 store_wait, ACCESS_WAIT));
+      check(latencies[0] <= LOAD_LATENCY + ACCESS_WAIT,
+            $sformatf("load behind the matched store took %0d cycles, bound %0d", latencies[0],
+                      LOAD_LATENCY + ACCESS_WAIT));
+      check(store_wait > 0, "store did not wait for the reduce pipeline");
+      check(stream_running, "reduce stream ended before the store was granted");
+      $display("  MEASURE matched_store_wait_cycles %0d (bound %0d), load behind it %0d cycles (bound %0d)",
+               store_wait, ACCESS_WAIT, latencies[0], LOAD_LATENCY + ACCESS_WAIT);
+    end
+    load_all(9'd240, 32);
+    finish_test();
+  endtask
+
   // D3: the landing credit is withheld, then returned
   task automatic test_response_credit();
     int earlier;
@@ -979,6 +1047,7 @@
     test_arithmetic();
     test_store_behind_load();
     test_load_under_stream();
+    test_matched_store_under_stream();
     test_response_credit();
     test_order_windows();
     test_scan_shift();
