module pmon_ring_snr (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,
  input  logic            start_pol,
  input  logic [9*56-1:0] ring_noise,
  input  logic [9*22-1:0] ring_weight,
  input  logic [8:0]      ring_seen,
  output logic            busy,
  output logic            idle_next,
  output logic            pol,
  output logic            ring_write,
  output logic [3:0]      ring_index,
  output logic [23:0]     ring_snr,
  output logic            ring_valid,
  output logic            eff_write,
  output logic [23:0]     snr_eff,
  output logic            no_valid_ring
);

  localparam int RINGS = 9;
  localparam logic [3:0] LAST_RING = 4'd8;
  localparam logic [4:0] LAST_STEP = 5'd24;

  localparam logic [3:0] IDLE = 4'd0;
  localparam logic [3:0] LOAD = 4'd1;
  localparam logic [3:0] SCALE = 4'd2;
  localparam logic [3:0] SCALE_ADD = 4'd3;
  localparam logic [3:0] RING_STEP = 4'd4;
  localparam logic [3:0] SUM = 4'd5;
  localparam logic [3:0] EFF_LOAD = 4'd6;
  localparam logic [3:0] EFF_STEP = 4'd7;
  localparam logic [3:0] EFF_DONE = 4'd8;
  localparam logic [3:0] SUM_ADD = 4'd9;

  logic [3:0]  state;
  logic [3:0]  ring;
  logic [4:0]  count;
  logic        saturated;
  logic        pending;
  logic [3:0]  pending_ring;
  logic        pending_valid;

  logic [55:0] remainder;
  logic [55:0] divisor_q;
  logic [24:0] quotient;
  logic [45:0] product;
  logic        product_ready;
  logic [45:0] weighted;
  logic [21:0] weight_total;
  logic [21:0] weight_ring;

  logic [15:0] ring_decode;
  logic [55:0] noise_select;
  logic [21:0] weight_select;
  logic        seen_select;
  logic        ring_ok;
  logic [3:0]  energy_upper;
  logic [5*29-1:0] scale_rows;
  logic [28:0] scale_sum;
  logic [28:0] scale_carry;
  logic [28:0] scale_sum_q;
  logic [28:0] scale_carry_q;
  logic [45:0] last_term;
  logic [56:0] trial;
  logic [55:0] difference;
  logic        quotient_bit;
  logic        write_pending;
  logic        accumulate;

  // bits 6 to 3 of the normalized ring energies 2, 10, 18, 26, 34, 50, 58, 74 and 98;
  // bit 1 is set in every one of them and bits 0 and 2 in none
  always_comb begin
    case (ring)
      4'd1: energy_upper = 4'd1;
      4'd2: energy_upper = 4'd2;
      4'd3: energy_upper = 4'd3;
      4'd4: energy_upper = 4'd4;
      4'd5: energy_upper = 4'd6;
      4'd6: energy_upper = 4'd7;
      4'd7: energy_upper = 4'd9;
      4'd8: energy_upper = 4'd12;
      default: energy_upper = 4'd0;
    endcase
  end

  assign ring_decode = 16'b1 << ring;

  always_comb begin
    noise_select = '0;
    weight_select = '0;
    seen_select = 1'b0;
    for (int r = 0; r < RINGS; r++) begin
      if (ring_decode[r]) begin
        noise_select = ring_noise[r*56 +: 56];
        weight_select = ring_weight[r*22 +: 22];
        seen_select = ring_seen[r];
      end
    end
  end

  assign ring_ok = seen_select && (weight_select != '0);

  // energy times weight in carry-save form
  assign scale_rows = {energy_upper[3] ? {1'b0, weight_ring, 6'b0} : 29'b0,
                       energy_upper[2] ? {2'b0, weight_ring, 5'b0} : 29'b0,
                       energy_upper[1] ? {3'b0, weight_ring, 4'b0} : 29'b0,
                       energy_upper[0] ? {4'b0, weight_ring, 3'b0} : 29'b0,
                       {6'b0, weight_ring, 1'b0}};

  pmon_compress #(
    .ROWS(5),
    .WIDTH(29)
  ) u_scale (
    .rows(scale_rows),
    .sum(scale_sum),
    .carry(scale_carry)
  );

  // serial restoring divider, one quotient bit per cycle; the quotient register also
  // shifts the low dividend bits in. The compare is kept apart from the subtract so that
  // the remainder select does not wait for the borrow of a 57-bit ripple.
  assign trial = {remainder, quotient[24]};
  assign quotient_bit = (trial >= {1'b0, divisor_q});
  assign difference = trial[55:0] - divisor_q;

  // a finished ring is written out in the next LOAD or SUM cycle, which also adds the last
  // quotient bit to the weight times SNR; the sum of those products follows a cycle later
  assign write_pending = pending && ((state == LOAD) || (state == SUM));
  assign accumulate = write_pending && pending_valid;
  assign last_term = (quotient[0] || saturated) ? {24'b0, weight_ring} : 46'b0;

  assign busy = (state != IDLE);
  assign idle_next = ((state == IDLE) && !start) || (state == EFF_DONE) ||
                     ((state == EFF_LOAD) && (weight_total == '0));
  assign ring_write = write_pending;
  assign ring_index = pending_ring;
  assign ring_valid = pending_valid;
  assign ring_snr = !pending_valid ? 24'b0 : saturated ? 24'hffffff : quotient[23:0];

  assign eff_write = ((state == EFF_LOAD) && (weight_total == '0)) || (state == EFF_DONE);
  assign no_valid_ring = (state == EFF_LOAD);
  assign snr_eff = (state == EFF_DONE) ? quotient[23:0] : 24'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      ring <= '0;
      count <= '0;
      pol <= 1'b0;
      saturated <= 1'b0;
      pending <= 1'b0;
      pending_ring <= '0;
      pending_valid <= 1'b0;
      product_ready <= 1'b0;
    end else begin
      product_ready <= accumulate;
      case (state)
        IDLE: begin
          if (start) begin
            state <= LOAD;
            ring <= '0;
            pol <= start_pol;
            pending <= 1'b0;
          end
        end
        LOAD: begin
          count <= '0;
          if (ring_ok) begin
            state <= SCALE;
            pending <= 1'b0;
          end else begin
            pending <= 1'b1;
            pending_ring <= ring;
            pending_valid <= 1'b0;
            if (ring == LAST_RING) begin
              state <= SUM;
            end else begin
              ring <= ring + 4'd1;
            end
          end
        end
        RING_STEP: begin
          count <= count + 5'd1;
          if (count == '0) begin
            saturated <= quotient_bit;
          end
          if (count == LAST_STEP) begin
            pending <= 1'b1;
            pending_ring <= ring;
            pending_valid <= 1'b1;
            if (ring == LAST_RING) begin
              state <= SUM;
            end else begin
              ring <= ring + 4'd1;
              state <= LOAD;
            end
          end
        end
        SCALE: begin
          state <= SCALE_ADD;
        end
        SCALE_ADD: begin
          state <= RING_STEP;
        end
        SUM: begin
          pending <= 1'b0;
          state <= SUM_ADD;
        end
        SUM_ADD: begin
          state <= EFF_LOAD;
        end
        EFF_LOAD: begin
          count <= '0;
          state <= (weight_total == '0) ? IDLE : EFF_STEP;
        end
        EFF_STEP: begin
          count <= count + 5'd1;
          if (count == LAST_STEP) begin
            state <= EFF_DONE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ring sums, cleared while the engine is idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weighted <= '0;
      weight_total <= '0;
    end else if (state == IDLE) begin
      weighted <= '0;
      weight_total <= '0;
    end else begin
      if (accumulate) begin
        weight_total <= weight_total + weight_ring;
      end
      if (product_ready) begin
        weighted <= weighted + product;
      end
    end
  end

  // qualified by state
  always_ff @(posedge clk) begin
    if (state == LOAD) begin
      divisor_q <= noise_select;
      weight_ring <= weight_select;
    end else if (state == SCALE) begin
      scale_sum_q <= scale_sum;
      scale_carry_q <= scale_carry;
    end

    if (state == SCALE_ADD) begin
      remainder <= {24'b0, scale_sum_q + scale_carry_q, 3'b000};
      quotient <= '0;
    end else if (state == EFF_LOAD) begin
      remainder <= {35'b0, weighted[45:25]};
      divisor_q <= {34'b0, weight_total};
      quotient <= weighted[24:0];
    end else if ((state == RING_STEP) || (state == EFF_STEP)) begin
      remainder <= quotient_bit ? difference : trial[55:0];
      quotient <= {quotient[23:0], quotient_bit};
    end

    // weight times SNR, most significant quotient bit first, one cycle behind the divider;
    // bit 24 only flags saturation
    if (state == SCALE_ADD) begin
      product <= '0;
    end else if ((state == RING_STEP) && (count > 5'd1)) begin
      product <= {product[44:0], 1'b0} + ((quotient[0] || saturated) ? {24'b0, weight_ring} : 46'b0);
    end else if (accumulate) begin
      product <= {product[44:0], 1'b0} + last_term;
    end
  end

endmodule
