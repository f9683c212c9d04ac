// Phase of the conjugate sequence for each RE of a pass. Every symbol has its own ZC
// accumulator pair, stepped when the symbol's RE is issued, and the cyclic-shift accumulator
// steps after the last symbol of a subcarrier. The removal phase index is registered here.
module lane_sequence (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        step_write,
  input  logic [2:0]  step_index,
  input  logic [31:0] step_value,
  input  logic        pass_init,
  input  logic        issue_valid,
  input  logic [1:0]  issue_symbol,
  input  logic        issue_flush,
  input  logic        issue_symbol_last,
  input  logic        issue_wrap,
  output logic [10:0] phase
);

  logic [31:0] zc_step [0:3];
  logic [31:0] shift_step;
  logic [4:0]  step_clk;

  logic [31:0] phase_sum [0:3];
  logic [31:0] phase_step [0:3];
  logic [3:0]  symbol_clk;
  logic [31:0] shift_phase;
  logic        advance;

  logic [31:0] current_sum;
  logic [31:0] current_step;
  logic [31:0] removal;

  // step words from the divider
  for (genvar j = 0; j < 5; j++) begin : g_step
    clock_gate u_gate (
      .clk        (clk),
      .enable     (step_write & (step_index == 3'(j))),
      .test_enable(scan_en),
      .reset      (rst),
      .gated_clk  (step_clk[j])
    );
  end

  for (genvar s = 0; s < 4; s++) begin : g_zc_step
    logic [31:0] word;

    always_ff @(posedge step_clk[s]) begin
      if (rst) begin
        word <= '0;
      end else begin
        word <= step_value;
      end
    end

    assign zc_step[s] = word;
  end

  always_ff @(posedge step_clk[4]) begin
    if (rst) begin
      shift_step <= '0;
    end else begin
      shift_step <= step_value;
    end
  end

  // ZC accumulators A and D per symbol
  assign advance      = issue_valid & ~issue_flush;
  assign current_sum  = phase_sum[issue_symbol];
  assign current_step = phase_step[issue_symbol];

  for (genvar s = 0; s < 4; s++) begin : g_symbol
    clock_gate u_gate (
      .clk        (clk),
      .enable     (pass_init | (advance & (issue_symbol == 2'(s)))),
      .test_enable(scan_en),
      .reset      (rst),
      .gated_clk  (symbol_clk[s])
    );

    logic [31:0] sum;
    logic [31:0] step;

    always_ff @(posedge symbol_clk[s]) begin
      if (rst) begin
        sum  <= '0;
        step <= '0;
      end else if (pass_init | issue_wrap) begin
        sum  <= '0;
        step <= zc_step[s];
      end else begin
        sum  <= current_sum + current_step;
        step <= current_step + zc_step[s];
      end
    end

    assign phase_sum[s]  = sum;
    assign phase_step[s] = step;
  end

  // cyclic-shift accumulator C
  always_ff @(posedge clk) begin
    if (rst) begin
      shift_phase <= '0;
    end else if (pass_init) begin
      shift_phase <= '0;
    end else if (advance & issue_symbol_last) begin
      shift_phase <= shift_phase + shift_step;
    end
  end

  // removal phase psi = A - C
  assign removal = current_sum - shift_phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
    end else if (issue_valid) begin
      phase <= removal[31:21];
    end
  end

endmodule
