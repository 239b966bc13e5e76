module bfe_blender (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,

  input  logic         line_start,

  input  logic         out_valid,
  input  logic [127:0] out_data,
  input  logic [8:0]   out_beat,
  input  logic [1:0]   out_n_code,
  input  logic [8:0]   out_m,
  input  logic         out_first,
  input  logic         out_last,
  input  logic         out_short,
  input  logic         out_dropped,
  input  logic [15:0]  out_step,
  input  logic [6:0]   out_exp,
  input  logic         out_parity,

  input  logic         seam_wr_en,
  input  logic [5:0]   seam_wr_addr,
  input  logic [63:0]  seam_wr_data,
  input  logic         seam_begin,
  input  logic         seam_done,
  output logic         seam_busy,

  output logic         blend_valid,
  output logic         blend_keep,
  output logic [127:0] blend_data,
  output logic [13:0]  blend_user,
  output logic         blend_last
);

  localparam int STAGES = 6;

  typedef struct packed {
    logic        keep;
    logic        head;
    logic        use_seam;
    logic        last;
    logic [13:0] user;
  } control_t;

  // shifted value with one bit kept below the point
  function automatic logic signed [16:0] scale_down(input logic signed [15:0] value, input logic [4:0] shift);
    return $signed({value, 1'b0}) >>> shift;
  endfunction

  function automatic logic signed [15:0] round_shift(input logic signed [15:0] value, input logic [4:0] shift);
    return 16'((18'(scale_down(value, shift)) + 18'sd1) >>> 1);
  endfunction

  // The rounding increment of the aligned tail joins the subtraction as a
  // carry, so alignment and difference fit one stage.
  function automatic logic signed [16:0] aligned_difference(input logic signed [15:0] tail, input logic [4:0] shift, input logic signed [15:0] head);
    logic signed [16:0] scaled;
    scaled = scale_down(tail, shift);
    return 17'(signed'(scaled[16:1])) + 17'(scaled[0]) - 17'(head);
  endfunction

  function automatic logic signed [15:0] weighted_sum(input logic signed [15:0] head, input logic signed [25:0] high, input logic signed [25:0] low);
    return 16'(((34'(head) <<< 16) + (34'(high) <<< 8) + 34'(low) + 34'sd32768) >>> 16);
  endfunction

  // held tail and seam table state
  logic        tail_valid;
  logic [6:0]  tail_beats;
  logic [6:0]  tail_exp;
  logic [15:0] tail_step;
  logic [17:0] tail_step3;
  logic        tail_parity;
  logic        seam_valid;

  // beat decode
  logic [9:0]  line_beats;
  logic [6:0]  withheld_beats;
  logic [9:0]  beat_end;
  logic        line_end;
  logic        withheld;
  logic        output_end;
  logic        line_blend;
  logic        seam_break;
  logic        head;
  logic        last_seam_beat;

  assign line_beats = 10'd128 << out_n_code;
  assign withheld_beats = out_last ? 7'd0 : out_m[8:2];
  assign beat_end = 10'(out_beat) + 10'(withheld_beats);
  assign line_end = 10'(out_beat) == line_beats - 10'd1;
  assign withheld = beat_end >= line_beats;
  assign output_end = beat_end == line_beats - 10'd1;

  assign line_blend = tail_valid && !out_first && !out_dropped;
  assign seam_break = out_dropped || (out_first && tail_valid) || (!out_first && !tail_valid);
  assign head = line_blend && out_beat < 9'(tail_beats);
  assign last_seam_beat = line_blend && tail_beats != 7'd0
                        ? out_beat == 9'(tail_beats - 7'd1)
                        : out_beat == 9'd0;

  // exponent alignment
  logic signed [7:0] exp_diff;
  logic [7:0]        exp_distance;
  logic [4:0]        align_shift;
  logic              tail_above;
  logic [4:0]        head_shift;
  logic [4:0]        tail_shift;
  logic [6:0]        beat_exp;

  assign exp_diff = 8'(signed'(tail_exp)) - 8'(signed'(out_exp));
  assign exp_distance = exp_diff[7] ? -exp_diff : exp_diff;
  assign align_shift = exp_distance > 8'd16 ? 5'd16 : exp_distance[4:0];
  assign tail_above = !exp_diff[7] && exp_diff != 8'sd0;
  assign head_shift = head && tail_above ? align_shift : 5'd0;
  assign tail_shift = exp_diff[7] ? align_shift : 5'd0;
  assign beat_exp = head && tail_above ? tail_exp : out_exp;

  // default ramp, i * s at the head beat's first sample
  logic [23:0] ramp_next;
  logic [23:0] ramp_base;

  assign ramp_base = out_beat == 9'd0 ? 24'd0 : ramp_next;

  logic ramp_clk;

  bfe_clock_gate u_ramp_gate (
    .clk         (clk),
    .enable      (out_valid && head),
    .test_enable (scan_en),
    .gated_clk   (ramp_clk)
  );

  always_ff @(posedge ramp_clk)
    ramp_next <= ramp_base + 24'({tail_step, 2'b00});

  // tail record, seam table validity and seam hold
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      tail_valid <= 1'b0;
      seam_valid <= 1'b0;
      seam_busy <= 1'b0;
    end else begin
      if (out_valid && line_end)
        tail_valid <= !out_last;

      if (seam_begin)
        seam_valid <= 1'b0;
      else if (seam_done)
        seam_valid <= 1'b1;

      if (line_start)
        seam_busy <= 1'b1;
      else if (out_valid && last_seam_beat)
        seam_busy <= 1'b0;
    end

  logic tail_clk;

  bfe_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (out_valid && line_end),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
      tail_beats <= out_m[8:2];
      tail_exp <= out_exp;
      tail_step <= out_step;
      tail_step3 <= 18'({out_step, 1'b0}) + 18'(out_step);
      tail_parity <= out_parity;
  end

  // stage 1: memory requests
  logic         overlap_en;
  logic         overlap_we;
  logic [7:0]   overlap_addr;
  logic         seam_en;
  logic         seam_we;
  logic [5:0]   seam_addr;
  logic [63:0]  seam_wdata;
  logic [127:0] stage1_data;
  logic [4:0]   stage1_head_shift;
  logic [4:0]   stage1_tail_shift;
  logic [23:0]  stage1_ramp [4];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      overlap_en <= 1'b0;
      overlap_we <= 1'b0;
      seam_en <= 1'b0;
      seam_we <= 1'b0;
    end else begin
      overlap_en <= out_valid && (head || withheld);
      overlap_we <= out_valid && withheld;
      seam_en <= seam_wr_en || (out_valid && head && seam_valid);
      seam_we <= seam_wr_en;
    end

  // memory addresses and data, for a beat or a seam table write
  logic request_clk;

  bfe_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (out_valid || seam_wr_en),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  // N/4 is a multiple of 128, so the low bits of beat_end give the beat's
  // place within the withheld tail.
  always_ff @(posedge request_clk) begin
    overlap_addr <= withheld ? {out_parity, beat_end[6:0]} : {tail_parity, out_beat[6:0]};
    seam_addr <= seam_wr_en ? seam_wr_addr : out_beat[5:0];
    seam_wdata <= seam_wr_data;
  end

  // every stage below loads only in the cycles in which a beat moves into it
  logic stage1_clk;

  bfe_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (out_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_data <= out_data;
    stage1_head_shift <= head_shift;
    stage1_tail_shift <= tail_shift;
    stage1_ramp[0] <= ramp_base;
    stage1_ramp[1] <= ramp_base + 24'(tail_step);
    stage1_ramp[2] <= ramp_base + 24'({tail_step, 1'b0});
    stage1_ramp[3] <= ramp_base + 24'(tail_step3);
  end

  // control pipe
  logic [STAGES:1] stage_valid;
  control_t        control [STAGES-1:1];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[STAGES-1:1], out_valid};

  // the control pipe shifts while a beat is in the blender
  logic control_clk;

  bfe_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (out_valid || stage_valid[STAGES-1:1] != '0),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    control[1].keep <= !withheld;
    control[1].head <= head;
    control[1].use_seam <= seam_valid;
    control[1].last <= output_end;
    control[1].user <= {seam_break, out_dropped, out_short, head, out_last, out_first, out_beat == 9'd0, beat_exp};
    for (int stage = 2; stage < STAGES; stage++)
      control[stage] <= control[stage-1];
  end

  // stage clocks, and for the weighting a clock of head beats alone
  logic [STAGES:2] stage_clk;
  logic [5:3]      weight_clk;

  for (genvar stage = 2; stage <= STAGES; stage++) begin : g_stage_gate
    bfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[stage-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  for (genvar stage = 3; stage <= 5; stage++) begin : g_weight_gate
    bfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[stage-1] && control[stage-1].head),
      .test_enable (scan_en),
      .gated_clk   (weight_clk[stage])
    );
  end


  // overlap store and seam table
  logic [127:0] overlap_rdata;
  logic [63:0]  seam_rdata;

  bfe_sram_1p #(
    .WORDS (256),
    .BITS  (64)
  ) u_overlap_low (
    .clk       (clk),
    .test_mode (test_mode),
    .en        (overlap_en),
    .we        (overlap_we),
    .addr      (overlap_addr),
    .wdata     (stage1_data[63:0]),
    .rdata     (overlap_rdata[63:0])
  );

  bfe_sram_1p #(
    .WORDS (256),
    .BITS  (64)
  ) u_overlap_high (
    .clk       (clk),
    .test_mode (test_mode),
    .en        (overlap_en),
    .we        (overlap_we),
    .addr      (overlap_addr),
    .wdata     (stage1_data[127:64]),
    .rdata     (overlap_rdata[127:64])
  );

  bfe_sram_1p #(
    .WORDS (64),
    .BITS  (64)
  ) u_seam (
    .clk       (clk),
    .test_mode (test_mode),
    .en        (seam_en),
    .we        (seam_we),
    .addr      (seam_addr),
    .wdata     (seam_wdata),
    .rdata     (seam_rdata)
  );

  // stage 2: head alignment and ramp weights
  // Below 2^16, 65535 - x is the complement of x.
  logic [127:0] stage2_head;
  logic [4:0]   stage2_tail_shift;
  logic [15:0]  stage2_ramp [4];

  always_ff @(posedge stage_clk[2]) begin
    for (int part = 0; part < 8; part++)
      stage2_head[16*part +: 16] <= round_shift(stage1_data[16*part +: 16], stage1_head_shift);
    for (int sample = 0; sample < 4; sample++)
      stage2_ramp[sample] <= stage1_ramp[sample][23:16] != 8'd0 ? 16'd0 : ~stage1_ramp[sample][15:0];
    stage2_tail_shift <= stage1_tail_shift;
  end

  // stage 3: memory outputs captured at the macro pins
  logic [127:0] stage3_tail;
  logic [63:0]  stage3_seam;
  logic [127:0] stage3_head;
  logic [4:0]   stage3_tail_shift;
  logic [15:0]  stage3_ramp [4];

  always_ff @(posedge stage_clk[3])
    stage3_head <= stage2_head;

  always_ff @(posedge weight_clk[3]) begin
    stage3_tail <= overlap_rdata;
    stage3_seam <= seam_rdata;
    stage3_tail_shift <= stage2_tail_shift;
    stage3_ramp <= stage2_ramp;
  end

  // stage 4: tail alignment, difference and weight
  logic [127:0]       stage4_head;
  logic signed [16:0] stage4_diff [8];
  logic [15:0]        stage4_weight [4];

  always_ff @(posedge weight_clk[4]) begin
    for (int part = 0; part < 8; part++)
      stage4_diff[part] <= aligned_difference(stage3_tail[16*part +: 16], stage3_tail_shift, stage3_head[16*part +: 16]);
    for (int sample = 0; sample < 4; sample++)
      stage4_weight[sample] <= control[3].use_seam ? stage3_seam[16*sample +: 16] : stage3_ramp[sample];
  end

  always_ff @(posedge stage_clk[4])
    stage4_head <= stage3_head;

  // stage 5: weight times difference, in two halves of the weight
  logic [127:0]       stage5_head;
  logic signed [25:0] stage5_low [8];
  logic signed [25:0] stage5_high [8];

  always_ff @(posedge weight_clk[5]) begin
    for (int part = 0; part < 8; part++) begin
      stage5_low[part] <= $signed({1'b0, stage4_weight[part/2][7:0]}) * stage4_diff[part];
      stage5_high[part] <= $signed({1'b0, stage4_weight[part/2][15:8]}) * stage4_diff[part];
    end
  end

  always_ff @(posedge stage_clk[5])
    stage5_head <= stage4_head;

  // stage 6: sum and output
  logic [127:0] blended;

  always_comb
    for (int part = 0; part < 8; part++)
      blended[16*part +: 16] = weighted_sum(stage5_head[16*part +: 16], stage5_high[part], stage5_low[part]);

  always_ff @(posedge stage_clk[6]) begin
    blend_data <= control[5].head ? blended : stage5_head;
    blend_user <= control[5].user;
    blend_last <= control[5].last;
    blend_keep <= control[5].keep;
  end

  assign blend_valid = stage_valid[STAGES];

endmodule
