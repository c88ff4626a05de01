// ----------------------------------------------------------------------------
// dftp_lane_buffer_control.sv : transform buffer states and block tokens
// ----------------------------------------------------------------------------

module dftp_lane_buffer_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        claim,
  input  logic        claim_buffer,
  input  logic [2:0]  claim_descriptor,
  input  logic        claim_slot_odd,
  input  logic [9:0]  claim_size,
  input  logic [1:0]  claim_comb,
  input  logic [11:0] claim_start,
  input  logic [11:0] claim_hop,
  input  logic [7:0]  claim_base,
  input  logic [6:0]  claim_stride,

  input  logic        reserve,
  input  logic        end_valid,
  input  logic        end_ok,
  input  logic        end_eos,
  input  logic        end_release,
  input  logic        end_buffer,
  input  logic [15:0] end_peak,

  output logic [1:0]  buffer_free,
  output logic [1:0]  buffer_filling,
  output logic [1:0]  buffer_transforming,
  output logic [1:0]  buffer_mapping,
  output logic        engine_idle,
  output logic        token_full,

  output logic        engine_start,
  output logic        engine_buffer,
  output logic [9:0]  engine_size,
  output logic [7:0]  engine_base,
  output logic [6:0]  engine_stride,
  output logic [15:0] engine_peak,
  input  logic        engine_busy,
  input  logic        engine_done,
  input  logic [4:0]  engine_final_shift,
  input  logic [5:0]  engine_exponent,

  output logic        block_done,
  output logic [2:0]  done_descriptor,
  output logic [5:0]  done_exponent,

  output logic        token_valid,
  output logic        token_data,
  output logic        token_buffer,
  output logic        token_eos,
  input  logic        token_pop,
  output logic [9:0]  map_size,
  output logic [1:0]  map_comb,
  output logic [11:0] map_first,
  output logic [4:0]  map_shift,
  input  logic        map_release,
  input  logic        map_release_buffer
);

  localparam int TOKENS = 4;

  typedef enum logic [2:0] {
    FREE,
    FILLING,
    READY,
    TRANSFORMING,
    MAPPING
  } buffer_state_t;

  buffer_state_t   state [2];
  logic [1:0]      buffer_ready;
  logic            start_buffer;
  logic            engine_active;

  logic [1:0][2:0]  context_descriptor;
  logic [1:0][9:0]  context_size;
  logic [1:0][1:0]  context_comb;
  logic [1:0][7:0]  context_base;
  logic [1:0][6:0]  context_stride;
  logic [1:0][15:0] context_peak;
  logic [1:0][11:0] context_first;
  logic [1:0][4:0]  context_shift;

  // ---------------------------------------------------------------------------
  // Buffer contexts, loaded at the claim
  // ---------------------------------------------------------------------------

  for (genvar b = 0; b < 2; b++) begin : g_context
    logic        claim_clk;
    logic        peak_clk;
    logic [2:0]  descriptor;
    logic        slot_odd;
    logic [9:0]  size;
    logic [1:0]  comb;
    logic [11:0] start;
    logic [11:0] hop;
    logic [7:0]  base;
    logic [6:0]  stride;
    logic [15:0] peak;
    logic [11:0] first;
    logic [4:0]  shift;

    dftp_clock_gate u_claim_gate (
      .clk       (clk),
      .enable    (claim && claim_buffer == 1'(b)),
      .reset_n   (1'b1),
      .scan_en   (scan_en),
      .gated_clk (claim_clk)
    );

    dftp_clock_gate u_peak_gate (
      .clk       (clk),
      .enable    (end_valid && end_ok && end_buffer == 1'(b)),
      .reset_n   (1'b1),
      .scan_en   (scan_en),
      .gated_clk (peak_clk)
    );

    always_ff @(posedge claim_clk) begin
      descriptor <= claim_descriptor;
      slot_odd   <= claim_slot_odd;
      size       <= claim_size;
      comb       <= claim_comb;
      start      <= claim_start;
      hop        <= claim_hop;
      base       <= claim_base;
      stride     <= claim_stride;
    end

    // Subcarrier of output 0, formed at the block end from the claimed context
    always_ff @(posedge peak_clk) begin
      peak  <= end_peak;
      first <= start + (slot_odd ? hop : 12'd0);
    end

    always_ff @(posedge clk) begin
      if (engine_done && engine_buffer == 1'(b)) begin
        shift <= engine_final_shift;
      end
    end

    assign context_descriptor[b] = descriptor;
    assign context_size[b]       = size;
    assign context_comb[b]       = comb;
    assign context_base[b]       = base;
    assign context_stride[b]     = stride;
    assign context_peak[b]       = peak;
    assign context_first[b]      = first;
    assign context_shift[b]      = shift;
  end

  // ---------------------------------------------------------------------------
  // Buffer states
  // ---------------------------------------------------------------------------

  for (genvar b = 0; b < 2; b++) begin : g_state
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[b] <= FREE;
      end else begin
        case (state[b])
          FREE: begin
            if (claim && claim_buffer == 1'(b)) begin
              state[b] <= FILLING;
            end
          end
          FILLING: begin
            if (end_valid && end_buffer == 1'(b)) begin
              if (end_ok) begin
                state[b] <= READY;
              end else if (end_release) begin
                state[b] <= FREE;
              end
            end
          end
          READY: begin
            if (engine_start && engine_buffer == 1'(b)) begin
              state[b] <= TRANSFORMING;
            end
          end
          TRANSFORMING: begin
            if (engine_done) begin
              state[b] <= MAPPING;
            end
          end
          MAPPING: begin
            if (map_release && map_release_buffer == 1'(b)) begin
              state[b] <= FREE;
            end
          end
          default: begin
            state[b] <= FREE;
          end
        endcase
      end
    end

    assign buffer_free[b]         = state[b] == FREE;
    assign buffer_filling[b]      = state[b] == FILLING;
    assign buffer_ready[b]        = state[b] == READY;
    assign buffer_transforming[b] = state[b] == TRANSFORMING;
    assign buffer_mapping[b]      = state[b] == MAPPING;
  end

  // ---------------------------------------------------------------------------
  // Engine start and completion
  // ---------------------------------------------------------------------------

  assign start_buffer = !buffer_ready[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_start  <= 1'b0;
      engine_buffer <= 1'b0;
      engine_active <= 1'b0;
      engine_idle   <= 1'b1;
      block_done    <= 1'b0;
    end else begin
      engine_start <= 1'b0;
      if (!engine_active && !engine_start && !engine_busy && buffer_ready != 2'b00) begin
        engine_start  <= 1'b1;
        engine_buffer <= start_buffer;
        engine_active <= 1'b1;
      end else if (engine_done) begin
        engine_active <= 1'b0;
      end
      engine_idle <= !engine_active && buffer_ready == 2'b00 && !(end_valid && end_ok);
      block_done  <= engine_done;
    end
  end

  always_ff @(posedge clk) begin
    if (engine_done) begin
      done_descriptor <= context_descriptor[engine_buffer];
      done_exponent   <= engine_exponent;
    end
  end

  assign engine_size   = context_size[engine_buffer];
  assign engine_base   = context_base[engine_buffer];
  assign engine_stride = context_stride[engine_buffer];
  assign engine_peak   = context_peak[engine_buffer];

  // ---------------------------------------------------------------------------
  // Token queue, one entry per mapped block or symbol end
  // ---------------------------------------------------------------------------

  // Slots are reserved when a block end is taken and freed by the mapper or
  // by a block end that turns out to need no token.
  logic [2:0]             reserved;
  logic [2:0]             token_count;
  logic [1:0]             token_write;
  logic [1:0]             token_read;
  logic [TOKENS-1:0][2:0] token_entry;
  logic [2:0]             token_head;
  logic                   token_push;
  logic                   token_unused;

  assign token_push   = end_valid && (end_ok || end_eos);
  assign token_unused = end_valid && !(end_ok || end_eos);
  assign token_full   = reserved == 3'(TOKENS);
  assign token_valid  = token_count != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved    <= '0;
      token_count <= '0;
      token_write <= '0;
      token_read  <= '0;
    end else begin
      reserved    <= reserved + 3'(reserve) - 3'(token_unused) - 3'(token_pop);
      token_count <= token_count + 3'(token_push) - 3'(token_pop);
      if (token_push) begin
        token_write <= token_write + 1'b1;
      end
      if (token_pop) begin
        token_read <= token_read + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (token_push) begin
      token_entry[token_write] <= {end_ok, end_buffer, end_eos};
    end
  end

  assign token_head   = token_entry[token_read];
  assign token_data   = token_head[2];
  assign token_buffer = token_head[1];
  assign token_eos    = token_head[0];

  // ---------------------------------------------------------------------------
  // Mapper context of the head token
  // ---------------------------------------------------------------------------

  assign map_size     = context_size[token_buffer];
  assign map_comb     = context_comb[token_buffer];
  assign map_first    = context_first[token_buffer];
  assign map_shift    = context_shift[token_buffer];

endmodule
