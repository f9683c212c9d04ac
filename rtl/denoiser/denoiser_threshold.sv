// Noise level and threshold. The inverse's last stage hands over the |I| + |Q| sum and count
// of its out-of-window taps per butterfly; after the last one a serial divider forms
// thr = floor(factor x noise_sum / (16 x noise_count)), limited to 2^17 - 1, in 13 cycles. The
// dividend is taken >> 4 first, so the divisor is the tap count itself, and the quotient bits
// are found two per cycle. The factor is applied two bits at a time, and the four partial
// products are summed over two more cycles, to keep each step to one short carry chain.
module denoiser_threshold (
  input  logic        clk,
  input  logic        rst,
  input  logic [7:0]  factor,
  input  logic        noise_valid,
  input  logic        noise_first,
  input  logic        noise_last,
  input  logic [18:0] noise_add,
  input  logic [2:0]  noise_taps,
  output logic [16:0] threshold,
  output logic        ready_soon
);

  typedef enum logic [2:0] {
    Idle,
    Multiply,
    Combine,
    Merge,
    Divide,
    Finish
  } state_t;

  // The forward's mask compare comes 5 cycles after the scheduler's start decision
  localparam int MaskDelay = 5;
  localparam int Digits    = 9;
  localparam int ReadyFrom = Digits + 1 - MaskDelay;

  state_t      state;
  logic [26:0] noise_sum;
  logic [10:0] noise_count;
  logic [3:0][28:0] partial_product;
  logic [30:0] product_high;
  logic [30:0] product_low;
  logic [30:0] dividend;
  logic [3:0]  digit;
  logic [10:0] remainder;
  logic [17:0] shifter;
  logic        overflow;
  logic        ready;

  logic [10:0] partial;
  logic [17:0] pending;
  logic [12:0] trial;
  logic [12:0] divisor_once;
  logic [12:0] divisor_twice;
  logic [12:0] divisor_thrice;
  logic [1:0]  quotient_digit;
  logic [12:0] trial_rest;

  // accumulation over the inverse's last stage
  always_ff @(posedge clk) begin
    if (rst) begin
      noise_sum   <= '0;
      noise_count <= '0;
    end else if (noise_valid) begin
      noise_sum   <= (noise_first ? 27'd0 : noise_sum) + 27'(noise_add);
      noise_count <= (noise_first ? 11'd0 : noise_count) + 11'(noise_taps);
    end
  end

  // radix-4 division step
  // Without overflow the dividend's bits above the 18 quotient bits are below the count and
  // start the remainder
  assign partial        = (digit == 4'd0) ? dividend[28:18] : remainder;
  assign pending        = (digit == 4'd0) ? dividend[17:0] : shifter;
  assign trial          = {partial, pending[17:16]};
  assign divisor_once   = 13'(noise_count);
  assign divisor_twice  = 13'(noise_count) << 1;
  assign divisor_thrice = divisor_once + divisor_twice;

  always_comb begin
    if (trial >= divisor_thrice) begin
      quotient_digit = 2'd3;
      trial_rest     = trial - divisor_thrice;
    end else if (trial >= divisor_twice) begin
      quotient_digit = 2'd2;
      trial_rest     = trial - divisor_twice;
    end else if (trial >= divisor_once) begin
      quotient_digit = 2'd1;
      trial_rest     = trial - divisor_once;
    end else begin
      quotient_digit = 2'd0;
      trial_rest     = trial;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state           <= Idle;
      partial_product <= '0;
      product_high    <= '0;
      product_low     <= '0;
      dividend        <= '0;
      digit           <= '0;
      remainder       <= '0;
      shifter         <= '0;
      overflow        <= 1'b0;
      ready           <= 1'b0;
      threshold       <= '0;
    end else begin
      case (state)
        Idle: begin
          if (noise_valid && noise_first) begin
            ready <= 1'b0;
          end
          if (noise_valid && noise_last) begin
            state <= Multiply;
          end
        end

        // (factor x noise_sum) >> 4 = factor[7:4] x noise_sum + (factor[3:0] x noise_sum) >> 4
        Multiply: begin
          for (int k = 0; k < 4; k++) begin
            partial_product[k] <= 29'(factor[2*k +: 2]) * 29'(noise_sum);
          end
          state <= Combine;
        end

        Combine: begin
          product_high <= (31'(partial_product[3]) << 2) + 31'(partial_product[2]);
          product_low  <= (31'(partial_product[1]) << 2) + 31'(partial_product[0]);
          state        <= Merge;
        end

        Merge: begin
          dividend <= product_high + (product_low >> 4);
          digit    <= '0;
          state    <= Divide;
        end

        Divide: begin
          if (digit == 4'd0) begin
            overflow <= 14'(dividend[30:17]) >= 14'(noise_count);
          end
          shifter   <= {pending[15:0], quotient_digit};
          remainder <= trial_rest[10:0];
          digit     <= digit + 4'd1;
          if (digit == 4'(Digits - 1)) begin
            state <= Finish;
          end
        end

        Finish: begin
          if (noise_count == 11'd0) begin
            threshold <= '0;
          end else if (overflow) begin
            threshold <= 17'h1FFFF;
          end else begin
            threshold <= shifter[16:0];
          end
          ready <= 1'b1;
          state <= Idle;
        end

        default: state <= Idle;
      endcase
    end
  end

  assign ready_soon = ready || state == Finish || (state == Divide && digit >= 4'(ReadyFrom));

endmodule
