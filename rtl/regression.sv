// Regularized 2x2 solve of the guided filter, from window statistics to packed coefficients.
module regression #(
  parameter int STAT_RADIUS = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               st_valid,
  input  logic               st_sol,
  input  logic               st_eol,
  input  logic        [17:0] st_v11,
  input  logic        [17:0] st_v22,
  input  logic signed [18:0] st_v12,
  input  logic        [14:0] st_s1,
  input  logic        [14:0] st_s2,

  input  logic        [14:0] li_row_src,
  input  logic               li_coef_row,
  input  logic               li_out_row,
  input  logic               li_first_out,
  input  logic               li_last_out,
  input  logic               li_parity,
  input  logic               li_bypass,
  input  logic        [15:0] li_eps,
  input  logic        [7:0]  li_gain_fine,
  input  logic        [7:0]  li_gain_medium,

  output logic               rg_valid,
  output logic               rg_sol,
  output logic               rg_eol,
  output logic        [31:0] rg_coef,

  output logic        [14:0] rg_li_row_src,
  output logic               rg_li_coef_row,
  output logic               rg_li_out_row,
  output logic               rg_li_first_out,
  output logic               rg_li_last_out,
  output logic               rg_li_parity,
  output logic               rg_li_bypass,
  output logic        [15:0] rg_li_eps,
  output logic        [7:0]  rg_li_gain_fine,
  output logic        [7:0]  rg_li_gain_medium
);

  localparam int N = (2 * STAT_RADIUS + 1) * (2 * STAT_RADIUS + 1);
  localparam int RB = (2 ** 22 + N) / (2 * N);      // round(2^30 / (512 N))
  localparam logic [17:0] RB_BITS = 18'(RB);

  // Reciprocal seed TD and the constant part of the Newton residual,
  // 2^28 - (2^17 + 2^10 i) TD[i], so that only the low ten bits of uh are multiplied.
  function automatic logic [1279:0] seed_table();
    int divisor;
    for (int i = 0; i < 128; i++) begin
      divisor = 257 + 2 * i;
      seed_table[10 * i +: 10] = 10'((2 ** 19 + divisor) / (2 * divisor));
    end
  endfunction

  localparam logic [1279:0] SEED = seed_table();

  function automatic logic [3583:0] residual_table();
    int seed;
    for (int i = 0; i < 128; i++) begin
      seed = int'(SEED[10 * i +: 10]);
      residual_table[28 * i +: 28] = 28'(2 ** 28 - (2 ** 17 + 2 ** 10 * i) * seed);
    end
  endfunction

  localparam logic [3583:0] RESIDUAL = residual_table();

  // LINE INFORMATION
  logic line_start;
  logic arith_enable;
  logic arith_clk;

  assign line_start = st_valid && st_sol;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rg_li_row_src <= '0;
      rg_li_coef_row <= 1'b0;
      rg_li_out_row <= 1'b0;
      rg_li_first_out <= 1'b0;
      rg_li_last_out <= 1'b0;
      rg_li_parity <= 1'b0;
      rg_li_bypass <= 1'b0;
      rg_li_eps <= '0;
      rg_li_gain_fine <= '0;
      rg_li_gain_medium <= '0;
    end else if (line_start) begin
      rg_li_row_src <= li_row_src;
      rg_li_coef_row <= li_coef_row;
      rg_li_out_row <= li_out_row;
      rg_li_first_out <= li_first_out;
      rg_li_last_out <= li_last_out;
      rg_li_parity <= li_parity;
      rg_li_bypass <= li_bypass;
      rg_li_eps <= li_eps;
      rg_li_gain_fine <= li_gain_fine;
      rg_li_gain_medium <= li_gain_medium;
    end
  end

  // The enable looks at li_bypass itself in the clock of st_sol, so the
  // gated registers already take the first pixel of a line one clock later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arith_enable <= 1'b0;
    end else if (line_start) begin
      arith_enable <= !li_bypass;
    end else begin
      arith_enable <= !rg_li_bypass;
    end
  end

  clock_gate u_arith_gate (
    .clk         (clk),
    .enable      (arith_enable),
    .test_enable (scan_en),
    .gated_clk   (arith_clk)
  );

  // MARKERS
  logic [14:0] valid_pipe;
  logic [14:0] sol_pipe;
  logic [14:0] eol_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      sol_pipe <= '0;
      eol_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[13:0], st_valid};
      sol_pipe <= {sol_pipe[13:0], st_sol};
      eol_pipe <= {eol_pipe[13:0], st_eol};
    end
  end

  assign rg_valid = valid_pipe[14];
  assign rg_sol = sol_pipe[14];
  assign rg_eol = eol_pipe[14];

  // INPUT REGISTER (stage 15)
  // Held on the free clock, because the gated clock may still be off in the
  // clock in which the first pixel of a line arrives.
  logic        [17:0] v11_15;
  logic        [17:0] v22_15;
  logic signed [18:0] v12_15;
  logic        [14:0] s1_15;
  logic        [14:0] s2_15;
  logic        [15:0] eps;

  always_ff @(posedge clk) begin
    v11_15 <= st_v11;
    v22_15 <= st_v22;
    v12_15 <= st_v12;
    s1_15 <= st_s1;
    s2_15 <= st_s2;
  end

  assign eps = rg_li_eps;

  // SHIFTED DIAGONAL (stage 16)
  // v12 = -2^18 cannot occur, because v12 v12 < (v11 + 1)(v22 + 1) <= 2^36.
  logic [18:0] d11_16;
  logic [18:0] d22_16;
  logic [17:0] v12_magnitude_16;
  logic        v12_negative_16;
  logic [15:0] eps_16;

  always_ff @(posedge arith_clk) begin
    d11_16 <= {1'b0, v11_15} + {3'b0, eps};
    d22_16 <= {1'b0, v22_15} + {3'b0, eps};
    eps_16 <= eps;
    v12_magnitude_16 <= v12_15[18] ? 18'(-v12_15) : v12_15[17:0];
    v12_negative_16 <= v12_15[18];
  end

  // PARTIAL PRODUCTS (stage 17)
  logic [25:0] d11_d22_low_17;                    // d11 d22[6:0]
  logic [24:0] d11_d22_middle_17;                 // d11 d22[12:7]
  logic [24:0] d11_d22_high_17;                   // d11 d22[18:13]
  logic [26:0] eps_d22_low_17;                    // d22 e[7:0]
  logic [26:0] eps_d22_high_17;                   // d22 e[15:8]
  logic [26:0] v12_v12_low_17;                    // |v12| |v12|[8:0]
  logic [26:0] v12_v12_high_17;                   // |v12| |v12|[17:9]
  logic [25:0] v12_eps_low_17;                    // |v12| e[7:0]
  logic [25:0] v12_eps_high_17;                   // |v12| e[15:8]
  logic        v12_negative_17;

  always_ff @(posedge arith_clk) begin
    d11_d22_low_17 <= d11_16 * d22_16[6:0];
    d11_d22_middle_17 <= d11_16 * d22_16[12:7];
    d11_d22_high_17 <= d11_16 * d22_16[18:13];
    eps_d22_low_17 <= d22_16 * eps_16[7:0];
    eps_d22_high_17 <= d22_16 * eps_16[15:8];
    v12_v12_low_17 <= v12_magnitude_16 * v12_magnitude_16[8:0];
    v12_v12_high_17 <= v12_magnitude_16 * v12_magnitude_16[17:9];
    v12_eps_low_17 <= v12_magnitude_16 * eps_16[7:0];
    v12_eps_high_17 <= v12_magnitude_16 * eps_16[15:8];
    v12_negative_17 <= v12_negative_16;
  end

  // DETERMINANT (stage 18)
  // det = d11 d22 - v12 v12, e d22, m = abs(e v12)
  logic [35:0] det_18;
  logic [34:0] eps_d22_18;
  logic [33:0] m_18;
  logic        v12_negative_18;

  always_ff @(posedge arith_clk) begin
    det_18 <= {d11_d22_high_17[22:0], 13'b0}
            + {4'b0, d11_d22_middle_17, 7'b0}
            + {10'b0, d11_d22_low_17}
            - {v12_v12_high_17, 9'b0}
            - {9'b0, v12_v12_low_17};
    eps_d22_18 <= {eps_d22_high_17, 8'b0} + {8'b0, eps_d22_low_17};
    m_18 <= {v12_eps_high_17, 8'b0} + {8'b0, v12_eps_low_17};
    v12_negative_18 <= v12_negative_17;
  end

  // LEADING ONE AND n1 (stage 19)
  // n1 = d22 v11 - v12 v12 = det - e d22
  logic [5:0]  shift;
  logic [5:0]  shift_19;
  logic [35:0] det_19;
  logic [36:0] n1_19;
  logic [33:0] m_19;
  logic        saturate_19;
  logic        v12_negative_19;

  always_comb begin
    shift = 6'd36;
    for (int i = 0; i < 36; i++) begin
      if (det_18[i]) begin
        shift = 6'(35 - i);
      end
    end
  end

  always_ff @(posedge arith_clk) begin
    shift_19 <= shift;
    det_19 <= det_18;
    n1_19 <= {1'b0, det_18} - {2'b0, eps_d22_18};
    m_19 <= m_18;
    saturate_19 <= {2'b0, m_18} >= det_18;
    v12_negative_19 <= v12_negative_18;
  end

  // NORMALIZATION AND SEED (stage 20)
  logic [35:0] dn;
  logic [35:0] n1_normalized;
  logic [35:0] m_normalized;
  logic [6:0]  seed_index;
  logic [9:0]  y0_20;
  logic [27:0] residual_20;
  logic [9:0]  uh_low_20;                          // uh[9:0]
  logic [17:0] h1_20;
  logic [17:0] h2_20;
  logic        saturate_20;
  logic        n1_positive_20;
  logic        v12_negative_20;

  assign dn = det_19 << shift_19;
  assign n1_normalized = n1_19[35:0] << shift_19;
  assign m_normalized = {2'b0, m_19} << shift_19;
  assign seed_index = dn[34:28];

  always_ff @(posedge arith_clk) begin
    y0_20 <= SEED[10 * seed_index +: 10];
    residual_20 <= RESIDUAL[28 * seed_index +: 28];
    uh_low_20 <= dn[27:18];
    h1_20 <= n1_normalized[35:18];
    h2_20 <= m_normalized[35:18];
    saturate_20 <= saturate_19;
    n1_positive_20 <= !n1_19[36] && (n1_19 != '0);
    v12_negative_20 <= v12_negative_19;
  end

  // NEWTON STEP (stages 21 to 24)
  logic [19:0] uh_low_y0_21;
  logic [27:0] residual_21;
  logic [9:0]  y0_21;
  logic [27:0] residual;
  logic [17:0] e1_22;
  logic [9:0]  y0_22;
  logic [18:0] y0_e1_low_23;                      // y0 e1[8:0]
  logic [18:0] y0_e1_high_23;                     // y0 e1[17:9]
  logic [27:0] y0_e1;
  logic [16:0] y1_24;

  always_ff @(posedge arith_clk) begin
    uh_low_y0_21 <= uh_low_20 * y0_20;
    residual_21 <= residual_20;
    y0_21 <= y0_20;
  end

  assign residual = residual_21 - {8'b0, uh_low_y0_21};

  always_ff @(posedge arith_clk) begin
    e1_22 <= residual[27:10];
    y0_22 <= y0_21;
  end

  always_ff @(posedge arith_clk) begin
    y0_e1_low_23 <= y0_22 * e1_22[8:0];
    y0_e1_high_23 <= y0_22 * e1_22[17:9];
  end

  assign y0_e1 = {y0_e1_high_23, 9'b0} + {9'b0, y0_e1_low_23};

  always_ff @(posedge arith_clk) begin
    y1_24 <= y0_e1[27:11];
  end

  // numerators and flags to the gain products
  logic [17:0] h1_pipe [4];
  logic [17:0] h2_pipe [4];
  logic [4:0]  saturate_pipe;
  logic [4:0]  n1_positive_pipe;
  logic [4:0]  v12_negative_pipe;

  always_ff @(posedge arith_clk) begin
    h1_pipe[0] <= h1_20;
    h2_pipe[0] <= h2_20;
    for (int i = 1; i < 4; i++) begin
      h1_pipe[i] <= h1_pipe[i - 1];
      h2_pipe[i] <= h2_pipe[i - 1];
    end
    saturate_pipe <= {saturate_pipe[3:0], saturate_20};
    n1_positive_pipe <= {n1_positive_pipe[3:0], n1_positive_20};
    v12_negative_pipe <= {v12_negative_pipe[3:0], v12_negative_20};
  end

  // GAIN PRODUCTS (stage 25)
  logic [26:0] h1_y1_low_25;                      // h1 y1[8:0]
  logic [25:0] h1_y1_high_25;                     // h1 y1[16:9]
  logic [26:0] h2_y1_low_25;
  logic [25:0] h2_y1_high_25;

  always_ff @(posedge arith_clk) begin
    h1_y1_low_25 <= h1_pipe[3] * y1_24[8:0];
    h1_y1_high_25 <= h1_pipe[3] * y1_24[16:9];
    h2_y1_low_25 <= h2_pipe[3] * y1_24[8:0];
    h2_y1_high_25 <= h2_pipe[3] * y1_24[16:9];
  end

  // ROUNDED AND CLAMPED GAINS (stage 26)
  logic [34:0] gain1_sum;
  logic [34:0] gain2_sum;
  logic [10:0] t1;
  logic [10:0] t2;
  logic        [9:0] a1_26;
  logic signed [9:0] a2_26;
  logic        [9:0] a1_complement_26;            // 512 - a1

  assign gain1_sum = {h1_y1_high_25, 9'b0} + {8'b0, h1_y1_low_25} + 35'(2 ** 23);
  assign gain2_sum = {h2_y1_high_25, 9'b0} + {8'b0, h2_y1_low_25} + 35'(2 ** 23);
  assign t1 = gain1_sum[34:24];
  assign t2 = gain2_sum[34:24];

  always_ff @(posedge arith_clk) begin
    if (!n1_positive_pipe[4]) begin
      a1_26 <= 10'd0;
      a1_complement_26 <= 10'd512;
    end else if (t1 >= 11'd512) begin
      a1_26 <= 10'd512;
      a1_complement_26 <= 10'd0;
    end else begin
      a1_26 <= t1[9:0];
      a1_complement_26 <= 10'd512 - t1[9:0];
    end

    if (saturate_pipe[4]) begin
      a2_26 <= v12_negative_pipe[4] ? -10'sd512 : 10'sd511;
    end else if (v12_negative_pipe[4]) begin
      a2_26 <= (t2 >= 11'd512) ? -10'sd512 : -$signed(t2[9:0]);
    end else begin
      a2_26 <= (t2 >= 11'd511) ? 10'sd511 : $signed(t2[9:0]);
    end
  end

  // OFFSET
  // X RB is formed as (512 - a1) s1 RB - a2 s2 RB, so the window sums are
  // scaled while the gains are still being solved.
  logic [14:0] s1_pipe [9];
  logic [14:0] s2_pipe [9];

  always_ff @(posedge arith_clk) begin
    s1_pipe[0] <= s1_15;
    s2_pipe[0] <= s2_15;
    for (int i = 1; i < 9; i++) begin
      s1_pipe[i] <= s1_pipe[i - 1];
      s2_pipe[i] <= s2_pipe[i - 1];
    end
  end

  logic [23:0] s1_rb_low_25;                      // s1 RB[8:0]
  logic [23:0] s1_rb_high_25;                     // s1 RB[17:9]
  logic [23:0] s2_rb_low_25;
  logic [23:0] s2_rb_high_25;
  logic [32:0] s1_rb_26;
  logic [32:0] s2_rb_26;

  always_ff @(posedge arith_clk) begin
    s1_rb_low_25 <= s1_pipe[8] * RB_BITS[8:0];
    s1_rb_high_25 <= s1_pipe[8] * RB_BITS[17:9];
    s2_rb_low_25 <= s2_pipe[8] * RB_BITS[8:0];
    s2_rb_high_25 <= s2_pipe[8] * RB_BITS[17:9];
    s1_rb_26 <= {s1_rb_high_25, 9'b0} + {9'b0, s1_rb_low_25};
    s2_rb_26 <= {s2_rb_high_25, 9'b0} + {9'b0, s2_rb_low_25};
  end

  // offset products (stage 27)
  logic        [20:0] c_s1_27 [3];                // (512 - a1) s1 RB[11 i + 10 : 11 i]
  logic signed [21:0] a2_s2_27 [3];

  always_ff @(posedge arith_clk) begin
    for (int i = 0; i < 3; i++) begin
      c_s1_27[i] <= a1_complement_26 * s1_rb_26[11 * i +: 11];
      a2_s2_27[i] <= a2_26 * $signed({1'b0, s2_rb_26[11 * i +: 11]});
    end
  end

  // offset sum and clamp (stage 28)
  logic signed [43:0] offset_sum;
  logic signed [13:0] offset;
  logic        [11:0] b_28;

  assign offset_sum = {1'b0, c_s1_27[2], 22'b0}
                    + {12'b0, c_s1_27[1], 11'b0}
                    + {23'b0, c_s1_27[0]}
                    - {a2_s2_27[2], 22'b0}
                    - {{11{a2_s2_27[1][21]}}, a2_s2_27[1], 11'b0}
                    - {{22{a2_s2_27[0][21]}}, a2_s2_27[0]}
                    + 44'(2 ** 29);
  assign offset = offset_sum[43:30];

  always_ff @(posedge arith_clk) begin
    if (offset > 14'sd2047) begin
      b_28 <= 12'h7ff;
    end else if (offset < -14'sd2048) begin
      b_28 <= 12'h800;
    end else begin
      b_28 <= offset[11:0];
    end
  end

  // gains to the output
  logic [9:0] a1_27;
  logic [9:0] a2_27;
  logic [9:0] a1_28;
  logic [9:0] a2_28;

  always_ff @(posedge arith_clk) begin
    a1_27 <= a1_26;
    a2_27 <= a2_26;
    a1_28 <= a1_27;
    a2_28 <= a2_27;
  end

  // OUTPUT REGISTER (stage 29)
  always_ff @(posedge arith_clk) begin
    rg_coef <= {b_28, a2_28, a1_28};
  end

endmodule
