// Strip, row and pixel sequencing of the partition. Pixels start in fixed slots of ten cycles, and at the
// last cycle of each slot we decide whether the next slot carries a pixel: a strip must be running or queued,
// its row must be complete in the vector store, and the result FIFO must have room for every result still in
// flight. A started pixel sends its groups down a token chain, from which every unit takes its own timing.
module sgm_part_ctrl #(
  parameter int TOKENS = 17,
  parameter int RESULT_SLOTS = 4
) (
  input  logic clk,
  input  logic rst_n,

  input  logic        cfg_valid,
  input  logic [11:0] cfg_x0,
  input  logic [5:0]  cfg_last,
  input  logic [11:0] cfg_rows,
  input  logic [4:0]  cfg_p1,
  input  logic [5:0]  cfg_p2,
  input  logic [7:0]  cfg_uniq,
  output logic        cfg_credit,
  output logic        vec_credit,

  input  logic row_written,
  input  logic result_taken,

  output logic [4:0] p1,
  output logic [5:0] p2,
  output logic [7:0] uniq,

  output logic       pix_valid,
  output logic [3:0] pix_slot,
  output logic [5:0] pix_col,
  output logic [1:0] pix_row_slot,

  output logic [TOKENS-1:0]      tok_valid,
  output logic [TOKENS-1:0][2:0] tok_group,

  output logic [3:0]  lane_b,
  output logic [3:0][15:0] lane_first,
  output logic [3:0][15:0] lane_last,
  output logic [11:0] lane_x,
  output logic        lane_fresh_left,
  output logic        lane_fresh_top_left,
  output logic        lane_fresh_top,
  output logic        lane_fresh_top_right
);

  // port registers
  logic        cfg_valid_q;
  logic [11:0] cfg_x0_q;
  logic [5:0]  cfg_last_q;
  logic [11:0] cfg_rows_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid_q <= 1'b0;
    end else begin
      cfg_valid_q <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    cfg_x0_q   <= cfg_x0;
    cfg_last_q <= cfg_last;
    cfg_rows_q <= cfg_rows;
    p1         <= cfg_p1;
    p2         <= cfg_p2;
    uniq       <= cfg_uniq;
  end

  // descriptor queue and running strip
  logic        queued;
  logic [11:0] queued_x0;
  logic [5:0]  queued_last;
  logic        strip_active;
  logic [11:0] strip_x0;
  logic [5:0]  strip_last;
  logic [5:0]  next_col;
  logic [11:0] next_row;
  logic [11:0] next_x;
  logic        next_row_last;
  logic        next_col_last;

  // row slots complete in the store, results reserved in the output FIFO
  logic [2:0] rows_ready;
  logic [1:0] read_row_slot;
  logic [2:0] reserved;

  // slot timing
  logic [3:0] slot;
  logic       slot_end;
  logic       start;
  logic [2:0] start_copy;
  logic       row_done;

  // The start is decided a cycle early, in slot 8. None of its conditions can turn false in between, since
  // only a start consumes a row, a strip or a result place. Copies enable the strip, position and pixel
  // registers.
  logic start_next;

  assign slot_end   = (slot == 4'd9);
  assign start_next = (slot == 4'd8) & (strip_active | queued) & (rows_ready != 3'd0) & (reserved < 3'(RESULT_SLOTS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start      <= 1'b0;
      start_copy <= 3'd0;
    end else begin
      start      <= start_next;
      start_copy <= {3{start_next}};
    end
  end

  // position of the pixel to start
  logic [11:0] use_x0;
  logic [11:0] use_x;
  logic [5:0]  use_last;
  logic [5:0]  use_col;
  logic [11:0] use_row;
  logic        use_last_row;
  logic        use_last_col;

  assign use_x0   = strip_active ? strip_x0 : queued_x0;
  assign use_x    = strip_active ? next_x : queued_x0;

  logic [11:0] next_x_step;
  logic [11:0] queued_x_step;

  assign next_x_step   = next_x + 12'd1;
  assign queued_x_step = queued_x0 + 12'd1;

  // the next row and whether the one after it is the strip's last, from the registers alone
  logic [11:0] next_row_step;
  logic        next_row_second;

  assign next_row_step   = next_row + 12'd1;
  assign next_row_second = (next_row + 12'd2 == cfg_rows_q);
  assign use_last = strip_active ? strip_last : queued_last;
  assign use_col  = strip_active ? next_col : 6'd0;
  assign use_row  = strip_active ? next_row : 12'd0;
  assign use_last_row = strip_active ? next_row_last : (cfg_rows_q == 12'd1);
  assign use_last_col = strip_active & next_col_last;
  assign row_done = start & strip_active & next_col_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= 4'd0;
    end else if (slot_end) begin
      slot <= 4'd0;
    end else begin
      slot <= slot + 4'd1;
    end
  end

  // strip state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued       <= 1'b0;
      strip_active <= 1'b0;
      cfg_credit   <= 1'b0;
    end else begin
      cfg_credit <= start_copy[0] & ~strip_active;
      if (start_copy[0] & ~strip_active) begin
        queued <= 1'b0;
      end else if (cfg_valid_q) begin
        queued <= 1'b1;
      end
      if (start_copy[0]) begin
        strip_active <= ~use_last_col | ~use_last_row;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid_q) begin
      queued_x0   <= cfg_x0_q;
      queued_last <= cfg_last_q;
    end
    if (start_copy[1]) begin
      strip_x0   <= use_x0;
      strip_last <= use_last;
      next_col_last <= ~use_last_col & (use_col == 6'd62);
      if (use_last_col) begin
        next_col      <= 6'd0;
        next_row      <= strip_active ? next_row_step : 12'd1;
        next_row_last <= strip_active ? next_row_second : (cfg_rows_q == 12'd2);
        next_x        <= use_x0;
      end else begin
        next_col      <= use_col + 6'd1;
        next_row      <= use_row;
        next_row_last <= use_last_row;
        next_x        <= strip_active ? next_x_step : queued_x_step;
      end
    end
  end

  // row slots and result reservations
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_ready    <= 3'd0;
      read_row_slot <= 2'd0;
      reserved      <= 3'd0;
      vec_credit    <= 1'b0;
    end else begin
      rows_ready <= rows_ready + {2'd0, row_written} - {2'd0, row_done};
      reserved   <= reserved + {2'd0, start} - {2'd0, result_taken};
      if (row_done) begin
        read_row_slot <= read_row_slot + 2'd1;
      end
      // the row's last window read is in slot 8 of its pixel 63
      vec_credit <= pix_valid & slot_end & (pix_col == 6'd63);
    end
  end

  // pixel of the current slot
  logic        pix_first_row;
  logic [11:0] pix_x;
  logic        pix_right_edge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
    end else if (slot_end) begin
      pix_valid <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start_copy[2]) begin
      pix_col        <= use_col;
      pix_first_row  <= (use_row == 12'd0);
      pix_x          <= use_x;
      pix_right_edge <= (use_col == 6'd63) | (use_col == use_last);
      pix_row_slot   <= read_row_slot;
    end
  end

  assign pix_slot = slot;

  // group tokens: token k carries group g in cycle k + g of the pixel
  assign tok_valid[0] = pix_valid & ~slot[3];
  assign tok_group[0] = slot[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tok_valid[TOKENS-1:1] <= '0;
    end else begin
      tok_valid[TOKENS-1:1] <= tok_valid[TOKENS-2:0];
    end
  end

  always_ff @(posedge clk) begin
    tok_group[TOKENS-1:1] <= tok_group[TOKENS-2:0];
  end

  // The left path reads its neighbours from cycle 5, so its copy of the lane masks is taken a cycle early.
  always_ff @(posedge clk) begin
    if (tok_valid[4] & (tok_group[4] == 3'd0)) begin
      lane_first[0] <= 16'd1 << pix_col[3:0];
      lane_last[0]  <= (16'd2 << pix_col[3:0]) | 16'(pix_col[3:0] == 4'd15);
    end
  end

  // Pixel fields for the lanes, held from cycle 6 to 15 of the pixel, since the slot registers move on
  // at cycle 10. The lane masks come in four copies, one for each path, to keep their fan-out low.
  always_ff @(posedge clk) begin
    if (tok_valid[5] & (tok_group[5] == 3'd0)) begin
      lane_b               <= pix_col[3:0];
      for (int c = 1; c < 4; c++) begin
        lane_first[c] <= 16'd1 << pix_col[3:0];
        lane_last[c]  <= (16'd2 << pix_col[3:0]) | 16'(pix_col[3:0] == 4'd15);
      end
      lane_x               <= pix_x;
      lane_fresh_left      <= (pix_col == 6'd0);
      lane_fresh_top_left  <= (pix_col == 6'd0) | pix_first_row;
      lane_fresh_top       <= pix_first_row;
      lane_fresh_top_right <= pix_right_edge | pix_first_row;
    end
  end

endmodule
