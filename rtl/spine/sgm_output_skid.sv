// Registered AXI output with a skid copy, so the ready pin only steers the load of the output register.
// The copy takes every pushed word, so that its load does not wait for the pin.
module sgm_output_skid #(
  parameter int unsigned WIDTH = 32,
  parameter bit          SPACED = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic             copy_valid;
  logic [WIDTH-1:0] copy_data;
  logic             push;
  logic             main_free;
  logic             main_take;

  assign in_ready = ~copy_valid;
  assign push = in_valid & ~copy_valid;
  assign main_free = ~main_valid | out_ready;

  // Spaced, the output register takes a word only while it is empty, so the ready pin reaches the
  // valid bits alone and not the data, at one word every two cycles.
  assign main_take = SPACED ? ~main_valid : main_free;

  // valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      copy_valid <= 1'b0;
    end else if (main_take) begin
      main_valid <= copy_valid | push;
      copy_valid <= 1'b0;
    end else begin
      if (out_ready) begin
        main_valid <= 1'b0;
      end
      if (push) begin
        copy_valid <= 1'b1;
      end
    end
  end

  // data
  always_ff @(posedge clk) begin
    if (main_take && (copy_valid || push)) begin
      main_data <= copy_valid ? copy_data : in_data;
    end
    if (push) begin
      copy_data <= in_data;
    end
  end

  assign out_valid = main_valid;
  assign out_data = main_data;

endmodule
