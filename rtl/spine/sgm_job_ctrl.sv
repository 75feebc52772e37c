// Core half of the START handshake. A request seen through the synchronizer is taken only when the
// register side is out of reset and no job runs; the job registers are then copied into the shadow set
// and the acknowledge stays high until the request drops. The job ends when the write master has seen
// every write response.
module sgm_job_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start_request,
  input  logic        fabric_up,
  input  logic [24:0] left_base,
  input  logic [24:0] right_base,
  input  logic [24:0] in_stride,
  input  logic [26:0] out_base,
  input  logic [26:0] out_stride,
  input  logic [7:0]  width_words,
  input  logic [11:0] height,
  input  logic [4:0]  p1,
  input  logic [5:0]  p2,
  input  logic [7:0]  uniq,
  input  logic        all_written,
  input  logic        read_error,
  input  logic        write_error,
  output logic        ack,
  output logic        busy,
  output logic        done,
  output logic        error,
  output logic        job_start,
  output logic [24:0] job_left_base,
  output logic [24:0] job_right_base,
  output logic [24:0] job_in_stride,
  output logic [26:0] job_out_base,
  output logic [26:0] job_out_stride,
  output logic [7:0]  job_width_words,
  output logic [11:0] job_height,
  output logic [4:0]  job_p1,
  output logic [5:0]  job_p2,
  output logic [7:0]  job_uniq
);

  logic request_seen;
  logic request_low_seen;
  logic fabric_seen;
  logic take;
  logic job_end;

  sgm_sync u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (start_request),
    .q     (request_seen)
  );

  sgm_sync u_fabric_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (fabric_up),
    .q     (fabric_seen)
  );

  // A request is taken only once it has been seen low since the core's reset, because one raised before
  // a short rst_n pulse can still be high here when the core leaves reset, until the clear arrives.
  assign take = request_seen & request_low_seen & fabric_seen & ~ack & ~busy;

  // The start pulse cycle is left out, because the masters still show the previous job's idle state.
  assign job_end = busy & ~job_start & all_written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      error <= 1'b0;
      job_start <= 1'b0;
      request_low_seen <= 1'b0;
    end else begin
      job_start <= take;
      if (!request_seen) begin
        request_low_seen <= 1'b1;
      end
      if (!fabric_seen || !request_seen) begin
        ack <= 1'b0;
      end else if (take) begin
        ack <= 1'b1;
      end
      if (take) begin
        busy <= 1'b1;
        done <= 1'b0;
      end else if (job_end) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
      if (take) begin
        error <= 1'b0;
      end else if (read_error || write_error) begin
        error <= 1'b1;
      end
    end
  end

  // shadow copy; the register side refuses writes while the handshake is pending
  always_ff @(posedge clk) begin
    if (take) begin
      job_left_base <= left_base;
      job_right_base <= right_base;
      job_in_stride <= in_stride;
      job_out_base <= out_base;
      job_out_stride <= out_stride;
      job_width_words <= width_words;
      job_height <= height;
      job_p1 <= p1;
      job_p2 <= p2;
      job_uniq <= uniq;
    end
  end

endmodule
