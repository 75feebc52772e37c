--- a/tb/sgm_engine_tb.sv
+++ b/tb/sgm_engine_tb.sv
@@ -655,6 +655,20 @@
     end
   end
 
+  // bridge_rst_n never rises while rst_n is low, test mode included
+  bit bridge_watch;
+  always @(posedge bridge_rst_n) begin
+    if (bridge_watch && rst_n !== 1'b1) begin
+      fail($sformatf("bridge_rst_n rose with rst_n low, test_mode %b", test_mode));
+    end
+  end
+
+  function automatic void expect_bridge_reset(logic level, string when);
+    if (bridge_rst_n !== level) begin
+      fail($sformatf("bridge_rst_n %b %s, expected %b", bridge_rst_n, when, level));
+    end
+  endfunction
+
   // AHB-Lite master, one transfer at a time. The main process drives inputs on falling
   // edges of hclk and samples outputs on rising ones, so it never races the design. A
   // transfer's address phase is the cycle of the falling edge at which it is called.
@@ -1600,6 +1614,8 @@
     realtime first_edge;
     realtime period;
     int beats;
+    int tries;
+    int cycles;
 
     reg_write(PLL_CTRL, 32'h0000_0a01);
     hclk_cycles(4);
@@ -1713,6 +1729,80 @@
     wait_core_ready();
     checks_on = 1'b1;
     expect_no_job(100);
+
+    // Test mode with rst_n pulsed: bridge_rst_n follows the pin, and stays low through both
+    // test_mode edges. scan_en stays low, since on the netlist a shift would toggle the AXI valid
+    // outputs at slaves that bridge_rst_n has released.
+    checks_on = 1'b0;
+    rst_n = 1'b0;
+    hresetn = 1'b0;
+    hclk_cycles(2);
+    expect_bridge_reset(1'b0, "with rst_n low before test mode");
+    bridge_watch = 1'b1;
+    test_mode = 1'b1;
+    #0.1;
+    expect_bridge_reset(1'b0, "0.1 ns after test_mode rose with rst_n low");
+    hclk_cycles(2);
+    expect_bridge_reset(1'b0, "in test mode with rst_n low");
+    for (int pulse = 0; pulse < 3; pulse++) begin
+      rst_n = 1'b1;
+      #0.1;
+      expect_bridge_reset(1'b1, $sformatf("0.1 ns after rst_n rose in test mode (pulse %0d)", pulse));
+      #(0.4 + 9.7 * pulse);
+      expect_bridge_reset(1'b1, $sformatf("just before rst_n fell in test mode (pulse %0d)", pulse));
+      rst_n = 1'b0;
+      #0.1;
+      expect_bridge_reset(1'b0, $sformatf("0.1 ns after rst_n fell in test mode (pulse %0d)", pulse));
+      #(1.1 + 6.3 * pulse);
+      expect_bridge_reset(1'b0, $sformatf("just before rst_n rose in test mode (after pulse %0d)", pulse));
+    end
+    @(negedge hclk);
+    test_mode = 1'b0;
+    #0.1;
+    expect_bridge_reset(1'b0, "0.1 ns after test_mode fell with rst_n low");
+
+    // Out of test mode the core reset is released as before: two or three core_clk cycles
+    // after rst_n rises with the PLL locked
+    hclk_cycles(2);
+    checks_on = 1'b1;
+    hresetn = 1'b1;
+    tries = 0;
+    do begin
+      reg_read(STATUS, data);
+      tries++;
+    end while (!data[LOCK] && tries < 400);
+    if (!data[LOCK] || !data[CORE_RESET] || data[RST_N]) begin
+      fail($sformatf("STATUS %08h with rst_n low after test mode", data));
+    end
+    expect_bridge_reset(1'b0, "with rst_n low after test mode");
+    @(posedge core_clk_out);
+    #0.3;
+    rst_n = 1'b1;
+    #0.1;
+    expect_bridge_reset(1'b0, "0.1 ns after rst_n rose out of test mode");
+    cycles = 0;
+    while (bridge_rst_n !== 1'b1 && cycles < 3) begin
+      @(posedge core_clk_out);
+      #0.1;
+      cycles++;
+    end
+    if (bridge_rst_n !== 1'b1) begin
+      fail("bridge_rst_n still low three core_clk edges after rst_n rose out of test mode");
+    end else if (cycles < 2) begin
+      fail($sformatf("bridge_rst_n high %0d core_clk edges after rst_n rose out of test mode, expected two or three",
+                     cycles));
+    end else begin
+      note($sformatf("bridge_rst_n high %0d core_clk edges after rst_n rose out of test mode", cycles));
+    end
+    repeat (16) begin
+      @(posedge core_clk_out);
+      #0.1;
+      expect_bridge_reset(1'b1, "after the core left reset out of test mode");
+    end
+    bridge_watch = 1'b0;
+    @(negedge hclk);
+    wait_core_ready();
+    expect_no_job(100);
   endtask
 
   // SLVERR and DECERR on reads, then on writes
@@ -1782,6 +1872,7 @@
     core_cycle = 0;
     job_open = 1'b0;
     checks_on = 1'b0;
+    bridge_watch = 1'b0;
     cycles_out_of_reset = 0;
     arvalid_held = 1'b0;
     awvalid_held = 1'b0;
