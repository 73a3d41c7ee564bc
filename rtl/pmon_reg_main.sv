module pmon_reg_main
  import pmon_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // bridge from the register side
  input  logic            xreq,
  input  logic            xwe,
  input  logic [15:0]     xaddr,
  input  logic [31:0]     xwdata,
  output logic            xack,
  output logic            xrdy,
  output logic [31:0]     xrdata,

  // configuration
  output logic            ctrl_enable,
  output logic            ctrl_hold,
  output logic [20:0]     window_length,
  output logic [2:0]      entropy_config,
  output logic [3:0]      inject_valid,
  output logic [2:0]      inject_lane,
  output logic [5:0]      inject_point,

  // window controller
  input  logic            pair_idle,
  input  logic            pair_active,
  input  logic            running,

  // statistics memories
  output logic            mem_req,
  output logic            mem_we,
  output logic [1:0]      mem_sel,
  output logic [7:0]      mem_addr,
  output logic [31:0]     mem_wdata,
  input  logic            mem_ack,
  input  logic [63:0]     mem_rdata,

  // statistics results
  input  logic [9*24-1:0] ring_snr_x,
  input  logic [9*24-1:0] ring_snr_y,
  input  logic [8:0]      ring_valid_x,
  input  logic [8:0]      ring_valid_y,
  input  logic [23:0]     snr_eff_x,
  input  logic [23:0]     snr_eff_y,
  input  logic            no_valid_ring_x,
  input  logic            no_valid_ring_y,
  input  logic            perr_x,
  input  logic            perr_y,
  input  logic [24:0]     symbols_x,
  input  logic [24:0]     symbols_y,
  input  logic [10:0]     dropped_x,
  input  logic [10:0]     dropped_y,
  input  logic [31:0]     window_count,
  input  logic [31:0]     rate_reg
);

  localparam logic [31:0] ID_VALUE = 32'h504d4f4e;
  localparam logic [20:0] WINDOW_MIN = 21'd4096;
  localparam logic [20:0] WINDOW_MAX = 21'd1048576;

  // clk cycles from reset to xrdy, covering the partitions' clearing sweep
  localparam int SETTLE_W = 7;

  // readable registers
  localparam int WORDS = 32;

  typedef enum logic [1:0] {
    IDLE,
    PENDING,
    MEMORY,
    ACK
  } state_t;

  state_t              state;
  logic                xreq_seen;
  logic [SETTLE_W-1:0] settle_count;
  logic                settled;
  logic                abandoned;

  logic                access_we;
  logic [15:0]         access_addr;
  logic [31:0]         access_wdata;

  logic                register_space;
  logic                result_space;
  logic                prior_space;
  logic                rate_space;
  logic                pending_seen;
  logic                decoded;
  logic                memory_access;
  logic                select_ctrl;
  logic                select_window;
  logic                select_entropy;
  logic                select_inject;
  logic                clear_write;
  logic                enable_clear;

  logic                take;
  logic                perform;
  logic                issue;
  logic                memory_done;
  logic                config_write;
  logic                write_ctrl;
  logic                write_window;
  logic                write_entropy;
  logic                write_inject;

  logic                config_clk;
  logic [20:0]         window_written;
  logic [20:0]         window_clamped;
  logic [4:0]          inject_lane_q;
  logic [5:0]          inject_point_q;
  logic [4:0]          lane_field;
  logic [3:0]          inject_target;

  logic [31:0]         upper_q;
  logic [WORDS-1:0]    read_select;
  logic                upper_select;
  logic [31:0]         register_read;
  logic [31:0]         read_data;
  logic [31:0]         read_word [WORDS];

  // request synchronizer
  pmon_sync2 u_xreq_sync (
    .clk(clk),
    .rst_n(rst_n),
    .level_in(xreq),
    .level_out(xreq_seen)
  );

  // Ready only after the settle time, which also covers the partitions'
  // clearing sweep, and a request seen low. A window closed during the sweep
  // would be ignored by the partitions.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 1'b1;
    end
  end

  assign settled = &settle_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xrdy <= 1'b0;
    end else if (settled && !xreq_seen) begin
      xrdy <= 1'b1;
    end
  end

  // address decode, registered in the first cycle after a take, read
  // selects and data in the second
  assign register_space = access_addr[15:6] == 10'h000;
  assign result_space = access_addr[15:8] == 8'h10;
  assign prior_space = access_addr[15:6] == 10'h080;
  assign rate_space = access_addr[15:8] == 8'h30;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_seen <= 1'b0;
      decoded <= 1'b0;
      memory_access <= 1'b0;
      select_ctrl <= 1'b0;
      select_window <= 1'b0;
      select_entropy <= 1'b0;
      select_inject <= 1'b0;
      clear_write <= 1'b0;
    end else begin
      pending_seen <= state == PENDING;
      decoded <= pending_seen & (state == PENDING);
      memory_access <= (result_space & ~access_we & ~access_addr[0]) | prior_space | rate_space;
      select_ctrl <= access_we & register_space & (access_addr[5:0] == 6'h01);
      select_window <= access_we & register_space & (access_addr[5:0] == 6'h02);
      select_entropy <= access_we & register_space & (access_addr[5:0] == 6'h03);
      select_inject <= access_we & register_space & (access_addr[5:0] == 6'h04);
      clear_write <= access_we & register_space & (access_addr[5:0] == 6'h01) & ~access_wdata[0];
    end
  end

  assign enable_clear = clear_write & ctrl_enable;

  // Table accesses and a write that clears enable wait here, outside the
  // statistics pass, so that a request that falls meanwhile is dropped.
  assign take = (state == IDLE) & xrdy & xreq_seen;
  assign perform = (state == PENDING) & decoded & xreq_seen & ~memory_access & (~enable_clear | pair_idle);
  assign issue = (state == PENDING) & decoded & xreq_seen & memory_access & pair_idle;
  assign memory_done = (state == MEMORY) & mem_ack & xreq_seen & ~abandoned;

  // access state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      xack <= 1'b0;
      mem_req <= 1'b0;
      abandoned <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= PENDING;
          end
        end

        PENDING: begin
          if (!xreq_seen) begin
            state <= IDLE;
          end else if (perform) begin
            xack <= 1'b1;
            state <= ACK;
          end else if (issue) begin
            mem_req <= 1'b1;
            abandoned <= 1'b0;
            state <= MEMORY;
          end
        end

        MEMORY: begin
          if (!xreq_seen) begin
            abandoned <= 1'b1;
          end
          if (mem_ack) begin
            mem_req <= 1'b0;
            if (memory_done) begin
              xack <= 1'b1;
              state <= ACK;
            end else begin
              state <= IDLE;
            end
          end
        end

        ACK: begin
          if (!xreq_seen) begin
            xack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // access taken from the register side, held until the next take
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_we <= 1'b0;
      access_addr <= 16'd0;
      access_wdata <= 32'd0;
    end else if (take) begin
      access_we <= xwe;
      access_addr <= xaddr;
      access_wdata <= xwdata;
    end
  end

  // memory request fields
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_sel <= 2'd0;
      mem_addr <= 8'd0;
    end else if (issue) begin
      if (result_space) begin
        mem_sel <= 2'd0;
        mem_addr <= {1'b0, access_addr[7:1]};
      end else if (prior_space) begin
        mem_sel <= 2'd1;
        mem_addr <= {2'b00, access_addr[5:0]};
      end else begin
        mem_sel <= 2'd2;
        mem_addr <= access_addr[7:0];
      end
    end
  end

  assign mem_we = access_we;
  assign mem_wdata = access_wdata;

  // configuration registers
  assign write_ctrl = perform & select_ctrl;
  assign write_window = perform & select_window;
  assign write_entropy = perform & select_entropy;
  assign write_inject = perform & select_inject;
  assign config_write = write_ctrl | write_window | write_entropy | write_inject;

  assign window_written = access_wdata[20:0];
  assign window_clamped = (window_written < WINDOW_MIN) ? WINDOW_MIN :
                          (window_written > WINDOW_MAX) ? WINDOW_MAX : window_written;

  pmon_clock_gate u_config_gate (
    .clk(clk),
    .enable(config_write),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .gclk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      ctrl_hold <= 1'b0;
      window_length <= WINDOW_MIN;
      entropy_config <= 3'd0;
      inject_lane_q <= 5'd0;
      inject_point_q <= 6'd0;
    end else begin
      if (write_ctrl) begin
        ctrl_enable <= access_wdata[0];
        ctrl_hold <= access_wdata[1];
      end
      if (write_window) begin
        window_length <= window_clamped;
      end
      if (write_entropy) begin
        entropy_config <= access_wdata[2:0];
      end
      if (write_inject) begin
        inject_lane_q <= access_wdata[12:8];
        inject_point_q <= access_wdata[5:0];
      end
    end
  end

  // injection pulse for the partition that owns the lane
  assign lane_field = access_wdata[12:8];

  // a lane outside the partitions arms none
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      inject_target[k] = (int'(lane_field) >= k * LANES) & (int'(lane_field) < (k + 1) * LANES);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_valid <= 4'd0;
    end else if (write_inject) begin
      inject_valid <= inject_target;
    end else begin
      inject_valid <= 4'd0;
    end
  end

  assign inject_lane = 3'(int'(inject_lane_q) % LANES);
  assign inject_point = inject_point_q;

  // word addresses 0 to 13, the X rings at 16 and the Y rings at 32
  function automatic logic [5:0] word_address(int word);
    if (word < 14) begin
      return 6'(word);
    end
    if (word < 23) begin
      return 6'(word + 2);
    end
    return 6'(word + 9);
  endfunction

  // read data
  // The address is decoded into registered selects first, so that the wide
  // AND-OR of the read sources starts from flops one cycle later. Addresses
  // without a register have no select and read as zero.
  always_comb begin
    read_word[0] = ID_VALUE;
    read_word[1] = {30'd0, ctrl_hold, ctrl_enable};
    read_word[2] = {11'd0, window_length};
    read_word[3] = {29'd0, entropy_config};
    read_word[4] = {19'd0, inject_lane_q, 2'd0, inject_point_q};
    read_word[5] = {26'd0, running, pair_active, perr_y, perr_x, no_valid_ring_y, no_valid_ring_x};
    read_word[6] = window_count;
    read_word[7] = rate_reg;
    read_word[8] = {7'd0, symbols_x};
    read_word[9] = {7'd0, symbols_y};
    read_word[10] = {21'd0, dropped_x};
    read_word[11] = {21'd0, dropped_y};
    read_word[12] = {8'd0, snr_eff_x};
    read_word[13] = {8'd0, snr_eff_y};
    for (int r = 0; r < 9; r++) begin
      read_word[14 + r] = {ring_valid_x[r], 7'd0, ring_snr_x[r*24 +: 24]};
      read_word[23 + r] = {ring_valid_y[r], 7'd0, ring_snr_y[r*24 +: 24]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select <= '0;
      upper_select <= 1'b0;
    end else begin
      for (int word = 0; word < WORDS; word++) begin
        read_select[word] <= register_space & (access_addr[5:0] == word_address(word));
      end
      upper_select <= result_space;
    end
  end

  always_comb begin
    register_read = upper_select ? upper_q : 32'd0;
    for (int word = 0; word < WORDS; word++) begin
      register_read = register_read | (read_select[word] ? read_word[word] : 32'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_data <= 32'd0;
    end else begin
      read_data <= register_read;
    end
  end

  // returned data, held while xack is high
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xrdata <= 32'd0;
    end else if (perform) begin
      xrdata <= access_we ? 32'd0 : read_data;
    end else if (memory_done) begin
      xrdata <= access_we ? 32'd0 : mem_rdata[31:0];
    end
  end

  // upper half of a result, captured by a read of its lower half
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper_q <= 32'd0;
    end else if (memory_done && (mem_sel == 2'd0)) begin
      upper_q <= mem_rdata[63:32];
    end
  end

endmodule
