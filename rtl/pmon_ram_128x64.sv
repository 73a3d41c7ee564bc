module pmon_ram_128x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        ce_fall;
  logic        we_fall;
  logic [6:0]  addr_fall;
  logic [63:0] wdata_fall;

  // launch on the falling edge to give the macro half a cycle of hold
  always_ff @(negedge clk) begin
    if (!rst_n) begin
      ce_fall <= 1'b0;
      we_fall <= 1'b0;
    end else begin
      ce_fall <= ce;
      we_fall <= we;
    end
  end

  // qualified by ce_fall
  always_ff @(negedge clk) begin
    addr_fall <= addr;
    wdata_fall <= wdata;
  end

  fakeram7_128x64 u_macro (
    .clk(clk),
    .ce_in(ce_fall),
    .we_in(we_fall),
    .addr_in(addr_fall),
    .wd_in(wdata_fall),
    .rd_out(rdata)
  );

endmodule
