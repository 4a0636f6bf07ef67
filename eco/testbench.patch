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
