module pmon_accum
  import pmon_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     sym_valid,
  input  logic [LANES*6-1:0]       sym_point,
  input  logic [LANES*10-1:0]      sym_err_i,
  input  logic [LANES*10-1:0]      sym_err_q,
  input  logic                     ctl_close,
  input  logic                     ctl_inject_valid,
  input  logic [2:0]               ctl_inject_lane,
  input  logic [5:0]               ctl_inject_point,
  output logic                     drain_valid,
  output logic [5:0]               drain_point,
  output logic [DRAIN_COUNT_W-1:0] drain_count,
  output logic [DRAIN_SUM_W-1:0]   drain_sum_i,
  output logic [DRAIN_SUM_W-1:0]   drain_sum_q,
  output logic [DRAIN_SQ_W-1:0]    drain_sum_sq,
  output logic                     drain_error,
  output logic [DROPPED_W-1:0]     drain_dropped,
  output logic                     drain_done,
  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic [ACCUM_CHAINS-1:0]  scan_in,
  output logic [ACCUM_CHAINS-1:0]  scan_out
);

  logic                     symbol_valid;
  logic                     drain;
  logic [5:0]               sequence_point;
  logic                     drain_output;

  logic                     inject_valid_l0;
  logic [2:0]               inject_lane_l0;
  logic [5:0]               inject_point_l0;

  logic [LANES*COUNT_W-1:0] lane_count;
  logic [LANES*SUM_W-1:0]   lane_sum_i;
  logic [LANES*SUM_W-1:0]   lane_sum_q;
  logic [LANES*SQ_W-1:0]    lane_sum_sq;
  logic [LANES-1:0]         lane_poison;
  logic [LANES*6-1:0]       lane_point;

  logic                     reset_n;
  logic                     unused;

  // rst_n comes from the top's hop register with half a cycle left, too late
  // to reach every flop, so it is registered once at the pin
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  pmon_accum_sequencer u_sequencer (
    .clk(clk),
    .rst_n(reset_n),
    .sym_valid(sym_valid),
    .ctl_close(ctl_close),
    .symbol_valid(symbol_valid),
    .drain(drain),
    .drain_point(sequence_point),
    .drain_output(drain_output),
    .dropped(drain_dropped)
  );

  // injection input register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inject_valid_l0 <= 1'b0;
      inject_lane_l0 <= '0;
      inject_point_l0 <= '0;
    end else begin
      inject_valid_l0 <= ctl_inject_valid;
      inject_lane_l0 <= ctl_inject_lane;
      inject_point_l0 <= ctl_inject_point;
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    pmon_accum_lane u_lane (
      .clk(clk),
      .rst_n(reset_n),
      .scan_en(scan_en),
      .sym_point(sym_point[i*6 +: 6]),
      .sym_err_i(sym_err_i[i*10 +: 10]),
      .sym_err_q(sym_err_q[i*10 +: 10]),
      .symbol_valid(symbol_valid),
      .drain(drain),
      .drain_point(sequence_point),
      .inject_arm(inject_valid_l0 && inject_lane_l0 == 3'(i)),
      .inject_point(inject_point_l0),
      .count(lane_count[i*COUNT_W +: COUNT_W]),
      .sum_i(lane_sum_i[i*SUM_W +: SUM_W]),
      .sum_q(lane_sum_q[i*SUM_W +: SUM_W]),
      .sum_sq(lane_sum_sq[i*SQ_W +: SQ_W]),
      .poison(lane_poison[i]),
      .point(lane_point[i*6 +: 6])
    );
  end

  // every lane carries the same drain point, so lane 0 names it
  pmon_accum_tree u_tree (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .valid(drain_output),
    .point(lane_point[5:0]),
    .count(lane_count),
    .sum_i(lane_sum_i),
    .sum_q(lane_sum_q),
    .sum_sq(lane_sum_sq),
    .poison(lane_poison),
    .drain_valid(drain_valid),
    .drain_point(drain_point),
    .drain_count(drain_count),
    .drain_sum_i(drain_sum_i),
    .drain_sum_q(drain_sum_q),
    .drain_sum_sq(drain_sum_sq),
    .drain_error(drain_error),
    .drain_done(drain_done)
  );

  // chains are stitched by the flow
  assign scan_out = '0;

  assign unused = ^{test_mode, scan_in, lane_point[LANES*6-1:6]};

endmodule
