// ----------------------------------------------------------------------------
// dftp_lane_pe_peak.sv : largest output component of a stage
// ----------------------------------------------------------------------------

module dftp_lane_pe_peak (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         valid,
  input  logic [4:0]   legs,
  input  logic [159:0] samples,
  output logic [15:0]  peak
);

  // A key of {one's complement magnitude, sign} orders values by magnitude and
  // avoids the negation carry. The carry is added once, after the maximum.
  function automatic logic [15:0] larger(input logic [15:0] a, input logic [15:0] b);
    return (a > b) ? a : b;
  endfunction

  logic [9:0][15:0] keys;

  for (genvar n = 0; n < 10; n++) begin : gen_key
    logic [15:0] component;

    assign component = samples[16*n+15:16*n];
    assign keys[n] = (valid && legs[n/2]) ? {component[14:0] ^ {15{component[15]}}, component[15]} : 16'd0;
  end

  // Maximum tree
  logic [4:0][15:0] level1_q;
  logic [2:0][15:0] level2_q;
  logic [1:0][15:0] level3_q;
  logic [15:0]      level4_q;
  logic [3:0]       valid_q;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 5; i++) begin
      level1_q[i] <= larger(keys[2*i], keys[2*i+1]);
    end
    level2_q[0] <= larger(level1_q[0], level1_q[1]);
    level2_q[1] <= larger(level1_q[2], level1_q[3]);
    level2_q[2] <= level1_q[4];
    level3_q[0] <= larger(level2_q[0], level2_q[1]);
    level3_q[1] <= level2_q[2];
    level4_q <= larger(level3_q[0], level3_q[1]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[2:0], valid};
    end
  end

  // Running maximum
  logic [15:0] largest_q;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      largest_q <= '0;
    end else if (valid_q[3]) begin
      largest_q <= larger(largest_q, level4_q);
    end
  end

  always_ff @(posedge clk) begin
    peak <= (largest_q >> 1) + 16'(largest_q[0]);
  end

endmodule
