// ----------------------------------------------------------------------------
// dftp_xbar_arbiter.sv : round-robin arbiter and select of one grid partition
// ----------------------------------------------------------------------------

module dftp_xbar_arbiter (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [7:0]       request,
  input  logic [7:0][41:0] word,
  output logic [7:0]       grant,

  output logic             select_valid,
  output logic [41:0]      select_word
);

  logic [7:0]  priority_q;
  logic [7:0]  masked;
  logic        masked_any;
  logic [7:0]  masked_below;
  logic [7:0]  request_below;
  logic [7:0]  taken_below;
  logic [41:0] select;
  logic        select_valid_q;
  logic [41:0] select_word_q;

  // ---------------------------------------------------------------------------
  // Round-robin pick
  // ---------------------------------------------------------------------------

  // priority_q marks the sources above the last grant, which win first. The
  // lowest requester wins within the chosen set, and the bits above it are
  // the next priority, so no logic follows the grant except the select.
  assign masked     = request & priority_q;
  assign masked_any = (masked != 8'b0);

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      masked_below[s]  = |(masked & ((8'b1 << s) - 8'b1));
      request_below[s] = |(request & ((8'b1 << s) - 8'b1));
    end
  end

  assign taken_below = masked_any ? masked_below : request_below;
  assign grant       = (masked_any ? masked : request) & ~taken_below;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_q <= '0;
    end else if (request != 8'b0) begin
      priority_q <= taken_below;
    end
  end

  // ---------------------------------------------------------------------------
  // Word select
  // ---------------------------------------------------------------------------

  always_comb begin
    select = '0;
    for (int s = 0; s < 8; s++) begin
      select = select | (word[s] & {42{grant[s]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid_q <= 1'b0;
    end else begin
      select_valid_q <= (request != 8'b0);
    end
  end

  always_ff @(posedge clk) begin
    select_word_q <= select;
  end

  assign select_valid = select_valid_q;
  assign select_word  = select_word_q;

endmodule
