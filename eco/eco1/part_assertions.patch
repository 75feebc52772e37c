--- a/rtl/part/sgm_part_input.sv
+++ b/rtl/part/sgm_part_input.sv
@@ -123,10 +123,12 @@
     end
   end
 
-  // a beat that finds the skid buffer full is lost
+  // A beat that finds the skid buffer full is lost. The first 64 cycles are not judged, since a
+  // gate-level run starts from random state, with rst_n itself a random register until the top's
+  // reset reaches it.
   always_ff @(posedge clk) begin
     if (rst_n) begin
-      assert (!(beat_valid && skid_count == 3'd4 && !skid_pop))
+      assert (!$past(1'b1, 64) || !(beat_valid && skid_count == 3'd4 && !skid_pop))
         else $error("sgm_part_input: vector beat overflows the skid buffer");
     end
   end
--- a/rtl/part/sgm_part_output.sv
+++ b/rtl/part/sgm_part_output.sv
@@ -65,10 +65,11 @@
     end
   end
 
-  // the start rule reserves a place for every result in flight
+  // The start rule reserves a place for every result in flight. The first 64 cycles are not judged,
+  // as in the input's skid buffer.
   always_ff @(posedge clk) begin
     if (rst_n) begin
-      assert (!(result_valid && count == (POINTER+1)'(DEPTH) && !result_taken))
+      assert (!$past(1'b1, 64) || !(result_valid && count == (POINTER+1)'(DEPTH) && !result_taken))
         else $error("sgm_part_output: result FIFO overflow");
     end
   end
