// Partition top: one strip of 64 tile columns, one pixel every ten cycles over 16 disparity lanes. The
// control starts pixels in fixed ten-cycle slots and sends each pixel's eight groups down a token chain, and
// the units below take their timing from it (cycle k + g of the pixel for group g at token k).
module sgm_part (
  input  logic clk,
  input  logic rst_n,

  input  logic        vec_valid,
  output logic        vec_ready,
  input  logic [63:0] vec_data,
  output logic        vec_credit,

  input  logic        cfg_valid,
  input  logic [11:0] cfg_x0,
  input  logic [5:0]  cfg_last,
  input  logic [11:0] cfg_rows,
  input  logic [4:0]  cfg_p1,
  input  logic [5:0]  cfg_p2,
  input  logic [7:0]  cfg_uniq,
  output logic        cfg_credit,

  output logic        disp_valid,
  input  logic        disp_ready,
  output logic [15:0] disp_data,

  input  logic       scan_en,
  input  logic       test_mode,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  localparam int TOKENS = 17;

  // scan chains are stitched in the layout
  assign scan_out = 4'd0;

  // reset, registered at its pin
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // control
  logic [4:0]  p1;
  logic [5:0]  p2;
  logic [7:0]  uniq;
  logic        row_written;
  logic        result_taken;
  logic        pix_valid;
  logic [3:0]  pix_slot;
  logic [5:0]  pix_col;
  logic [1:0]  pix_row_slot;
  logic [3:0]  lane_b;
  logic [3:0][15:0] lane_first;
  logic [3:0][15:0] lane_last;
  logic [11:0] lane_x;
  logic        fresh_left;
  logic        fresh_top_left;
  logic        fresh_top;
  logic        fresh_top_right;

  logic [TOKENS-1:0]      tok_valid;
  logic [TOKENS-1:0][2:0] tok_group;

  sgm_part_ctrl #(
    .TOKENS       (TOKENS),
    .RESULT_SLOTS (4)
  ) u_ctrl (
    .clk                  (clk),
    .rst_n                (reset_n),
    .cfg_valid            (cfg_valid),
    .cfg_x0               (cfg_x0),
    .cfg_last             (cfg_last),
    .cfg_rows             (cfg_rows),
    .cfg_p1               (cfg_p1),
    .cfg_p2               (cfg_p2),
    .cfg_uniq             (cfg_uniq),
    .cfg_credit           (cfg_credit),
    .vec_credit           (vec_credit),
    .row_written          (row_written),
    .result_taken         (result_taken),
    .p1                   (p1),
    .p2                   (p2),
    .uniq                 (uniq),
    .pix_valid            (pix_valid),
    .pix_slot             (pix_slot),
    .pix_col              (pix_col),
    .pix_row_slot         (pix_row_slot),
    .tok_valid            (tok_valid),
    .tok_group            (tok_group),
    .lane_b               (lane_b),
    .lane_first           (lane_first),
    .lane_last            (lane_last),
    .lane_x               (lane_x),
    .lane_fresh_left      (fresh_left),
    .lane_fresh_top_left  (fresh_top_left),
    .lane_fresh_top       (fresh_top),
    .lane_fresh_top_right (fresh_top_right)
  );

  // stream input and vector store
  logic         store_busy;
  logic         store_write;
  logic [5:0]   store_addr;
  logic [511:0] store_data;
  logic [511:0] read_data;
  logic         read_stage;
  logic         reduce_stage;
  logic         cost_stage;
  logic [7:0][31:0] left_vector;

  sgm_part_input u_input (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .vec_valid   (vec_valid),
    .vec_data    (vec_data),
    .vec_ready   (vec_ready),
    .store_busy  (store_busy),
    .store_write (store_write),
    .store_addr  (store_addr),
    .store_data  (store_data),
    .row_written (row_written)
  );

  sgm_vector_store u_store (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .pix_valid    (pix_valid),
    .pix_slot     (pix_slot),
    .pix_col      (pix_col),
    .pix_row_slot (pix_row_slot),
    .store_busy   (store_busy),
    .store_write  (store_write),
    .store_addr   (store_addr),
    .store_data   (store_data),
    .read_data    (read_data),
    .read_stage   (read_stage),
    .reduce_stage (reduce_stage),
    .cost_stage   (cost_stage),
    .left_vector  (left_vector)
  );

  // matching costs
  logic [15:0][4:0] cost;

  sgm_cost u_cost (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_data    (read_data),
    .read_stage   (read_stage),
    .left_vector  (left_vector),
    .reduce_stage (reduce_stage),
    .cost_stage   (cost_stage),
    .select_valid (tok_valid[6]),
    .select_group (tok_group[6]),
    .lane_b       (lane_b),
    .lane_x       (lane_x),
    .cost         (cost)
  );

  // path histories
  logic [15:0][5:0]      left_minus;
  logic [15:0][5:0]      left_plus;
  logic [15:0][5:0]      left_same;
  logic [3:0][5:0]       left_minimum;
  logic [15:0][5:0]      left_next;
  logic [15:0][7:0]      left_u;
  logic [15:0][6:0]      left_v;
  logic [15:0][2:0][5:0] upper_minus;
  logic [15:0][2:0][5:0] upper_plus;
  logic [15:0][2:0][5:0] upper_same;
  logic [15:0][5:0]      right_late;
  logic [15:0]           right_late_ok;
  logic [2:0][5:0]       upper_minimum;
  logic [15:0][2:0][5:0] upper_cost;
  logic [15:0][7:0]      sum;

  sgm_left_path u_left_path (
    .clk           (clk),
    .scan_en       (scan_en),
    .s1_group_next (tok_group[4]),
    .w_valid       (tok_valid[6]),
    .a_valid       (tok_valid[8]),
    .a_group       (tok_group[8]),
    .b1_valid      (tok_valid[8]),
    .b2_valid      (tok_valid[9]),
    .b2_group      (tok_group[9]),
    .step_valid    (tok_valid[10]),
    .step_group    (tok_group[10]),
    .lane_first    (lane_first[0]),
    .lane_last     (lane_last[0]),
    .fresh_capture (tok_valid[8] & (tok_group[8] == 3'd0)),
    .lane_fresh    (fresh_left),
    .left_next     (left_next),
    .left_u        (left_u),
    .left_v        (left_v),
    .left_minus    (left_minus),
    .left_plus     (left_plus),
    .left_same     (left_same),
    .left_minimum  (left_minimum)
  );

  sgm_row_buffer u_row_buffer (
    .clk            (clk),
    .scan_en        (scan_en),
    .tok_valid      (tok_valid[10:3]),
    .tok_group      (tok_group[10:3]),
    .pix_col        (pix_col),
    .lane_b         (lane_b),
    .lane_first     (lane_first[3:1]),
    .lane_last      (lane_last[3:1]),
    .upper_cost     (upper_cost),
    .upper_minus    (upper_minus),
    .upper_plus     (upper_plus),
    .upper_same     (upper_same),
    .right_late     (right_late),
    .right_late_ok  (right_late_ok),
    .upper_minimum  (upper_minimum)
  );

  // lanes, clocked while a group is in stages S1 to the sum
  logic lane_clk;

  sgm_clock_gate u_lane_gate (
    .clk     (clk),
    .en      (|tok_valid[9:5]),
    .test_en (scan_en),
    .gclk    (lane_clk)
  );

  for (genvar j = 0; j < 16; j++) begin : g_lane
    sgm_lane u_lane (
      .clk           (lane_clk),
      .p1            (p1),
      .p2            (p2),
      .left_minus    (left_minus[j]),
      .left_plus     (left_plus[j]),
      .left_same     (left_same[j]),
      .upper_minus   (upper_minus[j]),
      .upper_plus    (upper_plus[j]),
      .upper_same    (upper_same[j]),
      .right_late    (right_late[j]),
      .right_late_ok (right_late_ok[j]),
      .cost          (cost[j]),
      .upper_minimum (upper_minimum),
      .upper_fresh   ({fresh_top_right, fresh_top, fresh_top_left}),
      .left_fresh    (fresh_left),
      .left_minimum  (left_minimum[j/4]),
      .left_next     (left_next[j]),
      .left_u        (left_u[j]),
      .left_v        (left_v[j]),
      .upper_cost    (upper_cost[j]),
      .sum           (sum[j])
    );
  end

  // winner and results
  logic        result_valid;
  logic [15:0] result;

  sgm_winner u_winner (
    .clk          (clk),
    .scan_en      (scan_en),
    .tok_valid    (tok_valid[16:9]),
    .tok_group    (tok_group[16:9]),
    .lane_b       (lane_b),
    .lane_first   (lane_first[0]),
    .lane_last    (lane_last[0]),
    .uniq         (uniq),
    .sum          (sum),
    .result_valid (result_valid),
    .result       (result)
  );

  sgm_part_output #(
    .DEPTH (4)
  ) u_output (
    .clk          (clk),
    .rst_n        (reset_n),
    .result_valid (result_valid),
    .result       (result),
    .result_taken (result_taken),
    .disp_valid   (disp_valid),
    .disp_ready   (disp_ready),
    .disp_data    (disp_data)
  );

endmodule
