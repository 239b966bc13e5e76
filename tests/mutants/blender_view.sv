// the blender, with seam_wr_addr replaced by any other value while seam_wr_en is 0
module `VIEW (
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
  input  logic [5:0]   seam_wr_other,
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

  bfe_blender u_blender (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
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
    .seam_wr_addr (`SEAM_ADDRESS),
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

endmodule
