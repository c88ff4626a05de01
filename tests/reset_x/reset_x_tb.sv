// ----------------------------------------------------------------------------
// reset_x_tb.sv : four-state check of control outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ps / 1ps

module reset_x_tb;

  localparam int CLK_HALF_PS     = 407;
  localparam int REG_CLK_HALF_PS = 5000;

  // Both resets are low from time zero. The top outputs are checked from the
  // fifth cycle, where sym_ready and grid_avail must have fallen. The lane
  // ports are checked from the tenth, because the core reset reaches the lane
  // registers through seven register stages. reg_ack is checked from the
  // sixth register clock edge, after its synchronizer.
  localparam int CORE_RESET_CYCLES = 120;
  localparam int REG_RESET_CYCLES  = 10;
  localparam int TIMEOUT_CYCLES    = 2500;

  int top_check_cycle  = 5;
  int lane_check_cycle = 10;
  int reg_check_edge   = 6;

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic [7:0]   sym_valid = '0;
  logic [7:0]   sym_last = '0;
  logic [255:0] sym_data = '0;
  logic         ifft_req = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;

  always #(CLK_HALF_PS) clk = ~clk;

  initial begin
    #(1234);
    forever #(REG_CLK_HALF_PS) reg_clk = ~reg_clk;
  end

  // A test-only plusarg leaves one input undriven, to show that the check
  // catches an unknown that reaches a control output.
  string float_input     = "";
  bit    float_sym_valid = 1'b0;
  bit    float_ifft_req  = 1'b0;

  wire [7:0] sym_valid_pin;
  wire       ifft_req_pin;

  assign sym_valid_pin[7:4] = sym_valid[7:4];
  assign sym_valid_pin[3]   = float_sym_valid ? 1'bz : sym_valid[3];
  assign sym_valid_pin[2:0] = sym_valid[2:0];
  assign ifft_req_pin       = float_ifft_req ? 1'bz : ifft_req;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic [7:0]   sym_ready;
  logic         grid_avail;
  logic         grid_valid;
  logic [255:0] grid_data;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [7:0]   scan_out;

  dftp_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .rst_reg_n  (rst_reg_n),
    .sym_valid  (sym_valid_pin),
    .sym_ready  (sym_ready),
    .sym_last   (sym_last),
    .sym_data   (sym_data),
    .ifft_req   (ifft_req_pin),
    .grid_avail (grid_avail),
    .grid_valid (grid_valid),
    .grid_data  (grid_data),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Lane port probes
  // ---------------------------------------------------------------------------

  logic [7:0] lane_sym_credit;
  logic [7:0] lane_xbar_tx_valid;
  logic [7:0] lane_ctl_eos;
  logic [7:0] lane_ctl_ready;
  logic [7:0] lane_rdo_valid;
  logic [7:0] lane_rdo_done;
  logic [7:0] lane_cfg_ack;

  `define LANE_PROBE(l) \
    assign lane_sym_credit[l]    = dut.u_lane``l.sym_credit; \
    assign lane_xbar_tx_valid[l] = dut.u_lane``l.xbar_tx_valid; \
    assign lane_ctl_eos[l]       = dut.u_lane``l.ctl_eos; \
    assign lane_ctl_ready[l]     = dut.u_lane``l.ctl_ready; \
    assign lane_rdo_valid[l]     = dut.u_lane``l.rdo_valid; \
    assign lane_rdo_done[l]      = dut.u_lane``l.rdo_done; \
    assign lane_cfg_ack[l]       = dut.u_lane``l.cfg_ack;

  `LANE_PROBE(0)
  `LANE_PROBE(1)
  `LANE_PROBE(2)
  `LANE_PROBE(3)
  `LANE_PROBE(4)
  `LANE_PROBE(5)
  `LANE_PROBE(6)
  `LANE_PROBE(7)

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  int cycle = 0;
  int reg_edges = 0;
  int checked_cycles = 0;
  int failures = 0;
  int grid_words = 0;
  int cfg_acks = 0;
  int credits = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge reg_clk) begin
    reg_edges <= reg_edges + 1;
  end

  task automatic check(string name, logic [7:0] value);
    if ($isunknown(value)) begin
      failures++;
      $display("ERROR cycle %0d: %s is %b", cycle, name, value);
      if (failures == 20) begin
        $display("RESET_X_FAIL stopped after %0d unknown values", failures);
        $fatal(1);
      end
    end
  endtask

  // Outputs are sampled on the falling clock edge, half a cycle away from
  // every register update.
  always @(negedge clk) begin
    if (cycle >= top_check_cycle) begin
      check("sym_ready", sym_ready);
      check("grid_avail", {7'd0, grid_avail});
      check("grid_valid", {7'd0, grid_valid});
      check("scan_out", scan_out);
      checked_cycles++;

      // Read data must be defined whenever it is qualified
      if (grid_valid === 1'b1) begin
        grid_words++;
        if ($isunknown(grid_data)) begin
          check("grid_data", 8'bx);
        end
      end
    end
    if (cycle >= lane_check_cycle) begin
      check("lane sym_credit", lane_sym_credit);
      check("lane xbar_tx_valid", lane_xbar_tx_valid);
      check("lane ctl_eos", lane_ctl_eos);
      check("lane ctl_ready", lane_ctl_ready);
      check("lane rdo_valid", lane_rdo_valid);
      check("lane rdo_done", lane_rdo_done);
      check("lane cfg_ack", lane_cfg_ack);
      cfg_acks += $countones(lane_cfg_ack);
      credits  += $countones(lane_sym_credit);
    end
    if (reg_edges >= reg_check_edge) begin
      check("reg_ack", {7'd0, reg_ack});
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) begin
        check("reg_rdata", 8'bx);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------

  task automatic reg_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] value);
    @(negedge reg_clk);
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;
    do @(posedge reg_clk); while (reg_ack !== 1'b1 && cycle < TIMEOUT_CYCLES);
    value = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    do @(posedge reg_clk); while (reg_ack !== 1'b0 && cycle < TIMEOUT_CYCLES);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    logic [31:0] value;

    void'($value$plusargs("top_check_cycle=%d", top_check_cycle));
    void'($value$plusargs("lane_check_cycle=%d", lane_check_cycle));
    void'($value$plusargs("reg_check_edge=%d", reg_check_edge));
    void'($value$plusargs("float=%s", float_input));
    float_sym_valid = (float_input == "sym_valid");
    float_ifft_req  = (float_input == "ifft_req");
    if (float_sym_valid || float_ifft_req) begin
      $display("NOTE input %s left undriven", float_input);
    end else if (float_input != "") begin
      $display("RESET_X_FAIL unknown input %s", float_input);
      $fatal(1);
    end

    // Both resets from time zero, the core reset released first
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        @(negedge reg_clk);
        rst_reg_n = 1'b1;
      end
    join
    $display("NOTE resets released at cycle %0d", cycle);

    // Register read and a broadcast write during the grid clear
    reg_access(1'b0, 12'h000, 32'd0, value);
    $display("NOTE ID reads %h at cycle %0d", value, cycle);
    reg_access(1'b1, 12'h104, 32'h0001_000C, value);
    $display("NOTE broadcast write done at cycle %0d", cycle);

    // Grid clear, then every stream closes an empty symbol
    wait (sym_ready === 8'hFF || cycle >= TIMEOUT_CYCLES);
    $display("NOTE streams ready at cycle %0d", cycle);
    @(negedge clk);
    sym_valid = 8'hFF;
    sym_last  = 8'hFF;
    for (int l = 0; l < 8; l++) begin
      sym_data[32*l +: 32] = 32'h0000_0030;
    end
    @(negedge clk);
    sym_valid = '0;
    sym_last  = '0;
    sym_data  = '0;

    // Readout of the empty symbol
    wait (grid_avail === 1'b1 || cycle >= TIMEOUT_CYCLES);
    $display("NOTE grid available at cycle %0d", cycle);
    @(negedge clk);
    ifft_req = 1'b1;
    @(negedge clk);
    ifft_req = 1'b0;
    wait (cycle >= CORE_RESET_CYCLES + 1400);

    $display("NOTE %0d cycles checked, %0d grid words, %0d broadcast cfg_ack, %0d stream credits",
             checked_cycles, grid_words, cfg_acks, credits);
    if (grid_words != 512) begin
      $display("ERROR %0d of 512 grid words seen", grid_words);
      failures++;
    end
    if (cfg_acks != 8) begin
      $display("ERROR %0d of 8 lane acknowledges of the broadcast write seen", cfg_acks);
      failures++;
    end
    if (failures != 0) begin
      $display("RESET_X_FAIL %0d unknown or missing values", failures);
      $fatal(1);
    end
    $display("RESET_X_PASS");
    $finish;
  end

  initial begin
    wait (cycle >= TIMEOUT_CYCLES);
    $display("RESET_X_FAIL time-out");
    $fatal(1);
  end

endmodule
