// ----------------------------------------------------------------------------
// dftp_lane_engine_scatter.sv : output buffers and write-back words
// ----------------------------------------------------------------------------

module dftp_lane_engine_scatter #(
  parameter int PE_LATENCY       = 10,
  parameter int WRITE_DELAY      = 19,
  parameter int LAST_WRITE_DELAY = 17
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         pe_valid,
  input  logic         pe_buffer,
  input  logic         pe_slot,
  input  logic         pe_last,
  input  logic [159:0] pe_result,

  input  logic [1:0]   read_valid,
  input  logic         read_last,
  input  logic [3:0]   read_bank,
  input  logic [13:0]  read_address,
  input  logic [1:0]   read_buffer,
  input  logic [5:0]   read_leg,

  output logic [3:0]   write_enable,
  output logic [3:0]   write_lane,
  output logic [27:0]  write_address,
  output logic [127:0] write_word
);

  // --------------------------------------------------------------------------
  // Result tags through the PE
  // --------------------------------------------------------------------------

  logic       result_valid  [PE_LATENCY];
  logic       result_buffer [PE_LATENCY];
  logic       result_slot   [PE_LATENCY];
  logic       result_last   [PE_LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < PE_LATENCY; k++) begin
        result_valid[k] <= 1'b0;
      end
    end else begin
      result_valid[0] <= pe_valid;
      for (int k = 1; k < PE_LATENCY; k++) begin
        result_valid[k] <= result_valid[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    result_buffer[0] <= pe_buffer;
    result_slot[0]   <= pe_slot;
    result_last[0]   <= pe_last;
    for (int k = 1; k < PE_LATENCY; k++) begin
      result_buffer[k] <= result_buffer[k-1];
      result_slot[k]   <= result_slot[k-1];
      result_last[k]   <= result_last[k-1];
    end
  end

  // --------------------------------------------------------------------------
  // Output buffers
  // --------------------------------------------------------------------------

  logic        done_valid;
  logic        done_buffer;
  logic        done_slot;
  logic        done_last;
  logic [31:0] result [5];
  logic [63:0] output_word [2][5];

  assign done_valid  = result_valid[PE_LATENCY-1];
  assign done_buffer = result_buffer[PE_LATENCY-1];
  assign done_slot   = result_slot[PE_LATENCY-1];
  assign done_last   = result_last[PE_LATENCY-1];

  always_comb begin
    for (int n = 0; n < 5; n++) begin
      result[n] = pe_result[32*n+:32];
    end
  end

  // A last-stage butterfly fills two words, an earlier one half of each leg word.
  // Each half is stored through a constant select, because the SystemVerilog
  // front end of Yosys writes a variable part-select store as a negative-base
  // select, which Verilator reads as zero in the mutation netlist.
  always_ff @(posedge clk) begin
    if (done_valid) begin
      if (done_last) begin
        output_word[done_buffer][0] <= {result[1], result[0]};
        output_word[done_buffer][1] <= {result[3], result[2]};
      end else begin
        for (int n = 0; n < 5; n++) begin
          if (done_slot) begin
            output_word[done_buffer][n][63:32] <= result[n];
          end else begin
            output_word[done_buffer][n][31:0] <= result[n];
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write-back tags
  // --------------------------------------------------------------------------

  logic [1:0]  line_valid   [WRITE_DELAY-1];
  logic        line_last    [WRITE_DELAY-1];
  logic [3:0]  line_bank    [WRITE_DELAY-1];
  logic [13:0] line_address [WRITE_DELAY-1];
  logic [1:0]  line_buffer  [WRITE_DELAY-1];
  logic [5:0]  line_leg     [WRITE_DELAY-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < WRITE_DELAY - 1; k++) begin
        line_valid[k] <= '0;
      end
    end else begin
      line_valid[0] <= read_valid;
      for (int k = 1; k < WRITE_DELAY - 1; k++) begin
        line_valid[k] <= line_valid[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    line_last[0]    <= read_last;
    line_bank[0]    <= read_bank;
    line_address[0] <= read_address;
    line_buffer[0]  <= read_buffer;
    line_leg[0]     <= read_leg;
    for (int k = 1; k < WRITE_DELAY - 1; k++) begin
      line_last[k]    <= line_last[k-1];
      line_bank[k]    <= line_bank[k-1];
      line_address[k] <= line_address[k-1];
      line_buffer[k]  <= line_buffer[k-1];
      line_leg[k]     <= line_leg[k-1];
    end
  end

  // Stage gaps keep last-stage words at the short tap apart from earlier words
  // at the long tap. The tap and the bank steering are chosen one cycle ahead
  // and registered, so the output buffer multiplexers start from flops.
  logic        tap_short;
  logic [1:0]  tap_valid;
  logic [3:0]  tap_bank;
  logic [13:0] tap_address;
  logic [1:0]  tap_buffer;
  logic [5:0]  tap_leg;

  assign tap_short = line_valid[LAST_WRITE_DELAY-2] != '0 && line_last[LAST_WRITE_DELAY-2];

  always_comb begin
    if (tap_short) begin
      tap_valid   = line_valid[LAST_WRITE_DELAY-2];
      tap_bank    = line_bank[LAST_WRITE_DELAY-2];
      tap_address = line_address[LAST_WRITE_DELAY-2];
    end else begin
      tap_valid   = line_last[WRITE_DELAY-2] ? 2'b00 : line_valid[WRITE_DELAY-2];
      tap_bank    = line_bank[WRITE_DELAY-2];
      tap_address = line_address[WRITE_DELAY-2];
    end
  end

  // Registers start at random values in simulation, and the reset takes a few
  // cycles to arrive here, so the check waits for a reset to be seen. The
  // flag feeds only the check, so synthesis removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(tap_valid == 2'b11 && tap_bank[1:0] == tap_bank[3:2]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        write_enable[b] <= (tap_valid[0] && tap_bank[1:0] == 2'(b)) || (tap_valid[1] && tap_bank[3:2] == 2'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      write_lane[b]           <= !(tap_valid[0] && tap_bank[1:0] == 2'(b));
      write_address[7*b+:7]   <= tap_valid[0] && tap_bank[1:0] == 2'(b) ? tap_address[6:0] : tap_address[13:7];
    end
    tap_buffer <= tap_short ? line_buffer[LAST_WRITE_DELAY-2] : line_buffer[WRITE_DELAY-2];
    tap_leg    <= tap_short ? line_leg[LAST_WRITE_DELAY-2] : line_leg[WRITE_DELAY-2];
  end

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      write_word[64*l+:64] = output_word[tap_buffer[l]][tap_leg[3*l+:3]];
    end
  end

endmodule
