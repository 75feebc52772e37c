// Result FIFO on the disp_ port. A word leaves the FIFO whenever the registered ready is high, and the spine
// takes every word that arrives with disp_valid, up to three after its ready falls.
module sgm_part_output #(
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  logic rst_n,

  input  logic        result_valid,
  input  logic [15:0] result,
  output logic        result_taken,

  output logic        disp_valid,
  input  logic        disp_ready,
  output logic [15:0] disp_data
);

  localparam int POINTER = $clog2(DEPTH);

  logic ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= disp_ready;
    end
  end

  // FIFO
  logic [DEPTH-1:0][15:0] entries;
  logic [POINTER-1:0]     head;
  logic [POINTER-1:0]     tail;
  logic [POINTER:0]       count;

  assign result_taken = (count != '0) & ready_q;

  always_ff @(posedge clk) begin
    if (result_valid) begin
      entries[tail] <= result;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head       <= '0;
      tail       <= '0;
      count      <= '0;
      disp_valid <= 1'b0;
    end else begin
      count      <= count + (POINTER+1)'(result_valid) - (POINTER+1)'(result_taken);
      disp_valid <= result_taken;
      if (result_valid) begin
        tail <= tail + 1'b1;
      end
      if (result_taken) begin
        head <= head + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_taken) begin
      disp_data <= entries[head];
    end
  end

  // the start rule reserves a place for every result in flight
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(result_valid && count == (POINTER+1)'(DEPTH) && !result_taken))
        else $error("sgm_part_output: result FIFO overflow");
    end
  end

endmodule
