module bfe_packet_decoder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic         in_user,
  input  logic         in_last,
  output logic         in_ready,

  output logic         cfg_valid,
  input  logic         cfg_take,
  output logic [1:0]   cfg_n_code,
  output logic [8:0]   cfg_m,
  output logic         cfg_first,
  output logic         cfg_last,
  output logic [15:0]  cfg_step,
  output logic         cfg_dropped,
  output logic [351:0] cfg_coef,

  output logic         load_valid,
  input  logic         load_ready,
  output logic [127:0] load_data,
  output logic         load_short,

  input  logic         seam_busy,
  output logic         seam_wr_en,
  output logic [5:0]   seam_wr_addr,
  output logic [63:0]  seam_wr_data,
  output logic         seam_begin,
  output logic         seam_done
);

  localparam logic [15:0] SYNC = 16'h5AC3;
  localparam logic [3:0] TYPE_CONFIG = 4'd1;
  localparam logic [3:0] TYPE_SEAM = 4'd2;

  typedef enum logic [2:0] {
    HEADER,
    CONFIG,
    SEAM,
    DATA,
    DISCARD
  } state_t;

  state_t     state;
  logic [4:0] beat_count;
  logic       seam_half;
  logic       waiting;
  logic       config_legal;
  logic       dropped_mark;
  logic       load_active;
  logic       load_fill;
  logic       load_short_flag;
  logic [9:0] load_beats_left;
  logic [9:0] data_beats_left;

  logic [1:0]   shadow_n_code;
  logic [9:0]   shadow_data_beats;
  logic [8:0]   shadow_m;
  logic         shadow_first;
  logic         shadow_last;
  logic [15:0]  shadow_step;
  logic [127:0] shadow_coef0;
  logic [127:0] shadow_coef1;
  logic [95:0]  shadow_coef2;

  // header decode
  logic        sync_match;
  logic        config_header;
  logic        seam_header;
  logic [1:0]  header_n_code;
  logic [11:0] header_length;
  logic [8:0]  header_m;
  logic [9:0]  header_line_beats;
  logic        header_legal;

  assign sync_match = in_data[15:0] == SYNC;
  assign config_header = in_user && sync_match && in_data[19:16] == TYPE_CONFIG;
  assign seam_header = in_user && sync_match && in_data[19:16] == TYPE_SEAM;
  assign header_n_code = in_data[21:20];
  assign header_length = in_data[43:32];
  assign header_m = in_data[56:48];
  assign header_line_beats = 10'd128 << header_n_code;
  assign header_legal = header_n_code != 2'd3
                     && header_length[1:0] == 2'd0
                     && header_length[11:2] != 10'd0
                     && header_length[11:2] <= header_line_beats
                     && header_m[1:0] == 2'd0
                     && header_m <= 9'd256;

  // input beat outcomes
  logic take_header;
  logic take_config_header;
  logic take_seam_header;
  logic take_bad_header;
  logic take_stray_data;
  logic take_config_beat;
  logic seam_write;
  logic take_seam_beat;
  logic take_discard;
  logic take_load_beat;
  logic fill_beat;
  logic load_beat;

  // A seam header waits while seam_busy, because taking it invalidates the
  // table that the head blend of the line in flight may still read.
  assign take_header = state == HEADER && in_valid && in_user && !(seam_header && seam_busy);
  assign take_config_header = take_header && config_header;
  assign take_seam_header = take_header && seam_header;
  assign take_bad_header = take_header && !config_header && !seam_header;
  assign take_stray_data = state == HEADER && in_valid && !in_user && !waiting;
  assign take_config_beat = state == CONFIG && in_valid;
  assign seam_write = state == SEAM && in_valid && !seam_busy;
  assign take_seam_beat = seam_write && seam_half;
  assign take_discard = state == DISCARD && in_valid;
  assign take_load_beat = state == DATA && in_valid && load_ready;
  assign fill_beat = load_fill && load_ready;
  assign load_beat = take_load_beat || fill_beat;

  assign in_ready = take_header
                 || take_stray_data
                 || take_config_beat
                 || take_seam_beat
                 || take_discard
                 || take_load_beat;

  // line hand-off
  assign cfg_valid = state == HEADER && in_valid && !in_user && waiting && !load_active;
  assign cfg_n_code = shadow_n_code;
  assign cfg_m = shadow_m;
  assign cfg_first = shadow_first;
  assign cfg_last = shadow_last;
  assign cfg_step = shadow_step;
  assign cfg_dropped = dropped_mark;
  assign cfg_coef = {shadow_coef2, shadow_coef1, shadow_coef0};

  // load beats
  assign load_valid = load_fill || (state == DATA && in_valid);
  assign load_data = load_fill ? 128'd0 : in_data;
  assign load_short = load_fill && load_short_flag;

  // shadow registers
  logic header_clk;
  logic coef0_clk;
  logic coef1_clk;
  logic coef2_clk;

  bfe_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (take_config_header),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  bfe_clock_gate u_coef0_gate (
    .clk         (clk),
    .enable      (take_config_beat && beat_count[1:0] == 2'd0),
    .test_enable (scan_en),
    .gated_clk   (coef0_clk)
  );

  bfe_clock_gate u_coef1_gate (
    .clk         (clk),
    .enable      (take_config_beat && beat_count[1:0] == 2'd1),
    .test_enable (scan_en),
    .gated_clk   (coef1_clk)
  );

  bfe_clock_gate u_coef2_gate (
    .clk         (clk),
    .enable      (take_config_beat && beat_count[1:0] == 2'd2),
    .test_enable (scan_en),
    .gated_clk   (coef2_clk)
  );

  always_ff @(posedge header_clk) begin
    shadow_n_code <= header_n_code;
    shadow_data_beats <= header_length[11:2];
    shadow_m <= header_m;
    shadow_first <= in_data[64];
    shadow_last <= in_data[65];
    shadow_step <= in_data[95:80];
  end

  always_ff @(posedge coef0_clk)
    shadow_coef0 <= in_data;

  always_ff @(posedge coef1_clk)
    shadow_coef1 <= in_data;

  always_ff @(posedge coef2_clk)
    shadow_coef2 <= in_data[95:0];

  // packet state
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state <= HEADER;
      beat_count <= 5'd0;
      seam_half <= 1'b0;
      waiting <= 1'b0;
      config_legal <= 1'b0;
      dropped_mark <= 1'b0;
    end else begin
      case (state)
        HEADER: begin
          if (cfg_take) begin
            state <= DATA;
            waiting <= 1'b0;
            dropped_mark <= 1'b0;
          end

          if (take_config_header) begin
            beat_count <= 5'd0;
            config_legal <= header_legal;
            waiting <= 1'b0;
            if (waiting || in_last)
              dropped_mark <= 1'b1;
            if (!in_last)
              state <= CONFIG;
          end

          // a seam packet of the header alone only resets the weights to the default ramp
          if (take_seam_header) begin
            beat_count <= 5'd0;
            seam_half <= 1'b0;
            if (!in_last)
              state <= SEAM;
          end

          if (take_bad_header || take_stray_data) begin
            dropped_mark <= 1'b1;
            if (!in_last)
              state <= DISCARD;
          end
        end

        CONFIG:
          if (take_config_beat) begin
            beat_count <= beat_count + 5'd1;
            if (beat_count[1:0] == 2'd2) begin
              if (in_last && config_legal)
                waiting <= 1'b1;
              else
                dropped_mark <= 1'b1;
              state <= in_last ? HEADER : DISCARD;
            end else if (in_last) begin
              dropped_mark <= 1'b1;
              state <= HEADER;
            end
          end

        SEAM:
          if (seam_write) begin
            seam_half <= !seam_half;
            if (take_seam_beat) begin
              beat_count <= beat_count + 5'd1;
              if (beat_count == 5'd31) begin
                if (!in_last)
                  dropped_mark <= 1'b1;
                state <= in_last ? HEADER : DISCARD;
              end else if (in_last) begin
                dropped_mark <= 1'b1;
                state <= HEADER;
              end
            end
          end

        DATA:
          if (take_load_beat) begin
            if (data_beats_left == 10'd1)
              state <= in_last ? HEADER : DISCARD;
            else if (in_last)
              state <= HEADER;
          end

        // DISCARD
        default: begin
          if (take_discard) begin
            dropped_mark <= 1'b1;
            if (in_last)
              state <= HEADER;
          end
        end
      endcase
    end

  // load pass
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      load_active <= 1'b0;
      load_fill <= 1'b0;
      load_short_flag <= 1'b0;
      load_beats_left <= 10'd0;
      data_beats_left <= 10'd0;
    end else if (cfg_take) begin
      load_active <= 1'b1;
      load_fill <= 1'b0;
      load_short_flag <= 1'b0;
      load_beats_left <= 10'd128 << shadow_n_code;
      data_beats_left <= shadow_data_beats;
    end else begin
      if (load_beat)
        load_beats_left <= load_beats_left - 10'd1;

      if (take_load_beat)
        data_beats_left <= data_beats_left - 10'd1;

      if (load_beat && load_beats_left == 10'd1) begin
        load_active <= 1'b0;
        load_fill <= 1'b0;
      end else if (take_load_beat && (data_beats_left == 10'd1 || in_last)) begin
        load_fill <= 1'b1;
        load_short_flag <= data_beats_left != 10'd1;
      end
    end

  // seam table writes
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      seam_wr_en <= 1'b0;
      seam_begin <= 1'b0;
      seam_done <= 1'b0;
    end else begin
      seam_wr_en <= seam_write;
      seam_begin <= take_seam_header;
      seam_done <= take_seam_beat && beat_count == 5'd31 && in_last;
    end

  always_ff @(posedge clk) begin
    seam_wr_addr <= {beat_count, seam_half};
    seam_wr_data <= seam_half ? in_data[127:64] : in_data[63:0];
  end

endmodule
