module pmon_symbol_hop
  import pmon_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // from the capture register and the window controller
  input  logic                in_valid,
  input  logic [LANES*6-1:0]  in_point,
  input  logic [LANES*10-1:0] in_err_i,
  input  logic [LANES*10-1:0] in_err_q,
  input  logic                in_close,
  input  logic                in_inject_valid,
  input  logic [2:0]          in_inject_lane,
  input  logic [5:0]          in_inject_point,

  // to the partition
  output logic                partition_rst_n,
  output logic                out_valid,
  output logic [LANES*6-1:0]  out_point,
  output logic [LANES*10-1:0] out_err_i,
  output logic [LANES*10-1:0] out_err_q,
  output logic                out_close,
  output logic                out_inject_valid,
  output logic [2:0]          out_inject_lane,
  output logic [5:0]          out_inject_point
);

  // partition reset, one stage after the top's reset pipeline
  always_ff @(posedge clk) begin
    partition_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_point <= '0;
      out_err_i <= '0;
      out_err_q <= '0;
      out_close <= 1'b0;
      out_inject_valid <= 1'b0;
      out_inject_lane <= 3'd0;
      out_inject_point <= 6'd0;
    end else begin
      out_valid <= in_valid;
      out_point <= in_point;
      out_err_i <= in_err_i;
      out_err_q <= in_err_q;
      out_close <= in_close;
      out_inject_valid <= in_inject_valid;
      out_inject_lane <= in_inject_lane;
      out_inject_point <= in_inject_point;
    end
  end

endmodule
