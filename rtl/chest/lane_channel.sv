// Channel register between a lane and the switch
module lane_channel (
  input  logic         clk,
  input  logic         rst,
  input  logic         lane_valid,
  input  logic [127:0] lane_data,
  input  logic         lane_last,
  input  logic         lane_avail,
  output logic         lane_grant,
  output logic         bus_valid,
  output logic [127:0] bus_data,
  output logic         bus_last,
  output logic         bus_avail,
  input  logic         bus_grant
);

  // towards the switch
  always_ff @(posedge clk) begin
    if (rst) begin
      bus_valid <= 1'b0;
      bus_data  <= '0;
      bus_last  <= 1'b0;
      bus_avail <= 1'b0;
    end else begin
      bus_valid <= lane_valid;
      bus_data  <= lane_data;
      bus_last  <= lane_last;
      bus_avail <= lane_avail;
    end
  end

  // towards the lane
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_grant <= 1'b0;
    end else begin
      lane_grant <= bus_grant;
    end
  end

endmodule
