`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime CORE_PERIOD = 8.0ns;
  localparam realtime ECHO_PERIOD = 10.0ns;
  localparam int RESET_CYCLES = 6;
  localparam int KNOWN_FROM_EDGE = 3;
  localparam int REPORT_LIMIT = 10;
  localparam int RUN_CYCLES = 20000;

  logic core_clk = 1'b0;
  logic echo_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic echo_rst_n = 1'b1;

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

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(ECHO_PERIOD / 2) echo_clk = ~echo_clk;

  // fault: the synchronized core reset is held inactive, so the core never leaves X
`ifdef HOLD_CORE_RESET
  initial begin
    $display("reset-x: fault HOLD_CORE_RESET planted");
`ifdef NETLIST
    force dut.\u_core_reset_sync.second_stage  = 1'b1;
`else
    force dut.u_core_reset_sync.second_stage = 1'b1;
`endif
  end
`endif

  // input packets
  typedef struct packed {
    logic [127:0] data;
    logic user;
    logic last;
  } beat_t;

  beat_t beats[$];
  int packets_sent = 0;
  int beats_taken = 0;
  int beats_out = 0;
  bit taken = 1'b0;

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [127:0] header(logic [3:0] kind);
    logic [127:0] word = random_word();
    word[15:0] = 16'h5AC3;
    word[19:16] = kind;
    return word;
  endfunction

  function automatic void queue_packet();
    int choice = $urandom_range(0, 9);
    int words;
    logic [127:0] word;

    if (choice < 3) begin
      // line configuration and its data packet, N = 512
      int samples = 4 * $urandom_range(1, 128);
      word = header(4'd1);
      word[21:20] = 2'd0;
      word[43:32] = 12'(samples);
      word[56:48] = 9'(4 * $urandom_range(0, 64));
      beats.push_back('{word, 1'b1, 1'b0});
      for (int i = 1; i <= 3; i++)
        beats.push_back('{random_word(), 1'b0, i == 3});
      words = samples / 4;
      for (int i = 0; i < words; i++)
        beats.push_back('{random_word(), 1'b0, i == words - 1});
    end else if (choice < 6) begin
      beats.push_back('{header(4'd2), 1'b1, 1'b0});
      for (int i = 1; i <= 32; i++)
        beats.push_back('{random_word(), 1'b0, i == 32});
    end else begin
      // undecodable or short packets
      words = $urandom_range(1, 6);
      for (int i = 0; i < words; i++)
        beats.push_back('{random_word(), 1'($urandom_range(0, 1)), i == words - 1});
    end
    packets_sent++;
  endfunction

  // input stream, AXI handshake
  always @(posedge core_clk) begin
    taken = s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1;
    if (taken) begin
      if (beats.size() > 0)
        void'(beats.pop_front());
      beats_taken++;
    end
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)
      beats_out++;
  end

  // inputs are unknown while their own reset is asserted
  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      beats.delete();
      {s_axis_tdata, s_axis_tuser, s_axis_tlast, s_axis_tvalid, m_axis_tready} <= 'x;
    end else begin
      if (beats.size() == 0)
        queue_packet();
      if (s_axis_tvalid !== 1'b1 || taken) begin
        s_axis_tvalid <= $urandom_range(0, 3) != 0;
        {s_axis_tdata, s_axis_tuser, s_axis_tlast} <= beats[0];
      end
      m_axis_tready <= $urandom_range(0, 4) != 0;
    end
  end

  always @(negedge echo_clk) begin
    if (!echo_rst_n) begin
      {echo_in_data, echo_in_valid} <= 'x;
    end else begin
      echo_in_data <= random_word();
      echo_in_valid <= $urandom_range(0, 1);
    end
  end

  // known outputs from the third edge of the own clock after each reset
  int core_low_edges = 0;
  int echo_low_edges = 0;
  bit core_armed = 1'b0;
  bit echo_armed = 1'b0;
  int core_checks = 0;
  int echo_checks = 0;
  int errors = 0;
  string phase = "start";

  always @(posedge core_clk) begin
    core_low_edges = core_rst_n ? 0 : core_low_edges + 1;
    if (core_low_edges == KNOWN_FROM_EDGE)
      core_armed = 1'b1;
  end

  always @(posedge echo_clk) begin
    echo_low_edges = echo_rst_n ? 0 : echo_low_edges + 1;
    if (echo_low_edges == KNOWN_FROM_EDGE)
      echo_armed = 1'b1;
  end

  task automatic report(string name, logic [13:0] value);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("reset-x: %s is %b at %0t (%s)", name, value, $realtime, phase);
  endtask

  always @(negedge core_clk) begin
    if (core_armed) begin
      core_checks++;
      if ($isunknown(s_axis_tready)) report("s_axis_tready", 14'(s_axis_tready));
      if ($isunknown(m_axis_tvalid)) report("m_axis_tvalid", 14'(m_axis_tvalid));
      if ($isunknown(m_axis_tlast)) report("m_axis_tlast", 14'(m_axis_tlast));
      if ($isunknown(m_axis_tuser)) report("m_axis_tuser", m_axis_tuser);
    end
  end

  always @(negedge echo_clk) begin
    if (echo_armed) begin
      echo_checks++;
      if ($isunknown(echo_out_valid)) report("echo_out_valid", 14'(echo_out_valid));
    end
  end

  // resets: core alone, echo alone, then both
  // They change 1 ns after a falling edge, clear of both clocks' edges and of the input drivers.
  task automatic pulse(bit core, bit echo);
    @(negedge core_clk) #1ns;
    if (core) core_rst_n = 1'b0;
    if (echo) echo_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge echo_clk);
    @(negedge core_clk) #1ns;
    core_rst_n = 1'b1;
    echo_rst_n = 1'b1;
  endtask

  initial begin
    $timeformat(-9, 0, " ns", 0);
    repeat (5) @(negedge core_clk);

    phase = "core reset";
    pulse(1'b1, 1'b0);
    repeat (RUN_CYCLES) @(negedge core_clk);

    phase = "echo reset";
    pulse(1'b0, 1'b1);
    repeat (RUN_CYCLES / 8) @(negedge core_clk);

    phase = "both resets";
    pulse(1'b1, 1'b1);
    repeat (RUN_CYCLES) @(negedge core_clk);

    if (!core_armed || !echo_armed) begin
      $display("reset-x: a reset was not held for %0d edges", KNOWN_FROM_EDGE);
      errors++;
    end
    $display("reset-x: %0d core and %0d echo checks, %0d packets, %0d beats in, %0d beats out",
             core_checks, echo_checks, packets_sent, beats_taken, beats_out);
    if (errors == 0) begin
      $display("reset-x: PASS");
      $finish;
    end
    $display("reset-x: FAIL, %0d unknown control outputs", errors);
    $fatal(1);
  end

endmodule
