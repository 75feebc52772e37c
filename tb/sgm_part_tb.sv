// Self-checking testbench of the partition sgm_part
`timescale 1ns/1ps

module sgm_part_tb;

  localparam int VEC_DEPTH = 16384;
  localparam int DISP_DEPTH = 8192;
  localparam int CFG_DEPTH = 256;
  localparam int MAX_JOBS = 8;
  localparam int MAX_STRIPS = 8;
  localparam int BEATS_PER_ROW = 128;
  localparam int WORDS_PER_ROW = 64;
  localparam int ROW_SLOTS = 4;
  localparam int RUN_LIMIT = 300000;
  localparam int QUIET_LIMIT = 20000;

  // random streams
  localparam int SENDER = 0;
  localparam int BACK_PRESSURE = 1;

  // run options
  string test_name;
  string case_name;
  int seed;
  real period_ns;
  bit stalls;

  // partition ports
  logic clk;
  logic rst_n;
  logic vec_valid;
  logic vec_ready;
  logic [63:0] vec_data;
  logic vec_credit;
  logic cfg_valid;
  logic [11:0] cfg_x0;
  logic [5:0] cfg_last;
  logic [11:0] cfg_rows;
  logic [4:0] cfg_p1;
  logic [5:0] cfg_p2;
  logic [7:0] cfg_uniq;
  logic cfg_credit;
  logic disp_valid;
  logic disp_ready;
  logic [15:0] disp_data;
  logic scan_en;
  logic test_mode;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  sgm_part dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .vec_valid  (vec_valid),
    .vec_ready  (vec_ready),
    .vec_data   (vec_data),
    .vec_credit (vec_credit),
    .cfg_valid  (cfg_valid),
    .cfg_x0     (cfg_x0),
    .cfg_last   (cfg_last),
    .cfg_rows   (cfg_rows),
    .cfg_p1     (cfg_p1),
    .cfg_p2     (cfg_p2),
    .cfg_uniq   (cfg_uniq),
    .cfg_credit (cfg_credit),
    .disp_valid (disp_valid),
    .disp_ready (disp_ready),
    .disp_data  (disp_data),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // case data
  logic [31:0] cfg_mem [0:CFG_DEPTH-1];
  logic [63:0] vec_mem [0:VEC_DEPTH-1];
  logic [15:0] disp_mem [0:DISP_DEPTH-1];

  int job_count;
  int job_rows [0:MAX_JOBS-1];
  int job_p1 [0:MAX_JOBS-1];
  int job_p2 [0:MAX_JOBS-1];
  int job_uniq [0:MAX_JOBS-1];
  int job_strips [0:MAX_JOBS-1];
  int job_x0 [0:MAX_JOBS-1][0:MAX_STRIPS-1];
  int job_last [0:MAX_JOBS-1][0:MAX_STRIPS-1];
  int job_beat_base [0:MAX_JOBS-1];
  int job_word_base [0:MAX_JOBS-1];

  int errors;
  longint cycle;
  longint last_progress;
  logic [31:0] random_state [0:1];

  // Control state, written by the main process on falling edges only, so the
  // processes on the rising edge never race with it.
  bit job_active;
  bit in_reset;
  int job;

  // sender state
  int desc_next;
  int desc_gap;
  int send_strip;
  int send_row;
  int send_beat;
  int beat_pointer;
  bit row_open;
  int row_credits;
  int cfg_credits;
  int rows_in_flight;
  bit ready_seen_1;
  bit ready_seen_2;
  int long_stall;

  // receiver state
  int word_pointer;
  int word_end;
  int words_checked;
  bit disp_ready_1;
  bit disp_ready_2;
  bit disp_ready_3;
  bit reset_seen_1;
  bit reset_seen_2;

  longint window_start_cycle;
  longint window_end_cycle;
  longint first_cycle;
  longint final_cycle;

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
    if (errors <= 20) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  // clock
  initial begin
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // case loading
  task automatic load_case();
    int position;
    int beats;
    int words;
    $readmemh({"tests/cases/part_", case_name, "_cfg.hex"}, cfg_mem);
    $readmemh({"tests/cases/part_", case_name, "_vec.hex"}, vec_mem);
    $readmemh({"tests/cases/part_", case_name, "_disp.hex"}, disp_mem);
    job_count = cfg_mem[0];
    position = 1;
    beats = 0;
    words = 0;
    if (job_count < 1 || job_count > MAX_JOBS) begin
      $display("BENCH FAIL case %s: %0d jobs", case_name, job_count);
      $finish;
    end
    for (int j = 0; j < job_count; j++) begin
      job_rows[j] = cfg_mem[position];
      job_p1[j] = cfg_mem[position + 1];
      job_p2[j] = cfg_mem[position + 2];
      job_uniq[j] = cfg_mem[position + 3];
      job_strips[j] = cfg_mem[position + 4];
      position = position + 5;
      job_beat_base[j] = beats;
      job_word_base[j] = words;
      for (int s = 0; s < job_strips[j]; s++) begin
        job_x0[j][s] = cfg_mem[position];
        job_last[j][s] = cfg_mem[position + 1];
        position = position + 2;
        beats = beats + job_rows[j] * BEATS_PER_ROW;
        words = words + job_rows[j] * WORDS_PER_ROW;
      end
    end
    if (beats > VEC_DEPTH || words > DISP_DEPTH) begin
      $display("BENCH FAIL case %s does not fit the bench", case_name);
      $finish;
    end
  endtask

  // cycle count and watchdog
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > RUN_LIMIT) begin
      $display("BENCH FAIL watchdog: run limit of %0d cycles reached", RUN_LIMIT);
      $finish;
    end
    if (job_active && cycle - last_progress > QUIET_LIMIT) begin
      $display("BENCH FAIL watchdog: no beat sent and no result for %0d cycles (job %0d, word %0d of %0d)",
               QUIET_LIMIT, job, word_pointer, word_end);
      $finish;
    end
  end

  // Descriptors and vector beats as the spine sends them. A beat may go out up to three
  // cycles after vec_ready falls, and we use all three, so the partition's skid buffer fills.
  always @(posedge clk) begin
    bit send_allowed;
    int descs_before;

    send_allowed = ready_seen_2;
    ready_seen_2 = ready_seen_1;
    ready_seen_1 = vec_ready;
    descs_before = desc_next;

    cfg_valid <= 1'b0;
    vec_valid <= 1'b0;

    // Between pulses the strip fields carry noise in the stall runs, since they are
    // defined only while cfg_valid is high.
    if (stalls) begin
      vec_data <= {next_random(SENDER), next_random(SENDER)};
      cfg_x0 <= next_random(SENDER);
      cfg_last <= next_random(SENDER);
    end

    if (in_reset) begin
      row_credits = ROW_SLOTS;
      cfg_credits = 1;
      rows_in_flight = 0;
      row_open = 1'b0;
    end else begin
      // credits
      if (vec_credit) begin
        row_credits = row_credits + 1;
        rows_in_flight = rows_in_flight - 1;
        if (rows_in_flight < 0) begin
          fail("vec_credit for a row that was never sent");
          row_credits = ROW_SLOTS;
          rows_in_flight = 0;
        end
      end
      if (cfg_credit) begin
        cfg_credits = cfg_credits + 1;
        if (cfg_credits > 1) begin
          fail("cfg_credit for a descriptor that was never sent");
          cfg_credits = 1;
        end
      end

      if (job_active) begin
        // descriptor pulse, against the credit
        if (desc_gap > 0) begin
          desc_gap = desc_gap - 1;
        end else if (desc_next < job_strips[job] && cfg_credits > 0) begin
          cfg_valid <= 1'b1;
          cfg_x0 <= job_x0[job][desc_next];
          cfg_last <= job_last[job][desc_next];
          cfg_credits = cfg_credits - 1;
          desc_next = desc_next + 1;
          desc_gap = stalls ? next_random(SENDER) % 40 : 0;
        end

        // beats of a strip whose descriptor went out in an earlier cycle, rows against credits
        if (send_strip < descs_before && send_allowed && !(stalls && chance(SENDER, 30))) begin
          if (!row_open && row_credits > 0) begin
            row_open = 1'b1;
            row_credits = row_credits - 1;
            rows_in_flight = rows_in_flight + 1;
            send_beat = 0;
          end
          if (row_open) begin
            vec_valid <= 1'b1;
            vec_data <= vec_mem[beat_pointer];
            beat_pointer = beat_pointer + 1;
            send_beat = send_beat + 1;
            last_progress = cycle;
            if (send_beat == BEATS_PER_ROW) begin
              row_open = 1'b0;
              send_row = send_row + 1;
              if (send_row == job_rows[job]) begin
                send_row = 0;
                send_strip = send_strip + 1;
              end
            end
          end
        end
      end
    end
  end

  // result back-pressure, short stalls and now and then a long one that fills every buffer
  always @(posedge clk) begin
    if (!stalls) begin
      disp_ready <= 1'b1;
    end else if (long_stall > 0) begin
      long_stall = long_stall - 1;
      disp_ready <= 1'b0;
    end else if (disp_ready && chance(BACK_PRESSURE, 1)) begin
      long_stall = 100 + next_random(BACK_PRESSURE) % 500;
      disp_ready <= 1'b0;
    end else if (disp_ready) begin
      disp_ready <= !chance(BACK_PRESSURE, 12);
    end else begin
      disp_ready <= chance(BACK_PRESSURE, 25);
    end
  end

  // results in order against the model, and the skid allowance of three words
  always @(posedge clk) begin
    if (!in_reset && disp_valid) begin
      if (!disp_ready && !disp_ready_1 && !disp_ready_2 && !disp_ready_3) begin
        fail("disp_valid more than three cycles after disp_ready fell");
      end
      if (!job_active || word_pointer >= word_end) begin
        fail($sformatf("result word %04h with no result expected", disp_data));
      end else begin
        if (disp_data !== disp_mem[word_pointer]) begin
          fail($sformatf("job %0d, result %0d (row %0d, tile column %0d): expected %04h, seen %04h",
                         job, word_pointer - job_word_base[job],
                         (word_pointer - job_word_base[job]) / WORDS_PER_ROW,
                         (word_pointer - job_word_base[job]) % WORDS_PER_ROW,
                         disp_mem[word_pointer], disp_data));
        end
        if (word_pointer - job_word_base[job] == WORDS_PER_ROW) begin
          window_start_cycle = cycle;
        end
        if (word_pointer == word_end - WORDS_PER_ROW) begin
          window_end_cycle = cycle;
        end
        word_pointer = word_pointer + 1;
        words_checked = words_checked + 1;
        last_progress = cycle;
        if (word_pointer == word_end) begin
          final_cycle = cycle;
        end
      end
    end
    disp_ready_3 = disp_ready_2;
    disp_ready_2 = disp_ready_1;
    disp_ready_1 = disp_ready;
  end

  // The partition registers rst_n, so its outputs must be quiet from the second edge in
  // reset up to and including the first cycle after rst_n rises.
  always @(posedge clk) begin
    if (!reset_seen_2) begin
      if (disp_valid !== 1'b0 || vec_credit !== 1'b0 || cfg_credit !== 1'b0) begin
        fail($sformatf("output active in reset: disp_valid %b, vec_credit %b, cfg_credit %b",
                       disp_valid, vec_credit, cfg_credit));
      end
    end
    reset_seen_2 = reset_seen_1;
    reset_seen_1 = rst_n;
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // rst_n falls and rises between rising edges
  task automatic reset_start();
    job_active = 1'b0;
    in_reset = 1'b1;
    rst_n = 1'b0;
  endtask

  task automatic reset_end();
    rst_n = 1'b1;
    in_reset = 1'b0;
  endtask

  task automatic arm_job(int number);
    job = number;
    cfg_rows = job_rows[number];
    cfg_p1 = job_p1[number];
    cfg_p2 = job_p2[number];
    cfg_uniq = job_uniq[number];
    desc_next = 0;
    desc_gap = stalls ? next_random(SENDER) % 20 : 0;
    send_strip = 0;
    send_row = 0;
    send_beat = 0;
    row_open = 1'b0;
    beat_pointer = job_beat_base[number];
    word_pointer = job_word_base[number];
    word_end = job_word_base[number] + job_strips[number] * job_rows[number] * WORDS_PER_ROW;
    last_progress = cycle;
    job_active = 1'b1;
  endtask

  // A job ends when its last word is in and every credit is back.
  task automatic finish_job();
    int settle;
    while (word_pointer < word_end) begin
      @(negedge clk);
    end
    settle = 0;
    while ((row_credits != ROW_SLOTS || cfg_credits != 1) && settle < 200) begin
      @(negedge clk);
      settle = settle + 1;
    end
    if (row_credits != ROW_SLOTS || cfg_credits != 1) begin
      fail($sformatf("job %0d ended with %0d row-slot credits and %0d descriptor credits back",
                     job, row_credits, cfg_credits));
    end
    if (beat_pointer != job_beat_base[job] + (word_end - job_word_base[job]) * 2) begin
      fail($sformatf("job %0d: %0d beats sent", job, beat_pointer - job_beat_base[job]));
    end
    wait_cycles(50);
    job_active = 1'b0;
  endtask

  // no credit and no word appear unasked
  task automatic check_idle(int length);
    repeat (length) begin
      @(negedge clk);
      if (vec_credit || cfg_credit) begin
        fail("credit returned while the partition is idle");
      end
    end
  endtask

  initial begin
    int reset_word;
    real rate;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end

    errors = 0;
    cycle = 0;
    last_progress = 0;
    for (int stream = 0; stream < 2; stream++) begin
      random_state[stream] = 32'h2545f491 ^ ((seed + 7 * stream) * 32'h9e3779b1);
    end
    stalls = 1'b0;
    job_active = 1'b0;
    in_reset = 1'b1;
    job = 0;
    desc_next = 0;
    desc_gap = 0;
    send_strip = 0;
    send_row = 0;
    send_beat = 0;
    beat_pointer = 0;
    row_open = 1'b0;
    row_credits = ROW_SLOTS;
    cfg_credits = 1;
    rows_in_flight = 0;
    ready_seen_1 = 1'b0;
    ready_seen_2 = 1'b0;
    long_stall = 0;
    word_pointer = 0;
    word_end = 0;
    words_checked = 0;
    disp_ready_1 = 1'b0;
    disp_ready_2 = 1'b0;
    disp_ready_3 = 1'b0;
    reset_seen_1 = 1'b1;
    reset_seen_2 = 1'b1;
    window_start_cycle = 0;
    window_end_cycle = 0;
    first_cycle = 0;
    final_cycle = 0;

    rst_n = 1'b0;
    vec_valid = 1'b0;
    vec_data = '0;
    cfg_valid = 1'b0;
    cfg_x0 = '0;
    cfg_last = '0;
    cfg_rows = '0;
    cfg_p1 = '0;
    cfg_p2 = '0;
    cfg_uniq = '0;
    disp_ready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    case (test_name)
      "workload": case_name = "work";
      "stalls": begin
        case_name = "stall";
        stalls = 1'b1;
      end
      "edges": case_name = "edge";
      "last": case_name = "last";
      "extremes": case_name = "extreme";
      "flat": case_name = "flat";
      "reset": case_name = "reset";
      "pairs": case_name = "pairs";
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
    load_case();
    $display("sgm_part_tb: test %s, case %s, seed %0d, clock %0.3f ns", test_name, case_name, seed, period_ns);

    // power-up reset, then silence
    wait_cycles(10);
    reset_end();
    check_idle(50);
    first_cycle = cycle;

    if (test_name == "reset") begin
      // Cut job 0 short in mid-strip with beats and results in flight. Job 1's
      // descriptor goes out in the first cycle after rst_n rises.
      reset_word = 2 * WORDS_PER_ROW + 17 + next_random(SENDER) % 200;
      arm_job(0);
      while (word_pointer < job_word_base[0] + reset_word) begin
        @(negedge clk);
      end
      $display("reset at cycle %0d after %0d results of job 0", cycle, reset_word);
      reset_start();
      wait_cycles(6);
      reset_end();
      arm_job(1);
      finish_job();
      check_idle(100);
    end else begin
      for (int j = 0; j < job_count; j++) begin
        arm_job(j);
        finish_job();
        check_idle(20);
      end
    end

    // The row budget of 751 cycles at 1 GHz is the floor for the partition's rate.
    if (test_name == "workload") begin
      rate = real'(word_end - 2 * WORDS_PER_ROW) * 1000.0 / real'(window_end_cycle - window_start_cycle);
      $display("FIGURE tile_mpx_per_s %0.1f", rate);
      $display("FIGURE cycles %0d", final_cycle - first_cycle);
      if (rate < 64000.0 / 751.0) begin
        fail($sformatf("%0.1f Mpx/s is under the row budget of 751 cycles", rate));
      end
    end
    $display("sgm_part_tb: %0d results checked, the last at cycle %0d", words_checked, final_cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
