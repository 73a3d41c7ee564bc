module pmon_window_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  // configuration
  input  logic        enable,
  input  logic [20:0] window_length,
  input  logic [2:0]  entropy_config,

  // partitions, through the hop registers
  output logic        close_x,
  output logic        close_y,

  // statistics pipeline
  output logic        discard_x,
  output logic        discard_y,
  output logic [2:0]  entropy,
  input  logic        pair_done,

  // status and register side
  output logic        running,
  output logic        pair_active,
  output logic        pair_idle
);

  logic [20:0] remaining;
  logic        window_end;
  logic        close_x_next;
  logic        y_pending;
  logic [5:0]  y_count;
  logic        close_y_next;
  logic [2:0]  entropy_active;

  // X closes at once when enable is set, then every window length
  // window_end is registered one cycle ahead, so that the close decision
  // and its wide fanout start from flops.
  assign close_x_next = enable & (~running | window_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      close_x <= 1'b0;
      remaining <= 21'd0;
      window_end <= 1'b0;
    end else begin
      running <= enable;
      close_x <= close_x_next;
      window_end <= running & ~close_x_next & (remaining == 21'd2);
      if (close_x_next) begin
        remaining <= window_length;
      end else if (running) begin
        remaining <= remaining - 21'd1;
      end
    end
  end

  // Y closes 64 cycles after each X close
  assign close_y_next = y_pending & (y_count == 6'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      y_pending <= 1'b0;
      y_count <= 6'd0;
      close_y <= 1'b0;
    end else begin
      close_y <= close_y_next;
      if (close_x_next) begin
        y_pending <= 1'b1;
        y_count <= 6'd63;
      end else if (y_pending) begin
        y_count <= y_count - 6'd1;
        if (close_y_next) begin
          y_pending <= 1'b0;
        end
      end
    end
  end

  // The entropy copied at a close belongs to the window that starts there,
  // and reaches the statistics pipeline for the pass at the next close.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entropy_active <= 3'd0;
      entropy <= 3'd0;
    end else if (close_x_next) begin
      entropy_active <= entropy_config;
      entropy <= entropy_active;
    end
  end

  // the pair started by enable is discarded
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_x <= 1'b0;
      discard_y <= 1'b0;
    end else begin
      if (close_x_next) begin
        discard_x <= ~running;
      end
      if (close_y_next) begin
        discard_y <= discard_x;
      end
    end
  end

  // pair in progress from the X close to pair_done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_active <= 1'b0;
    end else if (close_x_next) begin
      pair_active <= 1'b1;
    end else if (pair_done) begin
      pair_active <= 1'b0;
    end
  end

  assign pair_idle = ~pair_active & ~close_x_next;

endmodule
