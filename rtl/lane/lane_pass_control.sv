// Issues the REs of the three passes, subcarrier by subcarrier and symbol by symbol, followed
// by one flush token per symbol. The next pass is issued a fixed gap after the last flush
// token, chosen so that each symbol's first RE reaches the derotator in the cycle after its
// new phase is written. The last pass waits while the estimate memory still holds the
// previous estimate, and with one symbol it issues one subcarrier every two cycles.
module lane_pass_control #(
  parameter bit HALF_RATE = 1'b0,
  parameter int GAP_BASE  = 22
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       start,
  input  logic       finish,
  input  logic [1:0] symbol_last,
  input  logic [9:0] index_last,
  input  logic [9:0] wrap_last,
  input  logic       estimate_free,
  output logic       waiting,
  output logic       resource_init,
  output logic       pass_init,
  output logic       issue_valid,
  output logic [1:0] issue_symbol,
  output logic [9:0] issue_index,
  output logic       issue_flush,
  output logic       issue_first,
  output logic       issue_second,
  output logic       issue_last_pass,
  output logic       issue_symbol_last,
  output logic       issue_wrap
);

  typedef enum logic [2:0] {
    IDLE,
    INIT,
    ISSUE,
    FLUSH,
    GAP,
    WAIT,
    DONE
  } state_t;

  state_t     state;
  logic [1:0] pass;
  logic [1:0] symbol;
  logic [9:0] index;
  logic [9:0] wrap_count;
  logic       pace;
  logic       slow;
  logic       token;
  logic [4:0] gap_count;
  logic [4:0] gap_load;
  logic       last_pass;

  assign last_pass = (pass == 2'd2);
  assign slow      = HALF_RATE | (last_pass & (symbol_last == 2'd0));
  assign token     = ((state == ISSUE) | (state == FLUSH)) & ~pace;

  // Gap from the last flush token to the next pass's first token, in cycles spent in GAP
  always_comb begin
    if (HALF_RATE) begin
      gap_load = 5'(GAP_BASE - 3 - 2 * symbol_last);
    end else begin
      gap_load = 5'(GAP_BASE - 3 - symbol_last);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state      <= IDLE;
      pass       <= 2'd0;
      symbol     <= 2'd0;
      index      <= 10'd0;
      wrap_count <= 10'd0;
      pace       <= 1'b0;
      gap_count  <= 5'd0;
    end else begin
      if ((state == ISSUE) | (state == FLUSH)) begin
        pace <= slow & ~pace;
      end else begin
        pace <= 1'b0;
      end

      case (state)
        IDLE: begin
          pass <= 2'd0;
          if (start) begin
            state <= INIT;
          end
        end

        INIT: begin
          symbol     <= 2'd0;
          index      <= 10'd0;
          wrap_count <= 10'd0;
          state      <= ISSUE;
        end

        ISSUE: begin
          if (token) begin
            if (symbol == symbol_last) begin
              symbol     <= 2'd0;
              wrap_count <= (wrap_count == wrap_last) ? 10'd0 : wrap_count + 10'd1;
              if (index == index_last) begin
                state <= FLUSH;
              end else begin
                index <= index + 10'd1;
              end
            end else begin
              symbol <= symbol + 2'd1;
            end
          end
        end

        FLUSH: begin
          if (token) begin
            if (symbol == symbol_last) begin
              gap_count <= gap_load;
              state     <= last_pass ? DONE : GAP;
            end else begin
              symbol <= symbol + 2'd1;
            end
          end
        end

        GAP: begin
          if (gap_count == 5'd0) begin
            pass  <= pass + 2'd1;
            state <= ((pass == 2'd1) & ~estimate_free) ? WAIT : INIT;
          end else begin
            gap_count <= gap_count - 5'd1;
          end
        end

        WAIT: begin
          if (estimate_free) begin
            state <= INIT;
          end
        end

        DONE: begin
          if (finish) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign waiting       = (state == WAIT);
  assign resource_init = (state == INIT) & (pass == 2'd0);
  assign pass_init     = (state == INIT);

  // token of the current cycle
  assign issue_valid       = token;
  assign issue_symbol      = symbol;
  assign issue_index       = index;
  assign issue_flush       = (state == FLUSH);
  assign issue_first       = (index == 10'd0) & (state == ISSUE);
  assign issue_second      = (index == 10'd1) & (state == ISSUE);
  assign issue_last_pass   = last_pass;
  assign issue_symbol_last = (symbol == symbol_last);
  assign issue_wrap        = (wrap_count == wrap_last);

endmodule
