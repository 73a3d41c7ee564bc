module pmon_parity #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] data,
  output logic             parity
);

  assign parity = ^data;

endmodule
