// Self-checking top-level testbench of dufourspitze-chest
module chest_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_RES = 64;
  localparam int MAX_RE = 1 << 17;
  localparam int MAX_BEAT = 1 << 15;
  localparam int MAX_FAIL_LINES = 60;
  localparam real RING_PERIOD = 10.0;
  // Core reset minimum, in clk cycles: it outlasts the ring side's clearing of its
  // acknowledge when both resets fall together
  localparam real CORE_RESET_MIN = 48.0;

  // One playlist entry is a run of RE lines ending with in_last
  typedef struct packed {
    int res;
    int first;
    int last;
    bit scored;
  } entry_t;

  typedef struct packed {
    logic [7:0] b0;
    logic [7:0] b1;
    logic [7:0] b2;
    logic [7:0] e0;
    logic [7:0] e1;
    logic [7:0] e2;
    logic [7:0] m2;
    bit optional;
    int id;
  } frame_t;

  // Ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [3:0] ing_valid = '0;
  logic [31:0] ing_data [4] = '{default: '0};
  logic [3:0] ing_sym = '0;
  logic [3:0] ing_last = '0;
  logic [3:0] ing_ready;
  logic eg_tvalid;
  logic [63:0] eg_tdata;
  logic [6:0] eg_tuser;
  logic eg_tlast;
  logic eg_tready = 1'b0;
  logic [7:0] ring_in = '0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_out;
  logic ring_out_valid;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  chest dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ing0_valid(ing_valid[0]),
    .ing0_data(ing_data[0]),
    .ing0_sym(ing_sym[0]),
    .ing0_last(ing_last[0]),
    .ing0_ready(ing_ready[0]),
    .ing1_valid(ing_valid[1]),
    .ing1_data(ing_data[1]),
    .ing1_sym(ing_sym[1]),
    .ing1_last(ing_last[1]),
    .ing1_ready(ing_ready[1]),
    .ing2_valid(ing_valid[2]),
    .ing2_data(ing_data[2]),
    .ing2_sym(ing_sym[2]),
    .ing2_last(ing_last[2]),
    .ing2_ready(ing_ready[2]),
    .ing3_valid(ing_valid[3]),
    .ing3_data(ing_data[3]),
    .ing3_sym(ing_sym[3]),
    .ing3_last(ing_last[3]),
    .ing3_ready(ing_ready[3]),
    .eg_tvalid(eg_tvalid),
    .eg_tdata(eg_tdata),
    .eg_tuser(eg_tuser),
    .eg_tlast(eg_tlast),
    .eg_tready(eg_tready),
    .ring_in(ring_in),
    .ring_in_valid(ring_in_valid),
    .ring_out(ring_out),
    .ring_out_valid(ring_out_valid),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run options
  string test_name = "workload";
  string case_name = "";
  int seed = 1;
  real period_ns = 0.941;
  int fail_count = 0;
  longint cycle = 0;
  longint progress = 0;

  function automatic void fail(string what);
    fail_count++;
    if (fail_count <= MAX_FAIL_LINES)
      $display("BENCH FAIL %0.3f ns: %s", $realtime, what);
  endfunction

  function automatic void note(string what);
    $display("note %0.3f ns: %s", $realtime, what);
  endfunction

  // Clocks
  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // The ring clock starts at an odd offset so that its edges drift against clk
  initial begin
    #3.337;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  realtime clk_edge_time = 0.0;
  realtime ring_edge_time = 0.0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    clk_edge_time = $realtime;
  end

  always @(posedge ring_clk)
    ring_edge_time = $realtime;

  // Case data
  logic [31:0] counts [0:8];
  logic [255:0] settings_mem [0:4*MAX_RES-1];
  logic [35:0] ing_mem [0:4*MAX_RE-1];
  logic [71:0] egr_mem [0:4*MAX_BEAT-1];
  int res_total = 0;
  int re_count [4] = '{default: 0};
  int beat_count [4] = '{default: 0};
  int res_first [4][MAX_RES+1];
  int slot_first [4][MAX_RES+1];
  int slot_total [4] = '{default: 0};
  bit case_loaded = 1'b0;

  task automatic load_case(string name);
    string dir;
    dir = {"tests/cases/", name, "/"};
    for (int i = 0; i < 9; i++)
      counts[i] = 32'hFFFF_FFFF;
    $readmemh({dir, "counts.hex"}, counts);
    for (int i = 0; i < 9; i++)
      if (counts[i] === 32'hFFFF_FFFF || $isunknown(counts[i])) begin
        fail($sformatf("%scounts.hex is missing or has fewer than 9 lines", dir));
        return;
      end
    res_total = counts[0];
    if (res_total < 1 || res_total > MAX_RES) begin
      fail($sformatf("case %s has %0d resources, the bench takes 1 to %0d", name, res_total, MAX_RES));
      return;
    end
    for (int n = 0; n < 4; n++) begin
      re_count[n] = counts[1 + n];
      beat_count[n] = counts[5 + n];
      if (re_count[n] > MAX_RE || beat_count[n] > MAX_BEAT) begin
        fail($sformatf("case %s stream %0d is larger than the bench's memories", name, n));
        return;
      end
    end
    for (int i = 0; i < 4 * MAX_RES; i++)
      settings_mem[i] = 'x;
    $readmemh({dir, "settings.hex"}, settings_mem);
    for (int i = 0; i < 4 * res_total; i++)
      if ($isunknown(settings_mem[i])) begin
        fail($sformatf("%ssettings.hex has no line %0d", dir, i));
        return;
      end
    for (int n = 0; n < 4; n++) begin
      if (re_count[n] != 0) begin
        ing_mem[n*MAX_RE + re_count[n] - 1] = 'x;
        $readmemh($sformatf("%sing%0d.hex", dir, n), ing_mem, n * MAX_RE);
        if ($isunknown(ing_mem[n*MAX_RE + re_count[n] - 1]))
          fail($sformatf("%sing%0d.hex is shorter than %0d lines", dir, n, re_count[n]));
      end
      if (beat_count[n] != 0) begin
        egr_mem[n*MAX_BEAT + beat_count[n] - 1] = 'x;
        $readmemh($sformatf("%segr%0d.hex", dir, n), egr_mem, n * MAX_BEAT);
        if ($isunknown(egr_mem[n*MAX_BEAT + beat_count[n] - 1]))
          fail($sformatf("%segr%0d.hex is shorter than %0d lines", dir, n, beat_count[n]));
      end
    end
    if (fail_count != 0)
      return;

    // Resources end at in_last
    for (int n = 0; n < 4; n++) begin
      int r;
      r = 0;
      res_first[n][0] = 0;
      for (int i = 0; i < re_count[n]; i++)
        if (ing_mem[n*MAX_RE + i][33]) begin
          r++;
          if (r <= res_total)
            res_first[n][r] = i + 1;
        end
      if (r != res_total || (re_count[n] != 0 && !ing_mem[n*MAX_RE + re_count[n] - 1][33]))
        fail($sformatf("stream %0d of case %s has %0d resources ending in in_last, counts.hex says %0d",
                       n, name, r, res_total));
    end

    // Each output slot is port 0 then port 1 of one resource
    for (int n = 0; n < 4; n++) begin
      int k;
      int lasts;
      k = 0;
      lasts = 0;
      slot_first[n][0] = 0;
      for (int i = 0; i < beat_count[n]; i++) begin
        logic [71:0] beat;
        beat = egr_mem[n*MAX_BEAT + i];
        if (beat[65:64] != n[1:0])
          fail($sformatf("egr%0d.hex line %0d names stream %0d", n, i, beat[65:64]));
        if (beat[71]) begin
          lasts++;
          if (lasts % 2 == 0) begin
            k++;
            if (k <= MAX_RES)
              slot_first[n][k] = i + 1;
          end
        end
      end
      slot_total[n] = k;
      if (lasts % 2 != 0 || (beat_count[n] != 0 && !egr_mem[n*MAX_BEAT + beat_count[n] - 1][71]))
        fail($sformatf("egr%0d.hex does not end with port 1's last beat", n));
      if (k > res_total)
        fail($sformatf("egr%0d.hex holds %0d resources, more than the %0d sent", n, k, res_total));
    end
    case_loaded = (fail_count == 0);
  endtask

  // Lane register map
  function automatic int lane_hop(int n);
    return n < 2 ? n + 1 : n + 2;
  endfunction

  function automatic logic [7:0] lane_mask(int a);
    case (a)
      'h02: return 8'h07;
      'h04, 'h06, 'h09, 'h0B, 'h0D, 'h0F, 'h11, 'h15: return 8'h03;
      'h07, 'h19, 'h1A: return 8'h0F;
      'h13, 'h17: return 8'h07;
      'h03, 'h05, 'h08, 'h0A, 'h0C, 'h0E, 'h10, 'h12, 'h14, 'h16, 'h18: return 8'hFF;
      default: return 8'h00;
    endcase
  endfunction

  function automatic logic [7:0] lane_default(int a);
    case (a)
      'h00: return 8'h1A;
      'h02: return 8'h04;
      'h03: return 8'h18;
      'h04: return 8'h03;
      'h05: return 8'h13;
      'h06: return 8'h03;
      'h08, 'h0A, 'h0C, 'h0E: return 8'h01;
      'h12, 'h16, 'h18: return 8'h40;
      'h15: return 8'h02;
      'h1A: return 8'h06;
      default: return 8'h00;
    endcase
  endfunction

  function automatic logic [255:0] default_set();
    logic [255:0] set;
    set = '0;
    for (int a = 2; a <= 26; a++)
      set[8*a +: 8] = lane_default(a);
    return set;
  endfunction

  function automatic int field10(logic [255:0] set, int a);
    return int'({set[8*a+9 -: 2], set[8*a +: 8]});
  endfunction

  function automatic logic [255:0] put10(logic [255:0] set, int a, int value);
    set[8*a +: 8] = value[7:0];
    set[8*a+8 +: 8] = {5'b0, value[10:8]};
    return set;
  endfunction

  // Settings outside their ranges: each must make the resource drop
  function automatic logic [255:0] make_invalid(logic [255:0] set, int variant);
    case (variant % 12)
      0: set[8*2 +: 8] = 8'h00;
      1: set[8*2 +: 8] = 8'h05;
      2: set[8*7 +: 8] = 8'h0C;
      3: set[8*3 +: 8] = set[8*3 +: 8] | 8'h01;
      4: set = put10(set, 5, 0);
      5: set = put10(set, 8, field10(set, 5));
      6: set[8*25 +: 8] = 8'h0C;
      7: set = put10(set, 22, 1025);
      8: set = put10(set, 3, 796);
      9: set[8*26 +: 8] = 8'h0F;
      10: set = put10(set, 5, field10(set, 3) + 2);
      default: set = put10(set, 18, 2047);
    endcase
    return set;
  endfunction

  // Ring driver and monitor
  frame_t ring_tx_q [$];
  frame_t ring_raw_q [$];
  frame_t ring_exp_q [$];
  frame_t ring_cur;
  int ring_phase = 0;
  bit ring_cur_raw = 1'b0;
  bit ring_hold = 1'b0;
  bit ring_mon_on = 1'b0;
  int ring_gap_pct = 0;
  int ring_next_id = 0;
  int ring_done_id = 0;
  logic [7:0] ring_value [int];
  bit ring_lost [int];
  realtime ring_sent_time [int];
  logic [7:0] ring_rx [3];
  int ring_rx_n = 0;

  always @(negedge ring_clk) begin
    case (ring_phase)
      0: begin
        bit sending;
        sending = 1'b1;
        if (ring_raw_q.size() != 0) begin
          ring_cur = ring_raw_q.pop_front();
          ring_cur_raw = 1'b1;
        end else if (!ring_hold && ring_tx_q.size() != 0 &&
                     (ring_gap_pct == 0 || $urandom_range(0, 99) >= ring_gap_pct)) begin
          ring_cur = ring_tx_q.pop_front();
          ring_cur_raw = 1'b0;
          ring_exp_q.push_back(ring_cur);
          ring_sent_time[ring_cur.id] = $realtime;
        end else begin
          sending = 1'b0;
        end
        if (sending) begin
          ring_in <= ring_cur.b0;
          ring_in_valid <= 1'b1;
          ring_phase = 1;
        end else begin
          ring_in <= '0;
          ring_in_valid <= 1'b0;
        end
      end
      1: begin
        ring_in <= ring_cur.b1;
        ring_phase = 2;
      end
      2: begin
        ring_in <= ring_cur.b2;
        ring_phase = 3;
      end
      default: begin
        ring_in <= '0;
        ring_in_valid <= 1'b0;
        ring_phase = 0;
      end
    endcase
  end

  function automatic void ring_frame_back();
    frame_t f;
    forever begin
      if (ring_exp_q.size() == 0) begin
        fail($sformatf("ring_out returned an unexpected frame %02x %02x %02x",
                       ring_rx[0], ring_rx[1], ring_rx[2]));
        return;
      end
      f = ring_exp_q.pop_front();
      if (ring_rx[0] === f.e0 && ring_rx[1] === f.e1 && ((ring_rx[2] ^ f.e2) & f.m2) === 8'h00)
        break;
      if (f.optional) begin
        ring_lost[f.id] = 1'b1;
        ring_done_id = f.id + 1;
        continue;
      end
      fail($sformatf("ring frame %0d came back as %02x %02x %02x, expected %02x %02x %02x (mask %02x)",
                     f.id, ring_rx[0], ring_rx[1], ring_rx[2], f.e0, f.e1, f.e2, f.m2));
      break;
    end
    ring_value[f.id] = ring_rx[2];
    ring_done_id = f.id + 1;
    progress++;
  endfunction

  always @(negedge ring_clk) begin
    if (!ring_mon_on) begin
      ring_rx_n = 0;
    end else if (ring_out_valid) begin
      if (ring_rx_n < 3)
        ring_rx[ring_rx_n] = ring_out;
      ring_rx_n++;
      if (ring_rx_n == 3)
        ring_frame_back();
      else if (ring_rx_n == 4)
        fail("a frame on ring_out is longer than three bytes");
    end else begin
      if (ring_rx_n != 0 && ring_rx_n < 3)
        fail($sformatf("a frame on ring_out has only %0d bytes", ring_rx_n));
      ring_rx_n = 0;
    end
  end

  // Frames that a ring reset cut off are never answered
  function automatic void ring_flush();
    while (ring_exp_q.size() != 0) begin
      frame_t f;
      f = ring_exp_q.pop_front();
      ring_lost[f.id] = 1'b1;
      ring_done_id = f.id + 1;
    end
    ring_rx_n = 0;
  endfunction

  task automatic ring_frame(input int hop, input bit rd, input bit done, input logic [7:0] addr,
                            input logic [7:0] data, input logic [7:0] expected, input logic [7:0] mask,
                            input bit optional, output int id);
    frame_t f;
    f.b0 = {3'(hop), rd, done, 3'b000};
    f.b1 = addr;
    f.b2 = data;
    f.e1 = addr;
    if (done) begin
      f.e0 = f.b0;
      f.e2 = data;
      f.m2 = 8'hFF;
    end else if (hop < 6) begin
      f.e0 = {3'b000, rd, 1'b1, 3'b000};
      f.e2 = rd ? expected : data;
      f.m2 = rd ? mask : 8'hFF;
    end else begin
      f.e0 = {3'(hop - 6), rd, 1'b0, 3'b000};
      f.e2 = data;
      f.m2 = 8'hFF;
    end
    f.optional = optional;
    f.id = ring_next_id;
    ring_next_id++;
    id = f.id;
    ring_tx_q.push_back(f);
  endtask

  task automatic ring_write(int hop, logic [7:0] addr, logic [7:0] data);
    int id;
    ring_frame(hop, 1'b0, 1'b0, addr, data, 8'h00, 8'h00, 1'b0, id);
  endtask

  task automatic ring_check(int hop, logic [7:0] addr, logic [7:0] expected, logic [7:0] mask = 8'hFF);
    int id;
    ring_frame(hop, 1'b1, 1'b0, addr, 8'h00, expected, mask, 1'b0, id);
  endtask

  task automatic ring_wait(int id);
    while (ring_done_id <= id)
      @(negedge ring_clk);
  endtask

  task automatic ring_read(input int hop, input logic [7:0] addr, output logic [7:0] value);
    int id;
    ring_frame(hop, 1'b1, 1'b0, addr, 8'h00, 8'h00, 8'h00, 1'b0, id);
    ring_wait(id);
    value = ring_lost.exists(id) ? 8'hxx : ring_value[id];
  endtask

  task automatic ring_idle();
    while (ring_tx_q.size() != 0 || ring_raw_q.size() != 0 || ring_done_id != ring_next_id)
      @(negedge ring_clk);
  endtask

  // Staging registers as software last wrote them
  logic [7:0] staging [4][32];

  // With +convergence the lanes have CONV_THR at 0x3E and CONV_FLAG at 0x3F
  bit convergence = 1'b0;
  logic [7:0] conv_thr [4];

  function automatic void staging_defaults(int n);
    for (int a = 0; a < 32; a++)
      staging[n][a] = lane_default(a) & lane_mask(a);
    conv_thr[n] = 8'h40;
  endfunction

  task automatic stage_set(int n, logic [255:0] set);
    for (int a = 2; a <= 26; a++) begin
      logic [7:0] value;
      value = set[8*a +: 8] & lane_mask(a);
      if (staging[n][a] !== value) begin
        ring_write(lane_hop(n), 8'(a), set[8*a +: 8]);
        staging[n][a] = value;
      end
    end
  endtask

  task automatic apply_set(int n);
    logic [7:0] value;
    ring_write(lane_hop(n), 8'h01, 8'h01);
    for (int i = 0; i < 64; i++) begin
      ring_read(lane_hop(n), 8'h01, value);
      if (value === 8'h00)
        return;
      if (value !== 8'h01) begin
        fail($sformatf("lane %0d APPLY reads %02x", n, value));
        return;
      end
    end
    fail($sformatf("lane %0d APPLY stays pending", n));
  endtask

  task automatic check_staging(int n);
    for (int a = 2; a <= 26; a++)
      ring_check(lane_hop(n), 8'(a), staging[n][a]);
  endtask

  // Settings keepers: the set of the next entry goes in while the current one is captured
  bit keeper_on [4] = '{default: 1'b0};
  bit keeper_decoy = 1'b0;
  bit set_ok [4] = '{default: 1'b1};
  int set_need [4] = '{default: -1};
  int keeper_variant [4] = '{default: 0};

  task automatic keeper(int n);
    forever begin
      while (set_ok[n] || !keeper_on[n])
        @(negedge ring_clk);
      if (set_need[n] >= 0) begin
        logic [255:0] set;
        set = settings_mem[set_need[n]*4 + n];
        if (keeper_decoy) begin
          stage_set(n, make_invalid(set, keeper_variant[n]));
          apply_set(n);
        end
        stage_set(n, set);
        apply_set(n);
        if (keeper_decoy) begin
          stage_set(n, make_invalid(set, keeper_variant[n] + 5));
          keeper_variant[n]++;
        end
      end
      set_ok[n] = 1'b1;
    end
  endtask

  // Scoreboard: one queue of expected output slots per stream
  int sb_q [4][$];
  int sb_slot [4] = '{default: -1};
  int sb_ptr [4] = '{default: 0};
  int sb_beats [4] = '{default: 0};
  int sb_slots_done [4] = '{default: 0};
  int sb_served [4] = '{default: 0};
  int sb_ports [4] = '{default: 0};
  int sb_fifo_beats = 0;
  longint slot_done_cycle [4][4*MAX_RES];
  int slot_errors [4] = '{default: 0};
  bit sb_mapped = 1'b0;

  function automatic void sb_push(int n, int res);
    if (res >= slot_total[n])
      fail($sformatf("stream %0d resource %0d has no output in the case", n, res));
    else
      sb_q[n].push_back(res);
  endfunction

  function automatic void sb_clear();
    for (int n = 0; n < 4; n++) begin
      sb_q[n].delete();
      sb_slot[n] = -1;
      sb_served[n] = 0;
      slot_errors[n] = 0;
    end
    for (int n = 0; n < 4; n++)
      sb_ports[n] = 0;
  endfunction

  // Energy of each output slot's estimates per stream and port, with the block exponent taken out
  real eg_energy [4][MAX_RES][2];

  function automatic void add_energy(int n, int slot, logic [71:0] beat);
    real scale;
    if (slot >= MAX_RES)
      return;
    scale = 1.0 / real'(longint'(1) << (2 * int'(beat[70:67])));
    for (int k = 0; k < 4; k++) begin
      real value;
      value = real'($signed(beat[16*k +: 16]));
      eg_energy[n][slot][beat[66]] += value * value * scale;
    end
  endfunction

  function automatic void sb_beat(logic [71:0] beat);
    int n;
    logic [71:0] expected;
    n = int'(beat[65:64]);
    sb_beats[n]++;
    progress++;
    if (sb_slot[n] < 0) begin
      if (sb_q[n].size() == 0) begin
        fail($sformatf("egress beat for stream %0d with nothing expected: last %0b user %02x data %016x",
                       n, beat[71], beat[70:64], beat[63:0]));
        return;
      end
      sb_slot[n] = sb_q[n].pop_front();
      sb_ptr[n] = slot_first[n][sb_slot[n]];
    end
    expected = egr_mem[n*MAX_BEAT + sb_ptr[n]];
    add_energy(n, sb_slot[n], beat);
    if (beat !== expected)
      slot_errors[n]++;
    if (beat !== expected && slot_errors[n] <= 4)
      fail($sformatf("stream %0d resource %0d beat %0d: got last %0b user %02x data %016x, expected last %0b user %02x data %016x",
                     n, sb_slot[n], sb_ptr[n] - slot_first[n][sb_slot[n]], beat[71], beat[70:64], beat[63:0],
                     expected[71], expected[70:64], expected[63:0]));
    if (beat[71])
      sb_ports[n]++;
    sb_ptr[n]++;
    if (sb_ptr[n] == slot_first[n][sb_slot[n] + 1]) begin
      if (sb_slots_done[n] < 4 * MAX_RES)
        slot_done_cycle[n][sb_slots_done[n]] = cycle;
      sb_slots_done[n]++;
      sb_served[n]++;
      if (slot_errors[n] != 0)
        fail($sformatf("stream %0d resource %0d: %0d of %0d beats differ", n, sb_slot[n], slot_errors[n],
                       slot_first[n][sb_slot[n] + 1] - slot_first[n][sb_slot[n]]));
      slot_errors[n] = 0;
      sb_slot[n] = -1;
    end
  endfunction

  function automatic bit sb_empty();
    for (int n = 0; n < 4; n++)
      if (sb_slot[n] >= 0 || sb_q[n].size() != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // Ingress drivers
  entry_t play_q [4][$];
  entry_t drv_ent [4];
  bit drv_active [4] = '{default: 1'b0};
  bit drv_first [4] = '{default: 1'b0};
  int drv_pos [4] = '{default: 0};
  bit drv_valid [4] = '{default: 1'b0};
  logic [35:0] drv_line [4] = '{default: '0};
  bit drv_ready_seen [4] = '{default: 1'b0};
  bit drv_pause [4] = '{default: 1'b1};
  int drv_gap_pct [4] = '{default: 0};
  int drv_burst [4] = '{default: 0};
  int drv_hold_pos [4] = '{default: -1};
  longint drv_hold_cycle [4] = '{default: 0};
  longint drv_xfers [4] = '{default: 0};
  int ent_started [4] = '{default: 0};
  int ent_finished [4] = '{default: 0};
  longint ent_last_cycle [4] = '{default: 0};
  realtime ent_last_time [4] = '{default: 0.0};
  bit abort_req [4] = '{default: 1'b0};
  int abort_mode [4] = '{default: 0};
  bit remainder [4] = '{default: 1'b0};
  int exp_drops [4] = '{default: 0};
  bit drop_slack [4] = '{default: 1'b0};
  realtime first_xfer_after [4] = '{default: 0.0};
  bit watch_first_xfer [4] = '{default: 1'b0};

  function automatic void ingress_taken(int n);
    logic [35:0] line;
    line = ing_mem[n*MAX_RE + drv_pos[n]];
    drv_xfers[n]++;
    progress++;
    if (watch_first_xfer[n]) begin
      first_xfer_after[n] = $realtime;
      watch_first_xfer[n] = 1'b0;
    end
    if (remainder[n]) begin
      exp_drops[n]++;
      remainder[n] = 1'b0;
    end
    if (drv_first[n]) begin
      drv_first[n] = 1'b0;
      ent_started[n]++;
      if (drv_ent[n].scored)
        sb_push(n, drv_ent[n].res);
      if (keeper_on[n]) begin
        set_need[n] = play_q[n].size() != 0 ? play_q[n][0].res : -1;
        set_ok[n] = set_need[n] < 0;
      end
    end
    drv_pos[n]++;
    if (drv_pos[n] == drv_ent[n].last) begin
      if (!line[33])
        fail($sformatf("stream %0d entry ended without in_last", n));
      drv_active[n] = 1'b0;
      ent_finished[n]++;
      ent_last_cycle[n] = cycle;
      ent_last_time[n] = $realtime;
    end
  endfunction

  // A core reset cuts the entry in flight: it is skipped, kept as a remainder or sent again
  function automatic void ingress_abort(int n);
    if (ing_ready[n] !== 1'b0)
      fail($sformatf("ing%0d_ready is still high after the third clk edge of the core reset", n));
    if (drv_active[n]) begin
      if (drv_first[n]) begin
        play_q[n].push_front(drv_ent[n]);
        drv_active[n] = 1'b0;
      end else if (abort_mode[n] == 0) begin
        drv_active[n] = 1'b0;
      end else begin
        drv_ent[n].scored = 1'b0;
        remainder[n] = 1'b1;
      end
    end
    drv_valid[n] = 1'b0;
    drv_pause[n] = 1'b1;
    abort_req[n] = 1'b0;
  endfunction

  function automatic void ingress_next(int n);
    drv_valid[n] = 1'b0;
    if (drv_pause[n])
      return;
    if (!drv_active[n]) begin
      if (play_q[n].size() == 0)
        return;
      drv_ent[n] = play_q[n].pop_front();
      drv_pos[n] = drv_ent[n].first;
      drv_active[n] = 1'b1;
      drv_first[n] = 1'b1;
    end
    if (drv_pos[n] == drv_ent[n].last - 1 && !set_ok[n])
      return;
    if (drv_pos[n] == drv_hold_pos[n] && cycle < drv_hold_cycle[n])
      return;
    if (drv_burst[n] > 0) begin
      drv_burst[n]--;
      return;
    end
    if (drv_gap_pct[n] != 0 && $urandom_range(0, 99) < drv_gap_pct[n]) begin
      if ($urandom_range(0, 199) == 0)
        drv_burst[n] = $urandom_range(20, 300);
      return;
    end
    drv_line[n] = ing_mem[n*MAX_RE + drv_pos[n]];
    drv_valid[n] = 1'b1;
  endfunction

  always @(negedge clk) begin
    for (int n = 0; n < 4; n++) begin
      bit took;
      took = drv_valid[n] && drv_ready_seen[n];
      if (took)
        ingress_taken(n);
      if (abort_req[n])
        ingress_abort(n);
      drv_ready_seen[n] = ing_ready[n] === 1'b1;
      if (!drv_valid[n] || took)
        ingress_next(n);
      ing_valid[n] <= drv_valid[n];
      ing_data[n] <= drv_line[n][31:0];
      ing_sym[n] <= drv_line[n][32];
      ing_last[n] <= drv_line[n][33];
    end
  end

  function automatic bit drivers_done();
    for (int n = 0; n < 4; n++)
      if (drv_active[n] || play_q[n].size() != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // Egress monitor and eg_tready pattern
  bit eg_on = 1'b0;
  bit eg_valid_seen = 1'b0;
  logic [71:0] eg_beat_seen = '0;
  bit eg_ready_drv = 1'b0;
  bit eg_clear_req = 1'b0;
  bit eg_hold = 1'b0;
  int eg_mode = 0;
  int eg_run = 0;
  bit eg_level = 1'b1;

  function automatic bit eg_next_ready();
    if (eg_hold)
      return 1'b0;
    if (eg_mode == 0)
      return 1'b1;
    if (eg_run > 0) begin
      eg_run--;
      return eg_level;
    end
    case ($urandom_range(0, 11))
      0, 1, 2: begin
        eg_level = 1'b0;
        eg_run = 0;
      end
      3: begin
        eg_level = 1'b0;
        eg_run = $urandom_range(1, 30);
      end
      4: begin
        eg_level = 1'b0;
        eg_run = $urandom_range(30, 150);
      end
      5, 6, 7, 8: begin
        eg_level = 1'b1;
        eg_run = $urandom_range(1, 80);
      end
      default: begin
        eg_level = 1'($urandom_range(0, 1));
        eg_run = 0;
      end
    endcase
    return eg_level;
  endfunction

  always @(negedge clk) begin
    if (eg_on) begin
      if (eg_valid_seen && eg_ready_drv)
        sb_beat(eg_beat_seen);
      if (eg_clear_req) begin
        if (eg_tvalid !== 1'b0)
          fail("eg_tvalid is still high after the third clk edge of the core reset");
        sb_clear();
        eg_clear_req = 1'b0;
      end
    end
    eg_valid_seen = eg_on && eg_tvalid === 1'b1;
    eg_beat_seen = {eg_tlast, eg_tuser, eg_tdata};
    eg_ready_drv = eg_next_ready();
    eg_tready <= eg_ready_drv;
  end

  // Interface rules
  bit eg_rules_on = 1'b0;
  bit ing_rules_on = 1'b0;
  bit edge_checks_on = 1'b0;
  bit ring_edge_checks_on = 1'b0;

  a_eg_hold: assert property (@(posedge clk) disable iff (!eg_rules_on)
      eg_tvalid && !eg_tready |=> eg_tvalid)
    else fail("eg_tvalid fell before eg_tready took the beat");

  a_eg_stable: assert property (@(posedge clk) disable iff (!eg_rules_on)
      eg_tvalid && !eg_tready |=> $stable(eg_tdata) && $stable(eg_tuser) && $stable(eg_tlast))
    else fail("eg_tdata, eg_tuser or eg_tlast changed while stalled");

  for (genvar g = 0; g < 4; g++) begin : g_ing_rules
    a_ing_hold: assert property (@(posedge clk) disable iff (!ing_rules_on)
        ing_valid[g] && !ing_ready[g] |=> ing_valid[g] && $stable(ing_data[g]) && $stable(ing_sym[g]) && $stable(ing_last[g]))
      else fail($sformatf("bench ingress %0d broke the valid/ready rule", g));
  end

  // Registered outputs change only on their clock edge
  always @(ing_ready or eg_tvalid)
    if (edge_checks_on && $realtime != clk_edge_time)
      fail($sformatf("ingN_ready %04b or eg_tvalid %0b changed between clk edges", ing_ready, eg_tvalid));

  always @(ring_out_valid)
    if (ring_edge_checks_on && $realtime != ring_edge_time)
      fail("ring_out_valid changed between ring_clk edges");

  // Run steps
  task automatic wait_clk(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_ring(int n);
    repeat (n) @(negedge ring_clk);
  endtask

  task automatic wait_ns(real ns);
    #(ns);
  endtask

  // Both resets, the ring programmed for resource 0 while the core is still held
  task automatic start_run(bit program_sets = 1'b1);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_ring(12);
    #2.1;
    ring_rst_n = 1'b1;
    wait_ring(6);
    ring_mon_on = 1'b1;
    ring_edge_checks_on = 1'b1;
    for (int n = 0; n < 4; n++)
      staging_defaults(n);
    if (program_sets)
      for (int n = 0; n < 4; n++) begin
        stage_set(n, settings_mem[n]);
        apply_set(n);
      end
    ring_idle();
    @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    eg_on = 1'b1;
    wait_clk(4);
    eg_rules_on = 1'b1;
    ing_rules_on = 1'b1;
    edge_checks_on = 1'b1;
  endtask

  task automatic queue_case(int n, int from_res, int to_res);
    for (int r = from_res; r < to_res; r++) begin
      entry_t e;
      e.res = r;
      e.first = res_first[n][r];
      e.last = res_first[n][r + 1];
      e.scored = sb_mapped;
      play_q[n].push_back(e);
    end
  endtask

  // Sequential scoring takes every output slot of the case in order
  task automatic start_traffic(int to_res = -1);
    if (to_res < 0)
      to_res = res_total;
    for (int n = 0; n < 4; n++) begin
      if (!sb_mapped)
        for (int k = 0; k < slot_total[n]; k++)
          sb_q[n].push_back(k);
      queue_case(n, 0, to_res);
      set_need[n] = to_res > 1 ? 1 : -1;
      set_ok[n] = 1'b1;
      keeper_on[n] = 1'b1;
      drv_pause[n] = 1'b0;
    end
  endtask

  task automatic require_mapping();
    for (int n = 0; n < 4; n++)
      if (slot_total[n] != res_total)
        fail($sformatf("stream %0d of case %s drops resources, this run needs every one", n, case_name));
    sb_mapped = 1'b1;
  endtask

  task automatic finish_traffic();
    while (!drivers_done() || !sb_empty())
      wait_clk(64);
    wait_clk(3000);
    if (eg_tvalid !== 1'b0)
      fail("eg_tvalid is high after every expected beat was taken");
    for (int n = 0; n < 4; n++)
      if (ing_ready[n] !== 1'b1)
        fail($sformatf("ing%0d_ready is low with the lane idle", n));
  endtask

  // Counters, status and drop counts over the ring
  task automatic check_status(bit lane_counts = 1'b1);
    logic [7:0] value;
    int ports;
    ring_idle();
    wait_ring(20);
    ports = 0;
    for (int n = 0; n < 4; n++) begin
      ring_check(3, 8'h20 + 8'(n), 8'(sb_served[n]));
      ports += sb_ports[n];
    end
    ring_check(0, 8'h20, 8'(ports));
    ring_check(0, 8'h21, 8'h00);
    ring_check(3, 8'h24, 8'h00);
    if (lane_counts)
      for (int n = 0; n < 4; n++) begin
        int low;
        ring_read(lane_hop(n), 8'h21, value);
        low = exp_drops[n] > 0 && drop_slack[n] ? exp_drops[n] - 1 : exp_drops[n];
        if ($isunknown(value) || int'(value) < low || int'(value) > exp_drops[n])
          fail($sformatf("lane %0d DROP_COUNT reads %0d, expected %0d", n, value, exp_drops[n]));
        note($sformatf("lane %0d DROP_COUNT %0d", n, value));
        ring_read(lane_hop(n), 8'h20, value);
        if ($isunknown(value) || int'(value) > sb_served[n] || int'(value) + 2 < sb_served[n])
          fail($sformatf("lane %0d RES_COUNT reads %0d after %0d resources", n, value, sb_served[n]));
      end
    ring_idle();
  endtask

  task automatic end_run();
    realtime now;
    ring_idle();
    now = $realtime;
    if (fail_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0.3f ns: %0d failures in run %s", now, fail_count, test_name);
    $finish(0);
  endtask

  function automatic void dump_state();
    for (int n = 0; n < 4; n++)
      note($sformatf("stream %0d: entry %0d res %0d line %0d of %0d..%0d valid %0b ready %0b set_ok %0b, slot %0d, %0d slots queued",
                     n, ent_started[n], drv_active[n] ? drv_ent[n].res : -1, drv_pos[n], drv_ent[n].first,
                     drv_ent[n].last, drv_valid[n], ing_ready[n], set_ok[n], sb_slot[n], sb_q[n].size()));
    note($sformatf("ring: %0d frames waiting, %0d in flight; eg_tvalid %0b", ring_tx_q.size(), ring_exp_q.size(), eg_tvalid));
  endfunction

  task automatic watchdog(real limit_ns);
    fork
      begin
        #(limit_ns);
        dump_state();
        fail($sformatf("watchdog: run %s still busy after %0.0f ns", test_name, limit_ns));
        $display("BENCH FAIL %0.3f ns: watchdog", $realtime);
        $finish(0);
      end
      begin
        longint seen;
        forever begin
          seen = progress;
          #(60000.0);
          if (progress == seen) begin
            dump_state();
            fail($sformatf("no transfer, beat or ring frame for 60 us in run %s", test_name));
            $display("BENCH FAIL %0.3f ns: stalled", $realtime);
            $finish(0);
          end
        end
      end
    join_none
  endtask

  // Plain traffic runs
  task automatic run_traffic(int gap_pct, int eg_pattern, bit figure, bit long_stall);
    sb_mapped = 1'b0;
    start_run();
    for (int n = 0; n < 4; n++)
      drv_gap_pct[n] = gap_pct;
    eg_mode = eg_pattern;
    for (int n = 0; n < 4; n++) begin
      exp_drops[n] = res_total - slot_total[n];
      drop_slack[n] = slot_total[n] < res_total;
    end
    start_traffic();
    if (long_stall)
      stall_and_read_status();
    check_engine_busy();
    finish_traffic();
    for (int n = 0; n < 4; n++)
      if (sb_beats[n] != beat_count[n])
        fail($sformatf("stream %0d: %0d beats received, the case has %0d", n, sb_beats[n], beat_count[n]));
    if (figure)
      print_figure();
    check_status();
  endtask

  // Engine busy while the streams are served
  task automatic check_engine_busy();
    logic [7:0] value;
    if (beat_count.sum() == 0)
      return;
    while (sb_beats.sum() == 0 && !(drivers_done() && sb_empty()))
      wait_clk(64);
    while (!(drivers_done() && sb_empty())) begin
      ring_read(3, 8'h24, value);
      if (value[0] === 1'b1)
        return;
      wait_ns(500.0);
    end
    fail("denoiser STATUS bit 0 never read 1 while the streams were served");
  endtask

  // eg_tready held low in the middle of a port: the unload runs out of credits
  task automatic stall_and_read_status();
    logic [7:0] value;
    bit mid_port;
    int target;
    target = 0;
    for (int n = 0; n < 4; n++)
      target += beat_count[n];
    target = target / 3;
    mid_port = 1'b0;
    while (1) begin
      int n;
      int sum;
      sum = 0;
      for (int k = 0; k < 4; k++)
        sum += sb_beats[k];
      n = int'(eg_beat_seen[65:64]);
      if (sum >= target && eg_valid_seen && sb_slot[n] >= 0) begin
        int in_port;
        int half;
        half = (slot_first[n][sb_slot[n] + 1] - slot_first[n][sb_slot[n]]) / 2;
        in_port = (sb_ptr[n] - slot_first[n][sb_slot[n]]) % half;
        mid_port = half >= 160 && in_port < half - 100;
        if (mid_port || half < 160)
          break;
      end
      wait_clk(1);
    end
    eg_hold = 1'b1;
    wait_ns(3000.0);
    ring_read(0, 8'h21, value);
    if (value !== 8'h03)
      fail($sformatf("top STATUS reads %02x during a long eg_tready stall, expected 03", value));
    ring_read(3, 8'h24, value);
    if (mid_port && value[1] !== 1'b1)
      fail($sformatf("denoiser STATUS reads %02x during a long eg_tready stall, bit 1 expected", value));
    eg_hold = 1'b0;
  endtask

  task automatic print_figure();
    longint done [MAX_RES];
    if (res_total < 3) begin
      fail("the workload case needs at least three resources for the resource period");
      return;
    end
    for (int r = 0; r < res_total; r++) begin
      done[r] = 0;
      for (int n = 0; n < 4; n++)
        if (slot_done_cycle[n][r] > done[r])
          done[r] = slot_done_cycle[n][r];
    end
    $display("FIGURE resource_cycles %0d", (done[res_total-1] - done[1]) / (res_total - 2));
  endtask

  // Core reset in the middle of traffic
  task automatic core_reset_in_traffic();
    realtime asserted;
    realtime released;
    wait_mid_resource();
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    asserted = $realtime;
    eg_rules_on = 1'b0;
    ing_rules_on = 1'b0;

    // Handshake outputs fall on the third edge
    repeat (3) @(posedge clk);
    for (int n = 0; n < 4; n++)
      abort_req[n] = 1'b1;
    eg_clear_req = 1'b1;
    @(negedge clk);
    for (int i = 0; i < 40; i++) begin
      @(negedge clk);
      if (ing_ready !== 4'b0000 || eg_tvalid !== 1'b0)
        fail($sformatf("during the core reset ingN_ready = %04b, eg_tvalid = %0b", ing_ready, eg_tvalid));
    end

    // The set of the next resource is in place before the lanes restart
    while (!(set_ok[0] && set_ok[1] && set_ok[2] && set_ok[3]))
      wait_clk(16);
    ring_idle();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    released = $realtime;
    for (int n = 0; n < 4; n++) begin
      watch_first_xfer[n] = 1'b1;
      drv_pause[n] = 1'b0;
    end
    wait_clk(4);
    eg_rules_on = 1'b1;
    ing_rules_on = 1'b1;

    // Ring registers survive
    for (int n = 0; n < 4; n++) begin
      check_staging(n);
      ring_check(lane_hop(n), 8'h01, 8'h00);
    end
    ring_check(0, 8'h01, 8'h5A);
    ring_check(3, 8'h01, 8'hA5);
    while (watch_first_xfer[0] || watch_first_xfer[1] || watch_first_xfer[2] || watch_first_xfer[3])
      wait_clk(8);
    note($sformatf("first REs after the core reset taken %0.1f, %0.1f, %0.1f and %0.1f ns after its release",
                   first_xfer_after[0] - released, first_xfer_after[1] - released,
                   first_xfer_after[2] - released, first_xfer_after[3] - released));
    for (int n = 0; n < 4; n++)
      if (first_xfer_after[n] - released < RING_PERIOD)
        fail($sformatf("stream %0d took an RE %0.3f ns after the core reset, before a settings handshake could end",
                       n, first_xfer_after[n] - released));
  endtask

  // All streams inside a resource with room on both sides and no settings traffic
  task automatic wait_mid_resource();
    while (1) begin
      bit ok;
      ok = 1'b1;
      for (int n = 0; n < 4; n++) begin
        int margin;
        margin = (drv_ent[n].last - drv_ent[n].first) / 4;
        if (!drv_active[n] || drv_ent[n].res < 1 || drv_first[n] || !set_ok[n] ||
            drv_pos[n] - drv_ent[n].first < margin || drv_ent[n].last - drv_pos[n] < margin)
          ok = 1'b0;
      end
      if (ok && ring_tx_q.size() == 0 && ring_done_id == ring_next_id)
        break;
      wait_clk(1);
    end
  endtask

  task automatic test_core_reset();
    require_mapping();
    start_run();
    ring_write(0, 8'h01, 8'h5A);
    ring_write(3, 8'h01, 8'hA5);
    eg_mode = 1;
    abort_mode = '{0, 0, 1, 1};
    start_traffic();
    core_reset_in_traffic();
    finish_traffic();
    for (int n = 0; n < 4; n++)
      drop_slack[n] = 1'b0;
    check_status();
  endtask

  // Ring reset in the middle of traffic
  task automatic test_ring_reset();
    int lost [3];
    int first_id;
    logic [7:0] value;
    realtime asserted;
    require_mapping();
    start_run();
    ring_write(0, 8'h01, 8'h5A);
    ring_write(3, 8'h01, 8'hA5);
    start_traffic();
    wait_mid_resource();
    for (int n = 0; n < 4; n++)
      keeper_on[n] = 1'b0;

    // Frames in flight are lost
    for (int i = 0; i < 3; i++)
      ring_frame(lane_hop(i), 1'b1, 1'b0, 8'h00, 8'h00, 8'h1A, 8'hFF, 1'b1, lost[i]);
    do begin
      @(negedge ring_clk);
      #1.0;
    end while (!(ring_phase == 2 && ring_cur.id == lost[1]));
    #2.1;
    ring_rst_n = 1'b0;
    asserted = $realtime;
    ring_hold = 1'b1;
    ring_mon_on = 1'b0;
    repeat (3) @(posedge ring_clk);
    @(negedge ring_clk);
    for (int i = 0; i < 8; i++) begin
      if (i == 2)
        send_raw(0, 8'h01, 8'h99);
      if (ring_out_valid !== 1'b0)
        fail("ring_out_valid is high during the ring reset");
      @(negedge ring_clk);
    end
    do begin
      @(negedge ring_clk);
      #1.0;
    end while (ring_phase != 0 || ring_raw_q.size() != 0);

    // A frame whose bytes meet the synchronizer still in reset: it must vanish
    // whole or come back whole
    send_raw(0, 8'h01, 8'h77);
    @(negedge ring_clk);
    #1.0;
    if (!(ring_phase == 1 && ring_cur_raw && ring_cur.b2 == 8'h77))
      fail("bench: the frame at the ring reset's release did not start on time");
    #1.0;
    ring_rst_n = 1'b1;
    ring_flush();
    for (int n = 0; n < 4; n++)
      staging_defaults(n);
    ring_frame(0, 1'b0, 1'b0, 8'h01, 8'h77, 8'h00, 8'h00, 1'b1, first_id);
    ring_exp_q.push_back(ring_tx_q.pop_back());
    ring_mon_on = 1'b1;
    ring_hold = 1'b0;

    // Defaults are back
    ring_read(0, 8'h01, value);
    if (ring_value.exists(first_id))
      note("the frame at the ring reset's release came back");
    else
      note("the frame at the ring reset's release was lost");
    if (ring_value.exists(first_id) ? value !== 8'h77 : value !== 8'h00)
      fail($sformatf("top SCRATCH reads %02x after the frame at the ring reset's release %s", value,
                     ring_value.exists(first_id) ? "came back" : "was lost"));
    ring_check(3, 8'h01, 8'h00);
    for (int n = 0; n < 4; n++) begin
      ring_check(lane_hop(n), 8'h00, 8'h1A);
      ring_check(lane_hop(n), 8'h01, 8'h00);
      check_staging(n);
    end
    ring_check(0, 8'h00, 8'h3C);
    ring_check(3, 8'h00, 8'h2D);

    // The next sets go in again before the lanes take them
    for (int n = 0; n < 4; n++) begin
      set_ok[n] = set_need[n] < 0;
      keeper_on[n] = 1'b1;
    end
    finish_traffic();
    check_status();
  endtask

  task automatic send_raw(int hop, logic [7:0] addr, logic [7:0] data);
    frame_t f;
    f.b0 = {3'(hop), 1'b0, 1'b0, 3'b000};
    f.b1 = addr;
    f.b2 = data;
    f.id = -2;
    f.optional = 1'b0;
    f.e0 = '0;
    f.e1 = '0;
    f.e2 = '0;
    f.m2 = '0;
    ring_raw_q.push_back(f);
  endtask

  // Minimum-length resets
  task automatic pulse_core_reset(real offset_ns = 0.3);
    @(posedge clk);
    #(period_ns * offset_ns);
    rst_n = 1'b0;
    #(CORE_RESET_MIN * period_ns);
    rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset();
    ring_rst_n = 1'b0;
    #(4.0 * RING_PERIOD);
    ring_rst_n = 1'b1;
  endtask

  task automatic wait_lanes_ready(string when);
    realtime start;
    start = $realtime;
    while (ing_ready !== 4'b1111) begin
      wait_clk(1);
      if ($realtime - start > 5000.0) begin
        fail($sformatf("ingN_ready = %04b 5 us after %s", ing_ready, when));
        return;
      end
    end
  endtask

  // Nothing was sent, so egress must stay idle
  task automatic expect_egress_quiet(int cycles, string when);
    repeat (cycles) begin
      wait_clk(1);
      if (eg_tvalid !== 1'b0) begin
        fail($sformatf("eg_tvalid is high after %s with no resource sent", when));
        return;
      end
    end
  endtask

  task automatic check_defaults_brief();
    ring_check(0, 8'h00, 8'h3C);
    ring_check(0, 8'h01, 8'h00);
    ring_check(3, 8'h00, 8'h2D);
    ring_check(3, 8'h01, 8'h00);
    for (int n = 0; n < 4; n++) begin
      ring_check(lane_hop(n), 8'h00, 8'h1A);
      ring_check(lane_hop(n), 8'h02, 8'h04);
      ring_check(lane_hop(n), 8'h03, 8'h18);
      ring_check(lane_hop(n), 8'h1A, 8'h06);
    end
    ring_idle();
  endtask

  task automatic test_reset_min();
    realtime released;
    require_mapping();

    // Both resets from whatever state the design woke up in, each held for its minimum
    fork
      begin
        #(4.0 * RING_PERIOD);
        ring_rst_n = 1'b1;
      end
      begin
        #(CORE_RESET_MIN * period_ns);
        rst_n = 1'b1;
      end
    join
    wait_ring(4);
    ring_mon_on = 1'b1;
    ring_edge_checks_on = 1'b1;
    for (int n = 0; n < 4; n++)
      staging_defaults(n);
    wait_clk(4);
    eg_on = 1'b1;
    eg_rules_on = 1'b1;
    edge_checks_on = 1'b1;
    check_defaults_brief();
    wait_lanes_ready("both minimum resets");

    // Core reset alone keeps the ring registers
    ring_write(0, 8'h01, 8'h11);
    ring_write(3, 8'h01, 8'h22);
    for (int n = 0; n < 4; n++) begin
      stage_set(n, settings_mem[n]);
      apply_set(n);
    end
    ring_idle();
    pulse_core_reset();
    released = $realtime;
    wait_lanes_ready("a minimum core reset");
    if ($realtime - released < RING_PERIOD)
      fail("ingN_ready rose before a settings handshake could end");
    ring_check(0, 8'h01, 8'h11);
    ring_check(3, 8'h01, 8'h22);
    for (int n = 0; n < 4; n++)
      check_staging(n);
    ring_idle();

    // Ring reset alone leaves the idle lanes ready
    fork
      begin
        wait_ring(2);
        #4.4;
        pulse_ring_reset();
      end
      begin
        ring_mon_on = 1'b0;
        repeat (120) begin
          wait_clk(1);
          if (ing_ready !== 4'b1111)
            fail($sformatf("ingN_ready = %04b during a ring reset alone", ing_ready));
        end
      end
    join
    wait_ring(4);
    ring_flush();
    ring_mon_on = 1'b1;
    for (int n = 0; n < 4; n++)
      staging_defaults(n);
    check_defaults_brief();

    // Ring reset in each ring cycle of the settings transfer that follows a core reset
    for (int k = -2; k <= 7; k++) begin
      fork
        begin
          #(25.3);
          rst_n = 1'b0;
          #(CORE_RESET_MIN * period_ns);
          rst_n = 1'b1;
        end
        begin
          #(25.3 + CORE_RESET_MIN * period_ns + k * RING_PERIOD + 0.7);
          ring_mon_on = 1'b0;
          pulse_ring_reset();
        end
      join
      wait_ring(4);
      ring_flush();
      ring_mon_on = 1'b1;
      wait_lanes_ready($sformatf("a ring reset %0d ring cycles into the settings transfer", k));
      ring_check(lane_hop(k & 3), 8'h00, 8'h1A);
      ring_idle();
    end

    // Then a resource on the programmed set
    for (int n = 0; n < 4; n++) begin
      staging_defaults(n);
      stage_set(n, settings_mem[n]);
      apply_set(n);
    end
    ring_idle();
    pulse_core_reset(0.8);
    wait_clk(2);
    ing_rules_on = 1'b1;
    start_traffic(1);
    finish_traffic();
    check_status(1'b0);

    // Status after a core reset alone reads zero, since the counters are kept in the core
    pulse_core_reset();
    wait_lanes_ready("a core reset after the resource");
    for (int n = 0; n < 4; n++) begin
      for (int a = 'h20; a <= 'h22; a++)
        ring_check(lane_hop(n), 8'(a), 8'h00);
      ring_check(3, 8'h20 + 8'(n), 8'h00);
    end
    ring_check(0, 8'h20, 8'h00);
    ring_idle();
  endtask

  // Register map over the ring
  task automatic check_lane_map(int n, bit full);
    for (int a = 0; a < 256; a++) begin
      logic [7:0] expected;
      if (!full && a >= 8'h40 && a != 8'h80 && a != 8'hC2 && a != 8'hFF)
        continue;
      if (a <= 8'h1A)
        expected = a == 0 ? 8'h1A : a == 1 ? 8'h00 : staging[n][a];
      else if (convergence && a == 8'h3E)
        expected = conv_thr[n];
      else
        expected = 8'h00;
      ring_check(lane_hop(n), 8'(a), expected);
    end
  endtask

  task automatic check_other_map(int hop, logic [7:0] id, logic [7:0] scratch, bit full);
    for (int a = 0; a < 256; a++) begin
      if (!full && a >= 8'h40 && a != 8'h81 && a != 8'hFF)
        continue;
      ring_check(hop, 8'(a), a == 0 ? id : a == 1 ? scratch : 8'h00);
    end
  endtask

  task automatic test_registers();
    int id;
    logic [7:0] value;
    realtime released;

    // Reset in test mode, with a scan pulse while it is held
    test_mode = 1'b1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_clk(5);
    scan_en = 1'b1;
    for (int i = 0; i < 20; i++) begin
      scan_in = 4'($urandom);
      wait_clk(1);
    end
    scan_en = 1'b0;
    scan_in = '0;
    wait_ring(3);
    eg_on = 1'b1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // In test mode the released core still runs, so the lanes take their sets and open
    fork
      expect_egress_quiet(64, "the release of both resets in test mode");
      wait_lanes_ready("the release of both resets in test mode");
    join

    // Core reset alone in test mode takes effect on the first clk edge
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    @(posedge clk);
    #(period_ns * 0.1);
    if (ing_ready !== 4'b0000)
      fail($sformatf("ingN_ready = %04b after the first clk edge of a core reset in test mode", ing_ready));
    #(CORE_RESET_MIN * period_ns);
    rst_n = 1'b1;
    released = $realtime;
    fork
      expect_egress_quiet(64, "a core reset in test mode");
      begin
        wait_lanes_ready("a core reset in test mode");
        if ($realtime - released < RING_PERIOD)
          fail("ingN_ready rose before a settings handshake could end after a core reset in test mode");
      end
    join

    // Back to functional mode under both resets
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_ring(4);
    test_mode = 1'b0;
    wait_ring(4);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_ring(4);
    ring_mon_on = 1'b1;
    ring_edge_checks_on = 1'b1;
    eg_on = 1'b1;
    eg_rules_on = 1'b1;
    edge_checks_on = 1'b1;
    for (int n = 0; n < 4; n++)
      staging_defaults(n);

    // Reset values, including every unused address of one node of each kind
    check_other_map(0, 8'h3C, 8'h00, 1'b1);
    check_other_map(3, 8'h2D, 8'h00, 1'b1);
    for (int n = 0; n < 4; n++)
      check_lane_map(n, n == 0);
    ring_idle();

    // Written values, reserved bits read zero
    foreach (staging[n]) begin
      for (int a = 2; a <= 26; a++) begin
        ring_write(lane_hop(n), 8'(a), 8'hFF);
        ring_check(lane_hop(n), 8'(a), lane_mask(a));
        staging[n][a] = lane_mask(a);
      end
    end
    for (int n = 0; n < 4; n++)
      for (int a = 2; a <= 26; a++) begin
        logic [7:0] pattern;
        pattern = 8'((a * 37 + n * 101) ^ 8'hA5);
        ring_write(lane_hop(n), 8'(a), pattern);
        staging[n][a] = pattern & lane_mask(a);
      end
    for (int n = 0; n < 4; n++)
      check_staging(n);
    ring_write(0, 8'h01, 8'hC3);
    ring_check(0, 8'h01, 8'hC3);
    ring_write(3, 8'h01, 8'h3C);
    ring_check(3, 8'h01, 8'h3C);

    // Read-only and unused addresses ignore writes
    for (int a = 0; a < 256; a++) begin
      if (a == 1)
        continue;
      ring_write(0, 8'(a), 8'hFF);
      ring_write(3, 8'(a), 8'hFF);
      if (a == 0 || a > 8'h1A)
        ring_write(lane_hop(0), 8'(a), 8'hFF);
    end
    for (int n = 1; n < 4; n++) begin
      ring_write(lane_hop(n), 8'h00, 8'h55);
      for (int a = 'h1B; a < 'h40; a++)
        ring_write(lane_hop(n), 8'(a), 8'h5A);
      ring_write(lane_hop(n), 8'h80, 8'hFF);
      ring_write(lane_hop(n), 8'h82, 8'hFF);
      ring_write(lane_hop(n), 8'hC2, 8'hFF);
      conv_thr[n] = 8'h5A;
    end
    conv_thr[0] = 8'hFF;
    check_other_map(0, 8'h3C, 8'hC3, 1'b1);
    check_other_map(3, 8'h2D, 8'h3C, 1'b1);
    for (int n = 0; n < 4; n++)
      check_lane_map(n, n == 0);

    // APPLY with nothing to freeze it, then the staging set stays readable
    for (int n = 0; n < 4; n++)
      apply_set(n);
    for (int n = 0; n < 4; n++)
      check_staging(n);

    // Frames that address no node, and frames already done
    ring_frame(6, 1'b1, 1'b0, 8'h00, 8'h6B, 8'h00, 8'h00, 1'b0, id);
    ring_frame(7, 1'b1, 1'b0, 8'h01, 8'h6C, 8'h00, 8'h00, 1'b0, id);
    ring_frame(6, 1'b0, 1'b0, 8'h01, 8'h6D, 8'h00, 8'h00, 1'b0, id);
    ring_frame(0, 1'b0, 1'b1, 8'h01, 8'h6E, 8'h00, 8'h00, 1'b0, id);
    ring_frame(2, 1'b1, 1'b1, 8'h00, 8'h6F, 8'h00, 8'h00, 1'b0, id);
    ring_check(0, 8'h01, 8'hC3);
    ring_check(3, 8'h01, 8'h3C);
    for (int n = 0; n < 4; n++)
      check_staging(n);

    // Status at rest
    ring_check(0, 8'h20, 8'h00);
    ring_check(0, 8'h21, 8'h00);
    for (int i = 0; i <= 4; i++)
      ring_check(3, 8'h20 + 8'(i), 8'h00);
    for (int n = 0; n < 4; n++)
      for (int a = 'h20; a <= 'h22; a++)
        ring_check(lane_hop(n), 8'(a), 8'h00);
    ring_idle();

    // Ring reset restores the defaults
    ring_mon_on = 1'b0;
    wait_ring(2);
    #2.6;
    pulse_ring_reset();
    wait_ring(4);
    ring_mon_on = 1'b1;
    for (int n = 0; n < 4; n++) begin
      staging_defaults(n);
      check_lane_map(n, 1'b0);
    end
    check_other_map(0, 8'h3C, 8'h00, 1'b0);
    check_other_map(3, 8'h2D, 8'h00, 1'b0);
    ring_idle();

    // Random gaps between frames
    ring_gap_pct = 40;
    for (int i = 0; i < 64; i++) begin
      int n;
      int a;
      n = $urandom_range(0, 3);
      a = $urandom_range(2, 26);
      value = 8'($urandom);
      ring_write(lane_hop(n), 8'(a), value);
      staging[n][a] = value & lane_mask(a);
      ring_check(lane_hop(n), 8'(a), staging[n][a]);
    end
    ring_idle();
    ring_gap_pct = 0;
    if (ing_ready !== 4'b1111)
      fail($sformatf("ingN_ready = %04b with the lanes idle", ing_ready));

    // One-RE resources with in_sym on RE 0 are dropped: DROP_COUNT counts them, then saturates
    for (int n = 0; n < 4; n++)
      ing_mem[n*MAX_RE] = {4'b0011, 32'h0123_4567};
    // The copy that follows a drop can leave before the drop is counted, as in check_status
    drop_train(40);
    for (int n = 0; n < 4; n++) begin
      ring_read(lane_hop(n), 8'h21, value);
      if (value !== 8'd40 && value !== 8'd39)
        fail($sformatf("lane %0d DROP_COUNT reads %0d after 40 dropped resources", n, value));
      ring_check(lane_hop(n), 8'h22, 8'h00);
    end
    drop_train(220);
    for (int n = 0; n < 4; n++) begin
      ring_check(lane_hop(n), 8'h21, 8'd255);
      ring_check(lane_hop(n), 8'h22, 8'h00);
    end
    ring_idle();
    status_sweep();
  endtask

  // No estimate was ever formed, so STATUS must read zero after every copy. The request
  // moves by one clk cycle per round across a ring period, which puts the ring side's
  // copy on both parities of the core's cycle count.
  task automatic status_sweep();
    for (int k = 0; k < 12; k++) begin
      @(posedge ring_clk);
      repeat (k) @(posedge clk);
      for (int n = 0; n < 4; n++) begin
        entry_t e;
        e.res = 0;
        e.first = 0;
        e.last = 1;
        e.scored = 1'b0;
        play_q[n].push_back(e);
      end
      while (!drivers_done())
        wait_clk(1);
      wait_clk(16);
      wait_lanes_ready("a dropped resource of the status sweep");
      for (int n = 0; n < 4; n++)
        ring_check(lane_hop(n), 8'h22, 8'h00);
      ring_idle();
    end
  endtask

  task automatic drop_train(int count);
    for (int n = 0; n < 4; n++) begin
      entry_t e;
      e.res = 0;
      e.first = 0;
      e.last = 1;
      e.scored = 1'b0;
      repeat (count)
        play_q[n].push_back(e);
      drv_gap_pct[n] = 30;
      drv_pause[n] = 1'b0;
    end
    while (!drivers_done())
      wait_clk(16);
    for (int n = 0; n < 4; n++)
      drv_gap_pct[n] = 0;
    wait_clk(16);
    wait_lanes_ready("a train of dropped resources");
  endtask

  // Settings: decoy sets, then APPLY swept across the lane's settings handshake
  int trial_count = 0;
  int trial_new = 0;
  int trial_deferred = 0;
  int trial_late = 0;
  bit ring_lock = 1'b0;
  int drop_seen [4] = '{default: 0};

  task automatic lock_ring();
    while (ring_lock)
      @(negedge ring_clk);
    ring_lock = 1'b1;
  endtask

  task automatic unlock_ring();
    ring_idle();
    ring_lock = 1'b0;
  endtask

  task automatic read_drops(input int n, output int drops);
    logic [7:0] value;
    lock_ring();
    ring_read(lane_hop(n), 8'h21, value);
    unlock_ring();
    drops = $isunknown(value) ? -1 : int'(value);
  endtask

  function automatic entry_t make_entry(int n, int res, int first, bit scored);
    entry_t e;
    e.res = res;
    e.first = first;
    e.last = res_first[n][res + 1];
    e.scored = scored;
    return e;
  endfunction

  // One lane, several rounds: a short dropped resource on an invalid set, then
  // the next resource with its own set applied near the end of the dropped one
  task automatic sweep_lane(int n, int rounds);
    for (int j = 0; j < rounds; j++) begin
      int x;
      real offset;
      int drops;
      int entered;
      int apply_id;
      int pending_id;
      bit deferred;
      logic [255:0] set_x;
      realtime apply_at;
      realtime dropped_end;
      x = (j + n) % res_total;
      set_x = settings_mem[x*4 + n];
      offset = -1.0 + 0.5 * (j * 4 + n);

      // Invalid set in holding, the next set staged only
      lock_ring();
      stage_set(n, make_invalid(set_x, j * 4 + n));
      apply_set(n);
      stage_set(n, set_x);
      unlock_ring();

      // Dropped entry whose last RE waits for the bench
      entered = ent_finished[n];
      play_q[n].push_back(make_entry(n, 0, res_first[n][1] - 8, 1'b0));
      play_q[n].push_back(make_entry(n, x, res_first[n][x], 1'b0));
      drv_hold_pos[n] = res_first[n][1] - 1;
      drv_hold_cycle[n] = 64'h7FFF_FFFF_FFFF_FFFF;
      while (!(drv_active[n] && drv_pos[n] == drv_hold_pos[n] && ent_started[n] > entered))
        wait_clk(4);
      lock_ring();
      wait_clk(50);
      drv_hold_cycle[n] = cycle + 300;
      apply_at = $realtime + (300.0 + 0.5) * period_ns + (offset - 3 - 2 * lane_hop(n)) * RING_PERIOD;
      wait_ns(apply_at - $realtime);
      ring_frame(lane_hop(n), 1'b0, 1'b0, 8'h01, 8'h01, 8'h00, 8'h00, 1'b0, apply_id);
      ring_frame(lane_hop(n), 1'b1, 1'b0, 8'h01, 8'h00, 8'h00, 8'h00, 1'b0, pending_id);
      ring_wait(pending_id);
      deferred = ring_value[pending_id][0];
      unlock_ring();
      drv_hold_pos[n] = -1;
      while (ent_finished[n] < entered + 1)
        wait_clk(1);
      dropped_end = ent_last_time[n];

      // The resource either has the new set or is dropped and sent again
      while (ent_finished[n] < entered + 2)
        wait_clk(16);
      wait_ns(2000.0);
      read_drops(n, drops);
      trial_count++;
      if (drops == drop_seen[n] + 1) begin
        trial_new++;
        sb_push(n, x);
        if (deferred)
          fail($sformatf("lane %0d took a set whose APPLY was still pending", n));
      end else if (drops == drop_seen[n] + 2) begin
        if (deferred)
          trial_deferred++;
        else
          trial_late++;
        play_q[n].push_back(make_entry(n, x, res_first[n][x], 1'b1));
      end else begin
        fail($sformatf("lane %0d DROP_COUNT went from %0d to %0d in one settings trial", n, drop_seen[n], drops));
      end
      drop_seen[n] = drops;
      note($sformatf("lane %0d APPLY entered the ring %0.1f ring cycles after the dropped resource ended, pending %0b, drops %0d",
                     n, (ring_sent_time[apply_id] - dropped_end) / RING_PERIOD, deferred, drops));

      // The next round starts once the kept resource has its set
      while (drv_active[n] || play_q[n].size() != 0)
        wait_clk(16);
    end
  endtask

  task automatic test_settings();
    require_mapping();
    start_run();
    keeper_decoy = 1'b1;
    eg_mode = 1;
    start_traffic();
    finish_traffic();
    check_status();
    keeper_decoy = 1'b0;
    for (int n = 0; n < 4; n++) begin
      keeper_on[n] = 1'b0;
      set_ok[n] = 1'b1;
      read_drops(n, drop_seen[n]);
    end
    fork
      sweep_lane(0, 3);
      begin
        wait_clk(700);
        sweep_lane(1, 3);
      end
      begin
        wait_clk(1400);
        sweep_lane(2, 3);
      end
      begin
        wait_clk(2100);
        sweep_lane(3, 3);
      end
    join
    finish_traffic();
    note($sformatf("settings sweep: %0d trials, %0d on the new set, %0d deferred, %0d after the handshake",
                   trial_count, trial_new, trial_deferred, trial_late));
  endtask

  // Convergence flag: each step sets CONV_THR, may clear the flag, sends one resource per
  // stream and reads the flag once the estimates have left egress
  logic [31:0] flag_mem [0:4*MAX_RES-1];
  bit flag_expected [4] = '{default: 1'b0};

  task automatic flag_step(int k);
    for (int n = 0; n < 4; n++) begin
      logic [31:0] line;
      line = flag_mem[k*4 + n];
      ring_write(lane_hop(n), 8'h3E, line[7:0]);
      conv_thr[n] = line[7:0];
      if (line[8]) begin
        ring_write(lane_hop(n), 8'h3F, 8'h01);
        flag_expected[n] = 1'b0;
      end
      ring_check(lane_hop(n), 8'h3F, {7'd0, flag_expected[n]});
      ring_check(lane_hop(n), 8'h3E, line[7:0]);
    end
    ring_idle();
    for (int n = 0; n < 4; n++) begin
      queue_case(n, k, k + 1);
      drv_pause[n] = 1'b0;
    end
    while (!drivers_done() || !sb_empty())
      wait_clk(64);
    wait_ring(4);
    for (int n = 0; n < 4; n++) begin
      flag_expected[n] = flag_mem[k*4 + n][9];
      ring_check(lane_hop(n), 8'h3F, {7'd0, flag_expected[n]});
    end
    ring_idle();
    note($sformatf("flag step %0d: CONV_THR %0d %0d %0d %0d, clear %0b%0b%0b%0b, CONV_FLAG %0b%0b%0b%0b",
                   k, conv_thr[0], conv_thr[1], conv_thr[2], conv_thr[3], flag_mem[k*4][8],
                   flag_mem[k*4 + 1][8], flag_mem[k*4 + 2][8], flag_mem[k*4 + 3][8],
                   flag_expected[0], flag_expected[1], flag_expected[2], flag_expected[3]));
  endtask

  task automatic test_flag();
    convergence = 1'b1;
    require_mapping();
    for (int i = 0; i < 4 * res_total; i++)
      flag_mem[i] = 'x;
    $readmemh({"tests/cases/", case_name, "/flag.hex"}, flag_mem);
    for (int i = 0; i < 4 * res_total; i++)
      if ($isunknown(flag_mem[i])) begin
        fail($sformatf("tests/cases/%s/flag.hex has no line %0d", case_name, i));
        return;
      end
    start_run();
    eg_mode = 1;
    for (int n = 0; n < 4; n++) begin
      ring_check(lane_hop(n), 8'h3E, 8'h40);
      ring_check(lane_hop(n), 8'h3F, 8'h00);
    end
    for (int k = 0; k < res_total; k++)
      flag_step(k);

    // A core reset clears the flag and keeps CONV_THR
    if (flag_expected.sum() with (int'(item)) == 0)
      fail("flag.hex leaves no flag set before the core reset");
    pulse_core_reset();
    wait_lanes_ready("a core reset with the flags set");
    for (int n = 0; n < 4; n++) begin
      flag_expected[n] = 1'b0;
      ring_check(lane_hop(n), 8'h3F, 8'h00);
      ring_check(lane_hop(n), 8'h3E, conv_thr[n]);
    end
    ring_idle();

    // The flag works after the core reset, and a ring reset alone restores CONV_THR only
    flag_step(0);
    ring_mon_on = 1'b0;
    wait_ring(2);
    #4.4;
    pulse_ring_reset();
    wait_ring(4);
    ring_flush();
    ring_mon_on = 1'b1;
    for (int n = 0; n < 4; n++) begin
      staging_defaults(n);
      ring_check(lane_hop(n), 8'h3E, 8'h40);
      ring_check(lane_hop(n), 8'h3F, {7'd0, flag_expected[n]});
    end
    ring_idle();
  endtask

  // Settings out of range on resources that match them in every other way, then a train of
  // short resources that takes one SERVED count past 64. Each estimate costs the denoiser
  // about 4000 cycles whatever its length, so the train runs on one stream only.
  // Runs after the short case's traffic, with the counts of that run still standing.
  localparam int TRAIN_LENGTH = 64;
  localparam int TRAIN_STREAM = 3;

  function automatic int find_resource(int n, int symbols);
    int best;
    best = -1;
    for (int r = 0; r < res_total; r++)
      if (int'(settings_mem[r*4 + n][8*2 +: 3]) == symbols &&
          (best < 0 || res_first[n][r + 1] - res_first[n][r] < res_first[n][best + 1] - res_first[n][best]))
        best = r;
    return best;
  endfunction

  function automatic int shortest_resource(int n);
    int best;
    best = 0;
    for (int r = 1; r < res_total; r++)
      if (res_first[n][r + 1] - res_first[n][r] < res_first[n][best + 1] - res_first[n][best])
        best = r;
    return best;
  endfunction

  // The lane takes the holding set at the primer's in_last, and the primer itself is dropped
  task automatic range_trial(int n, int res, logic [255:0] set, bit valid);
    entry_t primer;
    lock_ring();
    stage_set(n, set);
    apply_set(n);
    unlock_ring();
    primer.res = 0;
    primer.first = re_count[n];
    primer.last = re_count[n] + 1;
    primer.scored = 1'b0;
    play_q[n].push_back(primer);
    play_q[n].push_back(make_entry(n, res, res_first[n][res], valid));
    exp_drops[n] += valid ? 1 : 2;
    while (drv_active[n] || play_q[n].size() != 0)
      wait_clk(16);
  endtask

  task automatic range_lane(int n);
    int one_symbol;
    int two_symbols;
    int four_symbols;
    int shortest;
    logic [255:0] set;
    one_symbol = find_resource(n, 1);
    two_symbols = find_resource(n, 2);
    four_symbols = find_resource(n, 4);
    shortest = shortest_resource(n);
    if (one_symbol < 0 || four_symbols < 0) begin
      fail($sformatf("case %s has no resource of one and of four symbols on stream %0d", case_name, n));
      return;
    end

    // NUM_SYM of 0, 5 and 6 wrap to four, one and two symbols after the decrement
    set = settings_mem[four_symbols*4 + n];
    set[8*2 +: 8] = 8'h00;
    range_trial(n, four_symbols, set, 1'b0);
    set = settings_mem[one_symbol*4 + n];
    set[8*2 +: 8] = 8'h05;
    range_trial(n, one_symbol, set, 1'b0);
    if (two_symbols >= 0) begin
      set = settings_mem[two_symbols*4 + n];
      set[8*2 +: 8] = 8'h06;
      range_trial(n, two_symbols, set, 1'b0);
    end
    for (int variant = 2; variant < 12; variant++)
      range_trial(n, one_symbol, make_invalid(settings_mem[one_symbol*4 + n], variant), 1'b0);

    // A valid set on the same lane, then the train on the same set
    range_trial(n, shortest, settings_mem[shortest*4 + n], 1'b1);
    if (n == TRAIN_STREAM)
      for (int i = 0; i < TRAIN_LENGTH; i++)
        play_q[n].push_back(make_entry(n, shortest, res_first[n][shortest], 1'b1));
  endtask

  task automatic limit_checks();
    for (int n = 0; n < 4; n++)
      if (slot_total[n] != res_total)
        fail($sformatf("stream %0d of case %s drops resources, the range checks need every one", n, case_name));
    eg_mode = 0;
    for (int n = 0; n < 4; n++) begin
      keeper_on[n] = 1'b0;
      set_ok[n] = 1'b1;
      ing_mem[n*MAX_RE + re_count[n]] = {4'b0011, 32'h0123_4567};
      drop_slack[n] = 1'b1;
    end
    fork
      range_lane(0);
      range_lane(1);
      range_lane(2);
      range_lane(3);
    join
    finish_traffic();
    if (sb_served[TRAIN_STREAM] < 64)
      fail($sformatf("stream %0d served only %0d resources", TRAIN_STREAM, sb_served[TRAIN_STREAM]));
    check_status();
  endtask

  // Averaging gain. Resources with NUM_SYM = n + 1 on every stream n carry one channel and one
  // noise draw, stream n averaging the first n + 1 symbols, so each must leave egress with the
  // energy of the four-symbol stream. Slots are resources here, since the case drops none.
  task automatic check_average_gain();
    int found;
    found = 0;
    for (int r = 0; r < res_total; r++) begin
      bit matched;
      matched = 1'b1;
      for (int n = 0; n < 4; n++)
        if (int'(settings_mem[r*4 + n][8*2 +: 3]) != n + 1 || slot_total[n] != res_total)
          matched = 1'b0;
      if (!matched)
        continue;
      found++;
      for (int p = 0; p < 2; p++) begin
        if (eg_energy[3][r][p] <= 0.0) begin
          fail($sformatf("resource %0d port %0d of the four-symbol stream left no energy to compare with", r, p));
          continue;
        end
        for (int n = 0; n < 3; n++) begin
          real ratio;
          ratio = $sqrt(eg_energy[n][r][p] / eg_energy[3][r][p]);
          note($sformatf("resource %0d port %0d: %0d symbols at %0.3f dB against four", r, p, n + 1,
                         20.0 * $log10(ratio > 1.0e-6 ? ratio : 1.0e-6)));
          if (ratio < 0.99 || ratio > 1.01)
            fail($sformatf("resource %0d port %0d: %0d symbols give %0.4f of the gain of four", r, p, n + 1, ratio));
        end
      end
    end
    if (found == 0)
      fail($sformatf("case %s has no resource with NUM_SYM = n + 1 on every stream n for the gain check", case_name));
  endtask

  // Ring frames around the release of a ring reset. One frame per trial writes a register; its
  // first byte is sampled at a chosen ring_clk edge after ring_rst_n rises. It must come back
  // whole and be executed, or vanish whole and leave the register at its reset value.
  task automatic release_trial(input int edge_index, input int hop, input logic [7:0] addr,
                               input logic [7:0] reset_value, output bit executed);
    int id;
    int sampled;
    logic [7:0] data;
    logic [7:0] value;
    realtime released;
    ring_idle();
    wait_ring(2);
    data = 8'h80 | 8'(hop << 4) | 8'(edge_index);
    ring_hold = 1'b1;
    ring_frame(hop, 1'b0, 1'b0, addr, data, 8'h00, 8'h00, 1'b1, id);

    // Four ring cycles of reset, with the frame let go so that its first byte lands on the edge
    @(negedge ring_clk);
    #2.1;
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (4) begin
          @(negedge ring_clk);
          if (ring_out_valid !== 1'b0)
            fail("ring_out_valid is high during the ring reset");
        end
        #2.1;
        ring_rst_n = 1'b1;
        released = $realtime;
      end
      begin
        repeat (edge_index + 2) @(negedge ring_clk);
        #1.0;
        ring_hold = 1'b0;
      end
    join
    for (int n = 0; n < 4; n++)
      staging_defaults(n);

    ring_read(hop, addr, value);
    sampled = int'($floor((ring_sent_time[id] + RING_PERIOD / 2.0 - released) / RING_PERIOD)) + 1;
    if (sampled != edge_index)
      fail($sformatf("bench: the frame's first byte met ring_clk edge %0d after the release, not %0d",
                     sampled, edge_index));
    executed = value === data;
    if (!executed && value !== reset_value)
      fail($sformatf("hop %0d register %02x reads %02x after a frame at release edge %0d, expected %02x or %02x",
                     hop, addr, value, edge_index, data, reset_value));
    if (ring_value.exists(id) != executed)
      fail($sformatf("the frame to hop %0d at release edge %0d %s", hop, edge_index,
                     executed ? "was executed but never came back" : "came back but was not executed"));
  endtask

  task automatic test_ring_release();
    int hops [4] = '{0, 1, 3, 5};
    logic [7:0] addrs [4] = '{8'h01, 8'h18, 8'h01, 8'h18};
    logic [7:0] resets [4] = '{8'h00, 8'h40, 8'h00, 8'h40};
    start_run(1'b0);
    foreach (hops[i]) begin
      bit executed [1:8];
      int first;
      first = 0;
      for (int k = 1; k <= 8; k++) begin
        release_trial(k, hops[i], addrs[i], resets[i], executed[k]);
        if (executed[k] && first == 0)
          first = k;
        if (!executed[k] && first != 0)
          fail($sformatf("hop %0d: the frame at release edge %0d was lost after the one at edge %0d was executed",
                         hops[i], k, first));
      end
      if (executed[1])
        fail($sformatf("hop %0d: a frame whose first byte met the first edge after the release was executed", hops[i]));
      if (first == 0)
        fail($sformatf("hop %0d: no frame up to release edge 8 was executed", hops[i]));
      else
        note($sformatf("hop %0d: frames not executed up to release edge %0d, executed from edge %0d",
                       hops[i], first - 1, first));
    end
    ring_check(0, 8'h00, 8'h3C);
    ring_check(3, 8'h00, 8'h2D);
    for (int n = 0; n < 4; n++)
      ring_check(lane_hop(n), 8'h00, 8'h1A);
    ring_idle();
  endtask

  // Estimate grant on a lane of its own, since the denoiser never grants a lane early. Its clocks
  // run only in this test.
  logic solo_clk_on = 1'b0;
  logic solo_ring_on = 1'b0;
  logic solo_clk;
  logic solo_ring_clk;
  logic solo_rst_n = 1'b1;
  logic solo_ring_rst_n = 1'b1;
  logic solo_in_valid = 1'b0;
  logic [31:0] solo_in_data = '0;
  logic solo_in_sym = 1'b0;
  logic solo_in_last = 1'b0;
  logic solo_in_ready;
  logic solo_est_avail;
  logic solo_est_grant = 1'b0;
  logic solo_est_valid;
  logic [127:0] solo_est_data;
  logic solo_est_last;
  logic [7:0] solo_ring_out;
  logic solo_ring_out_valid;
  logic [3:0] solo_scan_out;

  assign solo_clk = clk & solo_clk_on;
  assign solo_ring_clk = ring_clk & solo_ring_on;

  lane solo (
    .clk           (solo_clk),
    .rst_n         (solo_rst_n),
    .ring_clk      (solo_ring_clk),
    .ring_rst_n    (solo_ring_rst_n),
    .in_valid      (solo_in_valid),
    .in_data       (solo_in_data),
    .in_sym        (solo_in_sym),
    .in_last       (solo_in_last),
    .in_ready      (solo_in_ready),
    .est_avail     (solo_est_avail),
    .est_grant     (solo_est_grant),
    .est_valid     (solo_est_valid),
    .est_data      (solo_est_data),
    .est_last      (solo_est_last),
    .ring_in       (8'h00),
    .ring_in_valid (1'b0),
    .ring_out      (solo_ring_out),
    .ring_out_valid(solo_ring_out_valid),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (4'h0),
    .scan_out      (solo_scan_out)
  );

  // Header beat of the reset holding set
  function automatic logic [127:0] default_header();
    logic [255:0] set;
    set = default_set();
    return {60'd0, set[8*3 +: 10], set[8*'h1A +: 4], set[8*'h19 +: 4], set[8*'h18 +: 8],
            set[8*'h16 +: 11], set[8*'h14 +: 10], set[8*'h12 +: 11], set[8*'h10 +: 10]};
  endfunction

  // One resource of the reset set (four symbols of 792 REs) into the solo lane
  task automatic solo_resource();
    int total;
    int sent;
    longint start;
    total = 4 * 792;
    sent = 0;
    start = cycle;
    while (sent < total) begin
      bit ready;
      solo_in_valid = 1'b1;
      solo_in_data = {16'(3000 + 7 * (sent % 792)), 16'(-2000 + 5 * (sent % 792))};
      solo_in_sym = sent % 792 == 791;
      solo_in_last = sent == total - 1;
      ready = solo_in_ready === 1'b1;
      @(negedge clk);
      if (ready)
        sent++;
      if (cycle - start > 20000) begin
        fail($sformatf("the solo lane took only %0d of %0d REs", sent, total));
        break;
      end
    end
    solo_in_valid = 1'b0;
    solo_in_sym = 1'b0;
    solo_in_last = 1'b0;
  endtask

  task automatic test_early_grant();
    int held;
    int beats;
    longint waited;
    bit granted;

    // Both resets with the clocks running
    @(negedge clk);
    solo_rst_n = 1'b0;
    solo_ring_rst_n = 1'b0;
    solo_clk_on = 1'b1;
    @(negedge ring_clk);
    solo_ring_on = 1'b1;
    wait_ring(6);
    #2.1;
    solo_ring_rst_n = 1'b1;
    @(negedge clk);
    solo_rst_n = 1'b1;
    wait_clk(4);

    // est_grant high in every cycle in which est_avail is low, from the reset to the estimate
    fork
      solo_resource();
      begin
        granted = 1'b0;
        waited = 0;
        while (solo_est_avail !== 1'b1) begin
          solo_est_grant = 1'b1;
          if (solo_est_valid !== 1'b0)
            fail("the solo lane sent an estimate beat before est_avail rose");
          @(negedge clk);
          if (++waited > 40000) begin
            fail("the solo lane never raised est_avail");
            break;
          end
        end
      end
    join
    note($sformatf("solo lane est_avail rose %0d cycles after the reset", waited));

    // The grant sampled with est_avail rising is ignored, so est_avail holds and nothing is sent
    held = 0;
    for (int i = 0; i < 40; i++) begin
      solo_est_grant = ~solo_est_avail;
      @(negedge clk);
      if (solo_est_valid !== 1'b0) begin
        fail($sformatf("the solo lane sent an estimate beat %0d cycles after est_avail rose, with no grant while it was high", i + 1));
        break;
      end
      if (solo_est_avail !== 1'b1) begin
        fail($sformatf("est_avail fell %0d cycles after it rose, with no grant while it was high", i + 1));
        break;
      end
      held++;
    end
    solo_est_grant = 1'b0;

    // A one-cycle grant while est_avail is high: header and 256 words on consecutive cycles
    if (held == 40) begin
      solo_est_grant = 1'b1;
      @(negedge clk);
      solo_est_grant = 1'b0;
      beats = 0;
      for (int i = 0; i < 40 && solo_est_valid !== 1'b1; i++)
        @(negedge clk);
      while (solo_est_valid === 1'b1) begin
        if (beats == 0 && solo_est_data !== default_header())
          fail($sformatf("solo lane header beat %032x, expected %032x", solo_est_data, default_header()));
        if (solo_est_last !== (beats == 256))
          fail($sformatf("solo lane est_last is %0b on beat %0d", solo_est_last, beats));
        if (solo_est_avail !== 1'b0)
          fail($sformatf("solo lane est_avail is high on beat %0d of the stream it granted", beats));
        beats++;
        @(negedge clk);
        if (beats > 257)
          break;
      end
      if (beats != 257)
        fail($sformatf("the solo lane sent %0d consecutive beats after its grant, expected 257", beats));
      repeat (100) begin
        @(negedge clk);
        if (solo_est_avail !== 1'b0 || solo_est_valid !== 1'b0) begin
          fail("the solo lane raised est_avail or est_valid again with no second resource");
          break;
        end
      end
    end

    // Clocks off again
    @(negedge clk);
    solo_clk_on = 1'b0;
    @(negedge ring_clk);
    solo_ring_on = 1'b0;
  endtask

  // Main
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    convergence = $test$plusargs("convergence");
    void'($urandom(seed));
    for (int n = 0; n < 4; n++)
      staging_defaults(n);
    for (int n = 0; n < 4; n++)
      for (int k = 0; k < 4 * MAX_RES; k++)
        slot_done_cycle[n][k] = 0;
    for (int n = 0; n < 4; n++)
      for (int r = 0; r < MAX_RES; r++)
        for (int p = 0; p < 2; p++)
          eg_energy[n][r][p] = 0.0;
    for (int n = 0; n < 4; n++)
      fork
        automatic int k = n;
        keeper(k);
      join_none

    case (test_name)
      "workload", "settings", "core_reset", "ring_reset", "reset_min": case_name = "workload";
      "stalls", "short", "fullscale", "lowsnr", "mismatch", "rounding", "flag": case_name = test_name;
      "registers", "ring_release", "early_grant": case_name = "";
      default: begin
        fail($sformatf("unknown test %s", test_name));
        end_run();
      end
    endcase
    if (case_name != "") begin
      load_case(case_name);
      if (!case_loaded)
        end_run();
    end
    watchdog(case_name == "" ? 400000.0 : 80000.0 + 40000.0 * res_total * (test_name == "settings" ? 3.0 : 1.0) +
             (test_name == "short" ? 300000.0 : 0.0));

    case (test_name)
      "workload": run_traffic(0, 0, 1'b1, 1'b0);
      "stalls": run_traffic(20, 1, 1'b0, 1'b1);
      "short": begin
        run_traffic(15, 1, 1'b0, 1'b0);
        check_average_gain();
        limit_checks();
      end
      "fullscale": run_traffic(0, 0, 1'b0, 1'b0);
      "lowsnr": run_traffic(10, 0, 1'b0, 1'b0);
      "mismatch": run_traffic(10, 1, 1'b0, 1'b0);
      "rounding": run_traffic(15, 1, 1'b0, 1'b0);
      "flag": test_flag();
      "settings": test_settings();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "reset_min": test_reset_min();
      "registers": begin
        test_registers();
        test_ring_release();
        test_early_grant();
      end
      "ring_release": test_ring_release();
      "early_grant": test_early_grant();
      default: ;
    endcase
    end_run();
  end

endmodule
