// ----------------------------------------------------------------------------
// dftp_lane_slot_address.sv : input word index to bank and address
// ----------------------------------------------------------------------------

module dftp_lane_slot_address (
  input  logic       clk,
  input  logic       start,
  input  logic [9:0] size,
  input  logic       step,
  output logic [1:0] bank,
  output logic [6:0] address
);

  // --------------------------------------------------------------------------
  // Digit radices
  // --------------------------------------------------------------------------

  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0]  table_first;
  logic [49:0] table_weight;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [14:0] table_radix;

  dftp_lane_size_table u_size_table (
    .size   (size),
    .first  (table_first),
    .radix  (table_radix),
    .weight (table_weight)
  );

  logic [2:0] radix [5];

  always_ff @(posedge clk) begin
    if (start) begin
      for (int t = 0; t < 5; t++) begin
        radix[t] <= table_radix[3*t+:3];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Word counter in mixed radix, position 4 fastest after the upper bit
  // --------------------------------------------------------------------------

  logic [2:0] digit [5];
  logic       upper;
  logic [8:0] word;

  logic [2:0] digit_next [5];
  logic       carry [6];
  logic       pair_next;
  logic       side_next;

  always_comb begin
    carry[5] = upper;
    for (int t = 4; t >= 0; t--) begin
      if (!carry[t+1]) begin
        digit_next[t] = digit[t];
        carry[t]      = 1'b0;
      end else if (digit[t] == radix[t] - 3'd1) begin
        digit_next[t] = 3'd0;
        carry[t]      = 1'b1;
      end else begin
        digit_next[t] = digit[t] + 3'd1;
        carry[t]      = 1'b0;
      end
    end
    pair_next = 1'b0;
    side_next = ~upper;
    for (int t = 0; t < 5; t++) begin
      pair_next = pair_next ^ digit_next[t][0];
      side_next = side_next ^ digit_next[t][1];
    end
  end

  logic [8:0] word_next;

  assign word_next = word + 9'd1;

  always_ff @(posedge clk) begin
    if (start) begin
      for (int t = 0; t < 5; t++) begin
        digit[t] <= 3'd0;
      end
      upper   <= 1'b0;
      word    <= 9'd0;
      bank    <= 2'd0;
      address <= 7'd0;
    end else if (step) begin
      for (int t = 0; t < 5; t++) begin
        digit[t] <= digit_next[t];
      end
      upper   <= ~upper;
      word    <= word_next;
      bank    <= {pair_next, side_next};
      address <= word_next[8:2];
    end
  end

endmodule
