// Rotates a complex value by the table angle of an 11-bit phase index. The table gives
// magnitudes and signs, the multipliers work on the magnitudes, and the signs are applied
// in the adder stage as an inversion plus carry-in, so no negation sits in front of the
// multipliers. At half rate two multipliers do the four products in two cycles.
module lane_rotator #(
  parameter bit HALF_RATE = 1'b0,
  parameter int WIDTH     = 16,
  parameter bit CONJUGATE = 1'b0
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    load,
  input  logic [10:0]             phase,
  input  logic signed [WIDTH-1:0] a_i,
  input  logic signed [WIDTH-1:0] a_q,
  output logic signed [WIDTH+11:0] sum_i,
  output logic signed [WIDTH+11:0] sum_q
);

  localparam int PRODUCT = WIDTH + 11;
  localparam int SUM     = WIDTH + 12;

  logic [10:0] table_sine;
  logic [10:0] table_cosine;
  logic [10:0] sine_magnitude;
  logic [10:0] cosine_magnitude;
  logic        sine_negative;
  logic        cosine_negative;

  logic [2:0]  load_delayed;
  logic        active;
  logic        rotator_clk;

  logic [10:0] first_magnitude;
  logic [10:0] second_magnitude;
  logic        first_negative;
  logic        second_negative;

  logic signed [SUM-1:0]     full_1;
  logic signed [SUM-1:0]     full_2;
  logic signed [PRODUCT-1:0] multiply_1;
  logic signed [PRODUCT-1:0] multiply_2;
  logic signed [PRODUCT-1:0] early_1;
  logic signed [PRODUCT-1:0] early_2;
  logic signed [PRODUCT-1:0] late_1;
  logic signed [PRODUCT-1:0] late_2;
  logic                      early_negative_1;
  logic                      early_negative_2;
  logic                      late_negative_1;
  logic                      late_negative_2;

  // quadrant folding
  lane_sine_table u_table (
    .address(phase[8:0]),
    .sine   (table_sine),
    .cosine (table_cosine)
  );

  assign sine_magnitude   = phase[9] ? table_cosine : table_sine;
  assign cosine_magnitude = phase[9] ? table_sine : table_cosine;
  assign sine_negative    = phase[10] ^ CONJUGATE;
  assign cosine_negative  = phase[10] ^ phase[9];

  always_ff @(posedge clk) begin
    if (rst) begin
      load_delayed <= 3'd0;
    end else begin
      load_delayed <= {load_delayed[1:0], load};
    end
  end

  assign active = load | load_delayed[0] | (HALF_RATE & load_delayed[1]);

  clock_gate u_gate (
    .clk        (clk),
    .enable     (active),
    .test_enable(scan_en),
    .reset      (rst),
    .gated_clk  (rotator_clk)
  );

  // Registers behind the gate run freely while a value passes through. Every consumer takes
  // its value at the edge after it appears, so the cycles in between may carry garbage.
  if (HALF_RATE) begin : g_half
    // coefficients, swapped for the second cycle
    always_ff @(posedge rotator_clk) begin
      if (rst) begin
        first_magnitude  <= 11'd0;
        first_negative   <= 1'b0;
        second_magnitude <= 11'd0;
        second_negative  <= 1'b0;
      end else if (load) begin
        first_magnitude  <= cosine_magnitude;
        first_negative   <= cosine_negative;
        second_magnitude <= sine_magnitude;
        second_negative  <= sine_negative;
      end else begin
        first_magnitude  <= second_magnitude;
        first_negative   <= second_negative;
        second_magnitude <= first_magnitude;
        second_negative  <= first_negative;
      end
    end

    assign full_1     = a_i * $signed({1'b0, first_magnitude});
    assign full_2     = a_q * $signed({1'b0, second_magnitude});
    assign multiply_1 = full_1[PRODUCT-1:0];
    assign multiply_2 = full_2[PRODUCT-1:0];

    // products, first cycle's pair moves on to the late registers
    always_ff @(posedge rotator_clk) begin
      if (rst) begin
        early_1          <= '0;
        early_2          <= '0;
        early_negative_1 <= 1'b0;
        early_negative_2 <= 1'b0;
        late_1           <= '0;
        late_2           <= '0;
        late_negative_1  <= 1'b0;
        late_negative_2  <= 1'b0;
      end else begin
        early_1          <= multiply_1;
        early_2          <= multiply_2;
        early_negative_1 <= first_negative;
        early_negative_2 <= second_negative;
        late_1           <= early_1;
        late_2           <= early_2;
        late_negative_1  <= early_negative_1;
        late_negative_2  <= early_negative_2;
      end
    end
  end else begin : g_full
    logic signed [SUM-1:0]     full_3;
    logic signed [SUM-1:0]     full_4;
    logic signed [PRODUCT-1:0] multiply_3;
    logic signed [PRODUCT-1:0] multiply_4;

    always_ff @(posedge rotator_clk) begin
      if (rst) begin
        first_magnitude  <= 11'd0;
        first_negative   <= 1'b0;
        second_magnitude <= 11'd0;
        second_negative  <= 1'b0;
      end else begin
        first_magnitude  <= cosine_magnitude;
        first_negative   <= cosine_negative;
        second_magnitude <= sine_magnitude;
        second_negative  <= sine_negative;
      end
    end

    // The products fit in one bit less than the full width, because a magnitude is at most 2047
    assign full_1     = a_i * $signed({1'b0, first_magnitude});
    assign full_2     = a_q * $signed({1'b0, second_magnitude});
    assign full_3     = a_i * $signed({1'b0, second_magnitude});
    assign full_4     = a_q * $signed({1'b0, first_magnitude});
    assign multiply_1 = full_1[PRODUCT-1:0];
    assign multiply_2 = full_2[PRODUCT-1:0];
    assign multiply_3 = full_3[PRODUCT-1:0];
    assign multiply_4 = full_4[PRODUCT-1:0];

    // products
    always_ff @(posedge rotator_clk) begin
      if (rst) begin
        late_1           <= '0;
        late_2           <= '0;
        late_negative_1  <= 1'b0;
        late_negative_2  <= 1'b0;
        early_1          <= '0;
        early_2          <= '0;
        early_negative_1 <= 1'b0;
        early_negative_2 <= 1'b0;
      end else begin
        late_1           <= multiply_1;
        late_2           <= multiply_2;
        late_negative_1  <= first_negative;
        late_negative_2  <= second_negative;
        early_1          <= multiply_3;
        early_2          <= multiply_4;
        early_negative_1 <= second_negative;
        early_negative_2 <= first_negative;
      end
    end
  end

  // signed sums, I = a_i c - a_q s and Q = a_i s + a_q c
  lane_signed_sum #(
    .WIDTH(SUM)
  ) u_sum_i (
    .term_1    (SUM'(late_1)),
    .negative_1(late_negative_1),
    .term_2    (SUM'(late_2)),
    .negative_2(~late_negative_2),
    .sum       (sum_i)
  );

  lane_signed_sum #(
    .WIDTH(SUM)
  ) u_sum_q (
    .term_1    (SUM'(early_1)),
    .negative_1(early_negative_1),
    .term_2    (SUM'(early_2)),
    .negative_2(early_negative_2),
    .sum       (sum_q)
  );

endmodule
