// Estimate bus switch in front of the denoiser. A grant selects its lane's bus, and the
// selection holds until that lane's last word has passed. A grant that arrives before then is
// kept and takes over right after the last word.
module lane_switch (
  input  logic               clk,
  input  logic               rst,
  input  logic [3:0]         grant,
  input  logic [3:0]         bus_valid,
  input  logic [3:0][127:0]  bus_data,
  input  logic [3:0]         bus_last,
  output logic               est_valid,
  output logic [127:0]       est_data,
  output logic               est_last
);

  // Selections are one-hot, so each select bit drives its own bus gating without a decoder
  logic [3:0]   select;
  logic [3:0]   waiting;
  logic         finished;
  logic         selected_valid;
  logic         selected_last;
  logic [127:0] selected_data;

  assign selected_valid = |(select & bus_valid);
  assign selected_last  = |(select & bus_last);
  assign finished       = selected_valid & selected_last;

  always_comb begin
    selected_data = '0;
    for (int n = 0; n < 4; n++) begin
      selected_data = selected_data | (bus_data[n] & {128{select[n]}});
    end
  end

  // selection
  always_ff @(posedge clk) begin
    if (rst) begin
      select  <= 4'd0;
      waiting <= 4'd0;
    end else if (|grant & |select & ~finished) begin
      waiting <= grant;
    end else if (|grant) begin
      select  <= grant;
      waiting <= 4'd0;
    end else if (finished) begin
      select  <= waiting;
      waiting <= 4'd0;
    end
  end

  // register in front of the denoiser
  always_ff @(posedge clk) begin
    if (rst) begin
      est_valid <= 1'b0;
      est_data  <= '0;
      est_last  <= 1'b0;
    end else begin
      est_valid <= selected_valid;
      est_data  <= selected_data;
      est_last  <= selected_valid & selected_last;
    end
  end

endmodule
