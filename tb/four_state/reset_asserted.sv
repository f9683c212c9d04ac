// Reset synchronizer held in reset, for listing the registers that reset clears
module reset_sync (
  input  logic clk,
  input  logic rst_n_raw,
  input  logic test_mode,
  output logic rst_early,
  output logic rst_late
);

  assign rst_early = 1'b1;
  assign rst_late  = 1'b1;

endmodule
