// ----------------------------------------------------------------------------
// dftp_lane_engine_sequencer.sv : stage walk, word reads and butterfly order
// ----------------------------------------------------------------------------

module dftp_lane_engine_sequencer #(
  parameter int GAP_R5_TO_MID    = 19,
  parameter int GAP_R5_TO_LAST   = 19,
  parameter int GAP_R234_TO_MID  = 19,
  parameter int GAP_R234_TO_LAST = 20,
  parameter int TAIL             = 22
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [9:0]  size,

  output logic        busy,
  output logic        done,
  output logic        final_load,
  output logic        tables_in_use,

  output logic [1:0]  read_valid,
  output logic        read_last,
  output logic [3:0]  read_bank,
  output logic [13:0] read_address,
  output logic [1:0]  read_buffer,
  output logic [5:0]  read_leg,

  output logic        butterfly_valid,
  output logic        butterfly_buffer,
  output logic        butterfly_slot,
  output logic        butterfly_last,
  output logic        butterfly_first,
  output logic [2:0]  butterfly_radix,
  output logic [8:0]  butterfly_exponent
);

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    PREPARE,
    RUN,
    GAP,
    TAIL_WAIT
  } state_t;

  state_t      state;
  logic [4:0]  count;
  logic [2:0]  stage;
  logic        emit_end;
  logic        accept;

  assign accept = state == IDLE && start && !busy;

  // --------------------------------------------------------------------------
  // Size parameters
  // --------------------------------------------------------------------------

  logic [2:0]  table_first;
  logic [14:0] table_radix;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [49:0] table_weight;
  /* verilator lint_on UNUSEDSIGNAL */

  dftp_lane_size_table u_size_table (
    .size   (size),
    .first  (table_first),
    .radix  (table_radix),
    .weight (table_weight)
  );

  logic [2:0] radix [6];
  logic [7:0] half_weight [5];

  always_ff @(posedge clk) begin
    if (accept) begin
      for (int t = 0; t < 5; t++) begin
        radix[t]       <= table_radix[3*t+:3];
        half_weight[t] <= table_weight[10*t+1+:8];
      end
      radix[5] <= 3'd4;
    end
  end

  // --------------------------------------------------------------------------
  // Stage control
  // --------------------------------------------------------------------------

  logic [4:0] gap_count;

  always_comb begin
    if (stage == 3'd4) begin
      gap_count = radix[stage] == 3'd5 ? 5'(GAP_R5_TO_LAST - 3) : 5'(GAP_R234_TO_LAST - 3);
    end else begin
      gap_count = radix[stage] == 3'd5 ? 5'(GAP_R5_TO_MID - 3) : 5'(GAP_R234_TO_MID - 3);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      count      <= '0;
      busy       <= 1'b0;
      done       <= 1'b0;
      final_load <= 1'b0;
    end else begin
      done       <= 1'b0;
      final_load <= 1'b0;
      case (state)
        IDLE: begin
          if (accept) begin
            state <= SETUP;
            count <= 5'd1;
            busy  <= 1'b1;
          end
        end
        SETUP: begin
          count <= count - 5'd1;
          if (count == '0) begin
            state <= PREPARE;
            count <= 5'd1;
          end
        end
        PREPARE: begin
          count <= count - 5'd1;
          if (count == '0) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (emit_end) begin
            if (stage == 3'd5) begin
              state <= TAIL_WAIT;
              count <= 5'(TAIL + 2);
            end else begin
              state <= GAP;
              count <= gap_count;
            end
          end
        end
        GAP: begin
          count <= count - 5'd1;
          if (count == '0) begin
            state <= PREPARE;
            count <= 5'd1;
          end
        end
        TAIL_WAIT: begin
          count <= count - 5'd1;
          if (count == 5'd1) begin
            final_load <= 1'b1;
          end
          if (count == '0) begin
            state <= IDLE;
            done  <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
      if (done) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tables_in_use <= 1'b0;
    end else if (accept) begin
      tables_in_use <= 1'b1;
    end else if (state == RUN && stage == 3'd5) begin
      tables_in_use <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Stage constants
  // --------------------------------------------------------------------------

  // Twiddle step of each digit position: W_t in stage 1, times the radix of
  // every finished stage. Position 5 holds G_s, the step of the last digit.
  logic [8:0] twiddle_step [6];
  logic [8:0] leg_offset [5];
  logic [8:0] slot_offset [4];

  always_ff @(posedge clk) begin
    if (accept) begin
      stage <= table_first;
    end else if (state == RUN && emit_end) begin
      stage <= stage + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == SETUP && count == 5'd1) begin
      for (int t = 0; t < 5; t++) begin
        twiddle_step[t] <= {half_weight[t], 1'b0};
      end
      twiddle_step[5] <= 9'd1;
    end else if (state == RUN && emit_end) begin
      for (int t = 0; t < 6; t++) begin
        case (radix[stage])
          3'd2:    twiddle_step[t] <= {twiddle_step[t][7:0], 1'b0};
          3'd3:    twiddle_step[t] <= twiddle_step[t] + {twiddle_step[t][7:0], 1'b0};
          3'd4:    twiddle_step[t] <= {twiddle_step[t][6:0], 2'b0};
          default: twiddle_step[t] <= twiddle_step[t] + {twiddle_step[t][6:0], 2'b0};
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == PREPARE && count == 5'd1) begin
      leg_offset[0]  <= 9'd0;
      leg_offset[1]  <= stage == 3'd5 ? 9'd0 : {1'b0, half_weight[stage]};
      leg_offset[2]  <= stage == 3'd5 ? 9'd0 : {half_weight[stage], 1'b0};
      leg_offset[4]  <= stage == 3'd5 ? 9'd0 : {half_weight[stage][6:0], 2'b0};
      slot_offset[0] <= 9'd0;
      slot_offset[1] <= twiddle_step[5];
      slot_offset[2] <= {twiddle_step[5][7:0], 1'b0};
    end
    if (state == PREPARE && count == '0) begin
      leg_offset[3]  <= leg_offset[1] + leg_offset[2];
      slot_offset[3] <= slot_offset[1] + slot_offset[2];
    end
  end

  // --------------------------------------------------------------------------
  // Reflected Gray walk over the word digits other than the stage digit
  // --------------------------------------------------------------------------

  logic [2:0] value [5];
  logic [4:0] rising;
  logic [8:0] word_base;
  logic [8:0] exponent_base;
  logic       pair;
  logic       side;
  logic       walk_reset;
  logic       walk_step;
  logic       walk_end;

  // The next step of the walk is chosen one cycle ahead from the state after
  // the current step, so the base additions start from registers.
  logic [4:0] moves;
  logic [8:0] word_step;
  logic [8:0] exponent_step;
  logic       step_rising;

  logic [2:0] value_after [5];
  logic [4:0] rising_after;
  logic [4:0] movable_after;
  logic [4:0] moves_after;
  logic [8:0] word_step_after;
  logic [8:0] exponent_step_after;
  logic       step_rising_after;

  assign walk_reset = state == PREPARE && count == '0;
  assign walk_end   = moves == '0;

  always_comb begin
    for (int t = 0; t < 5; t++) begin
      value_after[t]  = value[t];
      rising_after[t] = rising[t];
      if (walk_reset) begin
        value_after[t]  = 3'd0;
        rising_after[t] = 1'b1;
      end else if (walk_step) begin
        if (moves[t]) begin
          value_after[t] = rising[t] ? value[t] + 3'd1 : value[t] - 3'd1;
        end
        if ((moves & ((5'd1 << t) - 5'd1)) != '0) begin
          rising_after[t] = ~rising[t];
        end
      end
    end
    for (int t = 0; t < 5; t++) begin
      if (t == int'(stage) || radix[t] == 3'd1) begin
        movable_after[t] = 1'b0;
      end else if (rising_after[t]) begin
        movable_after[t] = value_after[t] != radix[t] - 3'd1;
      end else begin
        movable_after[t] = value_after[t] != 3'd0;
      end
    end
    moves_after         = '0;
    word_step_after     = '0;
    exponent_step_after = '0;
    step_rising_after   = 1'b0;
    for (int t = 0; t < 5; t++) begin
      if (movable_after[t]) begin
        moves_after       = 5'd1 << t;
        word_step_after   = {1'b0, half_weight[t]};
        step_rising_after = rising_after[t];
        exponent_step_after = t > int'(stage) ? twiddle_step[t] : 9'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (walk_reset || walk_step) begin
      for (int t = 0; t < 5; t++) begin
        value[t] <= value_after[t];
      end
      rising        <= rising_after;
      moves         <= moves_after;
      word_step     <= word_step_after;
      exponent_step <= exponent_step_after;
      step_rising   <= step_rising_after;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_reset) begin
      word_base     <= '0;
      exponent_base <= '0;
      pair          <= 1'b0;
      side          <= 1'b0;
    end else if (walk_step) begin
      for (int t = 0; t < 5; t++) begin
        if (moves[t]) begin
          side <= side ^ (rising[t] ? value[t][0] : ~value[t][0]);
        end
      end
      word_base     <= step_rising ? word_base + word_step : word_base - word_step;
      exponent_base <= step_rising ? exponent_base + exponent_step : exponent_base - exponent_step;
      pair          <= ~pair;
    end
  end

  // --------------------------------------------------------------------------
  // Read and butterfly emission
  // --------------------------------------------------------------------------

  logic [2:0] phase;
  logic       upper;
  logic       first_pending;

  logic       emit;
  logic       last;
  logic [1:0] lane_valid;
  logic [2:0] lane_leg [2];
  logic [1:0] lane_upper;
  logic [1:0] lane_buffer;
  logic [2:0] lane_index [2];
  logic       emit_butterfly;
  logic       emit_buffer;
  logic       emit_slot;

  assign emit = state == RUN;
  assign last = stage == 3'd5;

  always_comb begin
    lane_valid     = '0;
    lane_leg[0]    = 3'd0;
    lane_leg[1]    = 3'd0;
    lane_upper     = '0;
    emit_butterfly = emit;
    emit_buffer    = upper;
    emit_slot      = phase[0];
    walk_step      = 1'b0;
    emit_end       = 1'b0;
    if (last) begin
      lane_valid  = {2{emit}};
      lane_upper  = 2'b10;
      emit_buffer = pair;
      emit_slot   = 1'b0;
      walk_step   = emit;
      emit_end    = emit && walk_end;
    end else if (radix[stage] == 3'd5) begin
      lane_valid = {2{emit}};
      case (phase)
        3'd0: begin
          lane_leg[0] = 3'd0;
          lane_leg[1] = 3'd2;
          lane_upper  = 2'b00;
          emit_buffer = 1'b0;
          emit_slot   = 1'b0;
        end
        3'd1: begin
          lane_leg[0] = 3'd1;
          lane_leg[1] = 3'd3;
          lane_upper  = 2'b00;
          emit_buffer = 1'b0;
          emit_slot   = 1'b1;
        end
        3'd2: begin
          lane_leg[0] = 3'd4;
          lane_leg[1] = 3'd4;
          lane_upper  = 2'b10;
          emit_buffer = 1'b1;
          emit_slot   = 1'b0;
        end
        3'd3: begin
          lane_leg[0] = 3'd1;
          lane_leg[1] = 3'd3;
          lane_upper  = 2'b11;
          emit_buffer = 1'b1;
          emit_slot   = 1'b1;
        end
        default: begin
          lane_leg[0]    = 3'd0;
          lane_leg[1]    = 3'd2;
          lane_upper     = 2'b11;
          emit_butterfly = 1'b0;
          walk_step      = emit;
          emit_end       = emit && walk_end;
        end
      endcase
    end else begin
      lane_leg[0] = {2'b00, pair ^ phase[0]};
      lane_leg[1] = {2'b01, pair ^ phase[0]};
      lane_upper  = {2{upper}};
      lane_valid  = {emit && lane_leg[1] < radix[stage], emit};
      walk_step   = emit && phase[0] && upper;
      emit_end    = walk_step && walk_end;
    end
    for (int l = 0; l < 2; l++) begin
      lane_index[l]  = last ? 3'(l) : lane_leg[l];
      lane_buffer[l] = last ? pair : lane_upper[l];
    end
  end

  always_ff @(posedge clk) begin
    if (state == PREPARE) begin
      phase         <= 3'd0;
      upper         <= 1'b0;
      first_pending <= 1'b1;
    end else if (emit) begin
      if (radix[stage] == 3'd5 && !last) begin
        phase <= phase == 3'd4 ? 3'd0 : phase + 3'd1;
      end else begin
        phase <= {2'b00, ~phase[0]};
        if (phase[0]) begin
          upper <= ~upper;
        end
      end
      if (emit_butterfly) begin
        first_pending <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Emission registers
  // --------------------------------------------------------------------------

  logic [1:0] issue_valid;
  logic [2:0] issue_leg [2];
  logic [1:0] issue_upper;
  logic [1:0] issue_buffer;
  logic [2:0] issue_index [2];
  logic [8:0] issue_base;
  logic       issue_pair;
  logic       issue_side;
  logic       issue_butterfly;
  logic       issue_butterfly_buffer;
  logic       issue_slot;
  logic       issue_last;
  logic       issue_first;
  logic [2:0] issue_radix;
  logic [1:0] issue_slot_index;
  logic [8:0] issue_exponent_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid     <= '0;
      issue_butterfly <= 1'b0;
    end else begin
      issue_valid     <= lane_valid;
      issue_butterfly <= emit_butterfly;
    end
  end

  always_ff @(posedge clk) begin
    issue_leg[0]           <= lane_leg[0];
    issue_leg[1]           <= lane_leg[1];
    issue_upper            <= lane_upper;
    issue_buffer           <= lane_buffer;
    issue_index[0]         <= lane_index[0];
    issue_index[1]         <= lane_index[1];
    issue_base             <= word_base;
    issue_pair             <= pair;
    issue_side             <= side;
    issue_butterfly_buffer <= emit_buffer;
    issue_slot             <= emit_slot;
    issue_last             <= last;
    issue_first            <= first_pending;
    issue_radix            <= radix[stage];
    issue_slot_index       <= {emit_buffer, emit_slot};
    issue_exponent_base    <= exponent_base;
  end

  // --------------------------------------------------------------------------
  // Word address and exponent
  // --------------------------------------------------------------------------

  logic [8:0] word [2];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      word[l] = issue_base + leg_offset[issue_leg[l]] + {8'd0, issue_upper[l]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid      <= '0;
      butterfly_valid <= 1'b0;
    end else begin
      read_valid      <= issue_valid;
      butterfly_valid <= issue_butterfly;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      read_bank[2*l+:2]    <= {issue_pair ^ issue_leg[l][0], issue_side ^ issue_leg[l][1] ^ issue_upper[l]};
      read_address[7*l+:7] <= word[l][8:2];
      read_buffer[l]       <= issue_buffer[l];
      read_leg[3*l+:3]     <= issue_index[l];
    end
    read_last          <= issue_last;
    butterfly_buffer   <= issue_butterfly_buffer;
    butterfly_slot     <= issue_slot;
    butterfly_last     <= issue_last;
    butterfly_first    <= issue_first;
    butterfly_radix    <= issue_radix;
    butterfly_exponent <= issue_exponent_base + slot_offset[issue_slot_index];
  end

endmodule
