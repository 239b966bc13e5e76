`timescale 1ns/1ps

module test_mode_tb;

  localparam realtime CORE_PERIOD = 8.0ns;
  localparam realtime ECHO_PERIOD = 10.0ns;
  localparam int RESET_CYCLES = 6;
  localparam int LINES = 3;
  localparam int SAMPLES = 512;
  localparam int RUN_CYCLES = 60000;

  logic core_clk = 1'b0;
  logic echo_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic echo_rst_n = 1'b0;
  logic scan_mode = 1'b0;

  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tuser = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic [13:0] m_axis_tuser;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic [127:0] echo_out_data;
  logic echo_out_valid;
  logic [31:0] scan_out;

  // test mode without shifting, so the core runs its lines while every macro must stay disabled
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
    .m_axis_tready(1'b1),
    .echo_in_data(128'd0),
    .echo_in_valid(1'b0),
    .echo_out_data(echo_out_data),
    .echo_out_valid(echo_out_valid),
    .scan_en(1'b0),
    .scan_mode(scan_mode),
    .scan_in(32'd0),
    .scan_out(scan_out)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(ECHO_PERIOD / 2) echo_clk = ~echo_clk;

  // lines of 512 samples, each a line configuration and its data packet
  typedef struct packed {
    logic [127:0] data;
    logic user;
    logic last;
  } beat_t;

  beat_t beats[$];

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  initial begin
    for (int line = 0; line < LINES; line++) begin
      logic [127:0] header = '0;
      header[15:0] = 16'h5AC3;
      header[19:16] = 4'd1;
      header[43:32] = 12'(SAMPLES);
      header[56:48] = 9'd64;
      header[64] = line == 0;
      header[65] = line == LINES - 1;
      beats.push_back('{header, 1'b1, 1'b0});
      for (int beat = 1; beat <= 3; beat++)
        beats.push_back('{random_word(), 1'b0, beat == 3});
      for (int beat = 0; beat < SAMPLES / 4; beat++)
        beats.push_back('{random_word(), 1'b0, beat == SAMPLES / 4 - 1});
    end
  end

  bit taken = 1'b0;

  always @(posedge core_clk)
    taken = s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1;

  always @(negedge core_clk) begin
    if (taken)
      void'(beats.pop_front());
    s_axis_tvalid <= core_rst_n && beats.size() > 0;
    if (beats.size() > 0)
      {s_axis_tdata, s_axis_tuser, s_axis_tlast} <= beats[0];
  end

  // counts of the monitors bound to every macro port and of the banks' own requests
  int memory_ports = 0;
  int memory_edges = 0;
  int memory_enables = 0;
  int bank_reads = 0;
  int bank_writes = 0;
  int lines_out = 0;

  always @(posedge core_clk)
    if (m_axis_tvalid === 1'b1 && m_axis_tlast === 1'b1)
      lines_out++;

  initial begin
    int errors = 0;

    repeat (RESET_CYCLES) @(negedge echo_clk);
    @(negedge core_clk) #1ns;
    core_rst_n = 1'b1;
    echo_rst_n = 1'b1;

    // Test mode bypasses the reset synchronizers, so the core is reset in functional mode first.
    repeat (4) @(negedge core_clk);
    scan_mode = 1'b1;
    repeat (RUN_CYCLES) @(negedge core_clk);

    $display("test-mode: %0d macro ports, %0d macro clock edges, %0d with a memory enable not low", memory_ports,
             memory_edges, memory_enables);
    $display("test-mode: %0d bank reads and %0d bank writes requested, %0d of %0d beats sent, %0d lines out",
             bank_reads, bank_writes, LINES * (4 + SAMPLES / 4) - beats.size(), LINES * (4 + SAMPLES / 4), lines_out);
    if (memory_ports != `MEMORY_PORTS) begin
      $display("test-mode: %0d macro ports watched, %0d expected", memory_ports, `MEMORY_PORTS);
      errors++;
    end
    if (bank_reads == 0 || bank_writes == 0) begin
      $display("test-mode: the banks were not asked for both reads and writes");
      errors++;
    end
    if (memory_enables != 0) begin
      $display("test-mode: memory enabled in test mode");
      errors++;
    end
    if (errors == 0) begin
      $display("test-mode: PASS");
      $finish;
    end
    $display("test-mode: FAIL, %0d errors", errors);
    $fatal(1);
  end

endmodule

// every macro enable must be exactly 0 at every macro clock edge in test mode
module test_mode_monitor (
  input logic clock,
  input logic enable
);

  initial test_mode_tb.memory_ports++;

  always @(posedge clock) begin
    if (test_mode_tb.scan_mode === 1'b1) begin
      test_mode_tb.memory_edges++;
      if (enable !== 1'b0) begin
        if (test_mode_tb.memory_enables < 5)
          $display("test-mode: memory enable is %b at %0d ns in %m", enable, $time);
        test_mode_tb.memory_enables++;
      end
    end
  end

endmodule

// the requests that a bank registers for its macro
module bank_request_counter (
  input logic clock,
  input logic read_request,
  input logic write_request
);

  always @(posedge clock) begin
    if (read_request === 1'b1) test_mode_tb.bank_reads++;
    if (write_request === 1'b1) test_mode_tb.bank_writes++;
  end

endmodule

bind RM_IHPSG13_2P_256x32_c2_bm_bist test_mode_monitor read_port (.clock(A_CLK), .enable(A_MEN));
bind RM_IHPSG13_2P_256x32_c2_bm_bist test_mode_monitor write_port (.clock(B_CLK), .enable(B_MEN));
bind RM_IHPSG13_2P_512x32_c2_bm_bist test_mode_monitor read_port (.clock(A_CLK), .enable(A_MEN));
bind RM_IHPSG13_2P_512x32_c2_bm_bist test_mode_monitor write_port (.clock(B_CLK), .enable(B_MEN));
bind RM_IHPSG13_1P_512x32_c2_bm_bist test_mode_monitor port (.clock(A_CLK), .enable(A_MEN));
bind RM_IHPSG13_1P_256x64_c2_bm_bist test_mode_monitor port (.clock(A_CLK), .enable(A_MEN));
bind RM_IHPSG13_1P_64x64_c2_bm_bist test_mode_monitor port (.clock(A_CLK), .enable(A_MEN));

bind bfe_bank bank_request_counter u_request_counter (
  .clock(clk), .read_request(read_en_edge), .write_request(write_en_edge)
);
