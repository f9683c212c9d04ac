// Unload of each port's bins from its bank set, two bins per beat, port 0 first. A port's
// descriptor (set, stream, cyclic shift, SEQ_LEN) is loaded when its forward transform starts
// and becomes pending, with the block exponent, when the transform's last stage has been
// written. A beat is read only while a credit is held; it then passes the cyclic-shift ramp
// (a product stage and a sum stage) into the output registers.
module denoiser_unload (
  input  logic                  clk,
  input  logic                  data_clk,
  input  logic                  rst_early,
  input  logic                  rst_late,

  input  logic                  load,
  input  logic                  load_port,
  input  logic [1:0]            load_set,
  input  logic [1:0]            load_stream,
  input  logic [3:0]            load_shift,
  input  logic [9:0]            load_length,

  input  logic                  peak_valid,
  input  logic                  peak_first,
  input  logic                  peak_last,
  input  logic                  peak_port,
  input  logic [16:0]           peak_value,

  input  logic                  credit,

  output logic                  read_valid,
  output logic [1:0]            read_set,
  output logic [7:0]            read_address,
  output logic [1:0]            read_bank,
  input  logic [2:0][3:0][31:0] bank_data,

  output logic [1:0]            pending,
  output logic [1:0][9:0]       bin_limit,
  output logic                  served,
  output logic [1:0]            served_stream,
  output logic                  credit_wait,
  output logic                  active,

  output logic                  ret_valid,
  output logic [63:0]           ret_data,
  output logic [6:0]            ret_user,
  output logic                  ret_last
);

  // Ramp table indexed by t, with codes 0..3 for magnitudes 0, 1024, 1773 and 2047
  localparam logic [23:0] CosineCode     = 24'b10_01_00_01_10_11_10_01_00_01_10_11;
  localparam logic [11:0] CosineNegative = 12'b000_111_110_000;
  localparam logic [23:0] SineCode       = 24'b01_10_11_10_01_00_01_10_11_10_01_00;
  localparam logic [11:0] SineNegative   = 12'b111_110_000_000;

  function automatic logic [3:0] modulo_twelve(input logic [4:0] value);
    return (value >= 5'd12) ? 4'(value - 5'd12) : 4'(value);
  endfunction

  // A peak of 2^15 or more leaves no exponent with peak << e < 2^15, and gets exponent 0
  function automatic logic [3:0] exponent(input logic [16:0] peak);
    if (peak[16:15] != 2'b00) begin
      return 4'd0;
    end
    for (int b = 14; b >= 0; b--) begin
      if (peak[b]) begin
        return 4'(14 - b);
      end
    end
    return 4'd15;
  endfunction

  function automatic logic signed [27:0] scale(input logic [15:0] value, input logic [1:0] code);
    logic signed [27:0] wide;
    wide = 28'(signed'(value));
    case (code)
      2'd0:    return '0;
      2'd1:    return wide <<< 10;
      2'd2:    return (wide <<< 11) - (wide <<< 8) - (wide <<< 4) - (wide <<< 2) + wide;
      default: return (wide <<< 11) - wide;
    endcase
  endfunction

  // Negations are folded into the adder as inverted operands plus carries
  function automatic logic [15:0] ramp_sum(input logic signed [27:0] a, input logic negate_a,
                                           input logic signed [27:0] b, input logic negate_b);
    logic signed [28:0] sum;
    logic signed [17:0] shifted;
    sum = 29'(signed'(a ^ {28{negate_a}})) + 29'(signed'(b ^ {28{negate_b}}))
          + 29'(negate_a) + 29'(negate_b);
    shifted = 18'(sum >>> 11);
    if (shifted > 18'sd32767) begin
      return 16'h7FFF;
    end else if (shifted < -18'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  // descriptors
  logic [1:0]       descriptor_valid;
  logic [1:0]       descriptor_set [2];
  logic [1:0]       descriptor_stream [2];
  logic [3:0]       descriptor_shift [2];
  logic [9:0]       descriptor_length [2];
  logic [3:0]       descriptor_exponent [2];

  logic [16:0]      peak;
  logic             complete;
  logic             complete_port;

  // unload control
  logic             port;
  logic             running;
  logic [8:0]       beat;
  logic [1:0]       bank;
  logic [1:0]       unload_set;
  logic [3:0]       ramp;
  logic [4:0]       credits;
  logic [8:0]       beats;
  logic             send;
  logic [9:0]       next_bin;
  logic [3:0]       ramp_step;

  // beat pipeline
  logic             fetch_valid;
  logic [1:0]       fetch_set;
  logic [1:0]       fetch_bank;
  logic [1:0][3:0]  fetch_ramp;
  logic             fetch_last;
  logic [6:0]       fetch_user;

  logic             word_valid;
  logic [1:0][31:0] words;
  logic [1:0][3:0]  word_ramp;
  logic             word_last;
  logic [6:0]       word_user;

  logic             product_valid;
  logic signed [27:0] product_real_cosine [2];
  logic signed [27:0] product_imag_sine [2];
  logic signed [27:0] product_imag_cosine [2];
  logic signed [27:0] product_real_sine [2];
  logic [1:0]       product_cosine_negative;
  logic [1:0]       product_sine_negative;
  logic             product_last;
  logic [6:0]       product_user;

  // peak and completion of a forward transform
  always_ff @(posedge clk) begin
    if (rst_late) begin
      peak          <= '0;
      complete      <= 1'b0;
      complete_port <= 1'b0;
    end else begin
      complete <= peak_valid && peak_last;
      if (peak_valid) begin
        peak          <= (peak_first || peak_value > peak) ? peak_value : peak;
        complete_port <= peak_port;
      end
    end
  end

  assign beats     = descriptor_length[port][9:1];
  assign send      = running && credits != 5'd0;
  assign ramp_step = modulo_twelve({descriptor_shift[port], 1'b0});
  assign next_bin  = {beat + 9'd1, 1'b0};

  // Bins 2i and 2i + 1 share address i >> 1 and sit in neighbouring banks
  always_ff @(posedge clk) begin
    if (rst_late) begin
      descriptor_valid <= '0;
      for (int p = 0; p < 2; p++) begin
        descriptor_set[p]      <= '0;
        descriptor_stream[p]   <= '0;
        descriptor_shift[p]    <= '0;
        descriptor_length[p]   <= '0;
        descriptor_exponent[p] <= '0;
      end
      port       <= 1'b0;
      running    <= 1'b0;
      beat       <= '0;
      bank       <= '0;
      unload_set <= '0;
      ramp       <= '0;
    end else begin
      if (load) begin
        descriptor_set[load_port]    <= load_set;
        descriptor_stream[load_port] <= load_stream;
        descriptor_shift[load_port]  <= modulo_twelve({1'b0, load_shift});
        descriptor_length[load_port] <= load_length;
      end

      if (complete) begin
        descriptor_valid[complete_port]    <= 1'b1;
        descriptor_exponent[complete_port] <= exponent(peak);
      end

      if (!running) begin
        if (descriptor_valid[port]) begin
          if (beats == 9'd0) begin
            descriptor_valid[port] <= 1'b0;
            port                   <= ~port;
          end else begin
            running    <= 1'b1;
            beat       <= '0;
            bank       <= '0;
            unload_set <= descriptor_set[port];
            ramp       <= '0;
          end
        end
      end else if (send) begin
        beat <= beat + 9'd1;
        bank <= next_bin[1:0] + next_bin[3:2] + next_bin[5:4] + next_bin[7:6] + next_bin[9:8];
        ramp <= modulo_twelve(5'(ramp) + 5'(ramp_step));
        if (beat == beats - 9'd1) begin
          running                <= 1'b0;
          descriptor_valid[port] <= 1'b0;
          port                   <= ~port;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_late) begin
      served        <= 1'b0;
      served_stream <= '0;
    end else begin
      served        <= complete && complete_port;
      served_stream <= descriptor_stream[1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_late) begin
      credits <= 5'd16;
    end else begin
      credits <= credits + 5'(credit) - 5'(send);
    end
  end

  assign pending      = descriptor_valid;
  assign bin_limit[0] = descriptor_length[0];
  assign bin_limit[1] = descriptor_length[1];
  assign credit_wait  = running && credits == 5'd0;

  assign read_valid   = send;
  assign read_set     = unload_set;
  assign read_address = beat[8:1];
  assign read_bank    = bank;

  always_ff @(posedge clk) begin
    if (rst_late) begin
      fetch_valid <= 1'b0;
      fetch_set   <= '0;
      fetch_bank  <= '0;
      fetch_ramp  <= '0;
      fetch_last  <= 1'b0;
      fetch_user  <= '0;
    end else begin
      fetch_valid   <= send;
      fetch_set     <= unload_set;
      fetch_bank    <= bank;
      fetch_ramp[0] <= ramp;
      fetch_ramp[1] <= modulo_twelve(5'(ramp) + 5'(descriptor_shift[port]));
      fetch_last    <= beat == beats - 9'd1;
      fetch_user    <= {descriptor_exponent[port], port, descriptor_stream[port]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_late) begin
      word_valid    <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      word_valid    <= fetch_valid;
      product_valid <= word_valid;
    end
  end

  assign active = fetch_valid || word_valid || product_valid;

  always_ff @(posedge data_clk) begin
    if (rst_late) begin
      words     <= '0;
      word_ramp <= '0;
      word_last <= 1'b0;
      word_user <= '0;
    end else begin
      words[0]  <= bank_data[fetch_set][fetch_bank];
      words[1]  <= bank_data[fetch_set][2'(fetch_bank + 2'd1)];
      word_ramp <= fetch_ramp;
      word_last <= fetch_last;
      word_user <= fetch_user;
    end
  end

  // ramp products
  always_ff @(posedge data_clk) begin
    if (rst_late) begin
      for (int h = 0; h < 2; h++) begin
        product_real_cosine[h] <= '0;
        product_imag_sine[h]   <= '0;
        product_imag_cosine[h] <= '0;
        product_real_sine[h]   <= '0;
      end
      product_cosine_negative <= '0;
      product_sine_negative   <= '0;
      product_last            <= 1'b0;
      product_user            <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        product_real_cosine[h] <= scale(words[h][31:16], CosineCode[2*word_ramp[h] +: 2]);
        product_imag_sine[h]   <= scale(words[h][15:0], SineCode[2*word_ramp[h] +: 2]);
        product_imag_cosine[h] <= scale(words[h][15:0], CosineCode[2*word_ramp[h] +: 2]);
        product_real_sine[h]   <= scale(words[h][31:16], SineCode[2*word_ramp[h] +: 2]);
        product_cosine_negative[h] <= CosineNegative[word_ramp[h]];
        product_sine_negative[h]   <= SineNegative[word_ramp[h]];
      end
      product_last <= word_last;
      product_user <= word_user;
    end
  end

  // outI = (vI c + vQ s) >>> 11, outQ = (vQ c - vI s) >>> 11
  always_ff @(posedge clk) begin
    if (rst_early) begin
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= product_valid;
    end
  end

  always_ff @(posedge data_clk) begin
    if (rst_late) begin
      ret_data <= '0;
      ret_user <= '0;
      ret_last <= 1'b0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        ret_data[32*h+16 +: 16] <= ramp_sum(product_real_cosine[h], product_cosine_negative[h],
                                            product_imag_sine[h], product_sine_negative[h]);
        ret_data[32*h +: 16]    <= ramp_sum(product_imag_cosine[h], product_cosine_negative[h],
                                            product_real_sine[h], !product_sine_negative[h]);
      end
      ret_user <= product_user;
      ret_last <= product_last;
    end
  end

endmodule
