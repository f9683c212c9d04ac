// Angle of a symbol's correlation sum in 16-bit turns, one symbol per cycle. The first stage
// finds the scale and folds the left half-plane onto the right, the second shifts and
// completes the negation, and thirteen stages run iterations 0 to 12. Iteration 13 only
// moves z, so its sign and z leave here and the phase update adds them.
module lane_cordic (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [1:0]  in_symbol,
  input  logic [31:0] in_i,
  input  logic [31:0] in_q,
  output logic        out_valid,
  output logic [1:0]  out_symbol,
  output logic        out_zero,
  output logic [15:0] out_angle,
  output logic        out_upper
);

  localparam int ITERATIONS = 13;
  localparam int STAGES     = ITERATIONS + 2;

  localparam logic [15:0] ARCTANGENT [0:ITERATIONS-1] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163,
    16'd81, 16'd41, 16'd20, 16'd10, 16'd5, 16'd3
  };

  logic [STAGES-1:0] valid;
  logic [1:0]        symbol [0:STAGES-1];
  logic [STAGES-1:0] zero;
  logic              active;
  logic              cordic_clk;

  logic [31:0] magnitude_i;
  logic [31:0] magnitude_q;
  logic [30:0] magnitude;
  logic [3:0]  scale_next;
  logic        negate;

  logic [3:0]         scale;
  logic               negated;
  logic signed [31:0] folded_i;
  logic signed [31:0] folded_q;
  logic signed [31:0] shifted_i;
  logic signed [31:0] shifted_q;

  logic signed [23:0] x [0:ITERATIONS];
  logic signed [23:0] y [0:ITERATIONS];
  logic [15:0]        z [0:ITERATIONS];

  // token chain
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], in_valid};
    end
  end

  assign active = in_valid | (|valid);

  clock_gate u_gate (
    .clk        (clk),
    .enable     (active),
    .test_enable(scan_en),
    .reset      (rst),
    .gated_clk  (cordic_clk)
  );

  // step 1, bit length and scale
  assign magnitude_i = in_i ^ {32{in_i[31]}};
  assign magnitude_q = in_q ^ {32{in_q[31]}};
  assign magnitude   = magnitude_i[30:0] | magnitude_q[30:0];
  assign negate      = in_i[31];

  always_comb begin
    scale_next = 4'd0;
    for (int bit_index = 20; bit_index <= 30; bit_index++) begin
      if (magnitude[bit_index]) begin
        scale_next = 4'(bit_index - 19);
      end
    end
  end

  // For x < 0 the stage keeps ~C, because -(C >>> r) = ((~C) >>> r) + 1
  always_ff @(posedge cordic_clk) begin
    if (rst) begin
      symbol[0] <= 2'd0;
      zero[0]   <= 1'b0;
      scale     <= 4'd0;
      negated   <= 1'b0;
      folded_i  <= '0;
      folded_q  <= '0;
    end else begin
      symbol[0] <= in_symbol;
      zero[0]   <= (magnitude == 31'd0);
      scale     <= scale_next;
      negated   <= negate;
      folded_i  <= in_i ^ {32{negate}};
      folded_q  <= in_q ^ {32{negate}};
    end
  end

  // steps 2 and 3, shift and finish the negation
  assign shifted_i = folded_i >>> scale;
  assign shifted_q = folded_q >>> scale;

  always_ff @(posedge cordic_clk) begin
    if (rst) begin
      symbol[1] <= 2'd0;
      zero[1]   <= 1'b0;
      x[0]      <= '0;
      y[0]      <= '0;
      z[0]      <= '0;
    end else begin
      symbol[1] <= symbol[0];
      zero[1]   <= zero[0];
      x[0]      <= shifted_i[23:0] + 24'(negated);
      y[0]      <= shifted_q[23:0] + 24'(negated);
      z[0]      <= {negated, 15'd0};
    end
  end

  // step 4, iterations 0 to 12
  for (genvar i = 0; i < ITERATIONS; i++) begin : g_iteration
    logic upper;

    assign upper = ~y[i][23];

    always_ff @(posedge cordic_clk) begin
      if (rst) begin
        symbol[i+2] <= 2'd0;
        zero[i+2]   <= 1'b0;
        x[i+1]      <= '0;
        y[i+1]      <= '0;
        z[i+1]      <= '0;
      end else begin
        symbol[i+2] <= symbol[i+1];
        zero[i+2]   <= zero[i+1];
        if (upper) begin
          x[i+1] <= x[i] + (y[i] >>> i);
          y[i+1] <= y[i] - (x[i] >>> i);
          z[i+1] <= z[i] + ARCTANGENT[i];
        end else begin
          x[i+1] <= x[i] - (y[i] >>> i);
          y[i+1] <= y[i] + (x[i] >>> i);
          z[i+1] <= z[i] - ARCTANGENT[i];
        end
      end
    end
  end

  assign out_valid  = valid[STAGES-1];
  assign out_symbol = symbol[STAGES-1];
  assign out_zero   = zero[STAGES-1];
  assign out_angle  = z[ITERATIONS];
  assign out_upper  = ~y[ITERATIONS][23];

endmodule
