// Vector stream input. Beats pass through a four-beat skid buffer into a staging register of eight beats
// (16 vectors), which is written to the vector store in the first cycle that the store does not read.
// Because vec_ready and vec_valid are both registered at each end, up to four beats still arrive after we
// lower ready, so ready is kept high only while the two buffers have room for five more.
module sgm_part_input (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic        vec_valid,
  input  logic [63:0] vec_data,
  output logic        vec_ready,

  input  logic         store_busy,
  output logic         store_write,
  output logic [5:0]   store_addr,
  output logic [511:0] store_data,
  output logic         row_written
);

  // port registers
  logic        beat_valid;
  logic [63:0] beat_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= vec_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= vec_data;
  end

  // skid buffer
  logic [3:0][63:0] skid;
  logic [1:0]       skid_head;
  logic [1:0]       skid_tail;
  logic [2:0]       skid_count;
  logic             skid_pop;

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      skid[skid_tail] <= beat_data;
    end
  end

  // staging register, filled by shifting beats in from the top
  logic [3:0] fill;
  logic       staging_full;
  logic       staging_clk;

  assign staging_full = fill[3];
  assign skid_pop     = (skid_count != 3'd0) & ~staging_full;
  assign store_write  = staging_full & ~store_busy;

  sgm_clock_gate u_staging_gate (
    .clk     (clk),
    .en      (skid_pop),
    .test_en (scan_en),
    .gclk    (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    store_data <= {skid[skid_head], store_data[511:64]};
  end

  // Word and row-slot counters of the write side, advanced a cycle after the write, which is safe since the
  // next write is eight beats away.
  logic [3:0] word;
  logic [1:0] row_slot;
  logic       written;

  assign store_addr = {row_slot, word};

  // Ready looks at the beats held now and the one arriving, a bound that ignores a write in this cycle and
  // so lowers ready at most a cycle early.
  logic [2:0] skid_count_next;
  logic [3:0] fill_next;
  logic [4:0] occupancy_bound;

  always_comb begin
    skid_count_next = skid_count + {2'd0, beat_valid} - {2'd0, skid_pop};
    if (store_write) begin
      fill_next = 4'd0;
    end else begin
      fill_next = fill + {3'd0, skid_pop};
    end
    occupancy_bound = {2'd0, skid_count} + {1'b0, fill} + {4'd0, beat_valid};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_head   <= 2'd0;
      skid_tail   <= 2'd0;
      skid_count  <= 3'd0;
      fill        <= 4'd0;
      word        <= 4'd0;
      row_slot    <= 2'd0;
      row_written <= 1'b0;
      written     <= 1'b0;
      vec_ready   <= 1'b0;
    end else begin
      skid_count  <= skid_count_next;
      fill        <= fill_next;
      vec_ready   <= (occupancy_bound <= 5'd7);
      written     <= store_write;
      row_written <= written & (word == 4'd15);
      if (beat_valid) begin
        skid_tail <= skid_tail + 2'd1;
      end
      if (skid_pop) begin
        skid_head <= skid_head + 2'd1;
      end
      if (written) begin
        word <= word + 4'd1;
        if (word == 4'd15) begin
          row_slot <= row_slot + 2'd1;
        end
      end
    end
  end

  // a beat that finds the skid buffer full is lost
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(beat_valid && skid_count == 3'd4 && !skid_pop))
        else $error("sgm_part_input: vector beat overflows the skid buffer");
    end
  end

endmodule
