module pmon_variance_divider (
  input  logic        clk,
  input  logic [15:0] dividend,
  input  logic [15:0] divisor,
  input  logic [17:0] divisor_triple,
  output logic [16:0] quotient
);

  // floor(dividend * 2**16 / divisor) with both operands in 2**15 to 2**16-1, so the quotient
  // has 17 bits: eight stages of two bits, then one stage of one bit
  localparam int STAGES = 8;

  logic [15:0] remainder_in [0:STAGES-1];
  logic [15:0] divisor_in [0:STAGES-1];
  logic [17:0] triple_in [0:STAGES-1];
  logic [16:0] quotient_in [0:STAGES-1];
  logic [18:0] trial [0:STAGES-1];
  logic [18:0] less_one [0:STAGES-1];
  logic [18:0] less_two [0:STAGES-1];
  logic [18:0] less_three [0:STAGES-1];
  logic [1:0]  digit [0:STAGES-1];
  logic [15:0] remainder_next [0:STAGES-1];
  logic [15:0] remainder_q [1:STAGES];
  logic [15:0] divisor_q [1:STAGES];
  logic [17:0] triple_q [1:STAGES-1];
  logic [16:0] quotient_q [1:STAGES];
  logic [16:0] last_trial;
  logic        last_bit;

  // radix-4 steps: the remainder stays below the divisor, so each trial is below four times
  // the divisor and bit 18 of each difference is its sign
  always_comb begin
    remainder_in[0] = '0;
    divisor_in[0] = divisor;
    triple_in[0] = divisor_triple;
    quotient_in[0] = '0;
    for (int s = 1; s < STAGES; s++) begin
      remainder_in[s] = remainder_q[s];
      divisor_in[s] = divisor_q[s];
      triple_in[s] = triple_q[s];
      quotient_in[s] = quotient_q[s];
    end
    for (int s = 0; s < STAGES; s++) begin
      trial[s] = (s == 0) ? {2'b00, dividend, 1'b0} : {1'b0, remainder_in[s], 2'b00};
      less_one[s] = trial[s] - {3'b000, divisor_in[s]};
      less_two[s] = trial[s] - {2'b00, divisor_in[s], 1'b0};
      less_three[s] = trial[s] - {1'b0, triple_in[s]};
      if (!less_three[s][18]) begin
        digit[s] = 2'd3;
        remainder_next[s] = less_three[s][15:0];
      end else if (!less_two[s][18]) begin
        digit[s] = 2'd2;
        remainder_next[s] = less_two[s][15:0];
      end else if (!less_one[s][18]) begin
        digit[s] = 2'd1;
        remainder_next[s] = less_one[s][15:0];
      end else begin
        digit[s] = 2'd0;
        remainder_next[s] = trial[s][15:0];
      end
    end
  end

  // last quotient bit
  assign last_trial = {remainder_q[STAGES], 1'b0};
  assign last_bit = (last_trial >= {1'b0, divisor_q[STAGES]});

  // datapath only, the caller's valid bits qualify it
  always_ff @(posedge clk) begin
    for (int s = 1; s <= STAGES; s++) begin
      remainder_q[s] <= remainder_next[s-1];
      divisor_q[s] <= divisor_in[s-1];
      quotient_q[s] <= {quotient_in[s-1][14:0], digit[s-1]};
    end
    for (int s = 1; s < STAGES; s++) begin
      triple_q[s] <= triple_in[s-1];
    end
    quotient <= {quotient_q[STAGES][15:0], last_bit};
  end

endmodule
