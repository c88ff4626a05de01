// ----------------------------------------------------------------------------
// latency_tb.sv : scatter and transform latency with internal probes
// ----------------------------------------------------------------------------

module latency_tb;

  localparam int CLK_HALF_PS     = 407;
  localparam int REG_CLK_HALF_PS = 5000;
  localparam int TIMEOUT_CYCLES  = 400000;

  localparam logic [11:0] BROADCAST   = 12'h100;
  localparam logic [7:0]  STAGE0      = 8'h04;
  localparam logic [7:0]  STAGE1      = 8'h05;
  localparam logic [7:0]  STAGE2      = 8'h06;
  localparam logic [7:0]  COMMIT      = 8'h07;
  localparam logic [7:0]  TW_ADDR     = 8'h38;
  localparam logic [7:0]  TW_DATA_LO  = 8'h39;
  localparam logic [7:0]  TW_DATA_HI  = 8'h3A;
  localparam logic [7:0]  LANE_STATUS = 8'h00;
  localparam logic [7:0]  BLOCK_COUNT = 8'h01;
  localparam logic [7:0]  DESC        = 8'h10;

  localparam int TWIDDLE_WORDS = 230;

  // ---------------------------------------------------------------------------
  // Clocks and ports
  // ---------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic [7:0]   sym_valid = '0;
  logic [7:0]   sym_ready;
  logic [7:0]   sym_last = '0;
  logic [255:0] sym_data = '0;
  logic         ifft_req = 1'b0;
  logic         grid_avail;
  logic         grid_valid;
  logic [255:0] grid_data;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [7:0]   scan_out;

  always #(CLK_HALF_PS) clk = ~clk;

  // The register clock is offset so that its edges never meet the core clock's
  initial begin
    #(1234);
    forever #(REG_CLK_HALF_PS) reg_clk = ~reg_clk;
  end

  dftp_top dut (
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
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Internal probes
  // ---------------------------------------------------------------------------

  logic [7:0]            engine_done;
  logic [7:0][3:0]       grid_ce;
  logic [7:0][3:0]       grid_we;
  logic [7:0][3:0][7:0]  grid_addr;
  logic [7:0][3:0][31:0] grid_wdata;

  `define GRID_BANK_PROBE(l, p) \
    assign grid_ce[l][p]    = dut.u_lane``l.u_grid.g_bank[p].u_ram.u_macro.ce_in; \
    assign grid_we[l][p]    = dut.u_lane``l.u_grid.g_bank[p].u_ram.u_macro.we_in; \
    assign grid_addr[l][p]  = dut.u_lane``l.u_grid.g_bank[p].u_ram.u_macro.addr_in; \
    assign grid_wdata[l][p] = dut.u_lane``l.u_grid.g_bank[p].u_ram.u_macro.wd_in;

  `define LANE_PROBE(l) \
    assign engine_done[l] = dut.u_lane``l.u_engine.done; \
    `GRID_BANK_PROBE(l, 0) \
    `GRID_BANK_PROBE(l, 1) \
    `GRID_BANK_PROBE(l, 2) \
    `GRID_BANK_PROBE(l, 3)

  `LANE_PROBE(0)
  `LANE_PROBE(1)
  `LANE_PROBE(2)
  `LANE_PROBE(3)
  `LANE_PROBE(4)
  `LANE_PROBE(5)
  `LANE_PROBE(6)
  `LANE_PROBE(7)

  // ---------------------------------------------------------------------------
  // Bounds and results
  // ---------------------------------------------------------------------------

  int scatter_bound   = 8;
  int transform_bound = 1500;
  string skip_phase   = "";

  int cycle = 0;
  bit contention = 1'b0;
  int failures = 0;

  int scatter_count [2];
  int scatter_worst [2];
  int scatter_best  [2];
  int scatter_stray = 0;

  int blocks_sent [8] = '{default: 0};

  int transform_count   [string];
  int transform_worst   [string];
  int transform_best    [string];
  string transform_group = "";

  function automatic void fail(string message);
    $display("ERROR %0d: %s", cycle, message);
    failures++;
  endfunction

  // ---------------------------------------------------------------------------
  // Symbol sources
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic        last;
    logic [31:0] data;
    logic [9:0]  size;
  } beat_t;

  beat_t source [8][$];

  typedef struct {
    int cycle;
    int size;
  } accepted_t;

  accepted_t block_end [8][$];

  function automatic logic [31:0] header(int descriptor, bit eos, bit empty);
    return 32'(descriptor) | (32'(eos) << 4) | (32'(empty) << 5);
  endfunction

  function automatic void queue_block(int lane, int descriptor, int size, bit eos);
    source[lane].push_back('{last: 1'b0, data: header(descriptor, eos, 1'b0), size: '0});
    for (int n = 0; n < size; n++) begin
      source[lane].push_back('{last: n == size - 1, data: $urandom(), size: (n == size - 1) ? 10'(size) : '0});
    end
  endfunction

  function automatic void queue_empty(int lane);
    source[lane].push_back('{last: 1'b1, data: header(0, 1'b1, 1'b1), size: '0});
  endfunction

  function automatic bit sources_idle();
    for (int l = 0; l < 8; l++) begin
      if (source[l].size() != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  int stall_cycles [8];

  // A beat leaves its queue in the cycle it is accepted, and the next beat is
  // driven for the following cycle.
  always @(posedge clk) begin
    for (int l = 0; l < 8; l++) begin
      if (sym_valid[l] && !sym_ready[l]) begin
        stall_cycles[l]++;
      end
      if (sym_valid[l] && sym_ready[l]) begin
        if (sym_last[l] && source[l][0].size != 0) begin
          block_end[l].push_back('{cycle: cycle, size: int'(source[l][0].size)});
        end
        void'(source[l].pop_front());
      end
      if (source[l].size() != 0) begin
        sym_valid[l]          <= 1'b1;
        sym_last[l]           <= source[l][0].last;
        sym_data[32*l +: 32]  <= source[l][0].data;
      end else begin
        sym_valid[l]          <= 1'b0;
        sym_last[l]           <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Transform latency
  // ---------------------------------------------------------------------------

  function automatic void transform_record(int size, int latency);
    string key;
    key = $sformatf("%0d_%s", size, transform_group);
    if (!transform_count.exists(key)) begin
      transform_count[key] = 0;
      transform_worst[key] = 0;
      transform_best[key]  = 1 << 30;
    end
    transform_count[key]++;
    if (latency > transform_worst[key]) transform_worst[key] = latency;
    if (latency < transform_best[key])  transform_best[key]  = latency;
  endfunction

  always @(posedge clk) begin
    for (int l = 0; l < 8; l++) begin
      if (engine_done[l]) begin
        if (block_end[l].size() == 0) begin
          fail($sformatf("lane %0d engine done without a block", l));
        end else begin
          accepted_t entry;
          entry = block_end[l].pop_front();
          transform_record(entry.size, cycle - entry.cycle);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Scatter latency
  // ---------------------------------------------------------------------------

  // A word is identified by destination lane, grid bank, row and sample.
  // Words in flight to one row come from blocks of different random samples,
  // so their samples differ.
  int sent [bit [44:0]][$];
  int words_in_flight = 0;
  int first_word [8];

  function automatic bit [44:0] scatter_key(int lane, int bank, logic [7:0] row, logic [31:0] sample);
    return {3'(lane), 2'(bank), row, sample};
  endfunction

  always @(posedge clk) begin
    for (int l = 0; l < 8; l++) begin
      if (dut.lane_xbar_tx_valid[l]) begin
        logic [41:0] word;
        int          bank;
        word = dut.lane_xbar_tx_word[l];
        bank = {word[41], word[32]};
        sent[scatter_key(dut.lane_xbar_tx_dest[l], bank, word[40:33], word[31:0])].push_back(cycle);
        if (first_word[l] < 0) first_word[l] = cycle;
        words_in_flight++;
      end
    end

    for (int l = 0; l < 8; l++) begin
      for (int p = 0; p < 4; p++) begin
        if (grid_ce[l][p] && grid_we[l][p]) begin
          bit [44:0] key;
          key = scatter_key(l, p, grid_addr[l][p], grid_wdata[l][p]);
          if (sent.exists(key) && sent[key].size() != 0) begin
            int latency;
            latency = cycle - sent[key].pop_front();
            if (sent[key].size() == 0) sent.delete(key);
            words_in_flight--;
            scatter_count[contention]++;
            if (latency > scatter_worst[contention]) scatter_worst[contention] = latency;
            if (latency < scatter_best[contention])  scatter_best[contention]  = latency;
          end else if (grid_wdata[l][p] != 32'd0) begin
            scatter_stray++;
          end
        end
      end
    end

    cycle <= cycle + 1;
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
    do @(posedge reg_clk); while (!reg_ack);
    value = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    do @(posedge reg_clk); while (reg_ack);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    reg_access(1'b0, address, 32'd0, value);
  endtask

  function automatic logic [11:0] lane_address(int lane, logic [7:0] offset);
    return 12'h800 | (12'(lane) << 8) | 12'(offset);
  endfunction

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

  logic [63:0] twiddle_a [256];
  logic [63:0] twiddle_b [256];

  typedef struct {
    int size;
    int start;
    int base;
  } descriptor_t;

  // Descriptors 0 to 3 split the grid between four 960-point users, 4 to 6
  // do the same for 864 points, and every region has stride 1.
  descriptor_t descriptors [7] = '{
    '{960, 0,    0},   '{960, 1024, 0},   '{960, 2048, 0},   '{960, 3072, 0},
    '{864, 0,    121}, '{864, 1024, 121}, '{864, 2048, 121}
  };

  task automatic load_twiddles(string directory);
    $readmemh({directory, "/twiddle_a.hex"}, twiddle_a);
    $readmemh({directory, "/twiddle_b.hex"}, twiddle_b);
    for (int table_index = 0; table_index < 2; table_index++) begin
      reg_write(BROADCAST | 12'(TW_ADDR), 32'(table_index) << 8);
      for (int m = 0; m < TWIDDLE_WORDS; m++) begin
        logic [63:0] word;
        word = (table_index == 0) ? twiddle_a[m] : twiddle_b[m];
        reg_write(BROADCAST | 12'(TW_DATA_LO), word[31:0]);
        reg_write(BROADCAST | 12'(TW_DATA_HI), word[63:32]);
      end
    end
  endtask

  task automatic load_descriptors();
    logic [31:0] readback;
    for (int d = 0; d < 7; d++) begin
      reg_write(BROADCAST | 12'(STAGE0), 32'(descriptors[d].size) | (32'd1 << 16));
      reg_write(BROADCAST | 12'(STAGE1), 32'(descriptors[d].start));
      reg_write(BROADCAST | 12'(STAGE2), 32'(descriptors[d].base) | (32'd1 << 8));
      reg_write(BROADCAST | 12'(COMMIT), 32'(d));
    end
    reg_read(lane_address(5, DESC + 8'd4 * 8'd3 + 8'd1), readback);
    if (readback != 32'd3072) begin
      fail($sformatf("lane 5 descriptor 3 start reads %h", readback));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Phases
  // ---------------------------------------------------------------------------

  // A phase ends when every beat is in, every block is transformed, every
  // crossbar word is in the grid and the crossbar has been idle for a while.
  task automatic drain();
    int idle;
    idle = 0;
    while (idle < 1000) begin
      @(posedge clk);
      if (!sources_idle() || words_in_flight != 0 || dut.lane_xbar_tx_valid != 8'd0) begin
        idle = 0;
      end else begin
        idle++;
      end
    end
    for (int l = 0; l < 8; l++) begin
      if (block_end[l].size() != 0) begin
        fail($sformatf("lane %0d has %0d blocks without engine done", l, block_end[l].size()));
        block_end[l].delete();
      end
    end
  endtask

  task automatic run_phase(string name, int first_lane, int last_lane, int first_descriptor,
                           int blocks, bit crowded);
    if (skip_phase == name) begin
      $display("NOTE phase %s skipped", name);
      return;
    end
    @(negedge clk);
    transform_group = name;
    contention      = crowded;
    first_word      = '{default: -1};
    stall_cycles    = '{default: 0};
    for (int l = 0; l < 8; l++) begin
      if (l >= first_lane && l <= last_lane) begin
        for (int b = 0; b < blocks; b++) begin
          queue_block(l, first_descriptor + b, descriptors[first_descriptor + b].size, b == blocks - 1);
        end
        blocks_sent[l] += blocks;
      end else begin
        queue_empty(l);
      end
    end
    drain();
    $display("NOTE phase %s done at cycle %0d, lane %0d stream held %0d cycles", name, cycle,
             first_lane, stall_cycles[first_lane]);
    if (crowded) begin
      int earliest;
      int latest;
      earliest = first_word.min()[0];
      latest   = first_word.max()[0];
      $display("NOTE phase %s first crossbar words from cycle %0d to %0d", name, earliest, latest);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Report
  // ---------------------------------------------------------------------------

  function automatic int worst_of(string size, string groups [$], output int count);
    int worst;
    worst = -1;
    count = 0;
    foreach (groups[i]) begin
      string key;
      key = {size, "_", groups[i]};
      if (transform_count.exists(key)) begin
        count += transform_count[key];
        if (transform_worst[key] > worst) worst = transform_worst[key];
      end
    end
    return worst;
  endfunction

  task automatic report();
    int count;
    int worst;

    foreach (transform_count[key]) begin
      $display("NOTE transform %-16s blocks %0d best %0d worst %0d", key, transform_count[key],
               transform_best[key], transform_worst[key]);
    end
    for (int c = 0; c < 2; c++) begin
      $display("NOTE scatter %s words %0d best %0d worst %0d", c ? "contention" : "single    ",
               scatter_count[c], scatter_count[c] ? scatter_best[c] : 0, scatter_worst[c]);
    end

    if (scatter_count[0] == 0) begin
      fail("scatter latency without contention not measured");
    end else begin
      $display("LATENCY scatter_cycles %0d", scatter_worst[0]);
      if (scatter_worst[0] > scatter_bound) begin
        fail($sformatf("scatter latency %0d above %0d", scatter_worst[0], scatter_bound));
      end
    end

    if (scatter_count[1] == 0) begin
      fail("scatter latency with contention not measured");
    end else begin
      $display("LATENCY scatter_contention_cycles %0d", scatter_worst[1]);
    end

    worst = worst_of("960", '{"single"}, count);
    if (count != 4) begin
      fail($sformatf("%0d of 4 single-lane 960-point blocks measured", count));
    end else begin
      $display("LATENCY transform_960_single_lane_cycles %0d", worst);
    end

    worst = worst_of("960", '{"eight"}, count);
    if (count != 32) begin
      fail($sformatf("%0d of 32 eight-lane 960-point blocks measured", count));
    end else begin
      $display("LATENCY transform_960_eight_lanes_cycles %0d", worst);
    end

    worst = worst_of("960", '{"single", "eight"}, count);
    if (count != 36) begin
      fail("960-point transform latency not measured on every block");
    end else begin
      $display("LATENCY transform_960_cycles %0d", worst);
      if (worst > transform_bound) begin
        fail($sformatf("960-point transform latency %0d above %0d", worst, transform_bound));
      end
    end

    worst = worst_of("864", '{"slowest"}, count);
    if (count != 3) begin
      fail($sformatf("%0d of 3 864-point blocks measured", count));
    end else begin
      $display("LATENCY transform_864_cycles %0d", worst);
    end

    if (scatter_stray != 0) begin
      fail($sformatf("%0d grid writes without a crossbar word", scatter_stray));
    end
    if (words_in_flight != 0) begin
      fail($sformatf("%0d crossbar words never written to the grid", words_in_flight));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    string directory;
    logic [31:0] value;

    void'($value$plusargs("scatter_bound=%d", scatter_bound));
    void'($value$plusargs("transform_bound=%d", transform_bound));
    void'($value$plusargs("skip_phase=%s", skip_phase));
    if (!$value$plusargs("twiddle_dir=%s", directory)) directory = ".";
    scatter_worst = '{0, 0};
    scatter_best  = '{1 << 30, 1 << 30};
    scatter_count = '{0, 0};

    // Reset
    #(100000);
    rst_n     = 1'b1;
    rst_reg_n = 1'b1;

    // Configuration through the broadcast window
    load_twiddles(directory);
    load_descriptors();
    $display("NOTE configured at cycle %0d", cycle);

    ifft_req = 1'b1;
    wait (sym_ready == 8'hFF);

    // One lane, four 960-point blocks back to back, no crossbar contention
    run_phase("single", 0, 0, 0, 4, 1'b0);

    // Eight lanes with aligned starts and equal placement, so every lane
    // sends to the same destination in the same cycle
    run_phase("eight", 0, 7, 0, 4, 1'b1);

    // The slowest size on one lane
    run_phase("slowest", 0, 0, 4, 3, 1'b0);

    // Every block must have been transformed, none discarded
    for (int l = 0; l < 8; l++) begin
      reg_read(lane_address(l, LANE_STATUS), value);
      if (value[1]) fail($sformatf("lane %0d BLOCK_ERROR set", l));
      reg_read(lane_address(l, BLOCK_COUNT), value);
      if (value[15:0] != 16'(blocks_sent[l])) begin
        fail($sformatf("lane %0d BLOCK_COUNT %0d, %0d blocks sent", l, value[15:0], blocks_sent[l]));
      end
    end

    report();
    if (failures != 0) begin
      $display("LATENCY_FAIL %0d errors", failures);
      $fatal(1, "latency check failed");
    end
    $display("LATENCY_PASS");
    $finish;
  end

  initial begin
    wait (cycle == TIMEOUT_CYCLES);
    $display("LATENCY_FAIL time-out at cycle %0d", cycle);
    $fatal(1, "time-out");
  end

endmodule
