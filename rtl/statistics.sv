// Second guide channel, window sums and scaled covariances of the coefficient row.
module statistics #(
  parameter int STAT_RADIUS = 2
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  input  logic                             ln_sol,
  input  logic [14:0]                      li_row_src,
  input  logic                             li_coef_row,
  input  logic                             li_out_row,
  input  logic                             li_first_out,
  input  logic                             li_last_out,
  input  logic                             li_parity,
  input  logic                             li_bypass,
  input  logic [15:0]                      li_eps,
  input  logic [7:0]                       li_gain_fine,
  input  logic [7:0]                       li_gain_medium,

  input  logic                             win_valid,
  input  logic                             win_sol,
  input  logic                             win_eol,
  input  logic [10*(2*STAT_RADIUS+1)-1:0]  win_data,

  output logic                             st_valid,
  output logic                             st_sol,
  output logic                             st_eol,
  output logic [17:0]                      st_v11,
  output logic [17:0]                      st_v22,
  output logic [18:0]                      st_v12,
  output logic [14:0]                      st_s1,
  output logic [14:0]                      st_s2,
  output logic [9:0]                       st_p,
  output logic [9:0]                       st_q,

  output logic [14:0]                      st_li_row_src,
  output logic                             st_li_coef_row,
  output logic                             st_li_out_row,
  output logic                             st_li_first_out,
  output logic                             st_li_last_out,
  output logic                             st_li_parity,
  output logic                             st_li_bypass,
  output logic [15:0]                      st_li_eps,
  output logic [7:0]                       st_li_gain_fine,
  output logic [7:0]                       st_li_gain_medium
);

  localparam int ROWS = 2 * STAT_RADIUS + 1;
  localparam int N = ROWS * ROWS;
  localparam int K = (STAT_RADIUS == 2) ? 10 : 7;
  localparam int PADS = 4 - STAT_RADIUS;           // window delay ahead of the arithmetic
  localparam int CENTRE = STAT_RADIUS - 1;         // window row -1
  localparam int COLUMN_P = (STAT_RADIUS == 2) ? 13 : 12;
  localparam int COLUMN_SQ = (STAT_RADIUS == 2) ? 23 : 22;
  localparam int SUM_P = (STAT_RADIUS == 2) ? 15 : 14;
  localparam int SUM_SQ = (STAT_RADIUS == 2) ? 25 : 24;
  localparam int VARIANCE = K + 18;                // N s - s s, modulo 2^VARIANCE
  localparam int COVARIANCE = K + 19;

  // LINE INFORMATION
  logic gate_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= 1'b0;
      st_li_row_src <= '0;
      st_li_coef_row <= 1'b0;
      st_li_out_row <= 1'b0;
      st_li_first_out <= 1'b0;
      st_li_last_out <= 1'b0;
      st_li_parity <= 1'b0;
      st_li_bypass <= 1'b0;
      st_li_eps <= '0;
      st_li_gain_fine <= '0;
      st_li_gain_medium <= '0;
    end else if (ln_sol) begin
      gate_enable <= ~li_bypass;
      st_li_row_src <= li_row_src;
      st_li_coef_row <= li_coef_row;
      st_li_out_row <= li_out_row;
      st_li_first_out <= li_first_out;
      st_li_last_out <= li_last_out;
      st_li_parity <= li_parity;
      st_li_bypass <= li_bypass;
      st_li_eps <= li_eps;
      st_li_gain_fine <= li_gain_fine;
      st_li_gain_medium <= li_gain_medium;
    end
  end

  // CLOCK GATE
  logic stat_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (stat_clk)
  );

  // MARKERS
  logic [14:3] valid_stage;  // bit s belongs to the column at stage s
  logic [14:3] sol_stage;
  logic [14:3] eol_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= '0;
      sol_stage <= '0;
      eol_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[13:3], win_valid};
      sol_stage <= {sol_stage[13:3], win_sol};
      eol_stage <= {eol_stage[13:3], win_eol};
    end
  end

  assign st_valid = valid_stage[14];
  assign st_sol = sol_stage[14];
  assign st_eol = eol_stage[14];

  // WINDOW DELAY
  // The window rows wait on the free clock, where they are narrowest, and
  // row -1 goes on from here as the bypass pixel.
  logic [10*ROWS-1:0] window_delay [PADS];
  logic [9:0]         bypass_delay [12-PADS];

  always_ff @(posedge clk) begin
    window_delay[0] <= win_data;
    for (int d = 1; d < PADS; d++) begin
      window_delay[d] <= window_delay[d-1];
    end
    bypass_delay[0] <= window_delay[PADS-1][10*CENTRE +: 10];
    for (int d = 1; d < 12 - PADS; d++) begin
      bypass_delay[d] <= bypass_delay[d-1];
    end
  end

  assign st_p = bypass_delay[11-PADS];

  // HORIZONTAL TAPS
  // After the last column the taps hold, so the replicated columns repeat
  // p and q of column W-1.
  logic       lead_valid;
  logic       lead_sol;
  logic [9:0] lead [ROWS];
  logic [9:0] middle [ROWS];
  logic [9:0] oldest [ROWS];
  logic [9:0] newest [ROWS];

  assign lead_valid = valid_stage[2+PADS];
  assign lead_sol = sol_stage[2+PADS];

  for (genvar r = 0; r < ROWS; r++) begin : lead_row
    assign lead[r] = window_delay[PADS-1][10*r +: 10];
    assign newest[r] = lead_valid ? lead[r] : middle[r];
  end

  always_ff @(posedge stat_clk) begin
    for (int r = 0; r < ROWS; r++) begin
      if (lead_valid) begin
        middle[r] <= lead[r];
        oldest[r] <= lead_sol ? lead[r] : middle[r];
      end
    end
  end

  // GUIDE CHANNELS
  logic [11:0] smooth [ROWS];
  logic [9:0]  guide_p [ROWS];
  logic [9:0]  guide_q [ROWS];

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      smooth[r] = 12'(oldest[r]) + 12'({middle[r], 1'b0}) + 12'(newest[r]) + 12'd2;
    end
  end

  always_ff @(posedge stat_clk) begin
    for (int r = 0; r < ROWS; r++) begin
      guide_p[r] <= middle[r];
      guide_q[r] <= smooth[r][11:2];
    end
  end

  // PRODUCTS
  // p q is taken from the square of p + q, which costs less than a multiplier:
  // 2 p q = (p + q)^2 - p^2 - q^2.
  logic [10:0]         guide_sum [ROWS];
  logic [19:0]         square_p_next [ROWS];
  logic [19:0]         square_q_next [ROWS];
  logic [21:0]         square_sum_next [ROWS];
  logic [19:0]         square_row_p [ROWS];
  logic [19:0]         square_row_q [ROWS];
  logic [21:0]         square_row_sum [ROWS];
  logic [COLUMN_P-1:0] guide_p_sum;
  logic [COLUMN_P-1:0] guide_q_sum;
  logic [COLUMN_P-1:0] partial_p;
  logic [COLUMN_P-1:0] partial_q;

  for (genvar r = 0; r < ROWS; r++) begin : product_row
    assign guide_sum[r] = 11'(guide_p[r]) + 11'(guide_q[r]);

    squarer #(.WIDTH(10)) u_square_p (
      .value  (guide_p[r]),
      .square (square_p_next[r])
    );

    squarer #(.WIDTH(10)) u_square_q (
      .value  (guide_q[r]),
      .square (square_q_next[r])
    );

    squarer #(.WIDTH(11)) u_square_sum (
      .value  (guide_sum[r]),
      .square (square_sum_next[r])
    );
  end

  always_comb begin
    guide_p_sum = '0;
    guide_q_sum = '0;
    for (int r = 0; r < ROWS; r++) begin
      guide_p_sum = guide_p_sum + COLUMN_P'(guide_p[r]);
      guide_q_sum = guide_q_sum + COLUMN_P'(guide_q[r]);
    end
  end

  always_ff @(posedge stat_clk) begin
    for (int r = 0; r < ROWS; r++) begin
      square_row_p[r] <= square_p_next[r];
      square_row_q[r] <= square_q_next[r];
      square_row_sum[r] <= square_sum_next[r];
    end
    partial_p <= guide_p_sum;
    partial_q <= guide_q_sum;
  end

  // COLUMN SUMS
  logic [COLUMN_SQ-1:0] column_pp_sum;
  logic [COLUMN_SQ-1:0] column_qq_sum;
  logic [COLUMN_SQ:0]   column_twice_pq;
  logic [COLUMN_P-1:0]  column_p;
  logic [COLUMN_P-1:0]  column_q;
  logic [COLUMN_SQ-1:0] column_pp;
  logic [COLUMN_SQ-1:0] column_qq;
  logic [COLUMN_SQ-1:0] column_pq;

  always_comb begin
    column_pp_sum = '0;
    column_qq_sum = '0;
    column_twice_pq = '0;
    for (int r = 0; r < ROWS; r++) begin
      column_pp_sum = column_pp_sum + COLUMN_SQ'(square_row_p[r]);
      column_qq_sum = column_qq_sum + COLUMN_SQ'(square_row_q[r]);
      column_twice_pq = column_twice_pq + (COLUMN_SQ+1)'(square_row_sum[r]);
      column_twice_pq = column_twice_pq - (COLUMN_SQ+1)'(square_row_p[r]);
      column_twice_pq = column_twice_pq - (COLUMN_SQ+1)'(square_row_q[r]);
    end
  end

  always_ff @(posedge stat_clk) begin
    column_p <= partial_p;
    column_q <= partial_q;
    column_pp <= column_pp_sum;
    column_qq <= column_qq_sum;
    column_pq <= column_twice_pq[COLUMN_SQ:1];
  end

  // ROW SUMS
  logic              fill;
  logic [SUM_P-1:0]  box_p;
  logic [SUM_P-1:0]  box_q;
  logic [SUM_SQ-1:0] box_pp;
  logic [SUM_SQ-1:0] box_qq;
  logic [SUM_SQ-1:0] box_pq;

  assign fill = sol_stage[6+PADS];

  horizontal_sum #(
    .STAT_RADIUS (STAT_RADIUS),
    .MAXIMUM     (ROWS * 1023),
    .IN_WIDTH    (COLUMN_P),
    .OUT_WIDTH   (SUM_P)
  ) u_sum_p (
    .clk    (stat_clk),
    .fill   (fill),
    .column (column_p),
    .sum    (box_p)
  );

  horizontal_sum #(
    .STAT_RADIUS (STAT_RADIUS),
    .MAXIMUM     (ROWS * 1023),
    .IN_WIDTH    (COLUMN_P),
    .OUT_WIDTH   (SUM_P)
  ) u_sum_q (
    .clk    (stat_clk),
    .fill   (fill),
    .column (column_q),
    .sum    (box_q)
  );

  horizontal_sum #(
    .STAT_RADIUS (STAT_RADIUS),
    .MAXIMUM     (ROWS * 1023 * 1023),
    .IN_WIDTH    (COLUMN_SQ),
    .OUT_WIDTH   (SUM_SQ)
  ) u_sum_pp (
    .clk    (stat_clk),
    .fill   (fill),
    .column (column_pp),
    .sum    (box_pp)
  );

  horizontal_sum #(
    .STAT_RADIUS (STAT_RADIUS),
    .MAXIMUM     (ROWS * 1023 * 1023),
    .IN_WIDTH    (COLUMN_SQ),
    .OUT_WIDTH   (SUM_SQ)
  ) u_sum_qq (
    .clk    (stat_clk),
    .fill   (fill),
    .column (column_qq),
    .sum    (box_qq)
  );

  horizontal_sum #(
    .STAT_RADIUS (STAT_RADIUS),
    .MAXIMUM     (ROWS * 1023 * 1023),
    .IN_WIDTH    (COLUMN_SQ),
    .OUT_WIDTH   (SUM_SQ)
  ) u_sum_pq (
    .clk    (stat_clk),
    .fill   (fill),
    .column (column_pq),
    .sum    (box_pq)
  );

  // COVARIANCES
  // The differences are bounded by the ranges of v, so every term is kept
  // modulo 2^(K+18) or 2^(K+19) and the bits above are never formed. The
  // cross product s1 s2 comes from squares as in the products above, and the
  // v12 difference is formed doubled so that no term is halved.
  logic [VARIANCE-1:0]   scaled_pp_next;
  logic [VARIANCE-1:0]   scaled_qq_next;
  logic [COVARIANCE:0]   scaled_pq_next;
  logic [VARIANCE-1:0]   scaled_pp [2];
  logic [VARIANCE-1:0]   scaled_qq [2];
  logic [COVARIANCE:0]   scaled_pq [2];      // 2 N s12
  logic [SUM_P-1:0]      sum_p [2];
  logic [SUM_P-1:0]      sum_q [2];
  logic [SUM_P:0]        sum_pq;
  logic [2*SUM_P-1:0]    box_square_p;
  logic [2*SUM_P-1:0]    box_square_q;
  logic [2*SUM_P+1:0]    box_square_sum;
  logic [COVARIANCE:0]   square_p;
  logic [COVARIANCE:0]   square_q;
  logic [COVARIANCE:0]   square_sum;
  logic [VARIANCE-1:0]   variance_p;
  logic [VARIANCE-1:0]   variance_q;
  logic [COVARIANCE:0]   covariance_twice;
  logic [COVARIANCE-1:0] covariance;
  logic                  inexact;

  // N times a sum, from the set bits of N
  always_comb begin
    scaled_pp_next = '0;
    scaled_qq_next = '0;
    scaled_pq_next = '0;
    for (int b = 0; b < 5; b++) begin
      if (N[b]) begin
        scaled_pp_next = scaled_pp_next + (VARIANCE'(box_pp) << b);
        scaled_qq_next = scaled_qq_next + (VARIANCE'(box_qq) << b);
        scaled_pq_next = scaled_pq_next + ((COVARIANCE+1)'(box_pq) << (b + 1));
      end
    end
  end

  always_ff @(posedge stat_clk) begin
    scaled_pp[0] <= scaled_pp_next;
    scaled_qq[0] <= scaled_qq_next;
    scaled_pq[0] <= scaled_pq_next;
    sum_p[0] <= box_p;
    sum_q[0] <= box_q;
    sum_pq <= (SUM_P+1)'(box_p) + (SUM_P+1)'(box_q);
  end

  squarer #(.WIDTH(SUM_P)) u_box_square_p (
    .value  (sum_p[0]),
    .square (box_square_p)
  );

  squarer #(.WIDTH(SUM_P)) u_box_square_q (
    .value  (sum_q[0]),
    .square (box_square_q)
  );

  squarer #(.WIDTH(SUM_P+1)) u_box_square_sum (
    .value  (sum_pq),
    .square (box_square_sum)
  );

  always_ff @(posedge stat_clk) begin
    scaled_pp[1] <= scaled_pp[0];
    scaled_qq[1] <= scaled_qq[0];
    scaled_pq[1] <= scaled_pq[0];
    sum_p[1] <= sum_p[0];
    sum_q[1] <= sum_q[0];
    square_p <= (COVARIANCE+1)'(box_square_p);
    square_q <= (COVARIANCE+1)'(box_square_q);
    square_sum <= (COVARIANCE+1)'(box_square_sum);
  end

  assign variance_p = scaled_pp[1] - VARIANCE'(square_p);
  assign variance_q = scaled_qq[1] - VARIANCE'(square_q);
  assign covariance_twice = scaled_pq[1] + square_p + square_q - square_sum;
  assign covariance = covariance_twice[COVARIANCE:1];

  // v12 rounds toward zero, so a negative difference with bits below K goes up by one
  assign inexact = covariance[COVARIANCE-1] & (|covariance[K-1:0]);

  always_ff @(posedge stat_clk) begin
    st_v11 <= variance_p[VARIANCE-1:K];
    st_v22 <= variance_q[VARIANCE-1:K];
    st_v12 <= covariance[COVARIANCE-1:K] + 19'(inexact);
    st_s1 <= 15'(sum_p[1]);
    st_s2 <= 15'(sum_q[1]);
  end

  // SECOND CHANNEL OUT
  logic [9:0] guide_delay [10-PADS];

  always_ff @(posedge stat_clk) begin
    guide_delay[0] <= guide_q[CENTRE];
    for (int d = 1; d < 10 - PADS; d++) begin
      guide_delay[d] <= guide_delay[d-1];
    end
  end

  assign st_q = guide_delay[9-PADS];

endmodule
