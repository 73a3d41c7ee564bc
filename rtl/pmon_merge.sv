module pmon_merge (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_pol,
  input  logic               in_first,
  input  logic               in_last,
  input  logic [2*6-1:0]     drain_point,
  input  logic [4*24-1:0]    drain_count,
  input  logic [4*33-1:0]    drain_sum_i,
  input  logic [4*33-1:0]    drain_sum_q,
  input  logic [4*43-1:0]    drain_sum_sq,
  input  logic [3:0]         drain_error,
  input  logic [4*10-1:0]    drain_dropped,
  output logic               out_valid,
  output logic               out_pol,
  output logic               out_first,
  output logic               out_last,
  output logic [5:0]         out_point,
  output logic [24:0]        out_count,
  output logic [32:0]        out_ones_i,
  output logic               out_negative_i,
  output logic [32:0]        out_ones_q,
  output logic               out_negative_q,
  output logic [43:0]        out_sum_sq,
  output logic               out_error,
  output logic [10:0]        out_dropped
);

  logic [5:0]  point;
  logic [23:0] count_a;
  logic [23:0] count_b;
  logic [32:0] sum_i_a;
  logic [32:0] sum_i_b;
  logic [32:0] sum_q_a;
  logic [32:0] sum_q_b;
  logic [42:0] sum_sq_a;
  logic [42:0] sum_sq_b;
  logic        error_a;
  logic        error_b;
  logic [9:0]  dropped_a;
  logic [9:0]  dropped_b;
  logic [33:0] sum_i;
  logic [33:0] sum_q;

  // partitions 0 and 1 carry X, 2 and 3 carry Y, and the point comes from 0 or 2
  assign point = in_pol ? drain_point[6 +: 6] : drain_point[0 +: 6];
  assign count_a = in_pol ? drain_count[2*24 +: 24] : drain_count[0 +: 24];
  assign count_b = in_pol ? drain_count[3*24 +: 24] : drain_count[1*24 +: 24];
  assign sum_i_a = in_pol ? drain_sum_i[2*33 +: 33] : drain_sum_i[0 +: 33];
  assign sum_i_b = in_pol ? drain_sum_i[3*33 +: 33] : drain_sum_i[1*33 +: 33];
  assign sum_q_a = in_pol ? drain_sum_q[2*33 +: 33] : drain_sum_q[0 +: 33];
  assign sum_q_b = in_pol ? drain_sum_q[3*33 +: 33] : drain_sum_q[1*33 +: 33];
  assign sum_sq_a = in_pol ? drain_sum_sq[2*43 +: 43] : drain_sum_sq[0 +: 43];
  assign sum_sq_b = in_pol ? drain_sum_sq[3*43 +: 43] : drain_sum_sq[1*43 +: 43];
  assign error_a = in_pol ? drain_error[2] : drain_error[0];
  assign error_b = in_pol ? drain_error[3] : drain_error[1];
  assign dropped_a = in_pol ? drain_dropped[2*10 +: 10] : drain_dropped[0 +: 10];
  assign dropped_b = in_pol ? drain_dropped[3*10 +: 10] : drain_dropped[1*10 +: 10];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_pol <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_pol <= in_pol;
      out_first <= in_valid & in_first;
      out_last <= in_valid & in_last;
    end
  end

  // the sums leave as sign and ones' complement, |S| = ones + sign, for the squares
  assign sum_i = {sum_i_a[32], sum_i_a} + {sum_i_b[32], sum_i_b};
  assign sum_q = {sum_q_a[32], sum_q_a} + {sum_q_b[32], sum_q_b};

  // qualified by out_valid
  always_ff @(posedge clk) begin
    out_point <= point;
    out_count <= {1'b0, count_a} + {1'b0, count_b};
    out_ones_i <= sum_i[32:0] ^ {33{sum_i[33]}};
    out_negative_i <= sum_i[33];
    out_ones_q <= sum_q[32:0] ^ {33{sum_q[33]}};
    out_negative_q <= sum_q[33];
    out_sum_sq <= {1'b0, sum_sq_a} + {1'b0, sum_sq_b};
    out_error <= error_a | error_b;
    out_dropped <= {1'b0, dropped_a} + {1'b0, dropped_b};
  end

endmodule
