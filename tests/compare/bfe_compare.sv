`timescale 1ns/1ps

module bfe #(
  parameter int LANES = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         echo_clk,
  input  logic         echo_rst_n,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [127:0] m_axis_tdata,
  output logic [13:0]  m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  input  logic [127:0] echo_in_data,
  input  logic         echo_in_valid,
  output logic [127:0] echo_out_data,
  output logic         echo_out_valid,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  // release 1.1 outputs
  logic         old_s_axis_tready;
  logic [127:0] old_m_axis_tdata;
  logic [13:0]  old_m_axis_tuser;
  logic         old_m_axis_tlast;
  logic         old_m_axis_tvalid;
  logic [127:0] old_echo_out_data;
  logic         old_echo_out_valid;
  logic [31:0]  old_scan_out;

  new_bfe #(
    .LANES (LANES)
  ) u_new (.*);

  old_bfe #(
    .LANES (LANES)
  ) u_old (
    .*,
    .s_axis_tready  (old_s_axis_tready),
    .m_axis_tdata   (old_m_axis_tdata),
    .m_axis_tuser   (old_m_axis_tuser),
    .m_axis_tlast   (old_m_axis_tlast),
    .m_axis_tvalid  (old_m_axis_tvalid),
    .echo_out_data  (old_echo_out_data),
    .echo_out_valid (old_echo_out_valid),
    .scan_out       (old_scan_out)
  );

  longint core_cycles = 0;
  longint echo_cycles = 0;
  longint mismatches = 0;

  // Only the first mismatch is printed, since a changed beat usually shifts every beat after it.
  function automatic void compare(input string clock, input string name, input logic [127:0] current,
                                  input logic [127:0] release_1_1);
    if (current !== release_1_1) begin
      if (mismatches == 0) begin
        $display("compare: first mismatch at %0.3f ns, %s falling, %s is %0h in release 1.2 and %0h in release 1.1",
                 $realtime, clock, name, current, release_1_1);
        $error("%s differs from release 1.1", name);
      end
      mismatches++;
    end
  endfunction

  always @(negedge core_clk) begin
    core_cycles++;
    compare("core_clk", "s_axis_tready", s_axis_tready, old_s_axis_tready);
    compare("core_clk", "m_axis_tdata", m_axis_tdata, old_m_axis_tdata);
    compare("core_clk", "m_axis_tuser", m_axis_tuser, old_m_axis_tuser);
    compare("core_clk", "m_axis_tlast", m_axis_tlast, old_m_axis_tlast);
    compare("core_clk", "m_axis_tvalid", m_axis_tvalid, old_m_axis_tvalid);
    compare("core_clk", "scan_out", scan_out, old_scan_out);
  end

  always @(negedge echo_clk) begin
    echo_cycles++;
    compare("echo_clk", "echo_out_data", echo_out_data, old_echo_out_data);
    compare("echo_clk", "echo_out_valid", echo_out_valid, old_echo_out_valid);
  end

  final
    $display("compare: %0d core_clk cycles, %0d echo_clk cycles, %0d mismatches", core_cycles, echo_cycles,
             mismatches);

endmodule
