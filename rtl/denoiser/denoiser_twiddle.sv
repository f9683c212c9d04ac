// Twiddle factors for butterfly operands 1..3. Three phase accumulators step by m x 256 / L per
// butterfly and restart where the offset j wraps to zero; the 10-bit phases then pass the
// quarter-wave table in two register stages (magnitude, sign). A forward transform
// uses the conjugate, so its sine is negated here.
module denoiser_twiddle (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   advance,
  input  logic [7:0]             offset,
  input  logic [2:0]             position,
  input  logic                   forward,
  output logic [2:0][11:0]       cosine,
  output logic [2:0][11:0]       sine
);

  logic [9:0] phase [3];
  logic       phase_forward;
  logic [9:0] step [3];
  logic       restart;
  logic [7:0] offset_mask;

  logic [8:0] sine_index [3];
  logic [8:0] cosine_index [3];

  logic [10:0] sine_lookup [3];
  logic [10:0] cosine_lookup [3];
  logic [1:0]  table_quadrant [3];
  logic [10:0] sine_magnitude [3];
  logic [10:0] cosine_magnitude [3];
  logic        table_forward;

  logic [10:0] sine_value [3];
  logic [10:0] cosine_value [3];
  logic [2:0]  sine_negative;
  logic [2:0]  cosine_negative;

  // phase accumulators
  assign offset_mask = 8'((16'd1 << (2 * position)) - 16'd1);
  assign restart     = (offset & offset_mask) == 8'd0;

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      step[m] = 10'((m + 1) << (8 - 2 * position));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int m = 0; m < 3; m++) begin
        phase[m] <= '0;
      end
      phase_forward <= 1'b0;
    end else if (advance) begin
      for (int m = 0; m < 3; m++) begin
        phase[m] <= restart ? 10'd0 : phase[m] + step[m];
      end
      phase_forward <= forward;
    end
  end

  // table lookups of a and Q - a
  always_comb begin
    for (int m = 0; m < 3; m++) begin
      sine_index[m]   = {1'b0, phase[m][7:0]};
      cosine_index[m] = 9'd256 - {1'b0, phase[m][7:0]};
    end
  end

  for (genvar m = 0; m < 3; m++) begin : g_table
    denoiser_sine_table u_sine_table (
      .index    (sine_index[m]),
      .magnitude(sine_lookup[m])
    );

    denoiser_sine_table u_cosine_table (
      .index    (cosine_index[m]),
      .magnitude(cosine_lookup[m])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int m = 0; m < 3; m++) begin
        table_quadrant[m]   <= '0;
        sine_magnitude[m]   <= '0;
        cosine_magnitude[m] <= '0;
      end
      table_forward <= 1'b0;
    end else begin
      for (int m = 0; m < 3; m++) begin
        table_quadrant[m]   <= phase[m][9:8];
        sine_magnitude[m]   <= sine_lookup[m];
        cosine_magnitude[m] <= cosine_lookup[m];
      end
      table_forward <= phase_forward;
    end
  end

  // quadrant symmetry
  always_comb begin
    for (int m = 0; m < 3; m++) begin
      sine_value[m]      = table_quadrant[m][0] ? cosine_magnitude[m] : sine_magnitude[m];
      cosine_value[m]    = table_quadrant[m][0] ? sine_magnitude[m] : cosine_magnitude[m];
      sine_negative[m]   = table_quadrant[m][1] ^ table_forward;
      cosine_negative[m] = table_quadrant[m][1] ^ table_quadrant[m][0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cosine <= '0;
      sine   <= '0;
    end else begin
      for (int m = 0; m < 3; m++) begin
        sine[m]   <= sine_negative[m] ? -{1'b0, sine_value[m]} : {1'b0, sine_value[m]};
        cosine[m] <= cosine_negative[m] ? -{1'b0, cosine_value[m]} : {1'b0, cosine_value[m]};
      end
    end
  end

endmodule
