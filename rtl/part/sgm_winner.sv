// Winner and uniqueness. Each group's 16 sums are reduced in two cycles to the group's lowest pair (S, d) and
// to its minima without its first and without its last disparity. Groups arrive in order of disparity, so
// the second cost can be kept exactly: besides the best pair we keep the minimum of the groups before the
// best group's neighbours, each neighbour group's minimum (without its facing end where d1 sits at the best
// group's edge), the minimum of the groups after, and the best group's own sums. After group 7 the best group's sums are reduced without
// d1 - 1 to d1 + 1 and everything is combined into {unique, s1, d1}.
module sgm_winner (
  input  logic clk,
  input  logic scan_en,

  input  logic [16:9]      tok_valid,
  input  logic [16:9][2:0] tok_group,
  input  logic [3:0]       lane_b,
  input  logic [15:0]      lane_first,
  input  logic [15:0]      lane_last,
  input  logic [7:0]       uniq,

  input  logic [15:0][7:0] sum,

  output logic        result_valid,
  output logic [15:0] result
);

  localparam logic [7:0] NONE = 8'hff;

  function automatic logic [7:0] min8(input logic [7:0] a, input logic [7:0] b);
    return (a < b) ? a : b;
  endfunction

  // lowest of four, by comparing every pair at once
  function automatic logic [11:0] min4(input logic [3:0][11:0] x);
    logic [3:0][11:0] pick;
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
      pick[i] = wins ? x[i] : 12'd0;
    end
    return pick[0] | pick[1] | pick[2] | pick[3];
  endfunction

  function automatic logic [7:0] min4_sum(input logic [3:0][7:0] x);
    logic [11:0] low;
    low = min4({{x[3], 4'd0}, {x[2], 4'd0}, {x[1], 4'd0}, {x[0], 4'd0}});
    return low[11:4];
  endfunction

  // position of lane j in its group, d = 16 g + ((b - j) mod 16), and the lanes of positions 0 and 15
  logic [15:0][3:0] position;
  logic [15:0]      first_lane;
  logic [15:0]      last_lane;

  always_ff @(posedge clk) begin
    if (tok_valid[9] & (tok_group[9] == 3'd0)) begin
      for (int j = 0; j < 16; j++) begin
        position[j] <= lane_b - 4'(j);
      end
      first_lane <= lane_first;
      last_lane  <= lane_last;
    end
  end

  // group reduction, first half: 16 to 4
  logic [3:0][11:0] best_quarter;
  logic [3:0][7:0]  no_last_quarter;
  logic [3:0][7:0]  no_first_quarter;
  logic [15:0][7:0] sum_held;
  logic             reduce_clk;

  sgm_clock_gate u_reduce_gate (
    .clk     (clk),
    .en      (tok_valid[10]),
    .test_en (scan_en),
    .gclk    (reduce_clk)
  );

  always_ff @(posedge reduce_clk) begin
    for (int q = 0; q < 4; q++) begin
      logic [3:0][11:0] key;
      logic [3:0][7:0]  no_last;
      logic [3:0][7:0]  no_first;
      for (int i = 0; i < 4; i++) begin
        key[i]      = {sum[4*q+i], position[4*q+i]};
        no_last[i]  = last_lane[4*q+i] ? NONE : sum[4*q+i];
        no_first[i] = first_lane[4*q+i] ? NONE : sum[4*q+i];
      end
      best_quarter[q]     <= min4(key);
      no_last_quarter[q]  <= min4_sum(no_last);
      no_first_quarter[q] <= min4_sum(no_first);
    end
    sum_held <= sum;
  end

  // second half: 4 to 1
  logic [11:0]      group_key;
  logic [7:0]       group_no_last;
  logic [7:0]       group_no_first;
  logic [15:0][7:0] group_sums;
  logic [15:0]      group_near;
  logic             merge_clk;

  sgm_clock_gate u_merge_gate (
    .clk     (clk),
    .en      (tok_valid[11]),
    .test_en (scan_en),
    .gclk    (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    group_key      <= min4(best_quarter);
    group_no_last  <= min4_sum(no_last_quarter);
    group_no_first <= min4_sum(no_first_quarter);
    group_sums     <= sum_held;
  end

  // lanes within one disparity of the group's best
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      logic [4:0] distance;
      distance      = {1'b0, position[j]} - {1'b0, group_key[3:0]};
      group_near[j] = (distance == 5'd0) | (distance == 5'd1) | (distance == 5'h1f);
    end
  end

  // running state over the groups of a pixel
  logic [2:0]       update_group;
  logic [7:0]       group_min;
  logic             new_best;
  logic [7:0]       best_sum;
  logic [3:0]       best_position;
  logic [2:0]       best_group;
  logic [15:0]      best_near;
  logic [15:0][7:0] best_sums;
  logic [7:0]       before_min;
  logic [7:0]       previous_part;
  logic [7:0]       next_part;
  logic [7:0]       after_min;
  logic [7:0]       seen_min;
  logic [7:0]       seen_min_but_last;
  logic [7:0]       last_full;
  logic [7:0]       last_no_last;
  logic             best_clk;

  // The update stage's valid and group-0 flag come from own registers, in copies for the best pair, the
  // neighbour groups, the minima of the groups seen and the clock gate, since they enable most of this state.
  logic [3:0] update_valid;
  logic [2:0] update_first;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      update_valid[c] <= tok_valid[11];
    end
    for (int c = 0; c < 3; c++) begin
      update_first[c] <= (tok_group[11] == 3'd0);
    end
  end

  assign update_group = tok_group[12];
  assign group_min    = group_key[11:4];
  assign new_best     = update_first[0] | (group_min < best_sum);

  sgm_clock_gate u_best_gate (
    .clk     (clk),
    .en      (update_valid[3] & new_best),
    .test_en (scan_en),
    .gclk    (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_sums <= group_sums;
    best_near <= group_near;
  end

  always_ff @(posedge clk) begin
    if (update_valid[0] & new_best) begin
      best_sum      <= group_min;
      best_position <= group_key[3:0];
      best_group    <= update_group;
    end
  end

  // the fold of the groups after the best's neighbour, formed beside the new-best compare
  logic [7:0] after_fold;

  assign after_fold = min8(after_min, group_min);

  always_ff @(posedge clk) begin
    if (update_valid[1]) begin
      // The group before the best counts without its last disparity when d1 is the best group's first,
      // and the group after without its first when d1 is the last.
      if (new_best) begin
        next_part <= NONE;
        after_min <= NONE;
        if (update_first[1]) begin
          before_min    <= NONE;
          previous_part <= NONE;
        end else begin
          before_min    <= seen_min_but_last;
          previous_part <= (group_key[3:0] == 4'd0) ? last_no_last : last_full;
        end
      end else if (update_group == best_group + 3'd1) begin
        next_part <= (best_position == 4'd15) ? group_no_first : group_min;
      end else begin
        after_min <= after_fold;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid[2]) begin
      if (update_first[2]) begin
        seen_min          <= group_min;
        seen_min_but_last <= NONE;
      end else begin
        seen_min          <= min8(seen_min, group_min);
        seen_min_but_last <= seen_min;
      end
      last_full    <= group_min;
      last_no_last <= group_no_last;
    end
  end

  // final, first cycle: the best group without d1 - 1 to d1 + 1 to quarters, and the other parts in pairs
  logic [3:0][7:0] within_quarter;
  logic [1:0][7:0] outside_pair;
  logic [7:0]      final_sum;
  logic [6:0]      final_disparity;

  always_ff @(posedge clk) begin
    if (tok_valid[13] & (tok_group[13] == 3'd7)) begin
      for (int q = 0; q < 4; q++) begin
        logic [3:0][7:0] masked;
        for (int i = 0; i < 4; i++) begin
          masked[i] = best_near[4*q+i] ? NONE : best_sums[4*q+i];
        end
        within_quarter[q] <= min4_sum(masked);
      end
      outside_pair[0] <= min8(before_min, after_min);
      outside_pair[1] <= min8(previous_part, next_part);
      final_sum       <= best_sum;
      final_disparity <= {best_group, best_position};
    end
  end

  // second cycle: 4 to 1, and the outside minimum
  logic [7:0] within_min;
  logic [7:0] outside_min;
  logic [7:0] second_sum;
  logic [6:0] second_disparity;

  always_ff @(posedge clk) begin
    if (tok_valid[14] & (tok_group[14] == 3'd7)) begin
      within_min       <= min4_sum(within_quarter);
      outside_min      <= min8(outside_pair[0], outside_pair[1]);
      second_sum       <= final_sum;
      second_disparity <= final_disparity;
    end
  end

  // third cycle: s2 - s1 >= UNIQ holds when it holds for both parts of s2
  always_ff @(posedge clk) begin
    if (tok_valid[15] & (tok_group[15] == 3'd7)) begin
      logic [8:0] within_margin;
      logic [8:0] outside_margin;
      logic       is_unique;
      within_margin  = {1'b0, within_min} - {1'b0, second_sum};
      outside_margin = {1'b0, outside_min} - {1'b0, second_sum};
      is_unique      = (within_margin >= {1'b0, uniq}) & (outside_margin >= {1'b0, uniq});
      result         <= {is_unique, second_sum, second_disparity};
    end
  end

  assign result_valid = tok_valid[16] & (tok_group[16] == 3'd7);

endmodule
