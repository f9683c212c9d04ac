// Writes the last pass's H(k) into the estimate memory, fills the words beyond a short
// SEQ_LEN with zeros, then copies the header and raises est_avail. A grant starts the stream
// of the header and words 0 to 255 on consecutive cycles, two cycles after est_grant.
module lane_estimate_control (
  input  logic        clk,
  input  logic        rst_early,
  input  logic        rst_late,
  input  logic        scan_en,
  input  logic        resource_init,
  input  logic        bin_valid,
  input  logic [9:0]  index_last,
  input  logic [67:0] header_fields,
  input  logic        grant,
  output logic        request,
  output logic        request_merge,
  output logic        request_zero,
  output logic [7:0]  request_address,
  output logic [1:0]  request_slot,
  output logic        stream_read,
  output logic [7:0]  stream_address,
  output logic        stream_load,
  output logic        stream_header,
  output logic [127:0] header,
  output logic        complete,
  output logic        free,
  output logic        est_avail,
  output logic        est_valid,
  output logic        est_last
);

  logic [9:0] bin;
  logic       bin_last;
  logic       fill;
  logic [7:0] fill_address;
  logic       fill_last;
  logic       last_request;
  logic [2:0] finishing;
  logic       header_clk;
  logic       streaming;
  logic [8:0] beat;

  // bins of the last pass, then the zero fill
  assign bin_last  = (bin == index_last);
  assign fill_last = (fill_address == 8'd255);

  always_ff @(posedge clk) begin
    if (rst_late) begin
      bin          <= 10'd0;
      fill         <= 1'b0;
      fill_address <= 8'd0;
    end else if (resource_init) begin
      bin          <= 10'd0;
      fill         <= 1'b0;
      fill_address <= 8'd0;
    end else begin
      if (bin_valid) begin
        bin <= bin + 10'd1;
      end
      if (bin_valid & bin_last & (bin[9:8] == 2'd0) & (bin[7:0] != 8'd255)) begin
        fill         <= 1'b1;
        fill_address <= bin[7:0] + 8'd1;
      end else if (fill) begin
        fill         <= ~fill_last;
        fill_address <= fill_address + 8'd1;
      end
    end
  end

  assign request         = bin_valid | fill;
  assign request_merge   = bin_valid & (bin[9:8] != 2'd0);
  assign request_zero    = ~bin_valid;
  assign request_address = bin_valid ? bin[7:0] : fill_address;
  assign request_slot    = bin[9:8];

  // The last request's write is done two cycles later, a merge's three
  assign last_request = (bin_valid & bin_last & ((bin[9:8] != 2'd0) | (bin[7:0] == 8'd255)))
                      | (fill & fill_last);

  always_ff @(posedge clk) begin
    if (rst_late) begin
      finishing <= 3'd0;
    end else begin
      finishing <= {finishing[1:0], last_request};
    end
  end

  assign complete = finishing[2];

  // header copy
  clock_gate u_gate (
    .clk        (clk),
    .enable     (complete),
    .test_enable(scan_en),
    .reset      (rst_late),
    .gated_clk  (header_clk)
  );

  always_ff @(posedge header_clk) begin
    if (rst_late) begin
      header <= '0;
    end else begin
      header <= {60'd0, header_fields};
    end
  end

  // availability and stream
  always_ff @(posedge clk) begin
    if (rst_late) begin
      est_avail <= 1'b0;
      streaming <= 1'b0;
      beat      <= 9'd0;
    end else begin
      if (complete) begin
        est_avail <= 1'b1;
      end else if (grant & est_avail) begin
        est_avail <= 1'b0;
        streaming <= 1'b1;
        beat      <= 9'd0;
      end
      if (streaming) begin
        beat <= beat + 9'd1;
        if (beat == 9'd256) begin
          streaming <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_early) begin
      est_valid <= 1'b0;
      est_last  <= 1'b0;
    end else begin
      est_valid <= streaming;
      est_last  <= streaming & (beat == 9'd256);
    end
  end

  assign stream_read    = streaming & ~beat[8];
  assign stream_address = beat[7:0];
  assign stream_load    = streaming;
  assign stream_header  = (beat == 9'd0);
  assign free           = ~est_avail & ~streaming;

endmodule
