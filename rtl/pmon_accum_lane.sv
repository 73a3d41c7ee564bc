module pmon_accum_lane
  import pmon_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [5:0]         sym_point,
  input  logic [9:0]         sym_err_i,
  input  logic [9:0]         sym_err_q,
  input  logic               symbol_valid,
  input  logic               drain,
  input  logic [5:0]         drain_point,
  input  logic               inject_arm,
  input  logic [5:0]         inject_point,
  output logic [COUNT_W-1:0] count,
  output logic [SUM_W-1:0]   sum_i,
  output logic [SUM_W-1:0]   sum_q,
  output logic [SQ_W-1:0]    sum_sq,
  output logic               poison,
  output logic [5:0]         point
);

  logic               lane_clk;
  logic               memory_rst_n;

  logic [5:0]         point_l0;
  logic signed [9:0]  err_i_l0;
  logic signed [9:0]  err_q_l0;
  logic               op_valid;
  logic [5:0]         op_point;
  logic signed [19:0] square_i;
  logic signed [19:0] square_q;
  logic [19:0]        square;
  logic               hit_l1;
  logic               hit_l2;

  logic               armed;
  logic [5:0]         armed_point;
  logic               fire;

  logic               valid_l1;
  logic               drain_l1;
  logic [5:0]         point_l1;
  logic signed [9:0]  err_i_l1;
  logic signed [9:0]  err_q_l1;
  logic [19:0]        square_l1;
  logic               inject_l1;
  logic               select_l2;
  logic               select_l3;
  logic               select_memory;

  logic [63:0]        read_a;
  logic [63:0]        read_b;
  logic               error_a;
  logic               error_b;
  logic [COUNT_W-1:0] operand_count;
  logic [SQ_W-1:0]    operand_sq;
  logic [SUM_W-1:0]   operand_i;
  logic [SUM_W-1:0]   operand_q;
  logic               operand_poison;

  logic               valid_l2;
  logic               drain_l2;
  logic [5:0]         point_l2;
  logic [COUNT_W-1:0] count_l2;
  logic [SQ_W-1:0]    sum_sq_l2;
  logic [SUM_W-1:0]   sum_i_l2;
  logic [SUM_W-1:0]   sum_q_l2;
  logic               poison_l2;

  logic [COUNT_W-1:0] count_l3;
  logic [SQ_W-1:0]    sum_sq_l3;
  logic [SUM_W-1:0]   sum_i_l3;
  logic [SUM_W-1:0]   sum_q_l3;
  logic               poison_l3;

  logic [62:0]        word_a;
  logic [62:0]        word_b;
  logic               parity_a;
  logic               parity_b;
  logic [63:0]        write_a;
  logic [63:0]        write_b;

  pmon_clock_gate u_clock_gate (
    .clk(clk),
    .enable(op_valid | valid_l1 | valid_l2),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .gclk(lane_clk)
  );

  // the falling-edge registers in the table wrappers are reset from this
  // register, because rst_n arrives late at the partition pins and would
  // have only half a cycle to reach them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_rst_n <= 1'b0;
    end else begin
      memory_rst_n <= 1'b1;
    end
  end

  // l0 input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      point_l0 <= '0;
      err_i_l0 <= '0;
      err_q_l0 <= '0;
    end else begin
      point_l0 <= sym_point;
      err_i_l0 <= sym_err_i;
      err_q_l0 <= sym_err_q;
    end
  end

  // l0 operation, square and forwarding compares
  assign op_valid = symbol_valid | drain;
  assign op_point = drain ? drain_point : point_l0;

  assign square_i = err_i_l0 * err_i_l0;
  assign square_q = err_q_l0 * err_q_l0;
  assign square = square_i + square_q;

  assign hit_l1 = valid_l1 & (op_point == point_l1);
  assign hit_l2 = valid_l2 & (op_point == point_l2);

  // error injection
  assign fire = armed & symbol_valid & (point_l0 == armed_point);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      armed_point <= '0;
    end else begin
      armed <= inject_arm | (armed & ~fire);
      if (inject_arm) begin
        armed_point <= inject_point;
      end
    end
  end

  // pipeline valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_l1 <= 1'b0;
      valid_l2 <= 1'b0;
    end else begin
      valid_l1 <= op_valid;
      valid_l2 <= valid_l1;
    end
  end

  // l1 register; a drain operation adds nothing, and a forwarded drain
  // selects no source, so its operand is zero
  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      drain_l1 <= 1'b0;
      point_l1 <= '0;
      err_i_l1 <= '0;
      err_q_l1 <= '0;
      square_l1 <= '0;
      inject_l1 <= 1'b0;
      select_l2 <= 1'b0;
      select_l3 <= 1'b0;
      select_memory <= 1'b0;
    end else begin
      drain_l1 <= drain;
      point_l1 <= op_point;
      err_i_l1 <= drain ? '0 : err_i_l0;
      err_q_l1 <= drain ? '0 : err_q_l0;
      square_l1 <= drain ? '0 : square;
      inject_l1 <= fire;
      select_l2 <= hit_l1 & ~drain_l1;
      select_l3 <= ~hit_l1 & hit_l2 & ~drain_l2;
      select_memory <= ~hit_l1 & ~hit_l2;
    end
  end

  // l1 operand from l2, l3 or the macros
  pmon_parity #(.WIDTH(64)) u_check_a (
    .data(read_a),
    .parity(error_a)
  );

  pmon_parity #(.WIDTH(64)) u_check_b (
    .data(read_b),
    .parity(error_b)
  );

  assign operand_count = ({COUNT_W{select_l2}} & count_l2)
                       | ({COUNT_W{select_l3}} & count_l3)
                       | ({COUNT_W{select_memory}} & read_a[20:0]);
  assign operand_sq = ({SQ_W{select_l2}} & sum_sq_l2)
                    | ({SQ_W{select_l3}} & sum_sq_l3)
                    | ({SQ_W{select_memory}} & read_a[60:21]);
  assign operand_i = ({SUM_W{select_l2}} & sum_i_l2)
                   | ({SUM_W{select_l3}} & sum_i_l3)
                   | ({SUM_W{select_memory}} & read_b[29:0]);
  assign operand_q = ({SUM_W{select_l2}} & sum_q_l2)
                   | ({SUM_W{select_l3}} & sum_q_l3)
                   | ({SUM_W{select_memory}} & read_b[59:30]);
  assign operand_poison = (select_l2 & poison_l2)
                        | (select_l3 & poison_l3)
                        | (select_memory & (error_a | error_b));

  // l2 register
  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      drain_l2 <= 1'b0;
      point_l2 <= '0;
      count_l2 <= '0;
      sum_sq_l2 <= '0;
      sum_i_l2 <= '0;
      sum_q_l2 <= '0;
      poison_l2 <= 1'b0;
    end else begin
      drain_l2 <= drain_l1;
      point_l2 <= point_l1;
      count_l2 <= operand_count + {{(COUNT_W-1){1'b0}}, ~drain_l1};
      sum_sq_l2 <= operand_sq + SQ_W'(square_l1);
      sum_i_l2 <= operand_i + SUM_W'(err_i_l1);
      sum_q_l2 <= operand_q + SUM_W'(err_q_l1);
      poison_l2 <= operand_poison | inject_l1;
    end
  end

  // l3 register
  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      count_l3 <= '0;
      sum_sq_l3 <= '0;
      sum_i_l3 <= '0;
      sum_q_l3 <= '0;
      poison_l3 <= 1'b0;
    end else begin
      count_l3 <= count_l2;
      sum_sq_l3 <= sum_sq_l2;
      sum_i_l3 <= sum_i_l2;
      sum_q_l3 <= sum_q_l2;
      poison_l3 <= poison_l2;
    end
  end

  // new words; a poisoned word is written with inverted parity and a
  // drain writes zero words with correct parity
  assign word_a = {2'b00, sum_sq_l2, count_l2};
  assign word_b = {3'b000, sum_q_l2, sum_i_l2};

  pmon_parity #(.WIDTH(63)) u_parity_a (
    .data(word_a),
    .parity(parity_a)
  );

  pmon_parity #(.WIDTH(63)) u_parity_b (
    .data(word_b),
    .parity(parity_b)
  );

  assign write_a = drain_l2 ? '0 : {parity_a ^ poison_l2, word_a};
  assign write_b = drain_l2 ? '0 : {parity_b ^ poison_l2, word_b};

  // lane table
  pmon_regfile_64x64 u_word_a (
    .clk(clk),
    .rst_n(memory_rst_n),
    .read_enable(op_valid),
    .read_address(op_point),
    .write_enable(valid_l2),
    .write_address(point_l2),
    .write_data(write_a),
    .read_data(read_a)
  );

  pmon_regfile_64x64 u_word_b (
    .clk(clk),
    .rst_n(memory_rst_n),
    .read_enable(op_valid),
    .read_address(op_point),
    .write_enable(valid_l2),
    .write_address(point_l2),
    .write_data(write_b),
    .read_data(read_b)
  );

  assign count = count_l2;
  assign sum_i = sum_i_l2;
  assign sum_q = sum_q_l2;
  assign sum_sq = sum_sq_l2;
  assign poison = poison_l2;
  assign point = point_l2;

endmodule
