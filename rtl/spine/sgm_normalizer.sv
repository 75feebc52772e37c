// Normalizer: four pixel stacks a cycle become four 32-bit vectors of eight 4-bit samples. Each stack is
// made zero-mean, its L1 norm gives a leading-one position p and a five-bit table index, and each
// sample is then rounded against seven thresholds of that table entry instead of being multiplied.
// Scaling a sample by 2**(12 - p) turns the rounding of e * T * 14 / 2**(p + 8) into the comparison of
// a 12-bit value with ceil((2m - 1) * 2**19 / (14 * T)) for m = 1 to 7, which gives the same codes.
module sgm_normalizer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic         in_zero,
  input  logic [1:0]   in_owner,
  input  logic [255:0] in_data,
  output logic         out_valid,
  output logic [1:0]   out_owner,
  output logic [127:0] out_data
);

  localparam int unsigned PIXELS = 4;
  localparam int unsigned LEVELS = 7;

  // Rounding thresholds of every table entry, level m in bits 12m - 1 to 12m - 12 of the entry.
  function automatic logic [LEVELS*12-1:0] thresholds(input int unsigned index);
    int unsigned reciprocal;
    int unsigned divisor;
    int unsigned numerator;
    logic [LEVELS*12-1:0] entry;
    reciprocal = 8192 / (32 + index);
    divisor = 14 * reciprocal;
    for (int unsigned level = 1; level <= LEVELS; level++) begin
      numerator = (2 * level - 1) << 19;
      entry[12*(level-1) +: 12] = 12'((numerator + divisor - 1) / divisor);
    end
    return entry;
  endfunction

  function automatic logic [32*LEVELS*12-1:0] threshold_table();
    logic [32*LEVELS*12-1:0] table_bits;
    for (int unsigned index = 0; index < 32; index++) begin
      table_bits[LEVELS*12*index +: LEVELS*12] = thresholds(index);
    end
    return table_bits;
  endfunction

  localparam logic [32*LEVELS*12-1:0] THRESHOLD_TABLE = threshold_table();

  // valid, owner and zero-burst flag
  logic       valid_1;
  logic       valid_2;
  logic       valid_3;
  logic       valid_4;
  logic [1:0] owner_1;
  logic [1:0] owner_2;
  logic [1:0] owner_3;
  logic [1:0] owner_4;
  logic       zero_1;
  logic       zero_2;
  logic       zero_3;
  logic       zero_4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
    end
  end

  // stage clocks, running only for a valid beat
  logic clk_1;
  logic clk_2;
  logic clk_3;
  logic clk_4;

  sgm_clock_gate u_gate_1 (
    .clk     (clk),
    .en      (in_valid),
    .test_en (scan_en),
    .gclk    (clk_1)
  );

  sgm_clock_gate u_gate_2 (
    .clk     (clk),
    .en      (valid_1),
    .test_en (scan_en),
    .gclk    (clk_2)
  );

  sgm_clock_gate u_gate_3 (
    .clk     (clk),
    .en      (valid_2),
    .test_en (scan_en),
    .gclk    (clk_3)
  );

  sgm_clock_gate u_gate_4 (
    .clk     (clk),
    .en      (valid_3),
    .test_en (scan_en),
    .gclk    (clk_4)
  );

  always_ff @(posedge clk_1) begin
    owner_1 <= in_owner;
    zero_1 <= in_zero;
  end

  always_ff @(posedge clk_2) begin
    owner_2 <= owner_1;
    zero_2 <= zero_1;
  end

  always_ff @(posedge clk_3) begin
    owner_3 <= owner_2;
    zero_3 <= zero_2;
  end

  always_ff @(posedge clk_4) begin
    owner_4 <= owner_3;
    zero_4 <= zero_3;
  end

  assign out_valid = valid_4;
  assign out_owner = owner_4;

  for (genvar pixel = 0; pixel < PIXELS; pixel++) begin : g_pixel

    // stage 1: sum of the stack
    logic [7:0][7:0] samples_in;
    logic [10:0]     sum_in;
    logic [7:0][7:0] samples_1;
    logic [10:0]     sum_1;

    assign samples_in = in_data[64*pixel +: 64];

    always_comb begin
      sum_in = '0;
      for (int k = 0; k < 8; k++) begin
        sum_in = sum_in + 11'(samples_in[k]);
      end
    end

    always_ff @(posedge clk_1) begin
      samples_1 <= samples_in;
      sum_1 <= sum_in;
    end

    // stage 2: magnitude and sign of 8 s - sum
    logic [7:0][10:0] magnitude_2_in;
    logic [7:0]       negative_2_in;
    logic [7:0][10:0] magnitude_2;
    logic [7:0]       negative_2;

    for (genvar k = 0; k < 8; k++) begin : g_center
      logic [11:0] above;
      logic [11:0] below;
      assign above = {1'b0, samples_1[k], 3'b000} - {1'b0, sum_1};
      assign below = {1'b0, sum_1} - {1'b0, samples_1[k], 3'b000};
      assign negative_2_in[k] = above[11];
      assign magnitude_2_in[k] = above[11] ? below[10:0] : above[10:0];
    end

    always_ff @(posedge clk_2) begin
      magnitude_2 <= magnitude_2_in;
      negative_2 <= negative_2_in;
    end

    // stage 3: L1 norm
    logic [12:0]      norm_3_in;
    logic [12:0]      norm_3;
    logic [7:0][10:0] magnitude_3;
    logic [7:0]       negative_3;

    always_comb begin
      norm_3_in = '0;
      for (int k = 0; k < 8; k++) begin
        norm_3_in = norm_3_in + 13'(magnitude_2[k]);
      end
    end

    always_ff @(posedge clk_3) begin
      norm_3 <= norm_3_in;
      magnitude_3 <= magnitude_2;
      negative_3 <= negative_2;
    end

    // stage 4: leading-one shift and table index
    logic [3:0]       shift_4_in;
    logic [12:0]      aligned_norm;
    logic [3:0]       shift_4;
    logic [4:0]       index_4;
    logic [7:0][10:0] magnitude_4;
    logic [7:0]       negative_4;

    always_comb begin
      shift_4_in = 4'd12;
      for (int bit_index = 0; bit_index < 13; bit_index++) begin
        if (norm_3[bit_index]) begin
          shift_4_in = 4'(12 - bit_index);
        end
      end
    end

    assign aligned_norm = norm_3 << shift_4_in;

    always_ff @(posedge clk_4) begin
      shift_4 <= shift_4_in;
      index_4 <= aligned_norm[11:7];
      magnitude_4 <= magnitude_3;
      negative_4 <= negative_3;
    end

    // stage 5: compare with the thresholds, straight into the stream FIFO
    logic [LEVELS*12-1:0] entry;
    logic                 index_zero;

    assign entry = THRESHOLD_TABLE[LEVELS*12*index_4 +: LEVELS*12];
    assign index_zero = (index_4 == 5'd0);

    for (genvar k = 0; k < 8; k++) begin : g_sample
      logic [22:0]       shifted;
      logic [11:0]       scaled;
      logic [LEVELS-1:0] reached;
      logic [2:0]        level;
      logic [3:0]        code;

      // a sample is below 2**p, so the scaled value fits 12 bits
      assign shifted = 23'(magnitude_4[k]) << shift_4;
      assign scaled = shifted[11:0];

      for (genvar m = 0; m < LEVELS; m++) begin : g_level
        assign reached[m] = (scaled >= entry[12*m +: 12]);
      end

      // reached is a thermometer code. At index 0 the fourth threshold is met exactly by
      // 1024, where a negative sample rounds towards zero.
      logic tie;
      logic [LEVELS-1:0] reached_signed;

      assign tie = negative_4[k] & index_zero & (scaled == 12'd1024);
      assign reached_signed = reached & ~(LEVELS'(tie) << 3);
      assign level[2] = reached_signed[3];
      assign level[1] = reached_signed[5] | (reached_signed[1] & ~reached_signed[3]);
      assign level[0] = reached_signed[6] | (reached_signed[4] & ~reached_signed[5])
                      | (reached_signed[2] & ~reached_signed[3]) | (reached_signed[0] & ~reached_signed[1]);
      assign code = negative_4[k] ? 4'(-{1'b0, level}) : {1'b0, level};
      assign out_data[32*pixel + 4*k +: 4] = zero_4 ? 4'd0 : code;
    end

  end

endmodule
