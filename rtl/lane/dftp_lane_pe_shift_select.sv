// ----------------------------------------------------------------------------
// dftp_lane_pe_shift_select.sv : stage and final shifts from a peak
// ----------------------------------------------------------------------------

module dftp_lane_pe_shift_select (
  input  logic        clk,
  input  logic [15:0] peak,
  input  logic [2:0]  radix,
  input  logic        twiddle_enable,
  output logic [4:0]  stage_shift,
  output logic [4:0]  final_shift
);

  // Largest peak that needs no shift
  logic [13:0] threshold;

  always_comb begin
    case ({radix, twiddle_enable})
      4'b010_0: threshold = 14'd16380;
      4'b010_1: threshold = 14'd11581;
      4'b011_0: threshold = 14'd8777;
      4'b011_1: threshold = 14'd7720;
      4'b100_0: threshold = 14'd8189;
      4'b100_1: threshold = 14'd5790;
      4'b101_0: threshold = 14'd5188;
      default:  threshold = 14'd4632;
    endcase
  end

  // fits[m] holds for shift m - 13
  logic [15:0] fits;

  for (genvar m = 0; m < 16; m++) begin : gen_fit
    if (m < 13) begin : gen_left
      assign fits[m] = ({peak, (13 - m)'(0)} <= (29 - m)'(threshold));
    end else begin : gen_right
      assign fits[m] = ((peak >> (m - 13)) <= 16'(threshold));
    end
  end

  // Leading zeros of the peak
  logic [4:0] leading;

  always_comb begin
    leading = 5'd16;
    for (int b = 0; b < 16; b++) begin
      if (peak[b]) begin
        leading = 5'(15 - b);
      end
    end
  end

  logic [15:0] fits_q;
  logic        zero_q;
  logic [4:0]  leading_q;

  always_ff @(posedge clk) begin
    fits_q <= fits;
    zero_q <= (peak == 16'd0);
    leading_q <= leading;
  end

  // First shift that fits
  logic [4:0] first;

  always_comb begin
    first = 5'd3;
    for (int m = 15; m >= 0; m--) begin
      if (fits_q[m]) begin
        first = 5'(m - 13);
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_shift <= zero_q ? 5'd0 : first;
    final_shift <= (zero_q || leading_q == 5'd0) ? 5'd0 : leading_q - 5'd1;
  end

endmodule
