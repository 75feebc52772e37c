--- a/rtl/sgm_engine.sv
+++ b/rtl/sgm_engine.sv
@@ -225,6 +225,7 @@
     .rd_axi_rready  (rd_axi_rready),
     .rd_axi_rdata   (rd_axi_rdata),
     .rd_axi_rresp   (rd_axi_rresp),
+    .rd_axi_rlast   (rd_axi_rlast),
     .beat_valid     (beat_valid),
     .beat_zero      (beat_zero),
     .beat_owner     (beat_owner),
--- a/rtl/spine/sgm_read_master.sv
+++ b/rtl/spine/sgm_read_master.sv
@@ -26,6 +26,7 @@
   output logic                rd_axi_rready,
   input  logic [255:0]        rd_axi_rdata,
   input  logic [1:0]          rd_axi_rresp,
+  input  logic                rd_axi_rlast,
   output logic                beat_valid,
   output logic                beat_zero,
   output logic [1:0]          beat_owner,
@@ -299,6 +300,7 @@
   logic         data_valid;
   logic         data_ready;
   logic         data_error;
+  logic         data_last;
   logic         ready_out;
 
   always_ff @(posedge clk) begin
@@ -309,6 +311,7 @@
     end
     data_valid <= rd_axi_rvalid;
     data_error <= rd_axi_rresp[1];
+    data_last <= rd_axi_rlast;
     beat_data <= rd_axi_rdata;
   end
 
@@ -446,7 +449,10 @@
   assign beat_valid = advance;
   assign beat_zero = zero_beat;
   assign beat_owner = head_owner;
-  assign read_error = data_beat & data_error;
+  // A read beat is in error on SLVERR or DECERR, or where rlast disagrees with the master's own
+  // count of the burst's beats: high on beats 0 to 2, or low on beat 3. The count is kept as it is,
+  // never resynchronized on rlast. Generated zero beats are not judged.
+  assign read_error = data_beat & (data_error | (data_last != (head_beat == 2'd3)));
 
   // a read beat always belongs to a real burst at the head, and the skid pair always has room
   always_ff @(posedge clk) begin
