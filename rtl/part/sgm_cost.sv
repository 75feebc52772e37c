// Matching costs of the 16 lanes. Every window word read gives 16 dot products against the pixel's left
// vector, one per vector position, and the costs of the word read before are kept beside them. Group g takes
// lane j's cost from the earlier word (newer image columns) when j <= b and from the later one otherwise, so
// each lane has a fixed 2:1 select. We select after the cost rather than before the dot product, which keeps
// 80 bits of the previous word instead of 512.
module sgm_cost (
  input  logic clk,
  input  logic scan_en,

  input  logic [511:0]     read_data,
  input  logic             read_stage,
  input  logic [7:0][31:0] left_vector,
  input  logic             reduce_stage,
  input  logic             cost_stage,

  input  logic        select_valid,
  input  logic [2:0]  select_group,
  input  logic [3:0]  lane_b,
  input  logic [11:0] lane_x,

  output logic [15:0][4:0] cost
);

  // The dot product of 8 signed 4-bit samples is summed as 32 rows of Baugh-Wooley partial products and one
  // constant row (8 x -112, modulo 2048) by carry-save levels, each one full adder deep. Four levels run in
  // the cycle of the macro output, which would otherwise be idle after its 218 ps, four in the next cycle,
  // and the last cycle adds the two rows that remain and maps the sum to a cost. Only the bits that can
  // vary are stored (masks from the three-valued trace of the levels).
  localparam int STATE_BITS = 53;
  localparam logic [6:0][10:0] STATE_VARY = {11'h1f0, 11'h1fe, 11'h0ff, 11'h1fc, 11'h1ff, 11'h1fe, 11'h0ff};
  localparam logic [6:0][10:0] STATE_ONES = {11'h000, 11'h000, 11'h400, 11'h000, 11'h000, 11'h000, 11'h000};
  localparam int SUM_BITS = 19;
  localparam logic [1:0][10:0] SUM_VARY = {11'h7f8, 11'h7ff};

  function automatic logic [32:0][10:0] product_rows(input logic [31:0] left, input logic [31:0] right);
    logic [32:0][10:0] rows;
    for (int k = 0; k < 8; k++) begin
      for (int m = 0; m < 4; m++) begin
        logic [3:0] bits;
        for (int i = 0; i < 4; i++) begin
          bits[i] = left[4*k+i] & right[4*k+m];
          if ((i == 3) != (m == 3)) begin
            bits[i] = ~bits[i];
          end
        end
        rows[4*k+m] = 11'(bits) << m;
      end
    end
    rows[32] = 11'd1152;
    return rows;
  endfunction

  // one carry-save level: rows 3t to 3t + 2 become rows 2t and 2t + 1
  function automatic logic [32:0][10:0] carry_save(input logic [32:0][10:0] rows);
    logic [32:0][10:0] next;
    next = '0;
    for (int t = 0; t < 11; t++) begin
      logic [10:0] a;
      logic [10:0] b;
      logic [10:0] c;
      a = rows[3*t];
      b = rows[3*t+1];
      c = rows[3*t+2];
      next[2*t]   = a ^ b ^ c;
      next[2*t+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end
    return next;
  endfunction

  function automatic logic [STATE_BITS-1:0] state_pack(input logic [32:0][10:0] rows);
    logic [STATE_BITS-1:0] packed_bits;
    int                    index;
    packed_bits = '0;
    index       = 0;
    for (int r = 0; r < 7; r++) begin
      for (int i = 0; i < 11; i++) begin
        if (STATE_VARY[r][i]) begin
          packed_bits[index] = rows[r][i];
          index              = index + 1;
        end
      end
    end
    return packed_bits;
  endfunction

  function automatic logic [32:0][10:0] state_unpack(input logic [STATE_BITS-1:0] packed_bits);
    logic [32:0][10:0] rows;
    int                index;
    rows  = '0;
    index = 0;
    for (int r = 0; r < 7; r++) begin
      rows[r] = STATE_ONES[r];
      for (int i = 0; i < 11; i++) begin
        if (STATE_VARY[r][i]) begin
          rows[r][i] = packed_bits[index];
          index      = index + 1;
        end
      end
    end
    return rows;
  endfunction

  function automatic logic [SUM_BITS-1:0] sum_pack(input logic [32:0][10:0] rows);
    logic [SUM_BITS-1:0] packed_bits;
    int                  index;
    packed_bits = '0;
    index       = 0;
    for (int r = 0; r < 2; r++) begin
      for (int i = 0; i < 11; i++) begin
        if (SUM_VARY[r][i]) begin
          packed_bits[index] = rows[r][i];
          index              = index + 1;
        end
      end
    end
    return packed_bits;
  endfunction

  // C = min(31, max(0, (128 - dot) >> 3)), dot in -448 to 512
  function automatic logic [4:0] cost_map(input logic [SUM_BITS-1:0] packed_bits);
    logic [1:0][10:0]   rows;
    logic [10:0]        dot;
    logic signed [11:0] wide;
    logic signed [11:0] shifted;
    int                 index;
    rows  = '0;
    index = 0;
    for (int r = 0; r < 2; r++) begin
      for (int i = 0; i < 11; i++) begin
        if (SUM_VARY[r][i]) begin
          rows[r][i] = packed_bits[index];
          index      = index + 1;
        end
      end
    end
    dot     = rows[0] + rows[1];
    wide    = {dot[10], dot};
    shifted = (12'sd128 - wide) >>> 3;
    if (shifted < 0) begin
      return 5'd0;
    end else if (shifted > 31) begin
      return 5'd31;
    end else begin
      return shifted[4:0];
    end
  endfunction

  // levels 1 to 4, from the macro output
  logic [15:0][STATE_BITS-1:0] state;
  logic                        state_clk;

  sgm_clock_gate u_state_gate (
    .clk     (clk),
    .en      (read_stage),
    .test_en (scan_en),
    .gclk    (state_clk)
  );

  always_ff @(posedge state_clk) begin
    for (int j = 0; j < 16; j++) begin
      logic [32:0][10:0] rows;
      rows = product_rows(left_vector[j/2], read_data[32*j +: 32]);
      for (int level = 0; level < 4; level++) begin
        rows = carry_save(rows);
      end
      state[j] <= state_pack(rows);
    end
  end

  // levels 5 to 8
  logic [15:0][SUM_BITS-1:0] dot;
  logic                      dot_clk;

  sgm_clock_gate u_dot_gate (
    .clk     (clk),
    .en      (reduce_stage),
    .test_en (scan_en),
    .gclk    (dot_clk)
  );

  always_ff @(posedge dot_clk) begin
    for (int j = 0; j < 16; j++) begin
      logic [32:0][10:0] rows;
      rows = state_unpack(state[j]);
      for (int level = 0; level < 4; level++) begin
        rows = carry_save(rows);
      end
      dot[j] <= sum_pack(rows);
    end
  end

  // costs of this word and of the word read before
  logic [15:0][4:0] current_cost;
  logic [15:0][4:0] previous_cost;

  always_ff @(posedge clk) begin
    if (cost_stage) begin
      for (int j = 0; j < 16; j++) begin
        current_cost[j] <= cost_map(dot[j]);
      end
      previous_cost <= current_cost;
    end
  end

  // group select: the candidate left of the image costs 31
  logic       near_edge;
  logic [6:0] column_low;

  assign near_edge  = (lane_x[11:7] == 5'd0);
  assign column_low   = lane_x[6:0];

  always_ff @(posedge clk) begin
    if (select_valid) begin
      for (int j = 0; j < 16; j++) begin
        logic [3:0] offset;
        logic [6:0] disparity;
        offset    = lane_b - 4'(j);
        disparity = {select_group, offset};
        if (near_edge & (disparity > column_low)) begin
          cost[j] <= 5'd31;
        end else if (4'(j) <= lane_b) begin
          cost[j] <= previous_cost[j];
        end else begin
          cost[j] <= current_cost[j];
        end
      end
    end
  end

endmodule
