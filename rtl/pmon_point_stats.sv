module pmon_point_stats (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_pol,
  input  logic               in_last,
  input  logic [5:0]         in_point,
  input  logic [24:0]        in_count,
  input  logic [32:0]        in_ones_i,
  input  logic               in_negative_i,
  input  logic [32:0]        in_ones_q,
  input  logic               in_negative_q,
  input  logic [43:0]        in_sum_sq,
  input  logic               in_error,
  output logic               busy,
  output logic               prior_read,
  output logic [5:0]         prior_point,
  output logic               out_valid,
  output logic               out_pol,
  output logic               out_last,
  output logic [5:0]         out_point,
  output logic [63:0]        out_word,
  output logic               out_point_valid,
  output logic [15:0]        out_mantissa,
  output logic [7:0]         out_exponent
);

  // sideband stages 2 to 14; stage 15 is the output register
  localparam int FIRST = 2;
  localparam int LAST = 14;

  logic        valid_q [FIRST:LAST];
  logic        pol_q [FIRST:LAST];
  logic        last_q [FIRST:LAST];
  logic [5:0]  point_q [FIRST:LAST];
  logic        error_q [FIRST:LAST];
  logic        point_valid_q [FIRST:LAST];
  logic        mean_zero_q [FIRST:LAST];
  logic        negative_i_q [FIRST:LAST];
  logic        negative_q_q [FIRST:LAST];
  logic [24:0] count_q [FIRST:LAST];
  logic        stages_busy;

  // stage 2: n*S2, SI*SI, SQ*SQ and n*(n-1) in carry-save form
  logic [25*70-1:0] product_rows;
  logic [69:0]      product_sum;
  logic [69:0]      product_carry;
  logic [69:0]      correction_i;
  logic [69:0]      correction_q;
  logic [69:0]      square_i_sum;
  logic [69:0]      square_i_carry;
  logic [69:0]      square_q_sum;
  logic [69:0]      square_q_carry;
  logic [2*50-1:0]  count_rows;
  logic [49:0]      pairs_sum;
  logic [49:0]      pairs_carry;
  logic [69:0]      product_sum_q;
  logic [69:0]      product_carry_q;
  logic [69:0]      square_i_sum_q;
  logic [69:0]      square_i_carry_q;
  logic [69:0]      square_q_sum_q;
  logic [69:0]      square_q_carry_q;
  logic [49:0]      pairs_sum_q;
  logic [49:0]      pairs_carry_q;
  logic [33:0]      magnitude_i_q;
  logic [33:0]      magnitude_q_q;

  // stage 3 and 4: numerator and denominator
  logic [7*70-1:0]  numerator_rows;
  logic [69:0]      numerator_sum;
  logic [69:0]      numerator_carry;
  logic [69:0]      numerator_sum_q;
  logic [69:0]      numerator_carry_q;
  logic [49:0]      denominator_q;
  logic [69:0]      numerator_q;
  logic [5:0]       denominator_length;
  logic [15:0]      denominator_top;
  logic [5:0]       denominator_length_q;
  logic [15:0]      denominator_top_q;

  // stage 5 and after: normalized operands and the variance exponent
  logic [6:0]  numerator_length;
  logic [15:0] numerator_top;
  logic [15:0] dividend_q;
  logic [15:0] divisor_q;
  logic [17:0] divisor_triple_q;
  logic        variance_zero_q [5:LAST];
  logic [7:0]  exponent_offset_q [5:LAST];

  // stage 14: quotients
  logic [16:0] quotient;
  logic [11:0] mean_i_quotient;
  logic [11:0] mean_q_quotient;
  logic [12*25-1:0] mean_divisor;

  // stage 15: result word
  logic [7:0]  exponent;
  logic [7:0]  biased;
  logic [15:0] mantissa;
  logic [5:0]  field_exponent;
  logic [7:0]  field_fraction;
  logic [23:0] count_saturated;
  logic [10:0] mean_i_limited;
  logic [10:0] mean_q_limited;
  logic [11:0] word_mean_i;
  logic [11:0] word_mean_q;

  // sideband
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = FIRST; k <= LAST; k++) begin
        valid_q[k] <= 1'b0;
        last_q[k] <= 1'b0;
      end
    end else begin
      valid_q[FIRST] <= in_valid;
      last_q[FIRST] <= in_valid & in_last;
      for (int k = FIRST + 1; k <= LAST; k++) begin
        valid_q[k] <= valid_q[k-1];
        last_q[k] <= last_q[k-1];
      end
    end
  end

  // qualified by valid_q
  always_ff @(posedge clk) begin
    pol_q[FIRST] <= in_pol;
    point_q[FIRST] <= in_point;
    error_q[FIRST] <= in_error;
    point_valid_q[FIRST] <= !in_error && (in_count[24:1] != '0);
    mean_zero_q[FIRST] <= in_error || (in_count == '0);
    negative_i_q[FIRST] <= in_negative_i;
    negative_q_q[FIRST] <= in_negative_q;
    count_q[FIRST] <= in_count;
    for (int k = FIRST + 1; k <= LAST; k++) begin
      pol_q[k] <= pol_q[k-1];
      point_q[k] <= point_q[k-1];
      error_q[k] <= error_q[k-1];
      point_valid_q[k] <= point_valid_q[k-1];
      mean_zero_q[k] <= mean_zero_q[k-1];
      negative_i_q[k] <= negative_i_q[k-1];
      negative_q_q[k] <= negative_q_q[k-1];
      count_q[k] <= count_q[k-1];
    end
  end

  always_comb begin
    stages_busy = 1'b0;
    for (int k = FIRST; k <= LAST; k++) begin
      stages_busy = stages_busy | valid_q[k];
    end
  end

  assign busy = stages_busy | out_valid;

  // n*S2, one row per bit of n
  always_comb begin
    for (int i = 0; i < 25; i++) begin
      product_rows[i*70 +: 70] = in_count[i] ? ({26'b0, in_sum_sq} << i) : 70'b0;
    end
  end

  pmon_compress #(
    .ROWS(25),
    .WIDTH(70)
  ) u_product (
    .rows(product_rows),
    .sum(product_sum),
    .carry(product_carry)
  );

  // squares of the magnitudes: |S| = ones + sign, so |S|**2 = ones**2 + sign*(2*ones + 1)
  assign correction_i = in_negative_i ? {36'b0, in_ones_i, 1'b1} : 70'b0;
  assign correction_q = in_negative_q ? {36'b0, in_ones_q, 1'b1} : 70'b0;

  pmon_square #(
    .WIDTH(33),
    .OUT_W(70),
    .EXTRA(1)
  ) u_square_i (
    .value(in_ones_i),
    .extra(correction_i),
    .sum(square_i_sum),
    .carry(square_i_carry)
  );

  pmon_square #(
    .WIDTH(33),
    .OUT_W(70),
    .EXTRA(1)
  ) u_square_q (
    .value(in_ones_q),
    .extra(correction_q),
    .sum(square_q_sum),
    .carry(square_q_carry)
  );

  // n*n - n, with -n as its complement plus one
  assign count_rows = {50'd1, ~{25'b0, in_count}};

  pmon_square #(
    .WIDTH(25),
    .OUT_W(50),
    .EXTRA(2)
  ) u_square_count (
    .value(in_count),
    .extra(count_rows),
    .sum(pairs_sum),
    .carry(pairs_carry)
  );

  always_ff @(posedge clk) begin
    product_sum_q <= product_sum;
    product_carry_q <= product_carry;
    square_i_sum_q <= square_i_sum;
    square_i_carry_q <= square_i_carry;
    square_q_sum_q <= square_q_sum;
    square_q_carry_q <= square_q_carry;
    pairs_sum_q <= pairs_sum;
    pairs_carry_q <= pairs_carry;
    magnitude_i_q <= {1'b0, in_ones_i} + {33'b0, in_negative_i};
    magnitude_q_q <= {1'b0, in_ones_q} + {33'b0, in_negative_q};
  end

  // n*S2 - SI*SI - SQ*SQ modulo 2**70; every carry-save pair is formed modulo 2**70 too, each
  // subtracted word is complemented and the four ones that complete them form the constant row
  assign numerator_rows = {70'd4,
                           ~square_q_carry_q,
                           ~square_q_sum_q,
                           ~square_i_carry_q,
                           ~square_i_sum_q,
                           product_carry_q,
                           product_sum_q};

  pmon_compress #(
    .ROWS(7),
    .WIDTH(70)
  ) u_numerator (
    .rows(numerator_rows),
    .sum(numerator_sum),
    .carry(numerator_carry)
  );

  always_ff @(posedge clk) begin
    numerator_sum_q <= numerator_sum;
    numerator_carry_q <= numerator_carry;
    denominator_q <= pairs_sum_q + pairs_carry_q;
  end

  // stage 4
  pmon_normalize #(
    .WIDTH(50),
    .LENGTH_W(6)
  ) u_denominator_normalize (
    .value(denominator_q),
    .length(denominator_length),
    .top(denominator_top)
  );

  always_ff @(posedge clk) begin
    numerator_q <= numerator_sum_q + numerator_carry_q;
    denominator_length_q <= denominator_length;
    denominator_top_q <= denominator_top;
  end

  // stage 5; a negative numerator only comes with a parity error
  pmon_normalize #(
    .WIDTH(69),
    .LENGTH_W(7)
  ) u_numerator_normalize (
    .value(numerator_q[68:0]),
    .length(numerator_length),
    .top(numerator_top)
  );

  always_ff @(posedge clk) begin
    dividend_q <= numerator_top;
    divisor_q <= denominator_top_q;
    divisor_triple_q <= {2'b00, denominator_top_q} + {1'b0, denominator_top_q, 1'b0};
    variance_zero_q[5] <= !point_valid_q[4] || numerator_q[69] || (numerator_q == '0);
    exponent_offset_q[5] <= {1'b0, numerator_length} - {2'b00, denominator_length_q};
    for (int k = 6; k <= LAST; k++) begin
      variance_zero_q[k] <= variance_zero_q[k-1];
      exponent_offset_q[k] <= exponent_offset_q[k-1];
    end
  end

  // stages 6 to 14
  pmon_variance_divider u_variance_divider (
    .clk(clk),
    .dividend(dividend_q),
    .divisor(divisor_q),
    .divisor_triple(divisor_triple_q),
    .quotient(quotient)
  );

  // means, stages 3 to 14, divided by n of stages 2 to 13
  always_comb begin
    for (int k = 0; k < 12; k++) begin
      mean_divisor[k*25 +: 25] = count_q[FIRST+k];
    end
  end

  pmon_mean_divider u_mean_i (
    .clk(clk),
    .magnitude(magnitude_i_q),
    .divisor(mean_divisor),
    .quotient(mean_i_quotient)
  );

  pmon_mean_divider u_mean_q (
    .clk(clk),
    .magnitude(magnitude_q_q),
    .divisor(mean_divisor),
    .quotient(mean_q_quotient)
  );

  // prior table read, data arrives for stage 15
  assign prior_read = valid_q[13];
  assign prior_point = point_q[13];

  // variance fields
  assign exponent = exponent_offset_q[LAST] + {7'b0, quotient[16]};
  assign mantissa = quotient[16] ? quotient[16:1] : quotient[15:0];
  assign biased = exponent + 8'd31;

  always_comb begin
    if (variance_zero_q[LAST] || biased[7] || (biased == '0)) begin
      field_exponent = '0;
      field_fraction = '0;
    end else if (biased > 8'd63) begin
      field_exponent = 6'd63;
      field_fraction = 8'hff;
    end else begin
      field_exponent = biased[5:0];
      field_fraction = mantissa[14:7];
    end
  end

  // means saturate at 2047 and truncate towards zero
  assign mean_i_limited = mean_i_quotient[11] ? 11'h7ff : mean_i_quotient[10:0];
  assign mean_q_limited = mean_q_quotient[11] ? 11'h7ff : mean_q_quotient[10:0];
  assign word_mean_i = mean_zero_q[LAST] ? 12'b0 :
                       negative_i_q[LAST] ? -{1'b0, mean_i_limited} : {1'b0, mean_i_limited};
  assign word_mean_q = mean_zero_q[LAST] ? 12'b0 :
                       negative_q_q[LAST] ? -{1'b0, mean_q_limited} : {1'b0, mean_q_limited};

  assign count_saturated = count_q[LAST][24] ? 24'hffffff : count_q[LAST][23:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_valid <= valid_q[LAST];
      out_last <= last_q[LAST];
    end
  end

  // qualified by out_valid
  always_ff @(posedge clk) begin
    out_pol <= pol_q[LAST];
    out_point <= point_q[LAST];
    out_point_valid <= point_valid_q[LAST];
    out_word <= {point_valid_q[LAST], error_q[LAST], count_saturated, word_mean_i, word_mean_q,
                 field_exponent, field_fraction};
    out_mantissa <= variance_zero_q[LAST] ? 16'b0 : mantissa;
    out_exponent <= variance_zero_q[LAST] ? 8'b0 : exponent;
  end

endmodule
