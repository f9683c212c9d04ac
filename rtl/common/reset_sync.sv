// Reset synchronizer with early and late outputs
module reset_sync (
  input  logic clk,
  input  logic rst_n_raw,
  input  logic test_mode,
  output logic rst_early,
  output logic rst_late
);

  logic rst_n_synced;
  logic late;

  sync_2ff #(
    .WIDTH(1)
  ) u_sync (
    .clk(clk),
    .d  (rst_n_raw),
    .q  (rst_n_synced)
  );

  always_ff @(posedge clk) begin
    late <= ~rst_n_synced;
  end

  // scan bypass
  assign rst_early = test_mode ? ~rst_n_raw : ~rst_n_synced;
  assign rst_late  = test_mode ? ~rst_n_raw : late;

endmodule
