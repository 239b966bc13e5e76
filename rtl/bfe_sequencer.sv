module bfe_sequencer #(
  parameter  int LANES      = 4,
  localparam int LANE_BITS  = $clog2(LANES),
  localparam int INDEX_BITS = 11 - LANE_BITS
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  cfg_valid,
  output logic                  cfg_take,
  input  logic [1:0]            cfg_n_code,
  input  logic [8:0]            cfg_m,
  input  logic                  cfg_first,
  input  logic                  cfg_last,
  input  logic [15:0]           cfg_step,
  input  logic                  cfg_dropped,
  input  logic [351:0]          cfg_coef,
  output logic                  line_start,

  input  logic                  load_valid,
  output logic                  load_ready,
  input  logic                  load_short,

  input  logic                  out_credit,
  output logic                  out_issue,

  input  logic [LANES-1:0]      peak_quarter,
  input  logic [LANES-1:0]      peak_half,

  output logic                  issue_valid,
  output logic [2:0]            issue_pass,
  output logic [3:0]            issue_span,
  output logic [1:0]            issue_n_code,
  output logic [INDEX_BITS-1:0] issue_index,
  output logic [1:0]            issue_shift,
  output logic                  issue_first,
  output logic                  issue_rotate,
  output logic                  issue_mid,

  output logic                  load_half,

  output logic                  prep_valid,
  output logic                  prep_slot,
  output logic [31:0]           prep_phase,
  output logic [31:0]           prep_step,
  output logic [31:0]           prep_accel,
  output logic [31:0]           step_accel,

  output logic                  out_valid,
  output logic                  out_hold,
  output logic [8:0]            out_beat,
  output logic [1:0]            out_n_code,
  output logic [8:0]            out_m,
  output logic                  out_first,
  output logic                  out_last,
  output logic                  out_short,
  output logic                  out_dropped,
  output logic [15:0]           out_step,
  output logic [6:0]            out_exp,
  output logic                  out_parity
);

  localparam logic [2:0] PASS_LOAD    = 3'd0;
  localparam logic [2:0] PASS_FORWARD = 3'd1;
  localparam logic [2:0] PASS_FOCUS   = 3'd2;
  localparam logic [2:0] PASS_INVERSE = 3'd3;
  localparam logic [2:0] PASS_OUTPUT  = 3'd4;

  localparam int BUBBLE       = 10;
  localparam int OUTPUT_STAGE = 8;

  // coefficient words of the line configuration
  localparam int DERAMP_PHASE = 0;
  localparam int DERAMP_STEP  = 1;
  localparam int DERAMP_ACCEL = 2;
  localparam int FOCUS_PHASE  = 3;
  localparam int FOCUS_STEP   = 4;
  localparam int MID_PHASE    = 5;
  localparam int MID_STEP     = 6;
  localparam int FOCUS_ACCEL  = 7;
  localparam int RERAMP_PHASE = 8;
  localparam int RERAMP_STEP  = 9;
  localparam int RERAMP_ACCEL = 10;

  function automatic logic [31:0] word_of(input logic [351:0] words, input int word);
    return words[32*word +: 32];
  endfunction

  // the lanes advance LANES samples per issue, so the running second
  // difference is LANES^2 times the configured one
  function automatic logic [31:0] lane_accel(input logic [31:0] accel);
    return accel << (2 * LANE_BITS);
  endfunction

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    BUBBLE_WAIT
  } state_t;

  state_t                state;
  logic [2:0]            pass;
  logic [3:0]            span;
  logic [INDEX_BITS-1:0] index;
  logic [INDEX_BITS-1:0] index_last;
  logic [INDEX_BITS-1:0] index_mid;
  logic                  at_first;
  logic                  at_mid;
  logic [3:0]            bubble_count;
  logic [1:0]            shift;
  logic signed [6:0]     exponent;

  logic [1:0]            line_n_code;
  logic [8:0]            line_m;
  logic                  line_first;
  logic                  line_last;
  logic [15:0]           line_step;
  logic                  line_dropped;
  logic                  line_short;
  logic                  line_parity;

  // issue
  logic is_load;
  logic is_output;
  logic can_issue;
  logic last_issue;
  logic deramp_ready;
  logic take;

  assign is_load   = pass == PASS_LOAD;
  assign is_output = pass == PASS_OUTPUT;

  // with two lanes a beat takes two reads, the credit is checked on the first
  // and the second follows in the next cycle
  always_comb begin
    can_issue = 1'b0;
    if (state == RUN) begin
      if (is_load)
        can_issue = load_valid;
      else if (is_output)
        can_issue = out_credit || (LANES == 2 && index[0]);
      else
        can_issue = 1'b1;
    end
  end

  assign issue_valid  = can_issue;
  assign last_issue   = can_issue && index == index_last;
  assign take         = cfg_valid && deramp_ready
                     && (state == IDLE || (is_output && last_issue));
  assign cfg_take     = take;
  assign line_start   = take;

  assign issue_pass   = pass;
  assign issue_span   = span;
  assign issue_n_code = line_n_code;
  assign issue_index  = index;
  assign issue_shift  = shift;
  assign issue_first  = at_first;
  assign issue_rotate = pass == PASS_LOAD || pass == PASS_FOCUS || pass == PASS_OUTPUT;
  assign issue_mid    = at_mid;

  assign load_half    = LANES == 2 && index[0];
  assign load_ready   = can_issue && is_load && (LANES == 4 || index[0]);
  assign out_issue    = can_issue && is_output && (LANES == 4 || !index[0]);

  // next pass
  logic [2:0]        next_pass;
  logic [3:0]        next_span;
  logic [1:0]        next_shift;
  logic              next_butterfly;
  logic [3:0]        top_span;

  assign top_span = 4'd8 + 4'(line_n_code);

  always_comb begin
    next_pass = pass;
    next_span = span;
    case (pass)
      PASS_LOAD: begin
        next_pass = PASS_FORWARD;
        next_span = top_span;
      end
      PASS_FORWARD: begin
        if (span == 4'd0) begin
          next_pass = PASS_FOCUS;
        end else begin
          next_span = span - 4'd1;
        end
      end
      PASS_FOCUS: begin
        next_pass = PASS_INVERSE;
        next_span = 4'd0;
      end
      default: begin
        if (span == top_span) begin
          next_pass = PASS_OUTPUT;
        end else begin
          next_span = span + 4'd1;
        end
      end
    endcase
  end

  // the last operation's peak reaches the flags in the last bubble cycle,
  // which is where the shift of the next pass is taken
  assign next_shift     = |peak_half ? 2'd2 : |peak_quarter ? 2'd1 : 2'd0;
  assign next_butterfly = next_pass == PASS_FORWARD || next_pass == PASS_INVERSE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      pass         <= PASS_LOAD;
      span         <= '0;
      index        <= '0;
      index_last   <= '0;
      index_mid    <= '0;
      at_first     <= 1'b0;
      at_mid       <= 1'b0;
      bubble_count <= '0;
      shift        <= '0;
      exponent     <= '0;
    end else if (take) begin
      state        <= RUN;
      pass         <= PASS_LOAD;
      span         <= '0;
      index        <= '0;
      index_last   <= INDEX_BITS'(((512 << cfg_n_code) >> LANE_BITS) - 1);
      at_first     <= 1'b1;
      at_mid       <= 1'b0;
      shift        <= 2'd1;
      exponent     <= -7'sd8 - 7'(cfg_n_code);
    end else begin
      case (state)
        RUN: begin
          if (can_issue) begin
            index    <= index + 1'b1;
            at_first <= 1'b0;
            at_mid   <= pass == PASS_FOCUS && index + 1'b1 == index_mid;
          end
          if (last_issue) begin
            state        <= is_output ? IDLE : BUBBLE_WAIT;
            bubble_count <= '0;
          end
        end
        BUBBLE_WAIT: begin
          bubble_count <= bubble_count + 4'd1;
          if (bubble_count == 4'(BUBBLE - 1)) begin
            state      <= RUN;
            pass       <= next_pass;
            span       <= next_span;
            index      <= '0;
            index_last <= next_butterfly ? INDEX_BITS'(((256 << line_n_code) >> LANE_BITS) - 1)
                                         : INDEX_BITS'(((512 << line_n_code) >> LANE_BITS) - 1);
            index_mid  <= INDEX_BITS'((256 << line_n_code) >> LANE_BITS);
            at_first   <= 1'b1;
            shift      <= next_shift;
            exponent   <= exponent + 7'(next_shift);
          end
        end
        default: begin
        end
      endcase
    end
  end

  // line registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_n_code  <= '0;
      line_m       <= '0;
      line_first   <= 1'b0;
      line_last    <= 1'b0;
      line_step    <= '0;
      line_dropped <= 1'b0;
      line_short   <= 1'b0;
      line_parity  <= 1'b0;
    end else if (take) begin
      line_n_code  <= cfg_n_code;
      line_m       <= cfg_m;
      line_first   <= cfg_first;
      line_last    <= cfg_last;
      line_step    <= cfg_step;
      line_dropped <= cfg_dropped;
      line_short   <= 1'b0;
      line_parity  <= !line_parity;
    end else if (load_ready && load_valid && load_short) begin
      line_short   <= 1'b1;
    end
  end

  // active coefficients, loaded on a gated clock at the line start
  logic         coef_clk;
  logic [255:0] coef;

  bfe_clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    coef <= cfg_coef[351:96];
  end

  function automatic logic [31:0] active_word(input int word);
    return coef[32*(word-FOCUS_PHASE) +: 32];
  endfunction

  // start states for the phase generators
  typedef enum logic [1:0] {
    DERAMP_NONE,
    DERAMP_WAIT,
    DERAMP_READY
  } deramp_t;

  deramp_t    deramp_state;
  logic       prep_busy;
  logic       focus_request;
  logic       mid_request;
  logic       reramp_request;
  logic       deramp_request;
  logic       pending_free;
  logic       enter_first_forward;
  logic       enter_first_inverse;

  assign deramp_ready        = deramp_state == DERAMP_READY;
  assign enter_first_forward = state == BUBBLE_WAIT && bubble_count == 4'(BUBBLE - 1) && pass == PASS_LOAD;
  assign enter_first_inverse = state == BUBBLE_WAIT && bubble_count == 4'(BUBBLE - 1) && pass == PASS_FOCUS;

  // the deramp start state waits until the reramp one has been taken by
  // the first output issue
  assign pending_free   = state == IDLE || (state == RUN && is_output && !at_first);
  assign deramp_request = cfg_valid && deramp_state == DERAMP_NONE && pending_free
                       && !prep_busy && !focus_request && !mid_request && !reramp_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      focus_request  <= 1'b0;
      mid_request    <= 1'b0;
      reramp_request <= 1'b0;
      prep_busy      <= 1'b0;
      prep_valid     <= 1'b0;
      deramp_state   <= DERAMP_NONE;
    end else begin
      prep_valid <= 1'b0;
      prep_busy  <= 1'b0;
      if (enter_first_forward) begin
        focus_request <= 1'b1;
        mid_request   <= 1'b1;
      end
      if (enter_first_inverse)
        reramp_request <= 1'b1;

      if (!prep_busy) begin
        if (focus_request) begin
          focus_request <= 1'b0;
          prep_valid    <= 1'b1;
          prep_busy     <= 1'b1;
        end else if (mid_request) begin
          mid_request <= 1'b0;
          prep_valid  <= 1'b1;
          prep_busy   <= 1'b1;
        end else if (reramp_request) begin
          reramp_request <= 1'b0;
          prep_valid     <= 1'b1;
          prep_busy      <= 1'b1;
        end else if (deramp_request) begin
          prep_valid <= 1'b1;
          prep_busy  <= 1'b1;
        end
      end

      if (take || !cfg_valid)
        deramp_state <= DERAMP_NONE;
      else if (deramp_request)
        deramp_state <= DERAMP_WAIT;
      else if (deramp_state == DERAMP_WAIT)
        deramp_state <= DERAMP_READY;
    end
  end

  // the start state bus loads only for a request that it serves
  logic prep_clk;

  bfe_clock_gate u_prep_gate (
    .clk         (clk),
    .enable      (!prep_busy && (focus_request || mid_request || reramp_request || deramp_request)),
    .test_enable (scan_en),
    .gated_clk   (prep_clk)
  );

  always_ff @(posedge prep_clk) begin
    if (focus_request) begin
      prep_slot  <= 1'b0;
      prep_phase <= active_word(FOCUS_PHASE);
      prep_step  <= active_word(FOCUS_STEP);
      prep_accel <= active_word(FOCUS_ACCEL);
    end else if (mid_request) begin
      prep_slot  <= 1'b1;
      prep_phase <= active_word(MID_PHASE);
      prep_step  <= active_word(MID_STEP);
      prep_accel <= active_word(FOCUS_ACCEL);
    end else if (reramp_request) begin
      prep_slot  <= 1'b0;
      prep_phase <= active_word(RERAMP_PHASE);
      prep_step  <= active_word(RERAMP_STEP);
      prep_accel <= active_word(RERAMP_ACCEL);
    end else begin
      prep_slot  <= 1'b0;
      prep_phase <= word_of(cfg_coef, DERAMP_PHASE);
      prep_step  <= word_of(cfg_coef, DERAMP_STEP);
      prep_accel <= word_of(cfg_coef, DERAMP_ACCEL);
    end
  end

  // running second difference of the phase pass
  always_ff @(posedge clk) begin
    if (take)
      step_accel <= lane_accel(word_of(cfg_coef, DERAMP_ACCEL));
    else if (state == BUBBLE_WAIT && bubble_count == 4'(BUBBLE - 1) && next_pass == PASS_FOCUS)
      step_accel <= lane_accel(active_word(FOCUS_ACCEL));
    else if (state == BUBBLE_WAIT && bubble_count == 4'(BUBBLE - 1) && next_pass == PASS_OUTPUT)
      step_accel <= lane_accel(active_word(RERAMP_ACCEL));
  end

  // output controls, fixed for the whole output pass
  logic first_output;

  assign first_output = can_issue && is_output && at_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_n_code  <= '0;
      out_m       <= '0;
      out_first   <= 1'b0;
      out_last    <= 1'b0;
      out_short   <= 1'b0;
      out_dropped <= 1'b0;
      out_step    <= '0;
      out_exp     <= '0;
      out_parity  <= 1'b0;
    end else if (first_output) begin
      out_n_code  <= line_n_code;
      out_m       <= line_m;
      out_first   <= line_first;
      out_last    <= line_last;
      out_short   <= line_short;
      out_dropped <= line_dropped;
      out_step    <= line_step;
      out_exp     <= exponent;
      out_parity  <= line_parity;
    end
  end

  // output beats, aligned with the lane results
  logic [OUTPUT_STAGE:0] beat_valid;
  logic [OUTPUT_STAGE:0] beat_hold;
  logic [8:0]            beat_index [OUTPUT_STAGE+1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= '0;
      beat_hold  <= '0;
    end else begin
      beat_valid <= {beat_valid[OUTPUT_STAGE-1:0], can_issue && is_output && (LANES == 4 || index[0])};
      beat_hold  <= {beat_hold[OUTPUT_STAGE-1:0], can_issue && is_output && LANES == 2 && !index[0]};
    end
  end

  always_ff @(posedge clk) begin
    beat_index[0] <= 9'(index >> (2 - LANE_BITS));
    for (int stage = 1; stage <= OUTPUT_STAGE; stage++)
      beat_index[stage] <= beat_index[stage-1];
  end

  assign out_valid = beat_valid[OUTPUT_STAGE];
  assign out_hold  = beat_hold[OUTPUT_STAGE];
  assign out_beat  = beat_index[OUTPUT_STAGE];

endmodule
