// Two-flop level synchronizer
module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Keep both stages on the flops themselves, so synthesis neither drops nor merges them
  (* keep, async_reg = "true" *) logic [WIDTH-1:0] stage1;
  (* keep, async_reg = "true" *) logic [WIDTH-1:0] stage2;

  (* keep *)
  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
