// Guided base, boosted detail with polarity removal, and the output pixel.
module reconstruct (
  input  logic               clk,
  input  logic               scan_en,

  input  logic         [9:0] st_p,             // I1 of (c-1, x), stage 14
  input  logic         [9:0] st_q,             // I2 of (c-1, x), stage 14
  input  logic        [13:0] average_a1,       // stage 34
  input  logic signed [14:0] average_a2,
  input  logic signed [16:0] average_b,
  input  logic               line_bypass,
  input  logic         [7:0] line_gain_fine,
  input  logic         [7:0] line_gain_medium,

  output logic         [9:0] out_data          // stage 45
);

  // Reciprocal table TG, 128 entries of 9 bits, round(2^17 / (257 + 2j))
  function automatic logic [1151:0] reciprocal_table();
    logic [1151:0] entries;
    for (int j = 0; j < 128; j++) begin
      entries[9 * j +: 9] = 9'((2 * 131072 + 257 + 2 * j) / (2 * (257 + 2 * j)));
    end
    return entries;
  endfunction

  localparam logic [1151:0] TG = reciprocal_table();

  logic        gated_clk;
  logic [9:0]  p_delay [30];           // stages 15 to 44
  logic [9:0]  q_delay [22];           // stages 15 to 36

  logic        [23:0] product_p;       // stage 35
  logic signed [24:0] product_q;
  logic signed [16:0] offset;
  logic signed [10:0] detail_fine;
  logic        [9:0]  gradient_1 [3];  // stages 35 to 37
  logic signed [9:0]  gradient_2 [3];

  logic signed [26:0] base_sum;
  logic        [9:0]  base;            // stage 36
  logic signed [8:0]  boost_gain_fine;
  logic signed [8:0]  boost_gain_medium;
  logic signed [18:0] boost_fine [2];  // stages 36 and 37
  logic signed [10:0] detail_medium;
  logic signed [18:0] boost_medium;
  logic               medium_negative;
  logic               medium_positive;

  logic        [19:0] energy_1;        // stage 37
  logic signed [20:0] energy_2;
  logic signed [24:0] projection_low;  // stage 38
  logic signed [24:0] projection_high;
  logic        [19:0] energy;
  logic signed [10:0] gradient_sum;
  logic signed [20:0] combined [6];    // stages 38 to 43
  logic               polarity_negative;
  logic               polarity_positive;

  logic signed [28:0] projection;
  logic               remove;
  logic        [4:0]  leading_one;
  logic        [19:0] energy_normal;
  logic        [27:0] magnitude;       // stage 39
  logic        [8:0]  reciprocal;
  logic        [4:0]  exponent [2];    // stages 39 and 40
  logic signed [11:0] scale [3];       // stages 39 to 41

  logic        [22:0] quotient_low;    // stage 40
  logic        [22:0] quotient_high;
  logic        [36:0] quotient_full;
  logic        [18:0] quotient;        // stage 41
  logic signed [20:0] correction_low;  // stage 42
  logic signed [14:0] correction_high;
  logic signed [20:0] correction;      // stage 43
  logic signed [21:0] result_sum;
  logic        [9:0]  result;          // stage 44

  // ARITHMETIC CLOCK
  clock_gate u_gate (
    .clk         (clk),
    .enable      (!line_bypass),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // PIXEL DELAY
  // The I1 delay keeps the free clock because it is also the bypass path.
  always_ff @(posedge clk) begin
    p_delay[0] <= st_p;
    for (int i = 1; i < 30; i++) begin
      p_delay[i] <= p_delay[i - 1];
    end
  end

  always_ff @(posedge gated_clk) begin
    q_delay[0] <= st_q;
    for (int i = 1; i < 22; i++) begin
      q_delay[i] <= q_delay[i - 1];
    end
  end

  // GUIDED BASE PRODUCTS
  always_ff @(posedge gated_clk) begin
    product_p     <= average_a1 * p_delay[19];
    product_q     <= average_a2 * signed'({1'b0, q_delay[19]});
    offset        <= average_b;
    detail_fine   <= signed'({1'b0, p_delay[19]}) - signed'({1'b0, q_delay[19]});
    gradient_1[0] <= average_a1[13:4];
    gradient_2[0] <= average_a2[13:4];
  end

  // BASE AND FINE DETAIL
  // The gains boost relative to unity (64).
  assign boost_gain_fine   = signed'({1'b0, line_gain_fine}) - 9'sd64;
  assign boost_gain_medium = signed'({1'b0, line_gain_medium}) - 9'sd64;

  assign base_sum = signed'({3'b000, product_p}) + 27'(product_q) + signed'({offset, 9'd0}) + 27'sd4096;

  always_ff @(posedge gated_clk) begin
    if (base_sum[26]) begin
      base <= 10'd0;
    end else if (base_sum[25:23] != 3'd0) begin
      base <= 10'd1023;
    end else begin
      base <= base_sum[22:13];
    end
    boost_fine[0] <= detail_fine * boost_gain_fine;
    gradient_1[1] <= gradient_1[0];
    gradient_2[1] <= gradient_2[0];
  end

  // MEDIUM DETAIL
  assign detail_medium = signed'({1'b0, q_delay[21]}) - signed'({1'b0, base});

  always_ff @(posedge gated_clk) begin
    boost_medium    <= detail_medium * boost_gain_medium;
    medium_negative <= detail_medium < 0;
    medium_positive <= detail_medium > 0;
    boost_fine[1]   <= boost_fine[0];
    gradient_1[2]   <= gradient_1[1];
    gradient_2[2]   <= gradient_2[1];
    energy_1        <= gradient_1[1] * gradient_1[1];
    energy_2        <= gradient_2[1] * gradient_2[1];
  end

  // PROJECTION PARTIALS, ENERGY AND BOOSTED PIXEL
  // The gradients split at bit 5, so that each partial is a 19 x 6 product
  // and the full projection is summed in the next stage.
  always_ff @(posedge gated_clk) begin
    projection_low    <= boost_fine[1] * signed'({1'b0, gradient_1[2][4:0]}) + boost_medium * signed'({1'b0, gradient_2[2][4:0]});
    projection_high   <= boost_fine[1] * signed'({1'b0, gradient_1[2][9:5]}) + boost_medium * signed'(gradient_2[2][9:5]);
    energy            <= energy_1 + 20'(energy_2);
    gradient_sum      <= signed'({1'b0, gradient_1[2]}) + 11'(gradient_2[2]);
    combined[0]       <= signed'({5'd0, p_delay[22], 6'd0}) + 21'(boost_fine[1]) + 21'(boost_medium) + 21'sd32;
    polarity_negative <= medium_negative;
    polarity_positive <= medium_positive;
  end

  // PROJECTION, POLARITY TEST AND NORMALIZATION
  assign projection = 29'(projection_low) + (29'(projection_high) << 5);

  assign remove = (energy != 20'd0) && ((projection < 0 && polarity_positive) || (projection > 0 && polarity_negative));

  always_comb begin
    leading_one = 5'd0;
    for (int i = 0; i < 20; i++) begin
      if (energy[i]) begin
        leading_one = 5'(i);
      end
    end
  end

  assign energy_normal = energy << (5'd19 - leading_one);

  // A magnitude of 0 stands for no removal, and the sign of P goes onto S,
  // so the correction needs no select later on.
  always_ff @(posedge gated_clk) begin
    if (!remove) begin
      magnitude <= 28'd0;
    end else if (projection < 0) begin
      magnitude <= 28'(-projection);
    end else begin
      magnitude <= 28'(projection);
    end
    reciprocal  <= TG[9 * energy_normal[18:12] +: 9];
    exponent[0] <= leading_one;
    scale[0]    <= projection < 0 ? -12'(gradient_sum) : 12'(gradient_sum);
    combined[1] <= combined[0];
  end

  // QUOTIENT PARTIALS
  always_ff @(posedge gated_clk) begin
    quotient_low  <= magnitude[13:0] * reciprocal;
    quotient_high <= magnitude[27:14] * reciprocal;
    exponent[1]   <= exponent[0];
    scale[1]      <= scale[0];
    combined[2]   <= combined[1];
  end

  // QUOTIENT
  // The 9 bits that every shift drops are left out of the shift.
  assign quotient_full = 37'(quotient_low) + (37'(quotient_high) << 14);

  always_ff @(posedge gated_clk) begin
    quotient    <= 19'(quotient_full[36:9] >> exponent[1]);
    scale[2]    <= scale[1];
    combined[3] <= combined[2];
  end

  // REMOVED COMPONENT
  always_ff @(posedge gated_clk) begin
    correction_low  <= signed'({1'b0, quotient}) * signed'({1'b0, scale[2][5:0]});
    correction_high <= signed'({1'b0, quotient}) * signed'(scale[2][11:6]);
    combined[4]     <= combined[3];
  end

  always_ff @(posedge gated_clk) begin
    correction  <= correction_low + (21'(correction_high) << 6);
    combined[5] <= combined[4];
  end

  // RECOMBINE AND CLIP
  assign result_sum = 22'(combined[5]) - 22'(correction);

  always_ff @(posedge gated_clk) begin
    if (result_sum[21]) begin
      result <= 10'd0;
    end else if (result_sum[20:16] != 5'd0) begin
      result <= 10'd1023;
    end else begin
      result <= result_sum[15:6];
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    out_data <= line_bypass ? p_delay[29] : result;
  end

endmodule
