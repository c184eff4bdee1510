// Register port, parameter transfer, line timing and output markers.
module control #(
  parameter int STAT_RADIUS = 2
) (
  input  logic        clk,                // pixel clock
  input  logic        rst_n,              // synchronized pixel reset
  input  logic        reg_clk,
  input  logic        reg_rst_n,          // synchronized register reset

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic        pix_in_valid,
  input  logic [9:0]  pix_in_data,
  input  logic        pix_in_sof,
  input  logic        pix_in_eol,
  input  logic        pix_in_eof,

  output logic        ln_valid,
  output logic        ln_sol,
  output logic        ln_eol,
  output logic [9:0]  ln_data,
  output logic [14:0] li_row_src,
  output logic        li_coef_row,
  output logic        li_out_row,
  output logic        li_first_out,
  output logic        li_last_out,
  output logic        li_parity,
  output logic        li_bypass,
  output logic [15:0] li_eps,
  output logic [7:0]  li_gain_fine,
  output logic [7:0]  li_gain_medium,

  output logic        pix_out_valid,
  output logic        pix_out_sof,
  output logic        pix_out_eol,
  output logic        pix_out_eof
);

  logic        request_toggle;
  logic        acknowledge_toggle;
  logic        held_bypass;
  logic [15:0] held_eps;
  logic [7:0]  held_gain_fine;
  logic [7:0]  held_gain_medium;
  logic        set_ready;
  logic        running;

  // REGISTER DOMAIN
  register_port u_register_port (
    .clk                (reg_clk),
    .rst_n              (reg_rst_n),
    .pixel_rst_n        (rst_n),
    .cfg_req            (cfg_req),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack),
    .cfg_rdata          (cfg_rdata),
    .request_toggle     (request_toggle),
    .acknowledge_toggle (acknowledge_toggle),
    .held_bypass        (held_bypass),
    .held_eps           (held_eps),
    .held_gain_fine     (held_gain_fine),
    .held_gain_medium   (held_gain_medium)
  );

  // PIXEL DOMAIN
  parameter_transfer u_parameter_transfer (
    .clk                (clk),
    .rst_n              (rst_n),
    .register_rst_n     (reg_rst_n),
    .request_toggle     (request_toggle),
    .acknowledge_toggle (acknowledge_toggle),
    .held_bypass        (held_bypass),
    .held_eps           (held_eps),
    .held_gain_fine     (held_gain_fine),
    .held_gain_medium   (held_gain_medium),
    .sof                (pix_in_valid && pix_in_sof),
    .running            (running),
    .set_ready          (set_ready),
    .active_bypass      (li_bypass),
    .active_eps         (li_eps),
    .active_gain_fine   (li_gain_fine),
    .active_gain_medium (li_gain_medium)
  );

  line_timing #(
    .STAT_RADIUS (STAT_RADIUS)
  ) u_line_timing (
    .clk          (clk),
    .rst_n        (rst_n),
    .pix_in_valid (pix_in_valid),
    .pix_in_data  (pix_in_data),
    .pix_in_sof   (pix_in_sof),
    .pix_in_eol   (pix_in_eol),
    .pix_in_eof   (pix_in_eof),
    .set_ready    (set_ready),
    .running      (running),
    .ln_valid     (ln_valid),
    .ln_sol       (ln_sol),
    .ln_eol       (ln_eol),
    .ln_data      (ln_data),
    .li_row_src   (li_row_src),
    .li_coef_row  (li_coef_row),
    .li_out_row   (li_out_row),
    .li_first_out (li_first_out),
    .li_last_out  (li_last_out),
    .li_parity    (li_parity)
  );

  output_markers u_output_markers (
    .clk           (clk),
    .rst_n         (rst_n),
    .ln_valid      (ln_valid),
    .ln_sol        (ln_sol),
    .ln_eol        (ln_eol),
    .li_out_row    (li_out_row),
    .li_first_out  (li_first_out),
    .li_last_out   (li_last_out),
    .pix_out_valid (pix_out_valid),
    .pix_out_sof   (pix_out_sof),
    .pix_out_eol   (pix_out_eol),
    .pix_out_eof   (pix_out_eof)
  );

endmodule
