// Chiayi-DE detail enhancer top level.
module chiayi_de #(
  parameter int STAT_RADIUS = 1
) (
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        pix_in_valid,
  input  logic [9:0]  pix_in_data,
  input  logic        pix_in_sof,
  input  logic        pix_in_eol,
  input  logic        pix_in_eof,
  output logic        pix_out_valid,
  output logic [9:0]  pix_out_data,
  output logic        pix_out_sof,
  output logic        pix_out_eol,
  output logic        pix_out_eof,

  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int WINDOW = 2 * STAT_RADIUS + 1;

  // RESETS
  logic pixel_reset_n;
  logic register_reset_n;

  reset_sync u_pixel_reset (
    .clk       (pix_clk),
    .rst_n     (pix_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (pixel_reset_n)
  );

  reset_sync u_register_reset (
    .clk       (reg_clk),
    .rst_n     (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (register_reset_n)
  );

  // CONTROL
  logic        ln_valid;
  logic        ln_sol;
  logic        ln_eol;
  logic [9:0]  ln_data;
  logic [14:0] li_row_src;
  logic        li_coef_row;
  logic        li_out_row;
  logic        li_first_out;
  logic        li_last_out;
  logic        li_parity;
  logic        li_bypass;
  logic [15:0] li_eps;
  logic [7:0]  li_gain_fine;
  logic [7:0]  li_gain_medium;

  control #(
    .STAT_RADIUS (STAT_RADIUS)
  ) u_control (
    .clk            (pix_clk),
    .rst_n          (pixel_reset_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (register_reset_n),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .pix_in_valid   (pix_in_valid),
    .pix_in_data    (pix_in_data),
    .pix_in_sof     (pix_in_sof),
    .pix_in_eol     (pix_in_eol),
    .pix_in_eof     (pix_in_eof),
    .ln_valid       (ln_valid),
    .ln_sol         (ln_sol),
    .ln_eol         (ln_eol),
    .ln_data        (ln_data),
    .li_row_src     (li_row_src),
    .li_coef_row    (li_coef_row),
    .li_out_row     (li_out_row),
    .li_first_out   (li_first_out),
    .li_last_out    (li_last_out),
    .li_parity      (li_parity),
    .li_bypass      (li_bypass),
    .li_eps         (li_eps),
    .li_gain_fine   (li_gain_fine),
    .li_gain_medium (li_gain_medium),
    .pix_out_valid  (pix_out_valid),
    .pix_out_sof    (pix_out_sof),
    .pix_out_eol    (pix_out_eol),
    .pix_out_eof    (pix_out_eof)
  );

  // LINE STORE
  logic                    win_valid;
  logic                    win_sol;
  logic                    win_eol;
  logic [10*WINDOW-1:0]    win_data;

  line_store #(
    .STAT_RADIUS (STAT_RADIUS)
  ) u_line_store (
    .clk        (pix_clk),
    .rst_n      (pixel_reset_n),
    .scan_en    (scan_en),
    .ln_valid   (ln_valid),
    .ln_sol     (ln_sol),
    .ln_eol     (ln_eol),
    .ln_data    (ln_data),
    .li_row_src (li_row_src),
    .win_valid  (win_valid),
    .win_sol    (win_sol),
    .win_eol    (win_eol),
    .win_data   (win_data)
  );

  // STATISTICS
  logic        st_valid;
  logic        st_sol;
  logic        st_eol;
  logic [17:0] st_v11;
  logic [17:0] st_v22;
  logic [18:0] st_v12;
  logic [14:0] st_s1;
  logic [14:0] st_s2;
  logic [9:0]  st_p;
  logic [9:0]  st_q;
  logic [14:0] st_li_row_src;
  logic        st_li_coef_row;
  logic        st_li_out_row;
  logic        st_li_first_out;
  logic        st_li_last_out;
  logic        st_li_parity;
  logic        st_li_bypass;
  logic [15:0] st_li_eps;
  logic [7:0]  st_li_gain_fine;
  logic [7:0]  st_li_gain_medium;

  statistics #(
    .STAT_RADIUS (STAT_RADIUS)
  ) u_statistics (
    .clk               (pix_clk),
    .rst_n             (pixel_reset_n),
    .scan_en           (scan_en),
    .ln_sol            (ln_sol),
    .li_row_src        (li_row_src),
    .li_coef_row       (li_coef_row),
    .li_out_row        (li_out_row),
    .li_first_out      (li_first_out),
    .li_last_out       (li_last_out),
    .li_parity         (li_parity),
    .li_bypass         (li_bypass),
    .li_eps            (li_eps),
    .li_gain_fine      (li_gain_fine),
    .li_gain_medium    (li_gain_medium),
    .win_valid         (win_valid),
    .win_sol           (win_sol),
    .win_eol           (win_eol),
    .win_data          (win_data),
    .st_valid          (st_valid),
    .st_sol            (st_sol),
    .st_eol            (st_eol),
    .st_v11            (st_v11),
    .st_v22            (st_v22),
    .st_v12            (st_v12),
    .st_s1             (st_s1),
    .st_s2             (st_s2),
    .st_p              (st_p),
    .st_q              (st_q),
    .st_li_row_src     (st_li_row_src),
    .st_li_coef_row    (st_li_coef_row),
    .st_li_out_row     (st_li_out_row),
    .st_li_first_out   (st_li_first_out),
    .st_li_last_out    (st_li_last_out),
    .st_li_parity      (st_li_parity),
    .st_li_bypass      (st_li_bypass),
    .st_li_eps         (st_li_eps),
    .st_li_gain_fine   (st_li_gain_fine),
    .st_li_gain_medium (st_li_gain_medium)
  );

  // REGRESSION
  logic        rg_valid;
  logic        rg_sol;
  logic        rg_eol;
  logic [31:0] rg_coef;
  logic [14:0] rg_li_row_src;
  logic        rg_li_coef_row;
  logic        rg_li_out_row;
  logic        rg_li_first_out;
  logic        rg_li_last_out;
  logic        rg_li_parity;
  logic        rg_li_bypass;
  logic [15:0] rg_li_eps;
  logic [7:0]  rg_li_gain_fine;
  logic [7:0]  rg_li_gain_medium;

  regression #(
    .STAT_RADIUS (STAT_RADIUS)
  ) u_regression (
    .clk               (pix_clk),
    .rst_n             (pixel_reset_n),
    .scan_en           (scan_en),
    .st_valid          (st_valid),
    .st_sol            (st_sol),
    .st_eol            (st_eol),
    .st_v11            (st_v11),
    .st_v22            (st_v22),
    .st_v12            (st_v12),
    .st_s1             (st_s1),
    .st_s2             (st_s2),
    .li_row_src        (st_li_row_src),
    .li_coef_row       (st_li_coef_row),
    .li_out_row        (st_li_out_row),
    .li_first_out      (st_li_first_out),
    .li_last_out       (st_li_last_out),
    .li_parity         (st_li_parity),
    .li_bypass         (st_li_bypass),
    .li_eps            (st_li_eps),
    .li_gain_fine      (st_li_gain_fine),
    .li_gain_medium    (st_li_gain_medium),
    .rg_valid          (rg_valid),
    .rg_sol            (rg_sol),
    .rg_eol            (rg_eol),
    .rg_coef           (rg_coef),
    .rg_li_row_src     (rg_li_row_src),
    .rg_li_coef_row    (rg_li_coef_row),
    .rg_li_out_row     (rg_li_out_row),
    .rg_li_first_out   (rg_li_first_out),
    .rg_li_last_out    (rg_li_last_out),
    .rg_li_parity      (rg_li_parity),
    .rg_li_bypass      (rg_li_bypass),
    .rg_li_eps         (rg_li_eps),
    .rg_li_gain_fine   (rg_li_gain_fine),
    .rg_li_gain_medium (rg_li_gain_medium)
  );

  // COEFFICIENT STORE
  logic [13:0]        average_a1;
  logic signed [14:0] average_a2;
  logic signed [16:0] average_b;
  logic               line_bypass;
  logic [7:0]         line_gain_fine;
  logic [7:0]         line_gain_medium;

  coef_store u_coef_store (
    .clk              (pix_clk),
    .rst_n            (pixel_reset_n),
    .scan_en          (scan_en),
    .rg_valid         (rg_valid),
    .rg_sol           (rg_sol),
    .rg_eol           (rg_eol),
    .rg_coef          (rg_coef),
    .li_coef_row      (rg_li_coef_row),
    .li_out_row       (rg_li_out_row),
    .li_first_out     (rg_li_first_out),
    .li_last_out      (rg_li_last_out),
    .li_parity        (rg_li_parity),
    .li_bypass        (rg_li_bypass),
    .li_gain_fine     (rg_li_gain_fine),
    .li_gain_medium   (rg_li_gain_medium),
    .average_a1       (average_a1),
    .average_a2       (average_a2),
    .average_b        (average_b),
    .line_bypass      (line_bypass),
    .line_gain_fine   (line_gain_fine),
    .line_gain_medium (line_gain_medium)
  );

  // RECONSTRUCTION
  logic [9:0] out_data;

  reconstruct u_reconstruct (
    .clk              (pix_clk),
    .scan_en          (scan_en),
    .st_p             (st_p),
    .st_q             (st_q),
    .average_a1       (average_a1),
    .average_a2       (average_a2),
    .average_b        (average_b),
    .line_bypass      (line_bypass),
    .line_gain_fine   (line_gain_fine),
    .line_gain_medium (line_gain_medium),
    .out_data         (out_data)
  );

  // OUTPUT
  // The reconstruction register holds garbage between rows, and the output
  // data must read 0 while pix_out_valid is low.
  assign pix_out_data = pix_out_valid ? out_data : 10'd0;

  // SCAN
  // The chains are stitched in the layout.
  assign scan_out = 8'd0;

endmodule
