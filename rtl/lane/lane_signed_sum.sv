// Sum of two products given as inverted-on-request partial products (low + middle x 32 + top x 1024)
module lane_signed_sum #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH+4:0]         low_1,
  input  logic [WIDTH+4:0]         middle_1,
  input  logic [WIDTH-1:0]         top_1,
  input  logic                     negative_1,
  input  logic [WIDTH+4:0]         low_2,
  input  logic [WIDTH+4:0]         middle_2,
  input  logic [WIDTH-1:0]         top_2,
  input  logic                     negative_2,
  output logic signed [WIDTH+11:0] sum
);

  localparam int SUM    = WIDTH + 12;
  localparam int MIDDLE = SUM - 5;
  localparam int TOP    = SUM - 10;

  logic [SUM-1:0] term [0:6];
  logic [SUM-1:0] save_1;
  logic [SUM-1:0] carry_1;
  logic [SUM-1:0] save_2;
  logic [SUM-1:0] carry_2;
  logic [SUM-1:0] save_3;
  logic [SUM-1:0] carry_3;
  logic [SUM-1:0] save_4;
  logic [SUM-1:0] carry_4;
  logic [SUM-1:0] save_5;
  logic [SUM-1:0] carry_5;

  // A negated product needs +1 at bits 0, 5 and 10. The first two sit in the empty low bits
  // of the middle and top terms, the bit-10 ones form the last term.
  assign term[0] = SUM'($signed(low_1));
  assign term[1] = {MIDDLE'($signed(middle_1)), 4'd0, negative_1};
  assign term[2] = {TOP'($signed(top_1)), 4'd0, negative_1, 5'd0};
  assign term[3] = SUM'($signed(low_2));
  assign term[4] = {MIDDLE'($signed(middle_2)), 4'd0, negative_2};
  assign term[5] = {TOP'($signed(top_2)), 4'd0, negative_2, 5'd0};
  assign term[6] = SUM'({negative_1 & negative_2, negative_1 ^ negative_2, 10'd0});

  // carry-save reduction, seven terms to two in four levels
  assign save_1  = term[0] ^ term[1] ^ term[2];
  assign carry_1 = ((term[0] & term[1]) | (term[0] & term[2]) | (term[1] & term[2])) << 1;
  assign save_2  = term[3] ^ term[4] ^ term[5];
  assign carry_2 = ((term[3] & term[4]) | (term[3] & term[5]) | (term[4] & term[5])) << 1;
  assign save_3  = save_1 ^ carry_1 ^ save_2;
  assign carry_3 = ((save_1 & carry_1) | (save_1 & save_2) | (carry_1 & save_2)) << 1;
  assign save_4  = save_3 ^ carry_3 ^ carry_2;
  assign carry_4 = ((save_3 & carry_3) | (save_3 & carry_2) | (carry_3 & carry_2)) << 1;
  assign save_5  = save_4 ^ carry_4 ^ term[6];
  assign carry_5 = ((save_4 & carry_4) | (save_4 & term[6]) | (carry_4 & term[6])) << 1;

  assign sum = $signed(save_5 + carry_5);

endmodule
