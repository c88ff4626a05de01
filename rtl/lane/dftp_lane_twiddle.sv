// ----------------------------------------------------------------------------
// dftp_lane_twiddle.sv : twiddle tables and their host write path
// ----------------------------------------------------------------------------

module dftp_lane_twiddle (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        store_request,
  input  logic [8:0]  store_pointer,
  input  logic [63:0] store_data,
  output logic        stored,

  input  logic        engine_ce,
  input  logic [7:0]  engine_addr,
  input  logic        engine_twiddle_busy,
  output logic [63:0] rdata_a,
  output logic [63:0] rdata_b
);

  logic store;

  // ---------------------------------------------------------------------------
  // Store sequencing
  // ---------------------------------------------------------------------------

  // A store granted in the cycle of a start pulse is safe: the engine raises
  // twiddle_busy in the next cycle and reads the tables two cycles later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store  <= 1'b0;
      stored <= 1'b0;
    end else begin
      store  <= store_request && !store && !stored && !engine_twiddle_busy;
      stored <= store;
    end
  end

  // ---------------------------------------------------------------------------
  // Tables
  // ---------------------------------------------------------------------------

  logic [7:0] addr;

  assign addr = store ? store_pointer[7:0] : engine_addr;

  dftp_ram_256x64 u_table_a (
    .clk   (clk),
    .ce    ((store && !store_pointer[8]) || engine_ce),
    .we    (store && !store_pointer[8]),
    .addr  (addr),
    .wdata (store_data),
    .rdata (rdata_a)
  );

  dftp_ram_256x64 u_table_b (
    .clk   (clk),
    .ce    ((store && store_pointer[8]) || engine_ce),
    .we    (store && store_pointer[8]),
    .addr  (addr),
    .wdata (store_data),
    .rdata (rdata_b)
  );

endmodule
