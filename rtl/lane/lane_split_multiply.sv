// Product of a signed value and an 11-bit magnitude as three partial products, inverted on request
module lane_split_multiply #(
  parameter int WIDTH = 16
) (
  input  logic signed [WIDTH-1:0] a,
  input  logic [10:0]             magnitude,
  input  logic                    negative,
  output logic [WIDTH+4:0]        low,
  output logic [WIDTH+4:0]        middle,
  output logic [WIDTH-1:0]        top
);

  logic signed [WIDTH+5:0] low_full;
  logic signed [WIDTH+5:0] middle_full;

  // a x magnitude = low + middle x 32 + top x 1024, with three Booth digits per multiply
  assign low_full    = a * $signed({1'b0, magnitude[4:0]});
  assign middle_full = a * $signed({1'b0, magnitude[9:5]});

  // The +1 that completes each negation is added with the sum
  assign low    = low_full[WIDTH+4:0] ^ {(WIDTH + 5){negative}};
  assign middle = middle_full[WIDTH+4:0] ^ {(WIDTH + 5){negative}};
  assign top    = (a & {WIDTH{magnitude[10]}}) ^ {WIDTH{negative}};

endmodule
