// ----------------------------------------------------------------------------
// dftp_stream_channel.sv : credited west stream path to one lane
// ----------------------------------------------------------------------------

module dftp_stream_channel #(
  parameter int CREDIT_LIMIT = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sym_valid,
  output logic        sym_ready,
  input  logic        sym_last,
  input  logic [31:0] sym_data,

  input  logic        lane_ready,

  output logic        lane_sym_valid,
  output logic        lane_sym_last,
  output logic [31:0] lane_sym_data,
  input  logic        lane_sym_credit
);

  localparam int CREDIT_WIDTH = $clog2(CREDIT_LIMIT + 1);

  logic                    ready_q;
  logic                    lane_ready_q;
  logic                    take;

  logic                    port_valid_q;
  logic                    port_last_q;
  logic [31:0]             port_data_q;
  logic                    transport_valid_q;
  logic                    transport_last_q;
  logic [31:0]             transport_data_q;
  logic                    lane_valid_q;
  logic                    lane_last_q;
  logic [31:0]             lane_data_q;

  logic                    credit_return_q;
  logic                    credit_west_q;
  logic [CREDIT_WIDTH-1:0] credit_count_q;
  logic                    credit_any;
  logic                    credit_spare;
  logic [CREDIT_WIDTH-1:0] count_taken;
  logic [CREDIT_WIDTH-1:0] count_idle;
  logic [CREDIT_WIDTH-1:0] count_valid;
  logic [CREDIT_WIDTH-1:0] count_next;
  logic                    ready_idle;
  logic                    ready_valid;
  logic                    ready_next;

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  assign sym_ready = ready_q;
  assign take      = sym_valid & ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
    end else begin
      port_valid_q <= take;
    end
  end

  always_ff @(posedge clk) begin
    port_last_q <= sym_last;
    port_data_q <= sym_data;
  end

  // ---------------------------------------------------------------------------
  // Credit counter
  // ---------------------------------------------------------------------------

  assign credit_any   = (credit_count_q != '0);
  assign credit_spare = (credit_count_q > CREDIT_WIDTH'(1));

  // Both next counts and both next ready values are formed from registers,
  // and sym_valid only selects between them. The port input then meets one
  // multiplexer ahead of the counter and ready registers.
  assign count_taken = credit_west_q ? credit_count_q : credit_count_q - 1'b1;
  assign count_idle  = credit_west_q ? credit_count_q + 1'b1 : credit_count_q;
  assign count_valid = ready_q ? count_taken : count_idle;
  assign count_next  = sym_valid ? count_valid : count_idle;

  assign ready_idle  = lane_ready_q & (credit_west_q | credit_any);
  assign ready_valid = lane_ready_q & (credit_west_q | credit_spare | (credit_any & ~ready_q));
  assign ready_next  = sym_valid ? ready_valid : ready_idle;

  // The counter starts empty. The lane returns one credit pulse for every
  // entry of its input queue once its grid clearing has ended.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count_q <= '0;
      ready_q        <= 1'b0;
      lane_ready_q   <= 1'b0;
    end else begin
      lane_ready_q   <= lane_ready;
      credit_count_q <= count_next;
      ready_q        <= ready_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Transport to the lane
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transport_valid_q <= 1'b0;
      lane_valid_q      <= 1'b0;
    end else begin
      transport_valid_q <= port_valid_q;
      lane_valid_q      <= transport_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    transport_last_q <= port_last_q;
    transport_data_q <= port_data_q;
    lane_last_q      <= transport_last_q;
    lane_data_q      <= transport_data_q;
  end

  assign lane_sym_valid = lane_valid_q;
  assign lane_sym_last  = lane_last_q;
  assign lane_sym_data  = lane_data_q;

  // ---------------------------------------------------------------------------
  // Credit return
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return_q <= 1'b0;
      credit_west_q   <= 1'b0;
    end else begin
      credit_return_q <= lane_sym_credit;
      credit_west_q   <= credit_return_q;
    end
  end

endmodule
