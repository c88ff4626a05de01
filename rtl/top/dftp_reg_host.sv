// ----------------------------------------------------------------------------
// dftp_reg_host.sv : register port handshake on the register clock
// ----------------------------------------------------------------------------

module dftp_reg_host (
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        host_req,
  output logic        host_we,
  output logic [11:0] host_addr,
  output logic [31:0] host_wdata,
  input  logic        core_ack,
  input  logic        core_busy,
  input  logic        core_abort,
  input  logic [31:0] core_rdata
);

  localparam logic [11:0] PORT_STATUS_ADDR = 12'h001;

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    ACKNOWLEDGE
  } state_t;

  state_t      state_q;
  logic        reset_prev_q;
  logic        armed_q;
  logic        host_req_q;
  logic        reg_ack_q;
  logic        aborted_q;

  logic        ack_sync;
  logic        busy_sync;
  logic        start;
  logic        local_access;
  logic        core_done;

  logic        command_clk;
  logic        command_we_q;
  logic [11:0] command_addr_q;
  logic [31:0] command_wdata_q;

  logic        rdata_clk;
  logic        rdata_load;
  logic [31:0] rdata_q;

  // ---------------------------------------------------------------------------
  // Synchronizers from the core half
  // ---------------------------------------------------------------------------

  dftp_sync #(.WIDTH(1)) u_sync_ack (
    .clk (reg_clk),
    .d   (core_ack),
    .q   (ack_sync)
  );

  dftp_sync #(.WIDTH(1)) u_sync_busy (
    .clk (reg_clk),
    .d   (core_busy),
    .q   (busy_sync)
  );

  // ---------------------------------------------------------------------------
  // Access control
  // ---------------------------------------------------------------------------

  // armed_q restarts at the first reset cycle and is set once the request is
  // seen low. A request held high across the whole port reset is not taken
  // as a new access, so an interrupted access is never performed twice.
  always_ff @(posedge reg_clk) begin
    reset_prev_q <= rst_n;
  end

  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      armed_q <= (armed_q & ~reset_prev_q) | ~reg_req;
    end else begin
      armed_q <= armed_q | ~reg_req;
    end
  end

  // A new access waits until the core half has ended any access in flight,
  // including one left over from before a port reset.
  assign start        = (state_q == IDLE) & reg_req & armed_q & ~ack_sync & ~busy_sync;
  assign local_access = (reg_addr == PORT_STATUS_ADDR);
  assign core_done    = (state_q == REQUEST) & ack_sync;

  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      state_q    <= IDLE;
      host_req_q <= 1'b0;
      reg_ack_q  <= 1'b0;
      aborted_q  <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start & local_access) begin
            reg_ack_q <= 1'b1;
            state_q   <= ACKNOWLEDGE;
            if (reg_we & reg_wdata[0]) begin
              aborted_q <= 1'b0;
            end
          end else if (start) begin
            host_req_q <= 1'b1;
            state_q    <= REQUEST;
          end
        end
        REQUEST: begin
          if (ack_sync) begin
            reg_ack_q <= 1'b1;
            state_q   <= ACKNOWLEDGE;
            if (core_abort) begin
              aborted_q <= 1'b1;
            end
          end
        end
        ACKNOWLEDGE: begin
          if (!reg_req) begin
            reg_ack_q  <= 1'b0;
            host_req_q <= 1'b0;
            state_q    <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Command registers
  // ---------------------------------------------------------------------------

  // This gate stays out of the port reset: the core half may still sample
  // the command of an access that the reset interrupts.
  dftp_clock_gate u_gate_command (
    .clk       (reg_clk),
    .enable    (start),
    .reset_n   (1'b1),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_we_q    <= reg_we;
    command_addr_q  <= reg_addr;
    command_wdata_q <= reg_wdata;
  end

  assign host_req   = host_req_q;
  assign host_we    = command_we_q;
  assign host_addr  = command_addr_q;
  assign host_wdata = command_wdata_q;

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  // Core read data is stable while the core acknowledge is high, so it is
  // sampled only after the synchronized acknowledge.
  assign rdata_load = (start & local_access) | core_done;

  dftp_clock_gate u_gate_rdata (
    .clk       (reg_clk),
    .enable    (rdata_load),
    .reset_n   (rst_n),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (core_done) begin
      rdata_q <= core_rdata;
    end else begin
      rdata_q <= {31'b0, aborted_q & ~reg_we};
    end
  end

  assign reg_ack   = reg_ack_q;
  assign reg_rdata = rdata_q & {32{reg_ack_q}};

endmodule
