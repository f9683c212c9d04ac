// Pass datapath from the capture read registers to the symbol phases. Each issued RE carries a
// token down a chain of stage registers, and every stage loads its data when the token of
// the stage before is valid. Stage 3 removes the sequence, stage 3 + R derotates (R is the
// rotator latency), and zr at stage 3 + 2R feeds the averaging and correlation. The CORDIC
// results update the phases, which the derotator reads when each pass starts.
module lane_datapath #(
  parameter bit HALF_RATE = 1'b0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [1:0]  symbol_last,
  input  logic [1:0]  shift,
  input  logic        three_symbols,
  input  logic        resource_init,
  input  logic        waiting,
  input  logic        issue_valid,
  input  logic [1:0]  issue_symbol,
  input  logic [1:0]  issue_slot,
  input  logic        issue_flush,
  input  logic        issue_first,
  input  logic        issue_second,
  input  logic        issue_last_pass,
  input  logic [10:0] removal_phase,
  input  logic [31:0] capture_data [0:3],
  output logic [1:0]  select_slot,
  output logic        bin_valid,
  output logic [31:0] estimate
);

  localparam int ROTATION  = HALF_RATE ? 3 : 2;
  localparam int DEROTATE  = 3 + ROTATION;
  localparam int Z_STAGE   = DEROTATE + ROTATION;

  logic [Z_STAGE:1] token_valid;
  logic [1:0]       token_symbol [1:Z_STAGE];
  logic [1:0]       token_slot [1:Z_STAGE];
  logic [Z_STAGE:1] token_flush;
  logic [Z_STAGE:1] token_first;
  logic [Z_STAGE:1] token_second;
  logic [Z_STAGE:1] token_last_pass;

  logic [10:0]        removal_phase_delayed;
  logic signed [15:0] y_i;
  logic signed [15:0] y_q;
  logic signed [27:0] removal_i;
  logic signed [27:0] removal_q;
  logic signed [16:0] u_i;
  logic signed [16:0] u_q;
  logic [15:0]        theta [0:3];
  logic [15:0]        theta_selected;
  logic signed [28:0] derotation_i;
  logic signed [28:0] derotation_q;

  (* keep *) logic [18:0] zr_i;
  (* keep *) logic [18:0] zr_q;

  logic [15:0] z_i;
  logic [15:0] z_q;

  logic        product_valid;
  logic [1:0]  product_symbol;
  logic        product_last;
  logic        product_last_pass;
  logic        cordic_in_valid;
  logic [1:0]  cordic_in_symbol;
  logic [31:0] cordic_in_i;
  logic [31:0] cordic_in_q;
  logic        cordic_valid;
  logic [1:0]  cordic_symbol;
  logic        cordic_zero;
  logic [15:0] cordic_angle;
  logic        cordic_upper;
  logic [15:0] correction;

  // token chain
  always_ff @(posedge clk) begin
    if (rst) begin
      token_valid     <= '0;
      token_flush     <= '0;
      token_first     <= '0;
      token_second    <= '0;
      token_last_pass <= '0;
      for (int i = 1; i <= Z_STAGE; i++) begin
        token_symbol[i] <= 2'd0;
        token_slot[i]   <= 2'd0;
      end
    end else begin
      token_valid <= {token_valid[Z_STAGE-1:1], issue_valid};
      if (issue_valid) begin
        token_symbol[1]    <= issue_symbol;
        token_slot[1]      <= issue_slot;
        token_flush[1]     <= issue_flush;
        token_first[1]     <= issue_first;
        token_second[1]    <= issue_second;
        token_last_pass[1] <= issue_last_pass;
      end
      for (int i = 2; i <= Z_STAGE; i++) begin
        if (token_valid[i-1]) begin
          token_symbol[i]    <= token_symbol[i-1];
          token_slot[i]      <= token_slot[i-1];
          token_flush[i]     <= token_flush[i-1];
          token_first[i]     <= token_first[i-1];
          token_second[i]    <= token_second[i-1];
          token_last_pass[i] <= token_last_pass[i-1];
        end
      end
    end
  end

  // stage 2, read word arrives in the port groups
  always_ff @(posedge clk) begin
    if (rst) begin
      removal_phase_delayed <= 11'd0;
    end else if (token_valid[1]) begin
      removal_phase_delayed <= removal_phase;
    end
  end

  assign select_slot = token_slot[2];

  // stage 3, RE and removal coefficients
  always_ff @(posedge clk) begin
    if (rst) begin
      y_i <= '0;
      y_q <= '0;
    end else if (token_valid[2]) begin
      y_i <= capture_data[token_symbol[2]][31:16];
      y_q <= capture_data[token_symbol[2]][15:0];
    end
  end

  lane_rotator #(
    .HALF_RATE(HALF_RATE),
    .WIDTH    (16),
    .CONJUGATE(1'b0)
  ) u_removal (
    .clk    (clk),
    .rst    (rst),
    .scan_en(scan_en),
    .load   (token_valid[2]),
    .phase  (removal_phase_delayed),
    .a_i    (y_i),
    .a_q    (y_q),
    .sum_i  (removal_i),
    .sum_q  (removal_q)
  );

  // u = sum >>> 11, which always fits in 17 bits
  always_ff @(posedge clk) begin
    if (rst) begin
      u_i <= '0;
      u_q <= '0;
    end else if (token_valid[DEROTATE-1]) begin
      u_i <= removal_i[27:11];
      u_q <= removal_q[27:11];
    end
  end

  // derotation by the symbol's phase
  assign theta_selected = theta[token_symbol[DEROTATE-1]];

  lane_rotator #(
    .HALF_RATE(HALF_RATE),
    .WIDTH    (17),
    .CONJUGATE(1'b1)
  ) u_derotation (
    .clk    (clk),
    .rst    (rst),
    .scan_en(scan_en),
    .load   (token_valid[DEROTATE-1]),
    .phase  (theta_selected[15:5]),
    .a_i    (u_i),
    .a_q    (u_q),
    .sum_i  (derotation_i),
    .sum_q  (derotation_q)
  );

  // The rounding change replaces the truncation z = zr[16:1], so zr keeps its guard and round bits
  always_ff @(posedge clk) begin
    if (rst) begin
      zr_i <= '0;
      zr_q <= '0;
    end else if (token_valid[Z_STAGE-1]) begin
      zr_i <= derotation_i[28:10];
      zr_q <= derotation_q[28:10];
    end
  end

  assign z_i = zr_i[16:1];
  assign z_q = zr_q[16:1];

  // averaging and correlation
  lane_correlator #(
    .HALF_RATE(HALF_RATE)
  ) u_correlator (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .shift            (shift),
    .three_symbols    (three_symbols),
    .z_valid          (token_valid[Z_STAGE]),
    .z_symbol         (token_symbol[Z_STAGE]),
    .z_first          (token_first[Z_STAGE]),
    .z_second         (token_second[Z_STAGE]),
    .z_flush          (token_flush[Z_STAGE]),
    .z_last_pass      (token_last_pass[Z_STAGE]),
    .z_i              (z_i),
    .z_q              (z_q),
    .estimate         (estimate),
    .product_valid    (product_valid),
    .product_symbol   (product_symbol),
    .product_last     (product_last),
    .product_last_pass(product_last_pass),
    .cordic_valid     (cordic_in_valid),
    .cordic_symbol    (cordic_in_symbol),
    .cordic_i         (cordic_in_i),
    .cordic_q         (cordic_in_q)
  );

  assign bin_valid = token_valid[Z_STAGE] & ~token_first[Z_STAGE] & (token_symbol[Z_STAGE] == 2'd0)
                   & token_last_pass[Z_STAGE];

  lane_cordic u_cordic (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (cordic_in_valid),
    .in_symbol (cordic_in_symbol),
    .in_i      (cordic_in_i),
    .in_q      (cordic_in_q),
    .out_valid (cordic_valid),
    .out_symbol(cordic_symbol),
    .out_zero  (cordic_zero),
    .out_angle (cordic_angle),
    .out_upper (cordic_upper)
  );

  // phase update with CORDIC iteration 13 folded in, phi = z13 +/- 1
  assign correction = cordic_zero ? 16'd0 : cordic_angle + {{15{~cordic_upper}}, 1'b1};

  always_ff @(posedge clk) begin
    if (rst | resource_init) begin
      for (int s = 0; s < 4; s++) begin
        theta[s] <= 16'd0;
      end
    end else if (cordic_valid) begin
      theta[cordic_symbol] <= theta[cordic_symbol] + correction;
    end
  end

  // The checks wait for the first reset, since the state is unknown before it
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // Turnaround from the last correlation product of a pass to the next pass's first zr. A pass
  // held for the estimate memory is exempt, because its phases were ready long before.
  logic [5:0] turnaround;
  logic       turnaround_armed;
  logic       turnaround_held;
  logic [3:0] phase_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      turnaround       <= 6'd0;
      turnaround_armed <= 1'b0;
      turnaround_held  <= 1'b0;
    end else begin
      if (product_valid & product_last & (product_symbol == symbol_last) & ~product_last_pass) begin
        turnaround       <= 6'd1;
        turnaround_armed <= 1'b1;
        turnaround_held  <= 1'b0;
      end else if (turnaround_armed) begin
        turnaround      <= (turnaround == 6'd63) ? turnaround : turnaround + 6'd1;
        turnaround_held <= turnaround_held | waiting;
      end
      if (token_valid[Z_STAGE] & token_first[Z_STAGE] & (token_symbol[Z_STAGE] == 2'd0)
          & turnaround_armed) begin
        turnaround_armed <= 1'b0;
        turnaround_check : assert (~checks_armed | turnaround_held | (turnaround <= 6'd21))
        else $error("lane phase turnaround of %0d cycles exceeds 21", turnaround);
      end
    end
  end

  // A symbol's first derotation in a pass must see the phase written from the pass before
  always_ff @(posedge clk) begin
    if (rst | resource_init) begin
      phase_pending <= 4'd0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (product_valid & product_last & ~product_last_pass & (product_symbol == 2'(s))) begin
          phase_pending[s] <= 1'b1;
        end else if (cordic_valid & (cordic_symbol == 2'(s))) begin
          phase_pending[s] <= 1'b0;
        end
      end
      if (token_valid[DEROTATE-1] & token_first[DEROTATE-1]) begin
        phase_ready_check : assert (~checks_armed | ~phase_pending[token_symbol[DEROTATE-1]])
        else $error("lane derotation of symbol %0d used its phase before the update",
                    token_symbol[DEROTATE-1]);
      end
    end
  end

endmodule
