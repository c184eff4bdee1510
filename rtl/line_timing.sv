// Input register, frame tracking and the stage-0 line stream with its line information.
module line_timing #(
  parameter int STAT_RADIUS = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pix_in_valid,
  input  logic [9:0]  pix_in_data,
  input  logic        pix_in_sof,
  input  logic        pix_in_eol,
  input  logic        pix_in_eof,

  input  logic        set_ready,          // a parameter set has arrived
  output logic        running,            // a frame was accepted since the reset

  output logic        ln_valid,
  output logic        ln_sol,
  output logic        ln_eol,
  output logic [9:0]  ln_data,

  output logic [14:0] li_row_src,
  output logic        li_coef_row,
  output logic        li_out_row,
  output logic        li_first_out,
  output logic        li_last_out,
  output logic        li_parity
);

  localparam int          R           = STAT_RADIUS;
  localparam logic [10:0] WIDTH_LIMIT = 11'd1279;
  localparam logic [11:0] CLOCK_LIMIT = 12'd4095;
  localparam logic [1:0]  FLUSH_LINES = 2'(R + 1);
  localparam logic        ODD_RADIUS  = 1'(R % 2);

  logic        sof;
  logic        eol;
  logic        eof;
  logic        frame_start;
  logic        line_start;
  logic        flush_start;
  logic        start;

  logic        in_frame;                  // between an accepted sof and its eof
  logic        line_open;                 // input line between its first pixel and its eol
  logic        flushing;                  // flush lines still to come
  logic [1:0]  flush_count;
  logic [2:0]  line_count;                // s, held at 7
  logic        line_odd;
  logic        first_line;                // the run whose length sets W
  logic        run_end;
  logic        width_set;                 // line 0 ends here
  logic [10:0] column;
  logic [10:0] column_next;
  logic [10:0] last_column;               // W - 1
  logic [11:0] line_clock;                // clocks since the last ln_sol
  logic [12:0] line_clock_next;
  logic [11:0] period;
  logic [11:0] default_period;
  logic        eol_stage;

  logic [2:0]  count_next;
  logic [1:0]  flush_next;
  logic        odd_next;
  logic [14:0] row_src_next;
  logic [2:0]  source;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    ln_data <= pix_in_data;
  end

  // MARKER DECODE
  assign sof = pix_in_valid && pix_in_sof;
  assign eol = pix_in_valid && (pix_in_eol || pix_in_eof);
  assign eof = pix_in_valid && pix_in_eof;

  // After a reset the first sof is taken only once a parameter set has arrived.
  assign frame_start = sof && (running || set_ready);
  assign line_start  = pix_in_valid && !pix_in_sof && in_frame && !line_open;

  assign line_clock_next = {1'b0, line_clock} + 13'd1;
  assign flush_start     = flushing && !frame_start && (line_clock_next >= {1'b0, period});
  assign start           = frame_start || line_start || flush_start;

  // FRAME STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running     <= 1'b0;
      in_frame    <= 1'b0;
      line_open   <= 1'b0;
      flushing    <= 1'b0;
      flush_count <= 2'd0;
    end else if (frame_start) begin
      running     <= 1'b1;
      in_frame    <= !eof;
      line_open   <= !eol;
      flushing    <= eof;
      flush_count <= 2'd0;
    end else if (line_start) begin
      in_frame    <= !eof;
      line_open   <= !eol;
      flushing    <= eof;
    end else if (flush_start) begin
      flushing    <= (flush_count + 2'd1) != FLUSH_LINES;
      flush_count <= flush_count + 2'd1;
    end else if (pix_in_valid && in_frame && line_open) begin
      in_frame    <= !eof;
      line_open   <= !eol;
      flushing    <= eof;
    end
  end

  // LINE COUNT
  assign count_next = frame_start ? 3'd0 : (line_count == 3'd7) ? 3'd7 : line_count + 3'd1;
  assign flush_next = frame_start ? 2'd0 : flush_start ? flush_count + 2'd1 : flush_count;
  assign odd_next   = frame_start ? 1'b0 : !line_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_count <= 3'd0;
      line_odd   <= 1'b0;
    end else if (start) begin
      line_count <= count_next;
      line_odd   <= odd_next;
    end
  end

  // LINE PERIOD
  // The first line's width plus the minimum blanking stands in for P until
  // the second line arrives, so that a one-line frame still flushes.
  assign default_period = {1'b0, column_next} + 12'd17;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_clock <= 12'd0;
    end else if (start) begin
      line_clock <= 12'd0;
    end else if (line_clock != CLOCK_LIMIT) begin
      line_clock <= line_clock_next[11:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period <= CLOCK_LIMIT;
    end else if (line_start && (line_count == 3'd0)) begin
      period <= line_clock_next[12] ? CLOCK_LIMIT : line_clock_next[11:0];
    end else if (width_set) begin
      period <= default_period;
    end
  end

  // LINE RUN
  // Line 0 runs until its eol and sets W. Its column counts valid pixels only,
  // so that a gap in valid widens neither W nor the stand-in period. Every
  // later line and every flush line runs for exactly W clocks, whatever the
  // input does meanwhile.
  assign column_next = start ? 11'd0
                     : (first_line && !pix_in_valid) ? column
                     : column + 11'd1;
  assign run_end     = start ? (frame_start ? eol : (last_column == 11'd0))
                     : first_line ? (eol || (column_next == WIDTH_LIMIT))
                     : (column_next == last_column);
  assign width_set   = run_end && (start ? frame_start : (ln_valid && !eol_stage && first_line));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ln_valid    <= 1'b0;
      ln_sol      <= 1'b0;
      eol_stage   <= 1'b0;
      column      <= 11'd0;
      first_line  <= 1'b0;
      last_column <= 11'd0;
    end else if (start) begin
      ln_valid    <= 1'b1;
      ln_sol      <= 1'b1;
      eol_stage   <= run_end;
      column      <= column_next;
      first_line  <= frame_start;
      if (width_set) begin
        last_column <= column_next;
      end
    end else if (ln_valid && !eol_stage) begin
      ln_sol      <= 1'b0;
      eol_stage   <= run_end;
      column      <= column_next;
      if (width_set) begin
        last_column <= column_next;
      end
    end else begin
      ln_valid    <= 1'b0;
      ln_sol      <= 1'b0;
      eol_stage   <= 1'b0;
    end
  end

  // A line that starts while the run before it is still going cuts that run.
  // Its eol then comes straight from the start decode, one clock before the
  // new sol, so that every line the units see ends with an eol.
  assign ln_eol = eol_stage || (ln_valid && start);

  // LINE INFORMATION
  // Window row i reads clamp(R - i, s - (H - 1), s) lines back. For a flush
  // line the lower bound is its flush count, and for an input line it is 0.
  always_comb begin
    row_src_next = 15'd0;
    for (int i = -R; i <= R; i++) begin
      source = 3'(R - i);
      if (source > count_next) begin
        source = count_next;
      end
      if (source < {1'b0, flush_next}) begin
        source = {1'b0, flush_next};
      end
      row_src_next[3 * (i + 2) +: 3] = source;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      li_row_src   <= 15'd0;
      li_coef_row  <= 1'b0;
      li_out_row   <= 1'b0;
      li_first_out <= 1'b0;
      li_last_out  <= 1'b0;
      li_parity    <= 1'b0;
    end else if (start) begin
      li_row_src   <= row_src_next;
      li_coef_row  <= (count_next >= 3'(R)) && (flush_next <= 2'(R));
      li_out_row   <= count_next >= 3'(R + 1);
      li_first_out <= count_next == 3'(R + 1);
      li_last_out  <= flush_next == FLUSH_LINES;
      li_parity    <= odd_next ^ ODD_RADIUS;
    end
  end

endmodule
