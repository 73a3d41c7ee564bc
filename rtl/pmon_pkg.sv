package pmon_pkg;

  // lanes per partition; the top has four partitions
  localparam int LANES = 4;
  localparam int TOP_LANES = 4 * LANES;

  // lane table word widths
  localparam int COUNT_W = 21;
  localparam int SUM_W = 30;
  localparam int SQ_W = 40;

  // partition drain widths
  localparam int DRAIN_COUNT_W = 24;
  localparam int DRAIN_SUM_W = 33;
  localparam int DRAIN_SQ_W = 43;
  localparam int DROPPED_W = 10;

  // scan chains
  localparam int ACCUM_CHAINS = 4;
  localparam int TOP_CHAINS = 16;
  localparam int ALL_CHAINS = TOP_CHAINS + 4 * ACCUM_CHAINS;

endpackage
