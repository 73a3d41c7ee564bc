module pmon_ring_weight (
  input  logic            clk,
  input  logic            pipe_clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            in_valid,
  input  logic            in_pol,
  input  logic            in_last,
  input  logic            in_point_valid,
  input  logic [15:0]     in_mantissa,
  input  logic [7:0]      in_exponent,
  input  logic [19:0]     prior_data,
  input  logic            copy,
  output logic            busy,
  output logic            last_done,
  output logic            last_pol,
  output logic [9*56-1:0] frozen_noise,
  output logic [9*22-1:0] frozen_weight,
  output logic [8:0]      frozen_seen
);

  localparam int RINGS = 9;

  logic [19:0] prior_q;

  // stage 16: prior times mantissa in carry-save form
  logic [16*32-1:0] product_rows;
  logic [31:0] product_sum;
  logic [31:0] product_carry;
  logic        valid_q;
  logic        last_q;
  logic        pol_q;
  logic        take_q;
  logic [31:0] product_sum_q;
  logic [31:0] product_carry_q;
  logic [7:0]  shift_q;
  logic [3:0]  ring_q;
  logic [15:0] weight_q;

  // stage 17: term floor(p*m*2**(x-8)) modulo 2**56, ring operands read
  logic [8:0]  ring_decode;
  logic [31:0] product;
  logic [55:0] widened;
  logic [31:0] unused_fraction;
  logic        term_valid_q;
  logic        term_last_q;
  logic        term_pol_q;
  logic [8:0]  term_select_q;
  logic [55:0] term_q;
  logic [15:0] term_weight_q;
  logic        forward;
  logic [55:0] noise_read;
  logic [21:0] weight_read;

  // stage 18: ring accumulate
  logic        add_valid_q;
  logic        add_last_q;
  logic        add_pol_q;
  logic [8:0]  add_select_q;
  logic [55:0] add_term_q;
  logic [15:0] add_weight_q;
  logic [55:0] noise_operand_q;
  logic [21:0] weight_operand_q;
  logic [55:0] noise_sum;
  logic [21:0] weight_sum;
  logic [8:0]  seen;
  logic [8:0]  seen_pol;
  logic        frozen_clk;

  wire  [9*56-1:0] noise;
  wire  [9*22-1:0] weight;

  // prior word of the point in stage 15
  always_ff @(posedge pipe_clk) begin
    prior_q <= prior_data;
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      product_rows[i*32 +: 32] = in_mantissa[i] ? ({16'b0, prior_q[15:0]} << i) : 32'b0;
    end
  end

  pmon_compress #(
    .ROWS(16),
    .WIDTH(32)
  ) u_product (
    .rows(product_rows),
    .sum(product_sum),
    .carry(product_carry)
  );

  always_comb begin
    for (int r = 0; r < RINGS; r++) begin
      ring_decode[r] = (ring_q == r[3:0]);
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      last_q <= 1'b0;
      pol_q <= 1'b0;
      take_q <= 1'b0;
      term_valid_q <= 1'b0;
      term_last_q <= 1'b0;
      term_pol_q <= 1'b0;
      term_select_q <= '0;
      add_valid_q <= 1'b0;
      add_last_q <= 1'b0;
      add_pol_q <= 1'b0;
      add_select_q <= '0;
    end else begin
      valid_q <= in_valid;
      last_q <= in_valid & in_last;
      pol_q <= in_pol;
      take_q <= in_valid & in_point_valid & (prior_q[19:16] < 4'd9);
      term_valid_q <= valid_q;
      term_last_q <= last_q;
      term_pol_q <= pol_q;
      term_select_q <= {RINGS{take_q}} & ring_decode;
      add_valid_q <= term_valid_q;
      add_last_q <= term_last_q;
      add_pol_q <= term_pol_q;
      add_select_q <= term_select_q;
    end
  end

  // qualified by take_q and the select bits; shift_q is the exponent plus 24, in -26 to 94
  always_ff @(posedge pipe_clk) begin
    product_sum_q <= product_sum;
    product_carry_q <= product_carry;
    shift_q <= in_exponent + 8'd24;
    ring_q <= prior_q[19:16];
    weight_q <= prior_q[15:0];
    term_q <= shift_q[7] ? 56'b0 : widened;
    term_weight_q <= weight_q;
    add_term_q <= term_q;
    add_weight_q <= term_weight_q;
    noise_operand_q <= forward ? noise_sum : noise_read;
    weight_operand_q <= forward ? weight_sum : weight_read;
  end

  assign product = product_sum_q + product_carry_q;
  assign {widened, unused_fraction} = {56'b0, product} << shift_q[6:0];

  // operand read one cycle ahead of the add. A point on the ring that is being added takes
  // the sum instead, and a ring last touched by the other polarization counts as empty,
  // because the copy that empties the rings comes after the first points of the next pass.
  assign forward = (|(term_select_q & add_select_q)) && (term_pol_q == add_pol_q);

  always_comb begin
    noise_read = '0;
    weight_read = '0;
    for (int r = 0; r < RINGS; r++) begin
      if (term_select_q[r] && seen[r] && (seen_pol[r] == term_pol_q)) begin
        noise_read = noise[r*56 +: 56];
        weight_read = weight[r*22 +: 22];
      end
    end
  end

  assign noise_sum = noise_operand_q + add_term_q;
  assign weight_sum = weight_operand_q + {6'b0, add_weight_q};

  assign busy = valid_q | term_valid_q | add_valid_q;
  assign last_done = add_valid_q & add_last_q;
  assign last_pol = add_pol_q;

  // a copy to the frozen set empties the rings at the same edge
  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      seen <= '0;
      seen_pol <= '0;
    end else begin
      seen <= (seen & ~{RINGS{copy}}) | add_select_q;
      for (int r = 0; r < RINGS; r++) begin
        if (add_select_q[r]) begin
          seen_pol[r] <= add_pol_q;
        end
      end
    end
  end

  // each ring loads only when a point of it is added; qualified by seen
  for (genvar r = 0; r < RINGS; r++) begin : g_ring
    logic        ring_clk;
    logic [55:0] ring_noise_q;
    logic [21:0] ring_weight_q;

    pmon_clock_gate u_gate (
      .clk(clk),
      .enable(add_select_q[r]),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .gclk(ring_clk)
    );

    always_ff @(posedge ring_clk) begin
      ring_noise_q <= noise_sum;
      ring_weight_q <= weight_sum;
    end

    assign noise[r*56 +: 56] = ring_noise_q;
    assign weight[r*22 +: 22] = ring_weight_q;
  end

  // frozen copy for the ring SNR engine
  pmon_clock_gate u_frozen_gate (
    .clk(clk),
    .enable(copy),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .gclk(frozen_clk)
  );

  always_ff @(posedge frozen_clk) begin
    if (!rst_n) begin
      frozen_seen <= '0;
    end else begin
      frozen_seen <= seen;
    end
  end

  // qualified by frozen_seen
  always_ff @(posedge frozen_clk) begin
    frozen_noise <= noise;
    frozen_weight <= weight;
  end

endmodule
