// Core side of the settings handover. On request it runs the four-phase handshake, copies the
// ring side's holding set when the acknowledge arrives and, one cycle later, registers the
// range check and the values derived from the set. ready pulses when all of them are valid.
// The lane takes the next resource's set while the passes still run on the last one, so the
// values the passes and the estimate header need are copied when a resource is captured.
module lane_core_settings (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         request,
  input  logic         ack_async,
  input  logic [124:0] holding,
  input  logic         estimate_waiting,
  input  logic         captured,
  output logic         req,
  output logic         take,
  output logic         ready,
  output logic         status_waiting,
  output logic [124:0] settings,
  output logic         valid,
  output logic [1:0]   symbol_last,
  output logic [9:0]   index_last,
  output logic [1:0]   active_symbol_last,
  output logic [1:0]   active_shift,
  output logic         active_three_symbols,
  output logic [9:0]   active_index_last,
  output logic [9:0]   active_wrap_last,
  output logic [67:0]  active_header
);

  logic       busy;
  logic       taken;
  logic       settings_clk;
  logic       derived_clk;
  logic       active_clk;
  logic       in_range;
  logic [1:0] shift;
  logic       three_symbols;
  logic [9:0] wrap_last;

  logic [2:0]  num_sym;
  logic [9:0]  seq_len;
  logic [9:0]  zc_len;
  logic [3:0]  cs_ref;
  logic [9:0]  root [0:3];
  logic [10:0] p0_win_len;
  logic [10:0] p1_win_len;
  logic [3:0]  p0_cs;
  logic [3:0]  p1_cs;

  handshake_request u_handshake (
    .clk      (clk),
    .rst      (rst),
    .start    (request),
    .ack_async(ack_async),
    .req      (req),
    .take     (take),
    .busy     (busy)
  );

  // The ring side copies the status while it answers, so it is held while the handshake runs
  always_ff @(posedge clk) begin
    if (rst) begin
      status_waiting <= 1'b0;
    end else if (~busy) begin
      status_waiting <= estimate_waiting;
    end
  end

  // copy of the holding set
  clock_gate u_settings_gate (
    .clk        (clk),
    .enable     (take),
    .test_enable(scan_en),
    .reset      (rst),
    .gated_clk  (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (rst) begin
      settings <= '0;
    end else begin
      settings <= holding;
    end
  end

  assign num_sym    = settings[2:0];
  assign seq_len    = settings[12:3];
  assign zc_len     = settings[22:13];
  assign cs_ref     = settings[26:23];
  assign root[0]    = settings[36:27];
  assign root[1]    = settings[46:37];
  assign root[2]    = settings[56:47];
  assign root[3]    = settings[66:57];
  assign p0_win_len = settings[87:77];
  assign p1_win_len = settings[108:98];
  assign p0_cs      = settings[120:117];
  assign p1_cs      = settings[124:121];

  // range check
  always_comb begin
    in_range = (num_sym != 3'd0) & (num_sym <= 3'd4)
             & ~seq_len[0] & (seq_len >= 10'd4) & (seq_len <= 10'd792)
             & (zc_len != 10'd0) & (zc_len <= seq_len)
             & (cs_ref <= 4'd11)
             & (p0_win_len <= 11'd1024) & (p1_win_len <= 11'd1024)
             & (p0_cs <= 4'd11) & (p1_cs <= 4'd11);
    for (int s = 0; s < 4; s++) begin
      in_range = in_range & (root[s] < zc_len);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      taken <= 1'b0;
      ready <= 1'b0;
    end else begin
      taken <= take;
      ready <= taken;
    end
  end

  // derived values
  clock_gate u_derived_gate (
    .clk        (clk),
    .enable     (taken),
    .test_enable(scan_en),
    .reset      (rst),
    .gated_clk  (derived_clk)
  );

  always_ff @(posedge derived_clk) begin
    if (rst) begin
      valid       <= 1'b0;
      symbol_last <= 2'd0;
      shift       <= 2'd0;
      three_symbols <= 1'b0;
      index_last  <= 10'd0;
      wrap_last   <= 10'd0;
    end else begin
      valid       <= in_range;
      symbol_last <= 2'(num_sym - 3'd1);
      shift       <= (num_sym >= 3'd3) ? 2'd2 : 2'(num_sym - 3'd1);
      three_symbols <= (num_sym == 3'd3);
      index_last  <= seq_len - 10'd1;
      wrap_last   <= zc_len - 10'd1;
    end
  end

  // set of the resource in the passes
  clock_gate u_active_gate (
    .clk        (clk),
    .enable     (captured),
    .test_enable(scan_en),
    .reset      (rst),
    .gated_clk  (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (rst) begin
      active_symbol_last <= 2'd0;
      active_shift       <= 2'd0;
      active_three_symbols <= 1'b0;
      active_index_last  <= 10'd0;
      active_wrap_last   <= 10'd0;
      active_header      <= '0;
    end else begin
      active_symbol_last <= symbol_last;
      active_shift       <= shift;
      active_three_symbols <= three_symbols;
      active_index_last  <= index_last;
      active_wrap_last   <= wrap_last;
      active_header      <= {seq_len, settings[124:67]};
    end
  end

endmodule
