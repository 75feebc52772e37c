// Write master: each partition's results are counted by tile column, row and strip, the columns that the
// strip owns are packed 16 to a buffer, and a full buffer is written as one burst of four 64-bit beats.
// Bursts go out one at a time in round robin over the partitions with a full buffer, the data only
// after the address has been taken. The job has been written when no partition has a strip left, every
// buffer is empty and every write response is in.
module sgm_write_master (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             job_start,
  input  logic [26:0]      out_base,
  input  logic [26:0]      out_stride,
  input  logic [7:0]       width_words,
  input  logic [11:0]      height,
  output logic             all_written,
  output logic             write_error,
  output logic             wr_axi_awvalid,
  input  logic             wr_axi_awready,
  output logic [31:0]      wr_axi_awaddr,
  output logic [7:0]       wr_axi_awlen,
  output logic [2:0]       wr_axi_awsize,
  output logic [1:0]       wr_axi_awburst,
  output logic             wr_axi_wvalid,
  input  logic             wr_axi_wready,
  output logic [63:0]      wr_axi_wdata,
  output logic [7:0]       wr_axi_wstrb,
  output logic             wr_axi_wlast,
  input  logic             wr_axi_bvalid,
  output logic             wr_axi_bready,
  input  logic [1:0]       wr_axi_bresp,
  input  logic [3:0]       disp_valid,
  input  logic [3:0][15:0] disp_data,
  output logic [3:0]       disp_ready
);

  localparam int unsigned MAX_OUTSTANDING = 16;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_PREPARE,
    STATE_ADDRESS,
    STATE_DATA
  } state_t;

  state_t            state;
  logic [1:0]        grant;
  logic [1:0]        beat;
  logic [1:0]        turn;
  logic [4:0]        outstanding;
  logic [3:0]        full;
  logic [3:0]        release_buffer;
  logic [3:0]        active;
  logic [3:0]        load_row;
  logic [3:0]        skid_empty;
  logic [3:0]        word_seen;
  logic [3:0][255:0] buffer;
  logic [3:0][26:0]  burst_row;
  logic [3:0][1:0]   burst_group;

  for (genvar part = 0; part < 4; part++) begin : g_part

    // pin registers and the skid buffer for words sent after ready falls
    logic [15:0]      word_data;
    logic [3:0][15:0] skid;
    logic [1:0]       skid_write;
    logic [1:0]       skid_read;
    logic [2:0]       skid_count;
    logic [2:0]       skid_count_next;
    logic             take;

    always_ff @(posedge clk) begin
      word_data <= disp_data[part];
      if (word_seen[part]) begin
        skid[skid_write] <= word_data;
      end
    end

    assign take = (skid_count != 3'd0) & ~full[part] & ~load_row[part];
    assign skid_count_next = skid_count + 3'(word_seen[part]) - 3'(take);
    assign skid_empty[part] = (skid_count == 3'd0);

    // Ready is raised only with the skid empty, since up to four words can still arrive after it falls.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        word_seen[part] <= 1'b0;
        skid_write <= 2'd0;
        skid_read <= 2'd0;
        skid_count <= 3'd0;
        disp_ready[part] <= 1'b0;
      end else begin
        word_seen[part] <= disp_valid[part];
        skid_write <= skid_write + 2'(word_seen[part]);
        skid_read <= skid_read + 2'(take);
        skid_count <= skid_count_next;
        disp_ready[part] <= (skid_count_next == 3'd0);
      end
    end

    // position of the word in the strip
    logic [5:0]  column;
    logic [11:0] row;
    logic [8:0]  strip_column;
    logic [26:0] row_address;
    logic [1:0]  group;
    logic        owned;
    logic        row_end;
    logic        strip_end;
    logic [8:0]  next_strip_column;
    logic        next_active;

    assign group = column[5:4];
    assign owned = ((group != 2'd0) | (strip_column == 9'd0)) & ({1'b0, strip_column} + 10'(group) < {2'd0, width_words});
    assign row_end = (column == 6'd63);
    assign strip_end = row_end & (row + 12'd1 == height);
    assign next_strip_column = strip_column + 9'd12;
    assign next_active = ({1'b0, next_strip_column} + 10'd1 < {2'd0, width_words});

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        active[part] <= 1'b0;
        load_row[part] <= 1'b0;
        full[part] <= 1'b0;
      end else if (job_start) begin
        active[part] <= (10'(3 * part + 1) < {2'd0, width_words});
        load_row[part] <= 1'b1;
        full[part] <= 1'b0;
      end else begin
        if (load_row[part]) begin
          load_row[part] <= 1'b0;
        end
        if (take && strip_end) begin
          active[part] <= next_active;
          load_row[part] <= 1'b1;
        end
        if (take && owned && column[3:0] == 4'd15) begin
          full[part] <= 1'b1;
        end else if (release_buffer[part]) begin
          full[part] <= 1'b0;
        end
      end
    end

    // The row address includes the strip's first column, so a burst adds only its group.
    always_ff @(posedge clk) begin
      if (job_start) begin
        column <= 6'd0;
        row <= 12'd0;
        strip_column <= 9'(3 * part);
      end else if (take) begin
        column <= column + 6'd1;
        if (strip_end) begin
          row <= 12'd0;
          strip_column <= next_strip_column;
        end else if (row_end) begin
          row <= row + 12'd1;
        end
      end
      if (load_row[part] || (take && row_end && !strip_end)) begin
        row_address <= (load_row[part] ? out_base : row_address) + (load_row[part] ? 27'(strip_column) : out_stride);
      end
      if (take && owned && column[3:0] == 4'd15) begin
        burst_row[part] <= row_address;
        burst_group[part] <= group;
      end
    end

    // burst buffer, filled as a shift register so the first word ends in the low bits
    logic buffer_clk;

    sgm_clock_gate u_buffer_gate (
      .clk     (clk),
      .en      (take & owned),
      .test_en (scan_en),
      .gclk    (buffer_clk)
    );

    logic [255:0] buffer_bits;

    always_ff @(posedge buffer_clk) begin
      buffer_bits <= {skid[skid_read], buffer_bits[255:16]};
    end

    assign buffer[part] = buffer_bits;
  end

  // round robin over the partitions with a full buffer
  logic       pick_valid;
  logic [1:0] pick;

  always_comb begin
    pick_valid = 1'b0;
    pick = turn;
    for (int step = 3; step >= 0; step--) begin
      if (full[2'(turn + 2'(step))]) begin
        pick_valid = 1'b1;
        pick = 2'(turn + 2'(step));
      end
    end
  end

  // burst sequencing
  logic        grant_start;
  logic        address_valid;
  logic [26:0] address;
  logic        address_fire;
  logic        data_push;
  logic        data_ready;
  logic        response_taken;

  assign grant_start = (state == STATE_IDLE) & pick_valid & (outstanding != 5'(MAX_OUTSTANDING));
  assign address_fire = address_valid & wr_axi_awready;
  assign data_push = (state == STATE_DATA) & data_ready;

  for (genvar part = 0; part < 4; part++) begin : g_release
    assign release_buffer[part] = data_push & (beat == 2'd3) & (grant == 2'(part));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      address_valid <= 1'b0;
      turn <= 2'd0;
      outstanding <= 5'd0;
    end else begin
      outstanding <= outstanding + 5'(grant_start) - 5'(response_taken);
      case (state)
        STATE_IDLE: begin
          if (grant_start) begin
            state <= STATE_PREPARE;
            turn <= pick + 2'd1;
          end
        end
        STATE_PREPARE: begin
          state <= STATE_ADDRESS;
          address_valid <= 1'b1;
        end
        STATE_ADDRESS: begin
          if (address_fire) begin
            state <= STATE_DATA;
            address_valid <= 1'b0;
          end
        end
        default: begin
          if (data_push && beat == 2'd3) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (grant_start) begin
      grant <= pick;
    end
    if (state == STATE_PREPARE) begin
      address <= burst_row[grant] + 27'(burst_group[grant]);
    end
    if (state == STATE_ADDRESS) begin
      beat <= 2'd0;
    end else if (data_push) begin
      beat <= beat + 2'd1;
    end
  end

  assign wr_axi_awvalid = address_valid & rst_n;
  assign wr_axi_awaddr = {address, 5'd0};
  assign wr_axi_awlen = 8'd3;
  assign wr_axi_awsize = 3'd3;
  assign wr_axi_awburst = 2'b01;

  // data beats
  logic        data_out_valid;
  logic [64:0] data_out;

  sgm_output_skid #(
    .WIDTH (65)
  ) u_data_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (data_push),
    .in_ready  (data_ready),
    .in_data   ({beat == 2'd3, buffer[grant][64*beat +: 64]}),
    .out_valid (data_out_valid),
    .out_ready (wr_axi_wready),
    .out_data  (data_out)
  );

  assign wr_axi_wvalid = data_out_valid & rst_n;
  assign wr_axi_wdata = data_out[63:0];
  assign wr_axi_wlast = data_out[64];
  assign wr_axi_wstrb = 8'hFF;

  // write responses
  logic       response_valid;
  logic       response_error;
  logic       response_ready;
  logic       response_ready_seen;

  // bready is raised only while responses are due, so the port stays quiet between jobs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_ready <= 1'b0;
      response_ready_seen <= 1'b0;
    end else begin
      response_ready <= (outstanding != 5'd0);
      response_ready_seen <= response_ready;
    end
    response_valid <= wr_axi_bvalid;
    response_error <= wr_axi_bresp[1];
  end

  assign wr_axi_bready = response_ready & rst_n;
  assign response_taken = response_valid & response_ready_seen;
  assign write_error = response_taken & response_error;

  assign all_written = ~|active & ~|full & &skid_empty & ~|word_seen & ~|load_row & (state == STATE_IDLE)
                     & (outstanding == 5'd0);

endmodule
