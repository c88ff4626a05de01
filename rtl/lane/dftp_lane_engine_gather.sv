// ----------------------------------------------------------------------------
// dftp_lane_engine_gather.sv : bank permutation, group buffers, PE inputs
// ----------------------------------------------------------------------------

module dftp_lane_engine_gather (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [1:0]   read_valid,
  input  logic [3:0]   read_bank,
  input  logic [1:0]   read_buffer,
  input  logic [5:0]   read_leg,
  input  logic [255:0] bank_rdata,

  input  logic         select_valid,
  input  logic         select_buffer,
  input  logic         select_slot,
  input  logic         select_last,
  input  logic [2:0]   select_radix,

  output logic         pe_valid,
  output logic [2:0]   pe_radix,
  output logic [159:0] pe_samples,
  output logic         pe_buffer,
  output logic         pe_slot,
  output logic         pe_last
);

  // --------------------------------------------------------------------------
  // Read tags to the permutation stage
  // --------------------------------------------------------------------------

  // The tags leave the sequencer one cycle before the address reaches the
  // pins, and the data is registered two cycles after it. The group buffer
  // enables are decoded one cycle ahead of the data.
  logic [1:0] tag_valid  [2];
  logic [3:0] tag_bank   [3];
  logic [1:0] tag_buffer [2];
  logic [5:0] tag_leg    [2];
  logic [4:0] fill [2][2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid[0] <= '0;
      tag_valid[1] <= '0;
    end else begin
      tag_valid[0] <= read_valid;
      tag_valid[1] <= tag_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    tag_bank[0]   <= read_bank;
    tag_buffer[0] <= read_buffer;
    tag_leg[0]    <= read_leg;
    tag_bank[1]   <= tag_bank[0];
    tag_buffer[1] <= tag_buffer[0];
    tag_leg[1]    <= tag_leg[0];
    tag_bank[2]   <= tag_bank[1];
    for (int l = 0; l < 2; l++) begin
      for (int g = 0; g < 2; g++) begin
        for (int n = 0; n < 5; n++) begin
          fill[l][g][n] <= tag_valid[1][l] && tag_buffer[1][l] == g[0] && tag_leg[1][3*l+:3] == 3'(n);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // SRAM output register
  // --------------------------------------------------------------------------

  logic [63:0] bank_word [4];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      bank_word[b] <= bank_rdata[64*b+:64];
    end
  end

  // --------------------------------------------------------------------------
  // Bank to leg permutation
  // --------------------------------------------------------------------------

  logic [63:0] lane_word [2];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      lane_word[l] = bank_word[tag_bank[2][2*l+:2]];
    end
  end

  logic [63:0] group [2][5];

  always_ff @(posedge clk) begin
    for (int g = 0; g < 2; g++) begin
      for (int n = 0; n < 5; n++) begin
        if (fill[0][g][n]) begin
          group[g][n] <= lane_word[0];
        end else if (fill[1][g][n]) begin
          group[g][n] <= lane_word[1];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // PE input register
  // --------------------------------------------------------------------------

  logic [31:0] leg_sample [5];

  always_comb begin
    for (int n = 0; n < 5; n++) begin
      if (select_last) begin
        leg_sample[n] = n < 4 ? group[select_buffer][n/2][32*(n%2)+:32] : 32'd0;
      end else begin
        leg_sample[n] = group[select_buffer][n][32*select_slot+:32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pe_valid <= 1'b0;
    end else begin
      pe_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    pe_radix  <= select_radix;
    pe_buffer <= select_buffer;
    pe_slot   <= select_slot;
    pe_last   <= select_last;
    for (int n = 0; n < 5; n++) begin
      pe_samples[32*n+:32] <= leg_sample[n];
    end
  end

endmodule
