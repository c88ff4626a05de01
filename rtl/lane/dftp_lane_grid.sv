// ----------------------------------------------------------------------------
// dftp_lane_grid.sv : grid banks, crossbar writes, readout and clearing
// ----------------------------------------------------------------------------

module dftp_lane_grid (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rx_valid,
  input  logic [41:0] rx_word,

  input  logic        readout_start,
  input  logic        readout_buffer,
  output logic        readout_valid,
  output logic [31:0] readout_data,
  output logic        readout_done,

  output logic        ready
);

  logic       clearing;
  logic [7:0] clear_row;

  logic       reading;
  logic [8:0] word;
  logic [3:0] read_select;
  logic [3:0] zero_select;
  logic [7:0] zero_row;
  logic       zero_last;
  logic [3:0] data_select;
  logic       finished;
  logic       begin_readout;

  logic [3:0][31:0] bank_rdata;

  // ---------------------------------------------------------------------------
  // Clearing after reset
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing  <= 1'b1;
      clear_row <= '0;
      ready     <= 1'b0;
    end else if (clearing) begin
      clear_row <= clear_row + 1'b1;
      if (clear_row == 8'hFF) begin
        clearing <= 1'b0;
        ready    <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Readout sequence
  // ---------------------------------------------------------------------------

  // Word w is read from bank 2b + w[0] at row w[8:1]. The same bank writes
  // zero to that row in the next cycle, while the other bank reads. The bank
  // selects are registered one-hot so that the pins see no decode.
  assign begin_readout = readout_start && !reading && zero_select == 4'd0 && ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading      <= 1'b0;
      read_select  <= '0;
      zero_select  <= '0;
      zero_last    <= 1'b0;
      data_select  <= '0;
      finished     <= 1'b0;
      readout_done <= 1'b0;
      word         <= '0;
    end else begin
      if (begin_readout) begin
        reading     <= 1'b1;
        word        <= '0;
        read_select <= readout_buffer ? 4'b0100 : 4'b0001;
      end else if (reading) begin
        word <= word + 1'b1;
        if (word == 9'h1FF) begin
          reading     <= 1'b0;
          read_select <= '0;
        end else begin
          read_select <= {read_select[2], read_select[3], read_select[0], read_select[1]};
        end
      end
      zero_select  <= read_select;
      zero_last    <= reading && word == 9'h1FF;
      data_select  <= read_select;
      finished     <= zero_last;
      readout_done <= finished;
    end
  end

  always_ff @(posedge clk) begin
    zero_row <= word[8:1];
  end

  // ---------------------------------------------------------------------------
  // Banks, p = {buffer, s[3]} at row s[11:4]
  // ---------------------------------------------------------------------------

  for (genvar p = 0; p < 4; p++) begin : g_bank
    logic       read_hit;
    logic       zero_hit;
    logic       write_hit;
    logic       ce;
    logic       we;
    logic [7:0] addr;
    logic [31:0] wdata;

    assign read_hit  = read_select[p];
    assign zero_hit  = zero_select[p];
    assign write_hit = rx_valid && rx_word[41] == 1'(p >> 1) && rx_word[32] == 1'(p);

    assign ce    = clearing || read_hit || zero_hit || write_hit;
    assign we    = clearing || zero_hit || (write_hit && !read_hit);
    assign addr  = clearing ? clear_row :
                   read_hit ? word[8:1] :
                   zero_hit ? zero_row  : rx_word[40:33];
    assign wdata = (clearing || zero_hit) ? 32'd0 : rx_word[31:0];

    dftp_ram_256x32 u_ram (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (wdata),
      .rdata (bank_rdata[p])
    );
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  logic [31:0] selected;

  always_comb begin
    selected = '0;
    for (int p = 0; p < 4; p++) begin
      if (data_select[p]) begin
        selected = selected | bank_rdata[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readout_valid <= 1'b0;
    end else begin
      readout_valid <= data_select != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    readout_data <= selected;
  end

endmodule
