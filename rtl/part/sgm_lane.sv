// One disparity lane: the four path-cost updates of one disparity and their sum. The left path runs its
// neighbour minimum a cycle ahead (stage W), then forms u = C + pre and v = C + P2 (stage X), so that stage A
// only subtracts the loop minimum and compares, L = min(u - m, v). The upper paths know their minima a pixel
// ahead, so they take C - m in stage X and finish with one add and compare in stage A.
module sgm_lane (
  input  logic clk,

  input  logic [4:0] p1,
  input  logic [5:0] p2,

  // stage W: left-path history of pixel x - 1
  input  logic [5:0] left_same,
  input  logic [5:0] left_minus,
  input  logic [5:0] left_plus,
  input  logic       left_minus_ok,
  input  logic       left_plus_ok,

  // stage X: cost and upper-path history of the row above
  input  logic [4:0]      cost,
  input  logic [2:0][5:0] upper_same,
  input  logic [2:0][5:0] upper_minus,
  input  logic [2:0][5:0] upper_plus,
  input  logic            upper_minus_ok,
  input  logic            upper_plus_ok,
  input  logic [2:0][5:0] upper_minimum,
  input  logic [2:0]      upper_fresh,
  input  logic            left_fresh,

  // stage A
  input  logic [5:0] left_minimum,
  output logic [5:0] left_next,

  output logic [5:0]      left_cost,
  output logic [2:0][5:0] upper_cost,
  output logic [7:0]      sum
);

  // lowest of the same disparity and the two neighbours with P1, 0 to 94
  function automatic logic [6:0] neighbour_min(input logic [5:0] same, input logic [5:0] minus,
                                               input logic [5:0] plus, input logic minus_ok,
                                               input logic plus_ok, input logic [4:0] penalty);
    logic [6:0] low;
    logic [6:0] minus_term;
    logic [6:0] plus_term;
    minus_term = {1'b0, minus} + {2'b0, penalty};
    plus_term  = {1'b0, plus} + {2'b0, penalty};
    low = {1'b0, same};
    if (minus_ok & (minus_term < low)) begin
      low = minus_term;
    end
    if (plus_ok & (plus_term < low)) begin
      low = plus_term;
    end
    return low;
  endfunction

  // stage W
  logic [6:0] left_pre;

  always_ff @(posedge clk) begin
    left_pre <= neighbour_min(left_same, left_minus, left_plus, left_minus_ok, left_plus_ok, p1);
  end

  // stage X
  logic [7:0]      left_u;
  logic [6:0]      left_v;
  logic [6:0]      upper_v;
  logic [2:0][6:0] upper_pre;
  logic [2:0][6:0] upper_offset;

  always_ff @(posedge clk) begin
    left_u  <= {3'b0, cost} + {1'b0, left_pre};
    upper_v <= {2'b0, cost} + {1'b0, p2};
    if (left_fresh) begin
      left_v <= {2'b0, cost};
    end else begin
      left_v <= {2'b0, cost} + {1'b0, p2};
    end
    for (int r = 0; r < 3; r++) begin
      if (upper_fresh[r]) begin
        upper_pre[r]    <= 7'd0;
        upper_offset[r] <= {2'b0, cost};
      end else begin
        upper_pre[r]    <= neighbour_min(upper_same[r], upper_minus[r], upper_plus[r], upper_minus_ok,
                                         upper_plus_ok, p1);
        upper_offset[r] <= {2'b0, cost} - {1'b0, upper_minimum[r]};
      end
    end
  end

  // stage A: the left path closes its loop through left_minimum here
  logic [7:0] left_step;

  always_comb begin
    left_step = left_u - {2'b0, left_minimum};
    if (left_fresh | (left_step > {1'b0, left_v})) begin
      left_next = left_v[5:0];
    end else begin
      left_next = left_step[5:0];
    end
  end

  always_ff @(posedge clk) begin
    left_cost <= left_next;
    for (int r = 0; r < 3; r++) begin
      logic signed [7:0] step;
      step = signed'({1'b0, upper_pre[r]}) + signed'({upper_offset[r][6], upper_offset[r]});
      if (step > signed'({1'b0, upper_v})) begin
        upper_cost[r] <= upper_v[5:0];
      end else begin
        upper_cost[r] <= step[5:0];
      end
    end
  end

  // lane sum
  always_ff @(posedge clk) begin
    sum <= {2'b0, left_cost} + {2'b0, upper_cost[0]} + {2'b0, upper_cost[1]} + {2'b0, upper_cost[2]};
  end

endmodule
