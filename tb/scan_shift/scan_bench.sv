// Scan shift bench: scan_en and test_mode held high, one pseudo-random stream per chain
module scan_bench #(
  parameter int CHAINS      = 4,
  parameter int RING_CHAINS = 'b1000,
  parameter int CYCLES      = 1024
);

  logic              clk = 1'b0;
  logic              ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] done = '0;
  int                trace;
  string             trace_path;

  // Both clocks at 100 MHz. The ring clock lags by a quarter period, so the two domains
  // never share an edge.
  always #5ns clk = ~clk;
  initial begin
    #2.5ns;
    forever #5ns ring_clk = ~ring_clk;
  end

  scan_wrapper u_wrapper (
    .clk     (clk),
    .ring_clk(ring_clk),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  initial begin
    if (!$value$plusargs("trace=%s", trace_path)) begin
      $fatal(1, "no +trace= given");
    end
    trace = $fopen(trace_path, "w");
  end

  // Each chain samples scan_out and drives its next bit on the falling edge of its own clock
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire         chain_clk = RING_CHAINS[chain] ? ring_clk : clk;
    logic [30:0] prbs = 31'h1234567 + 31'(chain) * 31'h0bad5eed;
    int          cycle = 0;

    always @(negedge chain_clk) begin
      if (cycle < CYCLES) begin
        $fwrite(trace, "%0d %0d %b %b\n", chain, cycle, prbs[0], scan_out[chain]);
        scan_in[chain] <= prbs[0];
        prbs <= {prbs[29:0], prbs[30] ^ prbs[27]};
        cycle <= cycle + 1;
      end else begin
        done[chain] <= 1'b1;
      end
    end
  end

  always @(done) begin
    if (&done) begin
      $fclose(trace);
      $finish;
    end
  end

  // Time-out
  initial begin
    #((CYCLES + 16) * 10ns);
    $fatal(1, "scan shift did not finish");
  end

endmodule
