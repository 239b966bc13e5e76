module bfe_phase_gen #(
  parameter int LANES = 4,
  parameter int LANE  = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        prep_valid,
  input  logic        prep_slot,
  input  logic [31:0] prep_phase,
  input  logic [31:0] prep_step,
  input  logic [31:0] prep_accel,
  input  logic [31:0] step_accel,

  input  logic        issue_valid,
  input  logic        issue_rotate,
  input  logic        issue_first,
  input  logic        issue_mid,
  input  logic [10:0] twiddle_index,

  output logic        table_read,
  output logic [10:0] table_index
);

  // lane l runs samples n = LANES * m + l, so it starts at phi(l) and steps
  // by LANES * D + A * (LANES * l + LANES * (LANES - 1) / 2)
  localparam logic [31:0] START_STEP_WEIGHT  = 32'(LANE);
  localparam logic [31:0] START_ACCEL_WEIGHT = 32'(LANE * (LANE - 1) / 2);
  localparam logic [31:0] STEP_STEP_WEIGHT   = 32'(LANES);
  localparam logic [31:0] STEP_ACCEL_WEIGHT  = 32'(LANES * LANE + LANES * (LANES - 1) / 2);

  // start states, built in two cycles from the held prep bus
  logic        prep_second;
  logic        prep_second_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      prep_second <= 1'b0;
    else
      prep_second <= prep_valid;
  end

  always_ff @(posedge clk)
    if (prep_valid)
      prep_second_slot <= prep_slot;

  // one gated clock for each start state, which changes twice a pass
  for (genvar slot = 0; slot < 2; slot++) begin : g_pending
    logic pending_clk;

    bfe_clock_gate u_gate (
      .clk         (clk),
      .enable      ((prep_valid && prep_slot == 1'(slot)) || (prep_second && prep_second_slot == 1'(slot))),
      .test_enable (scan_en),
      .gated_clk   (pending_clk)
    );

    logic [31:0] start_phase;
    logic [31:0] start_step;

    always_ff @(posedge pending_clk) begin
      if (prep_valid) begin
        start_phase <= prep_phase + START_STEP_WEIGHT * prep_step;
        start_step  <= STEP_STEP_WEIGHT * prep_step + STEP_ACCEL_WEIGHT * prep_accel;
      end else begin
        start_phase <= start_phase + START_ACCEL_WEIGHT * prep_accel;
      end
    end
  end

  // recurrence, one step per issue
  logic [31:0] phase;
  logic [31:0] step;
  logic [31:0] source_phase;
  logic [31:0] source_step;
  logic [10:0] phase_index;
  logic        transform;

  always_comb begin
    if (issue_first) begin
      source_phase = g_pending[0].start_phase;
      source_step  = g_pending[0].start_step;
    end else if (issue_mid) begin
      source_phase = g_pending[1].start_phase;
      source_step  = g_pending[1].start_step;
    end else begin
      source_phase = phase;
      source_step  = step;
    end
  end

  logic rotate_clk;

  bfe_clock_gate u_rotate_gate (
    .clk         (clk),
    .enable      (issue_valid && issue_rotate),
    .test_enable (scan_en),
    .gated_clk   (rotate_clk)
  );

  always_ff @(posedge rotate_clk) begin
    phase       <= source_phase + source_step;
    step        <= source_step + step_accel;
    phase_index <= source_phase[31:21] + 11'(source_phase[20]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_read <= 1'b0;
      transform  <= 1'b0;
    end else begin
      table_read <= issue_valid;
      transform  <= !issue_rotate;
    end
  end

  assign table_index = transform ? twiddle_index : phase_index;

endmodule
