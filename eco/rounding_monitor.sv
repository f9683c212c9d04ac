// Rounding point of every lane seen from the bench: rails, halves and z against its definition

module rounding_monitor (
  input logic        clk,
  input logic        rst,
  input logic        valid,
  input logic [18:0] zr_i,
  input logic [18:0] zr_q,
  input logic [15:0] z_i,
  input logic [15:0] z_q
);
  // I at +32767, I at -32768, Q at +32767, Q at -32768
  int rails [4] = '{default: 0};
  int halves_positive = 0;
  int halves_negative = 0;
  int errors = 0;

  function automatic int rounded(logic [18:0] product);
    return (int'(signed'(product)) >>> 1) + int'(product[0]);
  endfunction

  task automatic observe(int component, logic [18:0] product, logic [15:0] z);
    int value;
    int expected;
    value = rounded(product);
    expected = value > 32767 ? 32767 : (value < -32768 ? -32768 : value);
    if (z !== expected[15:0]) begin
      if (errors < 4)
        $display("ROUNDING ERROR %m: zr %05x gives z %04x, expected %04x", product, z, expected[15:0]);
      errors++;
    end
    if (value > 32767)
      rails[2 * component]++;
    if (value < -32768)
      rails[2 * component + 1]++;
    if (product[0]) begin
      if (value > 0)
        halves_positive++;
      else
        halves_negative++;
    end
  endtask

  always @(posedge clk)
    if (!rst && valid) begin
      observe(0, zr_i, z_i);
      observe(1, zr_q, z_q);
    end

  final
    $display("ROUNDING %m rails %0d %0d %0d %0d halves %0d %0d errors %0d",
             rails[0], rails[1], rails[2], rails[3], halves_positive, halves_negative, errors);
endmodule

bind lane_datapath rounding_monitor u_rounding_monitor (
  .clk  (clk),
  .rst  (rst),
  .valid(token_valid[Z_STAGE] & ~token_flush[Z_STAGE]),
  .zr_i (zr_i),
  .zr_q (zr_q),
  .z_i  (z_i),
  .z_q  (z_q)
);
