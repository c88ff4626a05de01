// ----------------------------------------------------------------------------
// dftp_top.sv : Quiltra-DFTP top with eight lane partitions
// ----------------------------------------------------------------------------

module dftp_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         rst_reg_n,

  input  logic [7:0]   sym_valid,
  output logic [7:0]   sym_ready,
  input  logic [7:0]   sym_last,
  input  logic [255:0] sym_data,

  input  logic         ifft_req,
  output logic         grid_avail,
  output logic         grid_valid,
  output logic [255:0] grid_data,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // The crossbar queue covers the ten-cycle credit loop through the lane
  // mapper pipeline, so that a lane can send one word every cycle.
  localparam int STREAM_CREDITS    = 16;
  localparam int XBAR_QUEUE_DEPTH  = 10;
  localparam int RESET_HOLD_CYCLES = 8;

  // Regions of the top logic, each reset from a register of its own
  localparam int RESET_WEST_LOWER = 0;
  localparam int RESET_WEST_UPPER = 1;
  localparam int RESET_XBAR       = 2;
  localparam int RESET_GRID       = 3;
  localparam int RESET_READOUT    = 4;
  localparam int RESET_REGISTER   = 5;
  localparam int RESET_REGIONS    = 6;

  logic                          core_rst_sync_n;
  logic                          lane_rst_stage_q;
  logic [7:0]                    lane_rst_q;
  logic [RESET_HOLD_CYCLES-2:0]  reset_hold_q;
  logic [RESET_REGIONS-1:0]      top_rst_q;
  logic [RESET_REGIONS-1:0]      top_rst_n;
  logic                          reg_rst_n;

  logic [7:0]                    lane_sym_valid;
  logic [7:0]                    lane_sym_last;
  logic [7:0][31:0]              lane_sym_data;
  logic [7:0]                    lane_sym_credit;
  logic [7:0]                    stream_ready;

  logic [7:0]                    lane_xbar_tx_valid;
  logic [7:0][2:0]               lane_xbar_tx_dest;
  logic [7:0][41:0]              lane_xbar_tx_word;
  logic [7:0]                    lane_xbar_tx_credit;
  logic [7:0]                    lane_xbar_rx_valid;
  logic [7:0][41:0]              lane_xbar_rx_word;
  logic [7:0][1:0]               buffer_pending;

  logic [7:0]                    lane_cfg_req;
  logic [7:0]                    lane_cfg_we;
  logic [7:0][7:0]               lane_cfg_addr;
  logic [7:0][31:0]              lane_cfg_wdata;
  logic [7:0]                    lane_cfg_ack;
  logic [7:0][31:0]              lane_cfg_rdata;

  logic [7:0]                    lane_ctl_grant;
  logic [7:0]                    lane_ctl_grant_buffer;
  logic [7:0]                    lane_ctl_eos;
  logic [7:0]                    lane_ctl_ready;
  logic [7:0]                    lane_rdo_start;
  logic [7:0]                    lane_rdo_buffer;
  logic [7:0]                    lane_rdo_valid;
  logic [7:0][31:0]              lane_rdo_data;
  logic [7:0]                    lane_rdo_done;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0][7:0]               lane_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  logic                          readout_last;
  logic [4:0]                    grid_status;
  logic [15:0]                   symbol_count;
  logic [15:0]                   readout_count;

  logic                          host_req;
  logic                          host_we;
  logic [11:0]                   host_addr;
  logic [31:0]                   host_wdata;
  logic                          core_ack;
  logic                          core_busy;
  logic                          core_abort;
  logic [31:0]                   core_rdata;
  logic [7:0]                    bus_issue;
  logic                          bus_we;
  logic [7:0]                    bus_addr;
  logic [31:0]                   bus_wdata;
  logic [7:0]                    bus_ack;
  logic [31:0]                   bus_rdata;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  dftp_reset_sync u_rst_core (
    .clk         (clk),
    .rst_async_n (rst_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (core_rst_sync_n)
  );

  dftp_reset_sync u_rst_reg (
    .clk         (reg_clk),
    .rst_async_n (rst_reg_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (reg_rst_n)
  );

  always_ff @(posedge clk) begin
    lane_rst_stage_q <= core_rst_sync_n;
  end

  // Each lane has its own reset register, kept apart from the other seven in
  // synthesis so that it can be placed beside its lane.
  for (genvar l = 0; l < 8; l++) begin : g_lane_rst
    (* keep *)
    always_ff @(posedge clk) begin
      lane_rst_q[l] <= lane_rst_stage_q;
    end
  end

  // The top logic enters reset three cycles ahead of the lanes and leaves it
  // several cycles after them, so that it never samples a lane output that
  // predates the lane reset and never sends a lane a transfer while the lane
  // is in reset.
  always_ff @(posedge clk) begin
    if (!core_rst_sync_n) begin
      reset_hold_q <= '0;
    end else begin
      reset_hold_q <= {reset_hold_q[RESET_HOLD_CYCLES-3:0], 1'b1};
    end
  end

  // The last stage of the hold count is one register for each region, so
  // that no single flop drives the reset of the whole top. Every copy enters
  // and leaves reset in the same cycle as the others.
  for (genvar r = 0; r < RESET_REGIONS; r++) begin : g_top_rst
    (* keep *)
    always_ff @(posedge clk) begin
      if (!core_rst_sync_n) begin
        top_rst_q[r] <= 1'b0;
      end else begin
        top_rst_q[r] <= reset_hold_q[RESET_HOLD_CYCLES-2];
      end
    end

    assign top_rst_n[r] = top_rst_q[r] | scan_mode;
  end

  // ---------------------------------------------------------------------------
  // West stream pipeline
  // ---------------------------------------------------------------------------

  for (genvar l = 0; l < 8; l++) begin : g_stream
    dftp_stream_channel #(
      .CREDIT_LIMIT (STREAM_CREDITS)
    ) u_channel (
      .clk             (clk),
      .rst_n           (top_rst_n[l < 4 ? RESET_WEST_LOWER : RESET_WEST_UPPER]),
      .sym_valid       (sym_valid[l]),
      .sym_ready       (sym_ready[l]),
      .sym_last        (sym_last[l]),
      .sym_data        (sym_data[32*l +: 32]),
      .lane_ready      (stream_ready[l]),
      .lane_sym_valid  (lane_sym_valid[l]),
      .lane_sym_last   (lane_sym_last[l]),
      .lane_sym_data   (lane_sym_data[l]),
      .lane_sym_credit (lane_sym_credit[l])
    );
  end

  // ---------------------------------------------------------------------------
  // Scatter crossbar
  // ---------------------------------------------------------------------------

  dftp_xbar #(
    .QUEUE_DEPTH (XBAR_QUEUE_DEPTH)
  ) u_xbar (
    .clk            (clk),
    .rst_n          (top_rst_n[RESET_XBAR]),
    .scan_en        (scan_en),
    .tx_valid       (lane_xbar_tx_valid),
    .tx_dest        (lane_xbar_tx_dest),
    .tx_word        (lane_xbar_tx_word),
    .tx_credit      (lane_xbar_tx_credit),
    .rx_valid       (lane_xbar_rx_valid),
    .rx_word        (lane_xbar_rx_word),
    .buffer_pending (buffer_pending)
  );

  // ---------------------------------------------------------------------------
  // Grid control and readout
  // ---------------------------------------------------------------------------

  dftp_grid_ctl u_grid_ctl (
    .clk               (clk),
    .rst_n             (top_rst_n[RESET_GRID]),
    .ifft_req          (ifft_req),
    .grid_avail        (grid_avail),
    .readout_last      (readout_last),
    .lane_eos          (lane_ctl_eos),
    .lane_ready        (lane_ctl_ready),
    .lane_rdo_done     (lane_rdo_done),
    .buffer_pending    (buffer_pending),
    .lane_grant        (lane_ctl_grant),
    .lane_grant_buffer (lane_ctl_grant_buffer),
    .lane_rdo_start    (lane_rdo_start),
    .lane_rdo_buffer   (lane_rdo_buffer),
    .stream_ready      (stream_ready),
    .grid_status       (grid_status),
    .symbol_count      (symbol_count),
    .readout_count     (readout_count)
  );

  dftp_readout u_readout (
    .clk            (clk),
    .rst_n          (top_rst_n[RESET_READOUT]),
    .lane_rdo_valid (lane_rdo_valid),
    .lane_rdo_data  (lane_rdo_data),
    .grid_valid     (grid_valid),
    .grid_data      (grid_data),
    .readout_last   (readout_last)
  );

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------

  dftp_reg_host u_reg_host (
    .reg_clk    (reg_clk),
    .rst_n      (reg_rst_n),
    .scan_en    (scan_en),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .host_req   (host_req),
    .host_we    (host_we),
    .host_addr  (host_addr),
    .host_wdata (host_wdata),
    .core_ack   (core_ack),
    .core_busy  (core_busy),
    .core_abort (core_abort),
    .core_rdata (core_rdata)
  );

  dftp_reg_core u_reg_core (
    .clk           (clk),
    .rst_n         (top_rst_n[RESET_REGISTER]),
    .scan_en       (scan_en),
    .host_req      (host_req),
    .host_we       (host_we),
    .host_addr     (host_addr),
    .host_wdata    (host_wdata),
    .core_ack      (core_ack),
    .core_busy     (core_busy),
    .core_abort    (core_abort),
    .core_rdata    (core_rdata),
    .grid_status   (grid_status),
    .symbol_count  (symbol_count),
    .readout_count (readout_count),
    .bus_issue     (bus_issue),
    .bus_we        (bus_we),
    .bus_addr      (bus_addr),
    .bus_wdata     (bus_wdata),
    .bus_ack       (bus_ack),
    .bus_rdata     (bus_rdata)
  );

  dftp_cfg_bus u_cfg_bus (
    .clk       (clk),
    .rst_n     (top_rst_n[RESET_REGISTER]),
    .scan_en   (scan_en),
    .issue     (bus_issue),
    .we        (bus_we),
    .addr      (bus_addr),
    .wdata     (bus_wdata),
    .ack       (bus_ack),
    .rdata     (bus_rdata),
    .cfg_req   (lane_cfg_req),
    .cfg_we    (lane_cfg_we),
    .cfg_addr  (lane_cfg_addr),
    .cfg_wdata (lane_cfg_wdata),
    .cfg_ack   (lane_cfg_ack),
    .cfg_rdata (lane_cfg_rdata)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // Chains are stitched in the layout.
  assign scan_out = 8'b0;

  // ---------------------------------------------------------------------------
  // Lane partitions
  // ---------------------------------------------------------------------------

  dftp_lane u_lane0 (
    .clk              (clk),
    .rst_n            (lane_rst_q[0]),
    .sym_valid        (lane_sym_valid[0]),
    .sym_last         (lane_sym_last[0]),
    .sym_data         (lane_sym_data[0]),
    .sym_credit       (lane_sym_credit[0]),
    .xbar_tx_valid    (lane_xbar_tx_valid[0]),
    .xbar_tx_dest     (lane_xbar_tx_dest[0]),
    .xbar_tx_word     (lane_xbar_tx_word[0]),
    .xbar_tx_credit   (lane_xbar_tx_credit[0]),
    .xbar_rx_valid    (lane_xbar_rx_valid[0]),
    .xbar_rx_word     (lane_xbar_rx_word[0]),
    .cfg_req          (lane_cfg_req[0]),
    .cfg_we           (lane_cfg_we[0]),
    .cfg_addr         (lane_cfg_addr[0]),
    .cfg_wdata        (lane_cfg_wdata[0]),
    .cfg_ack          (lane_cfg_ack[0]),
    .cfg_rdata        (lane_cfg_rdata[0]),
    .ctl_grant        (lane_ctl_grant[0]),
    .ctl_grant_buffer (lane_ctl_grant_buffer[0]),
    .ctl_eos          (lane_ctl_eos[0]),
    .ctl_ready        (lane_ctl_ready[0]),
    .rdo_start        (lane_rdo_start[0]),
    .rdo_buffer       (lane_rdo_buffer[0]),
    .rdo_valid        (lane_rdo_valid[0]),
    .rdo_data         (lane_rdo_data[0]),
    .rdo_done         (lane_rdo_done[0]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (8'b0),
    .scan_out         (lane_scan_out[0])
  );

  dftp_lane u_lane1 (
    .clk              (clk),
    .rst_n            (lane_rst_q[1]),
    .sym_valid        (lane_sym_valid[1]),
    .sym_last         (lane_sym_last[1]),
    .sym_data         (lane_sym_data[1]),
    .sym_credit       (lane_sym_credit[1]),
    .xbar_tx_valid    (lane_xbar_tx_valid[1]),
    .xbar_tx_dest     (lane_xbar_tx_dest[1]),
    .xbar_tx_word     (lane_xbar_tx_word[1]),
    .xbar_tx_credit   (lane_xbar_tx_credit[1]),
    .xbar_rx_valid    (lane_xbar_rx_valid[1]),
    .xbar_rx_word     (lane_xbar_rx_word[1]),
    .cfg_req          (lane_cfg_req[1]),
    .cfg_we           (lane_cfg_we[1]),
    .cfg_addr         (lane_cfg_addr[1]),
    .cfg_wdata        (lane_cfg_wdata[1]),
    .cfg_ack          (lane_cfg_ack[1]),
    .cfg_rdata        (lane_cfg_rdata[1]),
    .ctl_grant        (lane_ctl_grant[1]),
    .ctl_grant_buffer (lane_ctl_grant_buffer[1]),
    .ctl_eos          (lane_ctl_eos[1]),
    .ctl_ready        (lane_ctl_ready[1]),
    .rdo_start        (lane_rdo_start[1]),
    .rdo_buffer       (lane_rdo_buffer[1]),
    .rdo_valid        (lane_rdo_valid[1]),
    .rdo_data         (lane_rdo_data[1]),
    .rdo_done         (lane_rdo_done[1]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (8'b0),
    .scan_out         (lane_scan_out[1])
  );

  dftp_lane u_lane2 (
    .clk              (clk),
    .rst_n            (lane_rst_q[2]),
    .sym_valid        (lane_sym_valid[2]),
    .sym_last         (lane_sym_last[2]),
    .sym_data         (lane_sym_data[2]),
    .sym_credit       (lane_sym_credit[2]),
    .xbar_tx_valid    (lane_xbar_tx_valid[2]),
    .xbar_tx_dest     (lane_xbar_tx_dest[2]),
    .xbar_tx_word     (lane_xbar_tx_word[2]),
    .xbar_tx_credit   (lane_xbar_tx_credit[2]),
    .xbar_rx_valid    (lane_xbar_rx_valid[2]),
    .xbar_rx_word     (lane_xbar_rx_word[2]),
    .cfg_req          (lane_cfg_req[2]),
    .cfg_we           (lane_cfg_we[2]),
    .cfg_addr         (lane_cfg_addr[2]),
    .cfg_wdata        (lane_cfg_wdata[2]),
    .cfg_ack          (lane_cfg_ack[2]),
    .cfg_rdata        (lane_cfg_rdata[2]),
    .ctl_grant        (lane_ctl_grant[2]),
    .ctl_grant_buffer (lane_ctl_grant_buffer[2]),
    .ctl_eos          (lane_ctl_eos[2]),
    .ctl_ready        (lane_ctl_ready[2]),
    .rdo_start        (lane_rdo_start[2]),
    .rdo_buffer       (lane_rdo_buffer[2]),
    .rdo_valid        (lane_rdo_valid[2]),
    .rdo_data         (lane_rdo_data[2]),
    .rdo_done         (lane_rdo_done[2]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (8'b0),
    .scan_out         (lane_scan_out[2])
  );

  dftp_lane u_lane3 (
    .clk              (clk),
    .rst_n            (lane_rst_q[3]),
    .sym_valid        (lane_sym_valid[3]),
    .sym_last         (lane_sym_last[3]),
    .sym_data         (lane_sym_data[3]),
    .sym_credit       (lane_sym_credit[3]),
    .xbar_tx_valid    (lane_xbar_tx_valid[3]),
    .xbar_tx_dest     (lane_xbar_tx_dest[3]),
    .xbar_tx_word     (lane_xbar_tx_word[3]),
    .xbar_tx_credit   (lane_xbar_tx_credit[3]),
    .xbar_rx_valid    (lane_xbar_rx_valid[3]),
    .xbar_rx_word     (lane_xbar_rx_word[3]),
    .cfg_req          (lane_cfg_req[3]),
    .cfg_we           (lane_cfg_we[3]),
    .cfg_addr         (lane_cfg_addr[3]),
    .cfg_wdata        (lane_cfg_wdata[3]),
    .cfg_ack          (lane_cfg_ack[3]),
    .cfg_rdata        (lane_cfg_rdata[3]),
    .ctl_grant        (lane_ctl_grant[3]),
    .ctl_grant_buffer (lane_ctl_grant_buffer[3]),
    .ctl_eos          (lane_ctl_eos[3]),
    .ctl_ready        (lane_ctl_ready[3]),
    .rdo_start        (lane_rdo_start[3]),
    .rdo_buffer       (lane_rdo_buffer[3]),
    .rdo_valid        (lane_rdo_valid[3]),
    .rdo_data         (lane_rdo_data[3]),
    .rdo_done         (lane_rdo_done[3]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (8'b0),
    .scan_out         (lane_scan_out[3])
  );

  dftp_lane u_lane4 (
    .clk              (clk),
    .rst_n            (lane_rst_q[4]),
    .sym_valid        (lane_sym_valid[4]),
    .sym_last         (lane_sym_last[4]),
    .sym_data         (lane_sym_data[4]),
    .sym_credit       (lane_sym_credit[4]),
    .xbar_tx_valid    (lane_xbar_tx_valid[4]),
    .xbar_tx_dest     (lane_xbar_tx_dest[4]),
    .xbar_tx_word     (lane_xbar_tx_word[4]),
    .xbar_tx_credit   (lane_xbar_tx_credit[4]),
    .xbar_rx_valid    (lane_xbar_rx_valid[4]),
    .xbar_rx_word     (lane_xbar_rx_word[4]),
    .cfg_req          (lane_cfg_req[4]),
    .cfg_we           (lane_cfg_we[4]),
    .cfg_addr         (lane_cfg_addr[4]),
    .cfg_wdata        (lane_cfg_wdata[4]),
    .cfg_ack          (lane_cfg_ack[4]),
    .cfg_rdata        (lane_cfg_rdata[4]),
    .ctl_grant        (lane_ctl_grant[4]),
    .ctl_grant_buffer (lane_ctl_grant_buffer[4]),
    .ctl_eos          (lane_ctl_eos[4]),
    .ctl_ready        (lane_ctl_ready[4]),
    .rdo_start        (lane_rdo_start[4]),
    .rdo_buffer       (lane_rdo_buffer[4]),
    .rdo_valid        (lane_rdo_valid[4]),
    .rdo_data         (lane_rdo_data[4]),
    .rdo_done         (lane_rdo_done[4]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (8'b0),
    .scan_out         (lane_scan_out[4])
  );

  dftp_lane u_lane5 (
    .clk              (clk),
    .rst_n            (lane_rst_q[5]),
    .sym_valid        (lane_sym_valid[5]),
    .sym_last         (lane_sym_last[5]),
    .sym_data         (lane_sym_data[5]),
    .sym_credit       (lane_sym_credit[5]),
    .xbar_tx_valid    (lane_xbar_tx_valid[5]),
    .xbar_tx_dest     (lane_xbar_tx_dest[5]),
    .xbar_tx_word     (lane_xbar_tx_word[5]),
    .xbar_tx_credit   (lane_xbar_tx_credit[5]),
    .xbar_rx_valid    (lane_xbar_rx_valid[5]),
    .xbar_rx_word     (lane_xbar_rx_word[5]),
    .cfg_req          (lane_cfg_req[5]),
    .cfg_we           (lane_cfg_we[5]),
    .cfg_addr         (lane_cfg_addr[5]),
    .cfg_wdata        (lane_cfg_wdata[5]),
    .cfg_ack          (lane_cfg_ack[5]),
    .cfg_rdata        (lane_cfg_rdata[5]),
    .ctl_grant        (lane_ctl_grant[5]),
    .ctl_grant_buffer (lane_ctl_grant_buffer[5]),
    .ctl_eos          (lane_ctl_eos[5]),
    .ctl_ready        (lane_ctl_ready[5]),
    .rdo_start        (lane_rdo_start[5]),
    .rdo_buffer       (lane_rdo_buffer[5]),
    .rdo_valid        (lane_rdo_valid[5]),
    .rdo_data         (lane_rdo_data[5]),
    .rdo_done         (lane_rdo_done[5]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (8'b0),
    .scan_out         (lane_scan_out[5])
  );

  dftp_lane u_lane6 (
    .clk              (clk),
    .rst_n            (lane_rst_q[6]),
    .sym_valid        (lane_sym_valid[6]),
    .sym_last         (lane_sym_last[6]),
    .sym_data         (lane_sym_data[6]),
    .sym_credit       (lane_sym_credit[6]),
    .xbar_tx_valid    (lane_xbar_tx_valid[6]),
    .xbar_tx_dest     (lane_xbar_tx_dest[6]),
    .xbar_tx_word     (lane_xbar_tx_word[6]),
    .xbar_tx_credit   (lane_xbar_tx_credit[6]),
    .xbar_rx_valid    (lane_xbar_rx_valid[6]),
    .xbar_rx_word     (lane_xbar_rx_word[6]),
    .cfg_req          (lane_cfg_req[6]),
    .cfg_we           (lane_cfg_we[6]),
    .cfg_addr         (lane_cfg_addr[6]),
    .cfg_wdata        (lane_cfg_wdata[6]),
    .cfg_ack          (lane_cfg_ack[6]),
    .cfg_rdata        (lane_cfg_rdata[6]),
    .ctl_grant        (lane_ctl_grant[6]),
    .ctl_grant_buffer (lane_ctl_grant_buffer[6]),
    .ctl_eos          (lane_ctl_eos[6]),
    .ctl_ready        (lane_ctl_ready[6]),
    .rdo_start        (lane_rdo_start[6]),
    .rdo_buffer       (lane_rdo_buffer[6]),
    .rdo_valid        (lane_rdo_valid[6]),
    .rdo_data         (lane_rdo_data[6]),
    .rdo_done         (lane_rdo_done[6]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (8'b0),
    .scan_out         (lane_scan_out[6])
  );

  dftp_lane u_lane7 (
    .clk              (clk),
    .rst_n            (lane_rst_q[7]),
    .sym_valid        (lane_sym_valid[7]),
    .sym_last         (lane_sym_last[7]),
    .sym_data         (lane_sym_data[7]),
    .sym_credit       (lane_sym_credit[7]),
    .xbar_tx_valid    (lane_xbar_tx_valid[7]),
    .xbar_tx_dest     (lane_xbar_tx_dest[7]),
    .xbar_tx_word     (lane_xbar_tx_word[7]),
    .xbar_tx_credit   (lane_xbar_tx_credit[7]),
    .xbar_rx_valid    (lane_xbar_rx_valid[7]),
    .xbar_rx_word     (lane_xbar_rx_word[7]),
    .cfg_req          (lane_cfg_req[7]),
    .cfg_we           (lane_cfg_we[7]),
    .cfg_addr         (lane_cfg_addr[7]),
    .cfg_wdata        (lane_cfg_wdata[7]),
    .cfg_ack          (lane_cfg_ack[7]),
    .cfg_rdata        (lane_cfg_rdata[7]),
    .ctl_grant        (lane_ctl_grant[7]),
    .ctl_grant_buffer (lane_ctl_grant_buffer[7]),
    .ctl_eos          (lane_ctl_eos[7]),
    .ctl_ready        (lane_ctl_ready[7]),
    .rdo_start        (lane_rdo_start[7]),
    .rdo_buffer       (lane_rdo_buffer[7]),
    .rdo_valid        (lane_rdo_valid[7]),
    .rdo_data         (lane_rdo_data[7]),
    .rdo_done         (lane_rdo_done[7]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (8'b0),
    .scan_out         (lane_scan_out[7])
  );

endmodule
