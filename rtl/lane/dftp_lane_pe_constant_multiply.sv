// ----------------------------------------------------------------------------
// dftp_lane_pe_constant_multiply.sv : rounded product by a butterfly constant
// ----------------------------------------------------------------------------

module dftp_lane_pe_constant_multiply #(
  parameter int CONSTANT    = 1,
  parameter int INPUT_WIDTH = 18
) (
  input  logic                         clk,
  input  logic signed [INPUT_WIDTH-1:0] value,
  output logic signed [21:0]           product
);

  localparam int DROP        = 12;
  localparam int WIDTH       = DROP + 22;
  localparam int ROWS        = 7;

  // Canonical signed digit of the constant at one bit position
  function automatic int digit(input int position);
    int rest;
    int result;
    rest = CONSTANT;
    result = 0;
    for (int p = 0; p <= position; p++) begin
      if (rest % 2 == 0) begin
        result = 0;
      end else if (rest % 4 == 1) begin
        result = 1;
      end else begin
        result = -1;
      end
      rest = (rest - result) / 2;
    end
    return result;
  endfunction

  function automatic int row_index(input int position);
    int count;
    count = 0;
    for (int p = 0; p < position; p++) begin
      if (digit(p) != 0) begin
        count++;
      end
    end
    return count;
  endfunction

  // Sign corrections of the digit rows plus the rounding half
  function automatic logic [WIDTH-1:0] correction();
    logic [WIDTH-1:0] sum;
    sum = WIDTH'(1) << (DROP - 1);
    for (int p = 0; p < 16; p++) begin
      if (digit(p) != 0) begin
        sum = sum - (WIDTH'(1) << (INPUT_WIDTH - 1 + p));
      end
      if (digit(p) < 0) begin
        sum = sum + (WIDTH'(1) << p);
      end
    end
    return sum;
  endfunction

  localparam int DIGITS = row_index(16);

  // Digit rows with inverted sign bits, corrected in the constant row
  logic [ROWS-1:0][WIDTH-1:0] rows;
  logic [INPUT_WIDTH-1:0]     positive;
  logic [INPUT_WIDTH-1:0]     negative;

  assign positive = {~value[INPUT_WIDTH-1], value[INPUT_WIDTH-2:0]};
  assign negative = {value[INPUT_WIDTH-1], ~value[INPUT_WIDTH-2:0]};

  for (genvar p = 0; p < 16; p++) begin : gen_digit
    if (digit(p) > 0) begin : gen_positive
      assign rows[row_index(p)] = WIDTH'(positive) << p;
    end else if (digit(p) < 0) begin : gen_negative
      assign rows[row_index(p)] = WIDTH'(negative) << p;
    end
  end

  assign rows[DIGITS] = correction();

  for (genvar r = DIGITS + 1; r < ROWS; r++) begin : gen_empty
    assign rows[r] = '0;
  end

  // Carry-save reduction, 7 to 2 rows
  logic [4:0][WIDTH-1:0] level1;
  logic [3:0][WIDTH-1:0] level2;
  logic [2:0][WIDTH-1:0] level3;
  logic [1:0][WIDTH-1:0] level4;

  dftp_lane_pe_csa_level #(.ROWS(7), .WIDTH(WIDTH)) u_level1 (.rows_in(rows),   .rows_out(level1));
  dftp_lane_pe_csa_level #(.ROWS(5), .WIDTH(WIDTH)) u_level2 (.rows_in(level1), .rows_out(level2));
  dftp_lane_pe_csa_level #(.ROWS(4), .WIDTH(WIDTH)) u_level3 (.rows_in(level2), .rows_out(level3));
  dftp_lane_pe_csa_level #(.ROWS(3), .WIDTH(WIDTH)) u_level4 (.rows_in(level3), .rows_out(level4));

  // Carry out of the rounded-off bits
  logic [DROP:0] low_sum;

  assign low_sum = {1'b0, level4[0][DROP-1:0]} + {1'b0, level4[1][DROP-1:0]};

  logic [WIDTH-DROP-1:0] high_first_q;
  logic [WIDTH-DROP-1:0] high_second_q;
  logic                  carry_q;

  always_ff @(posedge clk) begin
    high_first_q <= level4[0][WIDTH-1:DROP];
    high_second_q <= level4[1][WIDTH-1:DROP];
    carry_q <= low_sum[DROP];
  end

  // High part
  /* verilator lint_off UNUSEDSIGNAL */
  // Bit 0 only produces the carry-in.
  logic [WIDTH-DROP:0] high_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign high_sum = {high_first_q, 1'b1} + {high_second_q, carry_q};

  always_ff @(posedge clk) begin
    product <= high_sum[WIDTH-DROP:1];
  end

endmodule
