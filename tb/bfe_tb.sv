`timescale 1ns/1ps

module bfe_tb;

  localparam int STIM_DEPTH = 32768;
  localparam int EXP_DEPTH = 32768;
  localparam int HISTORY = 8;

  localparam int CORE_RESET_CYCLES = 4;
  localparam int ECHO_RESET_CYCLES = 4;
  localparam int FILL_LIMIT = 6000;
  localparam int IDLE_LIMIT = 20000;
  localparam int TAIL_CYCLES = 7500;

  localparam logic [3:0] OP_BEAT = 4'd0;
  localparam logic [3:0] OP_RESET = 4'd1;
  localparam logic [3:0] OP_WAIT = 4'd2;
  localparam logic [3:0] OP_GAP = 4'd3;
  localparam logic [3:0] OP_END = 4'd15;
  localparam logic [15:0] CODE_CUT = 16'd1;
  localparam logic [15:0] CODE_END = 16'd15;

  // clocks and resets
  real period_ns = 8.0;
  realtime core_rise = 0.0;
  logic core_clk = 1'b0;
  logic echo_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic echo_rst_n = 1'b0;

  // dut ports
  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tuser = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic [13:0] m_axis_tuser;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic [127:0] echo_in_data = '0;
  logic echo_in_valid = 1'b0;
  logic [127:0] echo_out_data;
  logic echo_out_valid;
  logic [31:0] scan_out;

  bfe dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .echo_clk(echo_clk),
    .echo_rst_n(echo_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .echo_in_data(echo_in_data),
    .echo_in_valid(echo_in_valid),
    .echo_out_data(echo_out_data),
    .echo_out_valid(echo_out_valid),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(32'd0),
    .scan_out(scan_out)
  );

  // run options
  string case_name = "";
  int seed = 1;
  int echo_reset_total = 0;
  bit random_ready = 1'b0;
  bit reset_run = 1'b0;
  bit paired_echo_reset = 1'b0;
  bit workload_run = 1'b0;

  // case files
  logic [143:0] stim [STIM_DEPTH];
  logic [143:0] expected [EXP_DEPTH];
  int stim_end = -1;
  int exp_end = -1;
  int cycle_limit = 0;

  // shared between the stimulus and the monitors
  bit ready_to_run = 1'b0;
  bit failed = 1'b0;
  bit stimulus_done = 1'b0;
  int sample_index = 0;
  int last_accept_sample = 0;
  bit beat_taken = 1'b0;
  int exp_local = 0;
  bit echo_reset_request = 1'b0;
  int core_resets = 0;
  int echo_resets = 0;

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL case %s: %s", case_name, message);
      $error("case %s: %s", case_name, message);
      $finish;
    end
  endtask

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic string beat_text(input logic [142:0] beat);
    return $sformatf("tdata %032h tuser %04h tlast %0b", beat[127:0], beat[141:128], beat[142]);
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      // taken before the edge, so that the gated clock checks never race it
      if (!core_clk) core_rise = $realtime;
      core_clk = ~core_clk;
    end
  end

  // echo_clk starts 3.7 ns late so that no edge of it meets a core_clk edge
  initial begin
    #3.7;
    forever #5.0 echo_clk = ~echo_clk;
  end

  // case setup
  task automatic check_stimulus();
    for (int i = 0; i < STIM_DEPTH; i++) begin
      case (stim[i][135:132])
        OP_BEAT, OP_RESET, OP_WAIT, OP_GAP: ;
        OP_END: begin
          stim_end = i;
          return;
        end
        default: begin
          fail($sformatf("stim entry %0d has op %0h, so the file is truncated or unreadable", i, stim[i][135:132]));
          return;
        end
      endcase
    end
    fail("stimulus has no end entry");
  endtask

  task automatic check_expected();
    bit in_cut_line = 1'b0;
    for (int i = 0; i < EXP_DEPTH; i++) begin
      if (expected[i][143] === 1'b0) begin
        if (expected[i][142] === 1'b1) in_cut_line = 1'b0;
      end else if (expected[i][15:0] === CODE_CUT && !in_cut_line) begin
        in_cut_line = 1'b1;
      end else if (expected[i][15:0] === CODE_END && !in_cut_line) begin
        exp_end = i;
        return;
      end else begin
        fail($sformatf("exp entry %0d is not a beat or a known control entry, so the file is truncated or unreadable", i));
        return;
      end
    end
    fail("expected output has no end entry");
  endtask

  function automatic int line_interval(input logic [1:0] n_code);
    case (n_code)
      2'd0: return 1736;
      2'd1: return 3548;
      default: return 7408;
    endcase
  endfunction

  // each configured line is allowed 2.5 times the plan's 4-lane line interval,
  // so that a 2-lane build also stays inside the limit
  task automatic set_cycle_limit();
    int budget = FILL_LIMIT;
    bit packet_start = 1'b1;
    bit config_waiting = 1'b0;
    logic [1:0] n_code = 2'd2;
    for (int i = 0; i < stim_end; i++) begin
      case (stim[i][135:132])
        OP_BEAT: begin
          budget += 2;
          if (packet_start && stim[i][128] && stim[i][15:0] == 16'h5AC3 && stim[i][19:16] == 4'd1) begin
            config_waiting = 1'b1;
            n_code = stim[i][21:20];
          end
          if (packet_start && !stim[i][128] && config_waiting) begin
            budget += line_interval(n_code);
            config_waiting = 1'b0;
          end
          packet_start = stim[i][129];
        end
        OP_RESET: budget += int'(stim[i][15:0]) + int'(stim[i][31:16]) + FILL_LIMIT;
        OP_GAP: budget += int'(stim[i][31:0]);
        default: ;
      endcase
    end
    cycle_limit = (budget * 5) / 2 + TAIL_CYCLES + 1000;
    if (random_ready) cycle_limit = cycle_limit * 2;
  endtask

  initial begin : setup
    if (!$value$plusargs("test=%s", case_name)) begin
      fail("no +test=NAME given");
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("echo_resets=%d", echo_reset_total));
    random_ready = (case_name == "backpressure");
    reset_run = (case_name == "reset_core" || case_name == "reset_both");
    paired_echo_reset = (case_name == "reset_both");
    workload_run = (case_name == "workload");

    for (int i = 0; i < STIM_DEPTH; i++) stim[i] = {8'h00, 4'hE, 132'h0};
    for (int i = 0; i < EXP_DEPTH; i++) expected[i] = {1'b1, 127'h0, 16'hEEEE};
    $readmemh({"tests/cases/", case_name, "/stim.hex"}, stim);
    $readmemh({"tests/cases/", case_name, "/exp.hex"}, expected);
    check_stimulus();
    check_expected();
    set_cycle_limit();
    consume_controls();
    $display("case %s: %0d stimulus entries, %0d expected entries, limit %0d cycles, seed %0d",
             case_name, stim_end, exp_end, cycle_limit, seed);
    ready_to_run = !failed;
  end

  // inputs change on the falling edge and the monitors sample on the rising
  // edge, because the simulator can leave logic on an input stale for a cycle
  // when it is written in the time step of the edge that samples it
  task automatic send_beat(input logic [143:0] entry);
    s_axis_tdata = entry[127:0];
    s_axis_tuser = entry[128];
    s_axis_tlast = entry[129];
    s_axis_tvalid = 1'b1;
    do @(negedge core_clk); while (!beat_taken);
    s_axis_tvalid = 1'b0;
    last_accept_sample = sample_index;
  endtask

  task automatic core_reset(input int delay, input int length);
    while (sample_index - last_accept_sample < delay) @(negedge core_clk);
    core_rst_n = 1'b0;
    core_resets++;
    if (paired_echo_reset) echo_reset_request = 1'b1;
    repeat (length == 0 ? CORE_RESET_CYCLES : length) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  initial begin : stimulus
    logic [143:0] entry;
    wait (ready_to_run);
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;

    for (int i = 0; i < stim_end; i++) begin
      entry = stim[i];
      case (entry[135:132])
        OP_BEAT: send_beat(entry);
        OP_RESET: core_reset(int'(entry[15:0]), int'(entry[31:16]));
        OP_WAIT: while (exp_local < int'(entry[31:0])) @(negedge core_clk);
        OP_GAP: repeat (int'(entry[31:0])) @(negedge core_clk);
        default: ;
      endcase
    end
    stimulus_done = 1'b1;
  end

  // output backpressure
  logic [31:0] ready_random = 32'h1;
  logic [1:0] ready_mode = 2'd0;
  int ready_block = 0;

  initial begin
    wait (ready_to_run);
    ready_random = 32'h9E3779B9 ^ seed;
  end

  always @(negedge core_clk) begin : backpressure
    if (!random_ready) begin
      m_axis_tready = 1'b1;
    end else begin
      ready_random = xorshift(ready_random);
      if (ready_block == 0) begin
        ready_mode = ready_random[1:0];
        ready_block = 16 + int'(ready_random[9:4]);
        ready_random = xorshift(ready_random);
      end
      ready_block--;
      case (ready_mode)
        2'd0: m_axis_tready = 1'b1;
        2'd1: m_axis_tready = ready_random[20];
        2'd2: m_axis_tready = ready_random[22:20] != 3'd0;
        default: m_axis_tready = 1'b0;
      endcase
    end
  end

  // core monitor
  logic [2:0] core_rst_seen = 3'b000;
  bit recovering = 1'b0;
  int release_sample = 0;
  bit packet_start = 1'b1;
  logic [1:0] config_n_code = 2'd0;
  int data_packets = 0;
  int last_line_start = 0;
  int line_interval_max = -1;
  realtime steady_start = 0.0;
  realtime steady_end = 0.0;
  bit interval_not_2048 = 1'b0;
  bit expected_done = 1'b0;
  bit cut_armed = 1'b0;
  int line_beats = 0;
  bit offer_pending = 1'b0;
  logic [142:0] offered_beat = '0;
  int idle_cycles = 0;
  int tail_cycles = 0;
  int beats_in = 0;
  int beats_out = 0;
  int cut_lines = 0;
  int echo_checked = 0;

  task automatic consume_controls();
    while (!expected_done && expected[exp_local][143] === 1'b1) begin
      if (expected[exp_local][15:0] === CODE_END) begin
        expected_done = 1'b1;
      end else begin
        cut_armed = 1'b1;
        exp_local++;
      end
    end
  endtask

  task automatic cut_line();
    if (cut_armed) begin
      while (expected[exp_local][142] !== 1'b1) exp_local++;
      exp_local++;
      cut_armed = 1'b0;
      line_beats = 0;
      cut_lines++;
      consume_controls();
    end else if (line_beats != 0) begin
      fail($sformatf("core reset cut the output line at exp entry %0d after %0d beats, but that line is not marked as one a reset may cut",
                     exp_local, line_beats));
    end
  endtask

  task automatic finish_run();
    $display("case %s: %0d input beats, %0d output beats checked, %0d lines cut by reset, %0d core resets, %0d echo resets, %0d echo words checked",
             case_name, beats_in, beats_out, cut_lines, core_resets, echo_resets, echo_checked);
    $display("FIGURE cycles %0d", sample_index);
    if (workload_run) begin
      if (line_interval_max < 0) begin
        fail("fewer than four line starts, so no steady-state line interval was measured");
        return;
      end
      if (interval_not_2048) begin
        fail("a measured line is not a 2,048-point line");
        return;
      end
      $display("FIGURE line_interval_cycles %0d", line_interval_max);
      $display("FIGURE steady_start_ns %0d", longint'(steady_start));
      $display("FIGURE steady_end_ns %0d", longint'(steady_end));
    end
    $display("BENCH PASS");
    $finish;
  endtask

  always @(posedge core_clk) begin : core_monitor
    bit in_reset;
    bit s_fire;
    bit m_fire;
    logic [142:0] got;
    logic [142:0] want;

    if (ready_to_run && !failed) begin
      sample_index++;
      core_rst_seen = {core_rst_seen[1:0], core_rst_n};
      if (core_rst_seen[1:0] == 2'b01) release_sample = sample_index;

      // a value sampled at edge k is under reset when core_rst_n was low at
      // edge k-2, and samples before edge 3 still show the random start state
      if (sample_index >= 3) begin
        in_reset = !core_rst_seen[2];
        s_fire = s_axis_tvalid && (s_axis_tready === 1'b1);
        beat_taken = s_fire;
        m_fire = (m_axis_tvalid === 1'b1) && m_axis_tready;

        if ($isunknown({s_axis_tready, m_axis_tvalid})) begin
          fail($sformatf("s_axis_tready %b or m_axis_tvalid %b is unknown at cycle %0d", s_axis_tready, m_axis_tvalid, sample_index));
        end

        // reset and table fill
        if (in_reset && !recovering) begin
          recovering = 1'b1;
          offer_pending = 1'b0;
          cut_line();
        end
        if (recovering) begin
          if (m_axis_tvalid === 1'b1) begin
            fail($sformatf("m_axis_tvalid is 1 at cycle %0d during a core reset or the table fill after it", sample_index));
          end else if (s_axis_tready === 1'b1 && in_reset) begin
            fail($sformatf("s_axis_tready is 1 at cycle %0d while the core is in reset", sample_index));
          end else if (s_axis_tready === 1'b1) begin
            recovering = 1'b0;
          end else if (core_rst_seen[0] && sample_index - release_sample > FILL_LIMIT) begin
            fail($sformatf("s_axis_tready still 0 %0d cycles after core_rst_n rose", sample_index - release_sample));
          end
        end

        // input stream
        if (s_fire) begin
          beats_in++;
          if (packet_start && s_axis_tuser && s_axis_tdata[15:0] == 16'h5AC3 && s_axis_tdata[19:16] == 4'd1) begin
            config_n_code = s_axis_tdata[21:20];
          end
          if (packet_start && !s_axis_tuser) begin
            data_packets++;
            if (data_packets >= 4 && sample_index - last_line_start > line_interval_max) begin
              line_interval_max = sample_index - last_line_start;
            end
            if (data_packets >= 3 && config_n_code != 2'd2) interval_not_2048 = 1'b1;
            if (data_packets == 3) steady_start = $realtime;
            steady_end = $realtime;
            last_line_start = sample_index;
          end
          packet_start = s_axis_tlast;
        end

        // output handshake rules
        if (offer_pending && !in_reset) begin
          if (m_axis_tvalid !== 1'b1) begin
            fail($sformatf("m_axis_tvalid withdrawn at cycle %0d before exp entry %0d was accepted", sample_index, exp_local));
          end else if ({m_axis_tlast, m_axis_tuser, m_axis_tdata} !== offered_beat) begin
            fail($sformatf("m_axis beat changed at cycle %0d before it was accepted: offered %s, now %s",
                           sample_index, beat_text(offered_beat), beat_text({m_axis_tlast, m_axis_tuser, m_axis_tdata})));
          end
        end
        offer_pending = (m_axis_tvalid === 1'b1) && !m_axis_tready;
        offered_beat = {m_axis_tlast, m_axis_tuser, m_axis_tdata};

        // output compare
        if (m_fire && !failed) begin
          got = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
          want = expected[exp_local][142:0];
          if (expected_done) begin
            fail($sformatf("output beat at cycle %0d after the last expected beat: %s", sample_index, beat_text(got)));
          end else if (got !== want) begin
            fail($sformatf("exp entry %0d (beat %0d of its line) at cycle %0d: expected %s, got %s",
                           exp_local, line_beats, sample_index, beat_text(want), beat_text(got)));
          end else begin
            beats_out++;
            line_beats++;
            if (m_axis_tlast) begin
              line_beats = 0;
              cut_armed = 1'b0;
            end
            exp_local++;
            consume_controls();
          end
        end

        // echo resets alone in mid-traffic
        if (reset_run && ((m_fire && beats_out == 1) || (s_fire && beats_in == 100))) echo_reset_request = 1'b1;

        // watchdog
        if (s_fire || m_fire || recovering) idle_cycles = 0;
        else idle_cycles++;
        if (idle_cycles > IDLE_LIMIT) begin
          fail($sformatf("no transfer for %0d cycles at cycle %0d, waiting for exp entry %0d", IDLE_LIMIT, sample_index, exp_local));
        end
        if (sample_index > cycle_limit) begin
          fail($sformatf("run exceeded its limit of %0d cycles at exp entry %0d", cycle_limit, exp_local));
        end

        // end of run
        if (stimulus_done && expected_done && !failed) begin
          tail_cycles++;
          if (tail_cycles == TAIL_CYCLES) finish_run();
        end
      end
    end
  end

  // echo bus
  logic [31:0] echo_random = 32'h1;
  int echo_edge = 0;
  int echo_reset_left = ECHO_RESET_CYCLES;
  int echo_valid_forced = 0;
  int echo_reset_gap = 0;
  int echo_reset_pending = 0;
  logic [127:0] echo_data_seen [HISTORY];
  logic echo_valid_seen [HISTORY];
  logic echo_rst_seen [HISTORY];

  initial begin
    for (int i = 0; i < HISTORY; i++) begin
      echo_data_seen[i] = '0;
      echo_valid_seen[i] = 1'b0;
      echo_rst_seen[i] = 1'b0;
    end
    wait (ready_to_run);
    echo_random = 32'h6A09E667 ^ (seed << 8);
    echo_reset_pending = echo_reset_total;
    echo_reset_gap = 300;
  end

  function automatic bit echo_rst_at(input int edge_number);
    if (edge_number <= 0) return 1'b0;
    return echo_rst_seen[edge_number % HISTORY];
  endfunction

  always @(posedge echo_clk) begin : echo_monitor
    int slot;
    int capture;
    bit lost;
    bit want_valid;

    if (ready_to_run && !failed) begin
      echo_edge++;
      slot = echo_edge % HISTORY;
      echo_data_seen[slot] = echo_in_data;
      echo_valid_seen[slot] = echo_in_valid;
      echo_rst_seen[slot] = echo_rst_n;

      // a word captured at edge c is lost when echo_rst_n was low at edge c,
      // c-1 or c-2, since the synchronized reset then clears the first valid
      // stage at edge c or the second one at edge c+1
      if (echo_edge >= 3) begin
        capture = echo_edge - 2;
        lost = !echo_rst_at(capture) || !echo_rst_at(capture - 1) || !echo_rst_at(capture - 2);
        want_valid = !lost && echo_valid_seen[capture % HISTORY];
        if (echo_out_valid !== want_valid) begin
          fail($sformatf("echo_out_valid %b at echo edge %0d, expected %b for the word captured at edge %0d",
                         echo_out_valid, echo_edge, want_valid, capture));
        end else if (!lost && echo_out_data !== echo_data_seen[capture % HISTORY]) begin
          fail($sformatf("echo_out_data %032h at echo edge %0d, expected %032h from edge %0d",
                         echo_out_data, echo_edge, echo_data_seen[capture % HISTORY], capture));
        end else if (!lost) begin
          echo_checked++;
        end
      end
    end
  end

  always @(negedge echo_clk) begin : echo_driver
    if (ready_to_run && !failed) begin
      if (echo_reset_left > 0) begin
        echo_reset_left--;
        if (echo_reset_left == 0) begin
          echo_rst_n = 1'b1;
          echo_valid_forced = 4;
        end
      end else begin
        if (echo_reset_pending > 0 && echo_reset_gap == 0) begin
          echo_reset_request = 1'b1;
          echo_reset_pending--;
          echo_random = xorshift(echo_random);
          echo_reset_gap = 100 + int'(echo_random[9:0]);
        end else if (echo_reset_gap > 0) begin
          echo_reset_gap--;
        end
        if (echo_reset_request) begin
          echo_reset_request = 1'b0;
          echo_rst_n = 1'b0;
          echo_resets++;
          echo_random = xorshift(echo_random);
          echo_reset_left = echo_reset_total > 0 ? ECHO_RESET_CYCLES + int'(echo_random[2:0]) : ECHO_RESET_CYCLES;
        end
      end

      // next echo word
      for (int part = 0; part < 4; part++) begin
        echo_random = xorshift(echo_random);
        echo_in_data[32 * part +: 32] = echo_random;
      end
      echo_random = xorshift(echo_random);
      if (echo_valid_forced > 0) begin
        echo_in_valid = 1'b1;
        echo_valid_forced--;
      end else begin
        echo_in_valid = echo_random[1:0] != 2'd0;
      end
    end
  end

endmodule
