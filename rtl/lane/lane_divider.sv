// Step words floor(n x 2^32 / d) by restoring division, one quotient bit per cycle. It runs
// when a capture starts, for the four ZC roots over N_ZC and then for n_cs over 12, and
// writes each 32-bit word as it completes. The operands are kept from the start, because a
// short resource can end, and the lane take its next set, before the division has ended.
module lane_divider (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [9:0]  root_0,
  input  logic [9:0]  root_1,
  input  logic [9:0]  root_2,
  input  logic [9:0]  root_3,
  input  logic [3:0]  shift,
  input  logic [9:0]  length,
  output logic        quotient_write,
  output logic [2:0]  quotient_index,
  output logic [31:0] quotient,
  output logic        done
);

  logic        busy;
  logic [2:0]  index;
  logic [4:0]  count;
  logic [10:0] remainder;
  logic [11:0] doubled;
  logic [9:0]  divisor;
  logic        fits;
  logic        last_bit;
  logic [9:0]  next_numerator;
  logic [9:0]  kept_root [1:3];
  logic [3:0]  kept_shift;
  logic [9:0]  kept_length;

  assign divisor  = (index == 3'd4) ? 10'd12 : kept_length;
  assign doubled  = {remainder, 1'b0};
  assign fits     = (doubled >= {2'b00, divisor});
  assign last_bit = (count == 5'd31);

  always_comb begin
    case (index)
      3'd0:    next_numerator = kept_root[1];
      3'd1:    next_numerator = kept_root[2];
      3'd2:    next_numerator = kept_root[3];
      default: next_numerator = {6'd0, kept_shift};
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy           <= 1'b0;
      index          <= 3'd0;
      count          <= 5'd0;
      remainder      <= '0;
      quotient       <= '0;
      quotient_write <= 1'b0;
      quotient_index <= 3'd0;
      done           <= 1'b0;
      kept_root[1]   <= '0;
      kept_root[2]   <= '0;
      kept_root[3]   <= '0;
      kept_shift     <= '0;
      kept_length    <= '0;
    end else begin
      quotient_write <= busy & last_bit;
      quotient_index <= index;

      if (start) begin
        busy         <= 1'b1;
        done         <= 1'b0;
        index        <= 3'd0;
        count        <= 5'd0;
        remainder    <= {1'b0, root_0};
        kept_root[1] <= root_1;
        kept_root[2] <= root_2;
        kept_root[3] <= root_3;
        kept_shift   <= shift;
        kept_length  <= length;
      end else if (busy) begin
        quotient <= {quotient[30:0], fits};
        count    <= count + 5'd1;
        if (last_bit) begin
          remainder <= {1'b0, next_numerator};
          index     <= index + 3'd1;
          if (index == 3'd4) begin
            busy <= 1'b0;
            done <= 1'b1;
          end
        end else if (fits) begin
          remainder <= 11'(doubled - {2'b00, divisor});
        end else begin
          remainder <= doubled[10:0];
        end
      end
    end
  end

endmodule
