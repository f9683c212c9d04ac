// Egress formatter. Beats from the return path are shifted by their block exponent and wait in
// the FIFO, and the head beat is loaded into the AXI4-Stream output register whenever that
// register is empty or being taken. Every pop returns one credit to the denoiser.
module egress_formatter (
  input  logic        clk,
  input  logic        rst_early,
  input  logic        rst_late,
  input  logic        scan_en,
  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic [6:0]  beat_user,
  input  logic        beat_last,
  output logic        ret_credit,
  output logic        eg_tvalid,
  output logic [63:0] eg_tdata,
  output logic [6:0]  eg_tuser,
  output logic        eg_tlast,
  input  logic        eg_tready,
  output logic [7:0]  ports_sent,
  output logic        fifo_not_empty,
  output logic        output_stalled
);

  logic [63:0] shifted;
  logic [71:0] head;
  logic        load;

  // Shift on the way in, which keeps the FIFO read path short in front of the output register
  for (genvar i = 0; i < 4; i++) begin : g_shift
    assign shifted[16*i+:16] = beat_data[16*i+:16] << beat_user[6:3];
  end

  assign load = fifo_not_empty & (~eg_tvalid | eg_tready);

  egress_fifo #(
    .WIDTH(72)
  ) u_fifo (
    .clk      (clk),
    .rst      (rst_late),
    .scan_en  (scan_en),
    .push     (beat_valid),
    .push_data({beat_last, beat_user, shifted}),
    .pop      (load),
    .head     (head),
    .not_empty(fifo_not_empty)
  );

  // output register
  always_ff @(posedge clk) begin
    if (rst_early | rst_late) begin
      eg_tvalid <= 1'b0;
    end else if (load) begin
      eg_tvalid <= 1'b1;
    end else if (eg_tready) begin
      eg_tvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_late) begin
      eg_tdata <= '0;
      eg_tuser <= '0;
      eg_tlast <= 1'b0;
    end else if (load) begin
      eg_tdata <= head[63:0];
      eg_tuser <= head[70:64];
      eg_tlast <= head[71];
    end
  end

  // credit per pop
  always_ff @(posedge clk) begin
    if (rst_late) begin
      ret_credit <= 1'b0;
    end else begin
      ret_credit <= load;
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (rst_late) begin
      ports_sent <= 8'd0;
    end else if (eg_tvalid & eg_tready & eg_tlast) begin
      ports_sent <= ports_sent + 8'd1;
    end
  end

  assign output_stalled = eg_tvalid & ~eg_tready;

endmodule
