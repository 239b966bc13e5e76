module bfe_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        operand_valid,
  input  logic        operand_butterfly,
  input  logic [1:0]  operand_shift,
  input  logic        operand_first,
  input  logic [31:0] operand_u,
  input  logic [31:0] operand_v,
  input  logic [31:0] twiddle,

  output logic [31:0] result_u,
  output logic [31:0] result_v,
  output logic        peak_quarter,
  output logic        peak_half
);

  // the last partial sum and the rounding constant are added together
  function automatic logic [15:0] round_product(
    input logic signed [27:0] high,
    input logic signed [27:0] low,
    input logic [1:0]         shift
  );
    logic signed [33:0] product;
    product = (34'(high) <<< 8) + 34'(low) + (34'sd1 <<< (5'd14 + 5'(shift)));
    return 16'(product >>> (5'd15 + 5'(shift)));
  endfunction

  function automatic logic [15:0] round_sum(input logic signed [16:0] sum, input logic [1:0] shift);
    logic signed [17:0] scaled;
    scaled = signed'({sum, 1'b0}) >>> shift;
    return 16'((scaled + 18'sd1) >>> 1);
  endfunction

  function automatic logic over_quarter(input logic signed [15:0] part);
    return (part >= 16'sd8192) || (part <= -16'sd8192);
  endfunction

  function automatic logic over_half(input logic signed [15:0] part);
    return (part >= 16'sd16384) || (part <= -16'sd16384);
  endfunction

  // Each stage loads only when an operation moves into it, and the sum path
  // and the second operand only for a butterfly, since the phase passes
  // leave them unused.
  logic [8:4] stage_clk;
  logic [7:4] sum_clk;
  logic       v_clk;

  // operands
  logic        valid_4;
  logic        butterfly_4;
  logic [1:0]  shift_4;
  logic        first_4;
  logic [31:0] u_4;
  logic [31:0] v_4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid_4 <= 1'b0;
    else
      valid_4 <= operand_valid;
  end

  bfe_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk[4])
  );

  bfe_clock_gate u_operand_v_gate (
    .clk         (clk),
    .enable      (operand_valid && operand_butterfly),
    .test_enable (scan_en),
    .gated_clk   (v_clk)
  );

  always_ff @(posedge stage_clk[4]) begin
    butterfly_4 <= operand_butterfly;
    shift_4     <= operand_shift;
    first_4     <= operand_first;
    u_4         <= operand_u;
  end

  always_ff @(posedge v_clk)
    v_4 <= operand_v;

  // sum and difference
  logic               valid_5;
  logic               butterfly_5;
  logic [1:0]         shift_5;
  logic               first_5;
  logic signed [16:0] sum_re_5;
  logic signed [16:0] sum_im_5;
  logic signed [16:0] diff_re_5;
  logic signed [16:0] diff_im_5;
  logic signed [15:0] cos_5;
  logic signed [15:0] sin_5;

  logic signed [16:0] u_re;
  logic signed [16:0] u_im;
  logic signed [16:0] v_re;
  logic signed [16:0] v_im;

  assign u_re = 17'(signed'(u_4[15:0]));
  assign u_im = 17'(signed'(u_4[31:16]));
  assign v_re = 17'(signed'(v_4[15:0]));
  assign v_im = 17'(signed'(v_4[31:16]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid_5 <= 1'b0;
    else
      valid_5 <= valid_4;
  end

  bfe_clock_gate u_stage5_gate (
    .clk         (clk),
    .enable      (valid_4),
    .test_enable (scan_en),
    .gated_clk   (stage_clk[5])
  );

  bfe_clock_gate u_sum5_gate (
    .clk         (clk),
    .enable      (valid_4 && butterfly_4),
    .test_enable (scan_en),
    .gated_clk   (sum_clk[5])
  );

  always_ff @(posedge sum_clk[5]) begin
    sum_re_5 <= u_re + v_re;
    sum_im_5 <= u_im + v_im;
  end

  always_ff @(posedge stage_clk[5]) begin
    butterfly_5 <= butterfly_4;
    shift_5     <= shift_4;
    first_5     <= first_4;
    diff_re_5   <= butterfly_4 ? u_re - v_re : u_re;
    diff_im_5   <= butterfly_4 ? u_im - v_im : u_im;
    cos_5       <= twiddle[15:0];
    sin_5       <= twiddle[31:16];
  end

  // multiplier, first stage
  // the twiddle is cut into nibbles with the top one signed, so every partial
  // product is an exact 17 x 5 product
  logic               valid_6;
  logic               butterfly_6;
  logic [1:0]         shift_6;
  logic               first_6;
  logic signed [16:0] sum_re_6;
  logic signed [16:0] sum_im_6;
  logic signed [21:0] re_cos_6 [4];
  logic signed [21:0] im_sin_6 [4];
  logic signed [21:0] re_sin_6 [4];
  logic signed [21:0] im_cos_6 [4];

  logic signed [4:0] cos_nibble [4];
  logic signed [4:0] sin_nibble [4];

  always_comb begin
    for (int nibble = 0; nibble < 3; nibble++) begin
      cos_nibble[nibble] = {1'b0, cos_5[4*nibble +: 4]};
      sin_nibble[nibble] = {1'b0, sin_5[4*nibble +: 4]};
    end
    cos_nibble[3] = 5'(signed'(cos_5[15:12]));
    sin_nibble[3] = 5'(signed'(sin_5[15:12]));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid_6 <= 1'b0;
    else
      valid_6 <= valid_5;
  end

  bfe_clock_gate u_stage6_gate (
    .clk         (clk),
    .enable      (valid_5),
    .test_enable (scan_en),
    .gated_clk   (stage_clk[6])
  );

  bfe_clock_gate u_sum6_gate (
    .clk         (clk),
    .enable      (valid_5 && butterfly_5),
    .test_enable (scan_en),
    .gated_clk   (sum_clk[6])
  );

  always_ff @(posedge sum_clk[6]) begin
    sum_re_6 <= sum_re_5;
    sum_im_6 <= sum_im_5;
  end

  always_ff @(posedge stage_clk[6]) begin
    butterfly_6 <= butterfly_5;
    shift_6     <= shift_5;
    first_6     <= first_5;
    for (int nibble = 0; nibble < 4; nibble++) begin
      re_cos_6[nibble] <= diff_re_5 * cos_nibble[nibble];
      im_sin_6[nibble] <= diff_im_5 * sin_nibble[nibble];
      re_sin_6[nibble] <= diff_re_5 * sin_nibble[nibble];
      im_cos_6[nibble] <= diff_im_5 * cos_nibble[nibble];
    end
  end

  // multiplier, second stage, one sum for each twiddle byte
  logic               valid_7;
  logic               butterfly_7;
  logic [1:0]         shift_7;
  logic               first_7;
  logic signed [16:0] sum_re_7;
  logic signed [16:0] sum_im_7;
  logic signed [27:0] real_high_7;
  logic signed [27:0] real_low_7;
  logic signed [27:0] imag_high_7;
  logic signed [27:0] imag_low_7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid_7 <= 1'b0;
    else
      valid_7 <= valid_6;
  end

  bfe_clock_gate u_stage7_gate (
    .clk         (clk),
    .enable      (valid_6),
    .test_enable (scan_en),
    .gated_clk   (stage_clk[7])
  );

  bfe_clock_gate u_sum7_gate (
    .clk         (clk),
    .enable      (valid_6 && butterfly_6),
    .test_enable (scan_en),
    .gated_clk   (sum_clk[7])
  );

  always_ff @(posedge sum_clk[7]) begin
    sum_re_7 <= sum_re_6;
    sum_im_7 <= sum_im_6;
  end

  always_ff @(posedge stage_clk[7]) begin
    butterfly_7 <= butterfly_6;
    shift_7     <= shift_6;
    first_7     <= first_6;
    real_high_7 <= (28'(re_cos_6[3]) <<< 4) + 28'(re_cos_6[2]) - (28'(im_sin_6[3]) <<< 4) - 28'(im_sin_6[2]);
    real_low_7  <= (28'(re_cos_6[1]) <<< 4) + 28'(re_cos_6[0]) - (28'(im_sin_6[1]) <<< 4) - 28'(im_sin_6[0]);
    imag_high_7 <= (28'(re_sin_6[3]) <<< 4) + 28'(re_sin_6[2]) + (28'(im_cos_6[3]) <<< 4) + 28'(im_cos_6[2]);
    imag_low_7  <= (28'(re_sin_6[1]) <<< 4) + 28'(re_sin_6[0]) + (28'(im_cos_6[1]) <<< 4) + 28'(im_cos_6[0]);
  end

  // scaling and rounding
  logic valid_8;
  logic butterfly_8;
  logic first_8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid_8 <= 1'b0;
    else
      valid_8 <= valid_7;
  end

  bfe_clock_gate u_stage8_gate (
    .clk         (clk),
    .enable      (valid_7),
    .test_enable (scan_en),
    .gated_clk   (stage_clk[8])
  );

  logic result_v_clk;

  bfe_clock_gate u_result_v_gate (
    .clk         (clk),
    .enable      (valid_7 && butterfly_7),
    .test_enable (scan_en),
    .gated_clk   (result_v_clk)
  );

  always_ff @(posedge stage_clk[8]) begin
    butterfly_8 <= butterfly_7;
    first_8     <= first_7;
    if (butterfly_7) begin
      result_u[15:0]  <= round_sum(sum_re_7, shift_7);
      result_u[31:16] <= round_sum(sum_im_7, shift_7);
    end else begin
      result_u[15:0]  <= round_product(real_high_7, real_low_7, shift_7);
      result_u[31:16] <= round_product(imag_high_7, imag_low_7, shift_7);
    end
  end

  always_ff @(posedge result_v_clk) begin
    result_v[15:0]  <= round_product(real_high_7, real_low_7, shift_7);
    result_v[31:16] <= round_product(imag_high_7, imag_low_7, shift_7);
  end

  // peak of the pass, restarted by its first operation
  logic quarter;
  logic half;

  assign quarter = over_quarter(result_u[15:0]) || over_quarter(result_u[31:16])
                || (butterfly_8 && (over_quarter(result_v[15:0]) || over_quarter(result_v[31:16])));
  assign half    = over_half(result_u[15:0]) || over_half(result_u[31:16])
                || (butterfly_8 && (over_half(result_v[15:0]) || over_half(result_v[31:16])));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_quarter <= 1'b0;
      peak_half    <= 1'b0;
    end else if (valid_8) begin
      peak_quarter <= quarter || (peak_quarter && !first_8);
      peak_half    <= half || (peak_half && !first_8);
    end
  end

endmodule
