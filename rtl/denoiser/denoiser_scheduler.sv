// Stream scheduling and stage sequencing. When the engine is free and port 0's set has been
// unloaded, the next lane after the one served last that asserts est_avail gets a one-cycle
// grant. The header beat starts the inverse transform, whose first stage takes the following
// 256 lane words one per cycle. Every later stage issues its 256 butterflies back to back once
// the stage before has been written, and the inverse's last stage also waits for the unload of
// the set it writes. Bank sets rotate by one profile set per stream.
module denoiser_scheduler (
  input  logic             clk,
  input  logic             rst_early,
  input  logic             rst_late,

  input  logic [3:0]       est_avail,
  input  logic             est_valid,
  input  logic             est_last,
  input  logic [127:0]     est_data,
  output logic [3:0]       est_grant,

  input  logic             drained,
  input  logic             threshold_soon,
  input  logic [1:0]       pending,

  output logic             issue,
  output logic             lane_issue,
  output logic [7:0]       issue_butterfly,
  output logic [2:0]       issue_position,
  output logic             issue_forward,
  output logic             issue_port,
  output logic [1:0]       issue_read_set,
  output logic [1:0]       issue_write_set,

  output logic [1:0][9:0]  window_start,
  output logic [1:0][10:0] window_length,
  output logic [7:0]       factor,

  output logic             load,
  output logic             load_port,
  output logic [1:0]       load_set,
  output logic [1:0]       load_stream,
  output logic [3:0]       load_shift,
  output logic [9:0]       load_length,

  output logic             expecting_data,
  output logic             busy
);

  typedef enum logic [1:0] {
    Idle,
    Header,
    Run
  } mode_t;

  typedef enum logic [1:0] {
    Inverse,
    Port0,
    Port1
  } transform_t;

  mode_t       mode;
  transform_t  transform;
  logic [2:0]  stage;
  logic [7:0]  butterfly;
  logic        issuing;
  logic [1:0]  profile;
  logic [1:0]  last_served;
  logic [1:0]  stream;
  logic [1:0][3:0] cyclic_shift;
  logic [9:0]  sequence_length;

  logic        grant_ready;
  logic [1:0]  next_lane;
  logic        next_found;
  logic        start_ready;
  logic        stage_end;
  logic [1:0]  read_offset;
  logic [1:0]  write_offset;

  function automatic logic [1:0] add_modulo_three(input logic [1:0] a, input logic [1:0] b);
    logic [2:0] sum;
    sum = 3'(a) + 3'(b);
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : 2'(sum);
  endfunction

  // round-robin choice after the lane served last
  always_comb begin
    next_lane  = last_served;
    next_found = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      if (!next_found && est_avail[2'(last_served + 2'(step))]) begin
        next_lane  = 2'(last_served + 2'(step));
        next_found = 1'b1;
      end
    end
  end

  assign grant_ready = mode == Idle && !pending[0] && next_found;

  always_ff @(posedge clk) begin
    if (rst_early) begin
      est_grant <= '0;
    end else begin
      est_grant <= grant_ready ? 4'(1 << next_lane) : 4'b0000;
    end
  end

  // Sets by stage, as offsets from the profile set: the inverse works in the sets of the last
  // stream's port 0 result and profile and ends in port 1's result set, which becomes the new
  // profile; port 0 ends in profile + 1 and port 1 in profile + 2.
  always_comb begin
    read_offset  = 2'd0;
    write_offset = 2'd0;
    case (transform)
      Inverse: begin
        read_offset  = stage[0] ? 2'd1 : 2'd2;
        write_offset = (stage == 3'd5) ? 2'd0 : (stage[0] ? 2'd2 : 2'd1);
      end
      Port0: begin
        read_offset  = (stage == 3'd1) ? 2'd0 : (stage[0] ? 2'd2 : 2'd1);
        write_offset = stage[0] ? 2'd1 : 2'd2;
      end
      default: begin
        read_offset  = stage[0] ? 2'd0 : 2'd2;
        write_offset = stage[0] ? 2'd2 : 2'd0;
      end
    endcase
  end

  // Port 1's first stage reads only the profile, which nothing writes then, so it follows
  // port 0's last stage without a drain.
  always_comb begin
    start_ready = 1'b0;
    if (mode == Run && !issuing) begin
      case (transform)
        Inverse: start_ready = drained && (stage != 3'd5 || !pending[1]);
        Port0:   start_ready = drained && (stage != 3'd1 || threshold_soon);
        default: start_ready = drained;
      endcase
    end
  end

  assign stage_end = issuing && butterfly == 8'd255;

  always_ff @(posedge clk) begin
    if (rst_late) begin
      mode            <= Idle;
      transform       <= Inverse;
      stage           <= 3'd1;
      butterfly       <= '0;
      issuing         <= 1'b0;
      profile         <= 2'd0;
      last_served     <= 2'd3;
      stream          <= '0;
      window_start    <= '0;
      window_length   <= '0;
      factor          <= '0;
      cyclic_shift    <= '0;
      sequence_length <= '0;
    end else begin
      case (mode)
        Idle: begin
          if (grant_ready) begin
            mode        <= Header;
            last_served <= next_lane;
            stream      <= next_lane;
            profile     <= add_modulo_three(profile, 2'd2);
          end
        end

        Header: begin
          if (est_valid) begin
            window_start[0]  <= est_data[9:0];
            window_length[0] <= est_data[20:10];
            window_start[1]  <= est_data[30:21];
            window_length[1] <= est_data[41:31];
            factor           <= est_data[49:42];
            cyclic_shift[0]  <= est_data[53:50];
            cyclic_shift[1]  <= est_data[57:54];
            sequence_length  <= est_data[67:58];
            mode             <= Run;
            transform        <= Inverse;
            stage            <= 3'd1;
            butterfly        <= 8'd1;
            issuing          <= 1'b1;
          end
        end

        default: begin
          if (issuing) begin
            butterfly <= butterfly + 8'd1;
            if (stage_end) begin
              if (stage != 3'd5) begin
                stage   <= stage + 3'd1;
                issuing <= 1'b0;
              end else if (transform == Inverse) begin
                transform <= Port0;
                stage     <= 3'd1;
                issuing   <= 1'b0;
              end else if (transform == Port0) begin
                transform <= Port1;
                stage     <= 3'd1;
              end else begin
                mode      <= Idle;
                transform <= Inverse;
                stage     <= 3'd1;
                issuing   <= 1'b0;
              end
            end
          end else if (start_ready) begin
            issuing <= 1'b1;
          end
        end
      endcase
    end
  end

  assign lane_issue      = (mode == Header && est_valid)
                           || (mode == Run && issuing && transform == Inverse && stage == 3'd1);
  assign issue           = mode == Run && issuing && !(transform == Inverse && stage == 3'd1);
  assign issue_butterfly = butterfly;
  assign issue_position  = (transform == Inverse) ? 3'd5 - stage : stage - 3'd1;
  assign issue_forward   = transform != Inverse;
  assign issue_port      = transform == Port1;
  assign issue_read_set  = add_modulo_three(profile, read_offset);
  assign issue_write_set = add_modulo_three(profile, write_offset);

  // port descriptor at the first butterfly of a forward transform
  assign load        = issue && issue_forward && stage == 3'd1 && butterfly == 8'd0;
  assign load_port   = issue_port;
  assign load_set    = add_modulo_three(profile, issue_port ? 2'd2 : 2'd1);
  assign load_stream = stream;
  assign load_shift  = cyclic_shift[issue_port];
  assign load_length = sequence_length;

  assign expecting_data = mode == Header || lane_issue;
  assign busy           = mode != Idle || !drained;

  // Lane words must follow the header on consecutive cycles
  logic lane_expected;
  logic lane_expected_last;

  always_ff @(posedge clk) begin
    if (rst_late) begin
      lane_expected      <= 1'b0;
      lane_expected_last <= 1'b0;
    end else begin
      lane_expected      <= lane_issue;
      lane_expected_last <= lane_issue && butterfly == 8'd255;
    end
  end

  // The checks wait for the first reset, since the state is unknown before it
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_late) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_late && checks_armed && lane_expected) begin
      assert (est_valid && est_last == lane_expected_last)
      else $error("lane word missing or misaligned");
    end
  end

endmodule
