// Four-phase handshake, requesting side
module handshake_request (
  input  logic clk,
  input  logic rst,
  input  logic start,
  input  logic ack_async,
  output logic req,
  output logic take,
  output logic busy
);

  logic ack;

  sync_2ff #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk(clk),
    .d  (ack_async),
    .q  (ack)
  );

  assign take = req & ack;
  assign busy = req | ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      req <= 1'b0;
    end else if (take) begin
      req <= 1'b0;
    end else if (start & ~busy) begin
      req <= 1'b1;
    end
  end

endmodule
