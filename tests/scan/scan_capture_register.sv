`timescale 1ns/1ps

// register model of the capture test's reference netlist, with its state open to the testbench by name
module scan_capture_register (
  output logic Q,
  input logic CLK,
  input logic D,
  input logic RESET_B
);

  logic state;
  logic clock_before = 1'b0;

  assign Q = state;

  // an unknown clock or reset edge leaves the state unknown where D differs from it, as the cell library does
  always @(posedge CLK or negedge RESET_B) begin
    if (RESET_B === 1'b0)
      state <= 1'b0;
    else if (RESET_B === 1'b1 && CLK === 1'b1 && clock_before === 1'b0)
      state <= D;
    else if (state !== D)
      state <= 1'bx;
  end

  always @(CLK)
    clock_before <= CLK;

endmodule
