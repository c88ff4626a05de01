// ----------------------------------------------------------------------------
// dftp_lane_input_writer.sv : block parser and transform buffer writer
// ----------------------------------------------------------------------------

module dftp_lane_input_writer #(
  parameter int QUEUE_DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             head_valid,
  input  logic             head_last,
  input  logic [31:0]      head_data,
  output logic             pop,
  output logic             credit_hold,

  input  logic [7:0]       desc_ok,
  input  logic [7:0][9:0]  desc_size,
  input  logic [7:0][1:0]  desc_comb,
  input  logic [7:0][11:0] desc_start,
  input  logic [7:0][11:0] desc_hop,
  input  logic [7:0][7:0]  desc_base,
  input  logic [7:0][6:0]  desc_stride,

  input  logic [1:0]       buffer_free,
  input  logic             engine_idle,
  input  logic             token_full,

  output logic             claim,
  output logic             claim_buffer,
  output logic [2:0]       claim_descriptor,
  output logic             claim_slot_odd,
  output logic [9:0]       claim_size,
  output logic [1:0]       claim_comb,
  output logic [11:0]      claim_start,
  output logic [11:0]      claim_hop,
  output logic [7:0]       claim_base,
  output logic [6:0]       claim_stride,

  output logic             reserve,
  output logic             end_valid,
  output logic             end_ok,
  output logic             end_error,
  output logic             end_eos,
  output logic             end_release,
  output logic             end_buffer,
  output logic [15:0]      end_peak,

  output logic             write_valid,
  output logic             write_buffer,
  output logic [1:0]       write_bank,
  output logic [6:0]       write_address,
  output logic [63:0]      write_data
);

  localparam logic [9:0] HOLD_WINDOW = 10'(QUEUE_DEPTH + 3);

  logic        beat_valid;
  logic        beat_last;
  logic [31:0] beat_data;
  logic [7:0]  beat_select;

  logic        in_block;
  logic        block_transform;
  logic        block_eos;
  logic        block_buffer;
  logic [9:0]  remaining;
  logic        odd_sample;
  logic        first_sample;

  logic [2:0]  header_descriptor;
  logic        header_slot_odd;
  logic        header_eos;
  logic        header_empty;
  logic        header_transform;
  logic        header_claims;

  logic        stall;
  logic        consume;
  logic        consume_header;
  logic        consume_sample;
  logic        store_sample;
  logic        store_even;
  logic        store_odd;

  logic        slot_start;
  logic [9:0]  slot_size;
  logic        slot_step;
  logic [1:0]  slot_bank;
  logic [6:0]  slot_address;

  logic        event_valid;
  logic        event_ok;
  logic        event_error;
  logic        event_eos;
  logic        event_release;
  logic        event_buffer;

  // ---------------------------------------------------------------------------
  // Beat register
  // ---------------------------------------------------------------------------

  assign header_descriptor = beat_data[2:0];
  assign header_slot_odd   = beat_data[3];
  assign header_eos        = beat_data[4];
  assign header_empty      = beat_data[5];
  assign header_transform  = (beat_select & desc_ok) != 8'd0 && !header_empty;
  assign header_claims     = header_transform && !beat_last;

  // Every header waits for a free buffer and every block end for a token slot.
  // Headers that will not claim the buffer wait as well, which keeps the
  // descriptor selection out of the queue pop.
  assign stall = (!in_block && buffer_free == 2'b00) || (beat_last && token_full);

  assign consume        = beat_valid && !stall;
  assign consume_header = consume && !in_block;
  assign consume_sample = consume && in_block;
  assign pop            = head_valid && (!beat_valid || consume);
  assign reserve        = consume && beat_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (pop) begin
      beat_valid <= 1'b1;
    end else if (consume) begin
      beat_valid <= 1'b0;
    end
  end

  // The descriptor index is also kept one-hot, for the descriptor selection
  always_ff @(posedge clk) begin
    if (pop) begin
      beat_last   <= head_last;
      beat_data   <= head_data;
      beat_select <= 8'b1 << head_data[2:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer claim and descriptor sampling
  // ---------------------------------------------------------------------------

  assign claim            = consume_header && header_claims;
  assign claim_buffer     = !buffer_free[0];
  assign claim_descriptor = header_descriptor;
  assign claim_slot_odd   = header_slot_odd;

  always_comb begin
    claim_size   = '0;
    claim_comb   = '0;
    claim_start  = '0;
    claim_hop    = '0;
    claim_base   = '0;
    claim_stride = '0;
    for (int d = 0; d < 8; d++) begin
      if (beat_select[d]) begin
        claim_size   = claim_size | desc_size[d];
        claim_comb   = claim_comb | desc_comb[d];
        claim_start  = claim_start | desc_start[d];
        claim_hop    = claim_hop | desc_hop[d];
        claim_base   = claim_base | desc_base[d];
        claim_stride = claim_stride | desc_stride[d];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Block state
  // ---------------------------------------------------------------------------

  assign store_sample = consume_sample && block_transform && remaining != '0;
  assign store_even   = store_sample && !odd_sample;
  assign store_odd    = store_sample && odd_sample;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_block        <= 1'b0;
      block_transform <= 1'b0;
      block_eos       <= 1'b0;
      block_buffer    <= 1'b0;
      remaining       <= '0;
      odd_sample      <= 1'b0;
      first_sample    <= 1'b0;
    end else begin
      if (consume_header) begin
        in_block        <= !beat_last;
        block_transform <= header_claims;
        block_eos       <= header_eos;
        block_buffer    <= claim_buffer;
        remaining       <= claim_size;
        odd_sample      <= 1'b0;
        first_sample    <= 1'b1;
      end else if (consume_sample) begin
        if (beat_last) begin
          in_block <= 1'b0;
        end
        if (store_sample) begin
          remaining    <= remaining - 1'b1;
          odd_sample   <= !odd_sample;
          first_sample <= 1'b0;
        end
      end
    end
  end

  // The credit of a block's last sample is withheld until the engine is idle.
  // The window is three beats wider than the queue to cover the beat
  // register and this register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_hold <= 1'b0;
    end else begin
      credit_hold <= in_block && block_transform && remaining <= HOLD_WINDOW && !engine_idle;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot address
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_start <= 1'b0;
      slot_step  <= 1'b0;
    end else begin
      slot_start <= claim;
      slot_step  <= store_odd;
    end
  end

  always_ff @(posedge clk) begin
    if (claim) begin
      slot_size <= claim_size;
    end
  end

  dftp_lane_slot_address u_slot_address (
    .clk     (clk),
    .start   (slot_start),
    .size    (slot_size),
    .step    (slot_step),
    .bank    (slot_bank),
    .address (slot_address)
  );

  // ---------------------------------------------------------------------------
  // Word packing and buffer write
  // ---------------------------------------------------------------------------

  logic        even_clk;
  logic        word_clk;
  logic [31:0] even_sample;

  dftp_clock_gate u_even_gate (
    .clk       (clk),
    .enable    (store_even),
    .reset_n   (1'b1),
    .scan_en   (scan_en),
    .gated_clk (even_clk)
  );

  dftp_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (store_odd),
    .reset_n   (1'b1),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge even_clk) begin
    even_sample <= beat_data;
  end

  always_ff @(posedge word_clk) begin
    write_data    <= {beat_data, even_sample};
    write_bank    <= slot_bank;
    write_address <= slot_address;
    write_buffer  <= block_buffer;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= store_odd;
    end
  end

  // ---------------------------------------------------------------------------
  // Input peak, largest |I| or |Q|
  // ---------------------------------------------------------------------------

  logic        magnitude_valid;
  logic        magnitude_first;
  logic [15:0] magnitude_i;
  logic [15:0] magnitude_q;
  logic        largest_valid;
  logic        largest_first;
  logic [15:0] largest;
  logic [15:0] peak;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
      largest_valid   <= 1'b0;
    end else begin
      magnitude_valid <= store_sample;
      largest_valid   <= magnitude_valid;
    end
  end

  // Magnitude of -32768 is 0x8000, which fits the unsigned 16-bit peak
  always_ff @(posedge clk) begin
    magnitude_first <= first_sample;
    magnitude_i     <= beat_data[15] ? 16'(~beat_data[15:0] + 1'b1) : beat_data[15:0];
    magnitude_q     <= beat_data[31] ? 16'(~beat_data[31:16] + 1'b1) : beat_data[31:16];
    largest_first   <= magnitude_first;
    largest         <= magnitude_i > magnitude_q ? magnitude_i : magnitude_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peak <= '0;
    end else if (largest_valid) begin
      if (largest_first || largest > peak) begin
        peak <= largest;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Block end events, aligned with the peak
  // ---------------------------------------------------------------------------

  always_comb begin
    event_valid   = reserve;
    event_ok      = 1'b0;
    event_error   = 1'b0;
    event_eos     = 1'b0;
    event_release = 1'b0;
    event_buffer  = block_buffer;
    if (!in_block) begin
      event_error = !header_empty;
      event_eos   = header_eos;
    end else begin
      event_ok      = block_transform && remaining == 10'd1;
      event_error   = !event_ok;
      event_eos     = block_eos;
      event_release = block_transform && !event_ok;
    end
  end

  logic [1:0] delay_valid;
  logic [1:0] delay_ok;
  logic [1:0] delay_error;
  logic [1:0] delay_eos;
  logic [1:0] delay_release;
  logic [1:0] delay_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= '0;
      end_valid   <= 1'b0;
    end else begin
      delay_valid <= {delay_valid[0], event_valid};
      end_valid   <= delay_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    delay_ok      <= {delay_ok[0], event_ok};
    delay_error   <= {delay_error[0], event_error};
    delay_eos     <= {delay_eos[0], event_eos};
    delay_release <= {delay_release[0], event_release};
    delay_buffer  <= {delay_buffer[0], event_buffer};
    end_ok        <= delay_ok[1];
    end_error     <= delay_error[1];
    end_eos       <= delay_eos[1];
    end_release   <= delay_release[1];
    end_buffer    <= delay_buffer[1];
  end

  assign end_peak = peak;

endmodule
