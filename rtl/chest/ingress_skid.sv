// Two-entry skid buffer between an ingress port and its lane. The port's ready is a register
// that is set only while the lane is ready and an entry will still be free, so the beat that
// arrives in the cycle after the lane stops always finds room.
module ingress_skid (
  input  logic        clk,
  input  logic        rst_early,
  input  logic        rst_late,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic        in_sym,
  input  logic        in_last,
  output logic        in_ready,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic        out_sym,
  output logic        out_last,
  input  logic        out_ready
);

  logic [33:0] incoming;
  logic [33:0] head;
  logic [33:0] spare;
  logic        head_valid;
  logic        spare_valid;
  logic        push;
  logic        pop;
  logic        head_valid_next;
  logic        spare_valid_next;

  assign incoming = {in_last, in_sym, in_data};
  assign push     = in_valid & in_ready;
  assign pop      = head_valid & out_ready;

  // occupancy
  always_comb begin
    if (pop | ~head_valid) begin
      head_valid_next  = spare_valid | push;
      spare_valid_next = spare_valid & push;
    end else begin
      head_valid_next  = 1'b1;
      spare_valid_next = spare_valid | push;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_late) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid  <= head_valid_next;
      spare_valid <= spare_valid_next;
    end
  end

  // entries
  always_ff @(posedge clk) begin
    if (rst_late) begin
      head <= '0;
    end else if (pop | ~head_valid) begin
      head <= spare_valid ? spare : incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_late) begin
      spare <= '0;
    end else if (push) begin
      spare <= incoming;
    end
  end

  // Ready stays low through the late reset, one cycle past the clear of the entries
  always_ff @(posedge clk) begin
    if (rst_early | rst_late) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= out_ready & ~(head_valid_next & spare_valid_next);
    end
  end

  assign out_valid = head_valid;
  assign out_data  = head[31:0];
  assign out_sym   = head[32];
  assign out_last  = head[33];

endmodule
