// ----------------------------------------------------------------------------
// dftp_lane_mapper.sv : output index to subcarrier mapper
// ----------------------------------------------------------------------------

module dftp_lane_mapper (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        token_valid,
  input  logic        token_data,
  input  logic        token_buffer,
  input  logic        token_eos,
  output logic        token_pop,
  input  logic [1:0]  buffer_mapping,
  input  logic [9:0]  map_size,
  input  logic [1:0]  map_comb,
  input  logic [11:0] map_first,
  input  logic [4:0]  map_shift,
  output logic        release_buffer,
  output logic        release_index,

  input  logic        grant,
  input  logic        grant_buffer,
  input  logic        tx_credit,

  output logic        read_valid,
  output logic        read_buffer,
  output logic [1:0]  read_bank,
  output logic [6:0]  read_address,
  output logic        data_buffer,
  output logic [1:0]  data_bank,
  input  logic [63:0] read_data,

  output logic        tx_valid,
  output logic [2:0]  tx_dest,
  output logic [41:0] tx_word,
  output logic        symbol_end
);

  typedef enum logic [1:0] {
    IDLE,
    START,
    SETTLE,
    RUN
  } mapper_state_t;

  mapper_state_t state;
  logic          granted;
  logic          grid_buffer;
  logic [5:0]    credits;
  logic [9:0]    remaining;
  logic          block_eos;
  logic [4:0]    block_shift;
  logic [11:0]   next_base;
  logic [2:0]    next_step;

  logic          token_block;
  logic          token_symbol_end;
  logic          begin_block;
  logic          end_symbol_only;
  logic          issue;
  logic          issue_last;

  logic          first_pending;

  logic          address_start;
  logic          address_half;

  // ---------------------------------------------------------------------------
  // Block sequencing
  // ---------------------------------------------------------------------------

  // The head token is judged one cycle ahead, so that the decision to begin a
  // block leaves the token queue from registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_block      <= 1'b0;
      token_symbol_end <= 1'b0;
    end else begin
      token_block      <= token_valid && !token_pop && token_data && buffer_mapping[token_buffer];
      token_symbol_end <= token_valid && !token_pop && !token_data;
    end
  end

  assign begin_block     = state == IDLE && granted && token_block;
  assign end_symbol_only = state == IDLE && granted && token_symbol_end;
  assign issue           = state == RUN && remaining != '0 && (credits != '0 || tx_credit);
  assign issue_last      = issue && remaining == 10'd1;
  assign token_pop       = issue_last || end_symbol_only;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      granted       <= 1'b0;
      grid_buffer   <= 1'b0;
      credits       <= '0;
      remaining     <= '0;
      address_start <= 1'b0;
    end else begin
      address_start <= begin_block;
      case (state)
        IDLE: begin
          if (begin_block) begin
            state     <= START;
            remaining <= map_size;
          end
        end
        START: begin
          state <= SETTLE;
        end
        SETTLE: begin
          state <= RUN;
        end
        RUN: begin
          if (issue_last) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
      if (issue) begin
        remaining <= remaining - 1'b1;
      end
      credits <= credits + 6'(tx_credit) - 6'(issue);
      if ((issue_last && block_eos) || end_symbol_only) begin
        granted <= 1'b0;
      end else if (grant) begin
        granted     <= 1'b1;
        grid_buffer <= grant_buffer;
      end
    end
  end

  // Subcarrier of output 0 and the comb step
  always_ff @(posedge clk) begin
    if (begin_block) begin
      read_buffer <= token_buffer;
      block_eos   <= token_eos;
      block_shift <= map_shift;
      next_base   <= map_first;
      next_step   <= map_comb == 2'd0 ? 3'd1 : map_comb == 2'd1 ? 3'd2 : 3'd4;
    end
  end

  // ---------------------------------------------------------------------------
  // Output address, ascending k
  // ---------------------------------------------------------------------------

  // The remaining count holds the block size while the start pulse is high.
  // The first step comes two cycles after the start pulse, because the
  // generator forms its location steps in the cycle after the start.
  dftp_lane_output_address u_output_address (
    .clk     (clk),
    .start   (address_start),
    .size    (remaining),
    .step    (read_valid),
    .bank    (read_bank),
    .address (read_address),
    .half    (address_half)
  );

  // ---------------------------------------------------------------------------
  // Read issue
  // ---------------------------------------------------------------------------

  // The issue drives the bank enable in its own cycle and a returned credit is
  // used in the cycle after its input register, to keep the crossbar credit
  // loop within the depth of the queue at the top.
  assign read_valid = issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_pending  <= 1'b0;
      release_buffer <= 1'b0;
    end else begin
      if (begin_block) begin
        first_pending <= 1'b1;
      end else if (issue) begin
        first_pending <= 1'b0;
      end
      release_buffer <= issue_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Output pipeline
  // ---------------------------------------------------------------------------

  logic        data_valid;
  logic        data_half;
  logic        data_eos;
  logic        data_first;
  logic [4:0]  data_shift;

  logic        sample_valid;
  logic        sample_eos;
  logic        sample_first;
  logic [4:0]  sample_shift;
  logic [31:0] sample;

  logic        shifted_valid;
  logic        shifted_eos;
  logic        shifted_first;
  logic [31:0] shifted;

  logic        scaled_valid;
  logic        scaled_eos;
  logic        scaled_first;
  logic [31:0] scaled;

  logic        sent_eos;
  logic [11:0] subcarrier;
  logic [11:0] next_subcarrier;
  logic [11:0] current_subcarrier;
  logic [2:0]  current_step;
  logic [2:0]  step;

  // Read data of the bank and half addressed in the previous cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid   <= 1'b0;
      data_eos     <= 1'b0;
      sample_valid <= 1'b0;
      sample_eos   <= 1'b0;
    end else begin
      data_valid   <= issue;
      data_eos     <= (issue_last && block_eos) || end_symbol_only;
      sample_valid <= data_valid;
      sample_eos   <= data_eos;
    end
  end

  always_ff @(posedge clk) begin
    data_buffer  <= read_buffer;
    data_bank    <= read_bank;
    data_half    <= address_half;
    data_first   <= issue && first_pending;
    data_shift   <= block_shift;
    sample       <= data_half ? read_data[63:32] : read_data[31:0];
    sample_first <= data_first;
    sample_shift <= data_shift;
  end

  // Final normalization shift, a stage of its own
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shifted_valid <= 1'b0;
      shifted_eos   <= 1'b0;
    end else begin
      shifted_valid <= sample_valid;
      shifted_eos   <= sample_eos;
    end
  end

  always_ff @(posedge clk) begin
    shifted_first <= sample_first;
    shifted       <= {16'(sample[31:16] << sample_shift), 16'(sample[15:0] << sample_shift)};
  end

  // Output stage, free for a two-stage gain multiply ahead of the port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
      scaled_eos   <= 1'b0;
    end else begin
      scaled_valid <= shifted_valid;
      scaled_eos   <= shifted_eos;
    end
  end

  always_ff @(posedge clk) begin
    scaled_first <= shifted_first;
    scaled       <= shifted;
  end

  // ---------------------------------------------------------------------------
  // Subcarrier and crossbar word
  // ---------------------------------------------------------------------------

  assign current_subcarrier = scaled_first ? next_base : subcarrier;
  assign current_step       = scaled_first ? next_step : step;
  assign next_subcarrier    = current_subcarrier + 12'(current_step);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid   <= 1'b0;
      sent_eos   <= 1'b0;
      symbol_end <= 1'b0;
    end else begin
      tx_valid   <= scaled_valid;
      sent_eos   <= scaled_eos;
      symbol_end <= sent_eos;
    end
  end

  always_ff @(posedge clk) begin
    if (scaled_valid) begin
      subcarrier <= next_subcarrier;
      step       <= current_step;
      tx_dest    <= current_subcarrier[2:0];
      tx_word    <= {grid_buffer, current_subcarrier[11:4], current_subcarrier[3], scaled};
    end
  end

  // The buffer is released in the cycle after its last read
  assign release_index = data_buffer;

endmodule
