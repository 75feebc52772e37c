// Window memory of the partition: two 64x256 macros side by side as 64 words of 512 bits, four row slots of
// 16 words. A pixel with tile column 16a + b reads right words a + 8 down to a (one a cycle in slots 1 to 9 of
// its ten, word a skipped when b is 15), and the left word 12 + a in slot 0 when b is 0. Writes from the stream
// input take any slot without a read.
module sgm_vector_store (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic       pix_valid,
  input  logic [3:0] pix_slot,
  input  logic [5:0] pix_col,
  input  logic [1:0] pix_row_slot,

  output logic         store_busy,
  input  logic         store_write,
  input  logic [5:0]   store_addr,
  input  logic [511:0] store_data,

  output logic [511:0]     read_data,
  output logic             read_stage,
  output logic             reduce_stage,
  output logic             cost_stage,
  output logic [7:0][31:0] left_vector
);

  logic [1:0] word_high;
  logic [3:0] pixel_b;

  assign word_high = pix_col[5:4];
  assign pixel_b   = pix_col[3:0];

  // read schedule
  logic       left_read;
  logic       word_slot;
  logic       right_read;
  logic [3:0] right_word;
  logic [5:0] address;

  assign left_read  = pix_valid & (pix_slot == 4'd0) & (pixel_b == 4'd0);
  assign word_slot  = pix_valid & (pix_slot != 4'd0);
  assign right_read = word_slot & ~((pix_slot == 4'd9) & (pixel_b == 4'd15));
  assign right_word = {2'd0, word_high} + 4'd9 - pix_slot;
  assign store_busy = left_read | right_read;

  always_comb begin
    if (left_read) begin
      address = {pix_row_slot, 2'b11, word_high};
    end else if (right_read) begin
      address = {pix_row_slot, right_word};
    end else begin
      address = store_addr;
    end
  end

  // macros: vector positions 0 to 7 and 8 to 15
  logic write_enable;

  assign write_enable = store_write & ~store_busy;

  sgm_sram_64x256 u_low (
    .clk   (clk),
    .rd_en (store_busy),
    .wr_en (write_enable),
    .addr  (address),
    .wdata (store_data[255:0]),
    .rdata (read_data[255:0])
  );

  sgm_sram_64x256 u_high (
    .clk   (clk),
    .rd_en (store_busy),
    .wr_en (write_enable),
    .addr  (address),
    .wdata (store_data[511:256]),
    .rdata (read_data[511:256])
  );

  // read data timing
  logic left_data;
  logic right_data;
  logic word_data;

  assign read_stage = right_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left_data    <= 1'b0;
      right_data   <= 1'b0;
      word_data    <= 1'b0;
      reduce_stage <= 1'b0;
      cost_stage   <= 1'b0;
    end else begin
      left_data    <= left_read;
      right_data   <= right_read;
      word_data    <= word_slot;
      reduce_stage <= word_data;
      cost_stage   <= reduce_stage;
    end
  end

  // left word, held for 16 pixels
  logic [15:0][31:0] left_word;
  logic              left_clk;

  sgm_clock_gate u_left_gate (
    .clk     (clk),
    .en      (left_data),
    .test_en (scan_en),
    .gclk    (left_clk)
  );

  always_ff @(posedge left_clk) begin
    left_word <= read_data;
  end

  // The pixel's own left vector, ready for the first word in slot 2, and taken straight from the macro when
  // the left word is read in this pixel. Each of the eight copies drives two lanes.
  always_ff @(posedge clk) begin
    if (pix_valid & (pix_slot == 4'd1)) begin
      for (int c = 0; c < 8; c++) begin
        left_vector[c] <= (pixel_b == 4'd0) ? read_data[31:0] : left_word[pixel_b];
      end
    end
  end

endmodule
