// ----------------------------------------------------------------------------
// tb_dftp_top.sv : unit testbench of the top logic with lane stand-ins
// ----------------------------------------------------------------------------

`timescale 1ps / 1ps

module tb_dftp_top;

  import tb_top_pkg::*;

  localparam int CLK_HALF     = 407;
  localparam int REG_CLK_HALF = 5000;

  logic         clk       = 1'b0;
  logic         reg_clk   = 1'b0;
  logic         rst_n     = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic [7:0]   sym_valid = '0;
  logic [7:0]   sym_ready;
  logic [7:0]   sym_last  = '0;
  logic [255:0] sym_data  = '0;
  logic         ifft_req  = 1'b0;
  logic         grid_avail;
  logic         grid_valid;
  logic [255:0] grid_data;
  logic         reg_req   = 1'b0;
  logic         reg_we    = 1'b0;
  logic [11:0]  reg_addr  = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [7:0]   scan_out;

  int          errors = 0;
  bit          wrong_expectation;
  int unsigned ncycle = 0;
  int unsigned reset_low_cycles = 0;
  int unsigned reg_reset_low = 0;
  int unsigned readout_latency_max = 0;
  int unsigned scatter_free_max = 0;
  logic [31:0] rdata;

  dftp_top u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .rst_reg_n  (rst_reg_n),
    .sym_valid  (sym_valid),
    .sym_ready  (sym_ready),
    .sym_last   (sym_last),
    .sym_data   (sym_data),
    .ifft_req   (ifft_req),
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
    .scan_in    (8'b0),
    .scan_out   (scan_out)
  );

  always #CLK_HALF     clk     = ~clk;
  always #REG_CLK_HALF reg_clk = ~reg_clk;

  task automatic check(bit condition, string message);
    if (!condition) begin
      errors++;
      $display("CHECK FAIL at %0t: %s", $time, message);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Monitors
  // ---------------------------------------------------------------------------

  logic accept_seen = 1'b0;
  logic reg_ack_prev = 1'b0;

  always @(negedge clk) begin
    ncycle++;
    reset_low_cycles = rst_n ? 0 : reset_low_cycles + 1;
    for (int l = 0; l < 8; l++) begin
      if (sym_ready[l] && !u_dut.lane_ctl_ready[l]) check(0, $sformatf("sym_ready[%0d] high count_before lane ready", l));
    end
    if (reset_low_cycles >= 6) check(sym_ready == 8'b0, "sym_ready high 6 cycles into a core reset");
    if (accept_seen) check(!grid_avail, "grid_avail high in the cycle after an accepted request");
    accept_seen = ifft_req && grid_avail;
    check(scan_out == 8'b0, "scan_out not zero");
  end

  // An acknowledge may still rise within the synchronizer delay after the
  // core reset starts, never later while the reset is held.
  always @(negedge reg_clk) begin
    if (reg_ack && !reg_ack_prev && reset_low_cycles > 40) check(0, "reg_ack rose while the core is in reset");
    if (rst_reg_n == 1'b0) reg_reset_low++;
    else reg_reset_low = 0;
    if (reg_reset_low > 5) check(!reg_ack, "reg_ack high 5 cycles into a register port reset");
    reg_ack_prev = reg_ack;
  end

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------

  task automatic reg_start(bit we, logic [11:0] addr, logic [31:0] wdata);
    @(negedge reg_clk);
    reg_we    = we;
    reg_addr  = addr;
    reg_wdata = wdata;
    reg_req   = 1'b1;
  endtask

  task automatic reg_finish(output logic [31:0] data, output int cycles);
    cycles = 0;
    do begin
      @(negedge reg_clk);
      cycles++;
    end while (!reg_ack && cycles < 5000);
    check(reg_ack, "register access timed out");
    data    = reg_rdata;
    reg_req = 1'b0;
    do @(negedge reg_clk); while (reg_ack);
    check(reg_rdata == 32'b0, "reg_rdata not zero after acknowledge");
  endtask

  task automatic reg_access(bit we, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] data);
    int cycles;
    reg_start(we, addr, wdata);
    reg_finish(data, cycles);
  endtask

  task automatic reg_read_expect(logic [11:0] addr, logic [31:0] expected, string name);
    logic [31:0] data;
    reg_access(1'b0, addr, 32'b0, data);
    check(data == expected, $sformatf("%s read %h, expected %h", name, data, expected));
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  task automatic core_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_lanes_ready();
    int cycles = 0;
    while (u_dut.grid_status[4] !== 1'b1 && cycles < 2000) begin
      @(negedge clk);
      cycles++;
    end
    check(u_dut.grid_status[4] === 1'b1, "lanes not ready after reset");
  endtask

  // ---------------------------------------------------------------------------
  // Streams
  // ---------------------------------------------------------------------------

  int unsigned beats_sent [8];
  int unsigned stream_valid_percent = 70;
  bit          stream_run = 1'b0;

  for (genvar l = 0; l < 8; l++) begin : g_stream
    logic valid_seen, ready_seen;
    always @(negedge clk) begin
      valid_seen = sym_valid[l];
      ready_seen = sym_ready[l];
    end
    always @(posedge clk) begin
      logic [32:0] b;
      #1;
      if (valid_seen && ready_seen) beats_sent[l]++;
      if (stream_run && (sym_valid[l] == 1'b0 || (valid_seen && ready_seen) )) begin
        if ($urandom_range(99) < stream_valid_percent) begin
          b = beat(l, beats_sent[l]);
          sym_valid[l]        = 1'b1;
          sym_last[l]         = b[32];
          sym_data[32*l +: 32] = b[31:0];
        end else begin
          sym_valid[l] = 1'b0;
        end
      end else if (!stream_run && (valid_seen && ready_seen)) begin
        sym_valid[l] = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Grid readout
  // ---------------------------------------------------------------------------

  task automatic request_readout(output int latency);
    int unsigned request_cycle;
    int cycles = 0;
    do @(negedge clk); while (!grid_avail);
    ifft_req      = 1'b1;
    request_cycle = ncycle;
    @(negedge clk);
    ifft_req = 1'b0;
    while (!grid_valid && cycles < 100) begin
      @(negedge clk);
      cycles++;
    end
    latency = ncycle - request_cycle;
  endtask

  // Expected grid word w of a symbol in which every lane sent its words
  int unsigned symbol_number = 0;

  task automatic check_readout_words(string name);
    logic [16:0] expected [512][8];
    int bad = 0;
    for (int w = 0; w < 512; w++) for (int j = 0; j < 8; j++) expected[w][j] = 17'h0;
    for (int l = 0; l < 8; l++) begin
      for (int k = 0; k < int'(words_per_symbol); k++) begin
        int unsigned s = subcarrier(l, k);
        expected[s / 8][s % 8] = {1'b1, 4'(l), 6'(symbol_number), 6'(k)};
      end
    end
    for (int w = 0; w < 512; w++) begin
      if (!grid_valid) begin
        bad++;
      end else begin
        for (int j = 0; j < 8; j++) begin
          logic [31:0] got = grid_data[32*j +: 32];
          if (!expected[w][j][16] ? got != 32'h0 : got[31:16] != expected[w][j][15:0]) begin
            if (bad < 4) $display("%s: word %0d subcarrier %0d is %h, expected %h", name, w, j, got, expected[w][j]);
            bad++;
          end
        end
      end
      @(negedge clk);
    end
    check(!grid_valid, $sformatf("%s: grid_valid longer than 512 words", name));
    check(bad == 0, $sformatf("%s: %0d grid words or subcarriers wrong", name, bad));
    symbol_number++;
  endtask

  task automatic run_symbol(string name);
    int latency;
    int cycles = 0;
    for (int l = 0; l < 8; l++) symbols_to_send[l]++;
    request_readout(latency);
    if (latency > int'(readout_latency_max)) readout_latency_max = latency;
    $display("MEASURE %s readout latency %0d cycles", name, latency);
    check(latency <= (wrong_expectation ? 9 : 11), $sformatf("%s: readout latency %0d cycles", name, latency));
    check_readout_words(name);
  endtask

  // ---------------------------------------------------------------------------
  // Test sequence
  // ---------------------------------------------------------------------------

  initial begin
    int cycles;
    int unsigned count_before;
    logic [31:0] data;

    wrong_expectation = $test$plusargs("wrong_expectation");

    // Power-up reset of both domains
    repeat (10) @(negedge reg_clk);
    rst_n     = 1'b1;
    rst_reg_n = 1'b1;

    // Requests count_before any symbol is complete are ignored
    @(negedge clk);
    ifft_req = 1'b1;
    repeat (200) begin
      @(negedge clk);
      check(!grid_valid && !grid_avail, "grid output active with no complete symbol");
    end
    ifft_req = 1'b0;
    wait_lanes_ready();

    // Top and lane registers
    reg_read_expect(12'h000, 32'h4446_5450, "ID");
    reg_read_expect(12'h001, 32'h0, "PORT_STATUS");
    reg_read_expect(12'h004, 32'h0, "READOUT_COUNT after ignored requests");
    reg_access(1'b1, 12'hB05, 32'h1234_5678, data);
    reg_read_expect(12'hB05, 32'h1234_5678, "lane 3 STAGE1");
    reg_access(1'b1, 12'h104, 32'h0001_03C0, data);
    for (int l = 0; l < 8; l++) begin
      reg_read_expect(12'h800 + 12'(l) * 12'h100 + 12'h004, 32'h0001_03C0, $sformatf("lane %0d STAGE0 after broadcast", l));
      check(write_count[l][8'h04] == 1, $sformatf("broadcast write count lane %0d", l));
    end
    reg_read_expect(12'h104, 32'h0, "broadcast window read");
    reg_read_expect(12'h300, 32'h0, "unlisted address");
    reg_read_expect(12'h002, 32'h0000_0015, "GRID_STATUS with both buffers filling");

    // Stream credit flow with random valid and random lane stalls
    stream_stall_percent = 40;
    stream_run           = 1'b1;
    repeat (3000) @(negedge clk);
    stream_run = 1'b0;
    repeat (100) @(negedge clk);
    for (int l = 0; l < 8; l++) begin
      check(beats_received[l] == beats_sent[l] && beats_sent[l] > 500,
            $sformatf("stream %0d sent %0d received %0d", l, beats_sent[l], beats_received[l]));
    end

    // Sustained stream rate with every lane taking a beat per cycle
    stream_stall_percent = 0;
    stream_valid_percent = 100;
    stream_run           = 1'b1;
    repeat (50) @(negedge clk);
    count_before = beats_sent[5];
    repeat (1000) @(negedge clk);
    $display("MEASURE stream beats in 1000 cycles: %0d", beats_sent[5] - count_before);
    check(beats_sent[5] - count_before >= 999, "stream does not sustain one beat per cycle");
    stream_run = 1'b0;
    repeat (100) @(negedge clk);
    for (int l = 0; l < 8; l++) check(beats_received[l] == beats_sent[l], $sformatf("stream %0d lost beats", l));

    // Scatter without contention and readout of the symbol
    hot_mode = 0;
    run_symbol("spread symbol");
    $display("MEASURE scatter latency without contention: min %0d max %0d cycles", scatter_latency_min, scatter_latency_max);
    scatter_free_max = scatter_latency_max;
    for (int l = 0; l < 8; l++) begin
      if (l == 0) $display("MEASURE crossbar words of one source: %0d words in %0d cycles", words_per_symbol, tx_last_cycle[l] - tx_first_cycle[l] + 1);
      check(tx_last_cycle[l] - tx_first_cycle[l] + 1 == words_per_symbol, $sformatf("source %0d does not send one word per cycle", l));
    end
    check(scatter_latency_max <= (wrong_expectation ? 5 : 8), $sformatf("scatter latency %0d cycles", scatter_latency_max));

    // All eight sources on one destination
    hot_mode = 1;
    hot_dest = 5;
    hot_log.delete();
    run_symbol("contention symbol");
    check(hot_log.size() == 512, $sformatf("destination 5 took %0d words", hot_log.size()));
    begin
      int unsigned window_errors = 0;
      for (int i = 0; i + 8 <= 448; i += 8) begin
        bit [7:0] seen = '0;
        for (int j = 0; j < 8; j++) seen[hot_log[i + j]] = 1'b1;
        if (seen != 8'hFF) window_errors++;
      end
      check(window_errors == 0, $sformatf("round-robin order broken in %0d windows", window_errors));
    end
    $display("MEASURE scatter latency with eight sources on one destination: max %0d cycles", scatter_latency_max);
    hot_mode = 0;

    // Back-to-back symbols, each read as soon as it is complete
    run_symbol("back-to-back symbol A");
    run_symbol("back-to-back symbol B");

    // Two complete symbols waiting, the older read first
    for (int l = 0; l < 8; l++) symbols_to_send[l] += 2;
    cycles = 0;
    while (u_dut.grid_status[3:0] != 4'b1010 && cycles < 5000) begin
      @(negedge clk);
      cycles++;
    end
    reg_read_expect(12'h002, 32'h0000_001A, "GRID_STATUS with two complete symbols");
    begin
      int latency;
      request_readout(latency);
      check_readout_words("older waiting symbol");
      request_readout(latency);
      check_readout_words("newer waiting symbol");
    end
    reg_read_expect(12'h003, 32'd6, "SYMBOL_COUNT");
    reg_read_expect(12'h004, 32'd6, "READOUT_COUNT");

    // Request during a readout is ignored
    for (int l = 0; l < 8; l++) symbols_to_send[l]++;
    do @(negedge clk); while (!grid_avail);
    ifft_req = 1'b1;
    repeat (600) @(negedge clk);
    ifft_req = 1'b0;
    reg_read_expect(12'h004, 32'd7, "READOUT_COUNT with a request held through a readout");
    symbol_number++;

    // Core reset shorter than a register clock period in mid-access
    twiddle_delay = 2000;
    count_before = write_count[2][8'h3A];
    reg_start(1'b1, 12'hA3A, 32'hCAFE_0001);
    repeat (40) @(negedge clk);
    core_reset(4);
    reg_finish(data, cycles);
    check(data == 32'h0, "aborted write returned data");
    repeat (4000) @(negedge clk);
    check(write_count[2][8'h3A] == count_before, "aborted twiddle write was performed");
    reg_read_expect(12'h001, 32'h1, "PORT_STATUS after abort");
    reg_access(1'b1, 12'h001, 32'h0, data);
    reg_read_expect(12'h001, 32'h1, "PORT_STATUS after writing zero");
    twiddle_delay = 20;

    // Access in the first register clock cycle after a core reset
    count_before = write_count[5][8'h05];
    @(negedge reg_clk);
    rst_n = 1'b0;
    repeat (3) @(negedge reg_clk);
    rst_n = 1'b1;
    reg_start(1'b1, 12'hD05, 32'h0BAD_F00D);
    reg_finish(data, cycles);
    check(write_count[5][8'h05] == count_before + 1, "access after core reset not performed once");
    reg_read_expect(12'hD05, 32'h0BAD_F00D, "lane 5 STAGE1 after core reset");
    reg_read_expect(12'h001, 32'h1, "PORT_STATUS unchanged by a clean access");

    // Access started while the core is in reset waits and is performed
    count_before = write_count[6][8'h06];
    @(negedge reg_clk);
    rst_n = 1'b0;
    repeat (3) @(negedge reg_clk);
    reg_start(1'b1, 12'hE06, 32'h0000_0066);
    repeat (5) @(negedge reg_clk);
    check(!reg_ack, "acknowledge during core reset");
    rst_n = 1'b1;
    reg_finish(data, cycles);
    check(write_count[6][8'h06] == count_before + 1, "access held over a core reset not performed once");
    wait_lanes_ready();

    // Register port reset with the request held, then an access in its first cycle
    twiddle_delay = 300;
    count_before = write_count[1][8'h3A];
    reg_start(1'b1, 12'h93A, 32'h7777_0001);
    repeat (4) @(negedge reg_clk);
    rst_reg_n = 1'b0;
    repeat (5) @(negedge reg_clk);
    reg_req = 1'b0;
    repeat (1) @(negedge reg_clk);
    rst_reg_n = 1'b1;
    reg_start(1'b1, 12'hC06, 32'h0000_C0C0);
    reg_finish(data, cycles);
    $display("MEASURE access after register port reset took %0d register cycles", cycles);
    check(write_count[4][8'h06] >= 1, "access after register port reset not performed");
    check(write_count[1][8'h3A] <= count_before + 1, "interrupted access performed twice");
    reg_read_expect(12'hC06, 32'h0000_C0C0, "lane 4 STAGE2 after register port reset");
    reg_read_expect(12'h001, 32'h0, "PORT_STATUS cleared by register port reset");

    // Request held high through a register port reset is not taken again
    count_before = write_count[7][8'h05];
    twiddle_delay = 20;
    reg_start(1'b1, 12'hF05, 32'h0000_0077);
    repeat (2) @(negedge reg_clk);
    rst_reg_n = 1'b0;
    repeat (5) @(negedge reg_clk);
    rst_reg_n = 1'b1;
    repeat (40) @(negedge reg_clk);
    check(write_count[7][8'h05] <= count_before + 1, "held request performed twice");
    check(!reg_ack, "held request acknowledged after register port reset");
    reg_req = 1'b0;
    repeat (3) @(negedge reg_clk);
    reg_read_expect(12'hF05, 32'h0000_0077, "lane 7 STAGE1 after held request");

    // ABORTED set again and cleared by writing one
    twiddle_delay = 2000;
    reg_start(1'b1, 12'h83A, 32'h1);
    repeat (40) @(negedge clk);
    core_reset(4);
    reg_finish(data, cycles);
    reg_read_expect(12'h001, 32'h1, "PORT_STATUS after second abort");
    reg_access(1'b1, 12'h001, 32'h1, data);
    reg_read_expect(12'h001, 32'h0, "PORT_STATUS after W1C");
    twiddle_delay = 20;

    // A symbol after the core resets
    wait_lanes_ready();
    for (int l = 0; l < 8; l++) symbols_to_send[l] = 0;
    symbol_number = 0;
    run_symbol("symbol after core reset");
    reg_read_expect(12'h003, 32'd1, "SYMBOL_COUNT after core reset");

    // Register port reset in mid-traffic leaves the streams and the grid alone.
    // The stand-ins restarted their stream check at the last core reset.
    for (int l = 0; l < 8; l++) begin
      beats_sent[l]     = 0;
      beats_received[l] = 0;
    end
    stream_stall_percent = 20;
    stream_valid_percent = 80;
    stream_run           = 1'b1;
    for (int l = 0; l < 8; l++) symbols_to_send[l]++;
    repeat (20) @(negedge clk);
    @(negedge reg_clk);
    rst_reg_n = 1'b0;
    repeat (5) @(negedge reg_clk);
    rst_reg_n = 1'b1;
    begin
      int latency;
      request_readout(latency);
      check_readout_words("symbol across a register port reset");
    end
    reg_read_expect(12'h003, 32'd2, "SYMBOL_COUNT after register port reset");

    // Core reset in mid-traffic: streams, crossbar and readout all busy
    for (int l = 0; l < 8; l++) symbols_to_send[l] += 2;
    do @(negedge clk); while (!grid_avail);
    ifft_req = 1'b1;
    @(negedge clk);
    ifft_req = 1'b0;
    repeat (100) @(negedge clk);
    check(grid_valid, "no readout running when the core reset starts");
    rst_n      = 1'b0;
    stream_run = 1'b0;
    sym_valid  = '0;
    repeat (30) @(negedge clk);
    for (int l = 0; l < 8; l++) begin
      beats_sent[l]     = 0;
      beats_received[l] = 0;
    end
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    check(!grid_valid && !grid_avail, "grid output active just after a core reset");
    stream_run = 1'b1;
    wait_lanes_ready();
    for (int l = 0; l < 8; l++) symbols_to_send[l] = 1;
    symbol_number = 0;
    begin
      int latency;
      request_readout(latency);
      check_readout_words("first symbol after a core reset in mid-traffic");
    end
    stream_run = 1'b0;
    repeat (100) @(negedge clk);
    for (int l = 0; l < 8; l++) begin
      check(beats_received[l] == beats_sent[l] && beats_sent[l] > 100,
            $sformatf("stream %0d after core reset sent %0d received %0d", l, beats_sent[l], beats_received[l]));
    end
    reg_read_expect(12'h003, 32'd1, "SYMBOL_COUNT after core reset in mid-traffic");
    reg_read_expect(12'h004, 32'd1, "READOUT_COUNT after core reset in mid-traffic");

    check(standin_errors == 0, $sformatf("%0d stand-in errors", standin_errors));
    $display("FIGURE scatter_latency_cycles %0d", scatter_free_max);
    $display("FIGURE readout_latency_cycles %0d", readout_latency_max);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL with %0d errors", errors);
      $fatal(1, "top unit test failed");
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("TEST FAIL: time-out");
    $fatal(1, "time-out");
  end

endmodule
