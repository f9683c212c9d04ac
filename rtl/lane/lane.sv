// Lane partition: captures one stream's resource, runs the initial pass and two refinements
// over it and keeps H(k) in the estimate memory until the denoiser takes it. The settings
// arrive on the register ring in the ring_clk domain and cross to the core by handshake.
module lane #(
  parameter int LANE_RATE = 100
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         in_valid,
  input  logic [31:0]  in_data,
  input  logic         in_sym,
  input  logic         in_last,
  output logic         in_ready,
  output logic         est_avail,
  input  logic         est_grant,
  output logic         est_valid,
  output logic [127:0] est_data,
  output logic         est_last,
  input  logic [7:0]   ring_in,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out,
  output logic         ring_out_valid,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // LANE_RATE is in REs per 100 cycles, an integer because the rtl check cannot black-box a
  // module with a real parameter
  localparam bit HALF_RATE = (LANE_RATE < 75);

  // Cycles from a flush token's issue to its correlation products, and from an RE's issue to
  // its derotation coefficients, give the gap at which the next pass's phases are just ready
  localparam int ROTATION      = HALF_RATE ? 3 : 2;
  localparam int PRODUCT_STAGE = 3 + 2 * ROTATION + 1 + (HALF_RATE ? 3 : 2);
  localparam int PHASE_STAGE   = 3 + ROTATION;
  localparam int GAP_BASE      = PRODUCT_STAGE + 18 - PHASE_STAGE;

  logic rst_early;
  logic rst_late;
  logic ring_rst_early;
  logic ring_rst_late;

  logic         req;
  logic         ack;
  logic [124:0] holding;
  logic [16:0]  status;
  logic         take;
  logic         ready;
  logic         status_waiting;
  logic [124:0] settings;
  logic         settings_valid;
  logic [1:0]   symbol_last;
  logic [9:0]   index_last;
  logic [1:0]   active_symbol_last;
  logic [1:0]   active_shift;
  logic         active_three_symbols;
  logic [9:0]   active_index_last;
  logic [9:0]   active_wrap_last;
  logic [67:0]  active_header;

  logic         request;
  logic         opening;
  logic         captured;
  logic         held;
  logic [7:0]   drop_count;
  logic [7:0]   res_count;
  logic [3:0]   pack;
  logic [1:0]   pack_slot;
  logic [31:0]  pack_data;
  logic [3:0]   write;
  logic [7:0]   write_address;

  logic         step_write;
  logic [2:0]   step_index;
  logic [31:0]  step_value;
  logic         divider_done;

  logic         waiting;
  logic         resource_init;
  logic         pass_init;
  logic         issue_valid;
  logic [1:0]   issue_symbol;
  logic [9:0]   issue_index;
  logic         issue_flush;
  logic         issue_first;
  logic         issue_second;
  logic         issue_last_pass;
  logic         issue_symbol_last;
  logic         issue_wrap;
  logic [10:0]  removal_phase;

  logic [3:0]   read;
  logic [1:0]   select_slot;
  logic [31:0]  capture_data [0:3];

  logic         bin_valid;
  logic [31:0]  estimate;
  logic         grant;
  logic         request_estimate;
  logic         request_merge;
  logic         request_zero;
  logic [7:0]   request_address;
  logic [1:0]   request_slot;
  logic         stream_read;
  logic [7:0]   stream_address;
  logic         stream_load;
  logic         stream_header;
  logic [127:0] header;
  logic         complete;
  logic         estimate_free;

  assign scan_out = 4'd0;

  // resets
  reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_raw(rst_n),
    .test_mode(test_mode),
    .rst_early(rst_early),
    .rst_late (rst_late)
  );

  reset_sync u_ring_reset (
    .clk      (ring_clk),
    .rst_n_raw(ring_rst_n),
    .test_mode(test_mode),
    .rst_early(ring_rst_early),
    .rst_late (ring_rst_late)
  );

  // settings
  lane_settings u_settings (
    .ring_clk      (ring_clk),
    .rst_early     (ring_rst_early),
    .rst_late      (ring_rst_late),
    .scan_en       (scan_en),
    .ring_in       (ring_in),
    .ring_in_valid (ring_in_valid),
    .ring_out      (ring_out),
    .ring_out_valid(ring_out_valid),
    .req_async     (req),
    .ack           (ack),
    .status        (status),
    .holding       (holding)
  );

  assign status = {status_waiting, drop_count, res_count};

  lane_core_settings u_core_settings (
    .clk               (clk),
    .rst               (rst_late),
    .scan_en           (scan_en),
    .request           (request),
    .ack_async         (ack),
    .holding           (holding),
    .estimate_waiting  (est_avail),
    .captured          (captured),
    .req               (req),
    .take              (take),
    .ready             (ready),
    .status_waiting    (status_waiting),
    .settings          (settings),
    .valid             (settings_valid),
    .symbol_last       (symbol_last),
    .index_last        (index_last),
    .active_symbol_last(active_symbol_last),
    .active_shift      (active_shift),
    .active_three_symbols(active_three_symbols),
    .active_index_last (active_index_last),
    .active_wrap_last  (active_wrap_last),
    .active_header     (active_header)
  );

  lane_divider u_divider (
    .clk           (clk),
    .rst           (rst_late),
    .start         (opening),
    .root_0        (settings[36:27]),
    .root_1        (settings[46:37]),
    .root_2        (settings[56:47]),
    .root_3        (settings[66:57]),
    .shift         (settings[26:23]),
    .length        (settings[22:13]),
    .quotient_write(step_write),
    .quotient_index(step_index),
    .quotient      (step_value),
    .done          (divider_done)
  );

  // capture
  lane_capture u_capture (
    .clk           (clk),
    .rst_early     (rst_early),
    .rst_late      (rst_late),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_sym        (in_sym),
    .in_last       (in_last),
    .in_ready      (in_ready),
    .take          (take),
    .ready         (ready),
    .settings_valid(settings_valid),
    .symbol_last   (symbol_last),
    .index_last    (index_last),
    .finish        (complete),
    .request       (request),
    .opening       (opening),
    .captured      (captured),
    .held          (held),
    .drop_count    (drop_count),
    .pack          (pack),
    .pack_slot     (pack_slot),
    .pack_data     (pack_data),
    .write         (write),
    .write_address (write_address)
  );

  always_ff @(posedge clk) begin
    if (rst_late) begin
      res_count <= 8'd0;
    end else if (complete) begin
      res_count <= res_count + 8'd1;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_capture_port
    assign read[s] = issue_valid & ~issue_flush & (issue_index[1:0] == 2'd0)
                   & (issue_symbol == 2'(s));

    lane_capture_port u_port (
      .clk          (clk),
      .rst          (rst_late),
      .scan_en      (scan_en),
      .pack         (pack[s]),
      .pack_slot    (pack_slot),
      .pack_data    (pack_data),
      .write        (write[s]),
      .write_address(write_address),
      .read         (read[s]),
      .read_address (issue_index[9:2]),
      .select_slot  (select_slot),
      .select_data  (capture_data[s])
    );
  end

  // passes
  lane_pass_control #(
    .HALF_RATE(HALF_RATE),
    .GAP_BASE (GAP_BASE)
  ) u_pass_control (
    .clk              (clk),
    .rst              (rst_late),
    .start            (held & divider_done),
    .finish           (complete),
    .symbol_last      (active_symbol_last),
    .index_last       (active_index_last),
    .wrap_last        (active_wrap_last),
    .estimate_free    (estimate_free),
    .waiting          (waiting),
    .resource_init    (resource_init),
    .pass_init        (pass_init),
    .issue_valid      (issue_valid),
    .issue_symbol     (issue_symbol),
    .issue_index      (issue_index),
    .issue_flush      (issue_flush),
    .issue_first      (issue_first),
    .issue_second     (issue_second),
    .issue_last_pass  (issue_last_pass),
    .issue_symbol_last(issue_symbol_last),
    .issue_wrap       (issue_wrap)
  );

  lane_sequence u_sequence (
    .clk              (clk),
    .rst              (rst_late),
    .scan_en          (scan_en),
    .step_write       (step_write),
    .step_index       (step_index),
    .step_value       (step_value),
    .pass_init        (pass_init),
    .issue_valid      (issue_valid),
    .issue_symbol     (issue_symbol),
    .issue_flush      (issue_flush),
    .issue_symbol_last(issue_symbol_last),
    .issue_wrap       (issue_wrap),
    .phase            (removal_phase)
  );

  lane_datapath #(
    .HALF_RATE(HALF_RATE)
  ) u_datapath (
    .clk            (clk),
    .rst            (rst_late),
    .scan_en        (scan_en),
    .symbol_last    (active_symbol_last),
    .shift          (active_shift),
    .three_symbols  (active_three_symbols),
    .resource_init  (resource_init),
    .waiting        (waiting),
    .issue_valid    (issue_valid),
    .issue_symbol   (issue_symbol),
    .issue_slot     (issue_index[1:0]),
    .issue_flush    (issue_flush),
    .issue_first    (issue_first),
    .issue_second   (issue_second),
    .issue_last_pass(issue_last_pass),
    .removal_phase  (removal_phase),
    .capture_data   (capture_data),
    .select_slot    (select_slot),
    .bin_valid      (bin_valid),
    .estimate       (estimate)
  );

  // A grant counts only if est_avail was already high when it was sampled
  always_ff @(posedge clk) begin
    if (rst_late) begin
      grant <= 1'b0;
    end else begin
      grant <= est_grant & est_avail;
    end
  end

  lane_estimate_control u_estimate_control (
    .clk            (clk),
    .rst_early      (rst_early),
    .rst_late       (rst_late),
    .scan_en        (scan_en),
    .resource_init  (resource_init),
    .bin_valid      (bin_valid),
    .index_last     (active_index_last),
    .header_fields  (active_header),
    .grant          (grant),
    .request        (request_estimate),
    .request_merge  (request_merge),
    .request_zero   (request_zero),
    .request_address(request_address),
    .request_slot   (request_slot),
    .stream_read    (stream_read),
    .stream_address (stream_address),
    .stream_load    (stream_load),
    .stream_header  (stream_header),
    .header         (header),
    .complete       (complete),
    .free           (estimate_free),
    .est_avail      (est_avail),
    .est_valid      (est_valid),
    .est_last       (est_last)
  );

  lane_estimate_port u_estimate_port (
    .clk            (clk),
    .rst            (rst_late),
    .scan_en        (scan_en),
    .request        (request_estimate),
    .request_merge  (request_merge),
    .request_zero   (request_zero),
    .request_address(request_address),
    .request_slot   (request_slot),
    .value          (estimate),
    .stream_read    (stream_read),
    .stream_address (stream_address),
    .stream_load    (stream_load),
    .stream_header  (stream_header),
    .header         (header),
    .data           (est_data)
  );

endmodule
