module pmon_stats (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [1:0]          drain_valid,
  input  logic [2*6-1:0]      drain_point,
  input  logic [4*24-1:0]     drain_count,
  input  logic [4*33-1:0]     drain_sum_i,
  input  logic [4*33-1:0]     drain_sum_q,
  input  logic [4*43-1:0]     drain_sum_sq,
  input  logic [3:0]          drain_error,
  input  logic [4*10-1:0]     drain_dropped,
  input  logic [1:0]          drain_done,
  input  logic                discard_x,
  input  logic                discard_y,
  input  logic [2:0]          entropy,
  input  logic                hold,
  output logic                pair_done,
  input  logic                mem_req,
  input  logic                mem_we,
  input  logic [1:0]          mem_sel,
  input  logic [7:0]          mem_addr,
  input  logic [31:0]         mem_wdata,
  output logic                mem_ack,
  output logic [63:0]         mem_rdata,
  output logic [9*24-1:0]     ring_snr_x,
  output logic [9*24-1:0]     ring_snr_y,
  output logic [8:0]          ring_valid_x,
  output logic [8:0]          ring_valid_y,
  output logic [23:0]         snr_eff_x,
  output logic [23:0]         snr_eff_y,
  output logic                no_valid_ring_x,
  output logic                no_valid_ring_y,
  output logic                perr_x,
  output logic                perr_y,
  output logic [24:0]         symbols_x,
  output logic [24:0]         symbols_y,
  output logic [10:0]         dropped_x,
  output logic [10:0]         dropped_y,
  output logic [31:0]         window_count,
  output logic [31:0]         rate_reg,
  output logic                rate_valid,
  output logic [15:0]         rate_x,
  output logic [15:0]         rate_y
);

  localparam logic [1:0] SELECT_RESULT = 2'd0;
  localparam logic [1:0] SELECT_PRIOR = 2'd1;
  localparam logic [1:0] SELECT_RATE = 2'd2;

  localparam logic [1:0] ACCESS_IDLE = 2'd0;
  localparam logic [1:0] ACCESS_LAUNCH = 2'd1;
  localparam logic [1:0] ACCESS_READ = 2'd2;
  localparam logic [1:0] ACCESS_RELEASE = 2'd3;

  logic        pipe_clk;
  logic        active;

  // pass control
  logic        x_in;
  logic        y_in;
  logic        in_valid;
  logic        in_pol;
  logic        in_first;
  logic        in_last;
  logic        open_x;
  logic        open_y;
  logic        hold_x;
  logic        hold_y;
  logic        discard_done;
  (* keep *) logic [31:0] window_count_free;

  // merge, stage 1
  logic        merge_valid;
  logic        merge_pol;
  logic        merge_first;
  logic        merge_last;
  logic [5:0]  merge_point;
  logic [24:0] merge_count;
  logic [32:0] merge_ones_i;
  logic        merge_negative_i;
  logic [32:0] merge_ones_q;
  logic        merge_negative_q;
  logic [43:0] merge_sum_sq;
  logic        merge_error;
  logic [10:0] merge_dropped;
  logic        merge_hold;
  logic [24:0] symbols_run;
  logic        error_run;
  logic [24:0] symbols_total;
  logic        error_total;

  // point statistics, stage 15
  logic        point_busy;
  logic        prior_read;
  logic [5:0]  prior_point;
  logic        point_valid;
  logic        point_pol;
  logic        point_last;
  logic [5:0]  point_index;
  logic [63:0] point_word;
  logic        point_ok;
  logic [15:0] point_mantissa;
  logic [7:0]  point_exponent;
  logic        result_write;

  // ring weighting and SNR
  logic        weight_busy;
  logic        last_done;
  logic        last_pol;
  logic        copy_pending;
  logic        copy_pol;
  logic        copy;
  logic        copy_waiting;
  logic        copy_next;
  logic        engine_idle_next;
  logic [9*56-1:0] frozen_noise;
  logic [9*22-1:0] frozen_weight;
  logic [8:0]  frozen_seen;
  logic        engine_busy;
  logic        engine_pol;
  logic        engine_hold;
  logic        ring_write;
  logic [3:0]  ring_index;
  logic [23:0] ring_snr;
  logic        ring_ok;
  logic        eff_write;
  logic [23:0] snr_eff;
  logic        no_valid_ring;

  // rate
  logic        rate_busy;
  logic        rate_done;
  logic [15:0] rate;
  logic        rate_pol;
  logic        rate_hold;
  logic        table_read;
  logic [7:0]  table_address;
  logic [15:0] rate_x_next;

  // memories
  logic [1:0]  access_state;
  logic        access_launch;
  logic        result_ce;
  logic        result_we;
  logic [6:0]  result_addr;
  logic [63:0] result_rdata;
  logic        prior_ce;
  logic        prior_we;
  logic [5:0]  prior_addr;
  logic [27:0] prior_rdata;
  logic        rate_ce;
  logic        rate_we;
  logic [7:0]  rate_addr;
  logic [31:0] rate_rdata;

  // incoming points from partitions 0 (X) and 2 (Y), whose streams never overlap
  assign x_in = drain_valid[0] & ~discard_x;
  assign y_in = drain_valid[1] & ~discard_y;
  assign in_valid = x_in | y_in;
  assign in_pol = drain_valid[1];
  assign in_first = in_pol ? ~open_y : ~open_x;
  assign in_last = in_pol ? drain_done[1] : drain_done[0];

  // pipeline clock, open while any pass work is in flight
  assign active = in_valid | merge_valid | point_busy | weight_busy | copy_pending | copy | engine_busy | rate_busy;

  pmon_clock_gate u_pipe_gate (
    .clk(clk),
    .enable(active),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .gclk(pipe_clk)
  );

  // pass start and end, hold sampled once per pair at the X pass's first point
  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      open_x <= 1'b0;
      open_y <= 1'b0;
      hold_x <= 1'b0;
      hold_y <= 1'b0;
    end else begin
      if (x_in) begin
        open_x <= ~drain_done[0];
      end
      if (y_in) begin
        open_y <= ~drain_done[1];
      end
      if (x_in && !open_x) begin
        hold_x <= hold;
      end
      if (y_in && !open_y) begin
        hold_y <= hold_x;
      end
    end
  end

  pmon_merge u_merge (
    .clk(pipe_clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_pol(in_pol),
    .in_first(in_first),
    .in_last(in_last),
    .drain_point(drain_point),
    .drain_count(drain_count),
    .drain_sum_i(drain_sum_i),
    .drain_sum_q(drain_sum_q),
    .drain_sum_sq(drain_sum_sq),
    .drain_error(drain_error),
    .drain_dropped(drain_dropped),
    .out_valid(merge_valid),
    .out_pol(merge_pol),
    .out_first(merge_first),
    .out_last(merge_last),
    .out_point(merge_point),
    .out_count(merge_count),
    .out_ones_i(merge_ones_i),
    .out_negative_i(merge_negative_i),
    .out_ones_q(merge_ones_q),
    .out_negative_q(merge_negative_q),
    .out_sum_sq(merge_sum_sq),
    .out_error(merge_error),
    .out_dropped(merge_dropped)
  );

  // symbol count and parity status of the pass
  assign merge_hold = merge_pol ? hold_y : hold_x;
  assign symbols_total = (merge_first ? 25'b0 : symbols_run) + merge_count;
  assign error_total = (merge_first ? 1'b0 : error_run) | merge_error;

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      symbols_run <= '0;
      error_run <= 1'b0;
      symbols_x <= '0;
      symbols_y <= '0;
      perr_x <= 1'b0;
      perr_y <= 1'b0;
      dropped_x <= '0;
      dropped_y <= '0;
    end else if (merge_valid) begin
      symbols_run <= symbols_total;
      error_run <= error_total;
      if (merge_last && !merge_hold) begin
        if (merge_pol) begin
          symbols_y <= symbols_total;
          perr_y <= error_total;
          dropped_y <= merge_dropped;
        end else begin
          symbols_x <= symbols_total;
          perr_x <= error_total;
          dropped_x <= merge_dropped;
        end
      end
    end
  end

  pmon_point_stats u_point_stats (
    .clk(pipe_clk),
    .rst_n(rst_n),
    .in_valid(merge_valid),
    .in_pol(merge_pol),
    .in_last(merge_last),
    .in_point(merge_point),
    .in_count(merge_count),
    .in_ones_i(merge_ones_i),
    .in_negative_i(merge_negative_i),
    .in_ones_q(merge_ones_q),
    .in_negative_q(merge_negative_q),
    .in_sum_sq(merge_sum_sq),
    .in_error(merge_error),
    .busy(point_busy),
    .prior_read(prior_read),
    .prior_point(prior_point),
    .out_valid(point_valid),
    .out_pol(point_pol),
    .out_last(point_last),
    .out_point(point_index),
    .out_word(point_word),
    .out_point_valid(point_ok),
    .out_mantissa(point_mantissa),
    .out_exponent(point_exponent)
  );

  assign result_write = point_valid & ~(point_pol ? hold_y : hold_x);

  pmon_ring_weight u_ring_weight (
    .clk(clk),
    .pipe_clk(pipe_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(point_valid),
    .in_pol(point_pol),
    .in_last(point_last),
    .in_point_valid(point_ok),
    .in_mantissa(point_mantissa),
    .in_exponent(point_exponent),
    .prior_data(prior_rdata[19:0]),
    .copy(copy),
    .busy(weight_busy),
    .last_done(last_done),
    .last_pol(last_pol),
    .frozen_noise(frozen_noise),
    .frozen_weight(frozen_weight),
    .frozen_seen(frozen_seen)
  );

  // the X copy must leave in the cycle after its last point, before the Y points land;
  // the engine is idle then because the previous pair finished long before
  assign copy_waiting = copy_pending | last_done;
  assign copy_next = copy_waiting & engine_idle_next & ~copy;

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      copy_pending <= 1'b0;
      copy <= 1'b0;
      copy_pol <= 1'b0;
    end else begin
      copy_pending <= copy_waiting & ~copy_next;
      copy <= copy_next;
      if (last_done) begin
        copy_pol <= last_pol;
      end
    end
  end

  pmon_ring_snr u_ring_snr (
    .clk(pipe_clk),
    .rst_n(rst_n),
    .start(copy),
    .start_pol(copy_pol),
    .ring_noise(frozen_noise),
    .ring_weight(frozen_weight),
    .ring_seen(frozen_seen),
    .busy(engine_busy),
    .idle_next(engine_idle_next),
    .pol(engine_pol),
    .ring_write(ring_write),
    .ring_index(ring_index),
    .ring_snr(ring_snr),
    .ring_valid(ring_ok),
    .eff_write(eff_write),
    .snr_eff(snr_eff),
    .no_valid_ring(no_valid_ring)
  );

  assign engine_hold = engine_pol ? hold_y : hold_x;

  // ring and effective SNR registers
  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      ring_snr_x <= '0;
      ring_snr_y <= '0;
      ring_valid_x <= '0;
      ring_valid_y <= '0;
      snr_eff_x <= '0;
      snr_eff_y <= '0;
      no_valid_ring_x <= 1'b0;
      no_valid_ring_y <= 1'b0;
    end else begin
      // one compare per ring, because a variable part-select write reaches
      // the mutant netlist as a shift from a signed index
      for (int ring = 0; ring < 9; ring++) begin
        if (ring_write && !engine_hold && ring_index == ring) begin
          if (engine_pol) begin
            ring_snr_y[ring*24 +: 24] <= ring_snr;
            ring_valid_y[ring] <= ring_ok;
          end else begin
            ring_snr_x[ring*24 +: 24] <= ring_snr;
            ring_valid_x[ring] <= ring_ok;
          end
        end
      end
      if (eff_write && !engine_hold) begin
        if (engine_pol) begin
          snr_eff_y <= snr_eff;
          no_valid_ring_y <= no_valid_ring;
        end else begin
          snr_eff_x <= snr_eff;
          no_valid_ring_x <= no_valid_ring;
        end
      end
    end
  end

  // rate of each polarization from the rate table
  pmon_rate_interp u_rate_interp (
    .clk(pipe_clk),
    .rst_n(rst_n),
    .start(eff_write),
    .snr(snr_eff),
    .zero(no_valid_ring),
    .entropy(entropy),
    .table_data(rate_rdata[15:0]),
    .table_read(table_read),
    .table_address(table_address),
    .busy(rate_busy),
    .done(rate_done),
    .rate(rate)
  );

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      rate_pol <= 1'b0;
      rate_hold <= 1'b0;
    end else if (eff_write) begin
      rate_pol <= engine_pol;
      rate_hold <= engine_hold;
    end
  end

  // X waits for Y, then both rates leave together
  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      rate_x_next <= '0;
      rate_x <= '0;
      rate_y <= '0;
      rate_reg <= '0;
    end else if (rate_done) begin
      if (!rate_pol) begin
        rate_x_next <= rate;
      end else begin
        rate_x <= rate_x_next;
        rate_y <= rate;
        if (!rate_hold) begin
          rate_reg <= {rate, rate_x_next};
        end
      end
    end
  end

  // window count
  assign window_count_free = (rate_done & rate_pol & ~rate_hold) ? window_count + 32'd1 : window_count;

  // the reset is kept as the last gate before the count, because synthesis otherwise folds it
  // into the increment as QN AND NOT QN, which a four-state netlist run never clears
  always_ff @(posedge pipe_clk) begin
    window_count <= window_count_free & {32{rst_n}};
  end

  // pulses run on the free clock so that they end when the gate closes
  assign discard_done = drain_valid[1] & drain_done[1] & discard_y;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rate_valid <= 1'b0;
      pair_done <= 1'b0;
    end else begin
      rate_valid <= rate_done & rate_pol;
      pair_done <= (rate_done & rate_pol) | discard_done;
    end
  end

  // register access, launched only while no pass work is in flight
  assign access_launch = (access_state == ACCESS_LAUNCH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
      mem_ack <= 1'b0;
    end else begin
      mem_ack <= 1'b0;
      case (access_state)
        ACCESS_IDLE: begin
          if (mem_req && !active) begin
            access_state <= ACCESS_LAUNCH;
          end
        end
        ACCESS_LAUNCH: begin
          access_state <= ACCESS_READ;
        end
        ACCESS_READ: begin
          mem_ack <= 1'b1;
          access_state <= ACCESS_RELEASE;
        end
        default: begin
          if (!mem_req && !mem_ack) begin
            access_state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  // qualified by mem_ack
  always_ff @(posedge clk) begin
    if (access_state == ACCESS_READ) begin
      case (mem_sel)
        SELECT_RESULT: mem_rdata <= result_rdata;
        SELECT_PRIOR: mem_rdata <= {36'b0, prior_rdata};
        SELECT_RATE: mem_rdata <= {32'b0, rate_rdata};
        default: mem_rdata <= '0;
      endcase
    end
  end

  // memory ports; the pass and a register access never meet
  assign result_ce = result_write | (access_launch & (mem_sel == SELECT_RESULT) & ~mem_we);
  assign result_we = result_write;
  assign result_addr = access_launch ? mem_addr[6:0] : {point_pol, point_index};

  assign prior_ce = prior_read | (access_launch & (mem_sel == SELECT_PRIOR));
  assign prior_we = access_launch & (mem_sel == SELECT_PRIOR) & mem_we;
  assign prior_addr = access_launch ? mem_addr[5:0] : prior_point;

  assign rate_ce = table_read | (access_launch & (mem_sel == SELECT_RATE));
  assign rate_we = access_launch & (mem_sel == SELECT_RATE) & mem_we;
  assign rate_addr = access_launch ? mem_addr : table_address;

  pmon_ram_128x64 u_result_ram (
    .clk(clk),
    .rst_n(rst_n),
    .ce(result_ce),
    .we(result_we),
    .addr(result_addr),
    .wdata(point_word),
    .rdata(result_rdata)
  );

  pmon_ram_64x28 u_prior_ram (
    .clk(clk),
    .rst_n(rst_n),
    .ce(prior_ce),
    .we(prior_we),
    .addr(prior_addr),
    .wdata(mem_wdata[27:0]),
    .rdata(prior_rdata)
  );

  pmon_ram_256x32 u_rate_ram (
    .clk(clk),
    .rst_n(rst_n),
    .ce(rate_ce),
    .we(rate_we),
    .addr(rate_addr),
    .wdata(mem_wdata),
    .rdata(rate_rdata)
  );

endmodule
