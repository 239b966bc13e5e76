module bfe_table_fill (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  output logic        fill_en,
  output logic [8:0]  fill_addr,
  output logic [31:0] fill_data,
  output logic        tables_ready
);

  localparam logic signed [31:0] GAIN       = 32'sd326016437;
  localparam int                 ITERATIONS = 20;
  localparam logic [8:0]         LAST_WORD  = 9'd256;

  function automatic logic signed [31:0] angle(input logic [4:0] iteration);
    case (iteration)
      5'd0:    return 32'sd536870912;
      5'd1:    return 32'sd316933406;
      5'd2:    return 32'sd167458907;
      5'd3:    return 32'sd85004756;
      5'd4:    return 32'sd42667331;
      5'd5:    return 32'sd21354465;
      5'd6:    return 32'sd10679838;
      5'd7:    return 32'sd5340245;
      5'd8:    return 32'sd2670163;
      5'd9:    return 32'sd1335087;
      5'd10:   return 32'sd667544;
      5'd11:   return 32'sd333772;
      5'd12:   return 32'sd166886;
      5'd13:   return 32'sd83443;
      5'd14:   return 32'sd41722;
      5'd15:   return 32'sd20861;
      5'd16:   return 32'sd10430;
      5'd17:   return 32'sd5215;
      5'd18:   return 32'sd2608;
      default: return 32'sd1304;
    endcase
  endfunction

  function automatic logic signed [17:0] scale(input logic signed [31:0] value);
    logic signed [47:0] product;
    product = 48'(value) * 48'sd32767 + 48'sd268435456;
    return 18'(product >>> 29);
  endfunction

  function automatic logic [15:0] clamp(input logic signed [17:0] value);
    if (value > 18'sd32767)
      return 16'sd32767;
    if (value < -18'sd32767)
      return -16'sd32767;
    return value[15:0];
  endfunction

  // rotation, one iteration a cycle
  // the shift is held one-hot and the angle is looked up a cycle early, which
  // leaves one shift and one add in the step
  logic [8:0]            word;
  logic [4:0]            iteration;
  logic [ITERATIONS-1:0] shift_select;
  logic signed [31:0]    step_angle;
  logic                  rotating;
  logic signed [31:0]    x;
  logic signed [31:0]    y;
  logic signed [31:0]    z;
  logic signed [31:0]    x_shifted;
  logic signed [31:0]    y_shifted;

  always_comb begin
    x_shifted = '0;
    y_shifted = '0;
    for (int place = 0; place < ITERATIONS; place++) begin
      if (shift_select[place]) begin
        x_shifted = x_shifted | (x >>> place);
        y_shifted = y_shifted | (y >>> place);
      end
    end
  end

  // The rotation clock runs until the last word, and also in reset, so that
  // the reset values are clocked in where a simulation starts in reset.
  logic rotate_clk;

  bfe_clock_gate u_rotate_gate (
    .clk         (clk),
    .enable      (rotating || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (rotate_clk)
  );

  always_ff @(posedge rotate_clk or negedge rst_n) begin
    if (!rst_n) begin
      word         <= '0;
      iteration    <= '0;
      shift_select <= ITERATIONS'(1);
      step_angle   <= angle(5'd0);
      rotating     <= 1'b1;
      x            <= GAIN;
      y            <= '0;
      z            <= '0;
    end else begin
      if (iteration != 5'(ITERATIONS)) begin
        iteration    <= iteration + 5'd1;
        shift_select <= shift_select << 1;
        step_angle   <= angle(iteration + 5'd1);
        if (!z[31]) begin
          x <= x - y_shifted;
          y <= y + x_shifted;
          z <= z - step_angle;
        end else begin
          x <= x + y_shifted;
          y <= y - x_shifted;
          z <= z + step_angle;
        end
      end else begin
        iteration    <= '0;
        shift_select <= ITERATIONS'(1);
        step_angle   <= angle(5'd0);
        word         <= word + 9'd1;
        rotating  <= word != LAST_WORD;
        x         <= GAIN;
        y         <= '0;
        z         <= {2'b0, word + 9'd1, 21'b0};
      end
    end
  end

  // results
  logic               result_valid;
  logic [8:0]         result_word;
  logic signed [17:0] result_cos;
  logic signed [17:0] result_sin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      result_valid <= 1'b0;
    else
      result_valid <= rotating && iteration == 5'(ITERATIONS);
  end

  logic result_clk;

  bfe_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (rotating && iteration == 5'(ITERATIONS)),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_word <= word;
    result_cos  <= scale(x);
    result_sin  <= scale(y);
  end

  // word k, then its mirror 512 - k, which wins in word 256 where both land
  logic mirror;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_en      <= 1'b0;
      mirror       <= 1'b0;
      tables_ready <= 1'b0;
    end else begin
      fill_en      <= result_valid || (mirror && result_word != '0);
      mirror       <= result_valid;
      tables_ready <= tables_ready || (mirror && result_word == LAST_WORD);
    end
  end

  logic word_clk;

  bfe_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (result_valid || mirror),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (result_valid) begin
      fill_addr <= result_word;
      fill_data <= {clamp(result_sin), clamp(result_cos)};
    end else begin
      fill_addr <= 9'd0 - result_word;
      fill_data <= {clamp(result_cos), clamp(result_sin)};
    end
  end

endmodule
