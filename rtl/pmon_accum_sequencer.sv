module pmon_accum_sequencer
  import pmon_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 sym_valid,
  input  logic                 ctl_close,
  output logic                 symbol_valid,
  output logic                 drain,
  output logic [5:0]           drain_point,
  output logic                 drain_output,
  output logic [DROPPED_W-1:0] dropped
);

  logic       valid_l0;
  logic       close_l0;
  logic       active;
  logic       sweep;
  logic [5:0] counter;
  logic       output_l1;
  logic       output_l2;
  logic       start;
  logic       last;
  logic       drop;

  logic [DROPPED_W-1:0] drop_count;
  logic [DROPPED_W-1:0] drop_total;

  assign start = close_l0 & ~active;
  assign last = active & (&counter);

  // the clearing sweep starts straight out of reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_l0 <= 1'b0;
      close_l0 <= 1'b0;
      active <= 1'b1;
      sweep <= 1'b1;
      counter <= '0;
      output_l1 <= 1'b0;
      output_l2 <= 1'b0;
    end else begin
      valid_l0 <= sym_valid;
      close_l0 <= ctl_close;
      active <= start | (active & ~last);
      sweep <= sweep & ~last;
      counter <= counter + 6'(active);
      output_l1 <= active & ~sweep;
      output_l2 <= output_l1;
    end
  end

  // dropped lane symbols; the total is held from the last drain cycle, so
  // that a close right behind a drain cannot clear it before drain_done
  assign drop = active & ~sweep & valid_l0;
  assign drop_total = drop_count + (drop ? DROPPED_W'(LANES) : '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= '0;
      dropped <= '0;
    end else if (last) begin
      drop_count <= '0;
      dropped <= drop_total;
    end else begin
      drop_count <= drop_total;
    end
  end

  assign symbol_valid = valid_l0 & ~active;
  assign drain = active;
  assign drain_point = counter;
  assign drain_output = output_l2;

endmodule
