// Port group of the estimate memory. A bin below 256 and a zero word are written whole in the
// cycle after their request. A later bin is merged: the word is read in that cycle and written
// back in the next with the bin in its slot, so requests must be at least two cycles apart.
// The data register holds the stream beat, the header or the word read in the cycle before.
module lane_estimate_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         request,
  input  logic         request_merge,
  input  logic         request_zero,
  input  logic [7:0]   request_address,
  input  logic [1:0]   request_slot,
  input  logic [31:0]  value,
  input  logic         stream_read,
  input  logic [7:0]   stream_address,
  input  logic         stream_load,
  input  logic         stream_header,
  input  logic [127:0] header,
  output logic [127:0] data
);

  logic         access;
  logic         access_merge;
  logic         access_zero;
  logic [7:0]   access_address;
  logic [1:0]   access_slot;
  logic         merge_write;
  logic [7:0]   merge_address;
  logic [1:0]   merge_slot;

  logic         chip_enable;
  logic         write_enable;
  logic [7:0]   address;
  logic [127:0] write_data;
  logic [127:0] merged;
  logic [127:0] read_data;
  logic         data_clk;

  // request and merge registers
  always_ff @(posedge clk) begin
    if (rst) begin
      access         <= 1'b0;
      access_merge   <= 1'b0;
      access_zero    <= 1'b0;
      access_address <= 8'd0;
      access_slot    <= 2'd0;
      merge_write    <= 1'b0;
      merge_address  <= 8'd0;
      merge_slot     <= 2'd0;
    end else begin
      access         <= request;
      access_merge   <= request_merge;
      access_zero    <= request_zero;
      access_address <= request_address;
      access_slot    <= request_slot;
      merge_write    <= access & access_merge;
      merge_address  <= access_address;
      merge_slot     <= access_slot;
    end
  end

  // write packer
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      merged[32*j+:32] = (merge_slot == 2'(j)) ? value : read_data[32*j+:32];
    end
  end

  assign chip_enable  = access | merge_write | stream_read;
  assign write_enable = (access & ~access_merge) | merge_write;
  assign write_data   = merge_write ? merged : {96'd0, access_zero ? 32'd0 : value};

  always_comb begin
    if (merge_write) begin
      address = merge_address;
    end else if (access) begin
      address = access_address;
    end else begin
      address = stream_address;
    end
  end

  sram_256x128 u_memory (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (chip_enable),
    .we     (write_enable),
    .addr   (address),
    .wdata  (write_data),
    .rdata  (read_data)
  );

  // stream data register
  clock_gate u_gate (
    .clk        (clk),
    .enable     (stream_load),
    .test_enable(scan_en),
    .reset      (rst),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (rst) begin
      data <= '0;
    end else if (stream_header) begin
      data <= header;
    end else begin
      data <= read_data;
    end
  end

endmodule
