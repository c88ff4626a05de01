// ----------------------------------------------------------------------------
// scan_shift_tb.sv : scan shift stimulus and capture
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module scan_shift_tb #(
  parameter int CHAINS = 8
);

  localparam int MAX_CYCLES = 65536;

  logic              clock;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [0:MAX_CYCLES-1];
  int                cycles;
  int                out_file;
  string             pattern_path;
  string             out_path;

  scan_dut dut (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Shift clock, 100 MHz
  // ---------------------------------------------------------------------------

  initial begin
    clock = 1'b0;
    forever begin
      #5000 clock = 1'b1;
      #5000 clock = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Shift and capture
  // ---------------------------------------------------------------------------

  // Inputs change at the falling edge and the outputs are sampled 1 ns before
  // the next rising edge, so that a lockup latch that is transparent while
  // the clock is low has settled when either is looked at.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) ||
        !$value$plusargs("pattern=%s", pattern_path) ||
        !$value$plusargs("out=%s", out_path)) begin
      $display("SCAN_FAIL missing +cycles, +pattern or +out");
      $finish;
    end
    if (cycles > MAX_CYCLES) begin
      $display("SCAN_FAIL %0d cycles exceed the pattern memory", cycles);
      $finish;
    end
    $readmemh(pattern_path, pattern, 0, cycles - 1);
    out_file = $fopen(out_path, "w");
    scan_in = '0;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      scan_in = pattern[cycle];
      #4000;
      $fwrite(out_file, "%h\n", scan_out);
    end

    $fclose(out_file);
    $display("SCAN_DONE %0d cycles", cycles);
    $finish;
  end

endmodule
