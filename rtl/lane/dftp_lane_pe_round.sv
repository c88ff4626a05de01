// ----------------------------------------------------------------------------
// dftp_lane_pe_round.sv : output sum with round-half-up right shift
// ----------------------------------------------------------------------------

module dftp_lane_pe_round (
  input  logic signed [21:0] first,
  input  logic signed [21:0] second,
  input  logic               subtract,
  input  logic [3:0]         half,
  input  logic [1:0]         shift,
  output logic signed [15:0] result
);

  // The rounding half (bit shift+1 of a value with two fractional bits) and
  // the subtraction carry join the sum through one explicit carry-save level,
  // so that the adder stays a two-operand prefix adder.
  logic [21:0] addend;
  logic [21:0] operand;
  logic [21:0] partial;
  logic [20:0] majority;

  assign addend = {17'd0, half, subtract};
  assign operand = second ^ {22{subtract}};
  assign partial = first ^ operand ^ addend;
  assign majority = (first[20:0] & operand[20:0]) | (first[20:0] & addend[20:0]) | (operand[20:0] & addend[20:0]);

  /* verilator lint_off UNUSEDSIGNAL */
  // The bits below the shift and the top guard bit are dropped by design.
  logic [21:0] sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sum = partial + {majority, 1'b0};
  assign result = shift[1] ? (shift[0] ? sum[20:5] : sum[19:4]) : (shift[0] ? sum[18:3] : sum[17:2]);

endmodule
