`timescale 1ns/1ps

module scan_capture_tb;

  `include "capture_map.svh"

`ifndef PATTERNS
  `define PATTERNS 32
`endif
  localparam int PATTERNS = `PATTERNS;
  localparam int MASK_LIMIT = `MASK_LIMIT;
  localparam realtime SHIFT_PERIOD = 40.0ns;

  // shift clocks, echo_clk a quarter period behind core_clk as in the shift test
  logic core_clk = 1'b0;
  logic echo_clk = 1'b0;

  always #(SHIFT_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(SHIFT_PERIOD / 4);
    forever #(SHIFT_PERIOD / 2) echo_clk = ~echo_clk;
  end

  // inputs shared by both netlists
  logic core_rst_n = 1'b1;
  logic echo_rst_n = 1'b1;
  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tuser = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic m_axis_tready = 1'b0;
  logic [127:0] echo_in_data = '0;
  logic echo_in_valid = 1'b0;
  logic scan_en = 1'b1;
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
    .scan_en(scan_en),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // the reference sees only the capture edges, with its state loaded by name just before them
  logic reference_core_clk = 1'b0;
  logic reference_echo_clk = 1'b0;
  logic [31:0] reference_scan_out;
  logic reference_s_axis_tready;
  logic [127:0] reference_m_axis_tdata;
  logic [13:0] reference_m_axis_tuser;
  logic reference_m_axis_tlast;
  logic reference_m_axis_tvalid;
  logic [127:0] reference_echo_out_data;
  logic reference_echo_out_valid;

  bfe_reference reference (
    .core_clk(reference_core_clk),
    .core_rst_n(core_rst_n),
    .echo_clk(reference_echo_clk),
    .echo_rst_n(echo_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(reference_s_axis_tready),
    .m_axis_tdata(reference_m_axis_tdata),
    .m_axis_tuser(reference_m_axis_tuser),
    .m_axis_tlast(reference_m_axis_tlast),
    .m_axis_tvalid(reference_m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .echo_in_data(echo_in_data),
    .echo_in_valid(echo_in_valid),
    .echo_out_data(reference_echo_out_data),
    .echo_out_valid(reference_echo_out_valid),
    .scan_en(1'b0),
    .scan_mode(1'b1),
    .scan_in(32'd0),
    .scan_out(reference_scan_out)
  );

  // chain state: the pattern being loaded, the one captured last, and the reference's capture of it
  string register_name [CHAINS][LONGEST];
  bit macro_data [CHAINS][LONGEST];
  logic loaded [CHAINS][LONGEST];
  logic previous [CHAINS][LONGEST];
  logic expected [CHAINS][LONGEST];

  // per register over all patterns
  bit seen_zero [CHAINS][LONGEST];
  bit seen_one [CHAINS][LONGEST];
  bit changed [CHAINS][LONGEST];

  int errors = 0;
  int compared = 0;
  int masked_macro = 0;
  int masked_in_pattern = 0;
  int most_masked = 0;
  int unknown_both = 0;
  int unknown_routed = 0;
  int unknown_reference = 0;
  int wrong = 0;

  task automatic report(string message);
    if (errors < 20)
      $display("scan-capture: %s", message);
    errors++;
  endtask

  task automatic draw_pattern();
    foreach (loaded[chain, position])
      loaded[chain][position] = position < CHAIN_LENGTH[chain] ? 1'($urandom) : 1'b0;
    core_rst_n = 1'($urandom);
    echo_rst_n = 1'($urandom);
    s_axis_tdata = {$urandom, $urandom, $urandom, $urandom};
    s_axis_tuser = 1'($urandom);
    s_axis_tlast = 1'($urandom);
    s_axis_tvalid = 1'($urandom);
    m_axis_tready = 1'($urandom);
    echo_in_data = {$urandom, $urandom, $urandom, $urandom};
    echo_in_valid = 1'($urandom);
  endtask

  // one unloaded bit of the last capture against the reference
  task automatic compare(int pattern, int chain, int position, logic observed);
    logic reference_bit = expected[chain][position];
    string where = $sformatf("pattern %0d chain %0d position %0d (%s)", pattern, chain, position,
                             register_name[chain][position]);

    compared++;
    if ($isunknown(observed) && $isunknown(reference_bit)) begin
      if (macro_data[chain][position]) begin
        masked_macro++;
        masked_in_pattern++;
      end else begin
        unknown_both++;
        report($sformatf("%s unknown in both netlists, a cause the specification does not name", where));
      end
    end else if ($isunknown(observed)) begin
      unknown_routed++;
      report($sformatf("%s unknown in the routed netlist, %b in the reference", where, reference_bit));
    end else if ($isunknown(reference_bit)) begin
      unknown_reference++;
      report($sformatf("%s %b in the routed netlist, unknown in the reference", where, observed));
    end else if (observed !== reference_bit) begin
      wrong++;
      report($sformatf("%s captured %b, the reference %b", where, observed, reference_bit));
    end else begin
      if (observed)
        seen_one[chain][position] = 1'b1;
      else
        seen_zero[chain][position] = 1'b1;
      if (observed !== previous[chain][position])
        changed[chain][position] = 1'b1;
    end
  endtask

  // each task starts and ends at a falling edge of core_clk

  // shift LONGEST cycles: load the drawn pattern and unload the last capture, if there is one
  task automatic shift(int pattern, bit unload);
    masked_in_pattern = 0;
    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length = CHAIN_LENGTH[chain];
        if (unload && cycle < length)
          compare(pattern - 1, chain, length - 1 - cycle, scan_out[chain]);
        scan_in[chain] = cycle >= LONGEST - length ? loaded[chain][LONGEST - 1 - cycle] : 1'($urandom);
      end
      @(negedge core_clk);
    end
    if (unload && masked_in_pattern > most_masked)
      most_masked = masked_in_pattern;
  endtask

  // one capture edge of each clock with scan_en low, the reference clocked at the same times
  task automatic capture();
    scan_en = 1'b0;
    load_reference();
    fork
      begin
        #(SHIFT_PERIOD / 2) reference_core_clk = 1'b1;
        check_resets();
        #(SHIFT_PERIOD / 2) reference_core_clk = 1'b0;
      end
      begin
        #(SHIFT_PERIOD * 3 / 4) reference_echo_clk = 1'b1;
        check_resets();
        #(SHIFT_PERIOD / 2) reference_echo_clk = 1'b0;
      end
      begin
        #(SHIFT_PERIOD * 7 / 8) read_reference();
      end
    join_none
    @(negedge core_clk);
    scan_en = 1'b1;
    previous = loaded;
  endtask

  // macro enables at every macro clock edge of either netlist
  int memory_ports = 0;
  int memory_edges = 0;
  int memory_enables = 0;

  // reset pins of the routed netlist's registers, read at every capture edge
  int reset_checks = 0;
  int register_resets = 0;

  task automatic reset_not_held(string name, logic reset_n);
    if (register_resets < 5)
      $display("scan-capture: reset pin of %s is %b at %0.0f ns", name, reset_n, $realtime);
    register_resets++;
  endtask

  initial begin
    name_registers();
    @(negedge core_clk);
    for (int pattern = 0; pattern <= PATTERNS; pattern++) begin
      draw_pattern();
      shift(pattern, pattern > 0);
      if (pattern < PATTERNS)
        capture();
    end
    summary();
  end

  task automatic summary();
    int registers_both = 0;
    int registers_changed = 0;
    int macro_registers_known = 0;
    string listing_file = "registers.txt";
    int listing;

    void'($value$plusargs("registers=%s", listing_file));
    listing = $fopen(listing_file, "w");
    foreach (seen_zero[chain, position]) begin
      if (position >= CHAIN_LENGTH[chain])
        continue;
      if (seen_zero[chain][position] && seen_one[chain][position])
        registers_both++;
      if (changed[chain][position])
        registers_changed++;
      if (macro_data[chain][position] && (seen_zero[chain][position] || seen_one[chain][position]))
        macro_registers_known++;
      $fdisplay(listing, "%0d %0d %0d %0d %0d %0d %s", chain, position, seen_zero[chain][position],
                seen_one[chain][position], changed[chain][position], macro_data[chain][position],
                register_name[chain][position]);
    end
    $fclose(listing);

    $display("scan-capture: %0d patterns, %0d chains, %0d registers, %0d bits compared", PATTERNS, CHAINS,
             REGISTERS, compared);
    $display("scan-capture: masked, macro read data: %0d bits (%0d registers take a macro output, at most %0d in a pattern, limit %0d; %0d of them known in some pattern)",
             masked_macro, MACRO_DATA_REGISTERS, most_masked, MASK_LIMIT, macro_registers_known);
    $display("scan-capture: unknown in both without a named cause %0d, in the routed netlist only %0d, in the reference only %0d, captured values that differ %0d",
             unknown_both, unknown_routed, unknown_reference, wrong);
    $display("scan-capture: %0d registers captured both a 0 and a 1, %0d captured a value other than the one loaded",
             registers_both, registers_changed);
    $display("scan-capture: %0d macro ports, %0d macro clock edges, %0d with a memory enable not low", memory_ports,
             memory_edges, memory_enables);
    $display("scan-capture: %0d register reset pins read at %0d capture edges, %0d times not high", REGISTERS,
             reset_checks, register_resets);
    if (MACRO_DATA_REGISTERS > MASK_LIMIT || most_masked > MASK_LIMIT)
      report("more bits masked than the specification allows");
    if (compared != PATTERNS * REGISTERS)
      report($sformatf("%0d bits compared, %0d expected", compared, PATTERNS * REGISTERS));
    if (memory_edges == 0)
      report("no macro clock edge seen");
    if (memory_enables != 0)
      report("memory enabled during the capture test");
    if (reset_checks != 2 * PATTERNS)
      report($sformatf("reset pins read at %0d capture edges, %0d expected", reset_checks, 2 * PATTERNS));
    if (register_resets != 0)
      report("a register reset was not held inactive in test mode");
    if (errors == 0) begin
      $display("scan-capture: PASS");
      $finish;
    end
    $display("scan-capture: FAIL, %0d errors", errors);
    $fatal(1);
  endtask

endmodule

module scan_capture_memory_monitor (
  input logic clock,
  input logic enable
);

  initial scan_capture_tb.memory_ports++;

  always @(posedge clock) begin
    scan_capture_tb.memory_edges++;
    if (enable !== 1'b0)
      scan_capture_tb.memory_enables++;
  end

endmodule

bind RM_IHPSG13_2P_256x32_c2_bm_bist scan_capture_memory_monitor read_port (.clock(A_CLK), .enable(A_MEN));
bind RM_IHPSG13_2P_256x32_c2_bm_bist scan_capture_memory_monitor write_port (.clock(B_CLK), .enable(B_MEN));
bind RM_IHPSG13_2P_512x32_c2_bm_bist scan_capture_memory_monitor read_port (.clock(A_CLK), .enable(A_MEN));
bind RM_IHPSG13_2P_512x32_c2_bm_bist scan_capture_memory_monitor write_port (.clock(B_CLK), .enable(B_MEN));
bind RM_IHPSG13_1P_512x32_c2_bm_bist scan_capture_memory_monitor port (.clock(A_CLK), .enable(A_MEN));
bind RM_IHPSG13_1P_256x64_c2_bm_bist scan_capture_memory_monitor port (.clock(A_CLK), .enable(A_MEN));
bind RM_IHPSG13_1P_64x64_c2_bm_bist scan_capture_memory_monitor port (.clock(A_CLK), .enable(A_MEN));
