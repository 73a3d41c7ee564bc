module pmon
  import pmon_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    sym_valid,
  input  logic [TOP_LANES*6-1:0]  sym_point,
  input  logic [TOP_LANES*10-1:0] sym_err_i,
  input  logic [TOP_LANES*10-1:0] sym_err_q,
  output logic                    rate_valid,
  output logic [15:0]             rate_x,
  output logic [15:0]             rate_y,
  input  logic                    reg_clk,
  input  logic                    reg_rst_n,
  input  logic                    reg_req,
  input  logic                    reg_we,
  input  logic [15:0]             reg_addr,
  input  logic [31:0]             reg_wdata,
  output logic                    reg_ack,
  output logic [31:0]             reg_rdata,
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [ALL_CHAINS-1:0]   scan_in,
  output logic [ALL_CHAINS-1:0]   scan_out
);

  localparam int POINT_W = LANES * 6;
  localparam int ERR_W = LANES * 10;

  // resets
  logic main_rst_n;
  logic reg_domain_rst_n;

  // symbol capture at the west edge
  logic                    capture_valid;
  logic [TOP_LANES*6-1:0]  capture_point;
  logic [TOP_LANES*10-1:0] capture_err_i;
  logic [TOP_LANES*10-1:0] capture_err_q;

  // hop outputs, one set per partition
  logic [3:0]           partition_rst_n;
  logic [3:0]           hop_valid;
  logic [4*POINT_W-1:0] hop_point;
  logic [4*ERR_W-1:0]   hop_err_i;
  logic [4*ERR_W-1:0]   hop_err_q;
  logic [3:0]           hop_close;
  logic [3:0]           hop_inject_valid;
  logic [4*3-1:0]       hop_inject_lane;
  logic [4*6-1:0]       hop_inject_point;

  // partition drain outputs and their registered copies
  logic [3:0]                 accum_drain_valid;
  logic [4*6-1:0]             accum_drain_point;
  logic [4*DRAIN_COUNT_W-1:0] accum_drain_count;
  logic [4*DRAIN_SUM_W-1:0]   accum_drain_sum_i;
  logic [4*DRAIN_SUM_W-1:0]   accum_drain_sum_q;
  logic [4*DRAIN_SQ_W-1:0]    accum_drain_sum_sq;
  logic [3:0]                 accum_drain_error;
  logic [4*DROPPED_W-1:0]     accum_drain_dropped;
  logic [3:0]                 accum_drain_done;

  logic [1:0]                 drain_valid;
  logic [2*6-1:0]             drain_point;
  logic [4*DRAIN_COUNT_W-1:0] drain_count;
  logic [4*DRAIN_SUM_W-1:0]   drain_sum_i;
  logic [4*DRAIN_SUM_W-1:0]   drain_sum_q;
  logic [4*DRAIN_SQ_W-1:0]    drain_sum_sq;
  logic [3:0]                 drain_error;
  logic [4*DROPPED_W-1:0]     drain_dropped;
  logic [1:0]                 drain_done;

  // bridge
  logic        xreq;
  logic        xwe;
  logic [15:0] xaddr;
  logic [31:0] xwdata;
  logic        xack;
  logic        xrdy;
  logic [31:0] xrdata;

  // configuration and window control
  logic        ctrl_enable;
  logic        ctrl_hold;
  logic [20:0] window_length;
  logic [2:0]  entropy_config;
  logic [3:0]  inject_valid;
  logic [2:0]  inject_lane;
  logic [5:0]  inject_point;
  logic        close_x;
  logic        close_y;
  logic        discard_x;
  logic        discard_y;
  logic [2:0]  entropy;
  logic        pair_done;
  logic        running;
  logic        pair_active;
  logic        pair_idle;

  // statistics memories and results
  logic        mem_req;
  logic        mem_we;
  logic [1:0]  mem_sel;
  logic [7:0]  mem_addr;
  logic [31:0] mem_wdata;
  logic        mem_ack;
  logic [63:0] mem_rdata;
  logic [9*24-1:0] ring_snr_x;
  logic [9*24-1:0] ring_snr_y;
  logic [8:0]  ring_valid_x;
  logic [8:0]  ring_valid_y;
  logic [23:0] snr_eff_x;
  logic [23:0] snr_eff_y;
  logic        no_valid_ring_x;
  logic        no_valid_ring_y;
  logic        perr_x;
  logic        perr_y;
  logic [24:0] symbols_x;
  logic [24:0] symbols_y;
  logic [10:0] dropped_x;
  logic [10:0] dropped_y;
  logic [31:0] window_count;
  logic [31:0] rate_reg;

  // reset pipelines
  pmon_reset_sync u_main_reset (
    .clk(clk),
    .reset_in_n(rst_n),
    .test_mode(test_mode),
    .rst_n(main_rst_n)
  );

  pmon_reset_sync u_reg_reset (
    .clk(reg_clk),
    .reset_in_n(reg_rst_n),
    .test_mode(test_mode),
    .rst_n(reg_domain_rst_n)
  );

  // symbol capture
  always_ff @(posedge clk) begin
    if (!main_rst_n) begin
      capture_valid <= 1'b0;
      capture_point <= '0;
      capture_err_i <= '0;
      capture_err_q <= '0;
    end else begin
      capture_valid <= sym_valid;
      capture_point <= sym_point;
      capture_err_i <= sym_err_i;
      capture_err_q <= sym_err_q;
    end
  end

  // hop registers beside each partition
  pmon_symbol_hop u_hop0 (
    .clk(clk),
    .rst_n(main_rst_n),
    .in_valid(capture_valid),
    .in_point(capture_point[0*POINT_W +: POINT_W]),
    .in_err_i(capture_err_i[0*ERR_W +: ERR_W]),
    .in_err_q(capture_err_q[0*ERR_W +: ERR_W]),
    .in_close(close_x),
    .in_inject_valid(inject_valid[0]),
    .in_inject_lane(inject_lane),
    .in_inject_point(inject_point),
    .partition_rst_n(partition_rst_n[0]),
    .out_valid(hop_valid[0]),
    .out_point(hop_point[0*POINT_W +: POINT_W]),
    .out_err_i(hop_err_i[0*ERR_W +: ERR_W]),
    .out_err_q(hop_err_q[0*ERR_W +: ERR_W]),
    .out_close(hop_close[0]),
    .out_inject_valid(hop_inject_valid[0]),
    .out_inject_lane(hop_inject_lane[0*3 +: 3]),
    .out_inject_point(hop_inject_point[0*6 +: 6])
  );

  pmon_symbol_hop u_hop1 (
    .clk(clk),
    .rst_n(main_rst_n),
    .in_valid(capture_valid),
    .in_point(capture_point[1*POINT_W +: POINT_W]),
    .in_err_i(capture_err_i[1*ERR_W +: ERR_W]),
    .in_err_q(capture_err_q[1*ERR_W +: ERR_W]),
    .in_close(close_x),
    .in_inject_valid(inject_valid[1]),
    .in_inject_lane(inject_lane),
    .in_inject_point(inject_point),
    .partition_rst_n(partition_rst_n[1]),
    .out_valid(hop_valid[1]),
    .out_point(hop_point[1*POINT_W +: POINT_W]),
    .out_err_i(hop_err_i[1*ERR_W +: ERR_W]),
    .out_err_q(hop_err_q[1*ERR_W +: ERR_W]),
    .out_close(hop_close[1]),
    .out_inject_valid(hop_inject_valid[1]),
    .out_inject_lane(hop_inject_lane[1*3 +: 3]),
    .out_inject_point(hop_inject_point[1*6 +: 6])
  );

  pmon_symbol_hop u_hop2 (
    .clk(clk),
    .rst_n(main_rst_n),
    .in_valid(capture_valid),
    .in_point(capture_point[2*POINT_W +: POINT_W]),
    .in_err_i(capture_err_i[2*ERR_W +: ERR_W]),
    .in_err_q(capture_err_q[2*ERR_W +: ERR_W]),
    .in_close(close_y),
    .in_inject_valid(inject_valid[2]),
    .in_inject_lane(inject_lane),
    .in_inject_point(inject_point),
    .partition_rst_n(partition_rst_n[2]),
    .out_valid(hop_valid[2]),
    .out_point(hop_point[2*POINT_W +: POINT_W]),
    .out_err_i(hop_err_i[2*ERR_W +: ERR_W]),
    .out_err_q(hop_err_q[2*ERR_W +: ERR_W]),
    .out_close(hop_close[2]),
    .out_inject_valid(hop_inject_valid[2]),
    .out_inject_lane(hop_inject_lane[2*3 +: 3]),
    .out_inject_point(hop_inject_point[2*6 +: 6])
  );

  pmon_symbol_hop u_hop3 (
    .clk(clk),
    .rst_n(main_rst_n),
    .in_valid(capture_valid),
    .in_point(capture_point[3*POINT_W +: POINT_W]),
    .in_err_i(capture_err_i[3*ERR_W +: ERR_W]),
    .in_err_q(capture_err_q[3*ERR_W +: ERR_W]),
    .in_close(close_y),
    .in_inject_valid(inject_valid[3]),
    .in_inject_lane(inject_lane),
    .in_inject_point(inject_point),
    .partition_rst_n(partition_rst_n[3]),
    .out_valid(hop_valid[3]),
    .out_point(hop_point[3*POINT_W +: POINT_W]),
    .out_err_i(hop_err_i[3*ERR_W +: ERR_W]),
    .out_err_q(hop_err_q[3*ERR_W +: ERR_W]),
    .out_close(hop_close[3]),
    .out_inject_valid(hop_inject_valid[3]),
    .out_inject_lane(hop_inject_lane[3*3 +: 3]),
    .out_inject_point(hop_inject_point[3*6 +: 6])
  );

  // partitions
  pmon_accum u_accum0 (
    .clk(clk),
    .rst_n(partition_rst_n[0]),
    .sym_valid(hop_valid[0]),
    .sym_point(hop_point[0*POINT_W +: POINT_W]),
    .sym_err_i(hop_err_i[0*ERR_W +: ERR_W]),
    .sym_err_q(hop_err_q[0*ERR_W +: ERR_W]),
    .ctl_close(hop_close[0]),
    .ctl_inject_valid(hop_inject_valid[0]),
    .ctl_inject_lane(hop_inject_lane[0*3 +: 3]),
    .ctl_inject_point(hop_inject_point[0*6 +: 6]),
    .drain_valid(accum_drain_valid[0]),
    .drain_point(accum_drain_point[0*6 +: 6]),
    .drain_count(accum_drain_count[0*DRAIN_COUNT_W +: DRAIN_COUNT_W]),
    .drain_sum_i(accum_drain_sum_i[0*DRAIN_SUM_W +: DRAIN_SUM_W]),
    .drain_sum_q(accum_drain_sum_q[0*DRAIN_SUM_W +: DRAIN_SUM_W]),
    .drain_sum_sq(accum_drain_sum_sq[0*DRAIN_SQ_W +: DRAIN_SQ_W]),
    .drain_error(accum_drain_error[0]),
    .drain_dropped(accum_drain_dropped[0*DROPPED_W +: DROPPED_W]),
    .drain_done(accum_drain_done[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_CHAINS+0*ACCUM_CHAINS +: ACCUM_CHAINS]),
    .scan_out(scan_out[TOP_CHAINS+0*ACCUM_CHAINS +: ACCUM_CHAINS])
  );

  pmon_accum u_accum1 (
    .clk(clk),
    .rst_n(partition_rst_n[1]),
    .sym_valid(hop_valid[1]),
    .sym_point(hop_point[1*POINT_W +: POINT_W]),
    .sym_err_i(hop_err_i[1*ERR_W +: ERR_W]),
    .sym_err_q(hop_err_q[1*ERR_W +: ERR_W]),
    .ctl_close(hop_close[1]),
    .ctl_inject_valid(hop_inject_valid[1]),
    .ctl_inject_lane(hop_inject_lane[1*3 +: 3]),
    .ctl_inject_point(hop_inject_point[1*6 +: 6]),
    .drain_valid(accum_drain_valid[1]),
    .drain_point(accum_drain_point[1*6 +: 6]),
    .drain_count(accum_drain_count[1*DRAIN_COUNT_W +: DRAIN_COUNT_W]),
    .drain_sum_i(accum_drain_sum_i[1*DRAIN_SUM_W +: DRAIN_SUM_W]),
    .drain_sum_q(accum_drain_sum_q[1*DRAIN_SUM_W +: DRAIN_SUM_W]),
    .drain_sum_sq(accum_drain_sum_sq[1*DRAIN_SQ_W +: DRAIN_SQ_W]),
    .drain_error(accum_drain_error[1]),
    .drain_dropped(accum_drain_dropped[1*DROPPED_W +: DROPPED_W]),
    .drain_done(accum_drain_done[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_CHAINS+1*ACCUM_CHAINS +: ACCUM_CHAINS]),
    .scan_out(scan_out[TOP_CHAINS+1*ACCUM_CHAINS +: ACCUM_CHAINS])
  );

  pmon_accum u_accum2 (
    .clk(clk),
    .rst_n(partition_rst_n[2]),
    .sym_valid(hop_valid[2]),
    .sym_point(hop_point[2*POINT_W +: POINT_W]),
    .sym_err_i(hop_err_i[2*ERR_W +: ERR_W]),
    .sym_err_q(hop_err_q[2*ERR_W +: ERR_W]),
    .ctl_close(hop_close[2]),
    .ctl_inject_valid(hop_inject_valid[2]),
    .ctl_inject_lane(hop_inject_lane[2*3 +: 3]),
    .ctl_inject_point(hop_inject_point[2*6 +: 6]),
    .drain_valid(accum_drain_valid[2]),
    .drain_point(accum_drain_point[2*6 +: 6]),
    .drain_count(accum_drain_count[2*DRAIN_COUNT_W +: DRAIN_COUNT_W]),
    .drain_sum_i(accum_drain_sum_i[2*DRAIN_SUM_W +: DRAIN_SUM_W]),
    .drain_sum_q(accum_drain_sum_q[2*DRAIN_SUM_W +: DRAIN_SUM_W]),
    .drain_sum_sq(accum_drain_sum_sq[2*DRAIN_SQ_W +: DRAIN_SQ_W]),
    .drain_error(accum_drain_error[2]),
    .drain_dropped(accum_drain_dropped[2*DROPPED_W +: DROPPED_W]),
    .drain_done(accum_drain_done[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_CHAINS+2*ACCUM_CHAINS +: ACCUM_CHAINS]),
    .scan_out(scan_out[TOP_CHAINS+2*ACCUM_CHAINS +: ACCUM_CHAINS])
  );

  pmon_accum u_accum3 (
    .clk(clk),
    .rst_n(partition_rst_n[3]),
    .sym_valid(hop_valid[3]),
    .sym_point(hop_point[3*POINT_W +: POINT_W]),
    .sym_err_i(hop_err_i[3*ERR_W +: ERR_W]),
    .sym_err_q(hop_err_q[3*ERR_W +: ERR_W]),
    .ctl_close(hop_close[3]),
    .ctl_inject_valid(hop_inject_valid[3]),
    .ctl_inject_lane(hop_inject_lane[3*3 +: 3]),
    .ctl_inject_point(hop_inject_point[3*6 +: 6]),
    .drain_valid(accum_drain_valid[3]),
    .drain_point(accum_drain_point[3*6 +: 6]),
    .drain_count(accum_drain_count[3*DRAIN_COUNT_W +: DRAIN_COUNT_W]),
    .drain_sum_i(accum_drain_sum_i[3*DRAIN_SUM_W +: DRAIN_SUM_W]),
    .drain_sum_q(accum_drain_sum_q[3*DRAIN_SUM_W +: DRAIN_SUM_W]),
    .drain_sum_sq(accum_drain_sum_sq[3*DRAIN_SQ_W +: DRAIN_SQ_W]),
    .drain_error(accum_drain_error[3]),
    .drain_dropped(accum_drain_dropped[3*DROPPED_W +: DROPPED_W]),
    .drain_done(accum_drain_done[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_CHAINS+3*ACCUM_CHAINS +: ACCUM_CHAINS]),
    .scan_out(scan_out[TOP_CHAINS+3*ACCUM_CHAINS +: ACCUM_CHAINS])
  );

  // drain outputs, registered once before the statistics pipeline
  // The second partition of each polarization drains in step with the first,
  // so only the first one's valid, point and done are registered.
  always_ff @(posedge clk) begin
    if (!main_rst_n) begin
      drain_valid <= '0;
      drain_point <= '0;
      drain_count <= '0;
      drain_sum_i <= '0;
      drain_sum_q <= '0;
      drain_sum_sq <= '0;
      drain_error <= '0;
      drain_dropped <= '0;
      drain_done <= '0;
    end else begin
      drain_valid <= {accum_drain_valid[2], accum_drain_valid[0]};
      drain_point <= {accum_drain_point[2*6 +: 6], accum_drain_point[0 +: 6]};
      drain_count <= accum_drain_count;
      drain_sum_i <= accum_drain_sum_i;
      drain_sum_q <= accum_drain_sum_q;
      drain_sum_sq <= accum_drain_sum_sq;
      drain_error <= accum_drain_error;
      drain_dropped <= accum_drain_dropped;
      drain_done <= {accum_drain_done[2], accum_drain_done[0]};
    end
  end

  // window controller
  pmon_window_ctrl u_window (
    .clk(clk),
    .rst_n(main_rst_n),
    .enable(ctrl_enable),
    .window_length(window_length),
    .entropy_config(entropy_config),
    .close_x(close_x),
    .close_y(close_y),
    .discard_x(discard_x),
    .discard_y(discard_y),
    .entropy(entropy),
    .pair_done(pair_done),
    .running(running),
    .pair_active(pair_active),
    .pair_idle(pair_idle)
  );

  // statistics pipeline
  pmon_stats u_stats (
    .clk(clk),
    .rst_n(main_rst_n),
    .scan_en(scan_en),
    .drain_valid(drain_valid),
    .drain_point(drain_point),
    .drain_count(drain_count),
    .drain_sum_i(drain_sum_i),
    .drain_sum_q(drain_sum_q),
    .drain_sum_sq(drain_sum_sq),
    .drain_error(drain_error),
    .drain_dropped(drain_dropped),
    .drain_done(drain_done),
    .discard_x(discard_x),
    .discard_y(discard_y),
    .entropy(entropy),
    .hold(ctrl_hold),
    .pair_done(pair_done),
    .mem_req(mem_req),
    .mem_we(mem_we),
    .mem_sel(mem_sel),
    .mem_addr(mem_addr),
    .mem_wdata(mem_wdata),
    .mem_ack(mem_ack),
    .mem_rdata(mem_rdata),
    .ring_snr_x(ring_snr_x),
    .ring_snr_y(ring_snr_y),
    .ring_valid_x(ring_valid_x),
    .ring_valid_y(ring_valid_y),
    .snr_eff_x(snr_eff_x),
    .snr_eff_y(snr_eff_y),
    .no_valid_ring_x(no_valid_ring_x),
    .no_valid_ring_y(no_valid_ring_y),
    .perr_x(perr_x),
    .perr_y(perr_y),
    .symbols_x(symbols_x),
    .symbols_y(symbols_y),
    .dropped_x(dropped_x),
    .dropped_y(dropped_y),
    .window_count(window_count),
    .rate_reg(rate_reg),
    .rate_valid(rate_valid),
    .rate_x(rate_x),
    .rate_y(rate_y)
  );

  // register bridge
  pmon_reg_front u_reg_front (
    .clk(reg_clk),
    .rst_n(reg_domain_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .xreq(xreq),
    .xwe(xwe),
    .xaddr(xaddr),
    .xwdata(xwdata),
    .xack(xack),
    .xrdy(xrdy),
    .xrdata(xrdata)
  );

  pmon_reg_main u_reg_main (
    .clk(clk),
    .rst_n(main_rst_n),
    .scan_en(scan_en),
    .xreq(xreq),
    .xwe(xwe),
    .xaddr(xaddr),
    .xwdata(xwdata),
    .xack(xack),
    .xrdy(xrdy),
    .xrdata(xrdata),
    .ctrl_enable(ctrl_enable),
    .ctrl_hold(ctrl_hold),
    .window_length(window_length),
    .entropy_config(entropy_config),
    .inject_valid(inject_valid),
    .inject_lane(inject_lane),
    .inject_point(inject_point),
    .pair_idle(pair_idle),
    .pair_active(pair_active),
    .running(running),
    .mem_req(mem_req),
    .mem_we(mem_we),
    .mem_sel(mem_sel),
    .mem_addr(mem_addr),
    .mem_wdata(mem_wdata),
    .mem_ack(mem_ack),
    .mem_rdata(mem_rdata),
    .ring_snr_x(ring_snr_x),
    .ring_snr_y(ring_snr_y),
    .ring_valid_x(ring_valid_x),
    .ring_valid_y(ring_valid_y),
    .snr_eff_x(snr_eff_x),
    .snr_eff_y(snr_eff_y),
    .no_valid_ring_x(no_valid_ring_x),
    .no_valid_ring_y(no_valid_ring_y),
    .perr_x(perr_x),
    .perr_y(perr_y),
    .symbols_x(symbols_x),
    .symbols_y(symbols_y),
    .dropped_x(dropped_x),
    .dropped_y(dropped_y),
    .window_count(window_count),
    .rate_reg(rate_reg)
  );

  // top chains are stitched by the flow
  assign scan_out[TOP_CHAINS-1:0] = '0;

endmodule
