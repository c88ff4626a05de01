// ----------------------------------------------------------------------------
// dftp_lane_engine.sv : in-place mixed-radix transform engine of a lane
// ----------------------------------------------------------------------------

module dftp_lane_engine #(
  parameter int PE_LATENCY = 10
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [9:0]   size,
  input  logic [7:0]   twiddle_base,
  input  logic [6:0]   twiddle_stride,
  input  logic [15:0]  input_peak,
  output logic         busy,
  output logic         done,
  output logic [4:0]   final_shift,
  output logic [5:0]   block_exponent,
  output logic [3:0]   bank_ce,
  output logic [3:0]   bank_we,
  output logic [27:0]  bank_addr,
  output logic [255:0] bank_wdata,
  input  logic [255:0] bank_rdata,
  output logic         twiddle_ce,
  output logic [7:0]   twiddle_addr,
  input  logic [63:0]  twiddle_rdata_a,
  input  logic [63:0]  twiddle_rdata_b,
  output logic         twiddle_busy
);

  // --------------------------------------------------------------------------
  // Schedule constants
  // --------------------------------------------------------------------------

  localparam int ISSUE_LEAD       = 6;
  localparam int LAST_ISSUE_LEAD  = 4;
  localparam int WRITE_NEED       = ISSUE_LEAD + 1 + PE_LATENCY + 2;
  localparam int LAST_WRITE_NEED  = LAST_ISSUE_LEAD + 1 + PE_LATENCY + 2;
  localparam int WRITE_DELAY      = WRITE_NEED % 2 == 1 ? WRITE_NEED : WRITE_NEED + 1;
  localparam int LAST_WRITE_DELAY = LAST_WRITE_NEED % 2 == 1 ? LAST_WRITE_NEED : LAST_WRITE_NEED + 1;
  localparam int SHIFT_READY      = PE_LATENCY + 6 + 2 + 1;
  localparam int SHIFT_R5_MID     = 4 + SHIFT_READY - ISSUE_LEAD;
  localparam int SHIFT_R5_LAST    = 4 + SHIFT_READY - LAST_ISSUE_LEAD;
  localparam int SHIFT_R234_MID   = 5 + SHIFT_READY - ISSUE_LEAD;
  localparam int SHIFT_R234_LAST  = 5 + SHIFT_READY - LAST_ISSUE_LEAD;
  localparam int SHIFT_TAIL       = 3 + SHIFT_READY;
  localparam int GAP_R5_TO_MID    = WRITE_DELAY > SHIFT_R5_MID ? WRITE_DELAY : SHIFT_R5_MID;
  localparam int GAP_R5_TO_LAST   = WRITE_DELAY > SHIFT_R5_LAST ? WRITE_DELAY : SHIFT_R5_LAST;
  localparam int GAP_R234_TO_MID  = WRITE_DELAY > SHIFT_R234_MID ? WRITE_DELAY : SHIFT_R234_MID;
  localparam int GAP_R234_TO_LAST = WRITE_DELAY > SHIFT_R234_LAST ? WRITE_DELAY : SHIFT_R234_LAST;
  localparam int TAIL             = LAST_WRITE_DELAY > SHIFT_TAIL ? LAST_WRITE_DELAY : SHIFT_TAIL;

  // Butterfly line taps, counted from the sequencer outputs
  localparam int SELECT_TAP      = ISSUE_LEAD;
  localparam int LAST_SELECT_TAP = LAST_ISSUE_LEAD;
  localparam int TWIDDLE_TAP     = ISSUE_LEAD - 1;

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  logic        accept;
  logic        final_load;
  logic        tables_in_use;

  logic [1:0]  read_valid;
  logic        read_last;
  logic [3:0]  read_bank;
  logic [13:0] read_address;
  logic [1:0]  read_buffer;
  logic [5:0]  read_leg;

  logic        butterfly_valid;
  logic        butterfly_buffer;
  logic        butterfly_slot;
  logic        butterfly_last;
  logic        butterfly_first;
  logic [2:0]  butterfly_radix;
  logic [8:0]  butterfly_exponent;

  assign accept = start && !busy;

  dftp_lane_engine_sequencer #(
    .GAP_R5_TO_MID    (GAP_R5_TO_MID),
    .GAP_R5_TO_LAST   (GAP_R5_TO_LAST),
    .GAP_R234_TO_MID  (GAP_R234_TO_MID),
    .GAP_R234_TO_LAST (GAP_R234_TO_LAST),
    .TAIL             (TAIL)
  ) u_sequencer (
    .clk                (clk),
    .rst_n              (rst_n),
    .start              (start),
    .size               (size),
    .busy               (busy),
    .done               (done),
    .final_load         (final_load),
    .tables_in_use      (tables_in_use),
    .read_valid         (read_valid),
    .read_last          (read_last),
    .read_bank          (read_bank),
    .read_address       (read_address),
    .read_buffer        (read_buffer),
    .read_leg           (read_leg),
    .butterfly_valid    (butterfly_valid),
    .butterfly_buffer   (butterfly_buffer),
    .butterfly_slot     (butterfly_slot),
    .butterfly_last     (butterfly_last),
    .butterfly_first    (butterfly_first),
    .butterfly_radix    (butterfly_radix),
    .butterfly_exponent (butterfly_exponent)
  );

  assign twiddle_busy = tables_in_use;

  // --------------------------------------------------------------------------
  // Butterfly line
  // --------------------------------------------------------------------------

  logic       line_valid    [SELECT_TAP-1];
  logic       line_buffer   [SELECT_TAP-1];
  logic       line_slot     [SELECT_TAP-1];
  logic       line_last     [SELECT_TAP-1];
  logic       line_first    [SELECT_TAP-1];
  logic [2:0] line_radix    [SELECT_TAP-1];
  logic [8:0] line_exponent [TWIDDLE_TAP];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < SELECT_TAP - 1; k++) begin
        line_valid[k] <= 1'b0;
      end
    end else begin
      line_valid[0] <= butterfly_valid;
      for (int k = 1; k < SELECT_TAP - 1; k++) begin
        line_valid[k] <= line_valid[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    line_buffer[0]   <= butterfly_buffer;
    line_slot[0]     <= butterfly_slot;
    line_last[0]     <= butterfly_last;
    line_first[0]    <= butterfly_first;
    line_radix[0]    <= butterfly_radix;
    line_exponent[0] <= butterfly_exponent;
    for (int k = 1; k < SELECT_TAP - 1; k++) begin
      line_buffer[k] <= line_buffer[k-1];
      line_slot[k]   <= line_slot[k-1];
      line_last[k]   <= line_last[k-1];
      line_first[k]  <= line_first[k-1];
      line_radix[k]  <= line_radix[k-1];
    end
    for (int k = 1; k < TWIDDLE_TAP; k++) begin
      line_exponent[k] <= line_exponent[k-1];
    end
  end

  // The short last-stage tap and the long tap never hold butterflies at the
  // same time, because of the stage gaps. The choice is registered one cycle
  // ahead, so the group buffer multiplexer starts from flops.
  logic       select_valid;
  logic       select_buffer;
  logic       select_slot;
  logic       select_last;
  logic       select_first;
  logic [2:0] select_radix;
  logic       select_short;

  assign select_short = line_valid[LAST_SELECT_TAP-2] && line_last[LAST_SELECT_TAP-2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else if (select_short) begin
      select_valid <= 1'b1;
    end else begin
      select_valid <= line_valid[SELECT_TAP-2] && !line_last[SELECT_TAP-2];
    end
  end

  always_ff @(posedge clk) begin
    if (select_short) begin
      select_buffer <= line_buffer[LAST_SELECT_TAP-2];
      select_slot   <= line_slot[LAST_SELECT_TAP-2];
      select_last   <= 1'b1;
      select_first  <= line_first[LAST_SELECT_TAP-2];
      select_radix  <= line_radix[LAST_SELECT_TAP-2];
    end else begin
      select_buffer <= line_buffer[SELECT_TAP-2];
      select_slot   <= line_slot[SELECT_TAP-2];
      select_last   <= 1'b0;
      select_first  <= line_first[SELECT_TAP-2];
      select_radix  <= line_radix[SELECT_TAP-2];
    end
  end

  // --------------------------------------------------------------------------
  // Block floating-point shifts
  // --------------------------------------------------------------------------

  logic [15:0] input_peak_q;
  logic        input_stage;
  logic [2:0]  shift_radix;
  logic        shift_twiddle;
  logic [15:0] pe_peak;
  logic [15:0] select_peak;
  logic [4:0]  stage_shift;
  logic [4:0]  normal_shift;
  logic [4:0]  pe_shift;
  logic [5:0]  shift_sum;
  logic        shift_load;

  always_ff @(posedge clk) begin
    if (accept) begin
      input_peak_q <= input_peak;
    end
    if (butterfly_valid && butterfly_first) begin
      shift_radix   <= butterfly_radix;
      shift_twiddle <= !butterfly_last;
    end
  end

  assign shift_load  = select_valid && select_first;
  assign select_peak = input_stage ? input_peak_q : pe_peak;

  dftp_lane_pe_shift_select u_shift_select (
    .clk            (clk),
    .peak           (select_peak),
    .radix          (shift_radix),
    .twiddle_enable (shift_twiddle),
    .stage_shift    (stage_shift),
    .final_shift    (normal_shift)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_stage <= 1'b0;
    end else if (accept) begin
      input_stage <= 1'b1;
    end else if (shift_load) begin
      input_stage <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      shift_sum <= '0;
    end else if (shift_load) begin
      pe_shift  <= stage_shift;
      shift_sum <= shift_sum + {stage_shift[4], stage_shift};
    end
    if (final_load) begin
      final_shift    <= normal_shift;
      block_exponent <= shift_sum - {1'b0, normal_shift};
    end
  end

  // --------------------------------------------------------------------------
  // Twiddle address
  // --------------------------------------------------------------------------

  logic        word_valid;
  logic [63:0] word_a;
  logic [63:0] word_b;
  logic [1:0]  word_quarter;
  logic        word_fold;
  logic        exponent_valid;

  assign exponent_valid = line_valid[TWIDDLE_TAP-1] && !line_last[TWIDDLE_TAP-1];

  dftp_lane_engine_twiddle u_twiddle (
    .clk             (clk),
    .rst_n           (rst_n),
    .load            (accept),
    .quarter         (size[9:2]),
    .stride          (twiddle_stride),
    .base            (twiddle_base),
    .exponent_valid  (exponent_valid),
    .exponent        (line_exponent[TWIDDLE_TAP-1]),
    .twiddle_ce      (twiddle_ce),
    .twiddle_addr    (twiddle_addr),
    .twiddle_rdata_a (twiddle_rdata_a),
    .twiddle_rdata_b (twiddle_rdata_b),
    .word_valid      (word_valid),
    .word_a          (word_a),
    .word_b          (word_b),
    .word_quarter    (word_quarter),
    .word_fold       (word_fold)
  );

  // --------------------------------------------------------------------------
  // Read side and processing element
  // --------------------------------------------------------------------------

  logic         pe_valid;
  logic [2:0]   pe_radix;
  logic [159:0] pe_samples;
  logic         pe_buffer;
  logic         pe_slot;
  logic         pe_last;
  logic         pe_clear;
  /* verilator lint_off UNUSEDSIGNAL */
  logic         pe_out_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [159:0] pe_result;

  dftp_lane_engine_gather u_gather (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_valid    (read_valid),
    .read_bank     (read_bank),
    .read_buffer   (read_buffer),
    .read_leg      (read_leg),
    .bank_rdata    (bank_rdata),
    .select_valid  (select_valid),
    .select_buffer (select_buffer),
    .select_slot   (select_slot),
    .select_last   (select_last),
    .select_radix  (select_radix),
    .pe_valid      (pe_valid),
    .pe_radix      (pe_radix),
    .pe_samples    (pe_samples),
    .pe_buffer     (pe_buffer),
    .pe_slot       (pe_slot),
    .pe_last       (pe_last)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pe_clear <= 1'b0;
    end else begin
      pe_clear <= shift_load;
    end
  end

  dftp_lane_pe u_pe (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (pe_valid),
    .in_radix        (pe_radix),
    .in_shift        (pe_shift),
    .in_samples      (pe_samples),
    .twiddle_enable  (word_valid),
    .twiddle_word_a  (word_a),
    .twiddle_word_b  (word_b),
    .twiddle_quarter (word_quarter),
    .twiddle_fold    (word_fold),
    .out_valid       (pe_out_valid),
    .out_samples     (pe_result),
    .peak_clear      (pe_clear),
    .peak            (pe_peak)
  );

  // --------------------------------------------------------------------------
  // Write side and bank ports
  // --------------------------------------------------------------------------

  logic [3:0]   write_enable;
  logic [3:0]   write_lane;
  logic [27:0]  write_address;
  logic [127:0] write_word;

  dftp_lane_engine_scatter #(
    .PE_LATENCY       (PE_LATENCY),
    .WRITE_DELAY      (WRITE_DELAY),
    .LAST_WRITE_DELAY (LAST_WRITE_DELAY)
  ) u_scatter (
    .clk           (clk),
    .rst_n         (rst_n),
    .pe_valid      (pe_valid),
    .pe_buffer     (pe_buffer),
    .pe_slot       (pe_slot),
    .pe_last       (pe_last),
    .pe_result     (pe_result),
    .read_valid    (read_valid),
    .read_last     (read_last),
    .read_bank     (read_bank),
    .read_address  (read_address),
    .read_buffer   (read_buffer),
    .read_leg      (read_leg),
    .write_enable  (write_enable),
    .write_lane    (write_lane),
    .write_address (write_address),
    .write_word    (write_word)
  );

  dftp_lane_engine_ports u_ports (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_valid    (read_valid),
    .read_bank     (read_bank),
    .read_address  (read_address),
    .write_enable  (write_enable),
    .write_lane    (write_lane),
    .write_address (write_address),
    .write_word    (write_word),
    .bank_ce       (bank_ce),
    .bank_we       (bank_we),
    .bank_addr     (bank_addr),
    .bank_wdata    (bank_wdata)
  );

endmodule
