// Rotates a complex value by the table angle of an 11-bit phase index. The table gives
// magnitudes and signs, and each product is split at magnitude bits 5 and 10 into three partial
// products that are inverted for a negative sign as they are registered. The adder stage sums the
// six partial products of a component together with the missing +1s, so neither stage holds a full
// multiplier nor a sign with high fanout. At half rate two multipliers do the four products in
// two cycles.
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

  localparam int LOW = WIDTH + 5;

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

  logic [LOW-1:0]   low_1;
  logic [LOW-1:0]   middle_1;
  logic [WIDTH-1:0] top_1;
  logic [LOW-1:0]   low_2;
  logic [LOW-1:0]   middle_2;
  logic [WIDTH-1:0] top_2;
  logic [LOW-1:0]   early_low_1;
  logic [LOW-1:0]   early_middle_1;
  logic [WIDTH-1:0] early_top_1;
  logic [LOW-1:0]   early_low_2;
  logic [LOW-1:0]   early_middle_2;
  logic [WIDTH-1:0] early_top_2;
  logic [LOW-1:0]   late_low_1;
  logic [LOW-1:0]   late_middle_1;
  logic [WIDTH-1:0] late_top_1;
  logic [LOW-1:0]   late_low_2;
  logic [LOW-1:0]   late_middle_2;
  logic [WIDTH-1:0] late_top_2;
  logic             early_negative_1;
  logic             early_negative_2;
  logic             late_negative_1;
  logic             late_negative_2;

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
    // Coefficients, swapped for the second cycle. The first cycle's a_q x sin goes to the I sum,
    // which subtracts it, so its sign is inverted on load and restored by the swap.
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
        second_negative  <= ~sine_negative;
      end else begin
        first_magnitude  <= second_magnitude;
        first_negative   <= ~second_negative;
        second_magnitude <= first_magnitude;
        second_negative  <= first_negative;
      end
    end

    lane_split_multiply #(
      .WIDTH(WIDTH)
    ) u_multiply_1 (
      .a        (a_i),
      .magnitude(first_magnitude),
      .negative (first_negative),
      .low      (low_1),
      .middle   (middle_1),
      .top      (top_1)
    );

    lane_split_multiply #(
      .WIDTH(WIDTH)
    ) u_multiply_2 (
      .a        (a_q),
      .magnitude(second_magnitude),
      .negative (second_negative),
      .low      (low_2),
      .middle   (middle_2),
      .top      (top_2)
    );

    // products, first cycle's pair moves on to the late registers
    always_ff @(posedge rotator_clk) begin
      if (rst) begin
        early_low_1      <= '0;
        early_middle_1   <= '0;
        early_top_1      <= '0;
        early_low_2      <= '0;
        early_middle_2   <= '0;
        early_top_2      <= '0;
        early_negative_1 <= 1'b0;
        early_negative_2 <= 1'b0;
        late_low_1       <= '0;
        late_middle_1    <= '0;
        late_top_1       <= '0;
        late_low_2       <= '0;
        late_middle_2    <= '0;
        late_top_2       <= '0;
        late_negative_1  <= 1'b0;
        late_negative_2  <= 1'b0;
      end else begin
        early_low_1      <= low_1;
        early_middle_1   <= middle_1;
        early_top_1      <= top_1;
        early_low_2      <= low_2;
        early_middle_2   <= middle_2;
        early_top_2      <= top_2;
        early_negative_1 <= first_negative;
        early_negative_2 <= second_negative;
        late_low_1       <= early_low_1;
        late_middle_1    <= early_middle_1;
        late_top_1       <= early_top_1;
        late_low_2       <= early_low_2;
        late_middle_2    <= early_middle_2;
        late_top_2       <= early_top_2;
        late_negative_1  <= early_negative_1;
        late_negative_2  <= early_negative_2;
      end
    end
  end else begin : g_full
    // Each multiplier has its own copy of the coefficient, which halves the fanout of the Booth
    // encoders. The copies are held inverted, or synthesis would merge them with the originals.
    logic [10:0] first_copy;
    logic [10:0] second_copy;
    logic [LOW-1:0]   low_3;
    logic [LOW-1:0]   middle_3;
    logic [WIDTH-1:0] top_3;
    logic [LOW-1:0]   low_4;
    logic [LOW-1:0]   middle_4;
    logic [WIDTH-1:0] top_4;

    always_ff @(posedge rotator_clk) begin
      if (rst) begin
        first_magnitude  <= 11'd0;
        first_copy       <= 11'h7ff;
        first_negative   <= 1'b0;
        second_magnitude <= 11'd0;
        second_copy      <= 11'h7ff;
        second_negative  <= 1'b0;
      end else begin
        first_magnitude  <= cosine_magnitude;
        first_copy       <= ~cosine_magnitude;
        first_negative   <= cosine_negative;
        second_magnitude <= sine_magnitude;
        second_copy      <= ~sine_magnitude;
        second_negative  <= sine_negative;
      end
    end

    // The I sum subtracts a_q x sin, so that product takes the inverted sign
    lane_split_multiply #(
      .WIDTH(WIDTH)
    ) u_multiply_1 (
      .a        (a_i),
      .magnitude(first_magnitude),
      .negative (first_negative),
      .low      (low_1),
      .middle   (middle_1),
      .top      (top_1)
    );

    lane_split_multiply #(
      .WIDTH(WIDTH)
    ) u_multiply_2 (
      .a        (a_q),
      .magnitude(second_magnitude),
      .negative (~second_negative),
      .low      (low_2),
      .middle   (middle_2),
      .top      (top_2)
    );

    lane_split_multiply #(
      .WIDTH(WIDTH)
    ) u_multiply_3 (
      .a        (a_i),
      .magnitude(~second_copy),
      .negative (second_negative),
      .low      (low_3),
      .middle   (middle_3),
      .top      (top_3)
    );

    lane_split_multiply #(
      .WIDTH(WIDTH)
    ) u_multiply_4 (
      .a        (a_q),
      .magnitude(~first_copy),
      .negative (first_negative),
      .low      (low_4),
      .middle   (middle_4),
      .top      (top_4)
    );

    // products
    always_ff @(posedge rotator_clk) begin
      if (rst) begin
        late_low_1       <= '0;
        late_middle_1    <= '0;
        late_top_1       <= '0;
        late_low_2       <= '0;
        late_middle_2    <= '0;
        late_top_2       <= '0;
        late_negative_1  <= 1'b0;
        late_negative_2  <= 1'b0;
        early_low_1      <= '0;
        early_middle_1   <= '0;
        early_top_1      <= '0;
        early_low_2      <= '0;
        early_middle_2   <= '0;
        early_top_2      <= '0;
        early_negative_1 <= 1'b0;
        early_negative_2 <= 1'b0;
      end else begin
        late_low_1       <= low_1;
        late_middle_1    <= middle_1;
        late_top_1       <= top_1;
        late_low_2       <= low_2;
        late_middle_2    <= middle_2;
        late_top_2       <= top_2;
        late_negative_1  <= first_negative;
        late_negative_2  <= ~second_negative;
        early_low_1      <= low_3;
        early_middle_1   <= middle_3;
        early_top_1      <= top_3;
        early_low_2      <= low_4;
        early_middle_2   <= middle_4;
        early_top_2      <= top_4;
        early_negative_1 <= second_negative;
        early_negative_2 <= first_negative;
      end
    end
  end

  // signed sums, I = a_i c - a_q s and Q = a_i s + a_q c
  lane_signed_sum #(
    .WIDTH(WIDTH)
  ) u_sum_i (
    .low_1     (late_low_1),
    .middle_1  (late_middle_1),
    .top_1     (late_top_1),
    .negative_1(late_negative_1),
    .low_2     (late_low_2),
    .middle_2  (late_middle_2),
    .top_2     (late_top_2),
    .negative_2(late_negative_2),
    .sum       (sum_i)
  );

  lane_signed_sum #(
    .WIDTH(WIDTH)
  ) u_sum_q (
    .low_1     (early_low_1),
    .middle_1  (early_middle_1),
    .top_1     (early_top_1),
    .negative_1(early_negative_1),
    .low_2     (early_low_2),
    .middle_2  (early_middle_2),
    .top_2     (early_top_2),
    .negative_2(early_negative_2),
    .sum       (sum_q)
  );

endmodule
