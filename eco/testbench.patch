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
