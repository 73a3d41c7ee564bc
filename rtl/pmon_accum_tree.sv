module pmon_accum_tree
  import pmon_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     valid,
  input  logic [5:0]               point,
  input  logic [LANES*COUNT_W-1:0] count,
  input  logic [LANES*SUM_W-1:0]   sum_i,
  input  logic [LANES*SUM_W-1:0]   sum_q,
  input  logic [LANES*SQ_W-1:0]    sum_sq,
  input  logic [LANES-1:0]         poison,
  output logic                     drain_valid,
  output logic [5:0]               drain_point,
  output logic [DRAIN_COUNT_W-1:0] drain_count,
  output logic [DRAIN_SUM_W-1:0]   drain_sum_i,
  output logic [DRAIN_SUM_W-1:0]   drain_sum_q,
  output logic [DRAIN_SQ_W-1:0]    drain_sum_sq,
  output logic                     drain_error,
  output logic                     drain_done
);

  logic                     tree_clk;
  logic [DRAIN_COUNT_W-1:0] total_count;
  logic [DRAIN_SUM_W-1:0]   total_i;
  logic [DRAIN_SUM_W-1:0]   total_q;
  logic [DRAIN_SQ_W-1:0]    total_sq;

  pmon_clock_gate u_clock_gate (
    .clk(clk),
    .enable(valid),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .gclk(tree_clk)
  );

  // lane sums
  always_comb begin
    total_count = '0;
    total_i = '0;
    total_q = '0;
    total_sq = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      total_count = total_count + DRAIN_COUNT_W'(count[lane*COUNT_W +: COUNT_W]);
      total_i = total_i + DRAIN_SUM_W'(signed'(sum_i[lane*SUM_W +: SUM_W]));
      total_q = total_q + DRAIN_SUM_W'(signed'(sum_q[lane*SUM_W +: SUM_W]));
      total_sq = total_sq + DRAIN_SQ_W'(sum_sq[lane*SQ_W +: SQ_W]);
    end
  end

  // drain outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
      drain_done <= 1'b0;
    end else begin
      drain_valid <= valid;
      drain_done <= valid & (&point);
    end
  end

  always_ff @(posedge tree_clk) begin
    if (!rst_n) begin
      drain_point <= '0;
      drain_count <= '0;
      drain_sum_i <= '0;
      drain_sum_q <= '0;
      drain_sum_sq <= '0;
      drain_error <= 1'b0;
    end else begin
      drain_point <= point;
      drain_count <= total_count;
      drain_sum_i <= total_i;
      drain_sum_q <= total_q;
      drain_sum_sq <= total_sq;
      drain_error <= |poison;
    end
  end

endmodule
