// Normalizer: four pixel stacks a cycle become four vectors of eight 4-bit samples, in five stages (sum,
// centered samples, half the L1 norm, leading one and table index, rounding). We round by comparing each
// sample, scaled by 2**(12 - p), with the seven thresholds ceil((2m - 1) * 2**19 / (14 * T)) of its table
// entry, which gives exactly the codes of (e * T * 14 + 2**(p + 7)) >> (p + 8) without a multiplier.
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

  // a >= b as a tree over three 4-bit groups, which is shallower than a borrow chain
  function automatic logic at_least(input logic [11:0] a, input logic [11:0] b);
    logic [2:0] greater;
    logic [2:0] equal;
    for (int group = 0; group < 3; group++) begin
      greater[group] = (a[4*group +: 4] > b[4*group +: 4]);
      equal[group] = (a[4*group +: 4] == b[4*group +: 4]);
    end
    return greater[2] | (equal[2] & (greater[1] | (equal[1] & (greater[0] | equal[0]))));
  endfunction

  // valid, owner and zero-burst flag
  logic       valid_1;
  logic       valid_2;
  logic       valid_3;
  logic       valid_4;
  logic       valid_5;
  logic [1:0] owner_1;
  logic [1:0] owner_2;
  logic [1:0] owner_3;
  logic [1:0] owner_4;
  logic [1:0] owner_5;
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
      valid_5 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
    end
  end

  // stage clocks, running only for a valid beat
  logic clk_1;
  logic clk_2;
  logic clk_3;
  logic clk_4;
  logic clk_5;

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

  sgm_clock_gate u_gate_5 (
    .clk     (clk),
    .en      (valid_4),
    .test_en (scan_en),
    .gclk    (clk_5)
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

  always_ff @(posedge clk_5) begin
    owner_5 <= owner_4;
  end

  assign out_valid = valid_5;
  assign out_owner = owner_5;

  for (genvar pixel = 0; pixel < PIXELS; pixel++) begin : g_pixel

    // stage 1: the stack's sum
    logic [7:0][7:0]  samples_in;
    logic [7:0][10:0] stack;
    logic [10:0]      sum_carry_in;
    logic [10:0]      sum_save_in;
    logic [7:0][7:0]  samples_1;
    logic [10:0]      sum_1;

    assign samples_in = in_data[64*pixel +: 64];

    for (genvar k = 0; k < 8; k++) begin : g_stack
      assign stack[k] = 11'(samples_in[k]);
    end

    sgm_carry_save #(
      .WIDTH (11)
    ) u_sum (
      .operands (stack),
      .carry    (sum_carry_in),
      .save     (sum_save_in)
    );

    always_ff @(posedge clk_1) begin
      samples_1 <= samples_in;
      sum_1 <= sum_carry_in + sum_save_in;
    end

    // stage 2: 8 s - sum
    logic [7:0][11:0] centered_2_in;
    logic [7:0][11:0] centered_2;

    for (genvar k = 0; k < 8; k++) begin : g_center
      assign centered_2_in[k] = {1'b0, samples_1[k], 3'b000} - {1'b0, sum_1};
    end

    always_ff @(posedge clk_2) begin
      centered_2 <= centered_2_in;
    end

    // stage 3: half the L1 norm, and the magnitudes
    // The samples sum to zero, so the norm is twice the sum of the positive ones, which needs no
    // negation ahead of the adder tree.
    logic [7:0][11:0] positive;
    logic [7:0][10:0] magnitude_3_in;
    logic [7:0]       negative_3_in;
    logic [11:0]      half_carry_in;
    logic [11:0]      half_save_in;
    logic [11:0]      half_carry_3;
    logic [11:0]      half_save_3;
    logic [7:0][10:0] magnitude_3;
    logic [7:0]       negative_3;

    for (genvar k = 0; k < 8; k++) begin : g_magnitude
      logic [11:0] negated;
      assign negative_3_in[k] = centered_2[k][11];
      assign negated = -centered_2[k];
      assign positive[k] = negative_3_in[k] ? 12'd0 : centered_2[k];
      assign magnitude_3_in[k] = negative_3_in[k] ? negated[10:0] : centered_2[k][10:0];
    end

    sgm_carry_save #(
      .WIDTH (12)
    ) u_norm (
      .operands (positive),
      .carry    (half_carry_in),
      .save     (half_save_in)
    );

    always_ff @(posedge clk_3) begin
      half_carry_3 <= half_carry_in;
      half_save_3 <= half_save_in;
      magnitude_3 <= magnitude_3_in;
      negative_3 <= negative_3_in;
    end

    // stage 4: norm, its leading one and the table index
    logic [12:0]      norm;
    logic [12:0]      lead_in;
    logic [4:0]       index_4_in;
    logic [3:0][12:0] lead_4;
    logic [4:0]       index_4;
    logic [7:0][10:0] magnitude_4;
    logic [7:0]       negative_4;

    assign norm = {half_carry_3 + half_save_3, 1'b0};

    // one-hot leading one; a norm of 0 leaves it empty, and then every sample is 0 too
    always_comb begin
      lead_in = '0;
      for (int bit_index = 0; bit_index < 13; bit_index++) begin
        lead_in[bit_index] = norm[bit_index] & ~|(norm >> (bit_index + 1));
      end
    end

    // the five bits below the leading one, zeros filled in below bit 0
    always_comb begin
      index_4_in = '0;
      for (int bit_index = 1; bit_index < 13; bit_index++) begin
        index_4_in = index_4_in | ({5{lead_in[bit_index]}} & 5'({norm, 5'd0} >> bit_index));
      end
    end

    // One copy of the leading one for every two samples, since a single copy drove the shift selects
    // of all eight (72 loads).
    always_ff @(posedge clk_4) begin
      lead_4 <= {4{lead_in}};
      index_4 <= index_4_in;
      magnitude_4 <= magnitude_3;
      negative_4 <= negative_3;
    end

    // stage 5: scale the samples and compare them with the thresholds of the table entry
    logic [LEVELS*12-1:0]      entry;
    logic                      index_zero;
    logic [7:0][LEVELS-1:0]    reached_5_in;
    logic [7:0][LEVELS-1:0]    reached_5;
    logic [7:0]                negative_5;

    assign entry = THRESHOLD_TABLE[LEVELS*12*index_4 +: LEVELS*12];
    assign index_zero = (index_4 == 5'd0);

    for (genvar k = 0; k < 8; k++) begin : g_sample
      logic [11:0]       scaled;
      logic [LEVELS-1:0] reached;
      logic              tie;

      // Shift by 12 - p as a one-hot select. A sample is below 2**p, so the result fits 12 bits.
      always_comb begin
        scaled = '0;
        for (int bit_index = 0; bit_index < 13; bit_index++) begin
          scaled = scaled | ({12{lead_4[k/2][bit_index]}} & 12'({magnitude_4[k], 12'd0} >> bit_index));
        end
      end

      for (genvar m = 0; m < LEVELS; m++) begin : g_level
        assign reached[m] = at_least(scaled, entry[12*m +: 12]);
      end

      // At index 0 the fourth threshold is met exactly by 1024, where a negative sample rounds
      // towards zero.
      assign tie = negative_4[k] & index_zero & (scaled == 12'd1024);
      assign reached_5_in[k] = zero_4 ? '0 : (reached & ~(LEVELS'(tie) << 3));
    end

    always_ff @(posedge clk_5) begin
      reached_5 <= reached_5_in;
      negative_5 <= negative_4;
    end

    // reached is a thermometer code of the rounded magnitude; the codes go straight to the FIFOs
    for (genvar k = 0; k < 8; k++) begin : g_code
      logic [2:0] level;
      logic [3:0] code;

      assign level[2] = reached_5[k][3];
      assign level[1] = reached_5[k][5] | (reached_5[k][1] & ~reached_5[k][3]);
      assign level[0] = reached_5[k][6] | (reached_5[k][4] & ~reached_5[k][5])
                      | (reached_5[k][2] & ~reached_5[k][3]) | (reached_5[k][0] & ~reached_5[k][1]);
      assign code = negative_5[k] ? 4'(-{1'b0, level}) : {1'b0, level};
      assign out_data[32*pixel + 4*k +: 4] = code;
    end

  end

endmodule
