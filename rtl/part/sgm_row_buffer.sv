// Row buffer of the three upper paths. Entry E(c, g) holds the row above at tile column c for group g, in
// bank g mod 2 at address 4c + g/2. Group g of pixel x reads E(x + 1, g) in cycle 4 + g and writes E(x, g)
// back with the new row in cycle 9 + g, so a read and a write-back are always in different banks. The
// top-right third is used as it arrives, one cycle late so that the next group's d + 1 term is there. The
// top and top-left thirds wait one and two pixels in skew registers that advance once per group, and the
// per-column minima of the new row wait in shift registers that advance once per pixel.
module sgm_row_buffer (
  input  logic clk,
  input  logic scan_en,

  input  logic [10:3]      tok_valid,
  input  logic [10:3][2:0] tok_group,
  input  logic [5:0]       pix_col,
  input  logic [3:0]       lane_b,
  input  logic [2:0][15:0] lane_first,
  input  logic [2:0][15:0] lane_last,

  input  logic [15:0][2:0][5:0] upper_cost,

  output logic [15:0][2:0][5:0] upper_minus,
  output logic [15:0][2:0][5:0] upper_plus,
  output logic [15:0][2:0][5:0] upper_same,
  output logic [15:0][5:0]      right_late,
  output logic [15:0]           right_late_ok,
  output logic [2:0][5:0]       upper_minimum
);

  localparam int TOP_LEFT = 0;
  localparam int TOP = 1;
  localparam int TOP_RIGHT = 2;

  // columns of the reads and the write-backs
  logic [5:0] read_col;
  logic [5:0] write_col;

  always_ff @(posedge clk) begin
    if (tok_valid[3] & (tok_group[3] == 3'd0)) begin
      read_col <= pix_col + 6'd1;
    end
    if (tok_valid[8] & (tok_group[8] == 3'd0)) begin
      write_col <= pix_col;
    end
  end

  // banks A (even groups) and B (odd groups)
  logic [7:0]             read_addr;
  logic [7:0]             write_addr;
  logic [1:0][127:0]      wide_wdata;
  logic [31:0]            narrow_wdata;
  logic [1:0][1:0][127:0] wide_rdata;
  logic [1:0][31:0]       narrow_rdata;
  logic [1:0][287:0]      bank_rdata;

  assign read_addr  = {read_col, tok_group[4][2:1]};
  assign write_addr = {write_col, tok_group[9][2:1]};

  // Lane j keeps 16 of its 18 bits in the wide macro of its half and 2 in the narrow macro.
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      logic [17:0] lane_entry;
      lane_entry                      = upper_cost[j];
      wide_wdata[j/8][16*(j%8) +: 16] = lane_entry[15:0];
      narrow_wdata[2*j +: 2]          = lane_entry[17:16];
      for (int k = 0; k < 2; k++) begin
        bank_rdata[k][18*j +: 16]   = wide_rdata[k][j/8][16*(j%8) +: 16];
        bank_rdata[k][18*j+16 +: 2] = narrow_rdata[k][2*j +: 2];
      end
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_bank
    logic       rd_en;
    logic       wr_en;
    logic [7:0] addr;

    assign rd_en = tok_valid[4] & (tok_group[4][0] == 1'(k));
    assign wr_en = tok_valid[9] & (tok_group[9][0] == 1'(k));
    assign addr  = rd_en ? read_addr : write_addr;

    for (genvar h = 0; h < 2; h++) begin : g_wide
      sgm_sram_256x128 u_wide (
        .clk   (clk),
        .rd_en (rd_en),
        .wr_en (wr_en),
        .addr  (addr),
        .wdata (wide_wdata[h]),
        .rdata (wide_rdata[k][h])
      );
    end

    sgm_sram_256x32 u_narrow (
      .clk   (clk),
      .rd_en (rd_en),
      .wr_en (wr_en),
      .addr  (addr),
      .wdata (narrow_wdata),
      .rdata (narrow_rdata[k])
    );
  end

  // read register, one cycle after the macro output
  logic [15:0][2:0][5:0] entry;
  logic                  entry_clk;

  sgm_clock_gate u_entry_gate (
    .clk     (clk),
    .en      (tok_valid[5]),
    .test_en (scan_en),
    .gclk    (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry <= bank_rdata[tok_group[5][0]];
  end

  // skew registers, advanced by each group's entry
  logic [15:0][5:0]       right_hold;
  logic [5:0]             right_boundary;
  logic [8:0][15:0][5:0]  top_skew;
  logic [16:0][15:0][5:0] top_left_skew;
  logic                   right_clk;
  logic                   top_clk;
  logic                   top_left_clk;

  sgm_clock_gate u_right_gate (
    .clk     (clk),
    .en      (tok_valid[6]),
    .test_en (scan_en),
    .gclk    (right_clk)
  );

  sgm_clock_gate u_top_gate (
    .clk     (clk),
    .en      (tok_valid[6]),
    .test_en (scan_en),
    .gclk    (top_clk)
  );

  sgm_clock_gate u_top_left_gate (
    .clk     (clk),
    .en      (tok_valid[6]),
    .test_en (scan_en),
    .gclk    (top_left_clk)
  );

  always_ff @(posedge right_clk) begin
    for (int j = 0; j < 16; j++) begin
      right_hold[j] <= entry[j][TOP_RIGHT];
    end
  end

  always_ff @(posedge top_clk) begin
    for (int j = 0; j < 16; j++) begin
      top_skew[0][j] <= entry[j][TOP];
    end
    for (int k = 1; k < 9; k++) begin
      top_skew[k] <= top_skew[k-1];
    end
  end

  always_ff @(posedge top_left_clk) begin
    for (int j = 0; j < 16; j++) begin
      top_left_skew[0][j] <= entry[j][TOP_LEFT];
    end
    for (int k = 1; k < 17; k++) begin
      top_left_skew[k] <= top_left_skew[k-1];
    end
  end

  // The top-right's d - 1 term of the group's first lane comes from the group before, which has left the
  // read register by the time it is needed, so its one value is kept in a boundary register.
  always_ff @(posedge clk) begin
    if (tok_valid[5]) begin
      right_boundary <= entry[lane_b + 4'd2][TOP_RIGHT];
    end
  end

  // Neighbours for stage S1 in cycle 6 + g. Group g of the row above is then in top_skew[7] and
  // top_left_skew[15], with the groups after and before one place on either side. The top path stays in its
  // lane, the top-left path comes from lane j - 1 and the top-right path from lane j + 1, and d - 1 and d + 1
  // sit one lane further each way. The top-right's d + 1 term of the last lane arrives a cycle later.
  logic [2:0] no_minus;
  logic [2:0] no_plus;
  logic       late_ok;

  always_ff @(posedge clk) begin
    for (int r = 0; r < 3; r++) begin
      no_minus[r] <= (tok_group[5] == 3'd0);
      no_plus[r]  <= (tok_group[5] == 3'd7);
    end
    late_ok <= (tok_group[6] != 3'd7);
  end

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      if (lane_first[TOP][j]) begin
        upper_minus[j][TOP] = no_minus[TOP] ? 6'd63 : top_skew[8][(j + 1) % 16];
      end else begin
        upper_minus[j][TOP] = top_skew[7][(j + 1) % 16];
      end
      if (lane_last[TOP][j]) begin
        upper_plus[j][TOP] = no_plus[TOP] ? 6'd63 : top_skew[6][(j + 15) % 16];
      end else begin
        upper_plus[j][TOP] = top_skew[7][(j + 15) % 16];
      end

      if (lane_first[TOP_LEFT][j]) begin
        upper_minus[j][TOP_LEFT] = no_minus[TOP_LEFT] ? 6'd63 : top_left_skew[16][j];
      end else begin
        upper_minus[j][TOP_LEFT] = top_left_skew[15][j];
      end
      if (lane_last[TOP_LEFT][j]) begin
        upper_plus[j][TOP_LEFT] = no_plus[TOP_LEFT] ? 6'd63 : top_left_skew[14][(j + 14) % 16];
      end else begin
        upper_plus[j][TOP_LEFT] = top_left_skew[15][(j + 14) % 16];
      end

      if (lane_first[TOP_RIGHT][j]) begin
        upper_minus[j][TOP_RIGHT] = no_minus[TOP_RIGHT] ? 6'd63 : right_boundary;
      end else begin
        upper_minus[j][TOP_RIGHT] = entry[(j + 2) % 16][TOP_RIGHT];
      end
      upper_plus[j][TOP_RIGHT] = lane_last[TOP_RIGHT][j] ? 6'd63 : entry[j][TOP_RIGHT];
    end
  end

  // d itself for stage S2 in cycle 7 + g, and the late d + 1 term from the next group's entry
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      upper_same[j][TOP]       = top_skew[8][j];
      upper_same[j][TOP_LEFT]  = top_left_skew[16][(j + 15) % 16];
      upper_same[j][TOP_RIGHT] = right_hold[(j + 1) % 16];
      right_late[j]            = entry[j][TOP_RIGHT];
      right_late_ok[j]         = lane_last[TOP_RIGHT][j] & late_ok;
    end
  end

  // lowest of four and of five values, by comparing every pair at once
  function automatic logic [5:0] min4(input logic [3:0][5:0] x);
    logic [3:0][5:0] pick;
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
      pick[i] = wins ? x[i] : 6'd0;
    end
    return pick[0] | pick[1] | pick[2] | pick[3];
  endfunction

  function automatic logic [5:0] min5(input logic [4:0][5:0] x);
    logic [4:0][5:0] pick;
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
      pick[i] = wins ? x[i] : 6'd0;
    end
    return pick[0] | pick[1] | pick[2] | pick[3] | pick[4];
  endfunction

  // minima of the new row: 16 to 4, then 4 to 1 folded into the pixel's minimum
  logic [2:0][3:0][5:0] quarter_min;
  logic [2:0][5:0]      running_min;

  always_ff @(posedge clk) begin
    if (tok_valid[9]) begin
      for (int r = 0; r < 3; r++) begin
        for (int q = 0; q < 4; q++) begin
          quarter_min[r][q] <= min4({upper_cost[4*q+3][r], upper_cost[4*q+2][r], upper_cost[4*q+1][r],
                                     upper_cost[4*q][r]});
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tok_valid[10]) begin
      for (int r = 0; r < 3; r++) begin
        if (tok_group[10] == 3'd0) begin
          running_min[r] <= min4(quarter_min[r]);
        end else begin
          running_min[r] <= min5({running_min[r], quarter_min[r]});
        end
      end
    end
  end

  // Column minima. Pixel x + 1 pushes the minimum of pixel x in its cycle 9, and pixel x takes its three
  // minima in cycle 6, when the one of pixel x - 2 is the newest. The row above's columns x - 1, x and
  // x + 1 are then 63, 62 and 61 places back.
  logic [63:0][5:0] top_left_column;
  logic [62:0][5:0] top_column;
  logic [61:0][5:0] top_right_column;
  logic             column_clk;

  sgm_clock_gate u_column_gate (
    .clk     (clk),
    .en      (tok_valid[9] & (tok_group[9] == 3'd0)),
    .test_en (scan_en),
    .gclk    (column_clk)
  );

  always_ff @(posedge column_clk) begin
    top_left_column  <= {top_left_column[62:0], running_min[TOP_LEFT]};
    top_column       <= {top_column[61:0], running_min[TOP]};
    top_right_column <= {top_right_column[60:0], running_min[TOP_RIGHT]};
  end

  always_ff @(posedge clk) begin
    if (tok_valid[6] & (tok_group[6] == 3'd0)) begin
      upper_minimum[TOP_LEFT]  <= top_left_column[63];
      upper_minimum[TOP]       <= top_column[62];
      upper_minimum[TOP_RIGHT] <= top_right_column[61];
    end
  end

endmodule
