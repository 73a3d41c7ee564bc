module pmon_square #(
  parameter int WIDTH = 33,
  parameter int OUT_W = 67,
  parameter int EXTRA = 1
) (
  input  logic [WIDTH-1:0]       value,
  input  logic [EXTRA*OUT_W-1:0] extra,
  output logic [OUT_W-1:0]       sum,
  output logic [OUT_W-1:0]       carry
);

  // row i holds value[i] at bit 2i and value[i]&value[j] at bit i+j+1 for j > i; rows i and
  // i+HALF never overlap, so they share one packed row
  localparam int HALF = (WIDTH + 2) / 2;
  localparam int ROWS = HALF + EXTRA;

  logic [OUT_W-1:0]      row [0:WIDTH-1];
  logic [ROWS*OUT_W-1:0] packed_rows;

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      row[i] = '0;
      if (value[i]) begin
        row[i][2*i] = 1'b1;
        for (int j = 0; j < WIDTH; j++) begin
          if (j > i) begin
            row[i][i+j+1] = value[j];
          end
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < HALF; k++) begin
      if (k + HALF < WIDTH) begin
        packed_rows[k*OUT_W +: OUT_W] = row[k] | row[k+HALF];
      end else begin
        packed_rows[k*OUT_W +: OUT_W] = row[k];
      end
    end
    packed_rows[HALF*OUT_W +: EXTRA*OUT_W] = extra;
  end

  pmon_compress #(
    .ROWS(ROWS),
    .WIDTH(OUT_W)
  ) u_compress (
    .rows(packed_rows),
    .sum(sum),
    .carry(carry)
  );

endmodule
