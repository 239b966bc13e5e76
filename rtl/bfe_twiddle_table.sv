module bfe_twiddle_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        read_en,
  input  logic [10:0] read_index,

  input  logic        fill_en,
  input  logic [8:0]  fill_addr,
  input  logic [31:0] fill_data,

  output logic [31:0] twiddle
);

  // A read of the word that the last read fetched is not sent to the macro.
  // The capture registers then keep that word, and only the quadrant moves on.
  logic       last_valid;
  logic [8:0] last_addr;
  logic       repeat_read;
  logic       read_request;

  assign repeat_read  = last_valid && read_index[8:0] == last_addr;
  assign read_request = read_en && !repeat_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      last_valid <= 1'b0;
    else if (fill_en)
      last_valid <= 1'b0;
    else if (read_request)
      last_valid <= 1'b1;
  end

  // macro edge
  logic        macro_en;
  logic        macro_we;
  logic [8:0]  macro_addr;
  logic [31:0] macro_wdata;
  logic [31:0] macro_rdata;
  logic [1:0]  quadrant_1;
  logic [3:1]  read_valid;
  logic        read_sent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_en   <= 1'b0;
      macro_we   <= 1'b0;
      read_valid <= '0;
      read_sent  <= 1'b0;
    end else begin
      macro_en   <= read_request || fill_en;
      macro_we   <= fill_en;
      read_valid <= {read_valid[2:1], read_en};
      read_sent  <= macro_en && !macro_we;
    end
  end

  logic address_clk;
  logic fill_clk;

  bfe_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (read_request || fill_en),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  bfe_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_en),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge address_clk)
    macro_addr <= fill_en ? fill_addr : read_index[8:0];

  always_ff @(posedge fill_clk)
    macro_wdata <= fill_data;

  always_ff @(posedge clk)
    if (read_request)
      last_addr <= read_index[8:0];

  always_ff @(posedge clk)
    quadrant_1 <= read_index[10:9];

  bfe_sram_1p #(
    .WORDS (512),
    .BITS  (32)
  ) u_sram (
    .clk       (clk),
    .test_mode (test_mode),
    .en        (macro_en),
    .we        (macro_we),
    .addr      (macro_addr),
    .wdata     (macro_wdata),
    .rdata     (macro_rdata)
  );

  // capture at the macro pins
  logic [1:0]         quadrant_2;
  logic [1:0]         quadrant_3;
  logic signed [15:0] cos_3;
  logic signed [15:0] sin_3;
  logic               capture_clk;
  logic               twiddle_clk;

  always_ff @(posedge clk) begin
    quadrant_2 <= quadrant_1;
    quadrant_3 <= quadrant_2;
  end

  bfe_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_sent),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    cos_3 <= macro_rdata[15:0];
    sin_3 <= macro_rdata[31:16];
  end

  // quadrant folding
  bfe_clock_gate u_twiddle_gate (
    .clk         (clk),
    .enable      (read_valid[3]),
    .test_enable (scan_en),
    .gated_clk   (twiddle_clk)
  );

  always_ff @(posedge twiddle_clk) begin
    case (quadrant_3)
      2'd0: twiddle <= {sin_3, cos_3};
      2'd1: twiddle <= {cos_3, -sin_3};
      2'd2: twiddle <= {-sin_3, -cos_3};
      2'd3: twiddle <= {-cos_3, sin_3};
    endcase
  end

endmodule
