// Denoiser partition. For each granted lane it runs a 1024-point inverse transform of the
// estimate straight from the lane bus, derives the noise threshold, and runs one forward
// transform per UE port on the windowed, thresholded profile in twelve banks. Each port's bins
// are unloaded with their cyclic-shift ramp removed while the next transform runs, paced by
// the egress FIFO's credits. Status reaches the register ring through a handshake loop.
module denoiser (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic [3:0]   est_avail,
  output logic [3:0]   est_grant,
  input  logic         est_valid,
  input  logic [127:0] est_data,
  input  logic         est_last,

  output logic         ret_valid,
  output logic [63:0]  ret_data,
  output logic [6:0]   ret_user,
  output logic         ret_last,
  input  logic         ret_credit,

  input  logic [7:0]   ring_in,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out,
  output logic         ring_out_valid,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // resets
  logic rst_early;
  logic rst_late;
  logic ring_rst_early;
  logic ring_rst_late;

  reset_sync u_reset_sync (
    .clk      (clk),
    .rst_n_raw(rst_n),
    .test_mode(test_mode),
    .rst_early(rst_early),
    .rst_late (rst_late)
  );

  reset_sync u_ring_reset_sync (
    .clk      (ring_clk),
    .rst_n_raw(ring_rst_n),
    .test_mode(test_mode),
    .rst_early(ring_rst_early),
    .rst_late (ring_rst_late)
  );

  // clock gates
  logic expecting_data;
  logic datapath_active;
  logic unload_active;
  logic input_clk;
  logic datapath_clk;
  logic unload_clk;

  clock_gate u_input_gate (
    .clk        (clk),
    .enable     (expecting_data),
    .test_enable(scan_en),
    .reset      (rst_late),
    .gated_clk  (input_clk)
  );

  clock_gate u_datapath_gate (
    .clk        (clk),
    .enable     (datapath_active),
    .test_enable(scan_en),
    .reset      (rst_late),
    .gated_clk  (datapath_clk)
  );

  clock_gate u_unload_gate (
    .clk        (clk),
    .enable     (unload_active),
    .test_enable(scan_en),
    .reset      (rst_late),
    .gated_clk  (unload_clk)
  );

  // input registers
  logic [3:0]   est_avail_q;
  logic         est_valid_q;
  logic         est_last_q;
  logic [127:0] est_data_q;
  logic         ret_credit_q;

  always_ff @(posedge clk) begin
    if (rst_late) begin
      est_avail_q  <= '0;
      est_valid_q  <= 1'b0;
      est_last_q   <= 1'b0;
      ret_credit_q <= 1'b0;
    end else begin
      est_avail_q  <= est_avail;
      est_valid_q  <= est_valid;
      est_last_q   <= est_last;
      ret_credit_q <= ret_credit;
    end
  end

  // The lane bus is only captured while a header or lane word can arrive
  always_ff @(posedge input_clk) begin
    if (rst_late) begin
      est_data_q <= '0;
    end else begin
      est_data_q <= est_data;
    end
  end

  // scheduler
  logic             drained;
  logic             threshold_soon;
  logic [1:0]       pending;
  logic             issue;
  logic             lane_issue;
  logic [7:0]       issue_butterfly;
  logic [2:0]       issue_position;
  logic             issue_forward;
  logic             issue_port;
  logic [1:0]       issue_read_set;
  logic [1:0]       issue_write_set;
  logic [1:0][9:0]  window_start;
  logic [1:0][10:0] window_length;
  logic [7:0]       factor;
  logic             load;
  logic             load_port;
  logic [1:0]       load_set;
  logic [1:0]       load_stream;
  logic [3:0]       load_shift;
  logic [9:0]       load_length;
  logic             engine_busy;

  denoiser_scheduler u_scheduler (
    .clk            (clk),
    .rst_early      (rst_early),
    .rst_late       (rst_late),
    .est_avail      (est_avail_q),
    .est_valid      (est_valid_q),
    .est_last       (est_last_q),
    .est_data       (est_data_q),
    .est_grant      (est_grant),
    .drained        (drained),
    .threshold_soon (threshold_soon),
    .pending        (pending),
    .issue          (issue),
    .lane_issue     (lane_issue),
    .issue_butterfly(issue_butterfly),
    .issue_position (issue_position),
    .issue_forward  (issue_forward),
    .issue_port     (issue_port),
    .issue_read_set (issue_read_set),
    .issue_write_set(issue_write_set),
    .window_start   (window_start),
    .window_length  (window_length),
    .factor         (factor),
    .load           (load),
    .load_port      (load_port),
    .load_set       (load_set),
    .load_stream    (load_stream),
    .load_shift     (load_shift),
    .load_length    (load_length),
    .expecting_data (expecting_data),
    .busy           (engine_busy)
  );

  // butterfly pipeline
  logic                  read_valid;
  logic [1:0]            read_set;
  logic [3:0][7:0]       read_address;
  logic                  write_valid;
  logic [1:0]            write_set;
  logic [3:0][7:0]       write_address;
  logic [3:0][31:0]      write_data;
  logic [2:0][3:0][31:0] bank_data;
  logic                  noise_valid;
  logic                  noise_first;
  logic                  noise_last;
  logic [18:0]           noise_sum;
  logic [2:0]            noise_taps;
  logic                  peak_valid;
  logic                  peak_first;
  logic                  peak_last;
  logic                  peak_port;
  logic [16:0]           peak_value;
  logic [16:0]           threshold;
  logic [1:0][9:0]       bin_limit;

  denoiser_datapath u_datapath (
    .clk            (datapath_clk),
    .rst            (rst_late),
    .issue          (issue),
    .lane_issue     (lane_issue),
    .issue_butterfly(issue_butterfly),
    .issue_position (issue_position),
    .issue_forward  (issue_forward),
    .issue_port     (issue_port),
    .issue_read_set (issue_read_set),
    .issue_write_set(issue_write_set),
    .lane_word      (est_data_q),
    .window_start   (window_start),
    .window_length  (window_length),
    .threshold      (threshold),
    .bin_limit      (bin_limit),
    .read_valid     (read_valid),
    .read_set       (read_set),
    .read_address   (read_address),
    .bank_data      (bank_data),
    .write_valid    (write_valid),
    .write_set      (write_set),
    .write_address  (write_address),
    .write_data     (write_data),
    .noise_valid    (noise_valid),
    .noise_first    (noise_first),
    .noise_last     (noise_last),
    .noise_sum      (noise_sum),
    .noise_taps     (noise_taps),
    .peak_valid     (peak_valid),
    .peak_first     (peak_first),
    .peak_last      (peak_last),
    .peak_port      (peak_port),
    .peak_value     (peak_value),
    .drained        (drained),
    .active         (datapath_active)
  );

  denoiser_threshold u_threshold (
    .clk        (clk),
    .rst        (rst_late),
    .factor     (factor),
    .noise_valid(noise_valid),
    .noise_first(noise_first),
    .noise_last (noise_last),
    .noise_add  (noise_sum),
    .noise_taps (noise_taps),
    .threshold  (threshold),
    .ready_soon (threshold_soon)
  );

  // unload
  logic       unload_valid;
  logic [1:0] unload_set;
  logic [7:0] unload_address;
  logic [1:0] unload_bank;
  logic       served;
  logic [1:0] served_stream;
  logic       credit_wait;

  denoiser_unload u_unload (
    .clk          (clk),
    .data_clk     (unload_clk),
    .rst_early    (rst_early),
    .rst_late     (rst_late),
    .load         (load),
    .load_port    (load_port),
    .load_set     (load_set),
    .load_stream  (load_stream),
    .load_shift   (load_shift),
    .load_length  (load_length),
    .peak_valid   (peak_valid),
    .peak_first   (peak_first),
    .peak_last    (peak_last),
    .peak_port    (peak_port),
    .peak_value   (peak_value),
    .credit       (ret_credit_q),
    .read_valid   (unload_valid),
    .read_set     (unload_set),
    .read_address (unload_address),
    .read_bank    (unload_bank),
    .bank_data    (bank_data),
    .pending      (pending),
    .bin_limit    (bin_limit),
    .served       (served),
    .served_stream(served_stream),
    .credit_wait  (credit_wait),
    .active       (unload_active),
    .ret_valid    (ret_valid),
    .ret_data     (ret_data),
    .ret_user     (ret_user),
    .ret_last     (ret_last)
  );

  // banks
  denoiser_banks u_banks (
    .clk           (clk),
    .rst           (rst_late),
    .scan_en       (scan_en),
    .read_valid    (read_valid),
    .read_set      (read_set),
    .read_address  (read_address),
    .write_valid   (write_valid),
    .write_set     (write_set),
    .write_address (write_address),
    .write_data    (write_data),
    .unload_valid  (unload_valid),
    .unload_set    (unload_set),
    .unload_address(unload_address),
    .unload_bank   (unload_bank),
    .bank_data     (bank_data)
  );

  // register ring
  denoiser_node u_node (
    .clk           (clk),
    .rst_early     (rst_early),
    .rst_late      (rst_late),
    .ring_clk      (ring_clk),
    .ring_rst_early(ring_rst_early),
    .ring_rst_late (ring_rst_late),
    .ring_in       (ring_in),
    .ring_in_valid (ring_in_valid),
    .ring_out      (ring_out),
    .ring_out_valid(ring_out_valid),
    .served        (served),
    .served_stream (served_stream),
    .engine_busy   (engine_busy),
    .credit_wait   (credit_wait)
  );

  // Scan chains are inserted by the flow
  assign scan_out = 4'b0000;

endmodule
