`timescale 1ns/1ps

module echo_latency_tb;

  localparam realtime CORE_PERIOD = 8.0ns;
  localparam realtime ECHO_PERIOD = 10.0ns;
  localparam int RESET_CYCLES = 6;
  localparam int SETTLE_CYCLES = 4;
  localparam int CYCLES = 500;
  localparam int REPORT_LIMIT = 10;
`ifdef ECHO_LATENCY
  localparam int LATENCY = `ECHO_LATENCY;
  initial $display("echo-latency: fault ECHO_LATENCY=%0d planted", LATENCY);
`else
  localparam int LATENCY = 2;
`endif

  logic core_clk = 1'b0;
  logic echo_clk = 1'b0;
  logic echo_rst_n = 1'b0;
  logic [127:0] echo_in_data = '0;
  logic echo_in_valid = 1'b0;
  logic [127:0] echo_out_data;
  logic echo_out_valid;
  logic s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic [13:0] m_axis_tuser;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic [31:0] scan_out;

  // the core is held in reset, since the bus must not depend on it
  bfe dut (
    .core_clk(core_clk),
    .core_rst_n(1'b0),
    .echo_clk(echo_clk),
    .echo_rst_n(echo_rst_n),
    .s_axis_tdata(128'd0),
    .s_axis_tuser(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b0),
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

  // words driven and seen at each falling edge of echo_clk
  logic [128:0] driven [CYCLES];
  logic [128:0] seen [CYCLES];

  initial begin
    repeat (RESET_CYCLES) @(negedge echo_clk);
    echo_rst_n = 1'b1;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge echo_clk);
      seen[cycle] = {echo_out_valid, echo_out_data};
      driven[cycle] = {1'($urandom_range(0, 1)), $urandom, $urandom, $urandom, $urandom};
      {echo_in_valid, echo_in_data} = driven[cycle];
    end

    check();
  end

  task automatic check();
    int errors = 0;
    int compared = 0;
    int valid_words = 0;

    for (int cycle = SETTLE_CYCLES; cycle < CYCLES; cycle++) begin
      logic [128:0] expected = cycle >= LATENCY ? driven[cycle - LATENCY] : 'x;
      compared++;
      valid_words += int'(seen[cycle][128] === 1'b1);
      if (seen[cycle] !== expected) begin
        errors++;
        if (errors <= REPORT_LIMIT)
          $display("echo-latency: cycle %0d, valid %b data %h, expected valid %b data %h", cycle,
                   seen[cycle][128], seen[cycle][127:0], expected[128], expected[127:0]);
      end
    end

    $display("echo-latency: %0d cycles compared at a latency of %0d, %0d valid words", compared, LATENCY,
             valid_words);
    if (errors == 0) begin
      $display("echo-latency: PASS");
      $finish;
    end
    $display("echo-latency: FAIL, %0d cycles differ", errors);
    $fatal(1);
  endtask

endmodule
