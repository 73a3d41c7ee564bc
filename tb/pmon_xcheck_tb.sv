`timescale 1ns/1ps

module pmon_xcheck_tb;

  localparam int LANE_COUNT = 4 * pmon_pkg::LANES;
  localparam int CHAINS = pmon_pkg::ALL_CHAINS;
  localparam int REGISTER_CHAIN = pmon_pkg::TOP_CHAINS - 1;
  localparam int MAIN_RESET_CYCLES = 8;
  localparam int REGISTER_RESET_CYCLES = 4;
  localparam int ACCESS_LIMIT = 200;
  localparam int WINDOW = 4096;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CTRL = 16'h0001;
  localparam logic [15:0] ADDRESS_WINDOW = 16'h0002;
  localparam logic [15:0] ADDRESS_ENTROPY = 16'h0003;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0005;
  localparam logic [15:0] ADDRESS_WINDOW_COUNT = 16'h0006;
  localparam logic [15:0] ADDRESS_RATE = 16'h0007;
  localparam logic [15:0] ADDRESS_SYMBOLS_X = 16'h0008;
  localparam logic [15:0] ADDRESS_SNR_EFF_X = 16'h000c;
  localparam logic [15:0] ADDRESS_RING_X = 16'h0010;
  localparam logic [15:0] ADDRESS_RESULT = 16'h1000;
  localparam logic [15:0] ADDRESS_PRIOR = 16'h2000;
  localparam logic [15:0] ADDRESS_RATE_TABLE = 16'h3000;

  logic clk;
  logic rst_n;
  logic sym_valid;
  logic [LANE_COUNT*6-1:0] sym_point;
  logic [LANE_COUNT*10-1:0] sym_err_i;
  logic [LANE_COUNT*10-1:0] sym_err_q;
  wire rate_valid;
  wire [15:0] rate_x;
  wire [15:0] rate_y;
  logic reg_clk;
  logic reg_rst_n;
  logic reg_req;
  logic reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic test_mode;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  pmon dut (
    .clk(clk),
    .rst_n(rst_n),
    .sym_valid(sym_valid),
    .sym_point(sym_point),
    .sym_err_i(sym_err_i),
    .sym_err_q(sym_err_q),
    .rate_valid(rate_valid),
    .rate_x(rate_x),
    .rate_y(rate_y),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #0.3;
    forever #5.0 reg_clk = ~reg_clk;
  end

  // settings
  int cycles;
  logic full;
  string force_name;
  int force_cycle;

  initial begin
    cycles = 600;
    void'($value$plusargs("cycles=%d", cycles));
    full = $test$plusargs("full");
    force_name = "";
    void'($value$plusargs("force_x=%s", force_name));
    force_cycle = 300;
    void'($value$plusargs("force_cycle=%d", force_cycle));
  end

  // counters and reporting
  longint cycle;
  logic main_checked;
  logic register_checked;
  int errors;
  int main_samples;
  int register_samples;
  int rate_pulses;
  int acknowledges;
  int accesses;

  initial begin
    cycle = 0;
    main_checked = 1'b0;
    register_checked = 1'b0;
    errors = 0;
    main_samples = 0;
    register_samples = 0;
    rate_pulses = 0;
    acknowledges = 0;
    accesses = 0;
  end

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) $display("XCHECK FAIL %s (clk cycle %0d)", message, cycle);
  endtask

  // The last top chain holds the reg_clk flops, so its scan_out is judged with that domain.
  logic [CHAINS-1:0] main_chains;
  assign main_chains = {{(CHAINS - REGISTER_CHAIN - 1){1'b1}}, 1'b0, {REGISTER_CHAIN{1'b1}}};

  // every clk cycle after rst_n: rate_valid and the clk chains' scan_out known, rates known with their valid
  always @(negedge clk) begin
    if (main_checked) begin
      main_samples++;
      if ($isunknown(rate_valid)) fail($sformatf("rate_valid is %b", rate_valid));
      if (rate_valid === 1'b1) begin
        rate_pulses++;
        if (rate_pulses == 1) $display("XCHECK first rate_valid at clk cycle %0d, rate_x %h rate_y %h", cycle, rate_x, rate_y);
        if ($isunknown(rate_x) || $isunknown(rate_y)) fail($sformatf("rate_x %h rate_y %h with rate_valid", rate_x, rate_y));
      end
      if ($isunknown(scan_out & main_chains)) fail($sformatf("scan_out is %b", scan_out));
    end
  end

  // every reg_clk cycle after reg_rst_n: reg_ack and the reg_clk chain's scan_out known, read data known with reg_ack
  always @(negedge reg_clk) begin
    if (register_checked) begin
      register_samples++;
      if ($isunknown(reg_ack)) fail($sformatf("reg_ack is %b", reg_ack));
      if ($isunknown(scan_out[REGISTER_CHAIN])) fail($sformatf("scan_out[%0d] is %b", REGISTER_CHAIN, scan_out[REGISTER_CHAIN]));
      if (reg_ack === 1'b1) begin
        acknowledges++;
        if ($isunknown(reg_rdata)) fail($sformatf("reg_rdata %h with reg_ack", reg_rdata));
      end
    end
  end

  // forced unknown for the check's own failure run
  initial begin
    wait (main_checked && register_checked);
    if (force_name != "") begin
      repeat (force_cycle) @(posedge clk);
      if (force_name == "rate_valid") begin
        force rate_valid = 1'bx;
      end else if (force_name == "reg_ack") begin
        force reg_ack = 1'bx;
      end else if (force_name == "scan_out") begin
        force scan_out[0] = 1'bz;
      end else if (force_name == "reg_rdata") begin
        wait (reg_ack === 1'b1);
        force reg_rdata[7] = 1'bx;
      end else begin
        fail($sformatf("unknown force_x %s", force_name));
      end
      $display("XCHECK forcing %s unknown at clk cycle %0d", force_name, cycle);
      repeat (3) @(posedge reg_clk);
      release rate_valid;
      release reg_ack;
      release scan_out[0];
      release reg_rdata[7];
    end
  end

  // symbol traffic, random and always known once rst_n is removed
  always @(negedge clk) begin
    if (main_checked) begin
      sym_valid = ($urandom % 4) != 0;
      for (int lane = 0; lane < LANE_COUNT; lane++) begin
        sym_point[lane*6 +: 6] = $urandom;
        sym_err_i[lane*10 +: 10] = $urandom;
        sym_err_q[lane*10 +: 10] = $urandom;
      end
    end
  end

  // register accesses, launched after the reg_clk edge
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data, output logic [31:0] read_data);
    int waited;
    @(negedge reg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACCESS_LIMIT);
    if (reg_ack !== 1'b1) fail($sformatf("no acknowledge for address %h", address));
    read_data = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACCESS_LIMIT);
    if (reg_ack !== 1'b0) fail($sformatf("acknowledge for address %h never fell", address));
    accesses++;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic read_register(input logic [15:0] address);
    logic [31:0] unused;
    access(1'b0, address, 32'h0, unused);
  endtask

  // Only registers and memory words that have been written are read,
  // because the interface leaves the three memories undefined until then.
  task automatic register_traffic();
    read_register(ADDRESS_ID);
    read_register(ADDRESS_STATUS);
    read_register(ADDRESS_CTRL);
    write_register(ADDRESS_WINDOW, WINDOW);
    read_register(ADDRESS_WINDOW);
    write_register(ADDRESS_ENTROPY, 32'd0);
    read_register(ADDRESS_ENTROPY);
    write_register(ADDRESS_PRIOR + 16'd5, 32'h0002_1234);
    read_register(ADDRESS_PRIOR + 16'd5);
    read_register(ADDRESS_WINDOW_COUNT);
  endtask

  task automatic load_tables();
    for (int point = 0; point < 64; point++) begin
      write_register(ADDRESS_PRIOR + point, {12'd0, 4'(point % 9), 16'(1000 + 37 * point)});
    end
    for (int entry = 0; entry < 32; entry++) begin
      write_register(ADDRESS_RATE_TABLE + entry, 32'(120 * entry));
    end
  endtask

  task automatic read_results();
    read_register(ADDRESS_RATE);
    read_register(ADDRESS_STATUS);
    read_register(ADDRESS_SYMBOLS_X);
    read_register(ADDRESS_SNR_EFF_X);
    read_register(ADDRESS_RING_X);
    read_register(ADDRESS_RESULT);
    read_register(ADDRESS_RESULT + 16'd1);
  endtask

  // power-up with every input unknown, then both resets at their minimum length
  initial begin
    int waited;
    rst_n = 1'bx;
    reg_rst_n = 1'bx;
    sym_valid = 1'bx;
    sym_point = 'x;
    sym_err_i = 'x;
    sym_err_q = 'x;
    reg_req = 1'bx;
    reg_we = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    repeat (3) @(negedge clk);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    fork
      begin
        repeat (MAIN_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        main_checked = 1'b1;
      end
      begin
        repeat (REGISTER_RESET_CYCLES) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        register_checked = 1'b1;
      end
    join
    $display("XCHECK resets removed at clk cycle %0d, rst_n for %0d clk and reg_rst_n for %0d reg_clk cycles",
             cycle, MAIN_RESET_CYCLES, REGISTER_RESET_CYCLES);

    register_traffic();
    if (full) begin
      load_tables();
      write_register(ADDRESS_CTRL, 32'd1);
      waited = 0;
      while (rate_pulses == 0 && waited < 2 * WINDOW + 1000) begin
        @(negedge clk);
        waited++;
      end
      if (rate_pulses == 0) fail("no rate_valid within two windows of enable");
      read_results();
    end
    while (cycle < cycles) @(negedge clk);
    repeat (2) @(negedge reg_clk);

    $display("XCHECK rate_valid and scan_out checked in %0d clk cycles, %0d rate_valid pulses", main_samples, rate_pulses);
    $display("XCHECK reg_ack checked in %0d reg_clk cycles, %0d with reg_ack high, %0d accesses", register_samples,
             acknowledges, accesses);
    if (acknowledges == 0) fail("reg_ack never rose, so reg_rdata was never checked");
    if (full && rate_pulses == 0) fail("rate_valid never rose, so rate_x and rate_y were never checked");
    if (errors == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL %0d errors", errors);
    $finish;
  end

endmodule
