// Sum or difference of two 16 x 16 products given as halves (low + high x 256), top 21 bits
module lane_product_sum (
  input  logic [23:0] first_low,
  input  logic [23:0] first_high,
  input  logic [23:0] second_low,
  input  logic [23:0] second_high,
  input  logic        subtract,
  output logic [20:0] total
);

  logic [32:0] term [0:3];
  logic [32:0] save_1;
  logic [32:0] carry_1;
  logic [32:0] save_2;
  logic [32:0] carry_2;
  logic [32:0] sum;

  // The second product is subtracted as its inverted halves plus 257. The 257 fills the empty
  // low bytes of the high terms (255 and 2), so no fifth term is needed.
  assign term[0] = 33'($signed(first_low));
  assign term[1] = {25'($signed(first_high)), {8{subtract}}};
  assign term[2] = 33'($signed(second_low)) ^ {33{subtract}};
  assign term[3] = {25'($signed(second_high)) ^ {25{subtract}}, 6'd0, subtract, 1'b0};

  // carry-save reduction
  assign save_1  = term[0] ^ term[1] ^ term[2];
  assign carry_1 = ((term[0] & term[1]) | (term[0] & term[2]) | (term[1] & term[2])) << 1;
  assign save_2  = save_1 ^ carry_1 ^ term[3];
  assign carry_2 = ((save_1 & carry_1) | (save_1 & term[3]) | (carry_1 & term[3])) << 1;
  assign sum     = save_2 + carry_2;

  // only P >>> 12 is accumulated
  assign total = sum[32:12];

endmodule
