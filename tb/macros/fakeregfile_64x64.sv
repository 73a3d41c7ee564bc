module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [64];

  logic        read_clock_last;
  logic        write_clock_last;
  logic        read_seen;
  logic        write_seen;
  time         read_time;
  time         write_time;
  logic [5:0]  read_address;
  logic [5:0]  write_address;

  // one process for both clocks, so that a read and a write of one address
  // on one edge are recognized in either order, also when the two clock
  // pins sit on different nets of a zero-delay netlist; the edge records
  // are blocking so that a later edge of the same time step sees them
  /* verilator lint_off BLKSEQ */
  always @(posedge rclk or negedge rclk or posedge wclk or negedge wclk) begin
    if (wclk && !write_clock_last && wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      write_seen = 1'b1;
      write_time = $time;
      write_address = waddr_in;
      if (read_seen && read_time == $time && read_address == waddr_in) begin
        rdata_out <= memory[waddr_in] ^ 64'd1;
      end
    end

    // a read that meets a write of its address returns the old word with
    // bit 0 inverted, so that any use of it shows as a parity error
    if (rclk && !read_clock_last && ren_in) begin
      read_seen = 1'b1;
      read_time = $time;
      read_address = raddr_in;
      if (write_seen && write_time == $time && write_address == raddr_in) begin
        rdata_out <= memory[raddr_in] ^ 64'd1;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end

    read_clock_last = rclk;
    write_clock_last = wclk;
  end
  /* verilator lint_on BLKSEQ */

endmodule
