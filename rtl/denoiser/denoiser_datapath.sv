// Butterfly pipeline shared by the inverse and both forward transforms. A butterfly reads its
// four operands from a bank set (or, in the inverse's first stage, takes the lane word), passes
// the inverse kernel, the three rotators and the forward kernel, and is written to the other
// set 9 cycles after its read. Every pipeline stage carries the butterfly's control, so
// butterflies of different stages and transforms can follow each other without a gap. The
// noise taps of the inverse's last stage and the bins of a forward's last stage are reduced
// per butterfly on the way.
module denoiser_datapath (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  issue,
  input  logic                  lane_issue,
  input  logic [7:0]            issue_butterfly,
  input  logic [2:0]            issue_position,
  input  logic                  issue_forward,
  input  logic                  issue_port,
  input  logic [1:0]            issue_read_set,
  input  logic [1:0]            issue_write_set,
  input  logic [127:0]          lane_word,

  input  logic [1:0][9:0]       window_start,
  input  logic [1:0][10:0]      window_length,
  input  logic [16:0]           threshold,
  input  logic [1:0][9:0]       bin_limit,

  output logic                  read_valid,
  output logic [1:0]            read_set,
  output logic [3:0][7:0]       read_address,
  input  logic [2:0][3:0][31:0] bank_data,
  output logic                  write_valid,
  output logic [1:0]            write_set,
  output logic [3:0][7:0]       write_address,
  output logic [3:0][31:0]      write_data,

  output logic                  noise_valid,
  output logic                  noise_first,
  output logic                  noise_last,
  output logic [18:0]           noise_sum,
  output logic [2:0]            noise_taps,
  output logic                  peak_valid,
  output logic                  peak_first,
  output logic                  peak_last,
  output logic                  peak_port,
  output logic [16:0]           peak_value,

  output logic                  drained,
  output logic                  active
);

  localparam int Last = 10;

  // Butterfly position (digit of span L) is 4 in the inverse's first stage and the forwards'
  // last, 0 in the inverse's last stage and the forwards' first.
  function automatic logic lane_item(input logic forward, input logic [2:0] position);
    return !forward && position == 3'd4;
  endfunction

  function automatic logic mask_item(input logic forward, input logic [2:0] position);
    return forward && position == 3'd0;
  endfunction

  function automatic logic noise_item(input logic forward, input logic [2:0] position);
    return !forward && position == 3'd0;
  endfunction

  function automatic logic peak_item(input logic forward, input logic [2:0] position);
    return forward && position == 3'd4;
  endfunction

  function automatic logic [1:0] digit_sum(input logic [7:0] butterfly);
    return butterfly[1:0] + butterfly[3:2] + butterfly[5:4] + butterfly[7:6];
  endfunction

  // Operand i of a butterfly is location n with digit i inserted at the span's digit position
  function automatic logic [7:0] operand_address(input logic [7:0] butterfly,
                                                 input logic [2:0] position,
                                                 input logic [1:0] operand);
    case (position)
      3'd0:    return butterfly;
      3'd1:    return {butterfly[7:2], operand};
      3'd2:    return {butterfly[7:4], operand, butterfly[3:2]};
      3'd3:    return {butterfly[7:6], operand, butterfly[5:2]};
      default: return {operand, butterfly[7:2]};
    endcase
  endfunction

  function automatic logic [16:0] magnitude(input logic [31:0] word);
    logic [15:0] real_part;
    logic [15:0] imag_part;
    real_part = word[31] ? -word[31:16] : word[31:16];
    imag_part = word[15] ? -word[15:0] : word[15:0];
    return 17'(real_part) + 17'(imag_part);
  endfunction

  function automatic logic [16:0] maximum(input logic [16:0] a, input logic [16:0] b);
    return a > b ? a : b;
  endfunction

  // control pipeline, stage x valid in cycle c_x after the read (c0)
  logic [Last:0] stage_valid;
  logic [7:0]    stage_butterfly [Last+1];
  logic [2:0]    stage_position [Last+1];
  logic [Last:0] stage_forward;
  logic [Last:0] stage_port;
  logic [1:0]    stage_write_set [Last+1];
  logic [1:0]    stage_rotation [Last+1];
  logic [1:0]    gather_rotation;
  logic [1:0]    gather_set;
  logic [3:0]    stage_flags [Last+1];

  logic [1:0]    issue_rotation;
  logic [3:0]    window_flags;

  // data registers
  logic [3:0][31:0] gathered;
  logic [3:0][31:0] operands;
  logic [3:0][16:0] operand_magnitude;
  logic [3:0]       clear;
  logic [3:0][31:0] scaled;
  logic [2:0][11:0] cosine;
  logic [2:0][11:0] sine;
  logic [3:0][31:0] rotated;
  logic [31:0]      first_delay;
  logic [3:0][31:0] transformed;
  logic [3:0][31:0] scattered;

  logic [3:0][16:0] noise_terms;
  logic [3:0]       noise_hits;
  logic [3:0][16:0] peak_terms;
  logic [1:0][16:0] peak_pairs;

  assign issue_rotation = digit_sum(issue_butterfly);

  // issue, stage 0 drives the bank reads
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid[0]         <= 1'b0;
      stage_butterfly[0]     <= '0;
      stage_position[0]      <= '0;
      stage_forward[0]       <= 1'b0;
      stage_port[0]          <= 1'b0;
      stage_write_set[0]     <= '0;
      stage_rotation[0]      <= '0;
      read_set               <= '0;
      stage_flags[0]         <= '0;
      read_address           <= '0;
    end else begin
      stage_valid[0]         <= issue;
      stage_butterfly[0]     <= issue_butterfly;
      stage_position[0]      <= issue_position;
      stage_forward[0]       <= issue_forward;
      stage_port[0]          <= issue_port;
      stage_write_set[0]     <= issue_write_set;
      stage_rotation[0]      <= issue_rotation;
      read_set               <= issue_read_set;
      stage_flags[0]         <= '0;
      for (int b = 0; b < 4; b++) begin
        read_address[b] <= operand_address(issue_butterfly, issue_position, 2'(b) - issue_rotation);
      end
    end
  end

  assign read_valid = stage_valid[0];

  // Lane words enter at stage 1, already in operand order
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid[1]         <= 1'b0;
      stage_butterfly[1]     <= '0;
      stage_position[1]      <= '0;
      stage_forward[1]       <= 1'b0;
      stage_port[1]          <= 1'b0;
      stage_write_set[1]     <= '0;
      stage_rotation[1]      <= '0;
      gather_rotation        <= '0;
      gather_set             <= '0;
      stage_flags[1]         <= '0;
    end else if (lane_issue) begin
      stage_valid[1]         <= 1'b1;
      stage_butterfly[1]     <= issue_butterfly;
      stage_position[1]      <= 3'd4;
      stage_forward[1]       <= 1'b0;
      stage_port[1]          <= 1'b0;
      stage_write_set[1]     <= issue_write_set;
      stage_rotation[1]      <= issue_rotation;
      gather_rotation        <= 2'd0;
      gather_set             <= '0;
      stage_flags[1]         <= '0;
    end else begin
      stage_valid[1]         <= stage_valid[0];
      stage_butterfly[1]     <= stage_butterfly[0];
      stage_position[1]      <= stage_position[0];
      stage_forward[1]       <= stage_forward[0];
      stage_port[1]          <= stage_port[0];
      stage_write_set[1]     <= stage_write_set[0];
      stage_rotation[1]      <= stage_rotation[0];
      gather_rotation        <= stage_rotation[0];
      gather_set             <= read_set;
      stage_flags[1]         <= stage_flags[0];
    end
  end

  // window flags of the taps {i, digitrev(butterfly)}, for noise and forward masking
  always_comb begin
    logic [7:0]       reversed;
    logic [1:0][9:0]  distance;
    logic [1:0][3:0]  in_window;
    reversed = {stage_butterfly[1][1:0], stage_butterfly[1][3:2],
                stage_butterfly[1][5:4], stage_butterfly[1][7:6]};
    for (int p = 0; p < 2; p++) begin
      distance[p] = {2'b00, reversed} - window_start[p];
      for (int i = 0; i < 4; i++) begin
        in_window[p][i] = {1'b0, distance[p][9:8] + 2'(i), distance[p][7:0]} < window_length[p];
      end
    end
    if (stage_forward[1]) begin
      window_flags = in_window[stage_port[1]];
    end else begin
      window_flags = ~(in_window[0] | in_window[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int x = 2; x <= Last; x++) begin
        stage_valid[x]         <= 1'b0;
        stage_butterfly[x]     <= '0;
        stage_position[x]      <= '0;
        stage_forward[x]       <= 1'b0;
        stage_port[x]          <= 1'b0;
        stage_write_set[x]     <= '0;
        stage_rotation[x]      <= '0;
        stage_flags[x]         <= '0;
      end
    end else begin
      for (int x = 2; x <= Last; x++) begin
        stage_valid[x]         <= stage_valid[x-1];
        stage_butterfly[x]     <= stage_butterfly[x-1];
        stage_position[x]      <= stage_position[x-1];
        stage_forward[x]       <= stage_forward[x-1];
        stage_port[x]          <= stage_port[x-1];
        stage_write_set[x]     <= stage_write_set[x-1];
        stage_rotation[x]      <= stage_rotation[x-1];
        stage_flags[x]         <= (x == 2) ? window_flags : stage_flags[x-1];
      end
    end
  end

  assign drained = ~|stage_valid[7:0];
  assign active  = issue | lane_issue | (|stage_valid) | peak_valid;

  // c1: bank set through the read crossbar, or the lane word
  denoiser_crossbar #(
    .GATHER(1'b1)
  ) u_read_crossbar (
    .rotation (gather_rotation),
    .in_words (bank_data[gather_set]),
    .out_words(gathered)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      operands <= '0;
    end else if (lane_item(stage_forward[1], stage_position[1])) begin
      operands <= lane_word;
    end else begin
      operands <= gathered;
    end
  end

  // c2..c3: inverse kernel, or the threshold mask of a forward's first stage
  always_ff @(posedge clk) begin
    if (rst) begin
      operand_magnitude <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        operand_magnitude[i] <= magnitude(operands[i]);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      clear[i] = mask_item(stage_forward[3], stage_position[3])
                 && !(stage_flags[3][i] && operand_magnitude[i] > threshold);
    end
  end

  denoiser_kernel #(
    .INVERSE(1'b1)
  ) u_inverse_kernel (
    .clk     (clk),
    .rst     (rst),
    .bypass  (stage_forward[2]),
    .clear   (clear),
    .operands(operands),
    .results (scaled)
  );

  // c4..c5: rotators on operands 1..3
  denoiser_twiddle u_twiddle (
    .clk     (clk),
    .rst     (rst),
    .advance (stage_valid[1]),
    .offset  (stage_butterfly[1]),
    .position(stage_position[1]),
    .forward (stage_forward[1]),
    .cosine  (cosine),
    .sine    (sine)
  );

  for (genvar m = 1; m < 4; m++) begin : g_rotator
    denoiser_rotator u_rotator (
      .clk   (clk),
      .rst   (rst),
      .value (scaled[m]),
      .cosine(cosine[m-1]),
      .sine  (sine[m-1]),
      .result(rotated[m])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_delay <= '0;
      rotated[0]  <= '0;
    end else begin
      first_delay <= scaled[0];
      rotated[0]  <= first_delay;
    end
  end

  // c6..c7: forward kernel
  denoiser_kernel #(
    .INVERSE(1'b0)
  ) u_forward_kernel (
    .clk     (clk),
    .rst     (rst),
    .bypass  (!stage_forward[6]),
    .clear   (4'b0000),
    .operands(rotated),
    .results (transformed)
  );

  // c6..c7: noise taps of the inverse's last stage
  always_ff @(posedge clk) begin
    if (rst) begin
      noise_terms <= '0;
      noise_hits  <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        noise_hits[i]  <= stage_valid[6] && noise_item(stage_forward[6], stage_position[6])
                          && stage_flags[6][i];
        noise_terms[i] <= magnitude(rotated[i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      noise_valid <= 1'b0;
      noise_first <= 1'b0;
      noise_last  <= 1'b0;
      noise_sum   <= '0;
      noise_taps  <= '0;
    end else begin
      noise_valid <= stage_valid[7] && noise_item(stage_forward[7], stage_position[7]);
      noise_first <= stage_butterfly[7] == 8'd0;
      noise_last  <= stage_butterfly[7] == 8'd255;
      noise_sum   <= (noise_hits[0] ? 19'(noise_terms[0]) : 19'd0)
                   + (noise_hits[1] ? 19'(noise_terms[1]) : 19'd0)
                   + (noise_hits[2] ? 19'(noise_terms[2]) : 19'd0)
                   + (noise_hits[3] ? 19'(noise_terms[3]) : 19'd0);
      noise_taps  <= 3'(noise_hits[0]) + 3'(noise_hits[1]) + 3'(noise_hits[2]) + 3'(noise_hits[3]);
    end
  end

  // c8: write crossbar
  denoiser_crossbar #(
    .GATHER(1'b0)
  ) u_write_crossbar (
    .rotation (stage_rotation[8]),
    .in_words (transformed),
    .out_words(scattered)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      write_data    <= '0;
      write_address <= '0;
    end else begin
      write_data <= scattered;
      for (int b = 0; b < 4; b++) begin
        write_address[b] <= operand_address(stage_butterfly[8], stage_position[8],
                                            2'(b) - stage_rotation[8]);
      end
    end
  end

  assign write_valid = stage_valid[9];
  assign write_set   = stage_write_set[9];

  // c8..c10: largest |I| + |Q| of the bins below SEQ_LEN in a forward's last stage
  always_ff @(posedge clk) begin
    if (rst) begin
      peak_terms <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (stage_valid[8] && peak_item(stage_forward[8], stage_position[8])
            && {2'(i), stage_butterfly[8]} < bin_limit[stage_port[8]]) begin
          peak_terms[i] <= magnitude(transformed[i]);
        end else begin
          peak_terms[i] <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      peak_pairs <= '0;
    end else begin
      peak_pairs[0] <= maximum(peak_terms[0], peak_terms[1]);
      peak_pairs[1] <= maximum(peak_terms[2], peak_terms[3]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      peak_valid <= 1'b0;
      peak_first <= 1'b0;
      peak_last  <= 1'b0;
      peak_port  <= 1'b0;
      peak_value <= '0;
    end else begin
      peak_valid <= stage_valid[10] && peak_item(stage_forward[10], stage_position[10]);
      peak_first <= stage_butterfly[10] == 8'd0;
      peak_last  <= stage_butterfly[10] == 8'd255;
      peak_port  <= stage_port[10];
      peak_value <= maximum(peak_pairs[0], peak_pairs[1]);
    end
  end

  // Read-to-write latency of every bank stage, at most 11 cycles. The stamps wrap at 16, which
  // is far above the pipeline depth.
  logic [3:0] cycle_count;
  logic [3:0] first_read_cycle;

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_count      <= '0;
      first_read_cycle <= '0;
    end else begin
      cycle_count <= cycle_count + 4'd1;
      if (read_valid && stage_butterfly[0] == 8'd0) begin
        first_read_cycle <= cycle_count;
      end
    end
  end

  // The checks wait for the first reset, since the state is unknown before it
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && checks_armed && write_valid && stage_butterfly[9] == 8'd0
        && !lane_item(stage_forward[9], stage_position[9])) begin
      assert (4'(cycle_count - first_read_cycle) <= 4'd11)
      else $error("bank read to write took %0d cycles", 4'(cycle_count - first_read_cycle));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && checks_armed && lane_issue) begin
      assert (!stage_valid[0])
      else $error("lane word collides with a bank read in the butterfly pipeline");
    end
  end

endmodule
