// Twelve 256x32 banks as three sets of four. In any cycle the transform reads one set, writes
// another and the unload reads two banks of the third, so each bank serves at most one request.
module denoiser_banks (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  read_valid,
  input  logic [1:0]            read_set,
  input  logic [3:0][7:0]       read_address,

  input  logic                  write_valid,
  input  logic [1:0]            write_set,
  input  logic [3:0][7:0]       write_address,
  input  logic [3:0][31:0]      write_data,

  input  logic                  unload_valid,
  input  logic [1:0]            unload_set,
  input  logic [7:0]            unload_address,
  input  logic [1:0]            unload_bank,

  output logic [2:0][3:0][31:0] bank_data
);
  // The checks wait for the first reset, since the state is unknown before it
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end


  for (genvar s = 0; s < 3; s++) begin : g_set
    logic read_hit;
    logic write_hit;
    logic unload_hit;

    assign read_hit   = read_valid && read_set == 2'(s);
    assign write_hit  = write_valid && write_set == 2'(s);
    assign unload_hit = unload_valid && unload_set == 2'(s);

    for (genvar b = 0; b < 4; b++) begin : g_bank
      logic       unload_bank_hit;
      logic       enable;
      logic [7:0] address;

      assign unload_bank_hit = unload_hit
                               && (unload_bank == 2'(b) || 2'(unload_bank + 2'd1) == 2'(b));
      assign enable          = read_hit || write_hit || unload_bank_hit;

      always_comb begin
        if (write_hit) begin
          address = write_address[b];
        end else if (unload_bank_hit) begin
          address = unload_address;
        end else begin
          address = read_address[b];
        end
      end

      sram_256x32 u_sram (
        .clk    (clk),
        .scan_en(scan_en),
        .ce     (enable),
        .we     (write_hit),
        .addr   (address),
        .wdata  (write_data[b]),
        .rdata  (bank_data[s][b])
      );
    end

    always_ff @(posedge clk) begin
      if (!rst && checks_armed) begin
        assert (32'(read_hit) + 32'(write_hit) + 32'(unload_hit) <= 1)
        else $error("bank set %0d has more than one request", s);
      end
    end
  end

endmodule
