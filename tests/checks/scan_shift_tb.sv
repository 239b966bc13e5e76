`timescale 1ns/1ps

module scan_shift_tb;

  `include "chain_lengths.svh"

  localparam realtime SHIFT_PERIOD = 40.0ns;
  localparam int EXTRA_CYCLES = 300;

  function automatic int longest_chain();
    int longest = 0;
    foreach (CHAIN_LENGTH[chain])
      if (CHAIN_LENGTH[chain] > longest)
        longest = CHAIN_LENGTH[chain];
    return longest;
  endfunction

  localparam int CYCLES = longest_chain() + EXTRA_CYCLES;

  logic core_clk = 1'b0;
  logic echo_clk = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;
  logic s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic [13:0] m_axis_tuser;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic [127:0] echo_out_data;
  logic echo_out_valid;

  bfe dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .echo_clk(echo_clk),
    .echo_rst_n(1'b1),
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
    .echo_in_data(128'd0),
    .echo_in_valid(1'b0),
    .echo_out_data(echo_out_data),
    .echo_out_valid(echo_out_valid),
    .scan_en(1'b1),
`ifdef SCAN_MODE_OFF
    .scan_mode(1'b0),
`else
    .scan_mode(1'b1),
`endif
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

`ifdef SCAN_MODE_OFF
  initial $display("scan-shift: fault SCAN_MODE_OFF planted");
`endif

  // echo_clk lags by a quarter period, so that a chain that passes from core_clk to echo_clk loses a bit
  always #(SHIFT_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(SHIFT_PERIOD / 4);
    forever #(SHIFT_PERIOD / 2) echo_clk = ~echo_clk;
  end

  // shift, sampling scan_out and driving scan_in at each falling edge of core_clk
  logic [31:0] applied [CYCLES];
  logic [31:0] observed [CYCLES];

  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge core_clk);
      observed[cycle] = scan_out;
      applied[cycle] = $urandom;
      scan_in = applied[cycle];
    end

    check();
  end

  // memory enables, counted by the monitors bound to every macro port
  int memory_ports = 0;
  int memory_enables = 0;
  int memory_edges = 0;

  // scan_out[k] at cycle j holds what scan_in[k] had at cycle j - length
  task automatic check();
    int errors = 0;
    int compared = 0;

    if (CHAINS != $bits(scan_in)) begin
      $display("scan-shift: the chain list has %0d chains for %0d scan inputs", CHAINS, $bits(scan_in));
      errors++;
    end

    foreach (CHAIN_LENGTH[chain]) begin
      int length = CHAIN_LENGTH[chain];
      int wrong = 0;
      int first_wrong = -1;

      for (int cycle = length; cycle < CYCLES; cycle++) begin
        compared++;
        if (observed[cycle][chain] !== applied[cycle - length][chain]) begin
          if (wrong == 0)
            first_wrong = cycle;
          wrong++;
        end
      end

      if (wrong != 0) begin
        errors++;
        $display("scan-shift: chain %0d of %0d flops, %0d of %0d bits wrong from cycle %0d",
                 chain, length, wrong, CYCLES - length, first_wrong);
      end
    end

    $display("scan-shift: %0d chains, %0d cycles, %0d bits compared", CHAINS, CYCLES, compared);
    $display("scan-shift: %0d macro ports, %0d macro clock edges, %0d with a memory enable not low", memory_ports,
             memory_edges, memory_enables);
    if (memory_ports != `MEMORY_PORTS) begin
      $display("scan-shift: %0d macro ports watched, %0d expected", memory_ports, `MEMORY_PORTS);
      errors++;
    end
    if (memory_edges == 0) begin
      $display("scan-shift: memory enables were not seen, no macro clock edge");
      errors++;
    end
    if (memory_enables != 0) begin
      $display("scan-shift: memory enabled during shift");
      errors++;
    end
    if (errors == 0) begin
      $display("scan-shift: PASS");
      $finish;
    end
    $display("scan-shift: FAIL, %0d chains do not deliver their pattern", errors);
    $fatal(1);
  endtask

endmodule

// shifting must never enable a macro, so every enable must be exactly 0 at every macro clock edge
module memory_enable_monitor (
  input logic clock,
  input logic enable
);

  initial scan_shift_tb.memory_ports++;

  always @(posedge clock) begin
    scan_shift_tb.memory_edges++;
    if (enable !== 1'b0) begin
      if (scan_shift_tb.memory_enables < 5)
        $display("scan-shift: memory enable is %b at %0t ns in %m", enable, $time);
      scan_shift_tb.memory_enables++;
    end
  end

endmodule

bind RM_IHPSG13_2P_256x32_c2_bm_bist memory_enable_monitor read_port (.clock(A_CLK), .enable(A_MEN));
bind RM_IHPSG13_2P_256x32_c2_bm_bist memory_enable_monitor write_port (.clock(B_CLK), .enable(B_MEN));
bind RM_IHPSG13_2P_512x32_c2_bm_bist memory_enable_monitor read_port (.clock(A_CLK), .enable(A_MEN));
bind RM_IHPSG13_2P_512x32_c2_bm_bist memory_enable_monitor write_port (.clock(B_CLK), .enable(B_MEN));
bind RM_IHPSG13_1P_512x32_c2_bm_bist memory_enable_monitor port (.clock(A_CLK), .enable(A_MEN));
bind RM_IHPSG13_1P_256x64_c2_bm_bist memory_enable_monitor port (.clock(A_CLK), .enable(A_MEN));
bind RM_IHPSG13_1P_64x64_c2_bm_bist memory_enable_monitor port (.clock(A_CLK), .enable(A_MEN));
