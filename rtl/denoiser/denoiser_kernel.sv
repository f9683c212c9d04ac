// Radix-4 butterfly kernel over two register stages. The inverse variant scales its outputs
// by >>> 2, the forward variant saturates them. With bypass the operands pass unchanged, and
// clear (given one cycle later, for the item then in the first stage) zeroes single operands.
module denoiser_kernel #(
  parameter bit INVERSE = 1'b1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             bypass,
  input  logic [3:0]       clear,
  input  logic [3:0][31:0] operands,
  output logic [3:0][31:0] results
);

  logic signed [15:0] in_real [4];
  logic signed [15:0] in_imag [4];
  logic signed [16:0] first_real [4];
  logic signed [16:0] first_imag [4];
  logic               first_bypass;

  logic signed [17:0] y_real [4];
  logic signed [17:0] y_imag [4];

  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7FFF;
    end else if (value < -18'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      in_real[i] = operands[i][31:16];
      in_imag[i] = operands[i][15:0];
    end
  end

  // first stage: sums and differences of the operand pairs (0, 2) and (1, 3)
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 4; i++) begin
        first_real[i] <= '0;
        first_imag[i] <= '0;
      end
      first_bypass <= 1'b0;
    end else begin
      first_bypass <= bypass;
      if (bypass) begin
        for (int i = 0; i < 4; i++) begin
          first_real[i] <= 17'(in_real[i]);
          first_imag[i] <= 17'(in_imag[i]);
        end
      end else begin
        first_real[0] <= 17'(in_real[0]) + 17'(in_real[2]);
        first_imag[0] <= 17'(in_imag[0]) + 17'(in_imag[2]);
        first_real[1] <= 17'(in_real[0]) - 17'(in_real[2]);
        first_imag[1] <= 17'(in_imag[0]) - 17'(in_imag[2]);
        first_real[2] <= 17'(in_real[1]) + 17'(in_real[3]);
        first_imag[2] <= 17'(in_imag[1]) + 17'(in_imag[3]);
        first_real[3] <= 17'(in_real[1]) - 17'(in_real[3]);
        first_imag[3] <= 17'(in_imag[1]) - 17'(in_imag[3]);
      end
    end
  end

  // second stage: y1 and y3 turn the odd difference by +j or -j
  always_comb begin
    y_real[0] = 18'(first_real[0]) + 18'(first_real[2]);
    y_imag[0] = 18'(first_imag[0]) + 18'(first_imag[2]);
    y_real[2] = 18'(first_real[0]) - 18'(first_real[2]);
    y_imag[2] = 18'(first_imag[0]) - 18'(first_imag[2]);
    if (INVERSE) begin
      y_real[1] = 18'(first_real[1]) - 18'(first_imag[3]);
      y_imag[1] = 18'(first_imag[1]) + 18'(first_real[3]);
      y_real[3] = 18'(first_real[1]) + 18'(first_imag[3]);
      y_imag[3] = 18'(first_imag[1]) - 18'(first_real[3]);
    end else begin
      y_real[1] = 18'(first_real[1]) + 18'(first_imag[3]);
      y_imag[1] = 18'(first_imag[1]) - 18'(first_real[3]);
      y_real[3] = 18'(first_real[1]) - 18'(first_imag[3]);
      y_imag[3] = 18'(first_imag[1]) + 18'(first_real[3]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      results <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        if (first_bypass) begin
          results[m] <= clear[m] ? 32'd0 : {first_real[m][15:0], first_imag[m][15:0]};
        end else if (INVERSE) begin
          results[m] <= {y_real[m][17:2], y_imag[m][17:2]};
        end else begin
          results[m] <= {saturate(y_real[m]), saturate(y_imag[m])};
        end
      end
    end
  end

endmodule
