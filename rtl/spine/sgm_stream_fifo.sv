// Stream FIFO of one partition: eight 64-bit beats, written two at a time by the normalizer and read
// one at a time into the registered vec_ port. The read master reserves room before a beat enters the
// normalizer, so a write always finds two free beats.
module sgm_stream_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         write,
  input  logic [127:0] write_data,
  output logic         popped,
  output logic         vec_valid,
  output logic [63:0]  vec_data,
  input  logic         vec_ready
);

  logic [1:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] count;
  logic       ready_seen;

  // storage, one gated clock per pair of beats
  logic [3:0][127:0] entries;

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic slot_clk;

    sgm_clock_gate u_gate (
      .clk     (clk),
      .en      (write && write_pointer == 2'(slot)),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    logic [127:0] entry;

    always_ff @(posedge slot_clk) begin
      entry <= write_data;
    end

    assign entries[slot] = entry;
  end

  // pointers and the registered port
  assign popped = (count != 4'd0) & ready_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
      ready_seen <= 1'b0;
      vec_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 2'(write);
      read_pointer <= read_pointer + 3'(popped);
      count <= count + {2'd0, write, 1'b0} - 4'(popped);
      ready_seen <= vec_ready;
      vec_valid <= popped;
    end
  end

  always_ff @(posedge clk) begin
    vec_data <= entries[read_pointer[2:1]][64*read_pointer[0] +: 64];
  end

  // room is reserved upstream
  always_ff @(posedge clk) begin
    if (rst_n && write) begin
      assert (count + {2'd0, write, 1'b0} - 4'(popped) <= 4'd8)
        else $error("sgm_stream_fifo: write without room");
    end
  end

endmodule
