// ----------------------------------------------------------------------------
// dftp_lane_input_queue.sv : stream input queue with credit return
// ----------------------------------------------------------------------------

module dftp_lane_input_queue #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic        push_last,
  input  logic [31:0] push_data,

  input  logic        pop,
  output logic        head_valid,
  output logic        head_last,
  output logic [31:0] head_data,

  input  logic        credit_enable,
  input  logic        credit_hold,
  output logic        credit
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   pending;
  logic [32:0]             entry [DEPTH];
  logic                    release_credit;

  // ---------------------------------------------------------------------------
  // Storage, one gated entry per slot
  // ---------------------------------------------------------------------------

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic        entry_clk;
    logic [32:0] beat;

    dftp_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && write_pointer == POINTER_BITS'(slot)),
      .reset_n   (1'b1),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat <= {push_last, push_data};
    end

    assign entry[slot] = beat;
  end

  assign head_valid = count != '0;
  assign head_last  = entry[read_pointer][32];
  assign head_data  = entry[read_pointer][31:0];

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Credit return
  // ---------------------------------------------------------------------------

  // The whole depth starts as pending credit, so the top receives its
  // credits as pulses once the grid clearing has ended.
  assign release_credit = credit_enable && !credit_hold && (pop || pending != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= COUNT_BITS'(DEPTH);
      credit  <= 1'b0;
    end else begin
      pending <= pending + COUNT_BITS'(pop) - COUNT_BITS'(release_credit);
      credit  <= release_credit;
    end
  end

endmodule
