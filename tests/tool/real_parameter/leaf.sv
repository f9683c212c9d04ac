module leaf #(parameter real RATE = 1.0) (input logic a, output logic y);
  assign y = a;
endmodule
