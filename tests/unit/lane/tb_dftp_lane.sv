// ----------------------------------------------------------------------------
// tb_dftp_lane.sv : unit testbench of the lane partition
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_dftp_lane;

  localparam int CLEAR_LIMIT   = 300;
  localparam int QUEUE_DEPTH   = 16;
  localparam int XBAR_CREDITS  = 8;
  localparam int LATENCY_LIMIT = 1500;

  // Register offsets
  localparam logic [7:0] LANE_STATUS = 8'h00;
  localparam logic [7:0] BLOCK_COUNT = 8'h01;
  localparam logic [7:0] STAGE0      = 8'h04;
  localparam logic [7:0] STAGE1      = 8'h05;
  localparam logic [7:0] STAGE2      = 8'h06;
  localparam logic [7:0] COMMIT      = 8'h07;
  localparam logic [7:0] DESC        = 8'h10;
  localparam logic [7:0] EXPONENT    = 8'h30;
  localparam logic [7:0] TW_ADDR     = 8'h38;
  localparam logic [7:0] TW_DATA_LO  = 8'h39;
  localparam logic [7:0] TW_DATA_HI  = 8'h3A;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        sym_valid;
  logic        sym_last;
  logic [31:0] sym_data;
  logic        sym_credit;
  logic        xbar_tx_valid;
  logic [2:0]  xbar_tx_dest;
  logic [41:0] xbar_tx_word;
  logic        xbar_tx_credit;
  logic        xbar_rx_valid;
  logic [41:0] xbar_rx_word;
  logic        cfg_req;
  logic        cfg_we;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        ctl_grant;
  logic        ctl_grant_buffer;
  logic        ctl_eos;
  logic        ctl_ready;
  logic        rdo_start;
  logic        rdo_buffer;
  logic        rdo_valid;
  logic [31:0] rdo_data;
  logic        rdo_done;
  logic [7:0]  scan_out;

  always #0.5 clk = ~clk;

  dftp_lane u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .sym_valid        (sym_valid),
    .sym_last         (sym_last),
    .sym_data         (sym_data),
    .sym_credit       (sym_credit),
    .xbar_tx_valid    (xbar_tx_valid),
    .xbar_tx_dest     (xbar_tx_dest),
    .xbar_tx_word     (xbar_tx_word),
    .xbar_tx_credit   (xbar_tx_credit),
    .xbar_rx_valid    (xbar_rx_valid),
    .xbar_rx_word     (xbar_rx_word),
    .cfg_req          (cfg_req),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .ctl_grant        (ctl_grant),
    .ctl_grant_buffer (ctl_grant_buffer),
    .ctl_eos          (ctl_eos),
    .ctl_ready        (ctl_ready),
    .rdo_start        (rdo_start),
    .rdo_buffer       (rdo_buffer),
    .rdo_valid        (rdo_valid),
    .rdo_data         (rdo_data),
    .rdo_done         (rdo_done),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  int errors = 0;
  int checks = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  logic [32:0] beats_main  [0:4095];
  logic [32:0] beats_reset [0:1023];
  logic [32:0] beats_after [0:63];
  logic [44:0] expected_main  [0:4095];
  logic [44:0] expected_after [0:63];
  logic [63:0] twiddle_a [0:255];
  logic [63:0] twiddle_b [0:255];
  logic [31:0] summary [0:15];

  initial begin
    $readmemh("vectors/beats.hex", beats_main);
    $readmemh("vectors/beats_reset.hex", beats_reset);
    $readmemh("vectors/beats_after.hex", beats_after);
    $readmemh("vectors/expected_tx.hex", expected_main);
    $readmemh("vectors/expected_tx_after.hex", expected_after);
    $readmemh("vectors/twiddle_a.hex", twiddle_a);
    $readmemh("vectors/twiddle_b.hex", twiddle_b);
    $readmemh("vectors/summary.hex", summary);
    if ($test$plusargs("corrupt")) begin
      expected_main[500][0] = ~expected_main[500][0];
    end
  end

  // ---------------------------------------------------------------------------
  // Top model: stream port with credits and a three-register pipeline
  // ---------------------------------------------------------------------------

  int          source_select = 0;
  int          source_count = 0;
  int          source_index = 0;
  bit          source_enable = 0;
  int          credits = 0;
  logic [1:0]  credit_pipe;
  logic [2:0]  valid_pipe;
  logic [32:0] beat_pipe [3];
  longint      last_accept [0:15];
  longint      header_accept [0:15];
  int          last_count = 0;
  bit          expect_header = 1;
  bit          credit_before_ready = 0;

  function automatic logic [32:0] source_beat(input int index);
    case (source_select)
      0:       return beats_main[index];
      1:       return beats_reset[index];
      default: return beats_after[index];
    endcase
  endfunction

  always @(posedge clk) begin
    bit          accept;
    logic [32:0] beat;
    if (!rst_n) begin
      credits       <= 0;
      expect_header <= 1;
      credit_pipe   <= '0;
      valid_pipe  <= '0;
    end else begin
      accept = source_enable && source_index < source_count && credits > 0;
      beat   = source_beat(source_index);
      credits     <= credits + int'(credit_pipe[1]) - int'(accept);
      credit_pipe <= {credit_pipe[0], sym_credit};
      valid_pipe  <= {valid_pipe[1:0], accept};
      beat_pipe[2] <= beat_pipe[1];
      beat_pipe[1] <= beat_pipe[0];
      beat_pipe[0] <= beat;
      if (accept) begin
        if (expect_header) begin
          header_accept[last_count] <= cycle;
        end
        expect_header <= beat[32];
        if (beat[32]) begin
          last_accept[last_count] <= cycle;
          last_count <= last_count + 1;
        end
        source_index <= source_index + 1;
      end
      if (sym_credit && !ctl_ready) begin
        credit_before_ready <= 1;
      end
    end
  end

  assign sym_valid = valid_pipe[2];
  assign sym_last  = beat_pipe[2][32];
  assign sym_data  = beat_pipe[2][31:0];

  // ---------------------------------------------------------------------------
  // Top model: crossbar queue credits, grid loop-back for lane 0
  // A word's credit reaches the lane two cycles after the word, as from an
  // uncontended queue at the top.
  // ---------------------------------------------------------------------------

  int          owed_credits = 0;
  bit          ready_seen = 0;
  logic        return_pipe;
  int          tx_index = 0;
  int          tx_total = 0;
  bit          tx_after = 0;
  int          eos_count = 0;
  int          eos_at [0:7];
  longint      tx_cycle [0:4095];
  logic [31:0] grid_model [0:1][0:511];
  logic [4:0]  rx_valid_pipe;
  logic [41:0] rx_word_pipe [5];

  always @(posedge clk) begin
    int owed;
    if (!rst_n) begin
      owed_credits   <= 0;
      ready_seen     <= 0;
      return_pipe    <= '0;
      xbar_tx_credit <= 0;
      rx_valid_pipe  <= '0;
    end else begin
      owed = owed_credits + int'(return_pipe);
      if (ctl_ready && !ready_seen) begin
        owed = owed + XBAR_CREDITS;
        ready_seen <= 1;
      end
      xbar_tx_credit <= owed > 0;
      owed_credits   <= owed > 0 ? owed - 1 : owed;
      return_pipe    <= xbar_tx_valid;
      rx_valid_pipe  <= {rx_valid_pipe[3:0], xbar_tx_valid && xbar_tx_dest == 3'd0};
      rx_word_pipe[4] <= rx_word_pipe[3];
      rx_word_pipe[3] <= rx_word_pipe[2];
      rx_word_pipe[2] <= rx_word_pipe[1];
      rx_word_pipe[1] <= rx_word_pipe[0];
      rx_word_pipe[0] <= xbar_tx_word;
      if (xbar_tx_valid) begin
        logic [44:0] expected;
        expected = tx_after ? expected_after[tx_index] : expected_main[tx_index];
        check({xbar_tx_dest, xbar_tx_word} === expected,
              $sformatf("crossbar word %0d: dest %0d word %h, expected dest %0d word %h", tx_index,
                        xbar_tx_dest, xbar_tx_word, expected[44:42], expected[41:0]));
        if (xbar_tx_dest == 3'd0) begin
          grid_model[xbar_tx_word[41]][xbar_tx_word[40:32]] <= xbar_tx_word[31:0];
        end
        tx_cycle[tx_index] <= cycle;
        tx_index <= tx_index + 1;
      end
      if (ctl_eos) begin
        eos_at[eos_count] <= tx_index;
        eos_count <= eos_count + 1;
      end
    end
  end

  assign xbar_rx_valid = rx_valid_pipe[4];
  assign xbar_rx_word  = rx_word_pipe[4];

  // ---------------------------------------------------------------------------
  // Top model: symbol buffer grants
  // ---------------------------------------------------------------------------

  bit grant_enable = 0;
  bit next_buffer = 0;
  int grant_wait = -1;

  always @(posedge clk) begin
    ctl_grant <= 0;
    if (!rst_n) begin
      next_buffer <= 0;
      grant_wait  <= -1;
    end else if (grant_enable) begin
      if (grant_wait == 0) begin
        ctl_grant        <= 1;
        ctl_grant_buffer <= next_buffer;
        next_buffer      <= !next_buffer;
        grant_wait       <= -1;
      end else if (grant_wait > 0) begin
        grant_wait <= grant_wait - 1;
      end else if (ctl_eos) begin
        grant_wait <= 3;
      end
    end
  end

  task automatic first_grant();
    grant_enable = 1;
    @(posedge clk);
    grant_wait <= 0;
  endtask

  // ---------------------------------------------------------------------------
  // Register accesses
  // ---------------------------------------------------------------------------

  task automatic cfg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int wait_cycles;
    @(posedge clk);
    cfg_req   <= 1;
    cfg_we    <= write;
    cfg_addr  <= address;
    cfg_wdata <= data;
    @(posedge clk);
    cfg_req <= 0;
    wait_cycles = 0;
    do begin
      @(negedge clk);
      wait_cycles++;
    end while (!cfg_ack && wait_cycles < 3000);
    check(cfg_ack, $sformatf("acknowledge of offset %h", address));
    read_data = cfg_rdata;
  endtask

  task automatic cfg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    cfg_access(1, address, data, unused);
  endtask

  task automatic cfg_expect(input logic [7:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    cfg_access(0, address, 32'd0, value);
    check(value === expected, $sformatf("%s reads %h, expected %h", name, value, expected));
  endtask

  task automatic commit(input int descriptor, input int size, input int comb, input bit enable,
                        input int start, input int hop, input int base, input int stride);
    cfg_write(STAGE0, 32'(size) | 32'(comb) << 12 | 32'(enable) << 16);
    cfg_write(STAGE1, 32'(start) | 32'(hop) << 16);
    cfg_write(STAGE2, 32'(base) | 32'(stride) << 8 | 32'hA5 << 24);
    cfg_write(COMMIT, 32'(descriptor));
  endtask

  // ---------------------------------------------------------------------------
  // Readout
  // ---------------------------------------------------------------------------

  task automatic readout(input bit buffer, input string name);
    int     received;
    int     mismatches;
    longint start_cycle;
    longint first_cycle;
    longint port_cycle;
    bit     gap;
    @(posedge clk);
    rdo_start  <= 1;
    rdo_buffer <= buffer;
    start_cycle = cycle;
    @(negedge clk);
    port_cycle = cycle;
    @(posedge clk);
    rdo_start <= 0;
    received = 0;
    mismatches = 0;
    gap = 0;
    first_cycle = 0;
    while (received < 512 && cycle < start_cycle + 600) begin
      @(negedge clk);
      if (rdo_valid) begin
        if (received == 0) first_cycle = cycle;
        if (cycle != first_cycle + received) gap = 1;
        if (rdo_data !== grid_model[buffer][received]) begin
          if (mismatches < 5) begin
            $display("  %s word %0d: %h expected %h", name, received, rdo_data, grid_model[buffer][received]);
          end
          mismatches++;
        end
        grid_model[buffer][received] = '0;
        received++;
      end
    end
    check(received == 512 && !gap, $sformatf("%s: %0d words, gap %0d", name, received, gap));
    check(first_cycle - port_cycle == 4, $sformatf("%s: first rdo_valid %0d cycles after rdo_start",
                                                   name, first_cycle - port_cycle));
    check(mismatches == 0, $sformatf("%s: %0d words differ", name, mismatches));
    $display("  %s: rdo_start at the port in cycle %0d, first rdo_valid in cycle %0d", name, port_cycle,
             first_cycle);
    while (!rdo_done && cycle < start_cycle + 700) @(negedge clk);
    check(rdo_done, $sformatf("%s: rdo_done", name));
  endtask

  // ---------------------------------------------------------------------------
  // Stream tasks
  // ---------------------------------------------------------------------------

  task automatic stream(input int select, input int count);
    source_enable = 0;
    @(posedge clk);
    source_select <= select;
    source_count  <= count;
    source_index  <= 0;
    @(posedge clk);
    source_enable = 1;
  endtask

  task automatic wait_for(input int words, input int eos, input int limit, input string name);
    longint start_cycle;
    start_cycle = cycle;
    while ((tx_index < words || eos_count < eos) && cycle < start_cycle + limit) @(negedge clk);
    check(tx_index == words && eos_count == eos,
          $sformatf("%s: %0d crossbar words and %0d eos, expected %0d and %0d", name, tx_index,
                    eos_count, words, eos));
  endtask

  task automatic core_reset(input int length);
    @(posedge clk);
    rst_n <= 0;
    source_enable = 0;
    repeat (length) @(posedge clk);
    rst_n <= 1;
  endtask

  // ---------------------------------------------------------------------------
  // Engine completion times
  // ---------------------------------------------------------------------------

  longint done_at [0:15];
  longint start_at [0:15];
  int     done_count = 0;
  int     start_count = 0;

  longint store_request_at = 0;
  longint stored_at = 0;
  longint busy_fell_at = 0;
  bit     store_collision = 0;
  bit     busy_before = 0;

  always @(posedge clk) begin
    busy_before <= u_dut.twiddle_busy;
    if (busy_before && !u_dut.twiddle_busy) begin
      busy_fell_at <= cycle;
    end
    if (u_dut.twiddle_stored) begin
      stored_at <= cycle;
    end
    if (u_dut.u_twiddle.store && u_dut.twiddle_ce) begin
      store_collision <= 1;
    end
    if (u_dut.engine_done) begin
      done_at[done_count] <= cycle;
      done_count <= done_count + 1;
    end
    if (u_dut.engine_start) begin
      start_at[start_count] <= cycle;
      start_count <= start_count + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    longint reset_end;
    longint ready_at;
    logic [31:0] value;

    rst_n      = 0;
    cfg_req    = 0;
    cfg_we     = 0;
    cfg_addr   = 0;
    cfg_wdata  = 0;
    rdo_start  = 0;
    rdo_buffer = 0;
    for (int b = 0; b < 2; b++) for (int w = 0; w < 512; w++) grid_model[b][w] = '0;

    // Grid clearing after reset, no unknown control output
    repeat (8) @(posedge clk);
    rst_n <= 1;
    reset_end = cycle;
    repeat (4) @(negedge clk);
    check((^{sym_credit, xbar_tx_valid, cfg_ack, cfg_rdata, ctl_eos, ctl_ready, rdo_valid, rdo_done,
             scan_out}) !== 1'bx,
          $sformatf("control outputs known after reset: %b %b %b %h %b %b %b %b %h", sym_credit, xbar_tx_valid,
                    cfg_ack, cfg_rdata, ctl_eos, ctl_ready, rdo_valid, rdo_done, scan_out));
    while (!ctl_ready && cycle < reset_end + CLEAR_LIMIT) @(negedge clk);
    ready_at = cycle;
    check(ctl_ready, "ctl_ready after the grid clearing");
    $display("  grid cleared %0d cycles after the reset release", ready_at - reset_end);
    repeat (40) @(negedge clk);
    check(credits == QUEUE_DEPTH, $sformatf("%0d stream credits after reset, expected %0d", credits, QUEUE_DEPTH));
    check(!credit_before_ready, "no stream credit before ctl_ready");
    readout(1'b0, "readout of buffer 0 after the clearing");
    readout(1'b1, "readout of buffer 1 after the clearing");

    // Descriptors, staging and commit
    commit(0, 12, 1, 1, 100, 2000, 0, 80);
    commit(1, 960, 0, 1, 3000, 7, 0, 1);
    commit(2, 100, 0, 1, 0, 0, 0, 1);
    commit(3, 12, 0, 0, 0, 0, 0, 80);
    cfg_expect(STAGE0, 32'h0000_000C, "STAGE0");
    cfg_expect(STAGE2, 32'h0000_5000, "STAGE2 with its reserved field");
    cfg_expect(DESC + 0, 32'h0001_100C, "DESC 0 word 0");
    cfg_expect(DESC + 1, 32'h07D0_0064, "DESC 0 word 1");
    cfg_expect(DESC + 2, 32'h0000_5000, "DESC 0 word 2");
    cfg_expect(DESC + 3, 32'h0000_0000, "DESC 0 word 3");
    cfg_expect(DESC + 4, 32'h0001_03C0, "DESC 1 word 0");
    cfg_expect(DESC + 5, 32'h0007_0BB8, "DESC 1 word 1");
    cfg_expect(DESC + 6, 32'h0000_0100, "DESC 1 word 2");
    cfg_expect(DESC + 28, 32'h0000_0000, "DESC 7 word 0");
    cfg_expect(COMMIT, 32'h0000_0000, "COMMIT");
    cfg_expect(LANE_STATUS, 32'h0000_0001, "LANE_STATUS");

    // Twiddle tables of the 960-point region
    cfg_write(TW_ADDR, 32'h000);
    for (int j = 0; j < 121; j++) begin
      cfg_write(TW_DATA_LO, twiddle_a[j][31:0]);
      cfg_write(TW_DATA_HI, twiddle_a[j][63:32]);
    end
    cfg_write(TW_ADDR, 32'h100);
    for (int j = 0; j < 121; j++) begin
      cfg_write(TW_DATA_LO, twiddle_b[j][31:0]);
      cfg_write(TW_DATA_HI, twiddle_b[j][63:32]);
    end
    cfg_expect(TW_ADDR, 32'h179, "TW_ADDR after 121 words of table B");
    cfg_expect(TW_DATA_LO, twiddle_b[120][31:0], "TW_DATA_LO");
    cfg_expect(TW_DATA_HI, 32'h0, "TW_DATA_HI");

    // Two symbols: 12 and two 960 points, discarded blocks, then one 12-point block
    first_grant();
    stream(0, summary[0]);

    // A twiddle store while the first 960-point transform reads the tables
    while (start_count < 2) @(negedge clk);
    repeat (20) @(negedge clk);
    check(u_dut.twiddle_busy, "twiddle_busy during the 960-point transform");
    store_request_at = cycle;
    cfg_write(TW_ADDR, 32'd5);
    cfg_write(TW_DATA_LO, twiddle_a[5][31:0]);
    cfg_write(TW_DATA_HI, twiddle_a[5][63:32]);
    $display("  twiddle store requested in cycle %0d, stored in cycle %0d, twiddle_busy fell in cycle %0d",
             store_request_at, stored_at, busy_fell_at);
    check(stored_at > busy_fell_at && busy_fell_at > store_request_at, "twiddle store waits for twiddle_busy");
    check(!store_collision, "no twiddle store during an engine table read");
    cfg_expect(TW_ADDR, 32'd6, "TW_ADDR after the waiting store");

    wait_for(summary[2] + summary[3], 3, 20000, "symbols 1 to 3");
    check(eos_at[0] == summary[2], $sformatf("first ctl_eos after word %0d, expected %0d", eos_at[0], summary[2]));
    check(eos_at[1] == summary[2] + summary[3], $sformatf("second ctl_eos after word %0d", eos_at[1]));
    check(eos_at[2] == summary[2] + summary[3], $sformatf("third ctl_eos after word %0d", eos_at[2]));
    for (int i = 1; i < 3; i++) begin
      $display("  960-point block %0d accepted at the port from cycle %0d to %0d (961 beats)", i,
               header_accept[i], last_accept[i]);
    end
    check(last_accept[1] - header_accept[1] == 960, "first 960-point block streams at one beat per cycle");
    $display("  crossbar words of the first 960-point block sent from cycle %0d to %0d",
             tx_cycle[12], tx_cycle[971]);
    check(tx_cycle[971] - tx_cycle[12] == 959, "first 960-point block maps at one word per cycle");
    for (int i = 0; i < 3; i++) begin
      $display("  last sample accepted at the port in cycle %0d, engine start %0d, done %0d: %0d cycles",
               last_accept[i], start_at[i], done_at[i], done_at[i] - last_accept[i]);
    end
    check(done_at[1] - last_accept[1] <= LATENCY_LIMIT, "first 960-point transform within 1,500 cycles");
    check(done_at[2] - last_accept[2] <= LATENCY_LIMIT, "second 960-point transform within 1,500 cycles");
    check(done_at[2] - last_accept[2] > 0, "second 960-point block completes after its last sample");
    cfg_expect(LANE_STATUS, 32'h0000_0003, "LANE_STATUS with BLOCK_ERROR");
    cfg_write(LANE_STATUS, 32'h0000_0002);
    cfg_expect(LANE_STATUS, 32'h0000_0001, "LANE_STATUS after the W1C write");
    cfg_expect(BLOCK_COUNT, summary[9], "BLOCK_COUNT");
    cfg_expect(EXPONENT + 0, summary[7], "EXPONENT 0");
    cfg_expect(EXPONENT + 1, summary[8], "EXPONENT 1");

    // Readout of the grid written back through xbar_rx, then of the zeroed buffers
    repeat (10) @(negedge clk);
    readout(1'b0, "readout of buffer 0");
    readout(1'b1, "readout of buffer 1");
    readout(1'b0, "second readout of buffer 0");

    // Core reset in mid-traffic
    stream(1, summary[4]);
    repeat (150) @(negedge clk);
    core_reset(6);
    reset_end = cycle;
    @(negedge clk);
    check(!ctl_ready, "ctl_ready low after the core reset");
    while (!ctl_ready && cycle < reset_end + CLEAR_LIMIT) @(negedge clk);
    check(ctl_ready, "ctl_ready after the second clearing");
    cfg_expect(LANE_STATUS, 32'h0000_0001, "LANE_STATUS in the first cycle after the clearing");
    cfg_expect(DESC + 4, 32'h0000_0000, "DESC 1 word 0 after the core reset");
    cfg_expect(BLOCK_COUNT, 32'h0000_0000, "BLOCK_COUNT after the core reset");
    cfg_expect(TW_ADDR, 32'h0000_0000, "TW_ADDR after the core reset");
    repeat (40) @(negedge clk);
    check(credits == QUEUE_DEPTH, $sformatf("%0d stream credits after the second reset", credits));
    for (int b = 0; b < 2; b++) for (int w = 0; w < 512; w++) grid_model[b][w] = '0;
    readout(1'b1, "readout of buffer 1 after the core reset");

    // One block after the reset, on the twiddles kept through it
    commit(0, 12, 1, 1, 100, 2000, 0, 80);
    tx_index = 0;
    tx_after = 1;
    eos_count = 0;
    first_grant();
    stream(2, summary[5]);
    wait_for(summary[6], 1, 3000, "block after the core reset");

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL: time-out");
    $finish;
  end

endmodule
