// One disparity lane: the four path-cost updates of one disparity and their sum. Each path takes the lower
// of its d - 1 and d + 1 neighbours in stage S1, adds P1 and takes the minimum with d in stage S2, and stage
// A finishes L = C + min(pre - m, P2). The left path runs S1 and S2 a cycle ahead of the upper paths and
// forms u = C + pre and v = C + P2 in between (stage X), so that its stage A only subtracts m and compares.
// The upper paths know m a pixel ahead and carry C - m instead. An excluded neighbour arrives as 63.
module sgm_lane (
  input  logic clk,

  input  logic [4:0] p1,
  input  logic [5:0] p2,

  // left path, S1 in cycle 5 + g and S2 in cycle 6 + g
  input  logic [5:0] left_minus,
  input  logic [5:0] left_plus,
  input  logic [5:0] left_same,

  // upper paths (top-left, top, top-right), S1 in cycle 6 + g and S2 in cycle 7 + g
  input  logic [2:0][5:0] upper_minus,
  input  logic [2:0][5:0] upper_plus,
  input  logic [2:0][5:0] upper_same,
  input  logic [5:0]      right_late,
  input  logic            right_late_ok,

  // cost in cycle 7 + g, minima and missing-history flags of the pixel
  input  logic [4:0]      cost,
  input  logic [2:0][5:0] upper_minimum,
  input  logic [2:0]      upper_fresh,
  input  logic            left_fresh,

  // stage A in cycle 8 + g
  input  logic [5:0] left_minimum,
  output logic [5:0] left_next,
  output logic [7:0] left_u,
  output logic [6:0] left_v,

  output logic [2:0][5:0] upper_cost,
  output logic [7:0]      sum
);

  localparam logic [6:0] NONE = 7'h7f;

  // lowest of three, by comparing every pair at once
  function automatic logic [6:0] min3(input logic [6:0] a, input logic [6:0] b, input logic [6:0] c);
    logic a_wins;
    logic b_wins;
    a_wins = (a <= b) & (a <= c);
    b_wins = (b < a) & (b <= c);
    return a_wins ? a : (b_wins ? b : c);
  endfunction

  function automatic logic [5:0] min2(input logic [5:0] a, input logic [5:0] b);
    return (a < b) ? a : b;
  endfunction

  // stage S1: lower neighbour
  logic [5:0]      left_near;
  logic [2:0][5:0] upper_near;

  always_ff @(posedge clk) begin
    left_near <= min2(left_minus, left_plus);
    for (int r = 0; r < 3; r++) begin
      upper_near[r] <= min2(upper_minus[r], upper_plus[r]);
    end
  end

  // Stage S2: pre = min(same, near + P1), and the top-right's late d + 1 term. The registers of every stage
  // load each cycle, so the left and the upper paths share them a cycle apart.
  logic [5:0]      left_pre;
  logic [2:0][5:0] upper_pre;
  logic [2:0][6:0] upper_offset;
  logic [6:0]      upper_v;

  always_ff @(posedge clk) begin
    left_pre <= 6'(min3({1'b0, left_same}, {1'b0, left_near} + {2'b0, p1}, NONE));
    for (int r = 0; r < 3; r++) begin
      logic [6:0] late;
      late         = (r == 2 && right_late_ok) ? {1'b0, right_late} + {2'b0, p1} : NONE;
      upper_pre[r] <= 6'(min3({1'b0, upper_same[r]}, {1'b0, upper_near[r]} + {2'b0, p1}, late));
    end
  end

  // stage X: u and v of the left path, C - m and C + P2 of the upper paths
  always_ff @(posedge clk) begin
    left_u  <= {3'b0, cost} + {2'b0, left_pre};
    upper_v <= {2'b0, cost} + {1'b0, p2};
    if (left_fresh) begin
      left_v <= {2'b0, cost};
    end else begin
      left_v <= {2'b0, cost} + {1'b0, p2};
    end
    for (int r = 0; r < 3; r++) begin
      if (upper_fresh[r]) begin
        upper_offset[r] <= {2'b0, cost};
      end else begin
        upper_offset[r] <= {2'b0, cost} - {1'b0, upper_minimum[r]};
      end
    end
  end

  // Stage A: the left path closes its loop through left_minimum here. The choice u - m > v is taken from
  // the sign of v + m - u, which runs beside the subtraction instead of after it.
  logic [7:0] left_step;
  logic [8:0] left_margin;
  logic [5:0] left_cost;

  always_comb begin
    left_step   = left_u - {2'b0, left_minimum};
    left_margin = {2'b0, left_v} + {3'b0, left_minimum} - {1'b0, left_u};
    if (left_fresh | left_margin[8]) begin
      left_next = left_v[5:0];
    end else begin
      left_next = left_step[5:0];
    end
  end

  always_ff @(posedge clk) begin
    left_cost <= left_next;
    for (int r = 0; r < 3; r++) begin
      logic signed [7:0] step;
      step = signed'({2'b0, upper_pre[r]}) + signed'({upper_offset[r][6], upper_offset[r]});
      if (upper_fresh[r]) begin
        upper_cost[r] <= upper_offset[r][5:0];
      end else if (step > signed'({1'b0, upper_v})) begin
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
