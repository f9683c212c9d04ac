// 4x4 word crossbar between operand order and bank order. A butterfly's operand i lives in
// bank (i + rotation) mod 4, so reads gather and writes scatter by the same rotation.
module denoiser_crossbar #(
  parameter bit GATHER = 1'b1
) (
  input  logic [1:0]       rotation,
  input  logic [3:0][31:0] in_words,
  output logic [3:0][31:0] out_words
);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (GATHER) begin
        out_words[i] = in_words[2'(i + rotation)];
      end else begin
        out_words[i] = in_words[2'(i - rotation)];
      end
    end
  end

endmodule
