// ----------------------------------------------------------------------------
// dftp_lane_pe_twiddle_recode.sv : twiddle rotation, fold and Booth recoding
// ----------------------------------------------------------------------------

module dftp_lane_pe_twiddle_recode #(
  parameter int LEG = 1
) (
  input  logic [31:0] field,
  input  logic        enable,
  input  logic [1:0]  quarter,
  input  logic        fold,
  output logic [7:0]  real_one,
  output logic [7:0]  real_two,
  output logic [7:0]  real_negative,
  output logic [7:0]  imag_one,
  output logic [7:0]  imag_two,
  output logic [7:0]  imag_negative
);

  // Unity twiddle when disabled
  logic [15:0] field_i;
  logic [15:0] field_q;
  logic        folded;
  logic [1:0]  steps;
  logic [1:0]  turns;

  assign field_i = enable ? field[15:0] : 16'd16384;
  assign field_q = enable ? field[31:16] : 16'd0;
  assign folded = enable & fold;
  assign steps = quarter + {1'b0, folded};
  assign turns = enable ? steps * 2'(LEG) : 2'd0;

  // Rotation by (-j)^turns after the fold conjugation
  logic [15:0] real_operand;
  logic [15:0] imag_operand;
  logic        real_flip;
  logic        imag_flip;

  assign real_operand = turns[0] ? field_q : field_i;
  assign imag_operand = turns[0] ? field_i : field_q;
  assign real_flip = turns[1] ^ (turns[0] & folded);
  assign imag_flip = turns[1] ^ turns[0] ^ (~turns[0] & folded);

  // Radix-4 Booth digits, negated by the flip
  logic [16:0] real_bits;
  logic [16:0] imag_bits;

  assign real_bits = {real_operand, 1'b0};
  assign imag_bits = {imag_operand, 1'b0};

  for (genvar i = 0; i < 8; i++) begin : gen_digit
    assign real_one[i] = real_bits[2*i+1] ^ real_bits[2*i];
    assign real_two[i] = (real_bits[2*i+2] ^ real_bits[2*i+1]) & ~(real_bits[2*i+1] ^ real_bits[2*i]);
    assign real_negative[i] = real_bits[2*i+2] ^ real_flip;
    assign imag_one[i] = imag_bits[2*i+1] ^ imag_bits[2*i];
    assign imag_two[i] = (imag_bits[2*i+2] ^ imag_bits[2*i+1]) & ~(imag_bits[2*i+1] ^ imag_bits[2*i]);
    assign imag_negative[i] = imag_bits[2*i+2] ^ imag_flip;
  end

endmodule
