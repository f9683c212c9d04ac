// Four-phase handshake, answering side
module handshake_answer (
  input  logic clk,
  input  logic rst,
  input  logic req_async,
  output logic ack,
  output logic capture,
  output logic open
);

  logic req;

  sync_2ff #(
    .WIDTH(1)
  ) u_req_sync (
    .clk(clk),
    .d  (req_async),
    .q  (req)
  );

  assign capture = req & ~ack;
  assign open    = req | ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack <= 1'b0;
    end else begin
      ack <= req;
    end
  end

endmodule
