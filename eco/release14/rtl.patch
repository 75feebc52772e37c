diff -ruN a/rtl/sgm_engine.sv b/rtl/sgm_engine.sv
--- a/rtl/sgm_engine.sv
+++ b/rtl/sgm_engine.sv
@@ -51,9 +51,11 @@
   // clocks and resets
   logic       core_clk;
   logic       core_rst_n;
+  logic       spine_rst_n;
   logic       pll_lock;
   logic       pll_pwrdn;
   logic [6:0] pll_fbdiv;
+  logic       pll_hold;
   logic [3:0] partition_rst_n;
 
   sgm_clock_reset u_clock_reset (
@@ -62,9 +64,11 @@
     .test_mode       (test_mode),
     .pll_pwrdn       (pll_pwrdn),
     .pll_fbdiv       (pll_fbdiv),
+    .pll_hold        (pll_hold),
     .core_clk        (core_clk),
     .core_clk_out    (core_clk_out),
     .core_rst_n      (core_rst_n),
+    .spine_rst_n     (spine_rst_n),
     .pll_lock        (pll_lock),
     .partition_rst_n (partition_rst_n)
   );
@@ -75,58 +79,61 @@
 
   // registers
   logic        start_request;
-  logic        fabric_up;
-  logic [24:0] left_base;
-  logic [24:0] right_base;
-  logic [24:0] in_stride;
-  logic [26:0] out_base;
-  logic [26:0] out_stride;
-  logic [7:0]  width_words;
-  logic [11:0] height;
-  logic [4:0]  p1;
-  logic [5:0]  p2;
-  logic [7:0]  uniq;
+  logic        error_ack;
+  logic [24:0] request_left_base;
+  logic [24:0] request_right_base;
+  logic [24:0] request_in_stride;
+  logic [26:0] request_out_base;
+  logic [26:0] request_out_stride;
+  logic [7:0]  request_width_words;
+  logic [11:0] request_height;
+  logic [4:0]  request_p1;
+  logic [5:0]  request_p2;
+  logic [7:0]  request_uniq;
   logic        core_ack;
   logic        core_busy;
   logic        core_done;
   logic        core_error;
+  logic        core_error_request;
 
   sgm_regs u_regs (
-    .hclk          (hclk),
-    .hresetn       (hresetn),
-    .rst_n         (rst_n),
-    .test_mode     (test_mode),
-    .ahb_hsel      (ahb_hsel),
-    .ahb_hready    (ahb_hready),
-    .ahb_haddr     (ahb_haddr),
-    .ahb_htrans    (ahb_htrans),
-    .ahb_hwrite    (ahb_hwrite),
-    .ahb_hsize     (ahb_hsize),
-    .ahb_hwdata    (ahb_hwdata),
-    .ahb_hrdata    (ahb_hrdata),
-    .ahb_hreadyout (ahb_hreadyout),
-    .ahb_hresp     (ahb_hresp),
-    .irq           (irq),
-    .core_rst_n    (core_rst_n),
-    .core_busy     (core_busy),
-    .core_done     (core_done),
-    .core_error    (core_error),
-    .core_ack      (core_ack),
-    .pll_lock      (pll_lock),
-    .start_request (start_request),
-    .fabric_up     (fabric_up),
-    .left_base     (left_base),
-    .right_base    (right_base),
-    .in_stride     (in_stride),
-    .out_base      (out_base),
-    .out_stride    (out_stride),
-    .width_words   (width_words),
-    .height        (height),
-    .p1            (p1),
-    .p2            (p2),
-    .uniq          (uniq),
-    .pll_pwrdn     (pll_pwrdn),
-    .pll_fbdiv     (pll_fbdiv)
+    .hclk                (hclk),
+    .hresetn             (hresetn),
+    .rst_n               (rst_n),
+    .test_mode           (test_mode),
+    .ahb_hsel            (ahb_hsel),
+    .ahb_hready          (ahb_hready),
+    .ahb_haddr           (ahb_haddr),
+    .ahb_htrans          (ahb_htrans),
+    .ahb_hwrite          (ahb_hwrite),
+    .ahb_hsize           (ahb_hsize),
+    .ahb_hwdata          (ahb_hwdata),
+    .ahb_hrdata          (ahb_hrdata),
+    .ahb_hreadyout       (ahb_hreadyout),
+    .ahb_hresp           (ahb_hresp),
+    .irq                 (irq),
+    .core_rst_n          (spine_rst_n),
+    .core_busy           (core_busy),
+    .core_done           (core_done),
+    .core_error          (core_error),
+    .core_error_request  (core_error_request),
+    .core_ack            (core_ack),
+    .pll_lock            (pll_lock),
+    .start_request       (start_request),
+    .error_ack           (error_ack),
+    .request_left_base   (request_left_base),
+    .request_right_base  (request_right_base),
+    .request_in_stride   (request_in_stride),
+    .request_out_base    (request_out_base),
+    .request_out_stride  (request_out_stride),
+    .request_width_words (request_width_words),
+    .request_height      (request_height),
+    .request_p1          (request_p1),
+    .request_p2          (request_p2),
+    .request_uniq        (request_uniq),
+    .pll_pwrdn           (pll_pwrdn),
+    .pll_fbdiv           (pll_fbdiv),
+    .pll_hold            (pll_hold)
   );
 
   // job control
@@ -147,26 +154,27 @@
 
   sgm_job_ctrl u_job_ctrl (
     .clk             (core_clk),
-    .rst_n           (core_rst_n),
+    .rst_n           (spine_rst_n),
     .start_request   (start_request),
-    .fabric_up       (fabric_up),
-    .left_base       (left_base),
-    .right_base      (right_base),
-    .in_stride       (in_stride),
-    .out_base        (out_base),
-    .out_stride      (out_stride),
-    .width_words     (width_words),
-    .height          (height),
-    .p1              (p1),
-    .p2              (p2),
-    .uniq            (uniq),
+    .left_base       (request_left_base),
+    .right_base      (request_right_base),
+    .in_stride       (request_in_stride),
+    .out_base        (request_out_base),
+    .out_stride      (request_out_stride),
+    .width_words     (request_width_words),
+    .height          (request_height),
+    .p1              (request_p1),
+    .p2              (request_p2),
+    .uniq            (request_uniq),
     .all_written     (all_written),
     .read_error      (read_error),
     .write_error     (write_error),
+    .error_ack       (error_ack),
     .ack             (core_ack),
     .busy            (core_busy),
     .done            (core_done),
     .error           (core_error),
+    .error_request   (core_error_request),
     .job_start       (job_start),
     .job_left_base   (job_left_base),
     .job_right_base  (job_right_base),
@@ -204,7 +212,7 @@
 
   sgm_read_master u_read_master (
     .clk            (core_clk),
-    .rst_n          (core_rst_n),
+    .rst_n          (spine_rst_n),
     .job_start      (job_start),
     .left_base      (job_left_base),
     .right_base     (job_right_base),
@@ -244,7 +252,7 @@
 
   sgm_normalizer u_normalizer (
     .clk       (core_clk),
-    .rst_n     (core_rst_n),
+    .rst_n     (spine_rst_n),
     .scan_en   (scan_en),
     .in_valid  (beat_valid),
     .in_zero   (beat_zero),
@@ -258,7 +266,7 @@
   for (genvar part = 0; part < 4; part++) begin : g_stream
     sgm_stream_fifo u_stream_fifo (
       .clk        (core_clk),
-      .rst_n      (core_rst_n),
+      .rst_n      (spine_rst_n),
       .scan_en    (scan_en),
       .write      (vector_valid && vector_owner == 2'(part)),
       .write_data (vector_data),
@@ -276,7 +284,7 @@
 
   sgm_write_master u_write_master (
     .clk            (core_clk),
-    .rst_n          (core_rst_n),
+    .rst_n          (spine_rst_n),
     .scan_en        (scan_en),
     .job_start      (job_start),
     .out_base       (job_out_base),
diff -ruN a/rtl/spine/sgm_clock_reset.sv b/rtl/spine/sgm_clock_reset.sv
--- a/rtl/spine/sgm_clock_reset.sv
+++ b/rtl/spine/sgm_clock_reset.sv
@@ -5,9 +5,11 @@
   input  logic       test_mode,
   input  logic       pll_pwrdn,
   input  logic [6:0] pll_fbdiv,
+  input  logic       pll_hold,
   output logic       core_clk,
   output logic       core_clk_out,
   output logic       core_rst_n,
+  output logic       spine_rst_n,
   output logic       pll_lock,
   output logic [3:0] partition_rst_n
 );
@@ -18,9 +20,10 @@
   logic [6:0] fbdiv_pin;
   logic       reset_request_n;
 
-  // Test mode bypasses the PLL and holds its setup pins at their reset values, so shift
-  // never toggles them.
-  assign pwrdn_pin = pll_pwrdn & ~test_mode;
+  // Test mode bypasses the PLL, powered down with FBDIV at 10, so shift never toggles its setup pins.
+  // The chip reset holds it powered down from the moment it starts, so the pins that test mode
+  // releases, or that the restore changes, change only while it is down.
+  assign pwrdn_pin = pll_pwrdn | pll_hold | test_mode;
   assign fbdiv_pin = test_mode ? FBDIV_RESET : pll_fbdiv;
 
   sgm_pll u_pll (
@@ -49,4 +52,17 @@
     partition_rst_n <= {4{core_rst_n}};
   end
 
+  // Spine reset, released two core_clk edges after core_rst_n, at the edge that releases the partitions'
+  // registered reset, so an output that a partition registers just before its reset never reaches a
+  // running spine. It still falls at once with core_rst_n. The first delay stage is in the AND as well,
+  // because after a short pulse the second one falls at the edge where core_rst_n rises, and the
+  // register side samples this net asynchronously.
+  logic [1:0] spine_reset_delay;
+
+  always_ff @(posedge core_clk) begin
+    spine_reset_delay <= {spine_reset_delay[0], core_rst_n};
+  end
+
+  assign spine_rst_n = core_rst_n & spine_reset_delay[0] & spine_reset_delay[1];
+
 endmodule
diff -ruN a/rtl/spine/sgm_job_ctrl.sv b/rtl/spine/sgm_job_ctrl.sv
--- a/rtl/spine/sgm_job_ctrl.sv
+++ b/rtl/spine/sgm_job_ctrl.sv
@@ -1,12 +1,11 @@
-// Core half of the START handshake. A request seen through the synchronizer is taken only when the
-// register side is out of reset and no job runs; the job registers are then copied into the shadow set
-// and the acknowledge stays high until the request drops. The job ends when the write master has seen
-// every write response.
+// Core half of the START handshake. A request seen through the synchronizer is taken when no job runs;
+// the register side's request copy of the job registers is then copied into the shadow set, and the
+// acknowledge stays high until the request drops. The job ends when the write master has seen every
+// write response. Each read or write error is also sent to the register side on a handshake of its own.
 module sgm_job_ctrl (
   input  logic        clk,
   input  logic        rst_n,
   input  logic        start_request,
-  input  logic        fabric_up,
   input  logic [24:0] left_base,
   input  logic [24:0] right_base,
   input  logic [24:0] in_stride,
@@ -20,10 +19,12 @@
   input  logic        all_written,
   input  logic        read_error,
   input  logic        write_error,
+  input  logic        error_ack,
   output logic        ack,
   output logic        busy,
   output logic        done,
   output logic        error,
+  output logic        error_request,
   output logic        job_start,
   output logic [24:0] job_left_base,
   output logic [24:0] job_right_base,
@@ -39,7 +40,6 @@
 
   logic request_seen;
   logic request_low_seen;
-  logic fabric_seen;
   logic take;
   logic job_end;
 
@@ -50,16 +50,9 @@
     .q     (request_seen)
   );
 
-  sgm_sync u_fabric_sync (
-    .clk   (clk),
-    .rst_n (1'b1),
-    .d     (fabric_up),
-    .q     (fabric_seen)
-  );
-
   // A request is taken only once it has been seen low since the core's reset, because one raised before
   // a short rst_n pulse can still be high here when the core leaves reset, until the clear arrives.
-  assign take = request_seen & request_low_seen & fabric_seen & ~ack & ~busy;
+  assign take = request_seen & request_low_seen & ~ack & ~busy;
 
   // The start pulse cycle is left out, because the masters still show the previous job's idle state.
   assign job_end = busy & ~job_start & all_written;
@@ -77,7 +70,7 @@
       if (!request_seen) begin
         request_low_seen <= 1'b1;
       end
-      if (!fabric_seen || !request_seen) begin
+      if (!request_seen) begin
         ack <= 1'b0;
       end else if (take) begin
         ack <= 1'b1;
@@ -97,7 +90,42 @@
     end
   end
 
-  // shadow copy; the register side refuses writes while the handshake is pending
+  // error events, four-phase
+  logic error_ack_seen;
+  logic error_idle;
+  logic error_waiting;
+
+  sgm_sync u_error_ack_sync (
+    .clk   (clk),
+    .rst_n (1'b1),
+    .d     (error_ack),
+    .q     (error_ack_seen)
+  );
+
+  assign error_idle = ~error_request & ~error_ack_seen;
+
+  // An error that meets a busy handshake waits for the next one, so every error is followed by an
+  // event on the register side.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      error_request <= 1'b0;
+      error_waiting <= 1'b0;
+    end else begin
+      if (error_idle) begin
+        error_request <= error_waiting | read_error | write_error;
+        error_waiting <= 1'b0;
+      end else begin
+        if (error_ack_seen) begin
+          error_request <= 1'b0;
+        end
+        if (read_error || write_error) begin
+          error_waiting <= 1'b1;
+        end
+      end
+    end
+  end
+
+  // shadow copy; the register side refuses START while the handshake is pending
   always_ff @(posedge clk) begin
     if (take) begin
       job_left_base <= left_base;
diff -ruN a/rtl/spine/sgm_regs.sv b/rtl/spine/sgm_regs.sv
--- a/rtl/spine/sgm_regs.sv
+++ b/rtl/spine/sgm_regs.sv
@@ -1,7 +1,7 @@
-// AHB-Lite register slave on hclk. Reads answer in the data phase without a wait state, writes take
-// one wait state in which the data is checked, and refused transfers get the two-cycle ERROR response.
-// The job registers are copied by the core once it sees the START request, and the core's state comes
-// back through synchronizers.
+// AHB-Lite register slave on hclk. Reads answer in the data phase without a wait state, and writes take
+// one wait state in which the data is checked. An accepted write takes effect at the edge that completes
+// it, and a refused one gets the two-cycle ERROR response. START copies the job registers into a request
+// copy, which the core takes into its shadow set, and the core's state comes back through synchronizers.
 module sgm_regs (
   input  logic        hclk,
   input  logic        hresetn,
@@ -22,22 +22,24 @@
   input  logic        core_busy,
   input  logic        core_done,
   input  logic        core_error,
+  input  logic        core_error_request,
   input  logic        core_ack,
   input  logic        pll_lock,
   output logic        start_request,
-  output logic        fabric_up,
-  output logic [24:0] left_base,
-  output logic [24:0] right_base,
-  output logic [24:0] in_stride,
-  output logic [26:0] out_base,
-  output logic [26:0] out_stride,
-  output logic [7:0]  width_words,
-  output logic [11:0] height,
-  output logic [4:0]  p1,
-  output logic [5:0]  p2,
-  output logic [7:0]  uniq,
+  output logic        error_ack,
+  output logic [24:0] request_left_base,
+  output logic [24:0] request_right_base,
+  output logic [24:0] request_in_stride,
+  output logic [26:0] request_out_base,
+  output logic [26:0] request_out_stride,
+  output logic [7:0]  request_width_words,
+  output logic [11:0] request_height,
+  output logic [4:0]  request_p1,
+  output logic [5:0]  request_p2,
+  output logic [7:0]  request_uniq,
   output logic        pll_pwrdn,
-  output logic [6:0]  pll_fbdiv
+  output logic [6:0]  pll_fbdiv,
+  output logic        pll_hold
 );
 
   localparam logic [5:0] ADDR_CTRL       = 6'h00;
@@ -55,6 +57,7 @@
   localparam logic [5:0] ADDR_ID         = 6'h0F;
 
   localparam logic [31:0] ID_VALUE = 32'h5347_4D31;
+  localparam logic [6:0]  FBDIV_RESET = 7'd10;
 
   typedef enum logic [1:0] {
     PHASE_IDLE,
@@ -93,6 +96,14 @@
     .q     (error_sync)
   );
 
+  // The synchronized error request is also the core's acknowledge.
+  sgm_sync u_error_request_sync (
+    .clk   (hclk),
+    .rst_n (1'b1),
+    .d     (core_error_request),
+    .q     (error_ack)
+  );
+
   sgm_sync u_ack_sync (
     .clk   (hclk),
     .rst_n (1'b1),
@@ -120,7 +131,7 @@
     .q     (lock_sync)
   );
 
-  // rst_n is caught asynchronously, so PLL_CTRL returns to its default after a pulse of any width.
+  // rst_n as the register side sees it: STATUS.RST_N, and with hresetn the chip reset of PLL_CTRL
   sgm_reset_sync u_rst_n_sync (
     .clk       (hclk),
     .arst_n    (rst_n),
@@ -149,7 +160,7 @@
   logic pending;
   logic job_locked;
   logic done_previous;
-  logic error_previous;
+  logic error_ack_previous;
   logic done_event;
   logic error_event;
 
@@ -160,11 +171,11 @@
 
   always_ff @(posedge hclk) begin
     done_previous <= done_sync;
-    error_previous <= error_sync;
+    error_ack_previous <= error_ack;
   end
 
   assign done_event = done_sync & ~done_previous & ~core_reset_sync;
-  assign error_event = error_sync & ~error_previous & ~core_reset_sync;
+  assign error_event = error_ack & ~error_ack_previous & ~core_reset_sync;
 
   // address phase
   logic       take;
@@ -211,35 +222,66 @@
 
   assign legal = aligned & (ahb_hwrite ? writable : readable);
 
-  // register contents
-  logic [1:0] irq_enable;
-  logic [1:0] irq_status;
+  // register contents, and their values after this cycle
+  logic [24:0] left_base;
+  logic [24:0] right_base;
+  logic [24:0] in_stride;
+  logic [26:0] out_base;
+  logic [26:0] out_stride;
+  logic [7:0]  width_words;
+  logic [11:0] height;
+  logic [4:0]  p1;
+  logic [5:0]  p2;
+  logic [7:0]  uniq;
+  logic [1:0]  irq_enable;
+  logic [1:0]  irq_status;
+  logic        pll_restart;
+
+  logic [24:0] left_base_next;
+  logic [24:0] right_base_next;
+  logic [24:0] in_stride_next;
+  logic [26:0] out_base_next;
+  logic [26:0] out_stride_next;
+  logic [7:0]  width_words_next;
+  logic [11:0] height_next;
+  logic [4:0]  p1_next;
+  logic [5:0]  p2_next;
+  logic [7:0]  uniq_next;
+  logic [1:0]  irq_enable_next;
+  logic [1:0]  irq_status_next;
+  logic        pll_restart_next;
+  logic        pll_pwrdn_next;
+  logic [6:0]  pll_fbdiv_next;
+  logic        start_request_next;
 
+  // Reads are answered from the values after this cycle, so a read whose address phase is in the
+  // completing cycle of a write sees that write.
   logic [31:0] read_value;
 
   always_comb begin
     case (word)
       ADDR_STATUS: read_value = {25'd0, lock_sync, rst_n_sync, core_reset_sync, error_sync & ~core_reset_sync,
-                                 done_sync & ~core_reset_sync, pending, busy_seen};
-      ADDR_IRQ_EN: read_value = {30'd0, irq_enable};
-      ADDR_IRQ_STATUS: read_value = {30'd0, irq_status};
-      ADDR_LEFT_BASE: read_value = {left_base, 7'd0};
-      ADDR_RIGHT_BASE: read_value = {right_base, 7'd0};
-      ADDR_IN_STRIDE: read_value = {in_stride, 7'd0};
-      ADDR_OUT_BASE: read_value = {out_base, 5'd0};
-      ADDR_OUT_STRIDE: read_value = {out_stride, 5'd0};
-      ADDR_SIZE: read_value = {4'd0, height, 4'd0, width_words, 4'd0};
-      ADDR_PARAM: read_value = {8'd0, uniq, 2'd0, p2, 3'd0, p1};
-      ADDR_PLL_CTRL: read_value = {17'd0, pll_fbdiv, 7'd0, pll_pwrdn};
+                                 done_sync & ~core_reset_sync, start_request_next | ack_seen, busy_seen};
+      ADDR_IRQ_EN: read_value = {30'd0, irq_enable_next};
+      ADDR_IRQ_STATUS: read_value = {30'd0, irq_status_next};
+      ADDR_LEFT_BASE: read_value = {left_base_next, 7'd0};
+      ADDR_RIGHT_BASE: read_value = {right_base_next, 7'd0};
+      ADDR_IN_STRIDE: read_value = {in_stride_next, 7'd0};
+      ADDR_OUT_BASE: read_value = {out_base_next, 5'd0};
+      ADDR_OUT_STRIDE: read_value = {out_stride_next, 5'd0};
+      ADDR_SIZE: read_value = {4'd0, height_next, 4'd0, width_words_next, 4'd0};
+      ADDR_PARAM: read_value = {8'd0, uniq_next, 2'd0, p2_next, 3'd0, p1_next};
+      ADDR_PLL_CTRL: read_value = {17'd0, pll_fbdiv_next, 7'd0, pll_pwrdn_next};
       ADDR_ID: read_value = ID_VALUE;
       default: read_value = 32'd0;
     endcase
   end
 
-  // data phase of a write: check, then commit
+  // data phase of a write: check in the wait state, commit at the edge that completes the transfer
   phase_t     phase;
   logic [5:0] write_word;
   logic       refuse;
+  logic       write_accepted;
   logic       commit;
 
   always_comb begin
@@ -262,7 +304,8 @@
         refuse = job_locked | (ahb_hwdata[13:8] > 6'd32);
       end
       ADDR_PLL_CTRL: begin
-        refuse = busy_seen | pending | ((ahb_hwdata[14:8] != pll_fbdiv) & ~(pll_pwrdn & ahb_hwdata[0]));
+        refuse = pll_restart | busy_seen | pending |
+                 ((ahb_hwdata[14:8] != pll_fbdiv) & ~(pll_pwrdn & ahb_hwdata[0]));
       end
       default: begin
         refuse = 1'b0;
@@ -270,27 +313,34 @@
     endcase
   end
 
-  assign commit = (phase == PHASE_WRITE) & ~refuse;
+  // AHB holds HWDATA for the whole data phase, so the completing cycle commits the data checked in the
+  // wait state. hresetn low at the completing edge means the transfer never completed, and the write
+  // is dropped.
+  assign commit = write_accepted & hresetn;
 
   // bus response
   always_ff @(posedge hclk) begin
     if (!hresetn) begin
       phase <= PHASE_IDLE;
+      write_accepted <= 1'b0;
       ahb_hreadyout <= 1'b1;
       ahb_hresp <= 1'b0;
     end else begin
       case (phase)
         PHASE_WRITE: begin
           phase <= refuse ? PHASE_ERROR : PHASE_IDLE;
+          write_accepted <= ~refuse;
           ahb_hreadyout <= ~refuse;
           ahb_hresp <= refuse;
         end
         PHASE_ERROR: begin
           phase <= PHASE_IDLE;
+          write_accepted <= 1'b0;
           ahb_hreadyout <= 1'b1;
           ahb_hresp <= 1'b1;
         end
         default: begin
+          write_accepted <= 1'b0;
           if (take && !legal) begin
             phase <= PHASE_ERROR;
             ahb_hreadyout <= 1'b0;
@@ -319,6 +369,39 @@
   end
 
   // job registers
+  always_comb begin
+    left_base_next = left_base;
+    right_base_next = right_base;
+    in_stride_next = in_stride;
+    out_base_next = out_base;
+    out_stride_next = out_stride;
+    width_words_next = width_words;
+    height_next = height;
+    p1_next = p1;
+    p2_next = p2;
+    uniq_next = uniq;
+    if (commit) begin
+      case (write_word)
+        ADDR_LEFT_BASE: left_base_next = ahb_hwdata[31:7];
+        ADDR_RIGHT_BASE: right_base_next = ahb_hwdata[31:7];
+        ADDR_IN_STRIDE: in_stride_next = ahb_hwdata[31:7];
+        ADDR_OUT_BASE: out_base_next = ahb_hwdata[31:5];
+        ADDR_OUT_STRIDE: out_stride_next = ahb_hwdata[31:5];
+        ADDR_SIZE: begin
+          width_words_next = ahb_hwdata[11:4];
+          height_next = ahb_hwdata[27:16];
+        end
+        ADDR_PARAM: begin
+          p1_next = ahb_hwdata[4:0];
+          p2_next = ahb_hwdata[13:8];
+          uniq_next = ahb_hwdata[23:16];
+        end
+        default: begin
+        end
+      endcase
+    end
+  end
+
   always_ff @(posedge hclk) begin
     if (!hresetn) begin
       left_base <= '0;
@@ -331,64 +414,102 @@
       p1 <= 5'd4;
       p2 <= 6'd32;
       uniq <= 8'd8;
-    end else if (commit) begin
-      case (write_word)
-        ADDR_LEFT_BASE: left_base <= ahb_hwdata[31:7];
-        ADDR_RIGHT_BASE: right_base <= ahb_hwdata[31:7];
-        ADDR_IN_STRIDE: in_stride <= ahb_hwdata[31:7];
-        ADDR_OUT_BASE: out_base <= ahb_hwdata[31:5];
-        ADDR_OUT_STRIDE: out_stride <= ahb_hwdata[31:5];
-        ADDR_SIZE: begin
-          width_words <= ahb_hwdata[11:4];
-          height <= ahb_hwdata[27:16];
-        end
-        ADDR_PARAM: begin
-          p1 <= ahb_hwdata[4:0];
-          p2 <= ahb_hwdata[13:8];
-          uniq <= ahb_hwdata[23:16];
-        end
-        default: begin
-        end
-      endcase
+    end else begin
+      left_base <= left_base_next;
+      right_base <= right_base_next;
+      in_stride <= in_stride_next;
+      out_base <= out_base_next;
+      out_stride <= out_stride_next;
+      width_words <= width_words_next;
+      height <= height_next;
+      p1 <= p1_next;
+      p2 <= p2_next;
+      uniq <= uniq_next;
     end
   end
 
-  // PLL_CTRL follows rst_n and not hresetn, so a fabric reset never moves the PLL
-  always_ff @(posedge hclk) begin
-    if (!rst_n_sync) begin
-      pll_pwrdn <= 1'b0;
-      pll_fbdiv <= 7'd10;
-    end else if (commit && write_word == ADDR_PLL_CTRL) begin
-      pll_pwrdn <= ahb_hwdata[0];
-      pll_fbdiv <= ahb_hwdata[14:8];
+  // Start handshake, dropped once the core answers or is seen in reset. The flag falls at any time, so
+  // the request can settle late in that cycle, and the flag stays low for the next edge, which clears it.
+  // hresetn leaves it alone, so a START that completed before the fabric reset still runs.
+  logic start_commit;
+
+  assign start_commit = commit & (write_word == ADDR_CTRL) & ahb_hwdata[0];
+
+  always_comb begin
+    if (ack_sync || core_reset_sync || !core_reset_released) begin
+      start_request_next = 1'b0;
+    end else begin
+      start_request_next = start_request | start_commit;
     end
   end
 
-  // Register side out of reset, for the core's synchronizer. It is a register so that the core samples
-  // an hclk flop and not the reset pin.
   always_ff @(posedge hclk) begin
-    if (!hresetn) begin
-      fabric_up <= 1'b0;
-    end else begin
-      fabric_up <= 1'b1;
-    end
+    start_request <= start_request_next;
   end
 
-  // Start handshake, dropped once the core answers or is seen in reset. The flag falls at any time, so
-  // the request can settle late in that cycle, and the flag stays low for the next edge, which clears it.
+  // Request copy of the job registers, which the core takes. START is accepted only with no handshake
+  // pending, so the copy holds still whenever the core may take it.
   always_ff @(posedge hclk) begin
-    if (!hresetn) begin
-      start_request <= 1'b0;
-    end else if (ack_sync || core_reset_sync || !core_reset_released) begin
-      start_request <= 1'b0;
-    end else if (commit && write_word == ADDR_CTRL && ahb_hwdata[0]) begin
-      start_request <= 1'b1;
+    if (start_commit) begin
+      request_left_base <= left_base;
+      request_right_base <= right_base;
+      request_in_stride <= in_stride;
+      request_out_base <= out_base;
+      request_out_stride <= out_stride;
+      request_width_words <= width_words;
+      request_height <= height;
+      request_p1 <= p1;
+      request_p2 <= p2;
+      request_uniq <= uniq;
+    end
+  end
+
+  // PLL_CTRL keeps its value through rst_n alone and through hresetn alone. With both low (the chip
+  // reset) it is restored in steps that never change the setup pins of a running PLL: PWRDN is set at
+  // once, FBDIV returns to 10 at an edge where PWRDN is already set, and PWRDN is cleared once the chip
+  // reset is over, at an edge where FBDIV is already 10. Writes are refused until then. The conditions
+  // are written so that an unknown PWRDN or FBDIV in four-state simulation keeps FBDIV or sets it to 10,
+  // and never clears PWRDN.
+  logic chip_reset;
+  logic pll_write;
+
+  assign chip_reset = ~rst_n_sync & ~hresetn;
+
+  // The chip reset also holds the PLL powered down at once, before the first hclk edge, since after
+  // test mode PLL_CTRL holds whatever the scan chains left in it.
+  assign pll_hold = chip_reset;
+  assign pll_write = commit & (write_word == ADDR_PLL_CTRL);
+
+  always_comb begin
+    pll_restart_next = pll_restart;
+    pll_pwrdn_next = pll_pwrdn;
+    pll_fbdiv_next = pll_fbdiv;
+    if (chip_reset) begin
+      pll_restart_next = 1'b1;
+      pll_pwrdn_next = 1'b1;
+      if (pll_pwrdn) begin
+        pll_fbdiv_next = FBDIV_RESET;
+      end
+    end else if (pll_restart) begin
+      if (pll_fbdiv == FBDIV_RESET) begin
+        pll_pwrdn_next = 1'b0;
+        pll_restart_next = 1'b0;
+      end else begin
+        pll_fbdiv_next = FBDIV_RESET;
+      end
+    end else if (pll_write) begin
+      pll_pwrdn_next = ahb_hwdata[0];
+      pll_fbdiv_next = ahb_hwdata[14:8];
     end
   end
 
+  always_ff @(posedge hclk) begin
+    pll_restart <= pll_restart_next;
+    pll_pwrdn <= pll_pwrdn_next;
+    pll_fbdiv <= pll_fbdiv_next;
+  end
+
   // interrupt; a core event wins over a clear in the same cycle
-  logic [1:0] irq_status_next;
-  logic [1:0] irq_enable_next;
   logic [1:0] irq_clear;
 
   assign irq_clear = (commit && write_word == ADDR_IRQ_STATUS) ? ahb_hwdata[1:0] : 2'b00;
