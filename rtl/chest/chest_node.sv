// Register node of the top. The egress status is copied into a holding register while no
// handshake runs and handed to the ring side by a four-phase handshake that restarts as soon
// as the previous one has ended, so the ring registers trail the core by a few ring cycles.
module chest_node (
  input  logic       ring_clk,
  input  logic       ring_rst_early,
  input  logic       ring_rst_late,
  input  logic       clk,
  input  logic       core_rst_late,
  input  logic [7:0] ring_in,
  input  logic       ring_in_valid,
  output logic [7:0] ring_out,
  output logic       ring_out_valid,
  input  logic [7:0] ports_sent,
  input  logic       fifo_not_empty,
  input  logic       output_stalled
);

  localparam logic [7:0] NodeId = 8'h3C;

  logic       reg_write;
  logic [7:0] reg_addr;
  logic [7:0] reg_wdata;
  logic [7:0] reg_rdata;
  logic [7:0] scratch;
  logic [7:0] ports_sent_copy;
  logic [1:0] status_copy;

  logic       req;
  logic       busy;
  logic       ack;
  logic       capture;
  logic [9:0] held;

  ring_node u_node (
    .ring_clk      (ring_clk),
    .rst_early     (ring_rst_early),
    .rst_late      (ring_rst_late),
    .ring_in       (ring_in),
    .ring_in_valid (ring_in_valid),
    .ring_out      (ring_out),
    .ring_out_valid(ring_out_valid),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata)
  );

  // core side of the status handshake
  handshake_request u_request (
    .clk      (clk),
    .rst      (core_rst_late),
    .start    (1'b1),
    .ack_async(ack),
    .req      (req),
    .take     (),
    .busy     (busy)
  );

  always_ff @(posedge clk) begin
    if (core_rst_late) begin
      held <= '0;
    end else if (~busy) begin
      held <= {output_stalled, fifo_not_empty, ports_sent};
    end
  end

  // ring side
  handshake_answer u_answer (
    .clk      (ring_clk),
    .rst      (ring_rst_late),
    .req_async(req),
    .ack      (ack),
    .capture  (capture),
    .open     ()
  );

  always_ff @(posedge ring_clk) begin
    if (ring_rst_late) begin
      ports_sent_copy <= 8'd0;
      status_copy     <= 2'd0;
    end else if (capture) begin
      ports_sent_copy <= held[7:0];
      status_copy     <= held[9:8];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst_late) begin
      scratch <= 8'd0;
    end else if (reg_write & (reg_addr == 8'h01)) begin
      scratch <= reg_wdata;
    end
  end

  // register map
  always_comb begin
    case (reg_addr)
      8'h00:   reg_rdata = NodeId;
      8'h01:   reg_rdata = scratch;
      8'h20:   reg_rdata = ports_sent_copy;
      8'h21:   reg_rdata = {6'd0, status_copy};
      default: reg_rdata = 8'd0;
    endcase
  end

endmodule
