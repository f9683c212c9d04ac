// Power-up of chest from all X with minimum-length resets
`timescale 1ns / 1ps

module four_state_tb;

  localparam real CLK_PERIOD = 0.941;
  localparam real RING_PERIOD = 10.0;
  localparam int CORE_RESET_CYCLES = 48;
  localparam int RING_RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 600;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic ring_rst_n;
  logic [3:0] ing_ready;
  logic eg_tvalid;
  logic [63:0] eg_tdata;
  logic [6:0] eg_tuser;
  logic eg_tlast;
  logic [7:0] ring_out;
  logic ring_out_valid;
  logic [3:0] scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  chest dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ing0_valid    (1'b0),
    .ing0_data     (32'd0),
    .ing0_sym      (1'b0),
    .ing0_last     (1'b0),
    .ing0_ready    (ing_ready[0]),
    .ing1_valid    (1'b0),
    .ing1_data     (32'd0),
    .ing1_sym      (1'b0),
    .ing1_last     (1'b0),
    .ing1_ready    (ing_ready[1]),
    .ing2_valid    (1'b0),
    .ing2_data     (32'd0),
    .ing2_sym      (1'b0),
    .ing2_last     (1'b0),
    .ing2_ready    (ing_ready[2]),
    .ing3_valid    (1'b0),
    .ing3_data     (32'd0),
    .ing3_sym      (1'b0),
    .ing3_last     (1'b0),
    .ing3_ready    (ing_ready[3]),
    .eg_tvalid     (eg_tvalid),
    .eg_tdata      (eg_tdata),
    .eg_tuser      (eg_tuser),
    .eg_tlast      (eg_tlast),
    .eg_tready     (1'b1),
    .ring_in       (8'd0),
    .ring_in_valid (1'b0),
    .ring_out      (ring_out),
    .ring_out_valid(ring_out_valid),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out)
  );

  `include "registers.svh"

  int failures = 0;
  int output_failures = 0;
  bit watching = 1'b0;

  // Control outputs after reset
  // eg_tdata is a data bus, so it may be unknown while eg_tvalid is low.
  always @(negedge clk) begin
    if (watching && ^{ing_ready, eg_tvalid, eg_tlast, eg_tuser, scan_out} === 1'bx) begin
      if (output_failures < 20)
        $display("FAIL %.3f ns: ing_ready=%b eg_tvalid=%b eg_tlast=%b eg_tuser=%b scan_out=%b",
                 $realtime, ing_ready, eg_tvalid, eg_tlast, eg_tuser, scan_out);
      output_failures++;
    end
    if (watching && eg_tvalid !== 1'b0 && ^eg_tdata === 1'bx) begin
      if (output_failures < 20)
        $display("FAIL %.3f ns: eg_tdata=%h while eg_tvalid=%b", $realtime, eg_tdata, eg_tvalid);
      output_failures++;
    end
  end

  always @(negedge ring_clk) begin
    if (watching && ^{ring_out_valid, ring_out} === 1'bx) begin
      if (output_failures < 20)
        $display("FAIL %.3f ns: ring_out_valid=%b ring_out=%b", $realtime, ring_out_valid, ring_out);
      output_failures++;
    end
  end

  // Reset sequences
  // Both resets are asserted away from their clock edges and released after exactly their
  // minimum number of rising edges. The "together" order asserts both at once, so the core
  // reset has to outlast the ring domain's clearing of its handshake flops. The "aligned"
  // order starts the core reset late, so that it ends about as the ring reset does.
  task automatic core_reset();
    @(posedge clk);
    #(CLK_PERIOD / 4) rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(CLK_PERIOD / 4) rst_n = 1'b1;
  endtask

  task automatic ring_reset();
    @(posedge ring_clk);
    #(RING_PERIOD / 4) ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    #(RING_PERIOD / 4) ring_rst_n = 1'b1;
  endtask

  bit aligned;
  int unknown;

  initial begin
    aligned = $test$plusargs("aligned");
    rst_n = 1'bx;
    ring_rst_n = 1'bx;
    $display("%0s order: %0d register ranges, %0d bits", aligned ? "aligned" : "together", REGISTER_RANGES,
             REGISTER_BITS);

    // Reset inputs unknown at power-up
    repeat (2) @(posedge ring_clk);
    if (aligned)
      fork
        begin
          @(negedge ring_rst_n);
          if (RING_RESET_CYCLES * RING_PERIOD > CLK_PERIOD * (CORE_RESET_CYCLES + 1))
            #(RING_RESET_CYCLES * RING_PERIOD - CLK_PERIOD * (CORE_RESET_CYCLES + 1));
          core_reset();
        end
        ring_reset();
      join
    else
      fork
        core_reset();
        ring_reset();
      join
    $display("%.3f ns: resets released", $realtime);

    // Two synchronizer stages and the late reset
    repeat (3) @(posedge ring_clk);
    #1;
    check_registers(1'b0, unknown);
    failures += unknown;
    $display("%.3f ns: %0d of %0d register ranges unknown after reset", $realtime, unknown, REGISTER_RANGES);
    watching = 1'b1;

    repeat (IDLE_CYCLES) @(posedge clk);
    #0.1;
    check_registers(1'b1, unknown);
    failures += unknown;
    $display("%.3f ns: %0d of %0d register ranges unknown after %0d idle cycles", $realtime, unknown,
             REGISTER_RANGES, IDLE_CYCLES);
    $display("%.3f ns: %0d output checks failed", $realtime, output_failures);
    failures += output_failures;

    if (failures == 0)
      $display("PASS %0s order", aligned ? "aligned" : "together");
    else
      $display("FAIL %0s order: %0d failures", aligned ? "aligned" : "together", failures);
    $finish;
  end

endmodule
