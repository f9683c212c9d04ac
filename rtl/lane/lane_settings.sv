// Register node of the lane in the ring clock domain. Software writes the staging set and
// APPLY copies it to the holding set, which the core takes through the four-phase handshake.
// While the handshake is open the holding set is frozen and an APPLY waits until it closes.
// The status registers are copied from the core when the handshake answers.
module lane_settings (
  input  logic         ring_clk,
  input  logic         rst_early,
  input  logic         rst_late,
  input  logic         scan_en,
  input  logic [7:0]   ring_in,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out,
  output logic         ring_out_valid,
  input  logic         req_async,
  output logic         ack,
  input  logic [16:0]  status,
  output logic [124:0] holding
);

  localparam logic [7:0] NODE_ID = 8'h1A;

  logic       reg_write;
  logic [7:0] reg_addr;
  logic [7:0] reg_wdata;
  logic [7:0] reg_rdata;
  logic       capture;
  logic       open;

  logic [2:0]  num_sym;
  logic [9:0]  seq_len;
  logic [9:0]  zc_len;
  logic [3:0]  cs_ref;
  logic [9:0]  root [0:3];
  logic [9:0]  p0_win_start;
  logic [10:0] p0_win_len;
  logic [9:0]  p1_win_start;
  logic [10:0] p1_win_len;
  logic [7:0]  thr_factor;
  logic [3:0]  p0_cs;
  logic [3:0]  p1_cs;
  logic [124:0] staging;

  logic        apply_write;
  logic        apply_pending;
  logic        apply_now;
  logic        staging_clk;
  logic        holding_clk;
  logic        status_clk;
  logic [7:0]  res_count;
  logic [7:0]  drop_count;
  logic        waiting;

  ring_node u_node (
    .ring_clk      (ring_clk),
    .rst_early     (rst_early),
    .rst_late      (rst_late),
    .ring_in       (ring_in),
    .ring_in_valid (ring_in_valid),
    .ring_out      (ring_out),
    .ring_out_valid(ring_out_valid),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata)
  );

  handshake_answer u_handshake (
    .clk      (ring_clk),
    .rst      (rst_late),
    .req_async(req_async),
    .ack      (ack),
    .capture  (capture),
    .open     (open)
  );

  // staging registers
  clock_gate u_staging_gate (
    .clk        (ring_clk),
    .enable     (reg_write),
    .test_enable(scan_en),
    .reset      (rst_late),
    .gated_clk  (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (rst_late) begin
      num_sym      <= 3'd4;
      seq_len      <= 10'd792;
      zc_len       <= 10'd787;
      cs_ref       <= 4'd0;
      for (int s = 0; s < 4; s++) begin
        root[s] <= 10'd1;
      end
      p0_win_start <= 10'd0;
      p0_win_len   <= 11'd64;
      p1_win_start <= 10'd512;
      p1_win_len   <= 11'd64;
      thr_factor   <= 8'h40;
      p0_cs        <= 4'd0;
      p1_cs        <= 4'd6;
    end else begin
      case (reg_addr)
        8'h02: num_sym <= reg_wdata[2:0];
        8'h03: seq_len[7:0] <= reg_wdata;
        8'h04: seq_len[9:8] <= reg_wdata[1:0];
        8'h05: zc_len[7:0] <= reg_wdata;
        8'h06: zc_len[9:8] <= reg_wdata[1:0];
        8'h07: cs_ref <= reg_wdata[3:0];
        8'h08: root[0][7:0] <= reg_wdata;
        8'h09: root[0][9:8] <= reg_wdata[1:0];
        8'h0A: root[1][7:0] <= reg_wdata;
        8'h0B: root[1][9:8] <= reg_wdata[1:0];
        8'h0C: root[2][7:0] <= reg_wdata;
        8'h0D: root[2][9:8] <= reg_wdata[1:0];
        8'h0E: root[3][7:0] <= reg_wdata;
        8'h0F: root[3][9:8] <= reg_wdata[1:0];
        8'h10: p0_win_start[7:0] <= reg_wdata;
        8'h11: p0_win_start[9:8] <= reg_wdata[1:0];
        8'h12: p0_win_len[7:0] <= reg_wdata;
        8'h13: p0_win_len[10:8] <= reg_wdata[2:0];
        8'h14: p1_win_start[7:0] <= reg_wdata;
        8'h15: p1_win_start[9:8] <= reg_wdata[1:0];
        8'h16: p1_win_len[7:0] <= reg_wdata;
        8'h17: p1_win_len[10:8] <= reg_wdata[2:0];
        8'h18: thr_factor <= reg_wdata;
        8'h19: p0_cs <= reg_wdata[3:0];
        8'h1A: p1_cs <= reg_wdata[3:0];
        default: begin
        end
      endcase
    end
  end

  assign staging = {p1_cs, p0_cs, thr_factor, p1_win_len, p1_win_start, p0_win_len, p0_win_start,
                    root[3], root[2], root[1], root[0], cs_ref, zc_len, seq_len, num_sym};

  // APPLY, held back while the core may be sampling the holding set
  assign apply_write = reg_write & (reg_addr == 8'h01) & reg_wdata[0];
  assign apply_now   = (apply_write | apply_pending) & ~open;

  always_ff @(posedge ring_clk) begin
    if (rst_late) begin
      apply_pending <= 1'b0;
    end else if (apply_now) begin
      apply_pending <= 1'b0;
    end else if (apply_write) begin
      apply_pending <= 1'b1;
    end
  end

  clock_gate u_holding_gate (
    .clk        (ring_clk),
    .enable     (apply_now),
    .test_enable(scan_en),
    .reset      (rst_late),
    .gated_clk  (holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    if (rst_late) begin
      holding <= {4'd6, 4'd0, 8'h40, 11'd64, 10'd512, 11'd64, 10'd0,
                  10'd1, 10'd1, 10'd1, 10'd1, 4'd0, 10'd787, 10'd792, 3'd4};
    end else begin
      holding <= staging;
    end
  end

  // status copied from the core
  clock_gate u_status_gate (
    .clk        (ring_clk),
    .enable     (capture),
    .test_enable(scan_en),
    .reset      (rst_late),
    .gated_clk  (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (rst_late) begin
      res_count  <= 8'd0;
      drop_count <= 8'd0;
      waiting    <= 1'b0;
    end else begin
      res_count  <= status[7:0];
      drop_count <= status[15:8];
      waiting    <= status[16];
    end
  end

  // CONV_THR and CONV_FLAG stay decoded and read a kept zero, so the later change finds its slot
  (* keep *) logic       reserved_select;
  (* keep *) logic [7:0] reserved_data;
  logic [7:0]            decoded_data;

  assign reserved_select = (reg_addr[7:1] == 7'h1F);
  assign reserved_data   = 8'h00;
  assign reg_rdata       = reserved_select ? reserved_data : decoded_data;

  always_comb begin
    case (reg_addr)
      8'h00: decoded_data = NODE_ID;
      8'h01: decoded_data = {7'd0, apply_pending};
      8'h02: decoded_data = {5'd0, num_sym};
      8'h03: decoded_data = seq_len[7:0];
      8'h04: decoded_data = {6'd0, seq_len[9:8]};
      8'h05: decoded_data = zc_len[7:0];
      8'h06: decoded_data = {6'd0, zc_len[9:8]};
      8'h07: decoded_data = {4'd0, cs_ref};
      8'h08: decoded_data = root[0][7:0];
      8'h09: decoded_data = {6'd0, root[0][9:8]};
      8'h0A: decoded_data = root[1][7:0];
      8'h0B: decoded_data = {6'd0, root[1][9:8]};
      8'h0C: decoded_data = root[2][7:0];
      8'h0D: decoded_data = {6'd0, root[2][9:8]};
      8'h0E: decoded_data = root[3][7:0];
      8'h0F: decoded_data = {6'd0, root[3][9:8]};
      8'h10: decoded_data = p0_win_start[7:0];
      8'h11: decoded_data = {6'd0, p0_win_start[9:8]};
      8'h12: decoded_data = p0_win_len[7:0];
      8'h13: decoded_data = {5'd0, p0_win_len[10:8]};
      8'h14: decoded_data = p1_win_start[7:0];
      8'h15: decoded_data = {6'd0, p1_win_start[9:8]};
      8'h16: decoded_data = p1_win_len[7:0];
      8'h17: decoded_data = {5'd0, p1_win_len[10:8]};
      8'h18: decoded_data = thr_factor;
      8'h19: decoded_data = {4'd0, p0_cs};
      8'h1A: decoded_data = {4'd0, p1_cs};
      8'h20: decoded_data = res_count;
      8'h21: decoded_data = drop_count;
      8'h22: decoded_data = {7'd0, waiting};
      default: decoded_data = 8'h00;
    endcase
  end

endmodule
