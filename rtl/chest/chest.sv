// SRS channel estimator top. Four lanes capture and clean the sounding streams, the denoiser
// serves them in turn over the switched lane bus, and the egress formatter sends its results out
// on AXI4-Stream. The top's own logic is the ingress skid buffers, the lane bus registers and
// switch, the return path and egress, and the first node of the register ring.
module chest (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ing0_valid,
  input  logic [31:0] ing0_data,
  input  logic        ing0_sym,
  input  logic        ing0_last,
  output logic        ing0_ready,
  input  logic        ing1_valid,
  input  logic [31:0] ing1_data,
  input  logic        ing1_sym,
  input  logic        ing1_last,
  output logic        ing1_ready,
  input  logic        ing2_valid,
  input  logic [31:0] ing2_data,
  input  logic        ing2_sym,
  input  logic        ing2_last,
  output logic        ing2_ready,
  input  logic        ing3_valid,
  input  logic [31:0] ing3_data,
  input  logic        ing3_sym,
  input  logic        ing3_last,
  output logic        ing3_ready,
  output logic        eg_tvalid,
  output logic [63:0] eg_tdata,
  output logic [6:0]  eg_tuser,
  output logic        eg_tlast,
  input  logic        eg_tready,
  input  logic [7:0]  ring_in,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out,
  output logic        ring_out_valid,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic                core_rst_early;
  logic                core_rst_late;
  logic                ring_rst_early;
  logic                ring_rst_late;

  logic [3:0]          lane_valid;
  logic [3:0][31:0]    lane_data;
  logic [3:0]          lane_sym;
  logic [3:0]          lane_last;
  logic [3:0]          lane_ready;

  logic [3:0]          lane_est_avail;
  logic [3:0]          lane_est_grant;
  logic [3:0]          lane_est_valid;
  logic [3:0][127:0]   lane_est_data;
  logic [3:0]          lane_est_last;

  logic [3:0]          bus_valid;
  logic [3:0][127:0]   bus_data;
  logic [3:0]          bus_last;
  logic [3:0]          bus_avail;
  logic [3:0]          bus_grant;

  logic                est_valid;
  logic [127:0]        est_data;
  logic                est_last;

  logic                ret_valid;
  logic [63:0]         ret_data;
  logic [6:0]          ret_user;
  logic                ret_last;
  logic                ret_credit;

  logic                beat_valid;
  logic [63:0]         beat_data;
  logic [6:0]          beat_user;
  logic                beat_last;

  logic [7:0]          ports_sent;
  logic                fifo_not_empty;
  logic                output_stalled;

  logic [7:0]          node_out;
  logic                node_out_valid;
  logic [7:0]          lane0_ring;
  logic                lane0_ring_valid;
  logic [7:0]          lane1_ring;
  logic                lane1_ring_valid;
  logic [7:0]          denoiser_ring;
  logic                denoiser_ring_valid;
  logic [7:0]          lane2_ring;
  logic                lane2_ring_valid;
  logic [7:0]          lane3_ring;
  logic                lane3_ring_valid;

  logic [3:0]          lane0_scan;
  logic [3:0]          lane1_scan;
  logic [3:0]          denoiser_scan;
  logic [3:0]          lane2_scan;

  // resets of the top's own logic
  reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_raw(rst_n),
    .test_mode(test_mode),
    .rst_early(core_rst_early),
    .rst_late (core_rst_late)
  );

  reset_sync u_ring_reset (
    .clk      (ring_clk),
    .rst_n_raw(ring_rst_n),
    .test_mode(test_mode),
    .rst_early(ring_rst_early),
    .rst_late (ring_rst_late)
  );

  // stream 0 ingress
  ingress_skid u_ingress0 (
    .clk      (clk),
    .rst_early(core_rst_early),
    .rst_late (core_rst_late),
    .in_valid (ing0_valid),
    .in_data  (ing0_data),
    .in_sym   (ing0_sym),
    .in_last  (ing0_last),
    .in_ready (ing0_ready),
    .out_valid(lane_valid[0]),
    .out_data (lane_data[0]),
    .out_sym  (lane_sym[0]),
    .out_last (lane_last[0]),
    .out_ready(lane_ready[0])
  );

  // stream 1 ingress
  ingress_skid u_ingress1 (
    .clk      (clk),
    .rst_early(core_rst_early),
    .rst_late (core_rst_late),
    .in_valid (ing1_valid),
    .in_data  (ing1_data),
    .in_sym   (ing1_sym),
    .in_last  (ing1_last),
    .in_ready (ing1_ready),
    .out_valid(lane_valid[1]),
    .out_data (lane_data[1]),
    .out_sym  (lane_sym[1]),
    .out_last (lane_last[1]),
    .out_ready(lane_ready[1])
  );

  // stream 2 ingress
  ingress_skid u_ingress2 (
    .clk      (clk),
    .rst_early(core_rst_early),
    .rst_late (core_rst_late),
    .in_valid (ing2_valid),
    .in_data  (ing2_data),
    .in_sym   (ing2_sym),
    .in_last  (ing2_last),
    .in_ready (ing2_ready),
    .out_valid(lane_valid[2]),
    .out_data (lane_data[2]),
    .out_sym  (lane_sym[2]),
    .out_last (lane_last[2]),
    .out_ready(lane_ready[2])
  );

  // stream 3 ingress
  ingress_skid u_ingress3 (
    .clk      (clk),
    .rst_early(core_rst_early),
    .rst_late (core_rst_late),
    .in_valid (ing3_valid),
    .in_data  (ing3_data),
    .in_sym   (ing3_sym),
    .in_last  (ing3_last),
    .in_ready (ing3_ready),
    .out_valid(lane_valid[3]),
    .out_data (lane_data[3]),
    .out_sym  (lane_sym[3]),
    .out_last (lane_last[3]),
    .out_ready(lane_ready[3])
  );

  // lane 0
  lane u_lane0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .in_valid      (lane_valid[0]),
    .in_data       (lane_data[0]),
    .in_sym        (lane_sym[0]),
    .in_last       (lane_last[0]),
    .in_ready      (lane_ready[0]),
    .est_avail     (lane_est_avail[0]),
    .est_grant     (lane_est_grant[0]),
    .est_valid     (lane_est_valid[0]),
    .est_data      (lane_est_data[0]),
    .est_last      (lane_est_last[0]),
    .ring_in       (node_out),
    .ring_in_valid (node_out_valid),
    .ring_out      (lane0_ring),
    .ring_out_valid(lane0_ring_valid),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (lane0_scan)
  );

  lane_channel u_channel0 (
    .clk       (clk),
    .rst       (core_rst_late),
    .lane_valid(lane_est_valid[0]),
    .lane_data (lane_est_data[0]),
    .lane_last (lane_est_last[0]),
    .lane_avail(lane_est_avail[0]),
    .lane_grant(lane_est_grant[0]),
    .bus_valid (bus_valid[0]),
    .bus_data  (bus_data[0]),
    .bus_last  (bus_last[0]),
    .bus_avail (bus_avail[0]),
    .bus_grant (bus_grant[0])
  );

  // lane 1
  lane u_lane1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .in_valid      (lane_valid[1]),
    .in_data       (lane_data[1]),
    .in_sym        (lane_sym[1]),
    .in_last       (lane_last[1]),
    .in_ready      (lane_ready[1]),
    .est_avail     (lane_est_avail[1]),
    .est_grant     (lane_est_grant[1]),
    .est_valid     (lane_est_valid[1]),
    .est_data      (lane_est_data[1]),
    .est_last      (lane_est_last[1]),
    .ring_in       (lane0_ring),
    .ring_in_valid (lane0_ring_valid),
    .ring_out      (lane1_ring),
    .ring_out_valid(lane1_ring_valid),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (lane0_scan),
    .scan_out      (lane1_scan)
  );

  lane_channel u_channel1 (
    .clk       (clk),
    .rst       (core_rst_late),
    .lane_valid(lane_est_valid[1]),
    .lane_data (lane_est_data[1]),
    .lane_last (lane_est_last[1]),
    .lane_avail(lane_est_avail[1]),
    .lane_grant(lane_est_grant[1]),
    .bus_valid (bus_valid[1]),
    .bus_data  (bus_data[1]),
    .bus_last  (bus_last[1]),
    .bus_avail (bus_avail[1]),
    .bus_grant (bus_grant[1])
  );

  // lane 2
  lane u_lane2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .in_valid      (lane_valid[2]),
    .in_data       (lane_data[2]),
    .in_sym        (lane_sym[2]),
    .in_last       (lane_last[2]),
    .in_ready      (lane_ready[2]),
    .est_avail     (lane_est_avail[2]),
    .est_grant     (lane_est_grant[2]),
    .est_valid     (lane_est_valid[2]),
    .est_data      (lane_est_data[2]),
    .est_last      (lane_est_last[2]),
    .ring_in       (denoiser_ring),
    .ring_in_valid (denoiser_ring_valid),
    .ring_out      (lane2_ring),
    .ring_out_valid(lane2_ring_valid),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (denoiser_scan),
    .scan_out      (lane2_scan)
  );

  lane_channel u_channel2 (
    .clk       (clk),
    .rst       (core_rst_late),
    .lane_valid(lane_est_valid[2]),
    .lane_data (lane_est_data[2]),
    .lane_last (lane_est_last[2]),
    .lane_avail(lane_est_avail[2]),
    .lane_grant(lane_est_grant[2]),
    .bus_valid (bus_valid[2]),
    .bus_data  (bus_data[2]),
    .bus_last  (bus_last[2]),
    .bus_avail (bus_avail[2]),
    .bus_grant (bus_grant[2])
  );

  // lane 3
  lane u_lane3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .in_valid      (lane_valid[3]),
    .in_data       (lane_data[3]),
    .in_sym        (lane_sym[3]),
    .in_last       (lane_last[3]),
    .in_ready      (lane_ready[3]),
    .est_avail     (lane_est_avail[3]),
    .est_grant     (lane_est_grant[3]),
    .est_valid     (lane_est_valid[3]),
    .est_data      (lane_est_data[3]),
    .est_last      (lane_est_last[3]),
    .ring_in       (lane2_ring),
    .ring_in_valid (lane2_ring_valid),
    .ring_out      (lane3_ring),
    .ring_out_valid(lane3_ring_valid),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (lane2_scan),
    .scan_out      (scan_out)
  );

  lane_channel u_channel3 (
    .clk       (clk),
    .rst       (core_rst_late),
    .lane_valid(lane_est_valid[3]),
    .lane_data (lane_est_data[3]),
    .lane_last (lane_est_last[3]),
    .lane_avail(lane_est_avail[3]),
    .lane_grant(lane_est_grant[3]),
    .bus_valid (bus_valid[3]),
    .bus_data  (bus_data[3]),
    .bus_last  (bus_last[3]),
    .bus_avail (bus_avail[3]),
    .bus_grant (bus_grant[3])
  );

  // switch and denoiser
  lane_switch u_switch (
    .clk      (clk),
    .rst      (core_rst_late),
    .grant    (bus_grant),
    .bus_valid(bus_valid),
    .bus_data (bus_data),
    .bus_last (bus_last),
    .est_valid(est_valid),
    .est_data (est_data),
    .est_last (est_last)
  );

  denoiser u_denoiser (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .est_avail     (bus_avail),
    .est_grant     (bus_grant),
    .est_valid     (est_valid),
    .est_data      (est_data),
    .est_last      (est_last),
    .ret_valid     (ret_valid),
    .ret_data      (ret_data),
    .ret_user      (ret_user),
    .ret_last      (ret_last),
    .ret_credit    (ret_credit),
    .ring_in       (lane1_ring),
    .ring_in_valid (lane1_ring_valid),
    .ring_out      (denoiser_ring),
    .ring_out_valid(denoiser_ring_valid),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (lane1_scan),
    .scan_out      (denoiser_scan)
  );

  // egress
  return_path u_return (
    .clk       (clk),
    .rst       (core_rst_late),
    .ret_valid (ret_valid),
    .ret_data  (ret_data),
    .ret_user  (ret_user),
    .ret_last  (ret_last),
    .beat_valid(beat_valid),
    .beat_data (beat_data),
    .beat_user (beat_user),
    .beat_last (beat_last)
  );

  egress_formatter u_egress (
    .clk           (clk),
    .rst_early     (core_rst_early),
    .rst_late      (core_rst_late),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_user     (beat_user),
    .beat_last     (beat_last),
    .ret_credit    (ret_credit),
    .eg_tvalid     (eg_tvalid),
    .eg_tdata      (eg_tdata),
    .eg_tuser      (eg_tuser),
    .eg_tlast      (eg_tlast),
    .eg_tready     (eg_tready),
    .ports_sent    (ports_sent),
    .fifo_not_empty(fifo_not_empty),
    .output_stalled(output_stalled)
  );

  // register ring, top node first
  chest_node u_node (
    .ring_clk      (ring_clk),
    .ring_rst_early(ring_rst_early),
    .ring_rst_late (ring_rst_late),
    .clk           (clk),
    .core_rst_late (core_rst_late),
    .ring_in       (ring_in),
    .ring_in_valid (ring_in_valid),
    .ring_out      (node_out),
    .ring_out_valid(node_out_valid),
    .ports_sent    (ports_sent),
    .fifo_not_empty(fifo_not_empty),
    .output_stalled(output_stalled)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_rst_early | ring_rst_late) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= lane3_ring_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst_late) begin
      ring_out <= 8'd0;
    end else begin
      ring_out <= lane3_ring;
    end
  end

endmodule
