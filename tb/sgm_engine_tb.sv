// Self-checking testbench of the engine top sgm_engine
`timescale 1ns/1ps

module sgm_engine_tb;

  localparam int MAX_WIDTH = 400;
  localparam int MAX_HEIGHT = 12;
  localparam int MAX_LINES = MAX_WIDTH / 4 * MAX_HEIGHT;
  localparam int MAX_GROUPS = MAX_WIDTH / 16;
  localparam int QUEUE = 64;
  localparam real HCLK_NS = 4.0;
  localparam longint RUN_LIMIT_NS = 400000;

  // random streams
  localparam int READ_SLAVE = 0;
  localparam int WRITE_SLAVE = 1;
  localparam int MASTER = 2;

  // registers
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] IRQ_EN = 8'h08;
  localparam logic [7:0] IRQ_STATUS = 8'h0c;
  localparam logic [7:0] LEFT_BASE = 8'h10;
  localparam logic [7:0] RIGHT_BASE = 8'h14;
  localparam logic [7:0] IN_STRIDE = 8'h18;
  localparam logic [7:0] OUT_BASE = 8'h1c;
  localparam logic [7:0] OUT_STRIDE = 8'h20;
  localparam logic [7:0] SIZE = 8'h24;
  localparam logic [7:0] PARAM = 8'h28;
  localparam logic [7:0] PLL_CTRL = 8'h30;
  localparam logic [7:0] ID = 8'h3c;

  localparam int BUSY = 0;
  localparam int PENDING = 1;
  localparam int DONE = 2;
  localparam int AXI_ERR = 3;
  localparam int CORE_RESET = 4;
  localparam int RST_N = 5;
  localparam int LOCK = 6;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  // run options
  string test_name;
  int seed;
  real ref_period_ns;

  // engine ports
  logic ref_clk;
  logic core_clk_out;
  logic rst_n;
  logic bridge_rst_n;
  logic hclk;
  logic hresetn;
  logic irq;
  logic test_mode;
  logic scan_en;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  logic rd_axi_arvalid;
  logic rd_axi_arready;
  logic [31:0] rd_axi_araddr;
  logic [7:0] rd_axi_arlen;
  logic [2:0] rd_axi_arsize;
  logic [1:0] rd_axi_arburst;
  logic rd_axi_rvalid;
  logic rd_axi_rready;
  logic [255:0] rd_axi_rdata;
  logic [1:0] rd_axi_rresp;
  logic rd_axi_rlast;

  logic wr_axi_awvalid;
  logic wr_axi_awready;
  logic [31:0] wr_axi_awaddr;
  logic [7:0] wr_axi_awlen;
  logic [2:0] wr_axi_awsize;
  logic [1:0] wr_axi_awburst;
  logic wr_axi_wvalid;
  logic wr_axi_wready;
  logic [63:0] wr_axi_wdata;
  logic [7:0] wr_axi_wstrb;
  logic wr_axi_wlast;
  logic wr_axi_bvalid;
  logic wr_axi_bready;
  logic [1:0] wr_axi_bresp;

  logic ahb_hsel;
  logic ahb_hready;
  logic [7:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;

  sgm_engine dut (
    .ref_clk        (ref_clk),
    .core_clk_out   (core_clk_out),
    .rst_n          (rst_n),
    .bridge_rst_n   (bridge_rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .irq            (irq),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .rd_axi_arvalid (rd_axi_arvalid),
    .rd_axi_arready (rd_axi_arready),
    .rd_axi_araddr  (rd_axi_araddr),
    .rd_axi_arlen   (rd_axi_arlen),
    .rd_axi_arsize  (rd_axi_arsize),
    .rd_axi_arburst (rd_axi_arburst),
    .rd_axi_rvalid  (rd_axi_rvalid),
    .rd_axi_rready  (rd_axi_rready),
    .rd_axi_rdata   (rd_axi_rdata),
    .rd_axi_rresp   (rd_axi_rresp),
    .rd_axi_rlast   (rd_axi_rlast),
    .wr_axi_awvalid (wr_axi_awvalid),
    .wr_axi_awready (wr_axi_awready),
    .wr_axi_awaddr  (wr_axi_awaddr),
    .wr_axi_awlen   (wr_axi_awlen),
    .wr_axi_awsize  (wr_axi_awsize),
    .wr_axi_awburst (wr_axi_awburst),
    .wr_axi_wvalid  (wr_axi_wvalid),
    .wr_axi_wready  (wr_axi_wready),
    .wr_axi_wdata   (wr_axi_wdata),
    .wr_axi_wstrb   (wr_axi_wstrb),
    .wr_axi_wlast   (wr_axi_wlast),
    .wr_axi_bvalid  (wr_axi_bvalid),
    .wr_axi_bready  (wr_axi_bready),
    .wr_axi_bresp   (wr_axi_bresp),
    .ahb_hsel       (ahb_hsel),
    .ahb_hready     (ahb_hready),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp)
  );

  // one slave on the bus
  assign ahb_hready = ahb_hreadyout;

  int errors;
  logic [31:0] random_state [0:2];

  // Xorshift, one sequence for each process, so every simulator draws the same numbers
  // whatever order it runs the processes of one clock edge in.
  function automatic int unsigned next_random(int stream);
    random_state[stream] = random_state[stream] ^ (random_state[stream] << 13);
    random_state[stream] = random_state[stream] ^ (random_state[stream] >> 17);
    random_state[stream] = random_state[stream] ^ (random_state[stream] << 5);
    return random_state[stream];
  endfunction

  function automatic bit chance(int stream, int unsigned percent);
    return (next_random(stream) % 100) < percent;
  endfunction

  function automatic void fail(string message);
    errors = errors + 1;
    if (errors <= 30) begin
      $display("BENCH FAIL %0.1f ns: %s", $realtime, message);
    end
  endfunction

  function automatic void note(string message);
    $display("%0.1f ns: %s", $realtime, message);
  endfunction

  // Clocks. hclk is offset by 1.3 ns, so its edges never meet those of ref_clk or core_clk.

  initial begin
    ref_clk = 1'b0;
    forever #(ref_period_ns / 2.0) ref_clk = ~ref_clk;
  end

  initial begin
    hclk = 1'b0;
    #1.3;
    forever begin
      hclk = 1'b1;
      #(HCLK_NS / 2.0);
      hclk = 1'b0;
      #(HCLK_NS / 2.0);
    end
  end

  longint core_cycle;
  always @(posedge core_clk_out) begin
    core_cycle <= core_cycle + 1;
  end

  initial begin
    #(RUN_LIMIT_NS);
    $display("BENCH FAIL watchdog: run limit of %0d ns reached", RUN_LIMIT_NS);
    $finish;
  end

  // Job data: images in memory, the expected map and the geometry of the running job

  logic [255:0] left_mem [0:MAX_LINES-1];
  logic [255:0] right_mem [0:MAX_LINES-1];
  logic [63:0] expected_map [0:MAX_LINES-1];
  logic [63:0] map_mem [0:MAX_LINES-1];
  logic [31:0] case_cfg [0:7];

  int width;
  int height;
  int p1;
  int p2;
  int uniq;
  logic [31:0] left_base;
  logic [31:0] right_base;
  logic [31:0] in_stride;
  logic [31:0] out_base;
  logic [31:0] out_stride;

  int expected_left_reads [0:MAX_GROUPS-1];
  int expected_right_reads [0:MAX_GROUPS-1];
  int left_reads [0:MAX_HEIGHT-1][0:MAX_GROUPS-1];
  int right_reads [0:MAX_HEIGHT-1][0:MAX_GROUPS-1];
  int map_writes [0:MAX_HEIGHT-1][0:MAX_GROUPS-1];

  task automatic load_case(string name);
    $readmemh({"tests/cases/eng_", name, "_cfg.hex"}, case_cfg);
    $readmemh({"tests/cases/eng_", name, "_left.hex"}, left_mem);
    $readmemh({"tests/cases/eng_", name, "_right.hex"}, right_mem);
    $readmemh({"tests/cases/eng_", name, "_map.hex"}, expected_map);
    width = case_cfg[0];
    height = case_cfg[1];
    p1 = case_cfg[2];
    p2 = case_cfg[3];
    uniq = case_cfg[4];
    if (width > MAX_WIDTH || height > MAX_HEIGHT || width % 16 != 0) begin
      $display("BENCH FAIL case %s does not fit the bench", name);
      $finish;
    end
  endtask

  // Bases of a job. The strides leave a gap after each row, so a read or write past the
  // row's end lands outside the image and is caught.
  task automatic place_job(logic [31:0] left, logic [31:0] right, logic [31:0] output_base);
    left_base = left;
    right_base = right;
    in_stride = 8 * width + 256;
    out_base = output_base;
    out_stride = 2 * width + 96;
  endtask

  // every burst that the job's strips fetch, counted per 16-pixel group
  task automatic clear_job_memory();
    int strips;
    int x0;
    for (int g = 0; g < MAX_GROUPS; g++) begin
      expected_left_reads[g] = 0;
      expected_right_reads[g] = 0;
      for (int y = 0; y < MAX_HEIGHT; y++) begin
        left_reads[y][g] = 0;
        right_reads[y][g] = 0;
        map_writes[y][g] = 0;
      end
    end
    for (int i = 0; i < MAX_LINES; i++) begin
      map_mem[i] = '0;
    end
    strips = (width - 64 + 47) / 48 + 1;
    for (int s = 0; s < strips; s++) begin
      x0 = 48 * s;
      for (int c = x0 - 128; c < x0 + 64; c += 16) begin
        if (c >= 0 && c < width) begin
          expected_right_reads[c / 16]++;
        end
      end
      for (int c = x0; c < x0 + 64; c += 16) begin
        if (c < width) begin
          expected_left_reads[c / 16]++;
        end
      end
    end
  endtask

  // read address to image, row and group
  function automatic bit decode_read(logic [31:0] address, output bit right, output int row, output int group);
    logic [31:0] offset;
    logic [31:0] column_bytes;
    for (int image = 0; image < 2; image++) begin
      offset = address - (image == 0 ? left_base : right_base);
      if (offset < height * in_stride) begin
        column_bytes = offset % in_stride;
        if (column_bytes % 128 == 0 && column_bytes + 128 <= 8 * width) begin
          right = (image == 1);
          row = offset / in_stride;
          group = column_bytes / 128;
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic bit decode_write(logic [31:0] address, output int row, output int group);
    logic [31:0] offset;
    logic [31:0] column_bytes;
    offset = address - out_base;
    if (offset < height * out_stride) begin
      column_bytes = offset % out_stride;
      if (column_bytes % 32 == 0 && column_bytes + 32 <= 2 * width) begin
        row = offset / out_stride;
        group = column_bytes / 32;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Slave settings, changed by the main process only while no job runs

  bit job_open;
  bit axi_stalls;
  int read_latency_min;
  int read_latency_max;
  int write_latency;
  int read_error_burst [0:1];
  logic [1:0] read_error_resp [0:1];
  int write_error_burst [0:1];
  logic [1:0] write_error_resp [0:1];
  bit checks_on;

  // AXI read slave, reset by bridge_rst_n as the SoC's bridge is

  bit read_queue_right [0:QUEUE-1];
  bit read_queue_known [0:QUEUE-1];
  int read_queue_row [0:QUEUE-1];
  int read_queue_group [0:QUEUE-1];
  longint read_queue_due [0:QUEUE-1];
  logic [1:0] read_queue_resp [0:QUEUE-1];
  int read_head;
  int read_tail;
  int read_beat;
  int read_bursts;
  int read_outstanding;
  int read_outstanding_peak;
  longint first_read_cycle;

  always @(posedge core_clk_out or negedge bridge_rst_n) begin
    bit right;
    int row;
    int group;
    int line;
    int latency;
    if (!bridge_rst_n) begin
      rd_axi_arready <= 1'b0;
      rd_axi_rvalid <= 1'b0;
      rd_axi_rlast <= 1'b0;
      rd_axi_rresp <= OKAY;
      read_head = 0;
      read_tail = 0;
      read_beat = 0;
      read_outstanding = 0;
    end else begin
      // address
      if (rd_axi_arvalid && rd_axi_arready) begin
        if (!job_open) begin
          fail($sformatf("read burst %08h with no job started", rd_axi_araddr));
        end
        if (rd_axi_arlen !== 8'd3 || rd_axi_arsize !== 3'd5 || rd_axi_arburst !== 2'b01) begin
          fail($sformatf("read burst %08h: arlen %0d, arsize %0d, arburst %0d", rd_axi_araddr,
                         rd_axi_arlen, rd_axi_arsize, rd_axi_arburst));
        end
        read_queue_known[read_tail] = decode_read(rd_axi_araddr, right, row, group);
        if (!read_queue_known[read_tail]) begin
          fail($sformatf("read burst %08h outside the images", rd_axi_araddr));
        end else if (right) begin
          right_reads[row][group]++;
        end else begin
          left_reads[row][group]++;
        end
        if (read_bursts == 0) begin
          first_read_cycle = core_cycle;
        end
        latency = read_latency_min;
        if (read_latency_max > read_latency_min) begin
          latency = read_latency_min + next_random(READ_SLAVE) % (read_latency_max - read_latency_min + 1);
        end
        read_queue_right[read_tail] = right;
        read_queue_row[read_tail] = row;
        read_queue_group[read_tail] = group;
        read_queue_due[read_tail] = core_cycle + latency;
        read_queue_resp[read_tail] = OKAY;
        for (int e = 0; e < 2; e++) begin
          if (read_bursts == read_error_burst[e]) begin
            read_queue_resp[read_tail] = read_error_resp[e];
          end
        end
        read_tail = (read_tail + 1) % QUEUE;
        read_bursts++;
        read_outstanding++;
        if (read_outstanding > read_outstanding_peak) begin
          read_outstanding_peak = read_outstanding;
        end
        if (read_outstanding > 32) begin
          fail($sformatf("%0d read bursts outstanding", read_outstanding));
        end
      end
      rd_axi_arready <= axi_stalls ? !chance(READ_SLAVE, 30) : 1'b1;

      // data, in order, four beats a burst
      if (rd_axi_rvalid && rd_axi_rready) begin
        read_beat++;
        if (read_beat == 4) begin
          read_beat = 0;
          read_head = (read_head + 1) % QUEUE;
          read_outstanding--;
        end
      end
      if (!rd_axi_rvalid || rd_axi_rready) begin
        if (read_head != read_tail && core_cycle >= read_queue_due[read_head] && !(axi_stalls && chance(READ_SLAVE, 20))) begin
          line = read_queue_row[read_head] * (width / 4) + read_queue_group[read_head] * 4 + read_beat;
          rd_axi_rvalid <= 1'b1;
          rd_axi_rdata <= !read_queue_known[read_head] ? '0 :
                          read_queue_right[read_head] ? right_mem[line] : left_mem[line];
          rd_axi_rresp <= read_queue_resp[read_head];
          rd_axi_rlast <= (read_beat == 3);
        end else begin
          rd_axi_rvalid <= 1'b0;
          rd_axi_rdata <= {8{next_random(READ_SLAVE)}};
          rd_axi_rlast <= 1'b0;
        end
      end
    end
  end

  // AXI write slave, reset by bridge_rst_n

  int write_queue_row [0:QUEUE-1];
  int write_queue_group [0:QUEUE-1];
  bit write_queue_known [0:QUEUE-1];
  longint response_due [0:QUEUE-1];
  logic [1:0] response_resp [0:QUEUE-1];
  int address_count;
  int data_burst;
  int write_beat;
  int response_head;
  int response_tail;
  int write_bursts;
  int write_outstanding;
  int write_outstanding_peak;
  int write_beats_total;
  longint last_response_cycle;
  int last_written [0:MAX_GROUPS-1];
  int steady_column;
  int steady_beats;
  longint steady_cycle [0:MAX_LINES-1];

  always @(posedge core_clk_out or negedge bridge_rst_n) begin
    int row;
    int group;
    int line;
    int strip;
    if (!bridge_rst_n) begin
      wr_axi_awready <= 1'b0;
      wr_axi_wready <= 1'b0;
      wr_axi_bvalid <= 1'b0;
      wr_axi_bresp <= OKAY;
      address_count = 0;
      data_burst = 0;
      write_beat = 0;
      response_head = 0;
      response_tail = 0;
      write_outstanding = 0;
    end else begin
      // address, taken before data of the same edge
      if (wr_axi_awvalid && wr_axi_awready) begin
        if (!job_open) begin
          fail($sformatf("write burst %08h with no job started", wr_axi_awaddr));
        end
        if (wr_axi_awlen !== 8'd3 || wr_axi_awsize !== 3'd3 || wr_axi_awburst !== 2'b01) begin
          fail($sformatf("write burst %08h: awlen %0d, awsize %0d, awburst %0d", wr_axi_awaddr,
                         wr_axi_awlen, wr_axi_awsize, wr_axi_awburst));
        end
        write_queue_known[address_count % QUEUE] = decode_write(wr_axi_awaddr, row, group);
        if (!write_queue_known[address_count % QUEUE]) begin
          fail($sformatf("write burst %08h outside the map", wr_axi_awaddr));
        end else begin
          map_writes[row][group]++;
          if (map_writes[row][group] > 1) begin
            fail($sformatf("row %0d, columns %0d to %0d written twice", row, 16 * group, 16 * group + 15));
          end

          // each strip's bursts in row order, and in column order within a row
          strip = group < 4 ? 0 : (group - 1) / 3;
          if (row * MAX_GROUPS + group <= last_written[strip]) begin
            fail($sformatf("strip %0d: row %0d, columns %0d to %0d written after row %0d, columns from %0d",
                           strip, row, 16 * group, 16 * group + 15, last_written[strip] / MAX_GROUPS,
                           16 * (last_written[strip] % MAX_GROUPS)));
          end
          last_written[strip] = row * MAX_GROUPS + group;
        end
        write_queue_row[address_count % QUEUE] = row;
        write_queue_group[address_count % QUEUE] = group;
        address_count++;
        write_outstanding++;
        if (write_outstanding > write_outstanding_peak) begin
          write_outstanding_peak = write_outstanding;
        end
        if (write_outstanding > 16) begin
          fail($sformatf("%0d write bursts wait for responses", write_outstanding));
        end
      end

      // data
      if (wr_axi_wvalid && wr_axi_wready) begin
        if (!job_open) begin
          fail("write data with no job started");
        end
        if (data_burst >= address_count) begin
          fail("write data ahead of its address");
        end else begin
          if (wr_axi_wstrb !== 8'hff) begin
            fail($sformatf("write strobes %02h", wr_axi_wstrb));
          end
          if (wr_axi_wlast !== (write_beat == 3)) begin
            fail($sformatf("wlast %b on beat %0d of a burst", wr_axi_wlast, write_beat));
          end
          if (write_queue_known[data_burst % QUEUE]) begin
            line = write_queue_row[data_burst % QUEUE] * (width / 4) + write_queue_group[data_burst % QUEUE] * 4
                   + write_beat;
            map_mem[line] = wr_axi_wdata;
          end
          if (steady_column > 0 && 16 * write_queue_group[data_burst % QUEUE] >= steady_column
              && steady_beats < MAX_LINES) begin
            steady_cycle[steady_beats] = core_cycle;
            steady_beats++;
          end
          write_beats_total++;
          write_beat++;
          if (write_beat == 4) begin
            write_beat = 0;
            response_due[response_tail] = core_cycle + write_latency;
            response_resp[response_tail] = OKAY;
            for (int e = 0; e < 2; e++) begin
              if (data_burst == write_error_burst[e]) begin
                response_resp[response_tail] = write_error_resp[e];
              end
            end
            response_tail = (response_tail + 1) % QUEUE;
            data_burst++;
          end
        end
      end
      wr_axi_awready <= axi_stalls ? !chance(WRITE_SLAVE, 30) : 1'b1;
      wr_axi_wready <= axi_stalls ? !chance(WRITE_SLAVE, 30) : 1'b1;

      // responses
      if (wr_axi_bvalid && wr_axi_bready) begin
        response_head = (response_head + 1) % QUEUE;
        write_outstanding--;
        write_bursts++;
        last_response_cycle = core_cycle;
      end
      if (!wr_axi_bvalid || wr_axi_bready) begin
        if (response_head != response_tail && core_cycle >= response_due[response_head]
            && !(axi_stalls && chance(WRITE_SLAVE, 30))) begin
          wr_axi_bvalid <= 1'b1;
          wr_axi_bresp <= response_resp[response_head];
        end else begin
          wr_axi_bvalid <= 1'b0;
          wr_axi_bresp <= OKAY;
        end
      end
    end
  end

  // AXI rules at the engine's outputs

  bit arvalid_held;
  bit awvalid_held;
  bit wvalid_held;
  logic [31:0] araddr_held;
  logic [31:0] awaddr_held;
  logic [63:0] wdata_held;
  int cycles_out_of_reset;

  // a valid stays up, with its payload, until the handshake
  always @(posedge core_clk_out) begin
    if (checks_on && bridge_rst_n && cycles_out_of_reset > 0) begin
      if (arvalid_held && (!rd_axi_arvalid || rd_axi_araddr !== araddr_held)) begin
        fail("rd_axi_arvalid or rd_axi_araddr changed before arready");
      end
      if (awvalid_held && (!wr_axi_awvalid || wr_axi_awaddr !== awaddr_held)) begin
        fail("wr_axi_awvalid or wr_axi_awaddr changed before awready");
      end
      if (wvalid_held && (!wr_axi_wvalid || wr_axi_wdata !== wdata_held)) begin
        fail("wr_axi_wvalid or wr_axi_wdata changed before wready");
      end
      if ((rd_axi_arvalid || wr_axi_awvalid || wr_axi_wvalid) && !job_open) begin
        fail($sformatf("AXI valid with no job started: arvalid %b awvalid %b wvalid %b",
                       rd_axi_arvalid, wr_axi_awvalid, wr_axi_wvalid));
      end
    end
    arvalid_held = rd_axi_arvalid && !rd_axi_arready;
    awvalid_held = wr_axi_awvalid && !wr_axi_awready;
    wvalid_held = wr_axi_wvalid && !wr_axi_wready;
    araddr_held = rd_axi_araddr;
    awaddr_held = wr_axi_awaddr;
    wdata_held = wr_axi_wdata;
  end

  // No AXI valid or ready of ours in core reset or in the first two cycles after it: no
  // job can have been started then. The check runs on ref_clk too, for a stopped core clock.
  function automatic void check_quiet(string when);
    if (rd_axi_arvalid !== 1'b0 || rd_axi_rready !== 1'b0 || wr_axi_awvalid !== 1'b0
        || wr_axi_wvalid !== 1'b0 || wr_axi_bready !== 1'b0) begin
      fail($sformatf("%s: arvalid %b rready %b awvalid %b wvalid %b bready %b", when, rd_axi_arvalid,
                     rd_axi_rready, wr_axi_awvalid, wr_axi_wvalid, wr_axi_bready));
    end
  endfunction

  always @(posedge core_clk_out) begin
    if (checks_on) begin
      if (!bridge_rst_n) begin
        check_quiet("AXI port active in core reset");
      end else if (cycles_out_of_reset < 2) begin
        check_quiet("AXI port active in the first cycles after core reset");
      end
    end
    cycles_out_of_reset = bridge_rst_n ? cycles_out_of_reset + 1 : 0;
  end

  always @(posedge ref_clk) begin
    if (checks_on && !bridge_rst_n) begin
      check_quiet("AXI port active in core reset");
    end
  end

  // bridge_rst_n follows rst_n down at once
  always @(negedge rst_n) begin
    if (checks_on) begin
      #0.05;
      if (bridge_rst_n !== 1'b0) begin
        fail("bridge_rst_n still high after rst_n fell");
      end
      check_quiet("AXI port active just after rst_n fell");
    end
  end

  // AHB-Lite master, one transfer at a time. The main process drives inputs on falling
  // edges of hclk and samples outputs on rising ones, so it never races the design. A
  // transfer's address phase is the cycle of the falling edge at which it is called.

  int ahb_waits;

  task automatic ahb_transfer(input bit write, input logic [7:0] address, input logic [2:0] size,
                              input logic [31:0] wdata, output logic [31:0] rdata, output bit error);
    int cycles;
    bit error_seen;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    do begin
      @(posedge hclk);
    end while (ahb_hready !== 1'b1);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? wdata : next_random(MASTER);
    cycles = 0;
    error_seen = 1'b0;
    error = 1'b0;
    ahb_waits = 0;
    forever begin
      @(posedge hclk);
      cycles++;
      if (ahb_hresp === 1'b1 && !error_seen) begin
        error_seen = 1'b1;
        if (ahb_hreadyout !== 1'b0) begin
          fail($sformatf("ERROR response to %02h in one cycle", address));
        end
      end else if (error_seen) begin
        if (ahb_hresp !== 1'b1 || ahb_hreadyout !== 1'b1) begin
          fail($sformatf("second cycle of the ERROR response to %02h: hresp %b hreadyout %b", address,
                         ahb_hresp, ahb_hreadyout));
        end
        error = 1'b1;
        break;
      end else if (ahb_hreadyout === 1'b1) begin
        rdata = ahb_hrdata;
        break;
      end else begin
        ahb_waits++;
      end
      if (cycles > 16) begin
        fail($sformatf("transfer to %02h never ends", address));
        break;
      end
    end
    @(negedge hclk);
    if (!error && ahb_waits != (write ? 1 : 0)) begin
      fail($sformatf("%s of %02h took %0d wait states", write ? "write" : "read", address, ahb_waits));
    end
    if (error && ahb_waits > (write ? 1 : 0)) begin
      fail($sformatf("ERROR response to %02h after %0d wait states", address, ahb_waits));
    end
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] data, bit expect_error = 1'b0);
    logic [31:0] unused;
    bit error;
    ahb_transfer(1'b1, address, 3'd2, data, unused, error);
    if (error !== expect_error) begin
      fail($sformatf("write %08h to %02h: %s, expected %s", data, address, error ? "ERROR" : "OKAY",
                     expect_error ? "ERROR" : "OKAY"));
    end
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] data);
    bit error;
    ahb_transfer(1'b0, address, 3'd2, 32'h0, data, error);
    if (error) begin
      fail($sformatf("read of %02h: ERROR", address));
    end
  endtask

  task automatic reg_expect(logic [7:0] address, logic [31:0] expected, logic [31:0] mask = 32'hffffffff);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register %02h reads %08h, expected %08h (mask %08h)", address, data, expected, mask));
    end
  endtask

  task automatic hclk_cycles(int count);
    repeat (count) @(negedge hclk);
  endtask

  // Jobs

  task automatic slaves_idle_settings();
    axi_stalls = 1'b0;
    read_latency_min = 40;
    read_latency_max = 40;
    write_latency = 12;
    for (int e = 0; e < 2; e++) begin
      read_error_burst[e] = -1;
      write_error_burst[e] = -1;
      read_error_resp[e] = OKAY;
      write_error_resp[e] = OKAY;
    end
  endtask

  // Called only while no burst is open, so the write slave's indices can restart.
  task automatic reset_counters();
    for (int s = 0; s < MAX_GROUPS; s++) begin
      last_written[s] = -1;
    end
    steady_beats = 0;
    address_count = 0;
    data_burst = 0;
    read_bursts = 0;
    write_bursts = 0;
    write_beats_total = 0;
    read_outstanding_peak = 0;
    write_outstanding_peak = 0;
    first_read_cycle = 0;
    last_response_cycle = 0;
  endtask

  task automatic program_job();
    reg_write(LEFT_BASE, left_base);
    reg_write(RIGHT_BASE, right_base);
    reg_write(IN_STRIDE, in_stride);
    reg_write(OUT_BASE, out_base);
    reg_write(OUT_STRIDE, out_stride);
    reg_write(SIZE, {4'd0, 12'(height), 4'd0, 12'(width)});
    reg_write(PARAM, {8'd0, 8'(uniq), 2'd0, 6'(p2), 3'd0, 5'(p1)});
  endtask

  // START, with the counters and any old interrupt cleared while the engine is idle
  task automatic start_job();
    clear_job_memory();
    reset_counters();
    reg_write(IRQ_STATUS, 32'h3);
    job_open = 1'b1;
    reg_write(CTRL, 32'h1);
  endtask

  // DONE through the interrupt line, then a cleared IRQ_STATUS
  task automatic wait_done(int limit_us);
    logic [31:0] data;
    longint deadline;
    deadline = $realtime + limit_us * 1000;
    reg_write(IRQ_EN, 32'h1);
    while (irq !== 1'b1 && $realtime < deadline) begin
      @(negedge hclk);
    end
    if (irq !== 1'b1) begin
      fail($sformatf("no DONE interrupt within %0d us (%0d reads, %0d writes answered)", limit_us,
                     read_bursts, write_bursts));
      return;
    end
    reg_expect(IRQ_STATUS, 32'h1, 32'h1);
    reg_read(STATUS, data);
    if (data[BUSY] || !data[DONE] || data[PENDING]) begin
      fail($sformatf("STATUS %08h after the DONE interrupt", data));
    end
    reg_write(IRQ_STATUS, 32'h3);
    hclk_cycles(1);
    if (irq !== 1'b0) begin
      fail("irq still high after IRQ_STATUS was cleared");
    end
    reg_write(IRQ_EN, 32'h0);
    job_open = 1'b0;
  endtask

  // every burst read as often as the strips need it, every group written once, the map exact
  task automatic check_job(string label, bit compare = 1'b1);
    int bad;
    int line;
    if (write_outstanding != 0 || read_outstanding != 0) begin
      fail($sformatf("%s: DONE with %0d reads and %0d writes outstanding", label, read_outstanding,
                     write_outstanding));
    end
    bad = 0;
    for (int y = 0; y < height; y++) begin
      for (int g = 0; g < width / 16; g++) begin
        if (left_reads[y][g] != expected_left_reads[g] || right_reads[y][g] != expected_right_reads[g]) begin
          bad++;
          if (bad <= 5) begin
            fail($sformatf("%s: row %0d, columns %0d to %0d read %0d times (left) and %0d (right), expected %0d and %0d",
                           label, y, 16 * g, 16 * g + 15, left_reads[y][g], right_reads[y][g],
                           expected_left_reads[g], expected_right_reads[g]));
          end
        end
        if (map_writes[y][g] != 1) begin
          bad++;
          if (bad <= 5) begin
            fail($sformatf("%s: row %0d, columns %0d to %0d written %0d times", label, y, 16 * g, 16 * g + 15,
                           map_writes[y][g]));
          end
        end
      end
    end
    if (compare) begin
      for (int y = 0; y < height; y++) begin
        for (int q = 0; q < width / 4; q++) begin
          line = y * (width / 4) + q;
          for (int i = 0; i < 4; i++) begin
            if (map_mem[line][16 * i +: 16] !== expected_map[line][16 * i +: 16]) begin
              bad++;
              if (bad <= 12) begin
                fail($sformatf("%s: map row %0d, column %0d: expected %04h, written %04h", label, y, 4 * q + i,
                               expected_map[line][16 * i +: 16], map_mem[line][16 * i +: 16]));
              end
            end
          end
        end
      end
    end
    note($sformatf("%s: %0d x %0d map %s, %0d read bursts (peak %0d outstanding), %0d write bursts (peak %0d)",
                   label, width, height, compare ? "compared" : "counted", read_bursts, read_outstanding_peak,
                   write_bursts, write_outstanding_peak));
  endtask

  task automatic run_job(string label, int limit_us = 60);
    program_job();
    start_job();
    wait_done(limit_us);
    check_job(label);
  endtask

  // Resets

  task automatic wait_core_ready();
    logic [31:0] data;
    int tries;
    tries = 0;
    do begin
      reg_read(STATUS, data);
      tries++;
    end while ((data[CORE_RESET] || !data[LOCK] || !data[RST_N]) && tries < 400);
    if (data[CORE_RESET] || !data[LOCK]) begin
      fail($sformatf("core never left reset: STATUS %08h", data));
    end
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    hresetn = 1'b0;
    #100;
    checks_on = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    #37.7;
    rst_n = 1'b1;
    @(negedge hclk);
    wait_core_ready();
  endtask

  // quiet after a core reset: nothing starts, status idle
  task automatic expect_no_job(int cycles);
    logic [31:0] data;
    hclk_cycles(cycles);
    reg_read(STATUS, data);
    if (data[BUSY] || data[PENDING]) begin
      fail($sformatf("job running after reset: STATUS %08h", data));
    end
  endtask

  // PLL_CTRL from its default to another FBDIV: power down, new FBDIV, power up
  task automatic pll_setup(logic [6:0] fbdiv);
    reg_write(PLL_CTRL, 32'h0000_0a01);
    reg_write(PLL_CTRL, {17'd0, fbdiv, 8'h01});
    reg_write(PLL_CTRL, {17'd0, fbdiv, 8'h00});
    wait_core_ready();
  endtask

  task automatic core_period(output realtime period);
    realtime first_edge;
    @(posedge core_clk_out);
    first_edge = $realtime;
    repeat (16) @(posedge core_clk_out);
    period = ($realtime - first_edge) / 16.0;
    @(negedge hclk);
  endtask

  // A STATUS read whose address phase ends at the second hclk edge after an rst_n pulse that
  // starts just after an edge. The reset must still show there, with no handshake left.
  task automatic expect_reset_seen(string label);
    logic [31:0] data;
    reg_read(STATUS, data);
    if (!data[CORE_RESET] || data[RST_N] || data[PENDING] || data[BUSY]) begin
      fail($sformatf("%s: STATUS %08h just after the pulse", label, data));
    end
  endtask

  // Runs

  // Eight strips run in two rounds over the four partitions. The figure counts the
  // second round's owned pixels (48 columns a strip) from its third row to its eleventh.
  task automatic test_workload();
    real rate;
    int first;
    int last;
    load_case("work");
    place_job(32'h8012_3400, 32'h40f0_0080, 32'hc000_1fe0);
    read_latency_min = 200;
    read_latency_max = 200;
    write_latency = 30;
    steady_column = 48 * 4 + 16;
    run_job("workload", 120);
    first = steady_beats / 6;
    last = steady_beats * 5 / 6;
    rate = real'(4 * (last - first)) * 1000.0 / real'(steady_cycle[last] - steady_cycle[first]);
    $display("FIGURE engine_mpx_per_s %0.1f", rate);
    if (rate < 4.0 * 48.0 * 1000.0 / 751.0) begin
      fail($sformatf("%0.1f Mpx/s is under the row budget of 751 cycles", rate));
    end
    $display("FIGURE cycles %0d", last_response_cycle - first_read_cycle);
  endtask

  // A width of 176 is not a whole number of strips, the normalizer's extreme stacks lie at
  // the image edges, and every AXI address is checked under random stalls. The last image has
  // surfaces of two disparities, whose second-best sums sit close to the margin.
  task automatic test_edges();
    load_case("edge");
    place_job(32'h0000_1000, 32'h0010_0000, 32'h0020_0020);
    axi_stalls = 1'b1;
    read_latency_min = 5;
    read_latency_max = 120;
    write_latency = 25;
    run_job("edges", 100);
    load_case("next");
    place_job(32'hfff0_0000, 32'h7ff0_0000, 32'h1000_0000);
    run_job("edges, 128 columns", 100);
    load_case("pairs");
    place_job(32'h0040_0000, 32'h0050_0000, 32'h0060_0000);
    run_job("edges, pairs of disparities", 100);
  endtask

  // A flat region of one disparity and a block with no texture. Write responses
  // come late enough that 16 bursts wait for them and the write master must hold.
  task automatic test_flat();
    load_case("flat");
    place_job(32'h0004_0000, 32'h0008_0000, 32'h000c_0000);
    axi_stalls = 1'b1;
    read_latency_min = 20;
    read_latency_max = 60;
    write_latency = 1200;
    run_job("flat", 100);
    if (write_outstanding_peak != 16) begin
      fail($sformatf("at most %0d write bursts waited for responses, expected 16", write_outstanding_peak));
    end
  endtask

  // hresetn alone in mid-job: the job ends from its shadow copy, registers are back at
  // their defaults, no job starts unasked, and the next job is right
  task automatic test_hreset();
    logic [31:0] data;
    load_case("small");
    place_job(32'h0001_0000, 32'h0003_0000, 32'h0005_0000);
    program_job();
    reg_write(IRQ_EN, 32'h3);
    start_job();
    wait (write_beats_total > 20);
    @(negedge hclk);
    hresetn = 1'b0;
    note("hresetn low in mid-job");
    repeat (5) begin
      @(posedge hclk);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        fail("AHB slave not idle while hresetn is low");
      end
    end
    @(negedge hclk);
    hresetn = 1'b1;
    reg_expect(LEFT_BASE, 32'h0);
    reg_expect(OUT_STRIDE, 32'h0);
    reg_expect(SIZE, 32'h0001_0040);
    reg_expect(PARAM, 32'h0008_2004);
    reg_expect(IRQ_EN, 32'h0);
    reg_expect(IRQ_STATUS, 32'h0);
    reg_expect(PLL_CTRL, 32'h0000_0a00);
    reg_read(STATUS, data);
    if (!data[BUSY]) begin
      fail($sformatf("the job stopped at hresetn: STATUS %08h", data));
    end
    reg_write(IRQ_EN, 32'h1);
    while (irq !== 1'b1) begin
      @(negedge hclk);
    end
    reg_read(STATUS, data);
    if (data[BUSY] || !data[DONE]) begin
      fail($sformatf("STATUS %08h after the job ended", data));
    end
    reg_write(IRQ_STATUS, 32'h1);
    reg_write(IRQ_EN, 32'h0);
    job_open = 1'b0;
    check_job("job across hresetn");
    expect_no_job(500);

    // START and hresetn together: no request is raised. The reset cuts the transfer, so
    // its response is not judged.
    program_job();
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = CTRL;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    @(posedge hclk);
    #0.5;
    hresetn = 1'b0;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'h1;
    hclk_cycles(3);
    hresetn = 1'b1;
    expect_no_job(500);

    // hresetn while a START is pending: the job runs once or not at all
    load_case("next");
    place_job(32'h0021_0000, 32'h0023_0000, 32'h0025_0000);
    program_job();
    start_job();
    hresetn = 1'b0;
    hclk_cycles(2);
    hresetn = 1'b1;
    hclk_cycles(20);
    do begin
      hclk_cycles(20);
      reg_read(STATUS, data);
    end while (data[BUSY] || data[PENDING]);
    job_open = 1'b0;
    if (read_bursts > 0) begin
      check_job("job whose START met hresetn");
    end else begin
      note("START dropped by hresetn");
    end
    expect_no_job(300);

    place_job(32'h0011_0000, 32'h0013_0000, 32'h0015_0000);
    run_job("job after hresetn");
  endtask

  // rst_n alone in mid-job: the job is dropped, the registers keep their values, no job
  // starts when the core leaves reset, and START then runs the job again
  task automatic test_core_reset();
    logic [31:0] data;
    bit error;
    realtime period;
    load_case("small");
    place_job(32'h0001_0000, 32'h0003_0000, 32'h0005_0000);
    axi_stalls = 1'b1;
    program_job();
    start_job();
    wait (read_bursts > 60);
    #0.37;
    rst_n = 1'b0;
    job_open = 1'b0;
    note("rst_n low in mid-job");
    hclk_cycles(4);
    reg_read(STATUS, data);
    if (!data[CORE_RESET] || data[RST_N] || data[BUSY]) begin
      fail($sformatf("STATUS %08h with rst_n low", data));
    end
    reg_write(CTRL, 32'h1, 1'b1);
    reg_write(PARAM, 32'h0008_2004, 1'b1);
    reg_expect(LEFT_BASE, left_base);
    reg_expect(SIZE, {4'd0, 12'(height), 4'd0, 12'(width)});
    reg_expect(PLL_CTRL, 32'h0000_0a00);
    #13.1;
    rst_n = 1'b1;
    @(negedge hclk);
    wait_core_ready();
    expect_no_job(500);
    reg_read(STATUS, data);
    if (data[DONE]) begin
      fail($sformatf("STATUS %08h: DONE after an aborted job", data));
    end
    reg_expect(RIGHT_BASE, right_base);
    reg_expect(PARAM, {8'd0, 8'(uniq), 2'd0, 6'(p2), 3'd0, 5'(p1)});
    start_job();
    wait_done(60);
    check_job("job after rst_n");

    // START and rst_n together: either refused or dropped, and no job either way
    program_job();
    fork
      begin
        ahb_transfer(1'b1, CTRL, 3'd2, 32'h1, data, error);
      end
      begin
        @(posedge hclk);
        #0.9;
        rst_n = 1'b0;
      end
    join
    note($sformatf("START with rst_n: %s", error ? "ERROR" : "OKAY"));
    hclk_cycles(3);
    rst_n = 1'b1;
    wait_core_ready();
    expect_no_job(500);

    // START committed at FBDIV 8, then an rst_n pulse of 0.5 or 20 ns early or late in the next
    // hclk cycle: the request is dropped whatever the width, no job starts, STATUS shows the
    // reset for two hclk edges, and PLL_CTRL and the core clock are back at their defaults
    for (int pulse = 0; pulse < 4; pulse++) begin
      pll_setup(7'd8);
      fork
        begin
          ahb_transfer(1'b1, CTRL, 3'd2, 32'h1, data, error);
        end
        begin
          repeat (2) @(posedge hclk);
          #(pulse % 2 == 0 ? 0.3 : 2.9);
          rst_n = 1'b0;
          #(pulse < 2 ? 0.5 : 20.0);
          rst_n = 1'b1;
        end
      join
      if (error) begin
        fail($sformatf("START refused before the rst_n pulse %0d", pulse));
      end
      expect_reset_seen($sformatf("rst_n pulse %0d", pulse));
      reg_expect(PLL_CTRL, 32'h0000_0a00);
      hclk_cycles(10);
      wait_core_ready();
      core_period(period);
      if (period < 0.99 || period > 1.01) begin
        fail($sformatf("core clock period %0.3f ns after rst_n pulse %0d, expected 1.000", period, pulse));
      end
      expect_no_job(200);
    end

    // A 0.5 ns rst_n pulse zero to five hclk cycles after START, so one of them meets the
    // acknowledge: the job is dropped or aborted and the handshake is over at once.
    for (int delay = 0; delay < 6; delay++) begin
      job_open = 1'b1;
      reg_write(CTRL, 32'h1);
      hclk_cycles(delay);
      @(posedge hclk);
      #0.3;
      rst_n = 1'b0;
      #0.5;
      rst_n = 1'b1;
      job_open = 1'b0;
      hclk_cycles(2);
      expect_reset_seen($sformatf("rst_n pulse %0d hclk cycles after START", delay));
      wait_core_ready();
      expect_no_job(200);
    end

    load_case("next");
    place_job(32'h0011_0000, 32'h0013_0000, 32'h0015_0000);
    run_job("job after START with rst_n");
  endtask

  // rst_n in the middle of a write burst, with the slaves reset by bridge_rst_n
  task automatic test_burst_reset();
    load_case("small");
    place_job(32'h0001_0000, 32'h0003_0000, 32'h0005_0000);
    write_latency = 60;
    program_job();
    start_job();
    wait (data_burst > 8 && write_beat == 2);
    @(negedge core_clk_out);
    rst_n = 1'b0;
    job_open = 1'b0;
    note($sformatf("rst_n low after 2 beats of write burst %0d, %0d reads outstanding", data_burst,
                   read_outstanding));
    #40.3;
    rst_n = 1'b1;
    @(negedge hclk);
    wait_core_ready();
    expect_no_job(300);

    load_case("next");
    place_job(32'h0001_0000, 32'h0003_0000, 32'h0005_0000);
    run_job("job after a burst cut by rst_n");
  endtask

  // lock lost in mid-job: PLL_CTRL keeps its value, and the next job is right
  task automatic test_lock_loss();
    logic [31:0] data;
    load_case("small");
    place_job(32'h0001_0000, 32'h0003_0000, 32'h0005_0000);
    program_job();
    start_job();
    wait (write_beats_total > 10);
    #0.21;
    sgm_pll_env::lose_lock = 1'b1;
    job_open = 1'b0;
    note("PLL lock lost in mid-job");
    hclk_cycles(5);
    reg_read(STATUS, data);
    if (data[LOCK] || !data[CORE_RESET] || !data[RST_N] || data[BUSY]) begin
      fail($sformatf("STATUS %08h without lock", data));
    end
    reg_write(CTRL, 32'h1, 1'b1);
    reg_write(LEFT_BASE, 32'h0, 1'b1);
    reg_expect(PLL_CTRL, 32'h0000_0a00);
    #200;
    sgm_pll_env::lose_lock = 1'b0;
    @(negedge hclk);
    wait_core_ready();
    expect_no_job(300);
    reg_expect(LEFT_BASE, left_base);
    start_job();
    wait_done(60);
    check_job("job after lock loss");
  endtask

  // A write and a read in the first cycle after hresetn rises, and START as soon as the
  // register side sees the core out of reset.
  task automatic test_first_access();
    logic [31:0] data;
    bit error;
    int attempts;
    longint rise_time;

    // The fabric raises hresetn just after a rising edge and the master starts its address
    // phase in the same cycle, so both change here on the falling edge before the next one.
    hresetn = 1'b0;
    hclk_cycles(3);
    hresetn = 1'b1;
    reg_write(IRQ_EN, 32'h2);
    reg_expect(IRQ_EN, 32'h2);
    reg_write(IRQ_EN, 32'h0);

    hresetn = 1'b0;
    hclk_cycles(3);
    hresetn = 1'b1;
    reg_expect(ID, 32'h5347_4d31);
    reg_expect(SIZE, 32'h0001_0040);

    // a transfer while hresetn is low is not taken
    hresetn = 1'b0;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = LEFT_BASE;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'h1234_5680;
    repeat (3) begin
      @(posedge hclk);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        fail("AHB slave not idle while hresetn is low");
      end
    end
    @(negedge hclk);
    hresetn = 1'b1;
    reg_expect(LEFT_BASE, 32'h0);

    // The register side sees the core leave reset through a synchronizer, so a read at the
    // second hclk edge after bridge_rst_n rises still shows CORE_RESET.
    #0.7;
    rst_n = 1'b0;
    hclk_cycles(5);
    #1.1;
    rst_n = 1'b1;
    @(posedge bridge_rst_n);
    @(posedge hclk);
    @(negedge hclk);
    reg_read(STATUS, data);
    if (!data[CORE_RESET]) begin
      fail($sformatf("STATUS %08h at the second hclk edge after the core left reset", data));
    end
    wait_core_ready();

    // job register written in the first cycle after hresetn, with the core idle
    load_case("small");
    place_job(32'h0001_0000, 32'h0003_0000, 32'h0005_0000);
    hresetn = 1'b0;
    hclk_cycles(2);
    hresetn = 1'b1;
    program_job();

    // core reset; then START from the first cycle after bridge_rst_n rises until it is taken
    #0.7;
    rst_n = 1'b0;
    hclk_cycles(5);
    #1.1;
    rst_n = 1'b1;
    @(posedge bridge_rst_n);
    rise_time = $realtime;
    @(negedge hclk);
    clear_job_memory();
    reset_counters();
    job_open = 1'b1;
    attempts = 0;
    do begin
      ahb_transfer(1'b1, CTRL, 3'd2, 32'h1, data, error);
      attempts++;
      if (error && $realtime - rise_time > 6 * HCLK_NS) begin
        fail($sformatf("START refused %0.1f ns after the core left reset", $realtime - rise_time));
      end
    end while (error && attempts < 20);
    note($sformatf("START taken at attempt %0d, %0.1f ns after bridge_rst_n rose", attempts,
                   $realtime - rise_time));
    wait_done(60);
    check_job("job started right after core reset");
  endtask

  // reset values, reserved bits and refused transfers
  task automatic test_registers();
    logic [31:0] data;
    bit error;

    // reset values
    reg_expect(STATUS, 32'h0000_0060);
    reg_expect(IRQ_EN, 32'h0);
    reg_expect(IRQ_STATUS, 32'h0);
    reg_expect(LEFT_BASE, 32'h0);
    reg_expect(RIGHT_BASE, 32'h0);
    reg_expect(IN_STRIDE, 32'h0);
    reg_expect(OUT_BASE, 32'h0);
    reg_expect(OUT_STRIDE, 32'h0);
    reg_expect(SIZE, 32'h0001_0040);
    reg_expect(PARAM, 32'h0008_2004);
    reg_expect(PLL_CTRL, 32'h0000_0a00);
    reg_expect(ID, 32'h5347_4d31);

    // reserved bits read as zero
    reg_write(LEFT_BASE, 32'hffff_ffff);
    reg_expect(LEFT_BASE, 32'hffff_ff80);
    reg_write(RIGHT_BASE, 32'ha5a5_a5a5);
    reg_expect(RIGHT_BASE, 32'ha5a5_a580);
    reg_write(IN_STRIDE, 32'h1234_5678);
    reg_expect(IN_STRIDE, 32'h1234_5600);
    reg_write(OUT_BASE, 32'hffff_ffff);
    reg_expect(OUT_BASE, 32'hffff_ffe0);
    reg_write(OUT_STRIDE, 32'h5a5a_5a5f);
    reg_expect(OUT_STRIDE, 32'h5a5a_5a40);
    reg_write(SIZE, 32'hffff_ffff);
    reg_expect(SIZE, 32'h0fff_0ff0);
    reg_write(PARAM, 32'hffff_e0ff);
    reg_expect(PARAM, 32'h00ff_201f);
    reg_write(IRQ_EN, 32'hffff_fffc);
    reg_expect(IRQ_EN, 32'h0);
    reg_write(PLL_CTRL, 32'hffff_0a00);
    reg_expect(PLL_CTRL, 32'h0000_0a00);

    // P2 above 32, and sizes out of range
    reg_write(PARAM, 32'h0008_2104, 1'b1);
    reg_write(PARAM, 32'h0000_3f00, 1'b1);
    reg_expect(PARAM, 32'h00ff_201f);
    reg_write(PARAM, 32'h0000_2000);
    reg_expect(PARAM, 32'h0000_2000);
    reg_write(SIZE, 32'h0001_0030, 1'b1);
    reg_write(SIZE, 32'h0001_0000, 1'b1);
    reg_write(SIZE, 32'h0000_0040, 1'b1);
    reg_expect(SIZE, 32'h0fff_0ff0);
    reg_write(SIZE, 32'h0001_004f);
    reg_expect(SIZE, 32'h0001_0040);

    // sizes other than a word, and addresses off the word grid or off the map
    for (int size = 0; size < 4; size++) begin
      if (size != 2) begin
        ahb_transfer(1'b1, PARAM, 3'(size), 32'h0000_1f05, data, error);
        if (!error) fail($sformatf("write of size %0d taken", size));
        ahb_transfer(1'b0, PARAM, 3'(size), 32'h0, data, error);
        if (!error) fail($sformatf("read of size %0d taken", size));
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      ahb_transfer(1'b1, PARAM + 8'(offset), 3'd2, 32'h0000_1f05, data, error);
      if (!error) fail($sformatf("write to %02h taken", PARAM + offset));
      ahb_transfer(1'b0, ID + 8'(offset), 3'd2, 32'h0, data, error);
      if (!error) fail($sformatf("read of %02h taken", ID + offset));
    end
    for (int i = 0; i < 6; i++) begin
      logic [7:0] address;
      address = (i == 0) ? 8'h2c : (i == 1) ? 8'h34 : (i == 2) ? 8'h38 : (i == 3) ? 8'h40 : (i == 4) ? 8'h80 : 8'hfc;
      ahb_transfer(1'b1, address, 3'd2, 32'hffff_ffff, data, error);
      if (!error) fail($sformatf("write to unmapped %02h taken", address));
      ahb_transfer(1'b0, address, 3'd2, 32'h0, data, error);
      if (!error) fail($sformatf("read of unmapped %02h taken", address));
    end
    reg_expect(PARAM, 32'h0000_2000);

    // IDLE and unselected transfers change nothing and take no wait state
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b00;
    ahb_haddr = PARAM;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b10;
    ahb_hwdata = 32'h0000_0505;
    @(posedge hclk);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      fail("IDLE transfer not answered at once with OKAY");
    end
    @(negedge hclk);
    ahb_htrans = 2'b00;
    @(posedge hclk);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      fail("unselected transfer answered");
    end
    @(negedge hclk);
    reg_expect(PARAM, 32'h0000_2000);

    // a job of one strip with P2 at its limit, and the writes it refuses
    load_case("tiny");
    place_job(32'h0002_0000, 32'h0004_0000, 32'h0006_0000);
    program_job();
    reg_write(IRQ_EN, 32'h2);
    start_job();

    // The handshake takes two synchronizer round trips of at least two hclk cycles each, so
    // PENDING shows in reads at the second and fourth edge after the START commits.
    for (int i = 0; i < 2; i++) begin
      reg_read(STATUS, data);
      if (!data[PENDING]) begin
        fail($sformatf("STATUS %08h in read %0d after START", data, i));
      end
    end
    reg_write(PARAM, 32'h0008_2004, 1'b1);
    reg_write(CTRL, 32'h1, 1'b1);
    hclk_cycles(20);
    reg_read(STATUS, data);
    if (!data[BUSY] || data[DONE] || data[CORE_RESET] || !data[LOCK]) begin
      fail($sformatf("STATUS %08h in a job", data));
    end
    reg_write(LEFT_BASE, 32'h0, 1'b1);
    reg_write(RIGHT_BASE, 32'h0, 1'b1);
    reg_write(IN_STRIDE, 32'h0, 1'b1);
    reg_write(OUT_BASE, 32'h0, 1'b1);
    reg_write(OUT_STRIDE, 32'h0, 1'b1);
    reg_write(SIZE, 32'h0001_0040, 1'b1);
    reg_write(PARAM, 32'h0000_2000, 1'b1);
    reg_write(CTRL, 32'h1, 1'b1);
    reg_write(PLL_CTRL, 32'h0000_0a01, 1'b1);
    reg_write(CTRL, 32'h0);
    reg_expect(LEFT_BASE, left_base);
    reg_expect(PARAM, {8'd0, 8'(uniq), 2'd0, 6'(p2), 3'd0, 5'(p1)});
    reg_expect(PLL_CTRL, 32'h0000_0a00);
    if (irq !== 1'b0) begin
      fail("irq high with only ERR enabled and no error");
    end
    wait_done(60);
    check_job("job with P1 31, P2 32 and UNIQ 255");

    // interrupt enables and the write-one-to-clear status
    reg_write(IRQ_EN, 32'h0);
    start_job();
    while (!(read_bursts > 0)) @(negedge hclk);
    hclk_cycles(4);
    reg_read(STATUS, data);
    if (data[DONE]) begin
      fail($sformatf("STATUS %08h: DONE not cleared by START", data));
    end
    do begin
      hclk_cycles(50);
      reg_read(STATUS, data);
    end while (data[BUSY]);
    job_open = 1'b0;
    reg_expect(IRQ_STATUS, 32'h1);
    if (irq !== 1'b0) fail("irq high with no source enabled");
    reg_write(IRQ_EN, 32'h2);
    hclk_cycles(1);
    if (irq !== 1'b0) fail("irq high for DONE with only ERR enabled");
    reg_write(IRQ_EN, 32'h1);
    hclk_cycles(1);
    if (irq !== 1'b1) fail("irq low with DONE set and enabled");
    reg_write(IRQ_STATUS, 32'h2);
    reg_expect(IRQ_STATUS, 32'h1);
    reg_write(IRQ_STATUS, 32'h1);
    reg_expect(IRQ_STATUS, 32'h0);
    hclk_cycles(1);
    if (irq !== 1'b0) fail("irq high after IRQ_STATUS cleared");
    reg_write(IRQ_EN, 32'h0);
    check_job("job again with the same registers");
  endtask

  // IRQ_STATUS.DONE cleared in the hclk cycle in which the core sets it: the set wins. The clear
  // is swept over the cycles after the last write response, and irq just before and just after
  // the write's commit edge tells whether DONE came before, with or after the clear.
  task automatic test_irq_collision();
    logic [31:0] data;
    bit irq_before_commit;
    bit irq_after_commit;
    int bursts;
    int tries;
    int met;

    load_case("tiny");
    place_job(32'h0002_0000, 32'h0004_0000, 32'h0006_0000);
    program_job();
    bursts = height * width / 16;
    met = 0;
    for (int delay = 0; delay < 6; delay++) begin
      start_job();
      reg_write(IRQ_EN, 32'h1);
      while (write_bursts < bursts) begin
        @(negedge hclk);
      end
      hclk_cycles(delay);
      fork
        begin
          reg_write(IRQ_STATUS, 32'h1);
        end
        begin
          @(negedge hclk);
          irq_before_commit = irq;
          @(negedge hclk);
          irq_after_commit = irq;
        end
      join
      tries = 0;
      do begin
        reg_read(STATUS, data);
        tries++;
      end while ((data[BUSY] || !data[DONE]) && tries < 50);
      if (data[BUSY] || !data[DONE]) begin
        fail($sformatf("clear %0d cycles after the last response: STATUS %08h", delay, data));
      end
      reg_read(IRQ_STATUS, data);
      if (irq_before_commit && (irq_after_commit || data[0])) begin
        fail($sformatf("DONE set before the clear %0d cycles after the last response survived it", delay));
      end
      if (!irq_before_commit && !data[0]) begin
        fail($sformatf("DONE lost to a clear %0d cycles after the last response (irq %b then %b)", delay,
                       irq_before_commit, irq_after_commit));
      end
      if (!irq_before_commit && irq_after_commit) begin
        note($sformatf("DONE set in the cycle of the clear, %0d cycles after the last response", delay));
        met++;
      end
      reg_write(IRQ_STATUS, 32'h1);
      reg_write(IRQ_EN, 32'h0);
      job_open = 1'b0;
      check_job($sformatf("job with a clear %0d cycles after its last response", delay));
    end
    if (met == 0) begin
      fail("no clear of IRQ_STATUS met the setting of DONE");
    end
  endtask

  // PLL power-down, new FBDIV, power-up, a job at 800 MHz, and back
  task automatic test_pll();
    logic [31:0] data;
    realtime first_edge;
    realtime period;
    int beats;

    reg_write(PLL_CTRL, 32'h0000_0a01);
    hclk_cycles(4);
    reg_read(STATUS, data);
    if (data[LOCK] || !data[CORE_RESET]) begin
      fail($sformatf("STATUS %08h with the PLL powered down", data));
    end
    if (bridge_rst_n !== 1'b0) begin
      fail("bridge_rst_n high with the PLL powered down");
    end
    reg_write(CTRL, 32'h1, 1'b1);
    reg_write(PLL_CTRL, 32'h0000_0800, 1'b1);
    reg_write(PLL_CTRL, 32'h0000_0801);
    reg_expect(PLL_CTRL, 32'h0000_0801);
    reg_write(PLL_CTRL, 32'h0000_0800);
    wait_core_ready();
    reg_write(PLL_CTRL, 32'h0000_0900, 1'b1);
    reg_expect(PLL_CTRL, 32'h0000_0800);

    @(posedge core_clk_out);
    first_edge = $realtime;
    repeat (16) @(posedge core_clk_out);
    period = ($realtime - first_edge) / 16.0;
    note($sformatf("core clock period %0.3f ns at FBDIV 8", period));
    if (period < 1.24 || period > 1.26) begin
      fail($sformatf("core clock period %0.3f ns at FBDIV 8, expected 1.250", period));
    end
    @(negedge hclk);

    load_case("small");
    place_job(32'h0001_0000, 32'h0003_0000, 32'h0005_0000);
    program_job();
    start_job();
    reg_write(PLL_CTRL, 32'h0000_0801, 1'b1);

    // hresetn alone under this job: PLL_CTRL is reset by rst_n only, so the setup pins and
    // the core clock keep their non-default values and the job runs on
    beats = write_beats_total;
    wait (write_beats_total > beats + 20);
    @(negedge hclk);
    hresetn = 1'b0;
    note("hresetn low in mid-job at FBDIV 8");
    hclk_cycles(4);
    @(negedge hclk);
    hresetn = 1'b1;
    reg_expect(PLL_CTRL, 32'h0000_0800);
    @(posedge core_clk_out);
    first_edge = $realtime;
    repeat (16) @(posedge core_clk_out);
    period = ($realtime - first_edge) / 16.0;
    if (period < 1.24 || period > 1.26) begin
      fail($sformatf("core clock period %0.3f ns after hresetn at FBDIV 8, expected 1.250", period));
    end
    @(negedge hclk);
    wait_done(60);
    check_job("job at FBDIV 8 across hresetn");

    // rst_n returns PLL_CTRL to its default
    #0.3;
    rst_n = 1'b0;
    hclk_cycles(6);
    reg_expect(PLL_CTRL, 32'h0000_0a00);
    rst_n = 1'b1;
    wait_core_ready();
    @(posedge core_clk_out);
    first_edge = $realtime;
    repeat (16) @(posedge core_clk_out);
    period = ($realtime - first_edge) / 16.0;
    if (period < 0.99 || period > 1.01) begin
      fail($sformatf("core clock period %0.3f ns after rst_n, expected 1.000", period));
    end
    @(negedge hclk);
    load_case("next");
    place_job(32'h0011_0000, 32'h0013_0000, 32'h0015_0000);
    run_job("job at FBDIV 10");

    // Test mode, entered and left with both resets low: the PLL is bypassed with its
    // setup pins held, so the core runs on ref_clk and a power-down write stops nothing.
    checks_on = 1'b0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    hclk_cycles(2);
    test_mode = 1'b1;
    hclk_cycles(2);
    hresetn = 1'b1;
    rst_n = 1'b1;
    hclk_cycles(4);
    reg_write(PLL_CTRL, 32'h0000_0a01);
    reg_write(PLL_CTRL, 32'h0000_0701);
    hclk_cycles(20);
    reg_read(STATUS, data);
    if (!data[LOCK] || data[CORE_RESET]) begin
      fail($sformatf("STATUS %08h in test mode", data));
    end
    @(posedge core_clk_out);
    first_edge = $realtime;
    repeat (4) @(posedge core_clk_out);
    period = ($realtime - first_edge) / 4.0;
    if (period < 0.99 * ref_period_ns || period > 1.01 * ref_period_ns) begin
      fail($sformatf("core clock period %0.3f ns in test mode, expected the reference's", period));
    end
    @(negedge hclk);
    rst_n = 1'b0;
    hresetn = 1'b0;
    hclk_cycles(2);
    test_mode = 1'b0;
    hclk_cycles(2);
    hresetn = 1'b1;
    rst_n = 1'b1;
    reg_expect(PLL_CTRL, 32'h0000_0a00);
    wait_core_ready();
    checks_on = 1'b1;
    expect_no_job(100);
  endtask

  // SLVERR and DECERR on reads, then on writes
  task automatic test_axi_errors();
    logic [31:0] data;
    load_case("small");
    place_job(32'h0001_0000, 32'h0003_0000, 32'h0005_0000);
    read_error_burst[0] = 7;
    read_error_resp[0] = SLVERR;
    read_error_burst[1] = 90;
    read_error_resp[1] = DECERR;
    program_job();
    reg_write(IRQ_EN, 32'h2);
    start_job();
    while (irq !== 1'b1 && read_bursts < 200) @(negedge hclk);
    if (irq !== 1'b1) fail("no ERR interrupt after a read error");
    reg_expect(IRQ_STATUS, 32'h2, 32'h2);
    wait_done(60);
    reg_read(STATUS, data);
    if (!data[AXI_ERR] || !data[DONE]) begin
      fail($sformatf("STATUS %08h after a job with read errors", data));
    end
    // the bad bursts carried good data, so the map must still be exact
    check_job("job with read errors");

    slaves_idle_settings();
    write_error_burst[0] = 3;
    write_error_resp[0] = DECERR;
    write_error_burst[1] = 30;
    write_error_resp[1] = SLVERR;
    load_case("next");
    place_job(32'h0011_0000, 32'h0013_0000, 32'h0015_0000);
    program_job();
    start_job();
    while (read_bursts == 0) @(negedge hclk);
    hclk_cycles(4);
    reg_read(STATUS, data);
    if (data[AXI_ERR] || data[DONE]) begin
      fail($sformatf("STATUS %08h: DONE or AXI_ERR not cleared by START", data));
    end
    reg_write(IRQ_EN, 32'h2);
    while (irq !== 1'b1 && write_bursts < 40) @(negedge hclk);
    if (irq !== 1'b1) fail("no ERR interrupt after a write error");
    wait_done(60);
    reg_read(STATUS, data);
    if (!data[AXI_ERR] || !data[DONE]) begin
      fail($sformatf("STATUS %08h after a job with write errors", data));
    end
    check_job("job with write errors");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", ref_period_ns)) begin
      ref_period_ns = 10.0;
    end

    errors = 0;
    for (int stream = 0; stream < 3; stream++) begin
      random_state[stream] = 32'h2545f491 ^ ((seed + 7 * stream) * 32'h9e3779b1);
    end
    core_cycle = 0;
    job_open = 1'b0;
    checks_on = 1'b0;
    cycles_out_of_reset = 0;
    arvalid_held = 1'b0;
    awvalid_held = 1'b0;
    wvalid_held = 1'b0;
    read_bursts = 0;
    read_outstanding = 0;
    write_outstanding = 0;
    data_burst = 0;
    write_beat = 0;
    address_count = 0;
    write_beats_total = 0;
    width = 64;
    height = 1;
    steady_column = 0;
    steady_beats = 0;
    slaves_idle_settings();
    reset_counters();
    sgm_pll_env::lose_lock = 1'b0;

    rst_n = 1'b0;
    hresetn = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    rd_axi_arready = 1'b0;
    rd_axi_rvalid = 1'b0;
    rd_axi_rdata = '0;
    rd_axi_rresp = OKAY;
    rd_axi_rlast = 1'b0;
    wr_axi_awready = 1'b0;
    wr_axi_wready = 1'b0;
    wr_axi_bvalid = 1'b0;
    wr_axi_bresp = OKAY;

    $display("sgm_engine_tb: test %s, seed %0d, ref_clk %0.3f ns", test_name, seed, ref_period_ns);
    power_up();

    case (test_name)
      "workload": test_workload();
      "edges": test_edges();
      "flat": test_flat();
      "hreset": test_hreset();
      "reset": test_core_reset();
      "burst": test_burst_reset();
      "lock": test_lock_loss();
      "first": test_first_access();
      "registers": test_registers();
      "pll": test_pll();
      "errors": test_axi_errors();
      "irq": test_irq_collision();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // nothing moves after the last job
    hclk_cycles(50);
    if (read_outstanding != 0 || write_outstanding != 0) begin
      fail("AXI bursts outstanding at the end");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
