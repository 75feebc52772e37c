--- a/rtl/sgm_engine.sv
+++ b/rtl/sgm_engine.sv
@@ -69,7 +69,9 @@
     .partition_rst_n (partition_rst_n)
   );
 
-  assign bridge_rst_n = core_rst_n;
+  // In test mode the core reset is forced released for scan, so the bridge's reset follows the
+  // pin there. An AND rather than a mux on test_mode, which could release a runt at either edge.
+  assign bridge_rst_n = rst_n & core_rst_n;
 
   // registers
   logic        start_request;
