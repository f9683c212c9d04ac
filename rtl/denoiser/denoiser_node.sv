// Register ring node of the denoiser and the status loop behind it. The core keeps a snapshot
// of its status and starts a new four-phase request as soon as the last one has ended; the
// ring side copies the snapshot when it acknowledges.
module denoiser_node (
  input  logic       clk,
  input  logic       rst_early,
  input  logic       rst_late,
  input  logic       ring_clk,
  input  logic       ring_rst_early,
  input  logic       ring_rst_late,

  input  logic [7:0] ring_in,
  input  logic       ring_in_valid,
  output logic [7:0] ring_out,
  output logic       ring_out_valid,

  input  logic       served,
  input  logic [1:0] served_stream,
  input  logic       engine_busy,
  input  logic       credit_wait
);

  localparam logic [7:0] NodeId = 8'h2D;

  // core side
  logic [3:0][7:0] served_count;
  logic [3:0][7:0] snapshot_served;
  logic [1:0]      snapshot_status;
  logic            request;
  logic            request_busy;
  logic            acknowledge;

  always_ff @(posedge clk) begin
    if (rst_late) begin
      served_count <= '0;
    end else if (served) begin
      served_count[served_stream] <= served_count[served_stream] + 8'd1;
    end
  end

  // The snapshot is taken on the edge that raises the request and then held until it ends
  always_ff @(posedge clk) begin
    if (rst_late) begin
      snapshot_served <= '0;
      snapshot_status <= '0;
    end else if (!request_busy) begin
      snapshot_served <= served_count;
      snapshot_status <= {credit_wait, engine_busy};
    end
  end

  handshake_request u_request (
    .clk      (clk),
    .rst      (rst_early),
    .start    (1'b1),
    .ack_async(acknowledge),
    .req      (request),
    .take     (),
    .busy     (request_busy)
  );

  // ring side
  logic            capture;
  logic [3:0][7:0] ring_served;
  logic [1:0]      ring_status;
  logic [7:0]      scratch;
  logic            register_write;
  logic [7:0]      register_address;
  logic [7:0]      register_write_data;
  logic [7:0]      register_read_data;

  handshake_answer u_answer (
    .clk      (ring_clk),
    .rst      (ring_rst_early),
    .req_async(request),
    .ack      (acknowledge),
    .capture  (capture),
    .open     ()
  );

  always_ff @(posedge ring_clk) begin
    if (ring_rst_late) begin
      ring_served <= '0;
      ring_status <= '0;
    end else if (capture) begin
      ring_served <= snapshot_served;
      ring_status <= snapshot_status;
    end
  end

  ring_node u_ring_node (
    .ring_clk      (ring_clk),
    .rst_early     (ring_rst_early),
    .rst_late      (ring_rst_late),
    .ring_in       (ring_in),
    .ring_in_valid (ring_in_valid),
    .ring_out      (ring_out),
    .ring_out_valid(ring_out_valid),
    .reg_write     (register_write),
    .reg_addr      (register_address),
    .reg_wdata     (register_write_data),
    .reg_rdata     (register_read_data)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_rst_late) begin
      scratch <= '0;
    end else if (register_write && register_address == 8'h01) begin
      scratch <= register_write_data;
    end
  end

  always_comb begin
    case (register_address)
      8'h00:   register_read_data = NodeId;
      8'h01:   register_read_data = scratch;
      8'h20:   register_read_data = ring_served[0];
      8'h21:   register_read_data = ring_served[1];
      8'h22:   register_read_data = ring_served[2];
      8'h23:   register_read_data = ring_served[3];
      8'h24:   register_read_data = {6'd0, ring_status};
      default: register_read_data = 8'h00;
    endcase
  end

endmodule
