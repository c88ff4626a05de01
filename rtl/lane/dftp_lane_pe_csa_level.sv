// ----------------------------------------------------------------------------
// dftp_lane_pe_csa_level.sv : one level of 3:2 carry-save reduction
// ----------------------------------------------------------------------------

module dftp_lane_pe_csa_level #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 16
) (
  input  logic [ROWS-1:0][WIDTH-1:0]                rows_in,
  output logic [ROWS-ROWS/3*3+ROWS/3*2-1:0][WIDTH-1:0] rows_out
);

  localparam int GROUPS = ROWS / 3;
  localparam int SPARE  = ROWS - GROUPS * 3;

  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    logic [WIDTH-1:0] a;
    logic [WIDTH-1:0] b;
    logic [WIDTH-1:0] c;
    logic [WIDTH-2:0] majority;

    assign a = rows_in[3*g];
    assign b = rows_in[3*g+1];
    assign c = rows_in[3*g+2];
    assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
    assign rows_out[2*g] = a ^ b ^ c;
    assign rows_out[2*g+1] = {majority, 1'b0};
  end

  for (genvar s = 0; s < SPARE; s++) begin : gen_spare
    assign rows_out[GROUPS*2+s] = rows_in[GROUPS*3+s];
  end

endmodule
