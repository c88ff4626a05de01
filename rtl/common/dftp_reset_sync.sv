// ----------------------------------------------------------------------------
// dftp_reset_sync.sv : reset synchronizer with scan override
// ----------------------------------------------------------------------------

module dftp_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic rst_meta_n;
  logic rst_q;

  dftp_sync #(.WIDTH(1)) u_sync (
    .clk (clk),
    .d   (rst_async_n),
    .q   (rst_meta_n)
  );

  always_ff @(posedge clk) begin
    rst_q <= rst_meta_n;
  end

  // Test mode holds the reset inactive, so scan capture is never cleared.
  assign rst_sync_n = rst_q | scan_mode;

endmodule
