// Left-path history and its minimum. The 128 costs of pixel x - 1 sit in a ring of eight group registers that
// rotates once per stage W, so group g of x - 1 is always at the head when group g of x reads it, group g + 1
// behind it and group g - 1 at the tail. Stage A writes the new costs two cycles later into the position that
// the group's slot has reached by then (5, 6 or 7), so every group is back in its own place after the pixel.
// Stages B1 and B2 reduce the new costs to the minimum that group 0 of the next pixel needs.
module sgm_left_path (
  input  logic clk,
  input  logic scan_en,

  input  logic       w_valid,
  input  logic [2:0] w_group,
  input  logic       a_valid,
  input  logic [2:0] a_group,
  input  logic       b1_valid,
  input  logic       b2_valid,
  input  logic [2:0] b2_group,
  input  logic [3:0] lane_b,

  input  logic [15:0][5:0] left_next,
  input  logic [15:0][5:0] left_cost,

  output logic [15:0][5:0] left_same,
  output logic [15:0][5:0] left_minus,
  output logic [15:0][5:0] left_plus,
  output logic [15:0]      left_minus_ok,
  output logic [15:0]      left_plus_ok,
  output logic [5:0]       left_minimum
);

  // ring of group registers: positions 0 to 5, 6 and 7
  logic [5:0][15:0][5:0] ring;
  logic [15:0][5:0]      ring6;
  logic [15:0][5:0]      ring7;
  logic                  ring_clk;
  logic                  ring6_clk;
  logic                  ring7_clk;
  logic                  write_early;

  assign write_early = a_valid & (a_group <= 3'd5);

  sgm_clock_gate u_ring_gate (
    .clk     (clk),
    .en      (w_valid),
    .test_en (scan_en),
    .gclk    (ring_clk)
  );

  sgm_clock_gate u_ring6_gate (
    .clk     (clk),
    .en      (w_valid | (a_valid & (a_group == 3'd6))),
    .test_en (scan_en),
    .gclk    (ring6_clk)
  );

  sgm_clock_gate u_ring7_gate (
    .clk     (clk),
    .en      (w_valid | (a_valid & (a_group == 3'd7))),
    .test_en (scan_en),
    .gclk    (ring7_clk)
  );

  // Stage A of group g <= 5 always falls on stage W of group g + 2, and groups 6 and 7 never meet a stage W.
  always_ff @(posedge ring_clk) begin
    for (int i = 0; i < 5; i++) begin
      ring[i] <= ring[i+1];
    end
    ring[5] <= write_early ? left_next : ring6;
  end

  always_ff @(posedge ring6_clk) begin
    ring6 <= w_valid ? ring7 : left_next;
  end

  always_ff @(posedge ring7_clk) begin
    ring7 <= w_valid ? ring[0] : left_next;
  end

  // Lane j of pixel x takes d from lane j - 1 of pixel x - 1, d - 1 from lane j and d + 1 from lane j - 2.
  // Lane b holds the group's first disparity and lane b + 1 its last, so their outer neighbours come from
  // the groups before and after.
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      logic is_first;
      logic is_last;
      is_first         = (4'(j) == lane_b);
      is_last          = (4'(j) == lane_b + 4'd1);
      left_same[j]     = ring[0][(j + 15) % 16];
      left_minus[j]    = is_first ? ring7[j] : ring[0][j];
      left_plus[j]     = is_last ? ring[1][(j + 14) % 16] : ring[0][(j + 14) % 16];
      left_minus_ok[j] = ~(is_first & (w_group == 3'd0));
      left_plus_ok[j]  = ~(is_last & (w_group == 3'd7));
    end
  end

  // stage B1: 16 to 4
  logic [3:0][5:0] quarter_min;

  always_ff @(posedge clk) begin
    if (b1_valid) begin
      for (int q = 0; q < 4; q++) begin
        logic [5:0] low;
        logic [5:0] high;
        low  = (left_cost[4*q] < left_cost[4*q+1]) ? left_cost[4*q] : left_cost[4*q+1];
        high = (left_cost[4*q+2] < left_cost[4*q+3]) ? left_cost[4*q+2] : left_cost[4*q+3];
        quarter_min[q] <= (low < high) ? low : high;
      end
    end
  end

  // stage B2: 4 to 1 and the running minimum
  logic [5:0] group_min;
  logic [5:0] half_low;
  logic [5:0] half_high;
  logic [5:0] folded;
  logic [5:0] running_min;

  always_comb begin
    half_low  = (quarter_min[0] < quarter_min[1]) ? quarter_min[0] : quarter_min[1];
    half_high = (quarter_min[2] < quarter_min[3]) ? quarter_min[2] : quarter_min[3];
    group_min = (half_low < half_high) ? half_low : half_high;
    folded    = ((b2_group == 3'd0) | (group_min < running_min)) ? group_min : running_min;
  end

  always_ff @(posedge clk) begin
    if (b2_valid) begin
      running_min <= folded;
      if (b2_group == 3'd7) begin
        left_minimum <= folded;
      end
    end
  end

endmodule
