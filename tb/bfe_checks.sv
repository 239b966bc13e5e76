`timescale 1ns/1ps

// memory access against the unit's request of the cycle before
module memory_access_check (
  input logic clock,
  input logic reset_n,
  input logic read_request,
  input logic write_request,
  input logic enable,
  input logic write_enable,
  input logic read_enable
);

  bit armed = 1'b0;
  logic read_requested = 1'b0;
  logic write_requested = 1'b0;

  always @(posedge clock) begin
    if (armed && enable !== 1'b0) begin
      if (read_enable !== 1'b0 && read_requested !== 1'b1)
        bfe_tb.fail($sformatf("%m: memory read at %0d ns without a read request in the cycle before", $time));
      if (write_enable !== 1'b0 && write_requested !== 1'b1)
        bfe_tb.fail($sformatf("%m: memory write at %0d ns without a write request in the cycle before", $time));
    end
    read_requested = read_request;
    write_requested = write_request;
    if (reset_n === 1'b0) armed = 1'b1;
  end

endmodule

// macro pins alone, for netlists in which the units are gone
module memory_pin_check #(
  parameter bit FILL_WRITES = 1'b0
) (
  input logic clock,
  input logic enable,
  input logic write_enable,
  input logic read_enable
);

  bit armed = 1'b0;

  // the pins change at the rising edge, so they are read at the falling one
  always @(negedge clock) begin
    if (bfe_tb.recovering) armed = 1'b1;
    if (armed && enable === 1'b1 && write_enable === 1'b1 && read_enable === 1'b1)
      bfe_tb.fail($sformatf("%m: memory read and write together at %0d ns", $time));
    if (bfe_tb.recovering && enable !== 1'b0 && !(FILL_WRITES && write_enable === 1'b1 && read_enable === 1'b0))
      bfe_tb.fail($sformatf("%m: memory enabled at %0d ns during a core reset or the table fill", $time));
  end

endmodule

// gated clocks rise with core_clk only
module gated_clock_check (
  input logic gated_clock
);

  always @(posedge gated_clock)
    if (bfe_tb.core_rise > 0.0 && (bfe_tb.core_clk !== 1'b1 || $realtime != bfe_tb.core_rise))
      bfe_tb.fail($sformatf("%m: gated clock rose at %0d ns, not with core_clk", $time));

endmodule

// a gate's enable is known in every cycle once the core reset has been released
module gate_enable_check (
  input logic clock,
  input logic enable,
  input logic test_enable
);

  bit armed = 1'b0;

  always @(posedge clock) begin
    if (bfe_tb.dut.core_rst_n_sync !== 1'b1)
      armed = 1'b1;
    else if (armed && ((enable ^ enable) !== 1'b0 || (test_enable ^ test_enable) !== 1'b0))
      bfe_tb.fail($sformatf("%m: gate enable unknown at %0d ns", $time));
  end

endmodule

// the captured table word is the word of the read that it serves, also when
// a repeated read left the macro idle
module table_word_check (
  input logic        clock,
  input logic        reset_n,
  input logic        read_en,
  input logic [8:0]  read_address,
  input logic [31:0] captured
);

  bit         armed = 1'b0;
  logic [2:0] valid = '0;
  logic [8:0] address [3];

  always @(posedge clock) begin
    // the table instance's macro model, found upwards from the bound check
    if (armed && valid[2] === 1'b1 && captured !== u_sram.g_512x32.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address[2]])
      bfe_tb.fail($sformatf("%m: table word %h at %0d ns is not the word of address %0d", captured, $time, address[2]));
    valid = reset_n === 1'b1 ? {valid[1:0], read_en === 1'b1} : '0;
    address[2] = address[1];
    address[1] = address[0];
    address[0] = read_address;
    if (reset_n === 1'b0) armed = 1'b1;
  end

endmodule

// table accesses against the read rule: a read is sent only when its word
// differs from the last word read since the fill, and every such read is sent
module table_access_check (
  input logic       clock,
  input logic       reset_n,
  input logic       read_en,
  input logic [8:0] read_address,
  input logic       fill_en,
  input logic       enable,
  input logic       write_enable,
  input logic       read_enable
);

  bit         armed = 1'b0;
  bit         last_valid = 1'b0;
  logic [8:0] last_address;
  bit         read_requested = 1'b0;
  bit         write_requested = 1'b0;

  always @(posedge clock) begin
    if (armed && reset_n === 1'b1) begin
      if ((enable === 1'b1 && read_enable === 1'b1 && write_enable === 1'b0) != read_requested)
        bfe_tb.fail($sformatf("%m: memory read at %0d ns is %0s", $time, read_requested ? "missing" : "without a read request in the cycle before"));
      if ((enable === 1'b1 && write_enable === 1'b1) != write_requested)
        bfe_tb.fail($sformatf("%m: memory write at %0d ns is %0s", $time, write_requested ? "missing" : "without a write request in the cycle before"));
    end
    read_requested = read_en === 1'b1 && !(last_valid && read_address === last_address);
    write_requested = fill_en === 1'b1;
    if (fill_en === 1'b1 || reset_n !== 1'b1)
      last_valid = 1'b0;
    else if (read_requested) begin
      last_valid = 1'b1;
      last_address = read_address;
    end
    if (reset_n === 1'b0) armed = 1'b1;
  end

endmodule

// units and their requests
bind bfe_bank memory_access_check u_read_check (
  .clock(clk), .reset_n(rst_n), .read_request(read_en), .write_request(1'b0),
  .enable(u_sram.read_enable), .write_enable(1'b0), .read_enable(1'b1)
);

bind bfe_bank memory_access_check u_write_check (
  .clock(clk), .reset_n(rst_n), .read_request(1'b0), .write_request(write_en),
  .enable(u_sram.write_enable), .write_enable(1'b1), .read_enable(1'b0)
);

bind bfe_twiddle_table table_access_check u_access_check (
  .clock(clk), .reset_n(rst_n), .read_en(read_en), .read_address(read_index[8:0]), .fill_en(fill_en),
  .enable(u_sram.enable), .write_enable(u_sram.we), .read_enable(u_sram.read)
);

bind bfe_twiddle_table table_word_check u_word_check (
  .clock(clk), .reset_n(rst_n), .read_en(read_en), .read_address(read_index[8:0]), .captured({sin_3, cos_3})
);

bind bfe_blender memory_access_check u_overlap_low_check (
  .clock(clk), .reset_n(rst_n), .read_request(out_valid && head), .write_request(out_valid && withheld),
  .enable(u_overlap_low.enable), .write_enable(u_overlap_low.we), .read_enable(u_overlap_low.read)
);

bind bfe_blender memory_access_check u_overlap_high_check (
  .clock(clk), .reset_n(rst_n), .read_request(out_valid && head), .write_request(out_valid && withheld),
  .enable(u_overlap_high.enable), .write_enable(u_overlap_high.we), .read_enable(u_overlap_high.read)
);

bind bfe_blender memory_access_check u_seam_check (
  .clock(clk), .reset_n(rst_n), .read_request(out_valid && head && seam_valid), .write_request(seam_wr_en),
  .enable(u_seam.enable), .write_enable(u_seam.we), .read_enable(u_seam.read)
);

// macro pins. A bind to a macro that the build does not use binds nothing, so both bank macros are named.
bind RM_IHPSG13_2P_256x32_c2_bm_bist memory_pin_check u_read_pins (
  .clock(A_CLK), .enable(A_MEN), .write_enable(A_WEN), .read_enable(A_REN)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist memory_pin_check u_write_pins (
  .clock(B_CLK), .enable(B_MEN), .write_enable(B_WEN), .read_enable(B_REN)
);

bind RM_IHPSG13_2P_512x32_c2_bm_bist memory_pin_check u_read_pins (
  .clock(A_CLK), .enable(A_MEN), .write_enable(A_WEN), .read_enable(A_REN)
);

bind RM_IHPSG13_2P_512x32_c2_bm_bist memory_pin_check u_write_pins (
  .clock(B_CLK), .enable(B_MEN), .write_enable(B_WEN), .read_enable(B_REN)
);

bind RM_IHPSG13_1P_512x32_c2_bm_bist memory_pin_check #(.FILL_WRITES(1'b1)) u_pins (
  .clock(A_CLK), .enable(A_MEN), .write_enable(A_WEN), .read_enable(A_REN)
);

bind RM_IHPSG13_1P_256x64_c2_bm_bist memory_pin_check u_pins (
  .clock(A_CLK), .enable(A_MEN), .write_enable(A_WEN), .read_enable(A_REN)
);

bind RM_IHPSG13_1P_64x64_c2_bm_bist memory_pin_check u_pins (
  .clock(A_CLK), .enable(A_MEN), .write_enable(A_WEN), .read_enable(A_REN)
);

bind sg13g2_slgcp_1 gated_clock_check u_rise_check (.gated_clock(GCLK));

bind sg13g2_slgcp_1 gate_enable_check u_enable_check (.clock(CLK), .enable(GATE), .test_enable(SCE));
