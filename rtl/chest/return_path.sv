// Return path register from the denoiser to the egress FIFO
module return_path (
  input  logic        clk,
  input  logic        rst,
  input  logic        ret_valid,
  input  logic [63:0] ret_data,
  input  logic [6:0]  ret_user,
  input  logic        ret_last,
  output logic        beat_valid,
  output logic [63:0] beat_data,
  output logic [6:0]  beat_user,
  output logic        beat_last
);

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_data  <= '0;
      beat_user  <= '0;
      beat_last  <= 1'b0;
    end else begin
      beat_valid <= ret_valid;
      beat_data  <= ret_data;
      beat_user  <= ret_user;
      beat_last  <= ret_last;
    end
  end

endmodule
