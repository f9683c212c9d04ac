// Port group of one capture memory. During capture the word register packs REs into slots
// and the packed word is written on the following cycle. During a pass the same register
// holds the word last read, and the slot select hands one RE to the datapath.
module lane_capture_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        pack,
  input  logic [1:0]  pack_slot,
  input  logic [31:0] pack_data,
  input  logic        write,
  input  logic [7:0]  write_address,
  input  logic        read,
  input  logic [7:0]  read_address,
  input  logic [1:0]  select_slot,
  output logic [31:0] select_data
);

  logic         returned;
  logic         word_clk;
  logic [127:0] word;
  logic [127:0] read_data;

  sram_256x128 u_memory (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (write | read),
    .we     (write),
    .addr   (write ? write_address : read_address),
    .wdata  (word),
    .rdata  (read_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      returned <= 1'b0;
    end else begin
      returned <= read;
    end
  end

  clock_gate u_gate (
    .clk        (clk),
    .enable     (pack | returned),
    .test_enable(scan_en),
    .reset      (rst),
    .gated_clk  (word_clk)
  );

  // Slot 0 clears the rest of the word, so the slots after a symbol's last RE read as zero
  always_ff @(posedge word_clk) begin
    if (rst) begin
      word <= '0;
    end else if (returned) begin
      word <= read_data;
    end else begin
      for (int j = 0; j < 4; j++) begin
        if (pack_slot == 2'(j)) begin
          word[32*j+:32] <= pack_data;
        end else if (pack_slot == 2'd0) begin
          word[32*j+:32] <= 32'd0;
        end
      end
    end
  end

  assign select_data = word[32*select_slot+:32];

endmodule
