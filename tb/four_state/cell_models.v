// Behavioural models of the ASAP7 clock gate and the SRAM macros for four-state simulation

module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  always @(CLK or ENA or SE)
    if (CLK === 1'b0)
      enable_latch <= ENA | SE;

  // An unknown enable gives no clock edge. A 0-to-X edge would otherwise load the reset
  // value into gated flops and hide a gate that is not enabled during reset.
  assign GCLK = CLK & (enable_latch === 1'b1);

endmodule

// Words read X until written. A write or read with an unknown address or control
// corrupts the whole array, as the kit's models do.
module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] memory [0:255];
  integer word;

  always @(posedge clk)
    if (ce_in === 1'b1) begin
      if (^{we_in, addr_in} === 1'bx) begin
        for (word = 0; word < 256; word = word + 1)
          memory[word] <= 128'bx;
        rd_out <= 128'bx;
      end else begin
        if (we_in)
          memory[addr_in] <= wd_in;
        rd_out <= memory[addr_in];
      end
    end else if (ce_in !== 1'b0) begin
      for (word = 0; word < 256; word = word + 1)
        memory[word] <= 128'bx;
      rd_out <= 128'bx;
    end

endmodule

module fakeram7_256x32 (
  output reg [31:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [31:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [31:0] memory [0:255];
  integer word;

  always @(posedge clk)
    if (ce_in === 1'b1) begin
      if (^{we_in, addr_in} === 1'bx) begin
        for (word = 0; word < 256; word = word + 1)
          memory[word] <= 32'bx;
        rd_out <= 32'bx;
      end else begin
        if (we_in)
          memory[addr_in] <= wd_in;
        rd_out <= memory[addr_in];
      end
    end else if (ce_in !== 1'b0) begin
      for (word = 0; word < 256; word = word + 1)
        memory[word] <= 32'bx;
      rd_out <= 32'bx;
    end

endmodule
