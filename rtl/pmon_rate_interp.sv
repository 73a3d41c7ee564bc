module pmon_rate_interp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [23:0] snr,
  input  logic        zero,
  input  logic [2:0]  entropy,
  input  logic [15:0] table_data,
  output logic        table_read,
  output logic [7:0]  table_address,
  output logic        busy,
  output logic        done,
  output logic [15:0] rate
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] PREPARE = 3'd7;
  localparam logic [2:0] READ_LOW = 3'd1;
  localparam logic [2:0] READ_HIGH = 3'd2;
  localparam logic [2:0] WAIT_HIGH = 3'd3;
  localparam logic [2:0] MULTIPLY = 3'd4;
  localparam logic [2:0] ADD = 3'd5;
  localparam logic [2:0] FINISH = 3'd6;

  logic [2:0]  step;
  logic [23:0] snr_q;
  logic        zero_q;
  logic [4:0]  index_q;
  logic [6:0]  fraction_q;
  logic [15:0] low_q;
  logic signed [16:0] difference_q;
  logic [15:0] correction;

  logic [4:0]  exponent;
  logic [30:0] padded;
  logic [12:0] log_snr;
  logic [10:0] position;
  logic [4:0]  index;
  logic [6:0]  fraction;
  logic signed [21:0] scaled;

  // piecewise-linear log2 of the SNR: exponent and the eight bits below the leading one
  always_comb begin
    exponent = '0;
    for (int i = 0; i < 24; i++) begin
      if (snr_q[i]) begin
        exponent = 5'(i);
      end
    end
  end

  assign padded = {snr_q[22:0], 8'b0};
  assign log_snr = (snr_q == '0) ? 13'd0 : {exponent, padded[exponent +: 8]};

  // clamp to the segment, 0 to 1984, and split into entry and fraction of 64
  always_comb begin
    if (log_snr < 13'd2048) begin
      position = '0;
    end else if (log_snr > 13'd4032) begin
      position = 11'd1984;
    end else begin
      position = log_snr[10:0];
    end
  end

  assign index = (position[10:6] == 5'd31) ? 5'd30 : position[10:6];
  assign fraction = {1'b0, position[5:0]} + ((position[10:6] == 5'd31) ? 7'd64 : 7'd0);

  // floor((r1 - r0) * fraction / 64), needed modulo 2**16 only
  assign scaled = difference_q * $signed({1'b0, fraction_q});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= IDLE;
    end else begin
      case (step)
        IDLE: step <= start ? PREPARE : IDLE;
        PREPARE: step <= READ_LOW;
        READ_LOW: step <= READ_HIGH;
        READ_HIGH: step <= WAIT_HIGH;
        WAIT_HIGH: step <= MULTIPLY;
        MULTIPLY: step <= ADD;
        ADD: step <= FINISH;
        default: step <= IDLE;
      endcase
    end
  end

  // qualified by step
  always_ff @(posedge clk) begin
    if (start) begin
      snr_q <= snr;
      zero_q <= zero;
    end
    if (step == PREPARE) begin
      index_q <= index;
      fraction_q <= fraction;
    end
    if (step == READ_HIGH) begin
      low_q <= table_data;
    end
    if (step == WAIT_HIGH) begin
      difference_q <= $signed({1'b0, table_data}) - $signed({1'b0, low_q});
    end
    if (step == MULTIPLY) begin
      correction <= scaled[21:6];
    end
    if (step == ADD) begin
      rate <= zero_q ? 16'b0 : low_q + correction;
    end
  end

  // table words are read one per cycle, the macro answers in the next cycle
  assign table_read = (step == READ_LOW) || (step == READ_HIGH);
  assign table_address = {entropy, index_q + ((step == READ_HIGH) ? 5'd1 : 5'd0)};

  assign busy = (step != IDLE);
  assign done = (step == FINISH);

endmodule
