// ----------------------------------------------------------------------------
// dftp_xbar_queue.sv : crossbar input queue of one source lane
// ----------------------------------------------------------------------------

module dftp_xbar_queue #(
  parameter int DEPTH = 10
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             tx_valid,
  input  logic [2:0]       tx_dest,
  input  logic [41:0]      tx_word,
  output logic             tx_credit,

  output logic [7:0]       head_request,
  output logic [41:0]      head_word,
  input  logic             pop,

  output logic [1:0]       buffer_pending
);

  localparam int PTR_WIDTH   = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam int ENTRY_WIDTH = 45;

  localparam logic [PTR_WIDTH-1:0] LAST_ENTRY = PTR_WIDTH'(DEPTH - 1);

  logic [ENTRY_WIDTH-1:0] entry_q [DEPTH];
  logic [DEPTH-1:0]       entry_clk;
  logic [ENTRY_WIDTH-1:0] tx_entry;

  logic [PTR_WIDTH-1:0]   write_ptr_q;
  logic [PTR_WIDTH-1:0]   read_ptr_q;
  logic [PTR_WIDTH-1:0]   second_ptr;
  logic [PTR_WIDTH-1:0]   third_ptr;
  logic [COUNT_WIDTH-1:0] count_q;
  logic [COUNT_WIDTH-1:0] remain;
  logic                   popped_q;

  logic [7:0]             first_request_q;
  logic [41:0]            first_word_q;
  logic [7:0]             second_request_q;
  logic [41:0]            second_word_q;
  logic [ENTRY_WIDTH-1:0] third_entry;

  logic [COUNT_WIDTH-1:0] buffer_count_q [2];
  logic [COUNT_WIDTH-1:0] credit_owed_q;
  logic                   credit_owed;
  logic                   credit_q;

  // ---------------------------------------------------------------------------
  // Storage, one gated register per entry
  // ---------------------------------------------------------------------------

  assign tx_entry = {tx_dest, tx_word};

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [ENTRY_WIDTH-1:0] stored_q;

    dftp_clock_gate u_gate (
      .clk       (clk),
      .enable    (tx_valid & (write_ptr_q == PTR_WIDTH'(e))),
      .reset_n   (rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      stored_q <= tx_entry;
    end

    assign entry_q[e] = stored_q;
  end

  // ---------------------------------------------------------------------------
  // Head seen by the arbiters
  // ---------------------------------------------------------------------------

  // The first and second registers copy the two oldest words, and a zero
  // request vector marks an empty one. A grant is only registered in
  // popped_q, and the word that it took leaves the first register one cycle
  // later. Until then the arbiters see the second word, so the grant drives
  // nothing but registers and a source can still be granted every cycle.
  assign head_request = popped_q ? second_request_q : first_request_q;
  assign head_word    = popped_q ? second_word_q    : first_word_q;

  // ---------------------------------------------------------------------------
  // Pointers and occupancy
  // ---------------------------------------------------------------------------

  // Every word is written to storage, so the storage write enable does not
  // depend on a grant.
  assign second_ptr  = (read_ptr_q == LAST_ENTRY) ? '0 : read_ptr_q + 1'b1;
  assign third_ptr   = (second_ptr == LAST_ENTRY) ? '0 : second_ptr + 1'b1;
  assign third_entry = entry_q[third_ptr];
  assign remain      = count_q - COUNT_WIDTH'(popped_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      count_q     <= '0;
      popped_q    <= 1'b0;
    end else begin
      if (tx_valid) begin
        write_ptr_q <= (write_ptr_q == LAST_ENTRY) ? '0 : write_ptr_q + 1'b1;
      end
      if (popped_q) begin
        read_ptr_q <= second_ptr;
      end
      count_q  <= remain + COUNT_WIDTH'(tx_valid);
      popped_q <= pop;
    end
  end

  // ---------------------------------------------------------------------------
  // First and second word registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_request_q  <= '0;
      second_request_q <= '0;
    end else begin
      if (remain == '0) begin
        first_request_q <= tx_valid ? (8'b1 << tx_dest) : 8'b0;
      end else if (popped_q) begin
        first_request_q <= second_request_q;
      end

      if (remain == COUNT_WIDTH'(1)) begin
        second_request_q <= tx_valid ? (8'b1 << tx_dest) : 8'b0;
      end else if (remain == '0) begin
        second_request_q <= '0;
      end else if (popped_q) begin
        second_request_q <= 8'b1 << third_entry[44:42];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (remain == '0) begin
      first_word_q <= tx_word;
    end else if (popped_q) begin
      first_word_q <= second_word_q;
    end

    if (remain == COUNT_WIDTH'(1)) begin
      second_word_q <= tx_word;
    end else if (popped_q) begin
      second_word_q <= third_entry[41:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Words held per symbol buffer
  // ---------------------------------------------------------------------------

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic word_in;
    logic word_out;

    assign word_in  = tx_valid & (tx_word[41] == 1'(b));
    assign word_out = popped_q & (first_word_q[41] == 1'(b));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffer_count_q[b] <= '0;
      end else begin
        buffer_count_q[b] <= buffer_count_q[b] + COUNT_WIDTH'(word_in) - COUNT_WIDTH'(word_out);
      end
    end

    assign buffer_pending[b] = (buffer_count_q[b] != '0);
  end

  // ---------------------------------------------------------------------------
  // Credit return
  // ---------------------------------------------------------------------------

  // The lane starts without credits, so the whole depth is returned as
  // pulses after reset, one per cycle.
  assign credit_owed = (credit_owed_q != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_owed_q <= COUNT_WIDTH'(DEPTH);
      credit_q      <= 1'b0;
    end else begin
      credit_owed_q <= pop ? credit_owed_q : credit_owed_q - COUNT_WIDTH'(credit_owed);
      credit_q      <= pop | credit_owed;
    end
  end

  assign tx_credit = credit_q;

endmodule
