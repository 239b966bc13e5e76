module bfe_read_crossbar #(
  parameter  int LANES     = 4,
  localparam int BANKS     = 2 * LANES,
  localparam int BANK_BITS = $clog2(BANKS),
  localparam int SLOTS     = 2 * LANES
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic [BANKS*32-1:0]        bank_data,
  input  logic [SLOTS*BANK_BITS-1:0] read_select,
  input  logic                       read_load,
  input  logic                       load_issue,

  input  logic                       load_half,
  input  logic [127:0]               load_data,

  output logic [SLOTS*32-1:0]        operands
);

  localparam int LOAD_STAGES = 4;

  // input samples, delayed to meet the bank data. The delay line shifts only
  // while a load operation is in it.
  logic [LANES*32-1:0]    load_sample [LOAD_STAGES];
  logic [LOAD_STAGES-1:1] load_moved;
  logic                   load_clk;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      load_moved <= '0;
    else
      load_moved <= {load_moved[LOAD_STAGES-2:1], load_issue};

  bfe_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load_issue || load_moved != '0),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    if (LANES == 4)
      load_sample[0] <= load_data[LANES*32-1:0];
    else
      load_sample[0] <= load_half ? load_data[127:128-LANES*32] : load_data[LANES*32-1:0];
    for (int stage = 1; stage < LOAD_STAGES; stage++)
      load_sample[stage] <= load_sample[stage-1];
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic [BANK_BITS-1:0] bank;
      bank = read_select[slot*BANK_BITS +: BANK_BITS];
      if (read_load && slot % 2 == 0)
        operands[slot*32 +: 32] = load_sample[LOAD_STAGES-1][(slot/2)*32 +: 32];
      else
        operands[slot*32 +: 32] = bank_data[bank*32 +: 32];
    end
  end

endmodule
