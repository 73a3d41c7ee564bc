module pmon_regfile_64x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        ren;
  logic [5:0]  raddr;
  logic        wen;
  logic [5:0]  waddr;
  logic [63:0] wdata;

  // macro inputs launch on the falling edge, half a cycle ahead of the
  // macro clock, so the 50 ps hold is met without delay cells
  always_ff @(negedge clk) begin
    if (!rst_n) begin
      ren <= 1'b0;
      raddr <= '0;
      wen <= 1'b0;
      waddr <= '0;
      wdata <= '0;
    end else begin
      ren <= read_enable;
      raddr <= read_address;
      wen <= write_enable;
      waddr <= write_address;
      wdata <= write_data;
    end
  end

  fakeregfile_64x64 u_macro (
    .rclk(clk),
    .wclk(clk),
    .ren_in(ren),
    .wen_in(wen),
    .raddr_in(raddr),
    .waddr_in(waddr),
    .wdata_in(wdata),
    .wmask_in({64{1'b1}}),
    .rdata_out(read_data)
  );

endmodule
