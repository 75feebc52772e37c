// Eight operands reduced to a carry and a save word by four levels of 3:2 compressors
module sgm_carry_save #(
  parameter int unsigned WIDTH = 11
) (
  input  logic [7:0][WIDTH-1:0] operands,
  output logic [WIDTH-1:0]      carry,
  output logic [WIDTH-1:0]      save
);

  // The sum is taken modulo 2**WIDTH, which the callers size to hold it.
  function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b,
                                                  input logic [WIDTH-1:0] c);
    logic [WIDTH-1:0] sum_bits;
    logic [WIDTH-1:0] carry_bits;
    sum_bits = a ^ b ^ c;
    carry_bits = (a & b) | (a & c) | (b & c);
    return {carry_bits << 1, sum_bits};
  endfunction

  logic [WIDTH-1:0] carry_1a;
  logic [WIDTH-1:0] save_1a;
  logic [WIDTH-1:0] carry_1b;
  logic [WIDTH-1:0] save_1b;
  logic [WIDTH-1:0] carry_2a;
  logic [WIDTH-1:0] save_2a;
  logic [WIDTH-1:0] carry_2b;
  logic [WIDTH-1:0] save_2b;
  logic [WIDTH-1:0] carry_3;
  logic [WIDTH-1:0] save_3;

  assign {carry_1a, save_1a} = compress(operands[0], operands[1], operands[2]);
  assign {carry_1b, save_1b} = compress(operands[3], operands[4], operands[5]);
  assign {carry_2a, save_2a} = compress(save_1a, carry_1a, save_1b);
  assign {carry_2b, save_2b} = compress(carry_1b, operands[6], operands[7]);
  assign {carry_3, save_3} = compress(save_2a, carry_2a, save_2b);
  assign {carry, save} = compress(save_3, carry_3, carry_2b);

endmodule
