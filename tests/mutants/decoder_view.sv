// the packet decoder as the rest of bfe sees it: the blender takes seam_wr_addr only with seam_wr_en
module `VIEW (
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
  output logic [5:0]   seam_wr_used,
  output logic [63:0]  seam_wr_data,
  output logic         seam_begin,
  output logic         seam_done
);

  logic [5:0] seam_wr_addr;

  bfe_packet_decoder u_packet_decoder (
    .clk          (clk),
    .rst_n        (rst_n),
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

  assign seam_wr_used = seam_wr_en ? seam_wr_addr : 6'd0;

endmodule
