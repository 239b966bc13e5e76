// the two-lane derivative's design description defines BFE_LANES as 2, so that
// a bench that instantiates bfe as it is runs on either build
`ifndef BFE_LANES
`define BFE_LANES 4
`endif

module bfe #(
  parameter int LANES = `BFE_LANES
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         echo_clk,
  input  logic         echo_rst_n,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [127:0] m_axis_tdata,
  output logic [13:0]  m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  input  logic [127:0] echo_in_data,
  input  logic         echo_in_valid,
  output logic [127:0] echo_out_data,
  output logic         echo_out_valid,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  // The output buffer holds every beat between the read issue and the port
  // register: 9 cycles in the engine, 6 in the blender and 2 for the credit
  // return, at one beat a cycle with 4 lanes and one every two cycles with 2.
  localparam int OUTPUT_DEPTH = LANES == 4 ? 17 : 9;

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // resets
  logic core_rst_n_sync;
  logic echo_rst_n_sync;

  bfe_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (scan_mode),
    .rst_n_out (core_rst_n_sync)
  );

  bfe_reset_sync u_echo_reset_sync (
    .clk       (echo_clk),
    .rst_n_in  (echo_rst_n),
    .test_mode (scan_mode),
    .rst_n_out (echo_rst_n_sync)
  );

  // echo pass-through
  bfe_echo_pipe u_echo_pipe (
    .clk       (echo_clk),
    .rst_n     (echo_rst_n_sync),
    .in_data   (echo_in_data),
    .in_valid  (echo_in_valid),
    .out_data  (echo_out_data),
    .out_valid (echo_out_valid)
  );

  // input stream and packet decoder
  logic         in_valid;
  logic [127:0] in_data;
  logic         in_user;
  logic         in_last;
  logic         in_ready;

  logic         cfg_valid;
  logic         cfg_take;
  logic [1:0]   cfg_n_code;
  logic [8:0]   cfg_m;
  logic         cfg_first;
  logic         cfg_last;
  logic [15:0]  cfg_step;
  logic         cfg_dropped;
  logic [351:0] cfg_coef;

  logic         load_valid;
  logic         load_ready;
  logic [127:0] load_data;
  logic         load_short;

  logic         seam_busy;
  logic         seam_wr_en;
  logic [5:0]   seam_wr_addr;
  logic [63:0]  seam_wr_data;
  logic         seam_begin;
  logic         seam_done;

  logic         tables_ready;
  logic         line_start;

  bfe_stream_in u_stream_in (
    .clk           (core_clk),
    .rst_n         (core_rst_n_sync),
    .scan_en       (scan_en),
    .accept        (tables_ready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .out_valid     (in_valid),
    .out_data      (in_data),
    .out_user      (in_user),
    .out_last      (in_last),
    .out_ready     (in_ready)
  );

  bfe_packet_decoder u_packet_decoder (
    .clk          (core_clk),
    .rst_n        (core_rst_n_sync),
    .scan_en      (scan_en),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .in_user      (in_user),
    .in_last      (in_last),
    .in_ready     (in_ready),
    .cfg_valid    (cfg_valid),
    .cfg_take     (cfg_take),
    .cfg_n_code   (cfg_n_code),
    .cfg_m        (cfg_m),
    .cfg_first    (cfg_first),
    .cfg_last     (cfg_last),
    .cfg_step     (cfg_step),
    .cfg_dropped  (cfg_dropped),
    .cfg_coef     (cfg_coef),
    .load_valid   (load_valid),
    .load_ready   (load_ready),
    .load_data    (load_data),
    .load_short   (load_short),
    .seam_busy    (seam_busy),
    .seam_wr_en   (seam_wr_en),
    .seam_wr_addr (seam_wr_addr),
    .seam_wr_data (seam_wr_data),
    .seam_begin   (seam_begin),
    .seam_done    (seam_done)
  );

  // engine
  logic         out_credit;
  logic         out_issue;
  logic         out_valid;
  logic [127:0] out_data;
  logic [8:0]   out_beat;
  logic [1:0]   out_n_code;
  logic [8:0]   out_m;
  logic         out_first;
  logic         out_last;
  logic         out_short;
  logic         out_dropped;
  logic [15:0]  out_step;
  logic [6:0]   out_exp;
  logic         out_parity;

  localparam int ENGINE_BANKS      = 2 * LANES;
  localparam int ENGINE_BANK_BITS  = $clog2(ENGINE_BANKS);
  localparam int ENGINE_ROW_BITS   = 11 - ENGINE_BANK_BITS;
  localparam int ENGINE_SLOTS      = 2 * LANES;
  localparam int ENGINE_INDEX_BITS = 11 - $clog2(LANES);

  logic                                  issue_valid;
  logic [2:0]                            issue_pass;
  logic [3:0]                            issue_span;
  logic [1:0]                            issue_n_code;
  logic [ENGINE_INDEX_BITS-1:0]          issue_index;
  logic [1:0]                            issue_shift;
  logic                                  issue_first;
  logic                                  issue_rotate;
  logic                                  issue_mid;
  logic                                  load_half;
  logic                                  prep_valid;
  logic                                  prep_slot;
  logic [31:0]                           prep_phase;
  logic [31:0]                           prep_step;
  logic [31:0]                           prep_accel;
  logic [31:0]                           step_accel;
  logic                                  out_hold;
  logic [LANES-1:0]                      peak_quarter;
  logic [LANES-1:0]                      peak_half;

  logic [ENGINE_BANKS-1:0]               bank_read_en;
  logic [ENGINE_BANKS*ENGINE_ROW_BITS-1:0] bank_read_row;
  logic [ENGINE_BANKS*32-1:0]            bank_read_data;
  logic [ENGINE_BANKS-1:0]               bank_write_en;
  logic [ENGINE_BANKS*ENGINE_ROW_BITS-1:0] bank_write_row;
  logic [ENGINE_BANKS*32-1:0]            bank_write_data;
  logic [LANES*11-1:0]                   twiddle_index;
  logic [ENGINE_SLOTS*ENGINE_BANK_BITS-1:0] read_select;
  logic                                  read_load;
  logic [ENGINE_BANKS*ENGINE_BANK_BITS-1:0] write_select;
  logic                                  lane_valid;
  logic                                  lane_butterfly;
  logic [1:0]                            lane_shift;
  logic                                  lane_first;
  logic [ENGINE_SLOTS*32-1:0]            lane_operands;
  logic [ENGINE_SLOTS*32-1:0]            lane_results;

  logic                                  fill_en;
  logic [8:0]                            fill_addr;
  logic [31:0]                           fill_data;

  bfe_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk          (core_clk),
    .rst_n        (core_rst_n_sync),
    .scan_en      (scan_en),
    .cfg_valid    (cfg_valid),
    .cfg_take     (cfg_take),
    .cfg_n_code   (cfg_n_code),
    .cfg_m        (cfg_m),
    .cfg_first    (cfg_first),
    .cfg_last     (cfg_last),
    .cfg_step     (cfg_step),
    .cfg_dropped  (cfg_dropped),
    .cfg_coef     (cfg_coef),
    .line_start   (line_start),
    .load_valid   (load_valid),
    .load_ready   (load_ready),
    .load_short   (load_short),
    .out_credit   (out_credit),
    .out_issue    (out_issue),
    .peak_quarter (peak_quarter),
    .peak_half    (peak_half),
    .issue_valid  (issue_valid),
    .issue_pass   (issue_pass),
    .issue_span   (issue_span),
    .issue_n_code (issue_n_code),
    .issue_index  (issue_index),
    .issue_shift  (issue_shift),
    .issue_first  (issue_first),
    .issue_rotate (issue_rotate),
    .issue_mid    (issue_mid),
    .load_half    (load_half),
    .prep_valid   (prep_valid),
    .prep_slot    (prep_slot),
    .prep_phase   (prep_phase),
    .prep_step    (prep_step),
    .prep_accel   (prep_accel),
    .step_accel   (step_accel),
    .out_valid    (out_valid),
    .out_hold     (out_hold),
    .out_beat     (out_beat),
    .out_n_code   (out_n_code),
    .out_m        (out_m),
    .out_first    (out_first),
    .out_last     (out_last),
    .out_short    (out_short),
    .out_dropped  (out_dropped),
    .out_step     (out_step),
    .out_exp      (out_exp),
    .out_parity   (out_parity)
  );

  bfe_address_gen #(
    .LANES (LANES)
  ) u_address_gen (
    .clk            (core_clk),
    .rst_n          (core_rst_n_sync),
    .issue_valid    (issue_valid),
    .issue_pass     (issue_pass),
    .issue_span     (issue_span),
    .issue_n_code   (issue_n_code),
    .issue_index    (issue_index),
    .issue_shift    (issue_shift),
    .issue_first    (issue_first),
    .bank_read_en   (bank_read_en),
    .bank_read_row  (bank_read_row),
    .twiddle_index  (twiddle_index),
    .read_select    (read_select),
    .read_load      (read_load),
    .lane_valid     (lane_valid),
    .lane_butterfly (lane_butterfly),
    .lane_shift     (lane_shift),
    .lane_first     (lane_first),
    .bank_write_en  (bank_write_en),
    .bank_write_row (bank_write_row),
    .write_select   (write_select)
  );

  // pass code 0 is the load pass
  logic load_issue;

  assign load_issue = issue_valid && issue_pass == 3'd0;

  bfe_read_crossbar #(
    .LANES (LANES)
  ) u_read_crossbar (
    .clk         (core_clk),
    .rst_n       (core_rst_n_sync),
    .scan_en     (scan_en),
    .bank_data   (bank_read_data),
    .read_select (read_select),
    .read_load   (read_load),
    .load_issue  (load_issue),
    .load_half   (load_half),
    .load_data   (load_data),
    .operands    (lane_operands)
  );

  bfe_write_crossbar #(
    .LANES (LANES)
  ) u_write_crossbar (
    .clk          (core_clk),
    .results      (lane_results),
    .write_select (write_select),
    .bank_data    (bank_write_data),
    .out_hold     (out_hold),
    .out_data     (out_data)
  );

  for (genvar bank = 0; bank < ENGINE_BANKS; bank++) begin : g_bank
    bfe_bank #(
      .WORDS (2048 / ENGINE_BANKS)
    ) u_bank (
      .clk        (core_clk),
      .rst_n      (core_rst_n_sync),
      .test_mode  (scan_mode),
      .read_en    (bank_read_en[bank]),
      .read_row   (bank_read_row[bank*ENGINE_ROW_BITS +: ENGINE_ROW_BITS]),
      .read_data  (bank_read_data[bank*32 +: 32]),
      .write_en   (bank_write_en[bank]),
      .write_row  (bank_write_row[bank*ENGINE_ROW_BITS +: ENGINE_ROW_BITS]),
      .write_data (bank_write_data[bank*32 +: 32])
    );
  end

  logic [LANES-1:0]                      table_read;
  logic [LANES*11-1:0]                   table_index;
  logic [LANES*32-1:0]                   lane_twiddle;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    bfe_phase_gen #(
      .LANES (LANES),
      .LANE  (lane)
    ) u_phase (
      .clk           (core_clk),
      .rst_n         (core_rst_n_sync),
      .scan_en       (scan_en),
      .prep_valid    (prep_valid),
      .prep_slot     (prep_slot),
      .prep_phase    (prep_phase),
      .prep_step     (prep_step),
      .prep_accel    (prep_accel),
      .step_accel    (step_accel),
      .issue_valid   (issue_valid),
      .issue_rotate  (issue_rotate),
      .issue_first   (issue_first),
      .issue_mid     (issue_mid),
      .twiddle_index (twiddle_index[lane*11 +: 11]),
      .table_read    (table_read[lane]),
      .table_index   (table_index[lane*11 +: 11])
    );

    bfe_lane u_lane (
      .clk               (core_clk),
      .rst_n             (core_rst_n_sync),
      .scan_en           (scan_en),
      .operand_valid     (lane_valid),
      .operand_butterfly (lane_butterfly),
      .operand_shift     (lane_shift),
      .operand_first     (lane_first),
      .operand_u         (lane_operands[2*lane*32 +: 32]),
      .operand_v         (lane_operands[(2*lane+1)*32 +: 32]),
      .twiddle           (lane_twiddle[lane*32 +: 32]),
      .result_u          (lane_results[2*lane*32 +: 32]),
      .result_v          (lane_results[(2*lane+1)*32 +: 32]),
      .peak_quarter      (peak_quarter[lane]),
      .peak_half         (peak_half[lane])
    );
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_table
    bfe_twiddle_table u_table (
      .clk        (core_clk),
      .rst_n      (core_rst_n_sync),
      .scan_en    (scan_en),
      .test_mode  (scan_mode),
      .read_en    (table_read[lane]),
      .read_index (table_index[lane*11 +: 11]),
      .fill_en    (fill_en),
      .fill_addr  (fill_addr),
      .fill_data  (fill_data),
      .twiddle    (lane_twiddle[lane*32 +: 32])
    );
  end

  bfe_table_fill u_table_fill (
    .clk          (core_clk),
    .rst_n        (core_rst_n_sync),
    .scan_en      (scan_en),
    .fill_en      (fill_en),
    .fill_addr    (fill_addr),
    .fill_data    (fill_data),
    .tables_ready (tables_ready)
  );

  // blender and output stream
  logic         blend_valid;
  logic         blend_keep;
  logic [127:0] blend_data;
  logic [13:0]  blend_user;
  logic         blend_last;

  bfe_blender u_blender (
    .clk          (core_clk),
    .rst_n        (core_rst_n_sync),
    .scan_en      (scan_en),
    .test_mode    (scan_mode),
    .line_start   (line_start),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_beat     (out_beat),
    .out_n_code   (out_n_code),
    .out_m        (out_m),
    .out_first    (out_first),
    .out_last     (out_last),
    .out_short    (out_short),
    .out_dropped  (out_dropped),
    .out_step     (out_step),
    .out_exp      (out_exp),
    .out_parity   (out_parity),
    .seam_wr_en   (seam_wr_en),
    .seam_wr_addr (seam_wr_addr),
    .seam_wr_data (seam_wr_data),
    .seam_begin   (seam_begin),
    .seam_done    (seam_done),
    .seam_busy    (seam_busy),
    .blend_valid  (blend_valid),
    .blend_keep   (blend_keep),
    .blend_data   (blend_data),
    .blend_user   (blend_user),
    .blend_last   (blend_last)
  );

  bfe_stream_out #(
    .DEPTH (OUTPUT_DEPTH)
  ) u_stream_out (
    .clk           (core_clk),
    .rst_n         (core_rst_n_sync),
    .scan_en       (scan_en),
    .blend_valid   (blend_valid),
    .blend_keep    (blend_keep),
    .blend_data    (blend_data),
    .blend_user    (blend_user),
    .blend_last    (blend_last),
    .out_issue     (out_issue),
    .out_credit    (out_credit),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

endmodule
