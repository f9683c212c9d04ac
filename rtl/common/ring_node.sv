// One node of the register ring. Each byte passes an input and an output register, so a node
// adds two ring cycles. A frame that reaches the node with done clear and hop zero is executed
// here: a write pulses reg_write while byte 2 sits in the input register, and a read replaces
// byte 2 by reg_rdata, which the parent decodes from reg_addr in that same cycle.
module ring_node (
  input  logic       ring_clk,
  input  logic       rst_early,
  input  logic       rst_late,
  input  logic [7:0] ring_in,
  input  logic       ring_in_valid,
  output logic [7:0] ring_out,
  output logic       ring_out_valid,
  output logic       reg_write,
  output logic [7:0] reg_addr,
  output logic [7:0] reg_wdata,
  input  logic [7:0] reg_rdata
);

  logic [7:0] in_byte;
  logic       in_valid;
  logic       aligned;
  logic [1:0] position;
  logic       mine;
  logic       read;
  logic [7:0] out_byte;
  logic       out_valid;

  logic       header;
  logic       address;
  logic       payload;
  logic [2:0] hop;
  logic       done;
  logic       execute;
  logic [7:0] next_byte;

  // A frame whose first byte meets the late reset is dropped whole, so after the reset the
  // node takes bytes only once it has seen ring_in_valid low
  always_ff @(posedge ring_clk) begin
    if (~ring_in_valid) begin
      aligned <= 1'b1;
    end else if (rst_late) begin
      aligned <= 1'b0;
    end
  end

  // input register
  always_ff @(posedge ring_clk) begin
    if (rst_late) begin
      in_byte  <= 8'd0;
      in_valid <= 1'b0;
    end else begin
      in_byte  <= ring_in;
      in_valid <= ring_in_valid & aligned;
    end
  end

  // byte count, restarted by an idle cycle
  always_ff @(posedge ring_clk) begin
    if (rst_late | ~in_valid) begin
      position <= 2'd0;
    end else if (position != 2'd3) begin
      position <= position + 2'd1;
    end
  end

  assign header  = in_valid & (position == 2'd0);
  assign address = in_valid & (position == 2'd1);
  assign payload = in_valid & (position == 2'd2);

  assign hop     = in_byte[7:5];
  assign done    = in_byte[3];
  assign execute = ~done & (hop == 3'd0);

  // frame addressed to this node
  always_ff @(posedge ring_clk) begin
    if (rst_late) begin
      mine <= 1'b0;
      read <= 1'b0;
    end else if (header) begin
      mine <= execute;
      read <= in_byte[4];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (rst_late) begin
      reg_addr <= 8'd0;
    end else if (address & mine) begin
      reg_addr <= in_byte;
    end
  end

  assign reg_write = payload & mine & ~read;
  assign reg_wdata = in_byte;

  // byte rewrite
  always_comb begin
    next_byte = in_byte;
    if (header & execute) begin
      next_byte[3] = 1'b1;
    end else if (header & ~done) begin
      next_byte[7:5] = hop - 3'd1;
    end else if (payload & mine & read) begin
      next_byte = reg_rdata;
    end
  end

  // output register
  always_ff @(posedge ring_clk) begin
    if (rst_late) begin
      out_byte <= 8'd0;
    end else begin
      out_byte <= next_byte;
    end
  end

  // Held low through the late reset too, so a frame cut by a short reset never leaves
  always_ff @(posedge ring_clk) begin
    if (rst_early | rst_late) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  assign ring_out       = out_byte;
  assign ring_out_valid = out_valid;

endmodule
