// Output valid and markers, the output-row part of the line stream delayed to stage 45.
module output_markers (
  input  logic clk,
  input  logic rst_n,

  input  logic ln_valid,
  input  logic ln_sol,
  input  logic ln_eol,
  input  logic li_out_row,
  input  logic li_first_out,
  input  logic li_last_out,

  output logic pix_out_valid,
  output logic pix_out_sof,
  output logic pix_out_eol,
  output logic pix_out_eof
);

  localparam int DELAY = 45;

  logic [DELAY-1:0] valid_delay;
  logic [DELAY-1:0] sof_delay;
  logic [DELAY-1:0] eol_delay;
  logic [DELAY-1:0] eof_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= '0;
      sof_delay   <= '0;
      eol_delay   <= '0;
      eof_delay   <= '0;
    end else begin
      valid_delay <= {valid_delay[DELAY-2:0], ln_valid && li_out_row};
      sof_delay   <= {sof_delay[DELAY-2:0], ln_sol && li_first_out};
      eol_delay   <= {eol_delay[DELAY-2:0], ln_eol && li_out_row};
      eof_delay   <= {eof_delay[DELAY-2:0], ln_eol && li_last_out};
    end
  end

  assign pix_out_valid = valid_delay[DELAY-1];
  assign pix_out_sof   = sof_delay[DELAY-1];
  assign pix_out_eol   = eol_delay[DELAY-1];
  assign pix_out_eof   = eof_delay[DELAY-1];

endmodule
