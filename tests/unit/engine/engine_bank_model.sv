// ----------------------------------------------------------------------------
// engine_bank_model.sv : behavioral single-port SRAM for the engine test
// ----------------------------------------------------------------------------

module engine_bank_model #(
  parameter int WORDS = 128,
  parameter int BITS  = 64
) (
  input  logic                     clk,
  input  logic                     ce,
  input  logic                     we,
  input  logic [$clog2(WORDS)-1:0] addr,
  input  logic [BITS-1:0]          wdata,
  output logic [BITS-1:0]          rdata
);

  logic [BITS-1:0] memory [WORDS];

  // A write returns the old word, as the macro does
  always_ff @(posedge clk) begin
    if (ce) begin
      rdata <= memory[addr];
      if (we) begin
        memory[addr] <= wdata;
      end
    end
  end

endmodule
