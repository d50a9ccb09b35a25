// Row of full adders; carry_in fills the carry row's free low bit.
module dematcher_carry_save #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  input  logic [WIDTH-1:0] third,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] majority;

  assign sum = first ^ second ^ third;
  assign majority = (first & second) | (first & third) | (second & third);
  assign carry = {majority[WIDTH-2:0], carry_in};

endmodule
