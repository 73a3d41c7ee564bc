module pmon_sync2 (
  input  logic clk,
  input  logic rst_n,
  input  logic level_in,
  output logic level_out
);

  logic first_q;
  logic second_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_q <= 1'b0;
      second_q <= 1'b0;
    end else begin
      first_q <= level_in;
      second_q <= first_q;
    end
  end

  assign level_out = second_q;

endmodule
