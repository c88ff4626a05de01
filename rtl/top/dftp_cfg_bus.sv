// ----------------------------------------------------------------------------
// dftp_cfg_bus.sv : register bus stages between the port and the lanes
// ----------------------------------------------------------------------------

module dftp_cfg_bus (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [7:0]       issue,
  input  logic             we,
  input  logic [7:0]       addr,
  input  logic [31:0]      wdata,
  output logic [7:0]       ack,
  output logic [31:0]      rdata,

  output logic [7:0]       cfg_req,
  output logic [7:0]       cfg_we,
  output logic [7:0][7:0]  cfg_addr,
  output logic [7:0][31:0] cfg_wdata,
  input  logic [7:0]       cfg_ack,
  input  logic [7:0][31:0] cfg_rdata
);

  logic [7:0]       req_q;
  logic [7:0]       ack_return_q;
  logic [7:0][31:0] rdata_return_q;
  logic [7:0]       ack_q;
  logic [31:0]      rdata_select;
  logic             rdata_clk;
  logic [31:0]      rdata_q;

  // ---------------------------------------------------------------------------
  // Request
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_q <= '0;
    end else begin
      req_q <= issue;
    end
  end

  assign cfg_req = req_q;

  // ---------------------------------------------------------------------------
  // Per-lane command and return registers
  // ---------------------------------------------------------------------------

  for (genvar l = 0; l < 8; l++) begin : g_lane
    logic        command_clk;
    logic        return_clk;
    logic        we_q;
    logic [7:0]  addr_q;
    logic [31:0] wdata_q;

    dftp_clock_gate u_gate_command (
      .clk       (clk),
      .enable    (issue[l]),
      .reset_n   (rst_n),
      .scan_en   (scan_en),
      .gated_clk (command_clk)
    );

    always_ff @(posedge command_clk) begin
      we_q    <= we;
      addr_q  <= addr;
      wdata_q <= wdata;
    end

    assign cfg_we[l]    = we_q;
    assign cfg_addr[l]  = addr_q;
    assign cfg_wdata[l] = wdata_q;

    dftp_clock_gate u_gate_return (
      .clk       (clk),
      .enable    (cfg_ack[l]),
      .reset_n   (rst_n),
      .scan_en   (scan_en),
      .gated_clk (return_clk)
    );

    logic [31:0] lane_rdata_q;

    always_ff @(posedge return_clk) begin
      lane_rdata_q <= cfg_rdata[l];
    end

    assign rdata_return_q[l] = lane_rdata_q;
  end

  // ---------------------------------------------------------------------------
  // Acknowledge and read data
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_return_q <= '0;
      ack_q        <= '0;
    end else begin
      ack_return_q <= cfg_ack;
      ack_q        <= ack_return_q;
    end
  end

  always_comb begin
    rdata_select = '0;
    for (int l = 0; l < 8; l++) begin
      rdata_select = rdata_select | (rdata_return_q[l] & {32{ack_return_q[l]}});
    end
  end

  dftp_clock_gate u_gate_rdata (
    .clk       (clk),
    .enable    (ack_return_q != 8'b0),
    .reset_n   (rst_n),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata_q <= rdata_select;
  end

  assign ack   = ack_q;
  assign rdata = rdata_q;

endmodule
