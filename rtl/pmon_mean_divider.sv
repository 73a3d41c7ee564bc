module pmon_mean_divider (
  input  logic              clk,
  input  logic [33:0]       magnitude,
  input  logic [12*25-1:0]  divisor,
  output logic [11:0]       quotient
);

  // dividend 4*magnitude, quotient bits 11 to 0 one per stage; bit 11 set means saturation
  localparam int STAGES = 12;

  logic [24:0] remainder_in [0:STAGES-1];
  logic [11:0] bits_in [0:STAGES-1];
  logic [25:0] trial [0:STAGES-1];
  logic [25:0] difference [0:STAGES-1];
  logic [24:0] remainder_q [1:STAGES-1];
  logic [11:0] bits_q [1:STAGES];

  // bits_in holds the unused dividend bits above the quotient bits found so far. With the
  // remainder below the divisor the trial is below twice the divisor, so bit 25 of the
  // difference is the borrow; the first step holds too because its trial is at most 2**24.
  always_comb begin
    remainder_in[0] = {1'b0, magnitude[33:10]};
    bits_in[0] = {magnitude[9:0], 2'b00};
    for (int s = 1; s < STAGES; s++) begin
      remainder_in[s] = remainder_q[s];
      bits_in[s] = bits_q[s];
    end
    for (int s = 0; s < STAGES; s++) begin
      trial[s] = {remainder_in[s], bits_in[s][11]};
      difference[s] = trial[s] - {1'b0, divisor[s*25 +: 25]};
    end
  end

  // datapath only, the caller's valid bits qualify it
  always_ff @(posedge clk) begin
    for (int s = 1; s < STAGES; s++) begin
      remainder_q[s] <= difference[s-1][25] ? trial[s-1][24:0] : difference[s-1][24:0];
    end
    for (int s = 1; s <= STAGES; s++) begin
      bits_q[s] <= {bits_in[s-1][10:0], !difference[s-1][25]};
    end
  end

  assign quotient = bits_q[STAGES];

endmodule
