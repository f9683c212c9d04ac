// Averages the derotated symbols of a subcarrier into H(k) and correlates each symbol with it.
// A symbol's z waits in its buffer entry until the same symbol of the next subcarrier arrives,
// by which time H(k) is complete, so the end of a pass sends one flush token per symbol. The
// 32-bit sums per symbol go to the CORDIC after the last subcarrier of the pass. The products
// are registered as halves (H split at bit 8), and the stage after them sums PI and PQ.
module lane_correlator #(
  parameter bit HALF_RATE = 1'b0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [1:0]  shift,
  input  logic        three_symbols,
  input  logic        z_valid,
  input  logic [1:0]  z_symbol,
  input  logic        z_first,
  input  logic        z_second,
  input  logic        z_flush,
  input  logic        z_last_pass,
  input  logic [15:0] z_i,
  input  logic [15:0] z_q,
  output logic [31:0] estimate,
  output logic        product_valid,
  output logic [1:0]  product_symbol,
  output logic        product_last,
  output logic        product_last_pass,
  output logic        cordic_valid,
  output logic [1:0]  cordic_symbol,
  output logic [31:0] cordic_i,
  output logic [31:0] cordic_q
);

  localparam int PRODUCT_DELAY = HALF_RATE ? 3 : 2;

  logic               take_z;
  logic               correlate;
  logic signed [17:0] sum_i;
  logic signed [17:0] sum_q;
  logic [31:0]        buffer [0:3];
  logic [3:0]         buffer_clk;
  logic [31:0]        operand;
  logic signed [20:0] times5_i;
  logic signed [20:0] times5_q;
  logic signed [24:0] times85_i;
  logic signed [24:0] times85_q;
  logic signed [33:0] third_i;
  logic signed [33:0] third_q;
  logic signed [17:0] average_i;
  logic signed [17:0] average_q;

  logic [PRODUCT_DELAY:0] stage_valid;
  logic [1:0]             stage_symbol [0:PRODUCT_DELAY];
  logic [PRODUCT_DELAY:0] stage_first;
  logic [PRODUCT_DELAY:0] stage_last;
  logic [PRODUCT_DELAY:0] stage_last_pass;

  logic signed [15:0] operand_high;
  logic signed [15:0] operand_low;
  logic signed [15:0] estimate_i;
  logic signed [15:0] estimate_q;
  logic [23:0]        low_1;
  logic [23:0]        high_1;
  logic [23:0]        low_2;
  logic [23:0]        high_2;
  logic               product_active;
  logic               product_clk;
  logic               sum_active;
  logic               sum_clk;
  logic [20:0]        product_i;
  logic [20:0]        product_q;

  logic [31:0] accumulator_i [0:3];
  logic [31:0] accumulator_q [0:3];
  logic [3:0]  accumulator_clk;
  logic [31:0] base_i;
  logic [31:0] base_q;
  logic [31:0] total_i;
  logic [31:0] total_q;

  assign take_z    = z_valid & ~z_flush;
  assign correlate = z_valid & ~z_first;

  // running sum over the symbols of a subcarrier
  always_ff @(posedge clk) begin
    if (rst) begin
      sum_i <= '0;
      sum_q <= '0;
    end else if (take_z) begin
      if (z_symbol == 2'd0) begin
        sum_i <= 18'(signed'(z_i));
        sum_q <= 18'(signed'(z_q));
      end else begin
        sum_i <= sum_i + 18'(signed'(z_i));
        sum_q <= sum_q + 18'(signed'(z_q));
      end
    end
  end

  // z buffer, one entry per symbol
  for (genvar s = 0; s < 4; s++) begin : g_buffer
    clock_gate u_gate (
      .clk        (clk),
      .enable     (take_z & (z_symbol == 2'(s))),
      .test_enable(scan_en),
      .reset      (rst),
      .gated_clk  (buffer_clk[s])
    );

    logic [31:0] entry;

    always_ff @(posedge buffer_clk[s]) begin
      if (rst) begin
        entry <= '0;
      end else begin
        entry <= {z_i, z_q};
      end
    end

    assign buffer[s] = entry;
  end

  // H(k) of the previous subcarrier and the operand of its symbol. Three symbols are scaled
  // by 21845 / 65536, just under a third, so that H keeps the gain of the other counts. The
  // factor is built as 5 x 17 x 257, three adders, which synthesis maps to about a quarter of
  // the cells of a constant multiplier.
  assign times5_i  = sum_i + (sum_i <<< 2);
  assign times5_q  = sum_q + (sum_q <<< 2);
  assign times85_i = times5_i + (times5_i <<< 4);
  assign times85_q = times5_q + (times5_q <<< 4);
  assign third_i   = times85_i + (times85_i <<< 8);
  assign third_q   = times85_q + (times85_q <<< 8);

  assign average_i = three_symbols ? third_i[33:16] : (sum_i >>> shift);
  assign average_q = three_symbols ? third_q[33:16] : (sum_q >>> shift);

  always_ff @(posedge clk) begin
    if (rst) begin
      estimate <= '0;
    end else if (correlate & (z_symbol == 2'd0)) begin
      estimate <= {average_i[15:0], average_q[15:0]};
    end
  end

  // At half rate the operand swaps its halves for the second cycle, which turns PI into PQ
  always_ff @(posedge clk) begin
    if (rst) begin
      operand <= '0;
    end else if (correlate) begin
      operand <= buffer[z_symbol];
    end else if (HALF_RATE) begin
      operand <= {operand[15:0], operand[31:16]};
    end
  end

  // token chain up to the products
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid     <= '0;
      stage_first     <= '0;
      stage_last      <= '0;
      stage_last_pass <= '0;
      for (int i = 0; i <= PRODUCT_DELAY; i++) begin
        stage_symbol[i] <= 2'd0;
      end
    end else begin
      stage_valid     <= {stage_valid[PRODUCT_DELAY-1:0], correlate};
      stage_first     <= {stage_first[PRODUCT_DELAY-1:0], z_second};
      stage_last      <= {stage_last[PRODUCT_DELAY-1:0], z_flush};
      stage_last_pass <= {stage_last_pass[PRODUCT_DELAY-1:0], z_last_pass};
      stage_symbol[0] <= z_symbol;
      for (int i = 1; i <= PRODUCT_DELAY; i++) begin
        stage_symbol[i] <= stage_symbol[i-1];
      end
    end
  end

  assign product_valid     = stage_valid[PRODUCT_DELAY];
  assign product_symbol    = stage_symbol[PRODUCT_DELAY];
  assign product_last      = stage_last[PRODUCT_DELAY];
  assign product_last_pass = stage_last_pass[PRODUCT_DELAY];

  // correlation products
  assign operand_high = operand[31:16];
  assign operand_low  = operand[15:0];
  assign estimate_i   = estimate[31:16];
  assign estimate_q   = estimate[15:0];
  assign low_1        = operand_high * $signed({1'b0, estimate_i[7:0]});
  assign high_1       = operand_high * $signed(estimate_i[15:8]);
  assign low_2        = operand_low * $signed({1'b0, estimate_q[7:0]});
  assign high_2       = operand_low * $signed(estimate_q[15:8]);

  assign product_active = stage_valid[0] | (HALF_RATE & stage_valid[1]);
  assign sum_active     = stage_valid[1] | (HALF_RATE & stage_valid[2]);

  clock_gate u_product_gate (
    .clk        (clk),
    .enable     (product_active),
    .test_enable(scan_en),
    .reset      (rst),
    .gated_clk  (product_clk)
  );

  clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (sum_active),
    .test_enable(scan_en),
    .reset      (rst),
    .gated_clk  (sum_clk)
  );

  if (HALF_RATE) begin : g_half
    logic [23:0] first_low;
    logic [23:0] first_high;
    logic [23:0] second_low;
    logic [23:0] second_high;
    logic [20:0] pair_total;

    always_ff @(posedge product_clk) begin
      if (rst) begin
        first_low   <= '0;
        first_high  <= '0;
        second_low  <= '0;
        second_high <= '0;
      end else begin
        first_low   <= low_1;
        first_high  <= high_1;
        second_low  <= low_2;
        second_high <= high_2;
      end
    end

    // PI from the first cycle's pair, then PQ = zQ HI - zI HQ from the swapped pair
    lane_product_sum u_pair (
      .first_low  (first_low),
      .first_high (first_high),
      .second_low (second_low),
      .second_high(second_high),
      .subtract   (stage_valid[2]),
      .total      (pair_total)
    );

    always_ff @(posedge sum_clk) begin
      if (rst) begin
        product_i <= '0;
        product_q <= '0;
      end else begin
        product_i <= product_q;
        product_q <= pair_total;
      end
    end
  end else begin : g_full
    logic [23:0] low_3;
    logic [23:0] high_3;
    logic [23:0] low_4;
    logic [23:0] high_4;
    logic [23:0] ii_low;
    logic [23:0] ii_high;
    logic [23:0] qq_low;
    logic [23:0] qq_high;
    logic [23:0] qi_low;
    logic [23:0] qi_high;
    logic [23:0] iq_low;
    logic [23:0] iq_high;
    logic [20:0] total_pi;
    logic [20:0] total_pq;

    assign low_3  = operand_low * $signed({1'b0, estimate_i[7:0]});
    assign high_3 = operand_low * $signed(estimate_i[15:8]);
    assign low_4  = operand_high * $signed({1'b0, estimate_q[7:0]});
    assign high_4 = operand_high * $signed(estimate_q[15:8]);

    always_ff @(posedge product_clk) begin
      if (rst) begin
        ii_low  <= '0;
        ii_high <= '0;
        qq_low  <= '0;
        qq_high <= '0;
        qi_low  <= '0;
        qi_high <= '0;
        iq_low  <= '0;
        iq_high <= '0;
      end else begin
        ii_low  <= low_1;
        ii_high <= high_1;
        qq_low  <= low_2;
        qq_high <= high_2;
        qi_low  <= low_3;
        qi_high <= high_3;
        iq_low  <= low_4;
        iq_high <= high_4;
      end
    end

    lane_product_sum u_sum_pi (
      .first_low  (ii_low),
      .first_high (ii_high),
      .second_low (qq_low),
      .second_high(qq_high),
      .subtract   (1'b0),
      .total      (total_pi)
    );

    lane_product_sum u_sum_pq (
      .first_low  (qi_low),
      .first_high (qi_high),
      .second_low (iq_low),
      .second_high(iq_high),
      .subtract   (1'b1),
      .total      (total_pq)
    );

    always_ff @(posedge sum_clk) begin
      if (rst) begin
        product_i <= '0;
        product_q <= '0;
      end else begin
        product_i <= total_pi;
        product_q <= total_pq;
      end
    end
  end

  // accumulation, C + (P >>> 12)
  assign base_i  = stage_first[PRODUCT_DELAY] ? 32'd0 : accumulator_i[product_symbol];
  assign base_q  = stage_first[PRODUCT_DELAY] ? 32'd0 : accumulator_q[product_symbol];
  assign total_i = base_i + 32'($signed(product_i));
  assign total_q = base_q + 32'($signed(product_q));

  for (genvar s = 0; s < 4; s++) begin : g_accumulator
    clock_gate u_gate (
      .clk        (clk),
      .enable     (product_valid & (product_symbol == 2'(s))),
      .test_enable(scan_en),
      .reset      (rst),
      .gated_clk  (accumulator_clk[s])
    );

    logic [31:0] sum_i_entry;
    logic [31:0] sum_q_entry;

    always_ff @(posedge accumulator_clk[s]) begin
      if (rst) begin
        sum_i_entry <= '0;
        sum_q_entry <= '0;
      end else begin
        sum_i_entry <= total_i;
        sum_q_entry <= total_q;
      end
    end

    assign accumulator_i[s] = sum_i_entry;
    assign accumulator_q[s] = sum_q_entry;
  end

  // hand the final sums to the CORDIC
  always_ff @(posedge clk) begin
    if (rst) begin
      cordic_valid  <= 1'b0;
      cordic_symbol <= 2'd0;
    end else begin
      cordic_valid  <= product_valid & product_last;
      cordic_symbol <= product_symbol;
    end
  end

  assign cordic_i = accumulator_i[cordic_symbol];
  assign cordic_q = accumulator_q[cordic_symbol];

endmodule
