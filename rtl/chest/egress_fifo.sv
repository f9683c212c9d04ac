// Sixteen-entry egress FIFO. Every entry has its own clock gate, opened only for the write
// into it. There is no fall-through: a word can be popped in the cycle after its write.
module egress_fifo #(
  parameter int WIDTH = 72
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             not_empty
);

  logic [4:0]       write_pointer;
  logic [4:0]       read_pointer;
  logic [4:0]       write_next;
  logic [4:0]       read_next;
  logic [15:0]      read_select;
  logic             last_word;
  logic [WIDTH-1:0] words [16];

  // pointers, one wrap bit each
  assign write_next = push ? write_pointer + 5'd1 : write_pointer;
  assign read_next  = pop ? read_pointer + 5'd1 : read_pointer;

  // The empty flag is a register of its own because it gates the output load under eg_tready.
  // Pop enters its next state only in the last gates, since pop itself follows eg_tready.
  assign last_word = write_pointer == read_pointer + 5'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 5'd0;
      read_pointer  <= 5'd0;
      not_empty     <= 1'b0;
    end else begin
      write_pointer <= write_next;
      read_pointer  <= read_next;
      not_empty     <= push | (not_empty & ~(pop & last_word));
    end
  end

  // A one-hot copy of the read pointer drives the read mux, because the binary pointer
  // would fan out to every word bit through a deep buffer tree
  always_ff @(posedge clk) begin
    if (rst) begin
      read_select <= 16'd1;
    end else if (pop) begin
      read_select <= {read_select[14:0], read_select[15]};
    end
  end

  always_comb begin
    head = '0;
    for (int i = 0; i < 16; i++) begin
      head = head | (words[i] & {WIDTH{read_select[i]}});
    end
  end

  // storage
  for (genvar i = 0; i < 16; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (push & (write_pointer[3:0] == 4'(i))),
      .test_enable(scan_en),
      .reset      (rst),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        entry <= '0;
      end else begin
        entry <= push_data;
      end
    end

    assign words[i] = entry;
  end

endmodule
