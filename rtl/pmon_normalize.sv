module pmon_normalize #(
  parameter int WIDTH = 69,
  parameter int LENGTH_W = 7
) (
  input  logic [WIDTH-1:0]    value,
  output logic [LENGTH_W-1:0] length,
  output logic [15:0]         top
);

  localparam int INDEX_W = $clog2(WIDTH + 16);

  logic [WIDTH+15:0] padded;
  logic [INDEX_W-1:0] index;

  // bit length, zero for a zero value
  always_comb begin
    length = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (value[i]) begin
        length = LENGTH_W'(i + 1);
      end
    end
  end

  // the sixteen bits from the leading one down, zero filled
  assign padded = {value, 16'b0};
  assign index = INDEX_W'(length);
  assign top = padded[index +: 16];

endmodule
