// ----------------------------------------------------------------------------
// dftp_lane_engine_twiddle.sv : twiddle exponent to folded table address
// ----------------------------------------------------------------------------

module dftp_lane_engine_twiddle (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [7:0]  quarter,
  input  logic [6:0]  stride,
  input  logic [7:0]  base,

  input  logic        exponent_valid,
  input  logic [8:0]  exponent,

  output logic        twiddle_ce,
  output logic [7:0]  twiddle_addr,
  input  logic [63:0] twiddle_rdata_a,
  input  logic [63:0] twiddle_rdata_b,

  output logic        word_valid,
  output logic [63:0] word_a,
  output logic [63:0] word_b,
  output logic [1:0]  word_quarter,
  output logic        word_fold
);

  // --------------------------------------------------------------------------
  // Region constants
  // --------------------------------------------------------------------------

  logic [7:0] quarter_q;
  logic [6:0] stride_q;
  logic [7:0] base_q;
  logic [3:0] init;
  logic [9:0] region_quarter;

  always_ff @(posedge clk) begin
    if (load) begin
      quarter_q <= quarter;
      stride_q  <= stride;
      base_q    <= base;
    end
  end

  // The region quarter N_b/4 = t x N/4 passes the address multiplier once
  // after the load, before the first exponent arrives.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init <= '0;
    end else begin
      init <= {init[2:0], load};
    end
  end

  // --------------------------------------------------------------------------
  // Quadrant reduction
  // --------------------------------------------------------------------------

  logic       reduce_valid;
  logic [7:0] remainder;
  logic       quadrant;
  logic       above;

  assign above = exponent >= {1'b0, quarter_q};

  always_ff @(posedge clk) begin
    if (init[0]) begin
      remainder <= quarter_q;
    end else begin
      remainder <= above ? 8'(exponent - {1'b0, quarter_q}) : exponent[7:0];
    end
    quadrant <= above;
  end

  // --------------------------------------------------------------------------
  // Stride multiply
  // --------------------------------------------------------------------------

  logic        product_valid;
  logic        product_quadrant;
  logic [11:0] product_low;
  logic [10:0] product_high;
  logic        index_valid;
  logic        index_quadrant;
  logic [9:0]  index;

  always_ff @(posedge clk) begin
    product_low      <= remainder * stride_q[3:0];
    product_high     <= remainder * stride_q[6:4];
    product_quadrant <= quadrant;
    index            <= 10'(product_low + {product_high, 4'b0000});
    index_quadrant   <= product_quadrant;
  end

  always_ff @(posedge clk) begin
    if (init[3]) begin
      region_quarter <= index;
    end
  end

  // --------------------------------------------------------------------------
  // Fold and base
  // --------------------------------------------------------------------------

  logic       fold_valid;
  logic       fold;
  logic       fold_quadrant;
  logic [7:0] fold_word;
  logic       folded;

  assign folded = {index, 1'b0} > {1'b0, region_quarter};

  always_ff @(posedge clk) begin
    fold          <= folded;
    fold_quadrant <= index_quadrant;
    fold_word     <= folded ? 8'(region_quarter - index) : index[7:0];
    twiddle_addr  <= base_q + fold_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reduce_valid  <= 1'b0;
      product_valid <= 1'b0;
      index_valid   <= 1'b0;
      fold_valid    <= 1'b0;
      twiddle_ce    <= 1'b0;
    end else begin
      reduce_valid  <= exponent_valid;
      product_valid <= reduce_valid;
      index_valid   <= product_valid;
      fold_valid    <= index_valid;
      twiddle_ce    <= fold_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Table words to the PE, three cycles after the address
  // --------------------------------------------------------------------------

  logic [2:0] valid_line;
  logic [1:0] fold_line;
  logic [1:0] quadrant_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_line <= '0;
    end else begin
      valid_line <= {valid_line[1:0], fold_valid};
    end
  end

  always_ff @(posedge clk) begin
    fold_line     <= {fold_line[0], fold};
    quadrant_line <= {quadrant_line[0], fold_quadrant};
    word_fold     <= fold_line[1];
    word_quarter  <= {1'b0, quadrant_line[1]};
    word_a        <= twiddle_rdata_a;
    word_b        <= twiddle_rdata_b;
  end

  assign word_valid = valid_line[2];

endmodule
