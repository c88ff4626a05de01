// ----------------------------------------------------------------------------
// dftp_lane_output_address.sv : output index to bank, address and half
// ----------------------------------------------------------------------------

module dftp_lane_output_address (
  input  logic       clk,
  input  logic       start,
  input  logic [9:0] size,
  input  logic       step,
  output logic [1:0] bank,
  output logic [6:0] address,
  output logic       half
);

  // --------------------------------------------------------------------------
  // Digit radices and weights
  // --------------------------------------------------------------------------

  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0]  table_first;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [14:0] table_radix;
  logic [49:0] table_weight;

  dftp_lane_size_table u_size_table (
    .size   (size),
    .first  (table_first),
    .radix  (table_radix),
    .weight (table_weight)
  );

  logic [2:0] radix  [6];
  logic [9:0] weight [6];
  logic [9:0] length;

  always_ff @(posedge clk) begin
    if (start) begin
      for (int t = 0; t < 5; t++) begin
        radix[t]  <= table_radix[3*t+:3];
        weight[t] <= table_weight[10*t+:10];
      end
      radix[5]  <= 3'd4;
      weight[5] <= 10'd1;
      length    <= size;
    end
  end

  // Location step when positions 0 to j-1 wrap and position j counts up:
  // weight[j] + weight[j-1] - N, with weight[-1] = N. The result is taken
  // modulo 1024 because the location always stays inside the block.
  logic [9:0] delta [6];

  always_ff @(posedge clk) begin
    delta[0] <= weight[0];
    for (int j = 1; j < 6; j++) begin
      delta[j] <= weight[j] + weight[j-1] - length;
    end
  end

  // --------------------------------------------------------------------------
  // Output index in mixed radix, stage 1 digit fastest
  // --------------------------------------------------------------------------

  logic [2:0] digit [6];
  logic [9:0] location;

  logic [2:0] digit_next [6];
  logic       carry [7];
  logic [5:0] counts;
  logic [9:0] step_size;
  logic       pair_next;
  logic       side_next;

  always_comb begin
    carry[0] = 1'b1;
    for (int t = 0; t < 6; t++) begin
      counts[t] = 1'b0;
      if (!carry[t]) begin
        digit_next[t] = digit[t];
        carry[t+1]    = 1'b0;
      end else if (digit[t] == radix[t] - 3'd1) begin
        digit_next[t] = 3'd0;
        carry[t+1]    = 1'b1;
      end else begin
        digit_next[t] = digit[t] + 3'd1;
        carry[t+1]    = 1'b0;
        counts[t]     = 1'b1;
      end
    end
    step_size = '0;
    for (int t = 0; t < 6; t++) begin
      step_size = step_size | (delta[t] & {10{counts[t]}});
    end
    pair_next = 1'b0;
    side_next = digit_next[5][1];
    for (int t = 0; t < 5; t++) begin
      pair_next = pair_next ^ digit_next[t][0];
      side_next = side_next ^ digit_next[t][1];
    end
  end

  logic [9:0] location_next;

  assign location_next = location + step_size;

  always_ff @(posedge clk) begin
    if (start) begin
      for (int t = 0; t < 6; t++) begin
        digit[t] <= 3'd0;
      end
      location <= 10'd0;
      bank     <= 2'd0;
      address  <= 7'd0;
      half     <= 1'b0;
    end else if (step) begin
      for (int t = 0; t < 6; t++) begin
        digit[t] <= digit_next[t];
      end
      location <= location_next;
      bank     <= {pair_next, side_next};
      address  <= location_next[9:3];
      half     <= digit_next[5][0];
    end
  end

endmodule
