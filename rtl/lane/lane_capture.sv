// Ingress of one stream. The lane asks for a settings set, accepts REs until in_last, checks
// every RE against the expected symbol and resource ends and packs it into its symbol's
// capture memory. A broken resource is counted and discarded through its in_last. After any
// in_last the lane asks for the next set at once, and a well-formed resource stays held in
// the capture memories until its estimate is complete, so the next capture waits for that.
module lane_capture (
  input  logic        clk,
  input  logic        rst_early,
  input  logic        rst_late,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic        in_sym,
  input  logic        in_last,
  output logic        in_ready,
  input  logic        take,
  input  logic        ready,
  input  logic        settings_valid,
  input  logic [1:0]  symbol_last,
  input  logic [9:0]  index_last,
  input  logic        finish,
  output logic        request,
  output logic        opening,
  output logic        captured,
  output logic        held,
  output logic [7:0]  drop_count,
  output logic [3:0]  pack,
  output logic [1:0]  pack_slot,
  output logic [31:0] pack_data,
  output logic [3:0]  write,
  output logic [7:0]  write_address
);

  typedef enum logic [2:0] {
    REQUEST,
    CHECK,
    PAUSE,
    ACCEPT,
    DISCARD
  } state_t;

  state_t      state;
  logic        transfer;
  logic        re_valid;
  logic        re_sym;
  logic        re_last;
  logic [9:0]  index;
  logic [1:0]  symbol;
  logic        symbol_end;
  logic        resource_end;
  logic        broken;
  logic        capture;

  assign transfer = in_valid & in_ready;

  // in_ready falls in the cycle after any in_last, so the next resource waits for its settings
  // and for the capture memories
  always_ff @(posedge clk) begin
    if (rst_early) begin
      in_ready <= 1'b0;
    end else if (transfer & in_last) begin
      in_ready <= 1'b0;
    end else if (opening) begin
      in_ready <= 1'b1;
    end
  end

  // input register
  always_ff @(posedge clk) begin
    if (rst_late) begin
      re_valid  <= 1'b0;
      re_sym    <= 1'b0;
      re_last   <= 1'b0;
      pack_data <= 32'd0;
    end else begin
      re_valid <= transfer;
      if (transfer) begin
        re_sym    <= in_sym;
        re_last   <= in_last;
        pack_data <= in_data;
      end
    end
  end

  // well-formedness
  assign symbol_end   = (index == index_last);
  assign resource_end = symbol_end & (symbol == symbol_last);
  assign broken       = ~settings_valid | (re_sym != symbol_end) | (re_last != resource_end);
  assign capture      = (state == ACCEPT) & re_valid;
  assign captured     = capture & ~broken & re_last;
  assign opening      = (state == PAUSE) & ~held;

  always_ff @(posedge clk) begin
    if (rst_late) begin
      state      <= REQUEST;
      index      <= 10'd0;
      symbol     <= 2'd0;
      drop_count <= 8'd0;
      held       <= 1'b0;
    end else begin
      if (captured) begin
        held <= 1'b1;
      end else if (finish) begin
        held <= 1'b0;
      end

      case (state)
        REQUEST: begin
          if (take) begin
            state <= CHECK;
          end
        end

        CHECK: begin
          index  <= 10'd0;
          symbol <= 2'd0;
          if (ready) begin
            state <= PAUSE;
          end
        end

        PAUSE: begin
          if (~held) begin
            state <= ACCEPT;
          end
        end

        ACCEPT: begin
          if (re_valid) begin
            if (broken) begin
              drop_count <= (drop_count == 8'd255) ? drop_count : drop_count + 8'd1;
              state      <= re_last ? REQUEST : DISCARD;
            end else if (re_last) begin
              state <= REQUEST;
            end else if (symbol_end) begin
              index  <= 10'd0;
              symbol <= symbol + 2'd1;
            end else begin
              index <= index + 10'd1;
            end
          end
        end

        DISCARD: begin
          if (re_valid & re_last) begin
            state <= REQUEST;
          end
        end

        default: begin
          state <= REQUEST;
        end
      endcase
    end
  end

  assign request = (state == REQUEST);

  // packer control, the word goes to memory in the cycle after its last slot
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      pack[s] = capture & (symbol == 2'(s));
    end
  end

  assign pack_slot = index[1:0];

  always_ff @(posedge clk) begin
    if (rst_late) begin
      write         <= 4'd0;
      write_address <= 8'd0;
    end else begin
      write         <= pack & {4{(index[1:0] == 2'd3) | symbol_end}};
      write_address <= index[9:2];
    end
  end

endmodule
