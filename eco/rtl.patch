--- a/rtl/bre_access.sv
+++ b/rtl/bre_access.sv
@@ -31,7 +31,13 @@
   input  logic                       grant,
 
   // Sub-banks that a buffered store will write
-  output logic [SUBBANKS-1:0]        store_pending
+  output logic [SUBBANKS-1:0]        store_pending,
+
+  // Incoming store against the reduce pipeline
+  output logic [MASK_BITS-1:0]       incoming_halves,
+  output logic [SLICE_ADDR_BITS-1:0] incoming_addr,
+  input  logic                       incoming_match,
+  output logic                       store_match
 );
 
   // ==========================================================================
@@ -39,11 +45,11 @@
   // ==========================================================================
 
   // A load reads both words of its flit, a store writes the words of its mask
-  logic [MASK_BITS-1:0] incoming_halves;
   logic [SUBBANKS-1:0]  incoming_subbanks;
 
   assign incoming_halves   = access_store ? access_mask : 2'b11;
   assign incoming_subbanks = access_addr[0] ? {incoming_halves, 2'b00} : {2'b00, incoming_halves};
+  assign incoming_addr     = access_addr;
 
   // ==========================================================================
   // Entries
@@ -67,11 +73,13 @@
   logic [SLICE_ADDR_BITS-1:0] first_addr;
   logic [TAG_BITS-1:0]        first_tag;
   logic [FLIT_BITS-1:0]       first_wdata;
+  logic                       first_matched;
   logic                       second_store;
   logic [SUBBANKS-1:0]        second_subbanks;
   logic [SLICE_ADDR_BITS-1:0] second_addr;
   logic [TAG_BITS-1:0]        second_tag;
   logic [FLIT_BITS-1:0]       second_wdata;
+  logic                       second_matched;
 
   assign first_free  = !first_valid || grant;
   assign first_load  = first_free && (second_valid || access_valid);
@@ -113,12 +121,14 @@
       first_addr     <= second_addr;
       first_tag      <= second_tag;
       first_wdata    <= second_wdata;
+      first_matched  <= second_matched;
     end else begin
       first_store    <= access_store;
       first_subbanks <= incoming_subbanks;
       first_addr     <= access_addr;
       first_tag      <= access_tag;
       first_wdata    <= access_wdata;
+      first_matched  <= access_store && incoming_match;
     end
   end
 
@@ -128,6 +138,7 @@
     second_addr     <= access_addr;
     second_tag      <= access_tag;
     second_wdata    <= access_wdata;
+    second_matched  <= access_store && incoming_match;
   end
 
   // ==========================================================================
@@ -152,6 +163,13 @@
                        | (second_valid && second_store ? second_subbanks : '0);
 
   // ==========================================================================
+  // Store match
+  // ==========================================================================
+
+  // The flag is not cleared when the head leaves, so its valid bit gates it
+  assign store_match = first_valid && first_matched;
+
+  // ==========================================================================
   // Credit
   // ==========================================================================
 
--- a/rtl/bre_issue.sv
+++ b/rtl/bre_issue.sv
@@ -36,6 +36,12 @@
   input  logic [SUBBANKS-1:0]                store_pending,
   output logic                               grant,
 
+  // Incoming store against the reduce pipeline
+  input  logic [MASK_BITS-1:0]               incoming_halves,
+  input  logic [SLICE_ADDR_BITS-1:0]         incoming_addr,
+  output logic                               incoming_match,
+  input  logic                               store_match,
+
   // Sub-bank ports
   output logic [SUBBANKS-1:0]                sram_enable,
   output logic [SUBBANKS-1:0]                sram_write,
@@ -155,6 +161,55 @@
   end
 
   // ==========================================================================
+  // Store match
+  // ==========================================================================
+
+  // A store entering the access buffer is compared with the words that will
+  // be in R to A3 (A4 at two lanes) when it reaches arbitration: the queue
+  // head, whether or not it issues, and R to A2. Later reduces to its
+  // sub-banks are kept out by its pending bits. Only the sub-bank and the
+  // low four row bits are compared, which can only delay a store.
+  localparam int MATCH_BITS = 5;
+
+  function automatic logic store_meets(
+    input logic                       valid,
+    input logic [1:0]                 subbank,
+    input logic [ROW_BITS-1:0]        row,
+    input logic [MASK_BITS-1:0]       halves,
+    input logic [SLICE_ADDR_BITS-1:0] addr
+  );
+    logic [SLICE_ADDR_BITS-1:0] word;
+    word = {row, subbank[1]};
+    return valid && halves[subbank[0]] && word[MATCH_BITS-1:0] == addr[MATCH_BITS-1:0];
+  endfunction
+
+  logic head_meets;
+  logic r_meets;
+  logic a1_meets;
+  logic a2_meets;
+  logic pipeline_busy;
+  logic store_hold;
+
+  assign head_meets = store_meets(head_valid, head_subbank, head_row, incoming_halves, incoming_addr);
+  assign r_meets    = store_meets(r_valid, r_subbank, r_row, incoming_halves, incoming_addr);
+  assign a1_meets   = store_meets(a1_valid, a1_subbank, a1_row, incoming_halves, incoming_addr);
+  assign a2_meets   = store_meets(a2_valid, a2_subbank, a2_row, incoming_halves, incoming_addr);
+
+  if (LANES == ELEMENTS) begin : g_match_four
+    assign incoming_match = head_meets || r_meets || a1_meets || a2_meets;
+    assign pipeline_busy  = r_valid || a1_valid || a2_valid || a3_valid;
+  end else begin : g_match_two
+    assign incoming_match = head_meets || r_meets || a1_meets || a2_meets
+                         || store_meets(a3_valid, a3_subbank, a3_row, incoming_halves, incoming_addr);
+    assign pipeline_busy  = r_valid || a1_valid || a2_valid || a3_valid || last_valid;
+  end
+
+  // A matched store at the head stops reduce issue until it is granted, so
+  // the pipeline drains behind the matched reduce. The store waits for R to
+  // A3 to empty, and at most one cycle more for the W write to its sub-bank.
+  assign store_hold = store_match && pipeline_busy;
+
+  // ==========================================================================
   // Sub-bank arbitration
   // ==========================================================================
 
@@ -176,9 +231,9 @@
 
   assign write_use  = w_write;
   assign claim      = request ? request_subbanks : '0;
-  assign grant      = request && (request_subbanks & write_use) == '0;
+  assign grant      = request && !store_hold && (request_subbanks & write_use) == '0;
   assign access_use = grant ? request_subbanks : '0;
-  assign head_clear = head_valid && !head_hold && !head_conflict && slot_free;
+  assign head_clear = head_valid && !(head_hold || store_match) && !head_conflict && slot_free;
   assign reduce_use = head_clear ? head_onehot & ~claim & ~store_pending : '0;
   assign issue      = reduce_use != '0;
 
@@ -421,6 +476,7 @@
   logic held_word;
   logic w_holds_r;
   logic w_holds_a1;
+  logic store_overtakes;
 
   if (LANES == ELEMENTS) begin : g_check_four
     assign held_word = same_word(r_valid, r_subbank, r_row, head_subbank, head_row)
@@ -431,6 +487,20 @@
                     || same_word(a2_valid, a2_subbank, a2_row, head_subbank, head_row);
   end
 
+  function automatic logic store_word(
+    input logic                valid,
+    input logic [1:0]          subbank,
+    input logic [ROW_BITS-1:0] row
+  );
+    return valid && request_store && request_subbanks[subbank] && row == request_row;
+  endfunction
+
+  assign store_overtakes = store_word(r_valid, r_subbank, r_row)
+                        || store_word(a1_valid, a1_subbank, a1_row)
+                        || store_word(a2_valid, a2_subbank, a2_row)
+                        || store_word(a3_valid, a3_subbank, a3_row)
+                        || store_word(last_valid, last_subbank, last_row);
+
   assign w_holds_r  = same_word(w_valid, w_subbank, w_row, r_subbank, r_row);
   assign w_holds_a1 = same_word(w_valid, w_subbank, w_row, a1_subbank, a1_row);
 
@@ -447,6 +517,9 @@
       // A reduce never reads a sub-bank with a buffered store
       assert ((reduce_use & store_pending) == '0);
 
+      // A store never writes between the read and the write of its word
+      assert (!(grant && store_overtakes));
+
       // Forwarding finds the older word in W
       assert (!(r_valid && r_forward) || w_holds_r);
       assert (!lane_forward || w_holds_a1);
--- a/rtl/bre_slice.sv
+++ b/rtl/bre_slice.sv
@@ -110,6 +110,10 @@
   logic [FLIT_BITS-1:0]      store_data;
   logic                      grant;
   logic [SUBBANKS-1:0]       store_pending;
+  logic [MASK_BITS-1:0]      incoming_halves;
+  logic [SLICE_ADDR_BITS-1:0] incoming_addr;
+  logic                      incoming_match;
+  logic                      store_match;
   logic                      load_issue;
   logic [FLIT_BITS-1:0]      read_low;
   logic [FLIT_BITS-1:0]      read_high;
@@ -134,7 +138,11 @@
     .request_tag      (request_tag),
     .store_data       (store_data),
     .grant            (grant),
-    .store_pending    (store_pending)
+    .store_pending    (store_pending),
+    .incoming_halves  (incoming_halves),
+    .incoming_addr    (incoming_addr),
+    .incoming_match   (incoming_match),
+    .store_match      (store_match)
   );
 
   assign load_issue = grant && !request_store;
@@ -196,6 +204,10 @@
     .request_row        (request_row),
     .store_pending      (store_pending),
     .grant              (grant),
+    .incoming_halves    (incoming_halves),
+    .incoming_addr      (incoming_addr),
+    .incoming_match     (incoming_match),
+    .store_match        (store_match),
     .sram_enable        (sram_enable),
     .sram_write         (sram_write),
     .sram_addr          (sram_addr),
