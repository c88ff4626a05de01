// ----------------------------------------------------------------------------
// dftp_clock_gate.sv : integrated clock gate wrapper
// ----------------------------------------------------------------------------

module dftp_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset_n,
  input  logic scan_en,
  output logic gated_clk
);

  // The gate opens during reset so that every gated register sees its reset.
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable | ~reset_n),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
