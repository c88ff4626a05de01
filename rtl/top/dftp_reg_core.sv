// ----------------------------------------------------------------------------
// dftp_reg_core.sv : register port core half and top registers
// ----------------------------------------------------------------------------

module dftp_reg_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        host_req,
  input  logic        host_we,
  input  logic [11:0] host_addr,
  input  logic [31:0] host_wdata,
  output logic        core_ack,
  output logic        core_busy,
  output logic        core_abort,
  output logic [31:0] core_rdata,

  input  logic [4:0]  grid_status,
  input  logic [15:0] symbol_count,
  input  logic [15:0] readout_count,

  output logic [7:0]  bus_issue,
  output logic        bus_we,
  output logic [7:0]  bus_addr,
  output logic [31:0] bus_wdata,
  input  logic [7:0]  bus_ack,
  input  logic [31:0] bus_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4446_5450;

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    WAIT,
    DONE
  } state_t;

  state_t      state_q;
  logic        req_sync;
  logic        reset_prev_q;
  logic        seen_low_q;
  logic        complete_q;
  logic        accept;
  logic        stale;

  logic        command_clk;
  logic        command_we_q;
  logic [11:0] command_addr_q;
  logic [31:0] command_wdata_q;

  logic        lane_window;
  logic        broadcast_window;
  logic        top_window;
  logic [7:0]  lane_select;
  logic [31:0] top_rdata;

  logic [7:0]  issue_q;
  logic [7:0]  pending_q;
  logic [7:0]  pending_left;
  logic        ack_q;
  logic        busy_q;
  logic        abort_q;
  logic [31:0] rdata_q;

  // ---------------------------------------------------------------------------
  // Request synchronizer
  // ---------------------------------------------------------------------------

  dftp_sync #(.WIDTH(1)) u_sync_req (
    .clk (clk),
    .d   (host_req),
    .q   (req_sync)
  );

  // ---------------------------------------------------------------------------
  // Requests left over from before a core reset
  // ---------------------------------------------------------------------------

  // seen_low_q restarts at the first reset cycle and is set once the request
  // is seen low. A request that stays high across the whole reset was in
  // flight when the reset began, so it is completed as aborted and never
  // performed, however short the reset was.
  always_ff @(posedge clk) begin
    reset_prev_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_low_q <= (seen_low_q & ~reset_prev_q) | ~req_sync;
    end else begin
      seen_low_q <= seen_low_q | ~req_sync;
    end
  end

  // complete_q is set once an access is acknowledged and cleared when the
  // request is seen low. It has no reset either: the register half may still
  // take the completion of an access acknowledged just before a core reset,
  // so the completion after the reset must not rewrite it as aborted.
  always_ff @(posedge clk) begin
    if (!req_sync) begin
      complete_q <= 1'b0;
    end else if (ack_q) begin
      complete_q <= 1'b1;
    end
  end

  assign accept = rst_n & (state_q == IDLE) & req_sync & seen_low_q;
  assign stale  = rst_n & (state_q == IDLE) & req_sync & ~seen_low_q;

  // ---------------------------------------------------------------------------
  // Command capture
  // ---------------------------------------------------------------------------

  // The host command is held stable by the handshake and is sampled only
  // after the synchronized request.
  dftp_clock_gate u_gate_command (
    .clk       (clk),
    .enable    (accept),
    .reset_n   (rst_n),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_we_q    <= host_we;
    command_addr_q  <= host_addr;
    command_wdata_q <= host_wdata;
  end

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  assign lane_window      = command_addr_q[11];
  assign broadcast_window = (command_addr_q[11:8] == 4'h1);
  assign top_window       = (command_addr_q[11:8] == 4'h0);
  assign lane_select      = lane_window ? (8'b1 << command_addr_q[10:8]) : 8'hFF;

  always_comb begin
    case (command_addr_q[7:0])
      8'h00:   top_rdata = ID_VALUE;
      8'h02:   top_rdata = {27'b0, grid_status};
      8'h03:   top_rdata = {16'b0, symbol_count};
      8'h04:   top_rdata = {16'b0, readout_count};
      default: top_rdata = 32'b0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Access sequence
  // ---------------------------------------------------------------------------

  assign pending_left = pending_q & ~bus_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q   <= IDLE;
      issue_q   <= '0;
      pending_q <= '0;
      ack_q     <= 1'b0;
      busy_q    <= 1'b0;
    end else begin
      issue_q <= '0;
      case (state_q)
        IDLE: begin
          if (accept) begin
            busy_q  <= 1'b1;
            state_q <= DECODE;
          end else if (stale) begin
            ack_q   <= 1'b1;
            busy_q  <= 1'b1;
            state_q <= DONE;
          end
        end
        DECODE: begin
          if (lane_window | (broadcast_window & command_we_q)) begin
            issue_q   <= lane_select;
            pending_q <= lane_select;
            state_q   <= WAIT;
          end else begin
            ack_q   <= 1'b1;
            state_q <= DONE;
          end
        end
        WAIT: begin
          pending_q <= pending_left;
          if (pending_left == 8'b0) begin
            ack_q   <= 1'b1;
            state_q <= DONE;
          end
        end
        DONE: begin
          if (!req_sync) begin
            ack_q   <= 1'b0;
            busy_q  <= 1'b0;
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Completion data
  // ---------------------------------------------------------------------------

  // Read data and the abort flag carry no reset, and hold from the
  // acknowledge until the request is seen low: the register clock half may
  // sample them after a core reset for an access acknowledged before it.
  always_ff @(posedge clk) begin
    if (stale & ~complete_q) begin
      abort_q <= 1'b1;
      rdata_q <= 32'b0;
    end else if (accept) begin
      abort_q <= 1'b0;
      rdata_q <= 32'b0;
    end else if ((state_q == DECODE) & top_window & ~command_we_q) begin
      rdata_q <= top_rdata;
    end else if ((state_q == WAIT) & ((bus_ack & pending_q) != 8'b0) & ~command_we_q) begin
      rdata_q <= bus_rdata;
    end
  end

  assign core_ack   = ack_q;
  assign core_busy  = busy_q;
  assign core_abort = abort_q;
  assign core_rdata = rdata_q;

  assign bus_issue = issue_q;
  assign bus_we    = command_we_q;
  assign bus_addr  = command_addr_q[7:0];
  assign bus_wdata = command_wdata_q;

endmodule
