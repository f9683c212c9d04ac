// Sum of two terms, each negated on request
module lane_signed_sum #(
  parameter int WIDTH = 28
) (
  input  logic signed [WIDTH-1:0] term_1,
  input  logic                    negative_1,
  input  logic signed [WIDTH-1:0] term_2,
  input  logic                    negative_2,
  output logic signed [WIDTH-1:0] sum
);

  logic [WIDTH-1:0] inverted_1;
  logic [WIDTH-1:0] inverted_2;
  logic [1:0]       carry;

  // -x = ~x + 1, and both carries go in as one two-bit operand
  assign inverted_1 = term_1 ^ {WIDTH{negative_1}};
  assign inverted_2 = term_2 ^ {WIDTH{negative_2}};
  assign carry      = {negative_1 & negative_2, negative_1 ^ negative_2};
  assign sum        = $signed(inverted_1 + inverted_2 + WIDTH'(carry));

endmodule
