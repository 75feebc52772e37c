// Left-path history and its minimum. The 128 costs of pixel x - 1 sit in a ring of eight group registers that
// rotates once per stage W, so group g of x - 1 is always at the head when group g of x reads it, group g + 1
// behind it and group g - 1 at the tail. Stage A writes the new costs two cycles later into the position that
// the group's slot has reached by then (5, 6 or 7), so every group is back in its own place after the pixel.
// The minimum that group 0 of the next pixel needs is min over the lanes of L = min(u - m, v), which is
// min(U - m, V) with U and V the minima of u and v over all 128 disparities. So stages B1 and B2 reduce u and
// v, which do not depend on m, and the loop itself is one subtraction and compare after group 7.
module sgm_left_path (
  input  logic clk,
  input  logic scan_en,

  input  logic [2:0] s1_group_next,
  input  logic       w_valid,
  input  logic       a_valid,
  input  logic [2:0] a_group,
  input  logic       b1_valid,
  input  logic       b2_valid,
  input  logic [2:0] b2_group,
  input  logic       step_valid,
  input  logic [2:0] step_group,
  input  logic [15:0] lane_first,
  input  logic [15:0] lane_last,
  input  logic        fresh_capture,
  input  logic        lane_fresh,

  input  logic [15:0][5:0] left_next,
  input  logic [15:0][7:0] left_u,
  input  logic [15:0][6:0] left_v,

  output logic [15:0][5:0] left_minus,
  output logic [15:0][5:0] left_plus,
  output logic [15:0][5:0] left_same,
  output logic [3:0][5:0]  left_minimum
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
  // the groups before and after. Stage S1 reads the neighbours a cycle before stage W, when group g sits at
  // position 1 of the ring (position 0 for group 0, which is read before the pixel's first rotation).
  // group 0 and group 7 of stage S1, decoded a cycle early, one copy a lane
  logic [15:0] s1_first;
  logic [15:0] s1_last;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 16; c++) begin
      s1_first[c] <= (s1_group_next == 3'd0);
      s1_last[c]  <= (s1_group_next == 3'd7);
    end
  end

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      logic [5:0] minus_inner;
      logic [5:0] minus_outer;
      logic [5:0] plus_inner;
      logic [5:0] plus_outer;
      if (s1_first[j]) begin
        minus_inner = ring[0][j];
        minus_outer = 6'd63;
        plus_inner  = ring[0][(j + 14) % 16];
        plus_outer  = ring[1][(j + 14) % 16];
      end else begin
        minus_inner = ring[1][j];
        minus_outer = ring[0][j];
        plus_inner  = ring[1][(j + 14) % 16];
        plus_outer  = s1_last[j] ? 6'd63 : ring[2][(j + 14) % 16];
      end
      left_minus[j] = lane_first[j] ? minus_outer : minus_inner;
      left_plus[j]  = lane_last[j] ? plus_outer : plus_inner;
      left_same[j]  = ring[0][(j + 15) % 16];
    end
  end

  // lowest of four and of five values, by comparing every pair at once
  function automatic logic [7:0] min4(input logic [3:0][7:0] x);
    logic [3:0][7:0] pick;
    for (int i = 0; i < 4; i++) begin
      logic wins;
      wins = 1'b1;
      for (int k = 0; k < 4; k++) begin
        if (k < i) begin
          wins = wins & (x[i] < x[k]);
        end else if (k > i) begin
          wins = wins & (x[i] <= x[k]);
        end
      end
      pick[i] = wins ? x[i] : 8'd0;
    end
    return pick[0] | pick[1] | pick[2] | pick[3];
  endfunction

  function automatic logic [7:0] min5(input logic [4:0][7:0] x);
    logic [4:0][7:0] pick;
    for (int i = 0; i < 5; i++) begin
      logic wins;
      wins = 1'b1;
      for (int k = 0; k < 5; k++) begin
        if (k < i) begin
          wins = wins & (x[i] < x[k]);
        end else if (k > i) begin
          wins = wins & (x[i] <= x[k]);
        end
      end
      pick[i] = wins ? x[i] : 8'd0;
    end
    return pick[0] | pick[1] | pick[2] | pick[3] | pick[4];
  endfunction

  // stage B1: u and v of the group, 16 to 4
  logic [3:0][7:0] u_quarter;
  logic [3:0][7:0] v_quarter;

  always_ff @(posedge clk) begin
    if (b1_valid) begin
      for (int q = 0; q < 4; q++) begin
        u_quarter[q] <= min4(left_u[4*q +: 4]);
        v_quarter[q] <= min4({{1'b0, left_v[4*q+3]}, {1'b0, left_v[4*q+2]}, {1'b0, left_v[4*q+1]},
                              {1'b0, left_v[4*q]}});
      end
    end
  end

  // stage B2: 4 to 1, folded into the pixel's minima of u and v
  logic [7:0] u_min;
  logic [7:0] v_min;

  always_ff @(posedge clk) begin
    if (b2_valid) begin
      if (b2_group == 3'd0) begin
        u_min <= min4(u_quarter);
        v_min <= min4(v_quarter);
      end else begin
        u_min <= min5({u_min, u_quarter});
        v_min <= min5({v_min, v_quarter});
      end
    end
  end

  // Loop step after group 7: m = min(U - m, V), or V where the path starts. The minimum is kept in four
  // copies, each read by four lanes in stage A.
  logic       step_fresh;
  logic [7:0] step_u;

  assign step_u = u_min - {2'b0, left_minimum[0]};

  always_ff @(posedge clk) begin
    if (fresh_capture) begin
      step_fresh <= lane_fresh;
    end
  end

  always_ff @(posedge clk) begin
    if (step_valid & (step_group == 3'd7)) begin
      for (int c = 0; c < 4; c++) begin
        if (step_fresh | (step_u > v_min)) begin
          left_minimum[c] <= v_min[5:0];
        end else begin
          left_minimum[c] <= step_u[5:0];
        end
      end
    end
  end

endmodule
