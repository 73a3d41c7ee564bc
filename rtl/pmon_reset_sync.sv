module pmon_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [1:0] sync_q;
  logic       sync_n;
  logic [1:0] pipe_q;

  // asynchronous clear, so these two are the only flops without scan
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      sync_q <= 2'b00;
    end else begin
      sync_q <= {sync_q[0], 1'b1};
    end
  end

  assign sync_n = test_mode ? reset_in_n : sync_q[1];

  // two plain stages make assertion synchronous as well
  always_ff @(posedge clk) begin
    pipe_q <= {pipe_q[0], sync_n};
  end

  assign rst_n = pipe_q[1];

endmodule
