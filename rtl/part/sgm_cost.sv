// Matching costs of the 16 lanes. Every window word read gives 16 dot products against the pixel's left
// vector, one per vector position, and the costs of the word read before are kept beside them. Group g takes
// lane j's cost from the earlier word (newer image columns) when j <= b and from the later one otherwise, so
// each lane has a fixed 2:1 select. We select after the cost rather than before the dot product, which keeps
// 80 bits of the previous word instead of 512.
module sgm_cost (
  input  logic clk,
  input  logic scan_en,

  input  logic [511:0] window,
  input  logic [31:0]  left_vector,
  input  logic         window_stage,
  input  logic         cost_stage,

  input  logic       select_valid,
  input  logic [2:0] select_group,
  input  logic [3:0] lane_b,
  input  logic [11:0] lane_x,

  output logic [15:0][4:0] cost
);

  function automatic logic [8:0] dot_product(input logic [31:0] left, input logic [31:0] right);
    logic signed [8:0] sum;
    logic signed [8:0] a;
    logic signed [8:0] b;
    sum = '0;
    for (int k = 0; k < 8; k++) begin
      a = {{5{left[4*k+3]}}, left[4*k +: 4]};
      b = {{5{right[4*k+3]}}, right[4*k +: 4]};
      sum = sum + a * b;
    end
    return sum;
  endfunction

  function automatic logic [4:0] cost_map(input logic [8:0] dot);
    logic signed [9:0] wide;
    logic signed [9:0] shifted;
    wide = {dot[8], dot};
    shifted = (10'sd128 - wide) >>> 3;
    if (shifted < 0) begin
      return 5'd0;
    end else if (shifted > 31) begin
      return 5'd31;
    end else begin
      return shifted[4:0];
    end
  endfunction

  // dot products, one per vector position
  logic [15:0][8:0] dot;
  logic                    dot_clk;

  sgm_clock_gate u_dot_gate (
    .clk     (clk),
    .en      (window_stage),
    .test_en (scan_en),
    .gclk    (dot_clk)
  );

  always_ff @(posedge dot_clk) begin
    for (int j = 0; j < 16; j++) begin
      dot[j] <= dot_product(left_vector, window[32*j +: 32]);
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
