module pmon_compress #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS*WIDTH-1:0] rows,
  output logic [WIDTH-1:0]      sum,
  output logic [WIDTH-1:0]      carry
);

  // rows left after a number of levels of 3:2 counters
  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int l = 0; l < levels; l++) begin
      if (count > 2) begin
        count = (count / 3) * 2 + count % 3;
      end
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = (count / 3) * 2 + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // carry-save reduction modulo 2**WIDTH, groups of three adjacent rows per level
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int COUNT = rows_after(l);
    wire [COUNT*WIDTH-1:0] level_rows;

    if (l == 0) begin : g_input
      assign level_rows = rows;
    end else begin : g_reduce
      localparam int ABOVE = rows_after(l - 1);
      localparam int GROUPS = ABOVE / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [WIDTH-1:0] majority;

        assign a = g_level[l-1].level_rows[(3*g)*WIDTH +: WIDTH];
        assign b = g_level[l-1].level_rows[(3*g+1)*WIDTH +: WIDTH];
        assign c = g_level[l-1].level_rows[(3*g+2)*WIDTH +: WIDTH];
        assign majority = (a & b) | (a & c) | (b & c);
        assign level_rows[(2*g)*WIDTH +: WIDTH] = a ^ b ^ c;
        assign level_rows[(2*g+1)*WIDTH +: WIDTH] = majority << 1;
      end

      for (genvar k = 0; k < ABOVE - 3 * GROUPS; k++) begin : g_pass
        assign level_rows[(2*GROUPS+k)*WIDTH +: WIDTH] = g_level[l-1].level_rows[(3*GROUPS+k)*WIDTH +: WIDTH];
      end
    end
  end

  if (rows_after(LEVELS) == 2) begin : g_two
    assign sum = g_level[LEVELS].level_rows[0 +: WIDTH];
    assign carry = g_level[LEVELS].level_rows[WIDTH +: WIDTH];
  end else begin : g_one
    assign sum = g_level[LEVELS].level_rows[0 +: WIDTH];
    assign carry = '0;
  end

endmodule
