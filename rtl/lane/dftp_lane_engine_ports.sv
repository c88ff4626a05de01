// ----------------------------------------------------------------------------
// dftp_lane_engine_ports.sv : registered bank ports of the engine
// ----------------------------------------------------------------------------

module dftp_lane_engine_ports (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [1:0]   read_valid,
  input  logic [3:0]   read_bank,
  input  logic [13:0]  read_address,

  input  logic [3:0]   write_enable,
  input  logic [3:0]   write_lane,
  input  logic [27:0]  write_address,
  input  logic [127:0] write_word,

  output logic [3:0]   bank_ce,
  output logic [3:0]   bank_we,
  output logic [27:0]  bank_addr,
  output logic [255:0] bank_wdata
);

  // The schedule never reads and writes one bank in a cycle, so a bank takes
  // at most one of the two reads or one write.
  logic [3:0] read_hit [2];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int b = 0; b < 4; b++) begin
        read_hit[l][b] = read_valid[l] && read_bank[2*l+:2] == 2'(b);
      end
    end
  end

  // Registers start at random values in simulation, and the reset takes a few
  // cycles to arrive here, so the checks wait for a reset to be seen. The
  // flag feeds only the checks, so synthesis removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (((read_hit[0] | read_hit[1]) & write_enable) == '0);
      assert ((read_hit[0] & read_hit[1]) == '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      bank_ce <= read_hit[0] | read_hit[1] | write_enable;
      bank_we <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (write_enable[b]) begin
        bank_addr[7*b+:7] <= write_address[7*b+:7];
      end else if (read_hit[0][b]) begin
        bank_addr[7*b+:7] <= read_address[6:0];
      end else begin
        bank_addr[7*b+:7] <= read_address[13:7];
      end
      bank_wdata[64*b+:64] <= write_lane[b] ? write_word[127:64] : write_word[63:0];
    end
  end

endmodule
