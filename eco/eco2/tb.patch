--- a/tb/sgm_engine_tb.sv
+++ b/tb/sgm_engine_tb.sv
@@ -45,6 +45,7 @@
 
   // run options
   string test_name;
+  string then_name;
   int seed;
   real ref_period_ns;
 
@@ -333,6 +334,9 @@
   int write_latency;
   int read_error_burst [0:1];
   logic [1:0] read_error_resp [0:1];
+  int read_shape_burst [0:1];
+  int read_shape_beats [0:1];
+  int read_shape_last [0:1];
   int write_error_burst [0:1];
   logic [1:0] write_error_resp [0:1];
   bit checks_on;
@@ -345,6 +349,8 @@
   int read_queue_group [0:QUEUE-1];
   longint read_queue_due [0:QUEUE-1];
   logic [1:0] read_queue_resp [0:QUEUE-1];
+  int read_queue_beats [0:QUEUE-1];
+  int read_queue_last [0:QUEUE-1];
   int read_head;
   int read_tail;
   int read_beat;
@@ -353,6 +359,12 @@
   int read_outstanding_peak;
   longint first_read_cycle;
 
+  // Read beats in error as the engine must see them: SLVERR and DECERR, and an rlast that
+  // disagrees with the read master's own count, which only bridge_rst_n restarts
+  int master_beat;
+  int read_faults;
+  realtime first_read_fault;
+
   always @(posedge core_clk_out or negedge bridge_rst_n) begin
     bit right;
     int row;
@@ -368,6 +380,7 @@
       read_tail = 0;
       read_beat = 0;
       read_outstanding = 0;
+      master_beat = 0;
     end else begin
       // address
       if (rd_axi_arvalid && rd_axi_arready) begin
@@ -398,10 +411,16 @@
         read_queue_group[read_tail] = group;
         read_queue_due[read_tail] = core_cycle + latency;
         read_queue_resp[read_tail] = OKAY;
+        read_queue_beats[read_tail] = 4;
+        read_queue_last[read_tail] = 3;
         for (int e = 0; e < 2; e++) begin
           if (read_bursts == read_error_burst[e]) begin
             read_queue_resp[read_tail] = read_error_resp[e];
           end
+          if (read_bursts == read_shape_burst[e]) begin
+            read_queue_beats[read_tail] = read_shape_beats[e];
+            read_queue_last[read_tail] = read_shape_last[e];
+          end
         end
         read_tail = (read_tail + 1) % QUEUE;
         read_bursts++;
@@ -415,10 +434,18 @@
       end
       rd_axi_arready <= axi_stalls ? !chance(READ_SLAVE, 30) : 1'b1;
 
-      // data, in order, four beats a burst
+      // Data, in order, four beats a burst with rlast on the fourth unless the burst is shaped
+      // otherwise. A fifth beat stays on the bus until the engine takes it or bridge_rst_n falls.
       if (rd_axi_rvalid && rd_axi_rready) begin
+        if (rd_axi_rresp[1] || rd_axi_rlast !== (master_beat == 3)) begin
+          if (read_faults == 0) begin
+            first_read_fault = $realtime;
+          end
+          read_faults++;
+        end
+        master_beat = (master_beat + 1) % 4;
         read_beat++;
-        if (read_beat == 4) begin
+        if (read_beat == read_queue_beats[read_head]) begin
           read_beat = 0;
           read_head = (read_head + 1) % QUEUE;
           read_outstanding--;
@@ -426,12 +453,12 @@
       end
       if (!rd_axi_rvalid || rd_axi_rready) begin
         if (read_head != read_tail && core_cycle >= read_queue_due[read_head] && !(axi_stalls && chance(READ_SLAVE, 20))) begin
-          line = read_queue_row[read_head] * (width / 4) + read_queue_group[read_head] * 4 + read_beat;
+          line = read_queue_row[read_head] * (width / 4) + read_queue_group[read_head] * 4 + read_beat % 4;
           rd_axi_rvalid <= 1'b1;
           rd_axi_rdata <= !read_queue_known[read_head] ? '0 :
                           read_queue_right[read_head] ? right_mem[line] : left_mem[line];
           rd_axi_rresp <= read_queue_resp[read_head];
-          rd_axi_rlast <= (read_beat == 3);
+          rd_axi_rlast <= (read_beat == read_queue_last[read_head]);
         end else begin
           rd_axi_rvalid <= 1'b0;
           rd_axi_rdata <= {8{next_random(READ_SLAVE)}};
@@ -457,6 +484,7 @@
   int write_outstanding;
   int write_outstanding_peak;
   int write_beats_total;
+  int write_faults;
   longint last_response_cycle;
   int last_written [0:MAX_GROUPS-1];
   int steady_column;
@@ -564,6 +592,9 @@
 
       // responses
       if (wr_axi_bvalid && wr_axi_bready) begin
+        if (wr_axi_bresp[1]) begin
+          write_faults++;
+        end
         response_head = (response_head + 1) % QUEUE;
         write_outstanding--;
         write_bursts++;
@@ -772,6 +803,9 @@
       write_error_burst[e] = -1;
       read_error_resp[e] = OKAY;
       write_error_resp[e] = OKAY;
+      read_shape_burst[e] = -1;
+      read_shape_beats[e] = 4;
+      read_shape_last[e] = 3;
     end
   endtask
 
@@ -790,6 +824,8 @@
     write_outstanding_peak = 0;
     first_read_cycle = 0;
     last_response_cycle = 0;
+    read_faults = 0;
+    write_faults = 0;
   endtask
 
   task automatic program_job();
@@ -815,6 +851,7 @@
   task automatic wait_done(int limit_us);
     logic [31:0] data;
     longint deadline;
+    bit faulted;
     deadline = $realtime + limit_us * 1000;
     reg_write(IRQ_EN, 32'h1);
     while (irq !== 1'b1 && $realtime < deadline) begin
@@ -825,11 +862,16 @@
                      read_bursts, write_bursts));
       return;
     end
-    reg_expect(IRQ_STATUS, 32'h1, 32'h1);
+    faulted = (read_faults + write_faults > 0);
+    reg_expect(IRQ_STATUS, {30'd0, faulted, 1'b1}, 32'h3);
     reg_read(STATUS, data);
     if (data[BUSY] || !data[DONE] || data[PENDING]) begin
       fail($sformatf("STATUS %08h after the DONE interrupt", data));
     end
+    if (data[AXI_ERR] !== faulted) begin
+      fail($sformatf("STATUS %08h after a job with %0d read and %0d write beats in error", data, read_faults,
+                     write_faults));
+    end
     reg_write(IRQ_STATUS, 32'h3);
     hclk_cycles(1);
     if (irq !== 1'b0) begin
@@ -1854,10 +1896,231 @@
     check_job("job with write errors");
   endtask
 
+  // Read errors from rlast (release 1.3)
+
+  function automatic int job_read_bursts();
+    int total;
+    total = 0;
+    for (int g = 0; g < width / 16; g++) begin
+      total += expected_left_reads[g] + expected_right_reads[g];
+    end
+    return total * height;
+  endfunction
+
+  // The ERR interrupt, with only ERR enabled, no earlier than the first beat in error and at most
+  // 60 ns after it, with the job still running
+  task automatic expect_read_error(string label, int limit_us);
+    logic [31:0] data;
+    longint deadline;
+    realtime rise;
+    deadline = $realtime + limit_us * 1000;
+    while (irq !== 1'b1 && $realtime < deadline) begin
+      @(negedge hclk);
+    end
+    if (irq !== 1'b1) begin
+      fail($sformatf("%s: no ERR interrupt within %0d us (%0d read beats in error sent)", label, limit_us,
+                     read_faults));
+      return;
+    end
+    rise = $realtime;
+    if (read_faults == 0) begin
+      fail($sformatf("%s: ERR interrupt with no read beat in error sent", label));
+    end else if (rise < first_read_fault || rise > first_read_fault + 60.0) begin
+      fail($sformatf("%s: ERR interrupt at %0.1f ns, first read beat in error at %0.1f ns", label, rise,
+                     first_read_fault));
+    end else begin
+      note($sformatf("%s: ERR interrupt %0.1f ns after the first read beat in error", label,
+                     rise - first_read_fault));
+    end
+    reg_expect(IRQ_STATUS, 32'h2, 32'h2);
+    reg_read(STATUS, data);
+    if (!data[AXI_ERR] || !data[BUSY]) begin
+      fail($sformatf("%s: STATUS %08h after the ERR interrupt", label, data));
+    end
+  endtask
+
+  // The rst_n pulse that recovers from a read count out of step: the job is dropped, and
+  // bridge_rst_n clears the slave of any beat that it still holds
+  task automatic reset_after_read_error(string label);
+    logic [31:0] data;
+    @(negedge hclk);
+    #0.3;
+    rst_n = 1'b0;
+    job_open = 1'b0;
+    hclk_cycles(4);
+    if (rd_axi_rvalid !== 1'b0 || read_outstanding != 0) begin
+      fail($sformatf("%s: rvalid %b and %0d read bursts outstanding with rst_n low", label, rd_axi_rvalid,
+                     read_outstanding));
+    end
+    reg_read(STATUS, data);
+    if (!data[CORE_RESET] || data[BUSY] || data[AXI_ERR]) begin
+      fail($sformatf("%s: STATUS %08h with rst_n low", label, data));
+    end
+    #3.1;
+    rst_n = 1'b1;
+    @(negedge hclk);
+    wait_core_ready();
+    expect_no_job(200);
+    reg_read(STATUS, data);
+    if (data[AXI_ERR] || data[DONE]) begin
+      fail($sformatf("%s: STATUS %08h after rst_n", label, data));
+    end
+  endtask
+
+  // rlast early in two bursts, then missing from beat 3 of another, four beats each. These are
+  // read errors that leave the data as it came, so each job runs to DONE with an exact map, and
+  // each START clears the AXI_ERR of the job before.
+  task automatic test_rlast_flag();
+    logic [31:0] data;
+    string label;
+    load_case("next");
+    place_job(32'h0011_0000, 32'h0013_0000, 32'h0015_0000);
+    program_job();
+    for (int round = 0; round < 3; round++) begin
+      slaves_idle_settings();
+      if (round == 0) begin
+        read_shape_burst[0] = 37;
+        read_shape_last[0] = 2;
+        read_shape_burst[1] = 70;
+        read_shape_last[1] = 0;
+        label = "early rlast";
+      end else if (round == 1) begin
+        read_shape_burst[0] = 101;
+        read_shape_last[0] = -1;
+        label = "no rlast";
+      end else begin
+        label = "job after rlast errors";
+      end
+      reg_write(IRQ_EN, 32'h2);
+      start_job();
+      while (read_bursts == 0) begin
+        @(negedge hclk);
+      end
+      hclk_cycles(4);
+      reg_read(STATUS, data);
+      if (data[AXI_ERR] || data[DONE] || !data[BUSY]) begin
+        fail($sformatf("%s: STATUS %08h after START", label, data));
+      end
+      if (round < 2) begin
+        expect_read_error(label, 40);
+      end
+      wait_done(60);
+      check_job(label);
+    end
+  endtask
+
+  // A burst of three beats with rlast on the third: the error rises on that beat, the count stays
+  // a beat short, and the job waits for good for a beat that never comes
+  task automatic test_rlast_short();
+    logic [31:0] data;
+    int total;
+    longint deadline;
+    load_case("next");
+    place_job(32'h0011_0000, 32'h0013_0000, 32'h0015_0000);
+    read_shape_burst[0] = 55;
+    read_shape_beats[0] = 3;
+    read_shape_last[0] = 2;
+    program_job();
+    reg_write(IRQ_EN, 32'h2);
+    start_job();
+    expect_read_error("three-beat burst", 40);
+
+    // every burst read and answered, then 16 us with the job stuck
+    total = job_read_bursts();
+    deadline = $realtime + 60000;
+    while ((read_bursts < total || read_outstanding != 0) && $realtime < deadline) begin
+      @(negedge hclk);
+    end
+    if (read_bursts != total || read_outstanding != 0) begin
+      fail($sformatf("three-beat burst: %0d of %0d read bursts issued, %0d outstanding", read_bursts, total,
+                     read_outstanding));
+    end
+    for (int poll = 0; poll < 8; poll++) begin
+      hclk_cycles(500);
+      reg_read(STATUS, data);
+      if (!data[BUSY] || data[DONE]) begin
+        fail($sformatf("three-beat burst: STATUS %08h %0d us after the last read", data, 2 * poll + 2));
+      end
+    end
+    reg_expect(IRQ_STATUS, 32'h2, 32'h3);
+    reg_write(PLL_CTRL, 32'h0000_0a01, 1'b1);
+    reg_write(CTRL, 32'h1, 1'b1);
+    reg_expect(PLL_CTRL, 32'h0000_0a00);
+    note($sformatf("three-beat burst: job stuck after %0d read bursts and %0d write bursts", read_bursts,
+                   write_bursts));
+
+    reset_after_read_error("three-beat burst");
+    slaves_idle_settings();
+    load_case("small");
+    place_job(32'h0001_0000, 32'h0003_0000, 32'h0005_0000);
+    run_job("job after the three-beat burst");
+  endtask
+
+  // A burst of five beats with rlast on the fifth: the error rises on its fourth beat, the count
+  // runs a beat ahead from there, and the job ends with its last beat left on the bus
+  task automatic test_rlast_long();
+    logic [31:0] data;
+    longint deadline;
+    load_case("next");
+    place_job(32'h0011_0000, 32'h0013_0000, 32'h0015_0000);
+    read_shape_burst[0] = 80;
+    read_shape_beats[0] = 5;
+    read_shape_last[0] = 4;
+    program_job();
+    reg_write(IRQ_EN, 32'h2);
+    start_job();
+    expect_read_error("five-beat burst", 40);
+
+    deadline = $realtime + 60000;
+    do begin
+      hclk_cycles(50);
+      reg_read(STATUS, data);
+    end while (data[BUSY] && $realtime < deadline);
+    if (data[BUSY] || !data[DONE] || !data[AXI_ERR]) begin
+      fail($sformatf("five-beat burst: STATUS %08h at the end of the job", data));
+    end
+    hclk_cycles(50);
+    if (rd_axi_rvalid !== 1'b1 || rd_axi_rready !== 1'b0 || read_outstanding != 1) begin
+      fail($sformatf("five-beat burst: rvalid %b, rready %b and %0d read bursts outstanding after the job",
+                     rd_axi_rvalid, rd_axi_rready, read_outstanding));
+    end
+
+    reset_after_read_error("five-beat burst");
+    slaves_idle_settings();
+    load_case("small");
+    place_job(32'h0001_0000, 32'h0003_0000, 32'h0005_0000);
+    run_job("job after the five-beat burst");
+  endtask
+
+  task automatic run_test(string name);
+    case (name)
+      "workload": test_workload();
+      "edges": test_edges();
+      "flat": test_flat();
+      "hreset": test_hreset();
+      "reset": test_core_reset();
+      "burst": test_burst_reset();
+      "lock": test_lock_loss();
+      "first": test_first_access();
+      "registers": test_registers();
+      "pll": test_pll();
+      "errors": test_axi_errors();
+      "irq": test_irq_collision();
+      "rlast_flag": test_rlast_flag();
+      "rlast_short": test_rlast_short();
+      "rlast_long": test_rlast_long();
+      default: fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
+  // +then= runs a second test after the first, from the state in which the first left the engine
   initial begin
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
     end
+    if (!$value$plusargs("then=%s", then_name)) begin
+      then_name = "";
+    end
     if (!$value$plusargs("seed=%d", seed)) begin
       seed = 1;
     end
@@ -1879,6 +2142,8 @@
     wvalid_held = 1'b0;
     read_bursts = 0;
     read_outstanding = 0;
+    master_beat = 0;
+    first_read_fault = 0;
     write_outstanding = 0;
     data_burst = 0;
     write_beat = 0;
@@ -1913,24 +2178,15 @@
     wr_axi_bvalid = 1'b0;
     wr_axi_bresp = OKAY;
 
-    $display("sgm_engine_tb: test %s, seed %0d, ref_clk %0.3f ns", test_name, seed, ref_period_ns);
+    $display("sgm_engine_tb: test %s%s, seed %0d, ref_clk %0.3f ns", test_name,
+             then_name == "" ? "" : {" then ", then_name}, seed, ref_period_ns);
     power_up();
 
-    case (test_name)
-      "workload": test_workload();
-      "edges": test_edges();
-      "flat": test_flat();
-      "hreset": test_hreset();
-      "reset": test_core_reset();
-      "burst": test_burst_reset();
-      "lock": test_lock_loss();
-      "first": test_first_access();
-      "registers": test_registers();
-      "pll": test_pll();
-      "errors": test_axi_errors();
-      "irq": test_irq_collision();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    run_test(test_name);
+    if (then_name != "") begin
+      slaves_idle_settings();
+      run_test(then_name);
+    end
 
     // nothing moves after the last job
     hclk_cycles(50);
