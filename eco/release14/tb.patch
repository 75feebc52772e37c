diff -ruN a/tb/sgm_engine_probes.sv b/tb/sgm_engine_probes.sv
--- a/tb/sgm_engine_probes.sv
+++ b/tb/sgm_engine_probes.sv
@@ -0,0 +1,33 @@
+// Probes inside the engine for make's runs of the bench on release 1.4. Sign-off's bench may not
+// reach inside the design, so this file is never one of its sources.
+
+// The PLL's setup pins, through a bind into its model, which keeps its pin names in the netlists
+module sgm_engine_probe_pll (
+  input wire       pwrdn,
+  input wire [6:0] fbdiv
+);
+
+  always @(pwrdn or fbdiv) begin
+    sgm_engine_tb.pll_pins_changed(pwrdn, fbdiv);
+  end
+
+endmodule
+
+// Partition 0's row credits, sampled just after each core_clk edge
+module sgm_engine_probe_credit;
+
+  always @(posedge sgm_engine_tb.core_clk_out) begin
+    #0.1;
+    if (sgm_engine_tb.dut.u_part_nw.vec_credit === 1'b1) begin
+      sgm_engine_tb.partition_credit();
+    end
+  end
+
+endmodule
+
+bind sgm_pll sgm_engine_probe_pll u_probe_pll (
+  .pwrdn (pwrdn),
+  .fbdiv (fbdiv)
+);
+
+bind sgm_engine_tb sgm_engine_probe_credit u_probe_credit ();
diff -ruN a/tb/sgm_engine_tb.sv b/tb/sgm_engine_tb.sv
--- a/tb/sgm_engine_tb.sv
+++ b/tb/sgm_engine_tb.sv
@@ -694,6 +694,88 @@
     end
   end
 
+  // The core clock keeps its period while the core is out of reset, since the PLL's setup pins may
+  // change only while it is powered down, without lock. Two intervals are compared only when
+  // bridge_rst_n and test_mode, which switches the PLL's bypass, held still through both. An
+  // interval over 12 ns, longer than any period, is a stop.
+  realtime clock_edge;
+  realtime clock_interval;
+  realtime bridge_change;
+  realtime test_mode_change;
+  int clock_stops;
+
+  always @(bridge_rst_n) begin
+    bridge_change = $realtime;
+  end
+
+  always @(test_mode) begin
+    test_mode_change = $realtime;
+  end
+
+  always @(posedge core_clk_out) begin
+    realtime interval;
+    interval = $realtime - clock_edge;
+    if (clock_edge > 0.0 && interval > 12.0) begin
+      clock_stops++;
+    end
+    if (clock_interval > 0.0 && bridge_rst_n === 1'b1 && test_mode === 1'b0
+        && bridge_change < clock_edge - clock_interval && test_mode_change < clock_edge - clock_interval
+        && (interval < 0.98 * clock_interval || interval > 1.02 * clock_interval)) begin
+      fail($sformatf("core clock period changed from %0.3f to %0.3f ns out of reset", clock_interval, interval));
+    end
+    clock_interval = clock_edge > 0.0 ? interval : 0.0;
+    clock_edge = $realtime;
+  end
+
+  // The PLL's setup pins and partition 0's row credits, from probes that make's runs of release 1.4
+  // bind in (tb/sgm_engine_probes.sv). Sign-off's runs have no probes, since its bench may not reach
+  // inside the design. fbdiv moves only while pwrdn has been high since an earlier instant, and pwrdn
+  // never falls in the instant of a move.
+  bit pins_watched;
+  bit credits_watched;
+  longint last_credit_cycle;
+  logic pll_pwrdn_pin;
+  logic [6:0] pll_fbdiv_pin;
+  realtime pwrdn_rise_time;
+  realtime pwrdn_fall_time;
+  realtime fbdiv_move_time;
+  int pwrdn_rises;
+  int pwrdn_falls;
+  int fbdiv_moves;
+
+  function automatic void partition_credit();
+    credits_watched = 1'b1;
+    last_credit_cycle = core_cycle;
+  endfunction
+
+  function automatic void pll_pins_changed(logic pwrdn, logic [6:0] fbdiv);
+    pins_watched = 1'b1;
+    if (!$isunknown({pll_pwrdn_pin, pll_fbdiv_pin, pwrdn, fbdiv})) begin
+      if (fbdiv !== pll_fbdiv_pin) begin
+        fbdiv_moves++;
+        fbdiv_move_time = $realtime;
+        if (pll_pwrdn_pin !== 1'b1 || pwrdn !== 1'b1 || pwrdn_rise_time >= $realtime) begin
+          fail($sformatf("PLL fbdiv moved from %0d to %0d with pwrdn %b (last rise at %0.3f ns)", pll_fbdiv_pin,
+                         fbdiv, pwrdn, pwrdn_rise_time));
+        end
+      end
+      if (pwrdn !== pll_pwrdn_pin) begin
+        if (pwrdn) begin
+          pwrdn_rises++;
+          pwrdn_rise_time = $realtime;
+        end else begin
+          pwrdn_falls++;
+          pwrdn_fall_time = $realtime;
+          if (fbdiv_move_time == $realtime) begin
+            fail($sformatf("PLL pwrdn fell in the instant fbdiv moved to %0d", fbdiv));
+          end
+        end
+      end
+    end
+    pll_pwrdn_pin = pwrdn;
+    pll_fbdiv_pin = fbdiv;
+  endfunction
+
   function automatic void expect_bridge_reset(logic level, string when);
     if (bridge_rst_n !== level) begin
       fail($sformatf("bridge_rst_n %b %s, expected %b", bridge_rst_n, when, level));
@@ -975,9 +1057,11 @@
     end
   endtask
 
-  // PLL_CTRL from its default to another FBDIV: power down, new FBDIV, power up
+  // PLL_CTRL to another FBDIV: power down at the present FBDIV, new FBDIV, power up
   task automatic pll_setup(logic [6:0] fbdiv);
-    reg_write(PLL_CTRL, 32'h0000_0a01);
+    logic [31:0] data;
+    reg_read(PLL_CTRL, data);
+    reg_write(PLL_CTRL, data | 32'h1);
     reg_write(PLL_CTRL, {17'd0, fbdiv, 8'h01});
     reg_write(PLL_CTRL, {17'd0, fbdiv, 8'h00});
     wait_core_ready();
@@ -1002,6 +1086,124 @@
     end
   endtask
 
+  // The paths run down and to the right within a strip, so the top-left corner of a case is a case
+  // of its own, for a width of 64 + 48 k, whose last strip ends where the wider image's strip does.
+  task automatic crop_case(int new_width, int new_height);
+    int from;
+    int to;
+    for (int y = 0; y < new_height; y++) begin
+      for (int q = 0; q < new_width / 4; q++) begin
+        from = y * (width / 4) + q;
+        to = y * (new_width / 4) + q;
+        left_mem[to] = left_mem[from];
+        right_mem[to] = right_mem[from];
+        expected_map[to] = expected_map[from];
+      end
+    end
+    width = new_width;
+    height = new_height;
+  endtask
+
+  // BUSY and PENDING both low
+  task automatic wait_idle(string label, int limit_us);
+    logic [31:0] data;
+    longint deadline;
+    deadline = $realtime + limit_us * 1000;
+    do begin
+      hclk_cycles(20);
+      reg_read(STATUS, data);
+    end while ((data[BUSY] || data[PENDING]) && $realtime < deadline);
+    if (data[BUSY] || data[PENDING]) begin
+      fail($sformatf("%s: STATUS %08h after %0d us", label, data, limit_us));
+    end
+  endtask
+
+  // A write whose data phase hresetn cuts short: address phase in cycle 0, the wait state in
+  // cycle 1, and hresetn driven low in cycle 2, the one in which hreadyout is high, so that it is
+  // sampled low at the edge that would end the data phase. It stays low for two cycles.
+  task automatic write_cut_by_hresetn(logic [7:0] address, logic [31:0] data);
+    ahb_hsel = 1'b1;
+    ahb_htrans = 2'b10;
+    ahb_haddr = address;
+    ahb_hwrite = 1'b1;
+    ahb_hsize = 3'd2;
+    do begin
+      @(posedge hclk);
+    end while (ahb_hready !== 1'b1);
+    @(negedge hclk);
+    ahb_hsel = 1'b0;
+    ahb_htrans = 2'b00;
+    ahb_hwdata = data;
+    @(negedge hclk);
+    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
+      fail($sformatf("write %08h to %02h: hreadyout %b hresp %b after its wait state", data, address,
+                     ahb_hreadyout, ahb_hresp));
+    end
+    hresetn = 1'b0;
+    hclk_cycles(2);
+    hresetn = 1'b1;
+  endtask
+
+  // A write, and a read whose address phase is in the write's last cycle, or in both of its data
+  // phase's cycles when early is set
+  task automatic write_then_read(logic [7:0] write_address, logic [31:0] wdata, logic [7:0] read_address,
+                                 bit early, output logic [31:0] rdata);
+    ahb_hsel = 1'b1;
+    ahb_htrans = 2'b10;
+    ahb_haddr = write_address;
+    ahb_hwrite = 1'b1;
+    ahb_hsize = 3'd2;
+    do begin
+      @(posedge hclk);
+    end while (ahb_hready !== 1'b1);
+    @(negedge hclk);
+    ahb_hwdata = wdata;
+    ahb_hsel = early;
+    ahb_htrans = early ? 2'b10 : 2'b00;
+    ahb_haddr = read_address;
+    ahb_hwrite = 1'b0;
+    @(posedge hclk);
+    if (ahb_hreadyout !== 1'b0) begin
+      fail($sformatf("write to %02h ahead of a read: no wait state", write_address));
+    end
+    @(negedge hclk);
+    ahb_hsel = 1'b1;
+    ahb_htrans = 2'b10;
+    @(posedge hclk);
+    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
+      fail($sformatf("write to %02h ahead of a read: hreadyout %b hresp %b", write_address, ahb_hreadyout,
+                     ahb_hresp));
+    end
+    @(negedge hclk);
+    ahb_hsel = 1'b0;
+    ahb_htrans = 2'b00;
+    ahb_hwdata = next_random(MASTER);
+    @(posedge hclk);
+    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
+      fail($sformatf("read of %02h after a write: hreadyout %b hresp %b", read_address, ahb_hreadyout, ahb_hresp));
+    end
+    rdata = ahb_hrdata;
+    @(negedge hclk);
+  endtask
+
+  // FBDIV 10, from whatever an earlier test left
+  task automatic pll_default();
+    logic [31:0] data;
+    reg_read(PLL_CTRL, data);
+    if (data !== 32'h0000_0a00) begin
+      pll_setup(10);
+    end
+  endtask
+
+  // a core reset that leaves no DONE behind
+  task automatic pulse_core_reset();
+    #0.3;
+    rst_n = 1'b0;
+    hclk_cycles(2);
+    rst_n = 1'b1;
+    wait_core_ready();
+  endtask
+
   // Runs
 
   // Eight strips run in two rounds over the four partitions. The figure counts the
@@ -1212,7 +1414,7 @@
 
     // START committed at FBDIV 8, then an rst_n pulse of 0.5 or 20 ns early or late in the next
     // hclk cycle: the request is dropped whatever the width, no job starts, STATUS shows the
-    // reset for two hclk edges, and PLL_CTRL and the core clock are back at their defaults
+    // reset for two hclk edges, and PLL_CTRL and the core clock keep FBDIV 8
     for (int pulse = 0; pulse < 4; pulse++) begin
       pll_setup(7'd8);
       fork
@@ -1231,15 +1433,16 @@
         fail($sformatf("START refused before the rst_n pulse %0d", pulse));
       end
       expect_reset_seen($sformatf("rst_n pulse %0d", pulse));
-      reg_expect(PLL_CTRL, 32'h0000_0a00);
+      reg_expect(PLL_CTRL, 32'h0000_0800);
       hclk_cycles(10);
       wait_core_ready();
       core_period(period);
-      if (period < 0.99 || period > 1.01) begin
-        fail($sformatf("core clock period %0.3f ns after rst_n pulse %0d, expected 1.000", period, pulse));
+      if (period < 1.24 || period > 1.26) begin
+        fail($sformatf("core clock period %0.3f ns after rst_n pulse %0d, expected 1.250", period, pulse));
       end
       expect_no_job(200);
     end
+    pll_setup(10);
 
     // A 0.5 ns rst_n pulse zero to five hclk cycles after START, so one of them meets the
     // acknowledge: the job is dropped or aborted and the handshake is over at once.
@@ -1521,7 +1724,7 @@
     start_job();
 
     // The handshake takes two synchronizer round trips of at least two hclk cycles each, so
-    // PENDING shows in reads at the second and fourth edge after the START commits.
+    // PENDING shows in reads at the first and third edge after the START takes effect.
     for (int i = 0; i < 2; i++) begin
       reg_read(STATUS, data);
       if (!data[PENDING]) begin
@@ -1588,7 +1791,8 @@
 
   // IRQ_STATUS.DONE cleared in the hclk cycle in which the core sets it: the set wins. The clear
   // is swept over the cycles after the last write response, and irq just before and just after
-  // the write's commit edge tells whether DONE came before, with or after the clear.
+  // the edge that ends the write's data phase, where it takes effect, tells whether DONE came
+  // before, with or after the clear.
   task automatic test_irq_collision();
     logic [31:0] data;
     bit irq_before_commit;
@@ -1614,7 +1818,7 @@
           reg_write(IRQ_STATUS, 32'h1);
         end
         begin
-          @(negedge hclk);
+          hclk_cycles(2);
           irq_before_commit = irq;
           @(negedge hclk);
           irq_after_commit = irq;
@@ -1715,21 +1919,34 @@
     wait_done(60);
     check_job("job at FBDIV 8 across hresetn");
 
-    // rst_n returns PLL_CTRL to its default
+    // rst_n alone keeps PLL_CTRL and the core clock
     #0.3;
     rst_n = 1'b0;
     hclk_cycles(6);
-    reg_expect(PLL_CTRL, 32'h0000_0a00);
+    reg_expect(PLL_CTRL, 32'h0000_0800);
     rst_n = 1'b1;
     wait_core_ready();
     @(posedge core_clk_out);
     first_edge = $realtime;
     repeat (16) @(posedge core_clk_out);
     period = ($realtime - first_edge) / 16.0;
-    if (period < 0.99 || period > 1.01) begin
-      fail($sformatf("core clock period %0.3f ns after rst_n, expected 1.000", period));
+    if (period < 1.24 || period > 1.26) begin
+      fail($sformatf("core clock period %0.3f ns after rst_n, expected 1.250", period));
     end
     @(negedge hclk);
+
+    // both resets return PLL_CTRL to its default
+    rst_n = 1'b0;
+    hresetn = 1'b0;
+    hclk_cycles(4);
+    hresetn = 1'b1;
+    rst_n = 1'b1;
+    wait_core_ready();
+    reg_expect(PLL_CTRL, 32'h0000_0a00);
+    core_period(period);
+    if (period < 0.99 || period > 1.01) begin
+      fail($sformatf("core clock period %0.3f ns after both resets, expected 1.000", period));
+    end
     load_case("next");
     place_job(32'h0011_0000, 32'h0013_0000, 32'h0015_0000);
     run_job("job at FBDIV 10");
@@ -2092,6 +2309,446 @@
     run_job("job after the five-beat burst");
   endtask
 
+  // Resets and the PLL (release 1.4)
+
+  // A write takes effect at the edge that ends its data phase, so one whose data phase hresetn cuts
+  // short changes nothing: a cut START runs no job, at FBDIV 10 and at FBDIV 2, and a cut power-down
+  // leaves the PLL running. A read in the last cycle of a write still returns the new value.
+  task automatic test_write_edge();
+    logic [31:0] data;
+    int rises;
+    int fbdiv;
+
+    pll_default();
+    load_case("tiny");
+    crop_case(64, 1);
+    place_job(32'h0002_0000, 32'h0004_0000, 32'h0006_0000);
+    pulse_core_reset();
+
+    for (int round = 0; round < 2; round++) begin
+      fbdiv = round == 0 ? 10 : 2;
+      if (fbdiv != 10) begin
+        pll_setup(7'(fbdiv));
+      end
+      program_job();
+      clear_job_memory();
+      reset_counters();
+      job_open = 1'b0;
+      write_cut_by_hresetn(CTRL, 32'h1);
+      hclk_cycles(200);
+      reg_read(STATUS, data);
+      if (data[BUSY] || data[PENDING] || data[DONE] || read_bursts > 0 || address_count > 0) begin
+        fail($sformatf("START cut short by hresetn at FBDIV %0d: STATUS %08h, %0d read and %0d write bursts", fbdiv,
+                       data, read_bursts, address_count));
+        wait_idle("job of a START cut short", 100);
+      end
+    end
+    pll_setup(10);
+
+    // the PLL keeps running when hresetn cuts a power-down write short
+    rises = pwrdn_rises;
+    write_cut_by_hresetn(PLL_CTRL, 32'h0000_0a01);
+    hclk_cycles(4);
+    reg_read(PLL_CTRL, data);
+    if (data !== 32'h0000_0a00 || pwrdn_rises != rises) begin
+      fail($sformatf("power-down cut short by hresetn: PLL_CTRL %08h, pwrdn rose %0d times", data,
+                     pwrdn_rises - rises));
+    end
+    if (data[0]) begin
+      reg_write(PLL_CTRL, 32'h0000_0a00);
+    end
+    wait_core_ready();
+
+    // reads right after writes, and PENDING right after START
+    write_then_read(LEFT_BASE, left_base, LEFT_BASE, 1'b0, data);
+    if (data !== left_base) begin
+      fail($sformatf("LEFT_BASE reads %08h in the last cycle of its write of %08h", data, left_base));
+    end
+    write_then_read(SIZE, 32'h0002_0070, SIZE, 1'b1, data);
+    if (data !== 32'h0002_0070) begin
+      fail($sformatf("SIZE reads %08h in the last cycle of its write of 00020070", data));
+    end
+    write_then_read(IRQ_EN, 32'h2, IRQ_EN, 1'b0, data);
+    if (data !== 32'h2) begin
+      fail($sformatf("IRQ_EN reads %08h in the last cycle of its write of 2", data));
+    end
+    reg_write(IRQ_EN, 32'h0);
+    program_job();
+    clear_job_memory();
+    reset_counters();
+    reg_write(IRQ_STATUS, 32'h3);
+    job_open = 1'b1;
+    write_then_read(CTRL, 32'h1, STATUS, 1'b0, data);
+    if (!data[PENDING]) begin
+      fail($sformatf("STATUS %08h read in the last cycle of START", data));
+    end
+    wait_done(60);
+    check_job("job whose START met a STATUS read");
+  endtask
+
+  // START completed, then hresetn at the first, second or third hclk edge after it, with core_clk
+  // from 100 MHz to 1 GHz. The job that runs, if any, must be the programmed one: a job from the
+  // default registers reads and writes at 0, outside the programmed buffers.
+  task automatic test_start_hreset();
+    int fbdiv [0:10] = '{1, 2, 2, 2, 3, 3, 3, 5, 6, 7, 10};
+    int cut [0:10] = '{2, 1, 2, 3, 1, 2, 3, 1, 1, 1, 1};
+    string label;
+
+    load_case("tiny");
+    crop_case(64, 1);
+    for (int c = 0; c < 11; c++) begin
+      label = $sformatf("FBDIV %0d, hresetn at hclk edge %0d after START", fbdiv[c], cut[c]);
+      if (c == 0 || fbdiv[c] != fbdiv[c - 1]) begin
+        pll_setup(7'(fbdiv[c]));
+      end
+      place_job(32'h0002_0000, 32'h0004_0000, 32'h0006_0000);
+      program_job();
+      start_job();
+      hclk_cycles(cut[c] - 1);
+      hresetn = 1'b0;
+      hclk_cycles(2);
+      hresetn = 1'b1;
+      wait_idle(label, 100);
+      job_open = 1'b0;
+      if (read_bursts > 0 || address_count > 0) begin
+        check_job(label);
+      end else begin
+        note($sformatf("%s: no job", label));
+      end
+      place_job(32'h0012_0000, 32'h0014_0000, 32'h0016_0000);
+      run_job($sformatf("next job at FBDIV %0d", fbdiv[c]));
+    end
+    pll_setup(10);
+  endtask
+
+  // Every error response sets ERR, not only the first of a job: SLVERR on the first and the tenth
+  // write response, with ERR cleared between them, then SLVERR on an early and a late read burst
+  task automatic test_error_again();
+    int faults;
+    int total;
+
+    load_case("small");
+    crop_case(112, 2);
+    place_job(32'h0001_0000, 32'h0003_0000, 32'h0005_0000);
+    write_error_burst[0] = 0;
+    write_error_resp[0] = SLVERR;
+    write_error_burst[1] = 9;
+    write_error_resp[1] = SLVERR;
+    program_job();
+    reg_write(IRQ_EN, 32'h2);
+    start_job();
+    while (irq !== 1'b1 && write_bursts < 10) @(negedge hclk);
+    if (irq !== 1'b1) fail("no ERR interrupt after the first write response");
+    reg_expect(IRQ_STATUS, 32'h2);
+    reg_write(IRQ_STATUS, 32'h2);
+    reg_expect(IRQ_STATUS, 32'h0);
+    if (write_bursts >= 10) begin
+      fail($sformatf("%0d write responses in before ERR was cleared", write_bursts));
+    end
+    hclk_cycles(1);
+    if (irq !== 1'b0) fail("irq high after ERR was cleared");
+    while (write_bursts < 10) @(negedge hclk);
+    for (int cycle = 0; cycle < 40 && irq !== 1'b1; cycle++) @(negedge hclk);
+    if (irq !== 1'b1) fail("no ERR interrupt after SLVERR on the tenth write response, with ERR cleared");
+    reg_expect(IRQ_STATUS, 32'h2, 32'h2);
+    wait_done(60);
+    check_job("job with SLVERR on the first and tenth write responses");
+
+    slaves_idle_settings();
+    load_case("small");
+    place_job(32'h0011_0000, 32'h0013_0000, 32'h0015_0000);
+    clear_job_memory();
+    total = job_read_bursts();
+    read_error_burst[0] = 4;
+    read_error_resp[0] = SLVERR;
+    read_error_burst[1] = total - 10;
+    read_error_resp[1] = SLVERR;
+    program_job();
+    reg_write(IRQ_EN, 32'h2);
+    start_job();
+    while (irq !== 1'b1 && read_bursts < total) @(negedge hclk);
+    if (irq !== 1'b1) fail("no ERR interrupt after the first read error");
+
+    // every beat of the burst is in error, so ERR is cleared once all four have been taken
+    while (read_faults < 4) @(negedge hclk);
+    hclk_cycles(8);
+    reg_write(IRQ_STATUS, 32'h2);
+    reg_expect(IRQ_STATUS, 32'h0);
+    faults = read_faults;
+    if (read_bursts > total - 10) begin
+      fail($sformatf("read burst %0d issued before ERR was cleared", read_bursts));
+    end
+    while (read_faults == faults) @(negedge hclk);
+    for (int cycle = 0; cycle < 40 && irq !== 1'b1; cycle++) @(negedge hclk);
+    if (irq !== 1'b1) fail($sformatf("no ERR interrupt after SLVERR on read burst %0d, with ERR cleared", total - 10));
+    reg_expect(IRQ_STATUS, 32'h2, 32'h2);
+    wait_done(60);
+    check_job("job with SLVERR on an early and a late read burst");
+  endtask
+
+  // rst_n pulses of 20 to 900 ps that hold no core_clk edge, two or twelve cycles after 16 write
+  // bursts came to wait for their responses. The core is reset at once, so nothing of the aborted
+  // job goes out afterwards, held responses or not.
+  task automatic test_short_pulse();
+    real width_ns [0:9] = '{0.02, 0.02, 0.02, 0.06, 0.15, 0.3, 0.3, 0.5, 0.7, 0.9};
+    real phase_ns [0:9] = '{0.05, 0.48, 0.93, 0.3, 0.7, 0.1, 0.6, 0.25, 0.05, 0.05};
+    longint pulse_cycle;
+    int delay;
+    int address_valid;
+    int data_valid;
+    int read_valid;
+
+    pll_default();
+    load_case("small");
+    crop_case(112, 4);
+    for (int pulse = 0; pulse < 20; pulse++) begin
+      delay = pulse < 10 ? 2 : 12;
+      slaves_idle_settings();
+      write_latency = 1000000;
+      place_job(32'h0001_0000, 32'h0003_0000, 32'h0005_0000);
+      program_job();
+      start_job();
+      wait (write_outstanding == 16);
+      repeat (delay) @(posedge core_clk_out);
+      pulse_cycle = core_cycle;
+      #(phase_ns[pulse % 10]);
+      rst_n = 1'b0;
+      #(width_ns[pulse % 10]);
+      rst_n = 1'b1;
+      job_open = 1'b0;
+      write_latency = 12;
+      address_valid = 0;
+      data_valid = 0;
+      read_valid = 0;
+      repeat (400) begin
+        @(posedge core_clk_out);
+        address_valid += wr_axi_awvalid;
+        data_valid += wr_axi_wvalid;
+        read_valid += rd_axi_arvalid;
+      end
+      if (core_cycle != pulse_cycle + 400) begin
+        fail($sformatf("rst_n pulse %0d held a core_clk edge", pulse));
+      end
+      if (address_valid + data_valid + read_valid > 0) begin
+        fail($sformatf("rst_n pulse of %0.0f ps, %0.2f ns after the edge %0d cycles after 16 writes waited: %0d cycles of awvalid, %0d of wvalid, %0d of arvalid after it",
+                       1000.0 * width_ns[pulse % 10], phase_ns[pulse % 10], delay, address_valid, data_valid, read_valid));
+      end
+      @(negedge hclk);
+      wait_core_ready();
+      expect_no_job(20);
+    end
+
+    slaves_idle_settings();
+    place_job(32'h0011_0000, 32'h0013_0000, 32'h0015_0000);
+    run_job("job after the short rst_n pulses");
+  endtask
+
+  // A 300 ps rst_n pulse between two core_clk edges, placed so that the second edge after it is the
+  // one at which partition 0 registers a row credit, one row period after the last. A job 64 wide
+  // runs on partition 0 alone, and each credit frees the slot of the row four ahead, whose first read
+  // burst the spine issues 13 core cycles later (releases 1.3 and 1.4). The credit is placed from
+  // those bursts, since the bench may not look inside, and the pulse is also moved two edges earlier
+  // and one later. The next job on the partition must come out exact every time.
+  task automatic test_credit_pulse();
+    longint row_cycle [0:1];
+    int period;
+
+    pll_default();
+    for (int shift = -2; shift <= 1; shift++) begin
+      load_case("work");
+      crop_case(64, 12);
+      place_job(32'h0010_0000, 32'h0030_0000, 32'h0050_0000);
+      read_latency_min = 30;
+      read_latency_max = 30;
+      program_job();
+      start_job();
+
+      // first bursts of rows 5 and 6, against the credits of rows 1 and 2
+      for (int row = 0; row < 2; row++) begin
+        while (right_reads[5 + row][0] == 0) begin
+          @(posedge core_clk_out);
+          #0.1;
+        end
+        row_cycle[row] = core_cycle;
+      end
+      period = int'(row_cycle[1] - row_cycle[0]);
+      if (credits_watched && last_credit_cycle != row_cycle[1] - 13) begin
+        fail($sformatf("row credit of partition 0 at core cycle %0d, placed from the bursts at %0d",
+                       last_credit_cycle, row_cycle[1] - 13));
+      end
+      repeat (period - 15 + shift) @(posedge core_clk_out);
+      #0.35;
+      rst_n = 1'b0;
+      #0.3;
+      rst_n = 1'b1;
+      job_open = 1'b0;
+      @(negedge hclk);
+      wait_core_ready();
+      expect_no_job(50);
+
+      crop_case(64, 8);
+      place_job(32'h0011_0000, 32'h0031_0000, 32'h0051_0000);
+      run_job($sformatf("64 x 8 job after an rst_n pulse, with a row credit due at the edge %0d after it", 2 - shift));
+    end
+  endtask
+
+  // every core_clk period for a while, against the one expected
+  task automatic watch_period(realtime expected, int edges, string label);
+    realtime last_edge;
+    realtime period;
+    int bad;
+    realtime worst;
+    bad = 0;
+    @(posedge core_clk_out);
+    last_edge = $realtime;
+    repeat (edges) begin
+      @(posedge core_clk_out);
+      period = $realtime - last_edge;
+      last_edge = $realtime;
+      if (period < 0.99 * expected || period > 1.01 * expected) begin
+        bad++;
+        worst = period;
+      end
+    end
+    if (bad > 0) begin
+      fail($sformatf("%s: %0d core_clk periods of %0d off %0.3f ns, one of %0.3f ns", label, bad, edges, expected,
+                     worst));
+    end
+  endtask
+
+  // rst_n alone and lost lock keep PLL_CTRL, the PLL's pins and the core clock. Both resets together
+  // power the PLL down, return FBDIV to 10 while it is down and power it up again, and PLL_CTRL
+  // refuses writes while that restart is under way. The pins are judged where a probe reports them,
+  // and the core clock's stops and periods always.
+  task automatic test_pll_pins();
+    logic [31:0] data;
+    bit error;
+    int moves;
+    int rises;
+    int falls;
+    int stops;
+    realtime start;
+
+    pll_setup(8);
+    reg_expect(PLL_CTRL, 32'h0000_0800);
+    moves = fbdiv_moves;
+    rises = pwrdn_rises;
+    stops = clock_stops;
+    @(negedge hclk);
+    #0.3;
+    fork
+      begin
+        rst_n = 1'b0;
+        #10.0;
+        rst_n = 1'b1;
+      end
+      begin
+        watch_period(1.25, 320, "rst_n at FBDIV 8");
+      end
+    join
+    @(negedge hclk);
+    wait_core_ready();
+    reg_expect(PLL_CTRL, 32'h0000_0800);
+    if (clock_stops != stops) begin
+      fail("core clock stopped at rst_n with FBDIV 8");
+    end
+    if (pins_watched && (fbdiv_moves != moves || pwrdn_rises != rises || pll_fbdiv_pin !== 7'd8)) begin
+      fail($sformatf("rst_n at FBDIV 8: fbdiv pins %0d, moved %0d times, pwrdn rose %0d times", pll_fbdiv_pin,
+                     fbdiv_moves - moves, pwrdn_rises - rises));
+    end
+    load_case("small");
+    place_job(32'h0001_0000, 32'h0003_0000, 32'h0005_0000);
+    run_job("job at FBDIV 8 after rst_n");
+
+    sgm_pll_env::lose_lock = 1'b1;
+    hclk_cycles(50);
+    sgm_pll_env::lose_lock = 1'b0;
+    @(negedge hclk);
+    wait_core_ready();
+    reg_expect(PLL_CTRL, 32'h0000_0800);
+    watch_period(1.25, 64, "lock lost at FBDIV 8");
+    @(negedge hclk);
+
+    // rst_n with the PLL powered down
+    reg_write(PLL_CTRL, 32'h0000_0801);
+    hclk_cycles(4);
+    #0.3;
+    rst_n = 1'b0;
+    #10.0;
+    rst_n = 1'b1;
+    hclk_cycles(10);
+    reg_expect(PLL_CTRL, 32'h0000_0801);
+    if (pins_watched && (pll_pwrdn_pin !== 1'b1 || pll_fbdiv_pin !== 7'd8)) begin
+      fail($sformatf("rst_n with the PLL powered down: pins pwrdn %b fbdiv %0d", pll_pwrdn_pin, pll_fbdiv_pin));
+    end
+    reg_write(PLL_CTRL, 32'h0000_0800);
+    wait_core_ready();
+    watch_period(1.25, 64, "power-up after rst_n with the PLL powered down");
+    @(negedge hclk);
+
+    // both resets at FBDIV 8: the clock stops, and starts again at 1 GHz
+    moves = fbdiv_moves;
+    rises = pwrdn_rises;
+    falls = pwrdn_falls;
+    stops = clock_stops;
+    start = $realtime;
+    rst_n = 1'b0;
+    hresetn = 1'b0;
+    hclk_cycles(4);
+    rst_n = 1'b1;
+    hresetn = 1'b1;
+    wait_core_ready();
+    if (clock_stops == stops) begin
+      fail("core clock never stopped for both resets at FBDIV 8");
+    end
+    if (pins_watched) begin
+      if (pwrdn_rises != rises + 1 || fbdiv_moves != moves + 1 || pwrdn_falls != falls + 1) begin
+        fail($sformatf("both resets at FBDIV 8: pwrdn rose %0d and fell %0d times, fbdiv moved %0d times",
+                       pwrdn_rises - rises, pwrdn_falls - falls, fbdiv_moves - moves));
+      end else if (!(start <= pwrdn_rise_time && pwrdn_rise_time < fbdiv_move_time && fbdiv_move_time < pwrdn_fall_time)) begin
+        fail($sformatf("both resets at FBDIV 8: pwrdn rose at %0.3f ns, fbdiv moved at %0.3f ns, pwrdn fell at %0.3f ns",
+                       pwrdn_rise_time, fbdiv_move_time, pwrdn_fall_time));
+      end
+      if (pll_fbdiv_pin !== 7'd10) begin
+        fail($sformatf("fbdiv pins %0d after both resets", pll_fbdiv_pin));
+      end
+    end
+    reg_expect(PLL_CTRL, 32'h0000_0a00);
+    watch_period(1.0, 64, "after both resets");
+    @(negedge hclk);
+
+    // Both resets for one hclk edge, and a power-down write from the first cycle after hresetn
+    // rises, with rst_n still low. Where the pins are watched, it must be refused if the restart is
+    // under way through its wait state, in which the slave checks it.
+    pll_setup(8);
+    rises = pwrdn_rises;
+    rst_n = 1'b0;
+    hresetn = 1'b0;
+    @(negedge hclk);
+    hresetn = 1'b1;
+    start = $realtime + 0.5 * HCLK_NS;
+    ahb_transfer(1'b1, PLL_CTRL, 3'd2, 32'h0000_0a01, data, error);
+    rst_n = 1'b1;
+    hclk_cycles(2);
+    if (pins_watched && pwrdn_rises > rises && pwrdn_rise_time < start && pwrdn_fall_time >= start + HCLK_NS) begin
+      if (!error) begin
+        fail($sformatf("PLL_CTRL write taken during the restart, whose pwrdn fell at %0.3f ns", pwrdn_fall_time));
+      end
+    end else begin
+      note($sformatf("PLL_CTRL write after one edge of both resets %s, not judged: pins %swatched, pwrdn rose %0d times",
+                     error ? "refused" : "taken", pins_watched ? "" : "not ", pwrdn_rises - rises));
+    end
+    reg_read(PLL_CTRL, data);
+    if (data[0]) begin
+      reg_write(PLL_CTRL, 32'h0000_0a00);
+    end
+    wait_core_ready();
+    reg_expect(PLL_CTRL, 32'h0000_0a00);
+    load_case("next");
+    place_job(32'h0011_0000, 32'h0013_0000, 32'h0015_0000);
+    run_job("job after both resets");
+  endtask
+
   task automatic run_test(string name);
     case (name)
       "workload": test_workload();
@@ -2109,6 +2766,12 @@
       "rlast_flag": test_rlast_flag();
       "rlast_short": test_rlast_short();
       "rlast_long": test_rlast_long();
+      "write_edge": test_write_edge();
+      "start_hreset": test_start_hreset();
+      "error_again": test_error_again();
+      "short_pulse": test_short_pulse();
+      "credit_pulse": test_credit_pulse();
+      "pll_pins": test_pll_pins();
       default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
@@ -2149,6 +2812,22 @@
     write_beat = 0;
     address_count = 0;
     write_beats_total = 0;
+    clock_edge = 0.0;
+    clock_interval = 0.0;
+    bridge_change = 0.0;
+    test_mode_change = 0.0;
+    clock_stops = 0;
+    pins_watched = 1'b0;
+    credits_watched = 1'b0;
+    last_credit_cycle = 0;
+    pll_pwrdn_pin = 1'bx;
+    pll_fbdiv_pin = 'x;
+    pwrdn_rise_time = 0.0;
+    pwrdn_fall_time = 0.0;
+    fbdiv_move_time = 0.0;
+    pwrdn_rises = 0;
+    pwrdn_falls = 0;
+    fbdiv_moves = 0;
     width = 64;
     height = 1;
     steady_column = 0;
