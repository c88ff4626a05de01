// ----------------------------------------------------------------------------
// dftp_lane_pe_product_sum.sv : rounded sum of two Booth-coded products
// ----------------------------------------------------------------------------

module dftp_lane_pe_product_sum (
  input  logic               clk,
  input  logic signed [15:0] first,
  input  logic [7:0]         first_one,
  input  logic [7:0]         first_two,
  input  logic [7:0]         first_negative,
  input  logic signed [15:0] second,
  input  logic [7:0]         second_one,
  input  logic [7:0]         second_two,
  input  logic [7:0]         second_negative,
  output logic signed [15:0] result
);

  localparam int WIDTH = 30;
  localparam int DROP  = 14;

  // Sign corrections of the sixteen partial products plus the rounding half
  function automatic logic [WIDTH-1:0] correction();
    logic [WIDTH-1:0] sum;
    sum = WIDTH'(1) << (DROP - 1);
    for (int i = 0; i < 8; i++) begin
      sum = sum - (WIDTH'(2) << (16 + 2 * i));
    end
    return sum;
  endfunction

  // Partial products. Each row carries its sign bit inverted and the correction
  // row subtracts the weight of that bit, which replaces the sign extension.
  logic [18:0][WIDTH-1:0] rows;
  logic [WIDTH-1:0]       first_carry_in;
  logic [WIDTH-1:0]       second_carry_in;

  for (genvar i = 0; i < 8; i++) begin : gen_partial
    logic [16:0] first_select;
    logic [16:0] second_select;
    logic [16:0] first_row;
    logic [16:0] second_row;

    assign first_select = ({17{first_one[i]}} & {first[15], first})
                        | ({17{first_two[i]}} & {first, 1'b0});
    assign second_select = ({17{second_one[i]}} & {second[15], second})
                         | ({17{second_two[i]}} & {second, 1'b0});
    assign first_row = first_select ^ {17{first_negative[i]}};
    assign second_row = second_select ^ {17{second_negative[i]}};
    assign rows[i] = WIDTH'({~first_row[16], first_row[15:0]}) << (2 * i);
    assign rows[8+i] = WIDTH'({~second_row[16], second_row[15:0]}) << (2 * i);
    assign first_carry_in[2*i] = first_negative[i];
    assign first_carry_in[2*i+1] = 1'b0;
    assign second_carry_in[2*i] = second_negative[i];
    assign second_carry_in[2*i+1] = 1'b0;
  end

  assign first_carry_in[WIDTH-1:16] = '0;
  assign second_carry_in[WIDTH-1:16] = '0;
  assign rows[16] = first_carry_in;
  assign rows[17] = second_carry_in;
  assign rows[18] = correction();

  // Reduction to three rows
  logic [12:0][WIDTH-1:0] level1;
  logic [8:0][WIDTH-1:0]  level2;
  logic [5:0][WIDTH-1:0]  level3;
  logic [3:0][WIDTH-1:0]  level4;
  logic [2:0][WIDTH-1:0]  level5;

  dftp_lane_pe_csa_level #(.ROWS(19), .WIDTH(WIDTH)) u_level1 (.rows_in(rows),   .rows_out(level1));
  dftp_lane_pe_csa_level #(.ROWS(13), .WIDTH(WIDTH)) u_level2 (.rows_in(level1), .rows_out(level2));
  dftp_lane_pe_csa_level #(.ROWS(9),  .WIDTH(WIDTH)) u_level3 (.rows_in(level2), .rows_out(level3));
  dftp_lane_pe_csa_level #(.ROWS(6),  .WIDTH(WIDTH)) u_level4 (.rows_in(level3), .rows_out(level4));
  dftp_lane_pe_csa_level #(.ROWS(4),  .WIDTH(WIDTH)) u_level5 (.rows_in(level4), .rows_out(level5));

  logic [2:0][WIDTH-1:0] three_q;

  always_ff @(posedge clk) begin
    three_q <= level5;
  end

  // Reduction to two rows and carry out of the dropped bits
  logic [1:0][WIDTH-1:0] level6;
  logic [DROP:0]         low_sum;

  dftp_lane_pe_csa_level #(.ROWS(3), .WIDTH(WIDTH)) u_level6 (.rows_in(three_q), .rows_out(level6));

  assign low_sum = {1'b0, level6[0][DROP-1:0]} + {1'b0, level6[1][DROP-1:0]};

  logic [15:0] high_first_q;
  logic [15:0] high_second_q;
  logic        carry_q;

  always_ff @(posedge clk) begin
    high_first_q <= level6[0][WIDTH-1:DROP];
    high_second_q <= level6[1][WIDTH-1:DROP];
    carry_q <= low_sum[DROP];
  end

  // High half
  /* verilator lint_off UNUSEDSIGNAL */
  // Bit 0 only produces the carry-in.
  logic [16:0] high_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign high_sum = {high_first_q, 1'b1} + {high_second_q, carry_q};

  always_ff @(posedge clk) begin
    result <= high_sum[16:1];
  end

endmodule
