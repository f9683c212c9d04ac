// Complex multiply by a table rotator (cosine, sine) in Q1.11, products in the first register
// stage, then >>> 11 and saturation to 16 bits.
module denoiser_rotator (
  input  logic               clk,
  input  logic               rst,
  input  logic [31:0]        value,
  input  logic signed [11:0] cosine,
  input  logic signed [11:0] sine,
  output logic [31:0]        result
);

  logic signed [15:0] value_real;
  logic signed [15:0] value_imag;
  logic signed [26:0] real_cosine;
  logic signed [26:0] imag_sine;
  logic signed [26:0] real_sine;
  logic signed [26:0] imag_cosine;
  logic signed [27:0] sum_real;
  logic signed [27:0] sum_imag;

  function automatic logic [15:0] saturate(input logic signed [27:0] sum);
    logic signed [16:0] shifted;
    shifted = 17'(sum >>> 11);
    if (shifted > 17'sd32767) begin
      return 16'h7FFF;
    end else if (shifted < -17'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  assign value_real = value[31:16];
  assign value_imag = value[15:0];

  // products
  always_ff @(posedge clk) begin
    if (rst) begin
      real_cosine <= '0;
      imag_sine   <= '0;
      real_sine   <= '0;
      imag_cosine <= '0;
    end else begin
      real_cosine <= value_real * cosine;
      imag_sine   <= value_imag * sine;
      real_sine   <= value_real * sine;
      imag_cosine <= value_imag * cosine;
    end
  end

  // outI = (I c - Q s) >>> 11, outQ = (I s + Q c) >>> 11
  assign sum_real = 28'(real_cosine) - 28'(imag_sine);
  assign sum_imag = 28'(real_sine) + 28'(imag_cosine);

  always_ff @(posedge clk) begin
    if (rst) begin
      result <= '0;
    end else begin
      result <= {saturate(sum_real), saturate(sum_imag)};
    end
  end

endmodule
