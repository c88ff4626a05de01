// ----------------------------------------------------------------------------
// dftp_readout.sv : gather of lane readout into the grid output
// ----------------------------------------------------------------------------

module dftp_readout (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [7:0]       lane_rdo_valid,
  input  logic [7:0][31:0] lane_rdo_data,

  output logic             grid_valid,
  output logic [255:0]     grid_data,
  output logic             readout_last
);

  logic [7:0]       return_valid_q;
  logic [7:0][31:0] return_data_q;
  logic [7:0]       east_valid_q;
  logic [7:0][31:0] east_data_q;
  logic             grid_valid_q;
  logic [255:0]     grid_data_q;
  logic [8:0]       word_index_q;

  // ---------------------------------------------------------------------------
  // Return registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid_q <= '0;
      east_valid_q   <= '0;
    end else begin
      return_valid_q <= lane_rdo_valid;
      east_valid_q   <= return_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    return_data_q <= lane_rdo_data;
    east_data_q   <= return_data_q;
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  // Every lane starts its readout in the same cycle, so a grid word is
  // complete when all eight lanes have delivered their subcarrier.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grid_valid_q <= 1'b0;
    end else begin
      grid_valid_q <= &east_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    grid_data_q <= east_data_q;
  end

  assign grid_valid = grid_valid_q;
  assign grid_data  = grid_data_q;

  // ---------------------------------------------------------------------------
  // Word count
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_index_q <= '0;
    end else if (grid_valid_q) begin
      word_index_q <= word_index_q + 1'b1;
    end
  end

  assign readout_last = grid_valid_q & (word_index_q == 9'd511);

endmodule
