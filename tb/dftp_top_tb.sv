// ----------------------------------------------------------------------------
// dftp_top_tb.sv : self-checking top-level testbench of dftp_top
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module dftp_top_tb;

  localparam int GRID         = 4096;
  localparam int GRID_WORDS   = 512;
  localparam int LATENCY_MAX  = 11;
  localparam int RESET_MIN    = 4;
  localparam int RESET_GRACE  = 5;
  localparam int CLEAR_MIN    = 256;
  localparam int CLEAR_MAX    = 270;
  localparam int BROADCAST    = 8;
  localparam int MAX_SAMPLES  = 65536;

  // Register map
  localparam logic [11:0] ID_ADDR            = 12'h000;
  localparam logic [11:0] PORT_STATUS_ADDR   = 12'h001;
  localparam logic [11:0] GRID_STATUS_ADDR   = 12'h002;
  localparam logic [11:0] SYMBOL_COUNT_ADDR  = 12'h003;
  localparam logic [11:0] READOUT_COUNT_ADDR = 12'h004;
  localparam logic [7:0]  LANE_STATUS        = 8'h00;
  localparam logic [7:0]  BLOCK_COUNT        = 8'h01;
  localparam logic [7:0]  STAGE0             = 8'h04;
  localparam logic [7:0]  STAGE1             = 8'h05;
  localparam logic [7:0]  STAGE2             = 8'h06;
  localparam logic [7:0]  COMMIT             = 8'h07;
  localparam logic [7:0]  DESC               = 8'h10;
  localparam logic [7:0]  EXPONENT           = 8'h30;
  localparam logic [7:0]  TW_ADDR            = 8'h38;
  localparam logic [7:0]  TW_DATA_LO         = 8'h39;
  localparam logic [7:0]  TW_DATA_HI         = 8'h3A;
  localparam logic [31:0] ID_VALUE           = 32'h4446_5450;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk     = 1'b0;
  logic reg_clk = 1'b0;
  real  clk_period_ns = 0.8138;
  real  reg_period_ns = 10.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.8138;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // reg_clk is asynchronous to clk. Configuration-heavy runs pass a shorter
  // +reg_period_ns to save simulation time; it stays slower than clk.
  initial begin
    if (!$value$plusargs("reg_period_ns=%f", reg_period_ns))
      reg_period_ns = 10.0;
    #(1.37);
    forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
  end

  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         rst_n     = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic [7:0]   sym_valid;
  logic [7:0]   sym_ready;
  logic [7:0]   sym_last;
  logic [255:0] sym_data;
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
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Failure and progress reporting
  // ==========================================================================

  string test_name = "";
  bit    verbose = 0;

  // +inject=NAME turns one expectation of a check around, to show that the
  // check can fail. No listed run passes it.
  string inject = "";

  function automatic void fail(string message);
    $display("BENCH FAIL: [%0d] %s", cycle, message);
    $fatal(1, "testbench check failed");
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // ==========================================================================
  // Vector store
  // ==========================================================================

  int          block_n[$];
  int          block_base[$];
  int          block_stride[$];
  int          block_exponent[$];
  int          block_offset[$];
  logic [31:0] sample_in [MAX_SAMPLES];
  logic [31:0] sample_out [MAX_SAMPLES];
  int          sample_count = 0;

  int          region_lane[$];
  int          region_word[$];
  int          region_size[$];
  int          region_count[$];
  int          region_offset[$];
  logic [63:0] table_a_word[$];
  logic [63:0] table_b_word[$];

  // plan operations in file order
  typedef enum int {OP_REGION, OP_DESC, OP_START, OP_SYMBOL, OP_USE, OP_CLOSE, OP_END, OP_PHASE} op_kind_t;
  op_kind_t op_kind[$];
  int       op_arg[$];
  string    op_name[$];

  function automatic int block_find(int n, int base, int variant);
    int seen = 0;
    for (int index = 0; index < block_n.size(); index++)
      if (block_n[index] == n && block_base[index] == base) begin
        if (seen == variant)
          return index;
        seen++;
      end
    fail($sformatf("vector set has no block of %0d points at twiddle word %0d, variant %0d", n, base, variant));
    return 0;
  endfunction

  function automatic int region_find(int n_b, int word);
    for (int index = 0; index < region_size.size(); index++)
      if (region_size[index] == n_b && region_word[index] == word)
        return index;
    fail($sformatf("vector set has no region of base size %0d at word %0d", n_b, word));
    return 0;
  endfunction

  task automatic load_vectors(string path);
    int          fd;
    string       line;
    string       keyword;
    int          fields;
    int          values[9];
    logic [63:0] word_a;
    logic [63:0] word_b;
    logic [31:0] word_in;
    logic [31:0] word_out;

    fd = $fopen(path, "r");
    if (fd == 0)
      fail($sformatf("cannot open vector file %s", path));
    while ($fgets(line, fd)) begin
      keyword = "";
      values = '{default: 0};
      fields = $sscanf(line, "%s %d %d %d %d %d %d %d %d %d", keyword, values[0], values[1], values[2],
                       values[3], values[4], values[5], values[6], values[7], values[8]);
      if (keyword.len() == 0 || keyword.substr(0, 0) == "#")
        continue;
      case (keyword)
        "region": begin
          region_lane.push_back(values[0]);
          region_word.push_back(values[1]);
          region_size.push_back(values[2]);
          region_count.push_back(values[3]);
          region_offset.push_back(table_a_word.size());
          for (int index = 0; index < values[3]; index++) begin
            void'($fgets(line, fd));
            if ($sscanf(line, "%h %h", word_a, word_b) != 2)
              fail($sformatf("%s: bad twiddle line '%s'", path, line));
            table_a_word.push_back(word_a);
            table_b_word.push_back(word_b);
          end
          op_kind.push_back(OP_REGION);
          op_arg.push_back(region_size.size() - 1);
          for (int index = 1; index < 9; index++)
            op_arg.push_back(0);
          op_name.push_back("");
        end
        "block": begin
          if (values[0] != block_n.size())
            fail($sformatf("%s: block %0d out of order", path, values[0]));
          if (sample_count + values[1] > MAX_SAMPLES)
            fail("vector store full");
          block_n.push_back(values[1]);
          block_base.push_back(values[2]);
          block_stride.push_back(values[3]);
          block_exponent.push_back(values[4]);
          block_offset.push_back(sample_count);
          for (int index = 0; index < values[1]; index++) begin
            void'($fgets(line, fd));
            if ($sscanf(line, "%h %h", word_in, word_out) != 2)
              fail($sformatf("%s: bad sample line '%s'", path, line));
            sample_in[sample_count]  = word_in;
            sample_out[sample_count] = word_out;
            sample_count++;
          end
        end
        "desc", "start", "use", "close", "symbol", "end": begin
          op_kind.push_back(keyword == "desc" ? OP_DESC : keyword == "start" ? OP_START : keyword == "use" ? OP_USE :
                            keyword == "close" ? OP_CLOSE : keyword == "symbol" ? OP_SYMBOL : OP_END);
          for (int index = 0; index < 9; index++)
            op_arg.push_back(values[index]);
          op_name.push_back("");
        end
        "phase": begin
          op_kind.push_back(OP_PHASE);
          for (int index = 0; index < 9; index++)
            op_arg.push_back(0);
          void'($sscanf(line, "%s %s", keyword, line));
          op_name.push_back(line);
        end
        default:
          fail($sformatf("%s: unknown record '%s'", path, keyword));
      endcase
    end
    $fclose(fd);
    note($sformatf("loaded %s: %0d blocks, %0d samples, %0d regions", path, block_n.size(),
                   sample_count, region_size.size()));
  endtask

  // ==========================================================================
  // Bench copy of the descriptors
  // ==========================================================================

  typedef struct packed {
    logic [9:0]  size;
    logic [1:0]  comb;
    logic        enable;
    logic [11:0] start;
    logic [11:0] hop;
    logic [7:0]  base;
    logic [6:0]  stride;
  } descriptor_t;

  descriptor_t descriptor [8][8];
  descriptor_t staging [8];

  function automatic logic [31:0] stage0_word(descriptor_t value);
    return {15'd0, value.enable, 2'd0, value.comb, 2'd0, value.size};
  endfunction

  function automatic logic [31:0] stage1_word(descriptor_t value);
    return {4'd0, value.hop, 4'd0, value.start};
  endfunction

  function automatic logic [31:0] stage2_word(descriptor_t value);
    return {17'd0, value.stride, value.base};
  endfunction

  function automatic int comb_spacing(logic [1:0] code);
    return code == 2'd0 ? 1 : code == 2'd1 ? 2 : 4;
  endfunction

  // ==========================================================================
  // Expected counters and status
  // ==========================================================================

  int  expect_block_count [8];
  bit  expect_block_error [8];
  int  expect_exponent [8][8];
  bit  exponent_known [8][8];

  // ==========================================================================
  // Symbol stream sources
  // ==========================================================================

  // Each queued beat carries a tag: bit 0 header, bit 1 eos, bit 2 last sample,
  // bits 31:3 placement index plus one.
  logic [32:0] beat_queue [8][$];
  int          tag_queue [8][$];
  logic        source_valid [8];
  logic        source_last [8];
  logic [31:0] source_data [8];
  int          gap_percent = 10;
  int          eos_accepted [8];
  longint      last_sample_cycle [8];
  int          last_queued [8];
  int          last_accepted [8];
  int          beats_accepted [8];
  longint      source_start [8];

  for (genvar lane = 0; lane < 8; lane++) begin : g_stream
    assign sym_valid[lane]             = source_valid[lane];
    assign sym_last[lane]              = source_last[lane];
    assign sym_data[32*lane+31:32*lane] = source_data[lane];
  end

  // placements: one entry per block whose samples must reach the grid
  int          place_symbol[$];
  int          place_lane[$];
  int          place_desc[$];
  int          place_block[$];
  int          place_slot[$];
  descriptor_t place_first[$];
  descriptor_t place_second[$];
  bit          place_either[$];
  longint      place_offer[$];

  always @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (rst_n !== 1'b1) begin
        source_valid[lane] <= 1'b0;
      end else begin
        bit accepted;
        accepted = source_valid[lane] && sym_ready[lane] === 1'b1;
        if (accepted) begin
          int tag;
          tag = tag_queue[lane].pop_front();
          void'(beat_queue[lane].pop_front());
          if (tag[0]) begin
            if (tag[1])
              eos_accepted[lane]++;
          end
          if (tag[2]) begin
            last_sample_cycle[lane] = cycle;
            last_accepted[lane]++;
          end
          beats_accepted[lane]++;
        end
        if (!source_valid[lane] || accepted) begin
          if (beat_queue[lane].size() > 0 && cycle >= source_start[lane] && $urandom_range(99) >= gap_percent) begin
            int tag;
            tag = tag_queue[lane][0];
            source_valid[lane] <= 1'b1;
            source_data[lane]  <= beat_queue[lane][0][31:0];
            source_last[lane]  <= beat_queue[lane][0][32];
            if (tag[0] && tag[31:3] != 0 && place_offer[tag[31:3] - 1] < 0)
              place_offer[tag[31:3] - 1] = cycle;
          end else begin
            source_valid[lane] <= 1'b0;
          end
        end
      end
    end
  end

  function automatic void push_beat(int lane, logic last, logic [31:0] data, int tag);
    beat_queue[lane].push_back({last, data});
    tag_queue[lane].push_back(tag);
    if (tag[2])
      last_queued[lane]++;
  endfunction

  function automatic logic [31:0] header_word(int d, int slot_odd, bit eos, bit empty);
    return {26'd0, empty, eos, slot_odd[0], d[2:0]};
  endfunction

  // ==========================================================================
  // Symbol bookkeeping
  // ==========================================================================

  int symbols_queued = 0;     // symbols handed to the sources since the core reset
  int symbols_read   = 0;     // readouts checked since the core reset
  int readouts_accepted = 0;

  function automatic int symbols_closed();
    int closed = eos_accepted[0];
    for (int lane = 1; lane < 8; lane++)
      if (eos_accepted[lane] < closed)
        closed = eos_accepted[lane];
    return closed;
  endfunction

  // A valid block: header, N samples, outputs expected in the grid
  function automatic void queue_block(int lane, int d, int slot_odd, int block, bit eos);
    descriptor_t value = descriptor[lane][d];
    int          tag;
    if (!value.enable || value.size != block_n[block] || value.base != block_base[block] ||
        value.stride != block_stride[block])
      fail($sformatf("bench setup: lane %0d descriptor %0d does not fit block %0d", lane, d, block));
    place_symbol.push_back(symbols_queued);
    place_lane.push_back(lane);
    place_desc.push_back(d);
    place_block.push_back(block);
    place_slot.push_back(slot_odd);
    place_first.push_back(value);
    place_second.push_back(value);
    place_either.push_back(1'b0);
    place_offer.push_back(-1);
    tag = (place_symbol.size() << 3) | (eos ? 3 : 1);
    push_beat(lane, 1'b0, header_word(d, slot_odd, eos, 1'b0), tag);
    for (int k = 0; k < block_n[block]; k++)
      push_beat(lane, k == block_n[block] - 1, sample_in[block_offset[block] + k],
                k == block_n[block] - 1 ? 4 : 0);
    expect_block_count[lane]++;
    expect_exponent[lane][d] = block_exponent[block];
    exponent_known[lane][d]  = 1'b1;
  endfunction

  function automatic void queue_empty(int lane, int d, bit eos);
    push_beat(lane, 1'b1, header_word(d, 0, eos, 1'b1), eos ? 3 : 1);
  endfunction

  // A block that the lane must discard: given sample count, no grid output
  function automatic void queue_discarded(int lane, int d, bit eos, bit empty, int count, int block);
    if (count == 0) begin
      push_beat(lane, 1'b1, header_word(d, 0, eos, empty), eos ? 3 : 1);
    end else begin
      push_beat(lane, 1'b0, header_word(d, 0, eos, empty), eos ? 3 : 1);
      for (int k = 0; k < count; k++)
        push_beat(lane, k == count - 1, sample_in[block_offset[block] + (k % block_n[block])],
                  k == count - 1 ? 4 : 0);
    end
    expect_block_error[lane] = 1'b1;
  endfunction

  function automatic void symbol_done();
    symbols_queued++;
  endfunction

  // ==========================================================================
  // IFFT model and grid checker
  // ==========================================================================

  typedef enum int {REQ_OFF, REQ_ALWAYS, REQ_RANDOM} request_mode_t;
  request_mode_t request_mode = REQ_OFF;
  int            request_percent = 20;
  bit            request_pulse = 0;

  bit          reading = 0;
  longint      accept_cycle = 0;
  int          word_index = 0;
  int          worst_latency = 0;
  int          readouts_checked_total = 0;
  logic [31:0] received [GRID];
  logic [31:0] expected [GRID];
  int          owner [GRID];
  longint      accept_history[$];
  longint      last_word_history[$];

  // commit timing per lane and descriptor, for the whole-old-or-whole-new check
  longint commit_request_cycle [8][8];
  longint commit_ack_cycle [8][8];

  function automatic bit placement_matches(int index, descriptor_t value);
    int block = place_block[index];
    for (int k = 0; k < block_n[block]; k++) begin
      int s = (value.start + value.hop * place_slot[index] + comb_spacing(value.comb) * k) % GRID;
      if (received[s] !== sample_out[block_offset[block] + k])
        return 0;
    end
    return 1;
  endfunction

  function automatic void check_grid();
    int symbol = symbols_read;
    for (int s = 0; s < GRID; s++) begin
      expected[s] = '0;
      owner[s]    = -1;
    end
    for (int index = 0; index < place_symbol.size(); index++) begin
      descriptor_t value;
      int          block;
      if (place_symbol[index] != symbol)
        continue;
      value = place_first[index];
      if (place_either[index]) begin
        int  lane = place_lane[index];
        int  d    = place_desc[index];
        bit  old_allowed = !(place_offer[index] > commit_ack_cycle[lane][d]);
        bit  new_allowed = !(accept_cycle < commit_request_cycle[lane][d]);
        bit  old_match = placement_matches(index, place_first[index]);
        bit  new_match = placement_matches(index, place_second[index]);
        if (old_allowed && old_match)
          value = place_first[index];
        else if (new_allowed && new_match)
          value = place_second[index];
        else
          fail($sformatf("symbol %0d lane %0d descriptor %0d: block matches %0s (old %0s, new %0s)",
                         symbol, lane, d, old_match ? "the old descriptor" : new_match ?
                         "the new descriptor" : "neither descriptor",
                         old_allowed ? "allowed" : "excluded", new_allowed ? "allowed" : "excluded"));
      end
      block = place_block[index];
      for (int k = 0; k < block_n[block]; k++) begin
        int s = (value.start + value.hop * place_slot[index] + comb_spacing(value.comb) * k) % GRID;
        if (owner[s] >= 0)
          fail($sformatf("bench setup: symbol %0d has two users on subcarrier %0d", symbol, s));
        expected[s] = sample_out[block_offset[block] + k];
        owner[s]    = index;
      end
    end
    for (int s = 0; s < GRID; s++)
      if (received[s] !== expected[s]) begin
        if (owner[s] >= 0)
          fail($sformatf("symbol %0d subcarrier %0d: got %h, expected %h (lane %0d descriptor %0d, %0d points)",
                         symbol, s, received[s], expected[s], place_lane[owner[s]], place_desc[owner[s]],
                         block_n[place_block[owner[s]]]));
        else
          fail($sformatf("symbol %0d subcarrier %0d: got %h, expected zero (no user)", symbol, s,
                         received[s]));
      end
    symbols_read++;
    readouts_checked_total++;
  endfunction

  always @(posedge clk) begin
    if (core_quiet()) begin
      reading     <= 1'b0;
      word_index  <= 0;
    end else begin
      if (reading && grid_avail !== 1'b0)
        fail("grid_avail high during a readout");
      if (grid_valid === 1'b1) begin
        if (!reading)
          fail("grid_valid high with no accepted request");
        if (word_index == 0) begin
          int latency;
          latency = int'(cycle - accept_cycle);
          if (latency > LATENCY_MAX)
            fail($sformatf("first grid word %0d cycles after the request", latency));
          if (latency > worst_latency)
            worst_latency = latency;
        end
        for (int j = 0; j < 8; j++)
          received[8 * word_index + j] = grid_data[32*j +: 32];
        if (word_index == GRID_WORDS - 1) begin
          last_word_history.push_back(cycle);
          check_grid();
          reading    <= 1'b0;
          word_index <= 0;
        end else begin
          word_index <= word_index + 1;
        end
      end else if (grid_valid !== 1'b0) begin
        fail("grid_valid unknown");
      end else if (reading) begin
        if (word_index != 0)
          fail($sformatf("readout broke off after %0d words", word_index));
        if (cycle - accept_cycle >= LATENCY_MAX)
          fail($sformatf("no grid word %0d cycles after the request", cycle - accept_cycle + 1));
      end
      if (!reading && grid_avail === 1'b1) begin
        if (symbols_closed() <= readouts_accepted)
          fail($sformatf("grid_avail high with no complete symbol (%0d closed, %0d read)",
                         symbols_closed(), readouts_accepted));
        if (ifft_req) begin
          if (verbose)
            note($sformatf("readout %0d accepted, %0d symbols closed", readouts_accepted, symbols_closed()));
          reading      <= 1'b1;
          accept_cycle = cycle;
          accept_history.push_back(cycle);
          readouts_accepted++;
        end
      end else if (!reading && grid_avail !== 1'b0) begin
        fail("grid_avail unknown");
      end
    end
    case (request_mode)
      REQ_ALWAYS: ifft_req <= 1'b1;
      REQ_RANDOM: ifft_req <= $urandom_range(99) < request_percent;
      default:    ifft_req <= request_pulse;
    endcase
  end

  // ==========================================================================
  // Core reset monitor
  // ==========================================================================

  // The reset tasks drive rst_n on falling clock edges and note the cycle. The
  // outputs are judged from RESET_GRACE cycles after the fall, because the pin
  // passes a synchronizer first.
  longint fall_cycle = 0;
  longint rise_cycle = 0;
  bit     clearing = 1;
  bit     ready_seen [8];
  int     clear_cycles = 0;

  function automatic bit core_quiet();
    return rst_n !== 1'b1 || cycle - fall_cycle + 1 <= RESET_GRACE;
  endfunction

  always @(posedge clk) begin
    longint since_fall;
    longint since_rise;
    since_fall = cycle - fall_cycle + 1;
    since_rise = cycle - rise_cycle + 1;
    if (rst_n !== 1'b1) begin
      if (since_fall > RESET_GRACE) begin
        if (sym_ready !== 8'h00)
          fail($sformatf("sym_ready %b during the core reset", sym_ready));
        if (grid_valid !== 1'b0 || grid_avail !== 1'b0)
          fail("grid output active during the core reset");
      end
    end else if (clearing && since_fall > RESET_GRACE) begin
      bit all_ready;
      all_ready = 1'b1;
      for (int lane = 0; lane < 8; lane++) begin
        if (!ready_seen[lane] && sym_ready[lane] === 1'b1) begin
          if (since_rise < CLEAR_MIN)
            fail($sformatf("lane %0d sym_ready high %0d cycles after the core reset, before its grid can be clear",
                           lane, since_rise));
          ready_seen[lane] = 1'b1;
        end else if (!ready_seen[lane] && sym_ready[lane] !== 1'b0) begin
          fail($sformatf("lane %0d sym_ready unknown after the core reset", lane));
        end
        all_ready &= ready_seen[lane];
      end
      if (all_ready) begin
        clearing     = 1'b0;
        clear_cycles = int'(since_rise);
      end else if (since_rise > (inject == "clear_limit" ? CLEAR_MIN : CLEAR_MAX)) begin
        fail($sformatf("sym_ready still low %0d cycles after the core reset", since_rise));
      end
    end
  end

  // Every core reset, in mid-readout or not, ends the readout. grid_valid is
  // judged until the first request accepted after the reset.
  bit     readout_cut = 0;
  int     cut_words = 0;
  longint cut_last_word = -1;
  int     readout_grace = RESET_GRACE;

  always @(posedge clk) begin
    if (readout_cut) begin
      if (readouts_accepted > 0) begin
        readout_cut = 1'b0;
      end else if (grid_valid !== 1'b0) begin
        if (cycle - fall_cycle + 1 > readout_grace)
          fail($sformatf("grid_valid high %0d cycles after rst_n fell, with no symbol requested since",
                         cycle - fall_cycle + 1));
        cut_last_word = cycle;
      end
    end
  end

  // ==========================================================================
  // Stream ready monitor
  // ==========================================================================

  // sym_ready stays high while the top holds a credit, so it falls only in the
  // cycle after a beat that took the last one. A pause of the source keeps it high.
  // A core reset may take it down until its fifth edge, seen at the next sample.
  bit ready_before [8];
  bit taken_before [8];

  always @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (rst_n === 1'b1 && cycle - fall_cycle > RESET_GRACE && ready_before[lane] && sym_ready[lane] !== 1'b1 &&
          !taken_before[lane])
        fail($sformatf("lane %0d sym_ready fell with no beat accepted in the cycle before %0s", lane,
                       $sformatf("(last core reset from cycle %0d to %0d)", fall_cycle, rise_cycle)));
      ready_before[lane] = sym_ready[lane] === 1'b1;
      taken_before[lane] = sym_ready[lane] === 1'b1 && source_valid[lane];
    end
  end

  // ==========================================================================
  // Register port monitor
  // ==========================================================================

  int   register_low_cycles = 0;
  bit   register_checks = 0;
  logic previous_ack = 1'b0;
  logic previous_req = 1'b0;

  // An access may complete while rst_n is low only if it completes normally,
  // which shows at the next read of PORT_STATUS. The monitor therefore keeps
  // its own copy of ABORTED, unknown after an access that a core reset may
  // have aborted, and holds every read of PORT_STATUS to it. An access
  // acknowledged in a core reset must be judged by such a read before another
  // access that a core reset met completes, or its outcome would be ambiguous.
  bit     core_fell = 0;
  bit     core_down = 0;
  bit     request_open = 0;
  bit     request_cut = 0;
  bit     aborted_known = 1;
  bit     aborted_copy = 0;
  bit     early_pending = 0;
  longint early_cycle = 0;
  longint early_fall = 0;
  longint edge_cycle = 0;
  int     early_acks = 0;

  always @(negedge rst_n)
    core_fell = 1'b1;

  always @(posedge reg_clk) begin
    bit down_now;
    down_now = rst_n !== 1'b1 || core_fell;
    core_fell = 1'b0;
    register_low_cycles <= rst_reg_n !== 1'b1 ? register_low_cycles + 1 : 0;
    previous_ack        <= reg_ack;
    previous_req        <= reg_req;
    if (register_checks && rst_reg_n === 1'b1 && register_low_cycles == 0) begin
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1)
        fail("reg_ack unknown");
      if (reg_ack === 1'b0 && reg_rdata !== '0)
        fail($sformatf("reg_rdata %h while reg_ack is low", reg_rdata));
      if (reg_ack === 1'b1 && previous_ack === 1'b0 && !previous_req)
        fail("reg_ack rose without a request");

      // completion, judged by the core reset state at the edge where reg_ack rose
      if (reg_ack === 1'b1 && previous_ack === 1'b0) begin
        if (reg_addr == PORT_STATUS_ADDR && !reg_we) begin
          if (aborted_known && reg_rdata[0] !== aborted_copy) begin
            if (early_pending)
              fail($sformatf("PORT_STATUS.ABORTED %0d, expected %0d after the access whose reg_ack rose at cycle %0d in the core reset from cycle %0d",
                             reg_rdata[0], aborted_copy, early_cycle, early_fall));
            fail($sformatf("PORT_STATUS.ABORTED %0d, expected %0d with no access met by a core reset since",
                           reg_rdata[0], aborted_copy));
          end
          aborted_known = 1'b1;
          aborted_copy  = reg_rdata[0];
          early_pending = 1'b0;
        end else if (reg_addr == PORT_STATUS_ADDR) begin
          if (reg_wdata[0]) begin
            if (early_pending)
              fail("bench: ABORTED cleared before the access acknowledged in a core reset was judged");
            aborted_known = 1'b1;
            aborted_copy  = 1'b0;
          end
        end else if (core_down) begin
          if (!aborted_known || aborted_copy)
            fail($sformatf("bench: reg_ack rose while the core is in reset with ABORTED %0s, so the completion cannot be judged",
                           aborted_known ? "already set" : "unknown"));
          early_pending = 1'b1;
          early_cycle   = edge_cycle;
          early_fall    = fall_cycle;
          early_acks++;
          if (inject == "ack_in_reset")
            aborted_copy = 1'b1;
        end else if (request_cut) begin
          if (early_pending)
            fail("bench: an access met by a core reset completed before the access acknowledged in a core reset was judged");
          if (!aborted_copy)
            aborted_known = 1'b0;
        end
        request_open = 1'b0;
      end

      // requests met by a core reset
      if (reg_req === 1'b1 && reg_ack !== 1'b1) begin
        request_cut  = request_open ? request_cut | down_now : down_now;
        request_open = 1'b1;
      end
    end else begin
      request_open  = 1'b0;
      aborted_known = 1'b1;
      aborted_copy  = 1'b0;
      if (early_pending && rst_reg_n !== 1'b1)
        fail("bench: a register port reset came before the access acknowledged in a core reset was judged");
    end
    core_down  = down_now;
    edge_cycle = cycle;
    if (register_checks && register_low_cycles >= RESET_GRACE && reg_ack !== 1'b0)
      fail("reg_ack high during the register port reset");
  end

  // ==========================================================================
  // Register host
  // ==========================================================================

  // The scenarios post accesses, and one host process serves them in order.
  // Posting is a function call, so the test sequences stay small once compiled.
  typedef enum logic [1:0] {HOST_ACCESS, HOST_RAISE, HOST_FINISH} host_kind_t;
  typedef struct packed {
    host_kind_t  kind;
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
    logic        check;
    logic [31:0] value;
  } host_op_t;
  host_op_t    host_ops[$];
  string       host_what[$];
  int          host_posted = 0;
  int          host_done = 0;
  logic [31:0] host_data = '0;

  longint access_raise_cycle = 0;
  longint access_ack_cycle = 0;
  real    access_timeout_ns = 8000.0;

  function automatic void post(host_kind_t kind, logic write, logic [11:0] address, logic [31:0] data,
                               bit check, logic [31:0] value, string what);
    host_ops.push_back({kind, write, address, data, check, value});
    host_what.push_back(what);
    host_posted++;
  endfunction

  function automatic void reg_write(logic [11:0] address, logic [31:0] data);
    post(HOST_ACCESS, 1'b1, address, data, 1'b0, '0, "");
  endfunction

  function automatic void reg_expect(logic [11:0] address, logic [31:0] value, string what);
    post(HOST_ACCESS, 1'b0, address, '0, 1'b1, value, what);
  endfunction

  // raise a request and return with it in progress; reg_finish completes it
  function automatic void reg_raise(logic write, logic [11:0] address, logic [31:0] data);
    post(HOST_RAISE, write, address, data, 1'b0, '0, "");
  endfunction

  function automatic void reg_finish(string what);
    post(HOST_FINISH, 1'b0, '0, '0, 1'b0, '0, what);
  endfunction

  task automatic host_sync();
    while (host_done < host_posted) @(negedge reg_clk);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    post(HOST_ACCESS, 1'b0, address, '0, 1'b0, '0, "");
    host_sync();
    data = host_data;
  endtask

  // The host samples and drives on falling reg_clk edges, half a cycle away
  // from the edge on which the port samples.
  initial begin : host
    real      limit;
    host_op_t op;
    string    what;
    forever begin
      @(negedge reg_clk);
      if (host_ops.size() > 0) begin
        op   = host_ops.pop_front();
        what = host_what.pop_front();
        if (what == "")
          what = $sformatf("%s %h", op.write ? "write" : "read", op.address);

        // request
        if (op.kind != HOST_FINISH) begin
          limit = $realtime + access_timeout_ns;
          while (reg_ack !== 1'b0) begin
            @(negedge reg_clk);
            if ($realtime > limit)
              fail($sformatf("reg_ack stays high before %s", what));
          end
          reg_we    <= op.write;
          reg_addr  <= op.address;
          reg_wdata <= op.data;
          reg_req   <= 1'b1;
          access_raise_cycle = cycle;
          if (op.kind != HOST_RAISE)
            @(negedge reg_clk);
        end

        // acknowledge
        if (op.kind != HOST_RAISE) begin
          limit = $realtime + access_timeout_ns;
          while (reg_ack !== 1'b1) begin
            @(negedge reg_clk);
            if ($realtime > limit)
              fail($sformatf("no reg_ack within %0.0f ns for %s", access_timeout_ns, what));
          end
          host_data        = reg_rdata;
          access_ack_cycle = cycle;
          reg_req <= 1'b0;
          @(negedge reg_clk);
          limit = $realtime + access_timeout_ns;
          while (reg_ack !== 1'b0) begin
            @(negedge reg_clk);
            if ($realtime > limit)
              fail($sformatf("reg_ack stays high after %s", what));
          end
          if (op.check && host_data !== op.value)
            fail($sformatf("%s: read %h, expected %h", what, host_data, op.value));
        end
        host_done++;
      end
    end
  end

  function automatic logic [11:0] lane_address(int lane, logic [7:0] offset);
    return lane == BROADCAST ? {4'h1, offset} : {1'b1, lane[2:0], offset};
  endfunction

  // Descriptor programming through the staging registers
  function automatic void write_staging(int lane, descriptor_t value);
    reg_write(lane_address(lane, STAGE0), stage0_word(value));
    reg_write(lane_address(lane, STAGE1), stage1_word(value));
    reg_write(lane_address(lane, STAGE2), stage2_word(value));
    for (int each = 0; each < 8; each++)
      if (lane == BROADCAST || lane == each)
        staging[each] = value;
  endfunction

  function automatic void commit(int lane, int d);
    reg_write(lane_address(lane, COMMIT), d);
    for (int each = 0; each < 8; each++)
      if (lane == BROADCAST || lane == each)
        descriptor[each][d] = staging[each];
  endfunction

  function automatic descriptor_t make_descriptor(int size, int comb, int enable, int start, int hop,
                                                  int base, int stride);
    descriptor_t value;
    value.size   = size[9:0];
    value.comb   = comb[1:0];
    value.enable = enable[0];
    value.start  = start[11:0];
    value.hop    = hop[11:0];
    value.base   = base[7:0];
    value.stride = stride[6:0];
    return value;
  endfunction

  function automatic void program_descriptor(int lane, int d, descriptor_t value);
    write_staging(lane, value);
    commit(lane, d);
  endfunction

  // Twiddle region: TW_ADDR once per table, then TW_DATA_LO and TW_DATA_HI per word
  function automatic void program_region(int lane, int region, int word);
    for (int table_index = 0; table_index < 2; table_index++) begin
      reg_write(lane_address(lane, TW_ADDR), {23'd0, table_index[0], word[7:0]});
      for (int index = 0; index < region_count[region]; index++) begin
        logic [63:0] value;
        value = table_index == 0 ? table_a_word[region_offset[region] + index]
                                 : table_b_word[region_offset[region] + index];
        reg_write(lane_address(lane, TW_DATA_LO), value[31:0]);
        reg_write(lane_address(lane, TW_DATA_HI), value[63:32]);
      end
    end
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  // The sources are not reset: they drop what they queued, and every
  // expectation restarts with the first symbol after the reset.
  function automatic void forget_traffic();
    for (int lane = 0; lane < 8; lane++) begin
      beat_queue[lane].delete();
      tag_queue[lane].delete();
      eos_accepted[lane]       = 0;
      last_queued[lane]        = last_accepted[lane];
      expect_block_count[lane] = 0;
      expect_block_error[lane] = 1'b0;
      staging[lane]            = '0;
      for (int d = 0; d < 8; d++) begin
        descriptor[lane][d] = '0;
        exponent_known[lane][d] = 1'b0;
      end
    end
    place_symbol.delete();
    place_lane.delete();
    place_desc.delete();
    place_block.delete();
    place_slot.delete();
    place_first.delete();
    place_second.delete();
    place_either.delete();
    place_offer.delete();
    symbols_queued    = 0;
    symbols_read      = 0;
    readouts_accepted = 0;
  endfunction

  task automatic core_reset_assert();
    @(negedge clk);
    rst_n         = 1'b0;
    fall_cycle    = cycle;
    clearing      = 1'b1;
    readout_cut   = 1'b1;
    cut_words     = reading ? word_index : -1;
    cut_last_word = -1;
    for (int lane = 0; lane < 8; lane++)
      ready_seen[lane] = 1'b0;
    forget_traffic();
  endtask

  task automatic core_reset_release();
    @(negedge clk);
    rst_n      = 1'b1;
    rise_cycle = cycle;
  endtask

  task automatic core_reset(int low_cycles);
    core_reset_assert();
    repeat (low_cycles - 1) @(negedge clk);
    core_reset_release();
  endtask

  task automatic wait_clear();
    @(posedge clk);
    while (clearing || rst_n !== 1'b1) @(posedge clk);
  endtask

  task automatic power_up();
    rst_n     = 1'b0;
    rst_reg_n = 1'b0;
    for (int lane = 0; lane < 8; lane++)
      ready_seen[lane] = 1'b0;
    forget_traffic();
    repeat (80) @(posedge clk);
    @(negedge reg_clk);
    rst_reg_n = 1'b1;
    core_reset_release();
    repeat (2) @(posedge reg_clk);
    register_checks = 1'b1;
    wait_clear();
    note($sformatf("power-up reset done, grid clear took %0d cycles", clear_cycles));
  endtask

  // ==========================================================================
  // Waiting for the grid
  // ==========================================================================

  task automatic wait_all_read(int idle_limit);
    int     last_read = symbols_read;
    longint last_progress = cycle;
    while (symbols_read < symbols_queued) begin
      @(posedge clk);
      if (symbols_read != last_read) begin
        last_read     = symbols_read;
        last_progress = cycle;
      end
      if (cycle - last_progress > idle_limit) begin
        string lanes = "";
        for (int lane = 0; lane < 8; lane++)
          lanes = {lanes, $sformatf(" %0d", beat_queue[lane].size())};
        fail($sformatf("no grid symbol for %0d cycles: %0d queued, %0d closed, %0d read, beats waiting%s, sym_ready %b",
                       idle_limit, symbols_queued, symbols_closed(), symbols_read, lanes, sym_ready));
      end
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // With no symbol waiting, a buffer may be free or already granted for filling
  task automatic check_grid_status_idle(string what);
    logic [31:0] data;
    reg_read(GRID_STATUS_ADDR, data);
    if (data !== (inject == "idle_status" ? 32'h14 : 32'h15))
      fail($sformatf("%s: read %h, expected both buffers filling and all lanes ready (15)", what, data));
  endtask

  // Status after all traffic has drained
  function automatic void post_quiet_status(bit with_exponents);
    for (int lane = 0; lane < 8; lane++) begin
      reg_expect(lane_address(lane, LANE_STATUS), {30'd0, expect_block_error[lane], 1'b1},
                 $sformatf("lane %0d LANE_STATUS", lane));
      reg_expect(lane_address(lane, BLOCK_COUNT), expect_block_count[lane] & 32'hFFFF,
                 $sformatf("lane %0d BLOCK_COUNT", lane));
      if (with_exponents)
        for (int d = 0; d < 8; d++)
          if (exponent_known[lane][d])
            reg_expect(lane_address(lane, EXPONENT + d), expect_exponent[lane][d] & 32'h3F,
                       $sformatf("lane %0d EXPONENT %0d", lane, d));
    end
    reg_expect(SYMBOL_COUNT_ADDR, symbols_queued & 32'hFFFF, "SYMBOL_COUNT");
    reg_expect(READOUT_COUNT_ADDR, readouts_accepted & 32'hFFFF, "READOUT_COUNT");
  endfunction

  task automatic check_quiet_status(bit with_exponents);
    post_quiet_status(with_exponents);
    check_grid_status_idle("GRID_STATUS with no symbol waiting");
  endtask

  task automatic poll_symbol_count(int count);
    logic [31:0] data;
    longint      start = cycle;
    do begin
      reg_read(SYMBOL_COUNT_ADDR, data);
      if (cycle - start > 20000)
        fail($sformatf("SYMBOL_COUNT stays %0d, expected %0d", data, count));
    end while (data != count);
  endtask

  // ==========================================================================
  // Plan player
  // ==========================================================================

  int     plan_uses [8][$];
  bit     plan_close [8];
  string  phase_name = "";
  int     phase_first_readout = 0;

  // The workload phase starts with a one-sample block in every lane. It is
  // discarded, and a lane that keeps its buffer claimed falls behind the readout.
  bit     lead_short = 0;

  function automatic void play_symbol();
    for (int lane = 0; lane < 8; lane++) begin
      int count = plan_uses[lane].size() / 3;
      if (lead_short && count > 0)
        queue_discarded(lane, plan_uses[lane][0], 1'b0, 1'b0, 1, plan_uses[lane][2]);
      for (int index = 0; index < count; index++) begin
        bit eos = index == count - 1 && !plan_close[lane];
        queue_block(lane, plan_uses[lane][3*index], plan_uses[lane][3*index+1], plan_uses[lane][3*index+2], eos);
      end
      if (count == 0 || plan_close[lane])
        queue_empty(lane, $urandom_range(7), 1'b1);
      plan_uses[lane].delete();
      plan_close[lane] = 1'b0;
    end
    lead_short = 1'b0;
    symbol_done();
  endfunction

  // Readout rate over the back-to-back symbols of a phase, first readout excluded
  function automatic int phase_rate(int first, int last);
    longint span;
    if (last - first < 3)
      return 0;
    span = last_word_history[last - 1] - accept_history[first + 1] + 1;
    return int'((longint'(GRID) * (last - first - 1) * 1000) / span);
  endfunction

  function automatic void report_phase(int first, int last);
    int rate = phase_rate(first, last);
    note($sformatf("phase %s: %0d readouts, %0d subcarriers per 1,000 cycles", phase_name, last - first, rate));
    if (phase_name == "workload") begin
      if (rate < 7467)
        fail($sformatf("sustained readout rate %0d subcarriers per 1,000 cycles, below 7467", rate));
      $display("FIGURE grid_sc_per_kcycle %0d", rate);
    end
    if (phase_name == "full_load")
      $display("FIGURE full_load_sc_per_kcycle %0d", rate);
  endfunction

  // Cycles from the last end-of-symbol header to the readout request being taken
  task automatic measure_fill();
    longint closed_at;
    while (symbols_closed() < symbols_queued) @(posedge clk);
    closed_at = cycle;
    while (readouts_accepted < symbols_queued) @(posedge clk);
    note($sformatf("symbol %0d complete %0d cycles after its last header", symbols_queued - 1,
                   cycle - closed_at));
  endtask

  task automatic play_plan(string path, int pending_limit);
    load_vectors(path);
    for (int index = 0; index < op_kind.size(); index++) begin
      int args[9];
      for (int field = 0; field < 9; field++)
        args[field] = op_arg[9 * index + field];
      if (op_kind[index] == OP_REGION && region_lane[args[0]] <= BROADCAST) begin
        program_region(region_lane[args[0]], args[0], region_word[args[0]]);
      end else if (op_kind[index] == OP_DESC) begin
        // descriptors of a new phase wait until the previous phase has drained
        if (symbols_queued > symbols_read)
          wait_all_read(40000);
        program_descriptor(args[0], args[1], make_descriptor(args[2], args[3], args[4], args[5], args[6],
                                                             args[7], args[8]));
      end else if (op_kind[index] == OP_START) begin
        // own start and hop in one lane, the rest of the staging from a broadcast
        staging[args[0]].start = args[2];
        staging[args[0]].hop   = args[3];
        reg_write(lane_address(args[0], STAGE1), stage1_word(staging[args[0]]));
        commit(args[0], args[1]);
      end else if (op_kind[index] == OP_PHASE) begin
        wait_all_read(40000);
        if (phase_name != "")
          report_phase(phase_first_readout, accept_history.size());
        phase_name          = op_name[index];
        phase_first_readout = accept_history.size();
        lead_short          = phase_name == "workload";
      end else if (op_kind[index] == OP_USE) begin
        plan_uses[args[0]].push_back(args[1]);
        plan_uses[args[0]].push_back(args[2]);
        plan_uses[args[0]].push_back(args[3]);
      end else if (op_kind[index] == OP_CLOSE) begin
        plan_close[args[0]] = 1'b1;
      end
      if (op_kind[index] == OP_END) begin
        host_sync();
        while (symbols_queued - symbols_read >= pending_limit)
          @(posedge clk);
        play_symbol();
        if (pending_limit == 1)
          measure_fill();
      end
    end
    wait_all_read(40000);
    if (phase_name != "")
      report_phase(phase_first_readout, accept_history.size());
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  string cases = "tests/cases";

  task automatic load_library();
    load_vectors({cases, "/dftp_blocks.vec"});
  endtask

  function automatic logic [11:0] descriptor_address(int lane, int d, int word);
    return lane_address(lane, DESC + 4 * d + word);
  endfunction

  // Twiddle region whose first table A word is already stored
  function automatic void program_region_tail(int lane, int region, int word);
    for (int index = 1; index < region_count[region]; index++) begin
      reg_write(lane_address(lane, TW_DATA_LO), table_a_word[region_offset[region] + index][31:0]);
      reg_write(lane_address(lane, TW_DATA_HI), table_a_word[region_offset[region] + index][63:32]);
    end
    reg_write(lane_address(lane, TW_ADDR), {23'd0, 1'b1, word[7:0]});
    for (int index = 0; index < region_count[region]; index++) begin
      reg_write(lane_address(lane, TW_DATA_LO), table_b_word[region_offset[region] + index][31:0]);
      reg_write(lane_address(lane, TW_DATA_HI), table_b_word[region_offset[region] + index][63:32]);
    end
  endfunction

  // Four broadcast descriptors: lanes 0 to 3 use descriptor lane in even slots,
  // lanes 4 to 7 descriptor lane-4 in odd slots, 2048 subcarriers higher.
  function automatic void broadcast_descriptors(int size, int base, int first_start);
    for (int d = 0; d < 4; d++)
      program_descriptor(BROADCAST, d, make_descriptor(size, d % 3, 1, first_start + 512 * d + d, 2048,
                                                       base, 1));
  endfunction

  function automatic void queue_lane_user(int lane, int variant, bit eos);
    int d = lane % 4;
    queue_block(lane, d, lane / 4, block_find(descriptor[lane][d].size, descriptor[lane][d].base, variant), eos);
  endfunction

  // ==========================================================================
  // Run: register map
  // ==========================================================================

  function automatic void post_register_map();
    logic [11:0] top_unlisted [6];
    logic [7:0]  lane_unlisted [10];
    descriptor_t value;

    // reset values of the top
    reg_expect(ID_ADDR, ID_VALUE, "ID");
    reg_expect(PORT_STATUS_ADDR, 0, "PORT_STATUS after reset");
    reg_expect(SYMBOL_COUNT_ADDR, 0, "SYMBOL_COUNT after reset");
    reg_expect(READOUT_COUNT_ADDR, 0, "READOUT_COUNT after reset");

    // read-only and unlisted top addresses
    reg_write(ID_ADDR, 32'h1234_5678);
    reg_expect(ID_ADDR, ID_VALUE, "ID after a write");
    reg_write(GRID_STATUS_ADDR, 32'hFFFF_FFFF);
    reg_write(SYMBOL_COUNT_ADDR, 32'hFFFF_FFFF);
    reg_write(READOUT_COUNT_ADDR, 32'hFFFF_FFFF);
    reg_write(PORT_STATUS_ADDR, 32'hFFFF_FFFF);
    reg_expect(SYMBOL_COUNT_ADDR, 0, "SYMBOL_COUNT after a write");
    reg_expect(READOUT_COUNT_ADDR, 0, "READOUT_COUNT after a write");
    reg_expect(PORT_STATUS_ADDR, 0, "PORT_STATUS after writing ones");
    top_unlisted = '{12'h005, 12'h0FF, 12'h080, 12'h200, 12'h7FF, 12'h4A0};
    foreach (top_unlisted[index]) begin
      reg_write(top_unlisted[index], 32'hA5A5_5A5A);
      reg_expect(top_unlisted[index], 0, $sformatf("unlisted address %h", top_unlisted[index]));
    end
    reg_write(12'h104, 32'h0001_10F0);
    reg_expect(12'h104, 0, "broadcast window read");
    reg_expect(12'h100, 0, "broadcast window read");

    // reset values of every lane
    for (int lane = 0; lane < 8; lane++) begin
      reg_expect(lane_address(lane, LANE_STATUS), 32'h1, $sformatf("lane %0d LANE_STATUS after reset", lane));
      reg_expect(lane_address(lane, BLOCK_COUNT), 0, $sformatf("lane %0d BLOCK_COUNT after reset", lane));
      reg_expect(descriptor_address(lane, lane, lane % 3), 0, $sformatf("lane %0d descriptor after reset", lane));
    end
    for (int d = 0; d < 8; d++)
      for (int word = 0; word < 3; word++)
        reg_expect(descriptor_address(0, d, word), 0, "lane 0 descriptor after reset");

    // the broadcast write above reached every staging register
    for (int lane = 0; lane < 8; lane++) begin
      reg_expect(lane_address(lane, STAGE0), 32'h0001_10F0, $sformatf("lane %0d STAGE0 after broadcast", lane));
      reg_expect(lane_address(lane, STAGE1), 0, $sformatf("lane %0d STAGE1 after reset", lane));
    end
    reg_expect(lane_address(5, STAGE2), 0, "STAGE2 after reset");

    // staging registers: field masks, commit of one descriptor
    reg_write(lane_address(2, STAGE0), 32'hFFFF_FFFF);
    reg_write(lane_address(2, STAGE1), 32'hFFFF_FFFF);
    reg_write(lane_address(2, STAGE2), 32'hFFFF_FFFF);
    reg_expect(lane_address(2, STAGE0), 32'h0001_33FF, "STAGE0 field mask");
    reg_expect(lane_address(2, STAGE1), 32'h0FFF_0FFF, "STAGE1 field mask");
    reg_expect(lane_address(2, STAGE2), 32'h0000_7FFF, "STAGE2 field mask");
    reg_write(lane_address(2, COMMIT), 32'hFFFF_FFFD);
    reg_expect(descriptor_address(2, 5, 0), 32'h0001_33FF, "descriptor 5 word 0 after commit");
    reg_expect(descriptor_address(2, 5, 1), 32'h0FFF_0FFF, "descriptor 5 word 1 after commit");
    reg_expect(descriptor_address(2, 5, 2), 32'h0000_7FFF, "descriptor 5 word 2 after commit");
    reg_expect(descriptor_address(2, 4, 2), 0, "descriptor 4 untouched by a commit of 5");
    reg_expect(descriptor_address(2, 6, 0), 0, "descriptor 6 untouched by a commit of 5");
    reg_expect(lane_address(2, COMMIT), 0, "COMMIT reads zero");

    // a different descriptor in every lane window
    for (int lane = 0; lane < 8; lane++) begin
      value = make_descriptor(12 * (lane + 1), lane % 4, lane % 2, 300 * lane + 7, 4095 - 3 * lane, 17 * lane,
                              lane + 1);
      program_descriptor(lane, lane, value);
    end
    for (int lane = 0; lane < 8; lane++) begin
      value = descriptor[lane][lane];
      reg_expect(lane_address(lane, STAGE0), stage0_word(value), $sformatf("lane %0d STAGE0", lane));
      reg_expect(lane_address(lane, STAGE1), stage1_word(value), $sformatf("lane %0d STAGE1", lane));
      reg_expect(lane_address(lane, STAGE2), stage2_word(value), $sformatf("lane %0d STAGE2", lane));
      reg_expect(descriptor_address(lane, lane, 0), stage0_word(value), $sformatf("lane %0d descriptor word 0", lane));
      reg_expect(descriptor_address(lane, lane, 1), stage1_word(value), $sformatf("lane %0d descriptor word 1", lane));
      reg_expect(descriptor_address(lane, lane, 2), stage2_word(value), $sformatf("lane %0d descriptor word 2", lane));
      reg_expect(descriptor_address(lane, (lane + 1) % 8, 1), 0, $sformatf("lane %0d other descriptor", lane));
    end

    // read-only lane registers ignore writes, unlisted offsets read zero
    reg_write(descriptor_address(4, 4, 0), 32'hFFFF_FFFF);
    reg_expect(descriptor_address(4, 4, 0), stage0_word(descriptor[4][4]), "DESC after a write");
    reg_write(lane_address(4, EXPONENT + 4), 32'hFFFF_FFFF);
    reg_write(lane_address(4, BLOCK_COUNT), 32'hFFFF);
    reg_expect(lane_address(4, BLOCK_COUNT), 0, "BLOCK_COUNT after a write");
    reg_write(lane_address(4, LANE_STATUS), 32'hFFFF_FFFF);
    reg_expect(lane_address(4, LANE_STATUS), 32'h1, "LANE_STATUS after writing ones");
    lane_unlisted = '{8'h02, 8'h03, 8'h08, 8'h0F, 8'h13, 8'h2F, 8'h37, 8'h3B, 8'h80, 8'hFF};
    foreach (lane_unlisted[index]) begin
      reg_write(lane_address(6, lane_unlisted[index]), 32'hFFFF_FFFF);
      reg_expect(lane_address(6, lane_unlisted[index]), 0, $sformatf("unlisted lane offset %h",
                                                                     lane_unlisted[index]));
    end

    // twiddle address register: mask, data register, step and wrap
    reg_write(lane_address(3, TW_ADDR), 32'hFFFF_FFFF);
    reg_expect(lane_address(3, TW_ADDR), 32'h1FF, "TW_ADDR field mask");
    reg_write(lane_address(3, TW_DATA_LO), 32'hDEAD_BEEF);
    reg_expect(lane_address(3, TW_DATA_LO), 32'hDEAD_BEEF, "TW_DATA_LO read-back");
    reg_write(lane_address(3, TW_DATA_HI), 32'h0BAD_F00D);
    reg_expect(lane_address(3, TW_ADDR), 32'h100, "TW_ADDR after a store at 255 of table B");
    reg_expect(lane_address(3, TW_DATA_HI), 0, "TW_DATA_HI reads zero");
    reg_write(lane_address(3, TW_ADDR), 32'h0E0);
    reg_write(lane_address(3, TW_DATA_HI), 32'h0);
    reg_write(lane_address(3, TW_DATA_HI), 32'h0);
    reg_expect(lane_address(3, TW_ADDR), 32'h0E2, "TW_ADDR after two stores");
  endfunction

  task automatic run_registers();
    logic [31:0] data;
    descriptor_t value;
    int          small_region;
    longint      idle_cycles;
    longint      busy_cycles;

    load_library();
    small_region = region_find(12, 100);
    check_grid_status_idle("GRID_STATUS after reset");
    post_register_map();
    check_grid_status_idle("GRID_STATUS after writes to it");

    // traffic setup: 240-point region at word 0, one user per lane at 512 x lane
    program_region(BROADCAST, region_find(240, 0), 0);
    value = make_descriptor(240, 0, 1, 0, 0, 0, 1);
    reg_write(12'h104, stage0_word(value));
    reg_write(12'h106, stage2_word(value));
    for (int lane = 0; lane < 8; lane++) begin
      staging[lane] = value;
      staging[lane].start = 512 * lane;
      reg_write(lane_address(lane, STAGE1), stage1_word(staging[lane]));
      commit(lane, 0);
    end
    reg_write(lane_address(5, TW_ADDR), 100);
    reg_write(lane_address(5, TW_DATA_LO), table_a_word[region_offset[small_region]][31:0]);
    reg_write(lane_address(3, TW_ADDR), 32'h0E2);
    reg_write(lane_address(3, TW_DATA_HI), 32'h0);
    host_sync();
    idle_cycles = access_ack_cycle - access_raise_cycle;
    reg_expect(lane_address(3, TW_ADDR), 32'h0E3, "TW_ADDR after a store while idle");
    host_sync();

    // symbol 0: one 240-point block per lane; no request yet
    request_mode = REQ_OFF;
    last_sample_cycle[3] = -1;
    last_sample_cycle[5] = -1;
    for (int lane = 0; lane < 8; lane++)
      queue_block(lane, 0, 0, block_find(240, 0, lane % 6), 1'b1);
    symbol_done();

    // ENGINE_BUSY on lane 3, then a twiddle store on lane 5 while its engine runs
    while (last_sample_cycle[3] < 0 || last_sample_cycle[5] < 0) @(posedge clk);
    reg_expect(lane_address(3, LANE_STATUS), 32'h5, "lane 3 LANE_STATUS while transforming");
    reg_write(lane_address(5, TW_DATA_HI), table_a_word[region_offset[small_region]][63:32]);
    host_sync();
    busy_cycles = access_ack_cycle - access_raise_cycle;
    note($sformatf("twiddle store acknowledged %0d cycles after its request while the engine runs, %0d when idle",
                   busy_cycles, idle_cycles));
    program_region_tail(5, small_region, 100);
    host_sync();

    // GRID_STATUS through complete, both complete, reading and free
    while (grid_avail !== 1'b1) @(posedge clk);
    reg_read(GRID_STATUS_ADDR, data);
    if (data !== 32'h12 && data !== 32'h16)
      fail($sformatf("GRID_STATUS %h with symbol 0 complete, expected 12 or 16", data));
    program_descriptor(5, 2, make_descriptor(12, 1, 1, 512 * 5 + 300, 0, 100, 1));
    host_sync();
    queue_block(5, 2, 0, block_find(12, 100, 0), 1'b1);
    for (int lane = 0; lane < 8; lane++)
      if (lane != 5)
        queue_empty(lane, lane, 1'b1);
    symbol_done();
    poll_symbol_count(2);
    reg_expect(GRID_STATUS_ADDR, 32'h1A, "GRID_STATUS with two symbols complete");
    reg_expect(lane_address(3, LANE_STATUS), 32'h1, "lane 3 LANE_STATUS idle");
    host_sync();
    request_pulse = 1'b1;
    while (!reading) @(posedge clk);
    request_pulse = 1'b0;
    reg_expect(GRID_STATUS_ADDR, 32'h1B, "GRID_STATUS while buffer 0 is read");
    host_sync();
    while (symbols_read < 1) @(posedge clk);
    wait_cycles(40);
    reg_read(GRID_STATUS_ADDR, data);
    if (data !== 32'h18 && data !== 32'h19)
      fail($sformatf("GRID_STATUS %h after reading buffer 0, expected 18 or 19", data));
    reg_expect(READOUT_COUNT_ADDR, 1, "READOUT_COUNT after one readout");
    host_sync();
    request_mode = REQ_ALWAYS;
    wait_all_read(20000);

    // BLOCK_ERROR: disabled descriptor on lane 6, then write-one-to-clear
    queue_discarded(6, 7, 1'b1, 1'b0, 240, block_find(240, 0, 0));
    for (int lane = 0; lane < 8; lane++)
      if (lane != 6)
        queue_empty(lane, 0, 1'b1);
    symbol_done();
    wait_all_read(20000);
    reg_expect(lane_address(6, LANE_STATUS), 32'h3, "lane 6 BLOCK_ERROR after a discarded block");
    reg_expect(lane_address(5, LANE_STATUS), 32'h1, "lane 5 LANE_STATUS without an error");
    reg_write(lane_address(6, LANE_STATUS), 32'hFFFF_FFFD);
    reg_expect(lane_address(6, LANE_STATUS), 32'h3, "BLOCK_ERROR after writing zero to it");
    reg_write(lane_address(6, LANE_STATUS), 32'h2);
    expect_block_error[6] = 1'b0;
    reg_expect(lane_address(6, LANE_STATUS), 32'h1, "BLOCK_ERROR after writing one to it");
    check_quiet_status(1'b1);
    broadcast_store_reset(small_region);
  endtask

  // A broadcast store to word 100 of table A waits in lane 2, whose engine runs a
  // 240-point block, while the idle lanes perform it at once. A core reset then
  // cuts it. The store carries a wrong value, so a lane that keeps it or performs
  // it late no longer matches the model after the host has restored the region.
  localparam int HELD_STORE_CYCLES = 150;

  task automatic broadcast_store_reset(int small_region);
    bit          aborted;
    descriptor_t value;

    request_mode = REQ_OFF;
    reg_write(lane_address(BROADCAST, TW_ADDR), 32'd100);
    reg_write(lane_address(BROADCAST, TW_DATA_LO), 32'hDEAD_BEEF);
    host_sync();
    last_sample_cycle[2] = -1;
    queue_block(2, 0, 0, block_find(240, 0, 1), 1'b1);
    for (int lane = 0; lane < 8; lane++)
      if (lane != 2)
        queue_empty(lane, lane, 1'b1);
    symbol_done();
    while (last_sample_cycle[2] < 0) @(posedge clk);
    reg_raise(1'b1, lane_address(BROADCAST, TW_DATA_HI), 32'h0BAD_CAFE);
    host_sync();
    while (cycle < access_raise_cycle + HELD_STORE_CYCLES) begin
      @(posedge clk);
      if (reg_ack !== 1'b0)
        fail("bench: the broadcast twiddle store was acknowledged before the core reset, so it never waited");
    end
    core_reset(12);
    reg_finish("broadcast twiddle store held at the core reset");
    host_sync();
    read_aborted(aborted);
    note($sformatf("broadcast twiddle store %0s by the core reset, acknowledged %0d cycles after rst_n rose",
                   aborted ? "aborted" : "not aborted", access_ack_cycle - rise_cycle));
    if (aborted && (access_ack_cycle <= rise_cycle) != (inject == "abort_order"))
      fail("aborted broadcast twiddle store acknowledged before the core reset ended");

    // both twiddle registers cleared in every lane
    for (int lane = 0; lane < 8; lane++) begin
      reg_expect(lane_address(lane, TW_ADDR), 0, $sformatf("lane %0d TW_ADDR after the core reset", lane));
      reg_expect(lane_address(lane, TW_DATA_LO), inject == "twiddle_clear" ? 32'hDEAD_BEEF : 0,
                 $sformatf("lane %0d TW_DATA_LO after the core reset", lane));
    end
    host_sync();
    wait_clear();

    // The region is written again. To show that lane 5 stored the wrong word,
    // +inject=no_rewrite leaves lane 5 out.
    if (inject == "no_rewrite") begin
      for (int lane = 0; lane < 8; lane++)
        if (lane != 5)
          program_region(lane, small_region, 100);
    end else begin
      program_region(BROADCAST, small_region, 100);
    end

    // a 12-point user in every lane, and lane 2's 240-point user again
    value = make_descriptor(12, 0, 1, 0, 0, 100, 1);
    reg_write(lane_address(BROADCAST, STAGE0), stage0_word(value));
    reg_write(lane_address(BROADCAST, STAGE2), stage2_word(value));
    for (int lane = 0; lane < 8; lane++) begin
      staging[lane] = value;
      staging[lane].start = 512 * lane + 300;
      reg_write(lane_address(lane, STAGE1), stage1_word(staging[lane]));
      commit(lane, 1);
    end
    program_descriptor(2, 0, make_descriptor(240, 0, 1, 1024, 0, 0, 1));
    host_sync();
    queue_block(2, 0, 0, block_find(240, 0, 4), 1'b0);
    for (int lane = 0; lane < 8; lane++)
      queue_block(lane, 1, 0, block_find(12, 100, 40 + lane), 1'b1);
    symbol_done();
    request_mode = REQ_ALWAYS;
    wait_all_read(20000);
    check_quiet_status(1'b1);
  endtask

  // ==========================================================================
  // Run: commit atomicity while 12-point blocks stream
  // ==========================================================================

  // Every lane and descriptor owns 64 subcarriers. State A is comb 1 at the
  // bottom, state B comb 4 with a hop of one higher up, so the two never meet.
  function automatic descriptor_t commit_state(int lane, int d, bit second);
    int base = 64 * (8 * lane + d);
    if (second)
      return make_descriptor(12, 2, 1, base + 16, 1, 100, 1);
    return make_descriptor(12, 0, 1, base, 0, 100, 1);
  endfunction

  int commit_variant = 0;

  function automatic void queue_commit_symbol();
    for (int lane = 0; lane < 8; lane++)
      for (int d = 0; d < 8; d++) begin
        int block = block_find(12, 100, commit_variant % 64);
        commit_variant++;
        queue_block(lane, d, $urandom_range(1), block, d == 7);
        place_first[place_first.size() - 1]   = commit_state(lane, d, 0);
        place_second[place_second.size() - 1] = commit_state(lane, d, 1);
        place_either[place_either.size() - 1] = 1'b1;
      end
    symbol_done();
  endfunction

  localparam int COMMIT_SYMBOLS = 22;

  task automatic run_commit();
    load_library();
    program_region(BROADCAST, region_find(12, 100), 100);
    reg_write(12'h104, stage0_word(commit_state(0, 0, 0)));
    reg_write(12'h106, stage2_word(commit_state(0, 0, 0)));
    for (int d = 0; d < 8; d++) begin
      for (int lane = 0; lane < 8; lane++)
        reg_write(lane_address(lane, STAGE1), stage1_word(commit_state(lane, d, 0)));
      reg_write(12'h107, d);
      for (int lane = 0; lane < 8; lane++) begin
        descriptor[lane][d] = commit_state(lane, d, 0);
        commit_request_cycle[lane][d] = 64'h7FFF_FFFF_FFFF_FFFF;
        commit_ack_cycle[lane][d]     = 64'h7FFF_FFFF_FFFF_FFFF;
      end
    end
    host_sync();

    // streams keep up to three symbols queued ahead of the readout
    request_mode = REQ_ALWAYS;
    gap_percent  = 5;
    fork
      begin
        for (int symbol = 0; symbol < COMMIT_SYMBOLS; symbol++) begin
          while (symbols_queued - symbols_read >= 3) @(posedge clk);
          queue_commit_symbol();
        end
      end
    join_none

    // comb and hop of every lane first, then each lane's start, then one broadcast commit
    wait_cycles(800);
    for (int d = 0; d < 8; d++) begin
      reg_write(12'h104, stage0_word(commit_state(0, d, 1)));
      for (int lane = 0; lane < 8; lane++)
        reg_write(lane_address(lane, STAGE1), stage1_word(commit_state(lane, d, 1)));
      reg_raise(1'b1, 12'h107, d);
      host_sync();
      for (int lane = 0; lane < 8; lane++)
        commit_request_cycle[lane][d] = access_raise_cycle;
      reg_finish("commit");
      host_sync();
      for (int lane = 0; lane < 8; lane++) begin
        commit_ack_cycle[lane][d] = access_ack_cycle;
        descriptor[lane][d] = commit_state(lane, d, 1);
      end
    end
    while (symbols_queued < COMMIT_SYMBOLS) @(posedge clk);
    wait_all_read(20000);
    for (int lane = 0; lane < 8; lane += 7)
      for (int d = 0; d < 8; d += 3) begin
        reg_expect(descriptor_address(lane, d, 0), stage0_word(commit_state(lane, d, 1)), "committed word 0");
        reg_expect(descriptor_address(lane, d, 1), stage1_word(commit_state(lane, d, 1)), "committed word 1");
        reg_expect(descriptor_address(lane, d, 2), stage2_word(commit_state(lane, d, 1)), "committed word 2");
      end
    check_quiet_status(1'b0);
  endtask

  // ==========================================================================
  // Run: discarded blocks
  // ==========================================================================

  function automatic void queue_error_symbols();
    int block = block_find(12, 100, 0);

    // symbol 0: every kind of discarded block, each closing its lane's symbol
    queue_lane_user(0, 1, 0);
    queue_discarded(0, 0, 1, 0, 11, block);
    queue_lane_user(1, 2, 0);
    queue_discarded(1, 1, 1, 0, 13, block);
    queue_discarded(2, 5, 1, 0, 12, block);
    queue_discarded(3, 6, 1, 0, 100, block);
    queue_discarded(4, 0, 1, 1, 12, block);
    queue_lane_user(5, 3, 1);
    queue_discarded(6, 7, 1, 0, 1023, block);
    queue_discarded(7, 3, 1, 0, 0, block);
    symbol_done();

    // symbol 1: an error in mid-symbol, with users before and after it
    for (int lane = 0; lane < 8; lane++) begin
      queue_lane_user(lane, 4 + lane, lane == 5);
      if (lane != 5) begin
        queue_discarded(lane, lane % 4, 0, 0, lane == 0 ? 1 : lane % 2 ? 36 : 7, block);
        queue_block(lane, 4, 0, block_find(12, 100, 12 + lane), 1'b1);
      end
    end
    symbol_done();

    // symbol 2: unaffected traffic
    for (int lane = 0; lane < 8; lane++)
      queue_lane_user(lane, 20 + lane, 1);
    symbol_done();

    // symbol 3: an empty header followed by exactly N samples on every lane,
    // which a lane that ignores the empty bit would transform and map
    for (int lane = 0; lane < 8; lane++) begin
      queue_discarded(lane, lane % 4, 0, 1, 12, block_find(12, 100, 30 + lane));
      if (inject == "empty_block")
        expect_block_count[lane]++;
      queue_lane_user(lane, 40 + lane, 1);
    end
    symbol_done();
  endfunction

  task automatic run_errors();
    load_library();
    program_region(BROADCAST, region_find(12, 100), 100);
    broadcast_descriptors(12, 100, 40);
    reg_write(12'h104, stage0_word(make_descriptor(12, 0, 1, 0, 0, 100, 1)));
    reg_write(12'h106, stage2_word(make_descriptor(12, 0, 1, 0, 0, 100, 1)));
    for (int lane = 0; lane < 8; lane++) begin
      staging[lane] = make_descriptor(12, 0, 1, 2560 + 64 * lane, 0, 100, 1);
      reg_write(lane_address(lane, STAGE1), stage1_word(staging[lane]));
      commit(lane, 4);
    end
    program_descriptor(BROADCAST, 5, make_descriptor(12, 0, 0, 3200, 0, 100, 1));
    program_descriptor(BROADCAST, 6, make_descriptor(100, 0, 1, 3300, 0, 100, 1));
    program_descriptor(BROADCAST, 7, make_descriptor(1023, 0, 1, 3500, 0, 100, 1));
    host_sync();
    request_mode = REQ_RANDOM;
    gap_percent  = 25;
    queue_error_symbols();
    wait_all_read(20000);
    check_quiet_status(1'b1);
    for (int lane = 0; lane < 8; lane++)
      if (expect_block_error[lane]) begin
        reg_write(lane_address(lane, LANE_STATUS), 32'h2);
        expect_block_error[lane] = 1'b0;
      end
    for (int lane = 0; lane < 8; lane++)
      reg_expect(lane_address(lane, LANE_STATUS), 32'h1, $sformatf("lane %0d BLOCK_ERROR cleared", lane));
  endtask

  // ==========================================================================
  // Run: grid double buffer against slow requests
  // ==========================================================================

  // Lane 3 descriptors 4 to 7 hold eight 12-point users between subcarriers 3100
  // and 3227, two slots each.
  localparam int SHIFT_BLOCKS = 8;
  localparam int SHIFT_FIRST  = 64;

  function automatic void queue_shift_blocks();
    for (int index = 0; index < SHIFT_BLOCKS; index++)
      queue_block(3, 4 + index / 2, index % 2, block_find(12, 100, SHIFT_FIRST + index), index == SHIFT_BLOCKS - 1);
  endfunction

  task automatic run_buffers();
    logic [31:0] data;
    load_library();
    program_region(BROADCAST, region_find(12, 100), 100);
    broadcast_descriptors(12, 100, 1000);
    for (int d = 4; d < 8; d++)
      program_descriptor(3, d, make_descriptor(12, 0, 1, 3100 + 32 * (d - 4), 16, 100, 1));
    host_sync();
    request_mode = REQ_OFF;
    gap_percent  = 10;

    // a request with nothing complete is ignored
    request_pulse = 1'b1;
    wait_cycles(30);
    request_pulse = 1'b0;

    // small, empty, small, empty, small, small. Symbols 2 and 4 wait for a
    // buffer while lane 3 transforms tiny and full-scale blocks in turn, after
    // a full-scale block in symbol 2 and from a tiny one in symbol 4.
    for (int symbol = 0; symbol < 6; symbol++) begin
      for (int lane = 0; lane < 8; lane++)
        if (symbol == 1 || symbol == 3) begin
          queue_empty(lane, lane, 1'b1);
        end else if (lane == 3 && symbol == 2) begin
          queue_lane_user(lane, 8 * symbol + lane, 1'b0);
          queue_shift_blocks();
        end else if (lane == 3 && symbol == 4) begin
          queue_shift_blocks();
        end else begin
          queue_lane_user(lane, 8 * symbol + lane, 1'b1);
        end
      symbol_done();
    end
    while (grid_avail !== 1'b1) @(posedge clk);
    poll_symbol_count(2);
    wait_cycles(1500);
    reg_expect(GRID_STATUS_ADDR, 32'h1A, "GRID_STATUS with both buffers complete");
    reg_expect(SYMBOL_COUNT_ADDR, 2, "SYMBOL_COUNT while both buffers wait");
    reg_read(lane_address(3, BLOCK_COUNT), data);
    note($sformatf("lane 3 BLOCK_COUNT %0d while its symbol 2 waits for a buffer", data));

    // slow requests; odd readouts see the request held through their first 300 cycles
    for (int readout = 0; readout < 6; readout++) begin
      while (grid_avail !== 1'b1) @(posedge clk);
      wait_cycles($urandom_range(600, 100));
      request_pulse = 1'b1;
      while (!reading) @(posedge clk);
      request_pulse = readout % 2 == 1;
      wait_cycles(200);
      request_pulse = 1'b1;
      wait_cycles(100);
      request_pulse = 1'b0;
      while (symbols_read <= readout) @(posedge clk);
    end
    wait_all_read(20000);
    check_quiet_status(1'b1);
  endtask

  // ==========================================================================
  // Run: core reset alone
  // ==========================================================================

  function automatic void queue_reset_symbols(int count, int variant);
    for (int symbol = 0; symbol < count; symbol++) begin
      for (int lane = 0; lane < 8; lane++)
        queue_lane_user(lane, (variant + 8 * symbol + lane) % 24, 1'b1);
      symbol_done();
    end
  endfunction

  // new descriptors after a reset, then traffic
  task automatic reset_traffic(int first_start, int count, int variant);
    broadcast_descriptors(48, 200, first_start);
    host_sync();
    queue_reset_symbols(count, variant);
  endtask

  // a readout under way while some stream still has beats to offer
  task automatic wait_mid_traffic();
    longint start = cycle;
    while (!(reading && word_index > 100 && sym_valid != 0)) begin
      @(posedge clk);
      if (cycle - start > 20000)
        fail("bench: traffic ended before the reset point");
    end
  endtask

  function automatic void post_after_core_reset(string label);
    reg_expect(SYMBOL_COUNT_ADDR, 0, {label, ": SYMBOL_COUNT after the core reset"});
    reg_expect(READOUT_COUNT_ADDR, 0, {label, ": READOUT_COUNT after the core reset"});
    reg_expect(lane_address(2, STAGE1), 0, {label, ": STAGE1 after the core reset"});
    reg_expect(descriptor_address(5, 0, 1), 0, {label, ": descriptor 0 after the core reset"});
    reg_expect(descriptor_address(7, 3, 0), 0, {label, ": descriptor 3 after the core reset"});
    reg_expect(lane_address(1, BLOCK_COUNT), 0, {label, ": BLOCK_COUNT after the core reset"});
  endfunction

  // Raise an access, then pull the core reset a given number of cycles later
  task automatic reset_under_access(logic write, logic [11:0] address, logic [31:0] data, int offset,
                                    int low_cycles);
    reg_raise(write, address, data);
    while (host_done < host_posted) @(negedge clk);
    while (cycle < access_raise_cycle + offset) @(negedge clk);
    core_reset(low_cycles);
  endtask

  task automatic read_aborted(output bit aborted);
    logic [31:0] data;
    reg_read(PORT_STATUS_ADDR, data);
    if (data !== 0 && data !== 1)
      fail($sformatf("PORT_STATUS %h", data));
    aborted = data[0];
    if (aborted) begin
      reg_write(PORT_STATUS_ADDR, 0);
      reg_expect(PORT_STATUS_ADDR, 1, "ABORTED after writing zero to it");
      reg_write(PORT_STATUS_ADDR, 1);
      reg_expect(PORT_STATUS_ADDR, 0, "ABORTED after writing one to it");
    end
  endtask

  task automatic run_core_reset();
    logic [31:0] data;
    logic [31:0] tw_address;
    bit          aborted;
    int          cut_block;
    descriptor_t cut_value;

    load_library();
    program_region(BROADCAST, region_find(48, 200), 200);
    request_mode = REQ_ALWAYS;
    gap_percent  = 10;

    // reset 1: 40 cycles in mid-traffic with a read of ID in flight; the read is
    // either aborted (zero, ABORTED set) or performed (ID, ABORTED clear)
    reset_traffic(0, 6, 0);
    wait_mid_traffic();
    reset_under_access(1'b0, ID_ADDR, 0, 8, 40);
    reg_finish("read in flight at the core reset");
    host_sync();
    data = host_data;
    read_aborted(aborted);
    note($sformatf("reset 1: read in flight %0s", aborted ? "aborted" : "performed"));
    if (aborted ? data !== 0 : data !== ID_VALUE)
      fail($sformatf("read in flight at the core reset returned %h with ABORTED %0d", data, aborted));
    post_after_core_reset("reset 1");
    host_sync();
    wait_clear();

    // the tables survive: only descriptors are written again, at other places
    reset_traffic(256, 3, 5);
    wait_all_read(20000);
    check_quiet_status(1'b1);

    // reset 2: four cycles in a twiddle burst with a store in flight. TW_ADDR is
    // cleared, so it reads 1 only if the store waited and was performed after.
    reset_traffic(128, 6, 9);
    reg_write(lane_address(4, TW_ADDR), 32'h0F0);
    reg_write(lane_address(4, TW_DATA_LO), 32'h1111_2222);
    reg_write(lane_address(4, TW_DATA_HI), 32'h3333_4444);
    reg_write(lane_address(4, TW_DATA_LO), 32'h5555_6666);
    host_sync();
    wait_mid_traffic();
    reset_under_access(1'b1, lane_address(4, TW_DATA_HI), 32'h7777_8888, 8, RESET_MIN);
    reg_finish("twiddle store in flight at the core reset");
    reg_read(lane_address(4, TW_ADDR), tw_address);
    read_aborted(aborted);
    note($sformatf("reset 2: twiddle store in flight %0s, TW_ADDR %h", aborted ? "aborted" : "not aborted",
                   tw_address));
    if (aborted ? tw_address !== 0 : tw_address !== 0 && tw_address !== 1)
      fail($sformatf("TW_ADDR %h after a core reset during a store, ABORTED %0d", tw_address, aborted));
    post_after_core_reset("reset 2");
    host_sync();
    wait_clear();

    // reset 3: nothing in flight, an access in the first cycle after the reset
    reset_traffic(64, 4, 13);
    reg_write(lane_address(4, TW_ADDR), 32'h037);
    reg_write(lane_address(4, TW_DATA_LO), 32'h1234_5678);
    host_sync();
    wait_mid_traffic();
    core_reset_assert();
    repeat (19) @(negedge clk);
    core_reset_release();
    reg_we   <= 1'b0;
    reg_addr <= lane_address(0, LANE_STATUS);
    reg_req  <= 1'b1;
    post(HOST_FINISH, 1'b0, '0, '0, 1'b1, 32'h0, "LANE_STATUS in the first cycle after the core reset");
    host_sync();
    reg_read(GRID_STATUS_ADDR, data);
    if (data !== 32'h0 && data !== 32'h1 && data !== 32'h4 && data !== 32'h5)
      fail($sformatf("GRID_STATUS %h while the grid is cleared, expected lanes not ready and no symbol", data));
    reg_expect(lane_address(4, TW_ADDR), 0, "TW_ADDR after a core reset");
    reg_expect(lane_address(4, TW_DATA_LO), 0, "TW_DATA_LO after a core reset");
    reg_expect(PORT_STATUS_ADDR, 0, "ABORTED after a reset with no access in flight");
    host_sync();
    wait_clear();
    check_grid_status_idle("GRID_STATUS after the grid is clear");

    // reset 4: an access that starts during the reset waits and is performed
    reset_traffic(320, 4, 17);
    wait_mid_traffic();
    core_reset_assert();
    repeat (3) @(posedge reg_clk);
    reg_raise(1'b1, lane_address(1, STAGE0), 32'h0001_000C);
    host_sync();
    repeat (6) @(posedge reg_clk);
    core_reset_release();
    reg_finish("write started during the core reset");
    reg_expect(lane_address(1, STAGE0), 32'h0001_000C, "write started during the core reset");
    reg_expect(PORT_STATUS_ADDR, 0, "ABORTED after an access that waited for the reset");
    post_after_core_reset("reset 4");
    host_sync();
    wait_clear();

    // reset 5: four cycles with a staging write in flight, which never lands after an abort
    reset_traffic(192, 6, 2);
    wait_mid_traffic();
    reset_under_access(1'b1, lane_address(2, STAGE1), 32'h0ABC_0DEF, 8, RESET_MIN);
    reg_finish("staging write in flight at the core reset");
    reg_read(lane_address(2, STAGE1), data);
    read_aborted(aborted);
    note($sformatf("reset 5: staging write in flight %0s, STAGE1 %h", aborted ? "aborted" : "not aborted", data));
    if (aborted ? data !== 0 : data !== 0 && data !== 32'h0ABC_0DEF)
      fail($sformatf("STAGE1 %h after a core reset during its write, ABORTED %0d", data, aborted));
    reg_expect(SYMBOL_COUNT_ADDR, 0, "reset 5: SYMBOL_COUNT after the core reset");
    reg_expect(descriptor_address(5, 0, 1), 0, "reset 5: descriptor 0 after the core reset");
    host_sync();
    wait_clear();

    // reset 6: in mid-readout, with the other buffer complete and a third symbol
    // waiting. Requests stay high through the reset and the clearing, and neither
    // buffer may be read again.
    request_mode = REQ_OFF;
    reset_traffic(200, 3, 21);
    poll_symbol_count(2);
    request_pulse = 1'b1;
    while (!(reading && word_index >= 256)) @(posedge clk);
    request_pulse = 1'b0;
    readout_grace = inject == "readout_grace" ? 1 : RESET_GRACE;
    cut_block = place_block[0];
    cut_value = place_first[0];
    core_reset(20);
    request_mode = REQ_ALWAYS;
    wait_clear();
    wait_cycles(400);
    if (cut_words < 256)
      fail($sformatf("bench: reset 6 came after word %0d, not in mid-readout", cut_words));
    note($sformatf("reset 6: readout cut after %0d words, last word %0d cycles after rst_n fell", cut_words,
                   cut_last_word < 0 ? 0 : cut_last_word - fall_cycle + 1));
    reg_expect(SYMBOL_COUNT_ADDR, 0, "reset 6: SYMBOL_COUNT after the core reset");
    reg_expect(READOUT_COUNT_ADDR, 0, "reset 6: READOUT_COUNT with requests held through the core reset");
    if (inject == "symbol_kept")
      reg_expect(GRID_STATUS_ADDR, 32'h1A, "reset 6: GRID_STATUS with both symbols kept");
    check_grid_status_idle("reset 6: GRID_STATUS after a core reset in mid-readout");
    readout_grace = RESET_GRACE;

    // First grids after the reset: every unoccupied subcarrier zero. Reset 6 placed
    // its users apart from these, so that a word of the lost symbol would show.
    reset_traffic(448, 3, 7);
    if (inject == "stale_grid") begin
      place_symbol.push_back(0);
      place_lane.push_back(0);
      place_desc.push_back(0);
      place_block.push_back(cut_block);
      place_slot.push_back(0);
      place_first.push_back(cut_value);
      place_second.push_back(cut_value);
      place_either.push_back(1'b0);
      place_offer.push_back(-1);
    end
    wait_all_read(20000);
    check_quiet_status(1'b1);
  endtask

  // ==========================================================================
  // Run: register port reset alone
  // ==========================================================================

  localparam int REGISTER_RESET_SYMBOLS = 12;

  task automatic run_register_reset();
    logic [31:0] data;
    logic [31:0] again;
    logic [31:0] address;
    int          delay;
    load_library();
    program_region(BROADCAST, region_find(48, 200), 200);
    request_mode    = REQ_RANDOM;
    request_percent = 30;
    gap_percent     = 10;

    // ABORTED set by a core reset under a read, so that the register reset can clear it
    data = 0;
    for (int offset = 1; offset <= 40 && data !== 1; offset++) begin
      reset_under_access(1'b0, ID_ADDR, 0, offset, 8);
      reg_finish("read in flight at the core reset");
      host_sync();
      again = host_data;
      reg_read(PORT_STATUS_ADDR, data);
      if (data === 1 ? again !== 0 : again !== ID_VALUE)
        fail($sformatf("read in flight at the core reset returned %h with PORT_STATUS %h", again, data));
      wait_clear();
    end
    if (data !== 1)
      fail("no read was aborted by a core reset, whatever its timing");
    broadcast_descriptors(48, 200, 0);
    host_sync();

    fork
      begin
        for (int symbol = 0; symbol < REGISTER_RESET_SYMBOLS; symbol++) begin
          while (symbols_queued - symbols_read >= 2) @(posedge clk);
          queue_reset_symbols(1, symbol);
        end
      end
    join_none

    // each trial cuts a twiddle store a different number of reg_clk cycles in
    for (int trial = 0; trial < 6; trial++) begin
      address = 32'h0C0 + 16 * trial;
      delay   = trial == 0 ? 0 : 2 * trial - 1;
      reg_write(lane_address(trial, TW_ADDR), address);
      reg_write(lane_address(trial, TW_DATA_LO), 32'hCAFE_0000 + trial);
      reg_raise(1'b1, lane_address(trial, TW_DATA_HI), 32'h0000_BEEF);
      host_sync();
      repeat (delay) @(negedge reg_clk);
      rst_reg_n = 1'b0;
      reg_req  <= 1'b0;
      repeat (8) @(posedge reg_clk);
      @(negedge reg_clk);
      rst_reg_n = 1'b1;

      // access in the first cycle after the reset
      reg_we   <= 1'b0;
      reg_addr <= lane_address(trial, TW_ADDR);
      reg_req  <= 1'b1;
      reg_finish("read in the first cycle after the register reset");
      host_sync();
      data = host_data;
      reg_read(lane_address(trial, TW_ADDR), again);
      if (data !== address && data !== address + 1)
        fail($sformatf("TW_ADDR %h after a register reset during a store at %h: performed twice or lost",
                       data, address));
      if (again !== data)
        fail($sformatf("TW_ADDR %h, then %h: the interrupted store was performed after the next access",
                       data, again));
      note($sformatf("register reset %0d reg_clk cycles into a store: performed %0d times", delay, data - address));
      if (trial == 0)
        reg_expect(PORT_STATUS_ADDR, 0, "ABORTED after the register reset");
    end

    // the core half kept its state
    for (int d = 0; d < 4; d++)
      reg_expect(descriptor_address(d + 2, d, 1), stage1_word(descriptor[d + 2][d]),
                 "descriptor after the register reset");
    host_sync();
    while (symbols_queued < REGISTER_RESET_SYMBOLS) @(posedge clk);
    wait_all_read(20000);
    check_quiet_status(1'b1);
  endtask

  // ==========================================================================
  // Run: core reset around the acknowledge of a register access
  // ==========================================================================

  localparam int          ACK_RESET_LONG  = 60;
  localparam longint      EDGE_MARGIN_PS  = 40;
  localparam longint      PHASE_MATCH_PS  = 30;
  localparam logic [11:0] ACK_RESET_STAGE = 12'hA05;
  localparam logic [31:0] ACK_RESET_VALUE = 32'h0ABC_0DEF;

  longint clk_rise_ps = 0;
  longint clk_fall_ps = 0;
  longint clk_step_ps = 1;
  longint reg_rise_ps = 0;

  // $realtime is copied to a real first, because Verilator drops its fraction
  // inside an expression.
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  always @(posedge clk) begin
    clk_step_ps = now_ps() - clk_rise_ps;
    clk_rise_ps = now_ps();
  end

  always @(negedge clk)
    clk_fall_ps = now_ps();

  always @(posedge reg_clk)
    reg_rise_ps = now_ps();

  // Both cases of a pair start on a falling reg_clk edge. The first is at least
  // EDGE_MARGIN_PS clear of the clk edges, both where the host drives reg_req
  // and at the rising reg_clk edge that takes it. The second has the same phase
  // of clk within PHASE_MATCH_PS, which is less than the margin, so both count
  // the same clk edges from reg_req to rst_n.
  task automatic wait_start_edge(longint match, output longint phase);
    bit     found = 0;
    longint take_ps;
    longint take_phase;
    longint drive_phase;
    while (!found) begin
      @(negedge reg_clk);
      take_ps     = 2 * now_ps() - reg_rise_ps;
      take_phase  = (take_ps - clk_rise_ps) % clk_step_ps;
      drive_phase = (now_ps() - clk_fall_ps) % clk_step_ps;
      if (match < 0)
        found = take_phase >= EDGE_MARGIN_PS && take_phase <= clk_step_ps - EDGE_MARGIN_PS &&
                drive_phase >= EDGE_MARGIN_PS && drive_phase <= clk_step_ps - EDGE_MARGIN_PS;
      else
        found = take_phase - match <= PHASE_MATCH_PS && match - take_phase <= PHASE_MATCH_PS;
    end
    phase = take_phase;
  endtask

  function automatic void raise_access(logic write, logic [11:0] address, logic [31:0] data);
    reg_we    <= write;
    reg_addr  <= address;
    reg_wdata <= data;
    reg_req   <= 1'b1;
    access_raise_cycle = cycle;
  endfunction

  function automatic string outcome_text(bit write, bit aborted);
    if (write)
      return aborted ? "ABORTED set" : "ABORTED clear";
    return aborted ? "zero with ABORTED set" : "ID with ABORTED clear";
  endfunction

  // The access under test starts at the caller's reg_clk edge, and rst_n falls
  // on the offset-th falling clk edge after it. The next access starts in the
  // first cycle after the reset, or once the port is free if it is still busy.
  task automatic ack_reset_case(bit write, int offset, int low_cycles, output bit aborted);
    logic [31:0] result;
    logic [31:0] after;
    logic [31:0] status;
    string       what;

    what = $sformatf("%0s, rst_n falling %0d clk cycles after reg_req, %0d cycles low", write ?
                     "write of lane 2 STAGE1" : "read of ID", offset, low_cycles);
    raise_access(write, write ? ACK_RESET_STAGE : ID_ADDR, write ? ACK_RESET_VALUE : 32'h0);
    reg_finish(what);
    repeat (offset - 1) @(negedge clk);
    core_reset(low_cycles);

    // first access after the reset
    if (host_done < host_posted)
      host_sync();
    result = host_data;
    raise_access(1'b0, write ? ACK_RESET_STAGE : ID_ADDR, 32'h0);
    post(HOST_FINISH, 1'b0, '0, '0, !write, ID_VALUE,
         {write ? "read of lane 2 STAGE1" : "read of ID", " after the core reset, ", what});
    host_sync();
    after = host_data;

    // outcome
    reg_read(PORT_STATUS_ADDR, status);
    if (status !== 0 && status !== 1)
      fail($sformatf("%s: PORT_STATUS %h", what, status));
    aborted = status[0];
    if (!write && (aborted ? result !== 0 : result !== ID_VALUE))
      fail($sformatf("%s: read %h with ABORTED %0d", what, result, aborted));
    if (write && (aborted ? after !== 0 : after !== 0 && after !== ACK_RESET_VALUE))
      fail($sformatf("%s: STAGE1 reads %h after the reset with ABORTED %0d", what, after, aborted));
    if (aborted) begin
      reg_write(PORT_STATUS_ADDR, 1);
      reg_expect(PORT_STATUS_ADDR, 0, "ABORTED after writing one to it");
      host_sync();
    end
  endtask

  // Offsets run from the first cycle of the access to two cycles after the
  // host sees reg_ack without a reset. Aborted offsets must form one run.
  task automatic sweep_ack_reset(bit write);
    string  what = write ? "write of lane 2 STAGE1" : "read of ID";
    longint phase;
    longint long_phase;
    int     latency;
    int     first_aborted = -1;
    int     last_aborted = -1;
    int     early_before;
    int     early_long = 0;
    bit     short_aborted;
    bit     long_aborted;

    // latency without a reset
    host_sync();
    wait_start_edge(-1, phase);
    raise_access(write, write ? ACK_RESET_STAGE : ID_ADDR, write ? ACK_RESET_VALUE : 32'h0);
    reg_finish({what, " without a reset"});
    host_sync();
    latency = int'(access_ack_cycle - access_raise_cycle);
    if (verbose)
      note($sformatf("%s: reg_ack seen %0d cycles after reg_req, phase %0d ps", what, latency, phase));

    for (int offset = 1; offset <= latency + 2; offset++) begin
      wait_start_edge(-1, phase);
      ack_reset_case(write, offset, RESET_MIN, short_aborted);
      early_before = early_acks;
      wait_start_edge(phase, long_phase);
      ack_reset_case(write, offset, ACK_RESET_LONG, long_aborted);
      early_long += early_acks - early_before;
      if (verbose)
        note($sformatf("%s, offset %0d at phases %0d and %0d ps: %0s, %0s", what, offset, phase, long_phase,
                       outcome_text(write, short_aborted), outcome_text(write, long_aborted)));
      if (short_aborted != long_aborted)
        fail($sformatf("%s, rst_n falling %0d clk cycles after reg_req: %0s after a %0d-cycle reset, %0s after a %0d-cycle one",
                       what, offset, outcome_text(write, short_aborted), RESET_MIN, outcome_text(write, long_aborted),
                       ACK_RESET_LONG));
      if (short_aborted) begin
        if (last_aborted >= 0 && last_aborted != offset - 1)
          fail($sformatf("%s: aborted with rst_n falling %0d and %0d clk cycles after reg_req, but not in between",
                         what, last_aborted, offset));
        if (first_aborted < 0)
          first_aborted = offset;
        last_aborted = offset;
      end
    end

    note($sformatf("%s: reg_ack seen %0d cycles after reg_req without a reset; with rst_n falling 1 to %0d cycles after it, aborted from %0d to %0d, reg_ack in the %0d-cycle reset at %0d offsets",
                   what, latency, latency + 2, first_aborted, last_aborted, ACK_RESET_LONG, early_long));
    if (first_aborted < 0)
      fail($sformatf("bench: no core reset aborted the %s, so the sweep missed the access in flight", what));
    if (early_long == 0)
      fail($sformatf("bench: no reg_ack of the %s rose in a core reset", what));
  endtask

  task automatic run_ack_reset();
    sweep_ack_reset(1'b0);
    sweep_ack_reset(1'b1);

    // traffic after the last reset
    wait_clear();
    program_region(BROADCAST, region_find(12, 100), 100);
    broadcast_descriptors(12, 100, 40);
    host_sync();
    request_mode = REQ_ALWAYS;
    for (int lane = 0; lane < 8; lane++)
      queue_lane_user(lane, lane, 1'b1);
    symbol_done();
    wait_all_read(20000);
    check_quiet_status(1'b1);
  endtask

  // ==========================================================================
  // Run: every lane, back-to-back 960-point blocks and held credits
  // ==========================================================================

  // A 960-point transform completes within 1,500 cycles of its last sample, so a
  // read of BLOCK_COUNT raised later than that must count the block.
  localparam int TRANSFORM_960_MAX = 1500;
  localparam int LANE_STAGGER      = 150;
  localparam int SMALL_WORD        = 121;

  // Once a block that was to be transformed has ended short, the lane no longer
  // withholds credits, although its engine stays busy for about 1,300 cycles.
  // The stream must then take RELEASE_BEATS more beats within RELEASE_WINDOW
  // cycles. The lane can take the next 12-point block before a header waits for
  // a buffer, so the limit is well below what it takes.
  localparam int RELEASE_WINDOW = 100;
  localparam int RELEASE_BEATS  = 8;

  int latency_checks = 0;
  int release_checks = 0;
  int watchers = 0;

  // One descriptor in every lane, from broadcast staging and each lane's own start
  function automatic void lane_descriptor(int d, descriptor_t value, int lane_step, int group_step);
    write_staging(BROADCAST, value);
    if (lane_step != 0 || group_step != 0)
      for (int lane = 0; lane < 8; lane++) begin
        staging[lane].start = value.start + lane_step * lane + group_step * (lane % 4);
        reg_write(lane_address(lane, STAGE1), stage1_word(staging[lane]));
      end
    commit(BROADCAST, d);
  endfunction

  task automatic watch_latency(int lane, int last_index, int count);
    longint last_cycle;
    while (last_accepted[lane] < last_index) @(posedge clk);
    last_cycle = last_sample_cycle[lane];
    while (cycle < last_cycle + TRANSFORM_960_MAX - (inject == "latency" ? 200 : 0)) @(posedge clk);
    reg_expect(lane_address(lane, BLOCK_COUNT), count,
               $sformatf("lane %0d BLOCK_COUNT %0d cycles after the last sample of back-to-back 960-point blocks",
                         lane, TRANSFORM_960_MAX));
    latency_checks++;
    watchers--;
  endtask

  task automatic watch_release(int lane, int last_index);
    int     taken;
    int     required = inject == "release" ? RELEASE_WINDOW : RELEASE_BEATS;
    longint last_cycle;
    while (last_accepted[lane] < last_index) @(posedge clk);
    last_cycle = last_sample_cycle[lane];
    taken      = beats_accepted[lane];
    while (cycle < last_cycle + RELEASE_WINDOW) @(posedge clk);
    taken = beats_accepted[lane] - taken;
    if (verbose)
      note($sformatf("lane %0d took %0d beats in the %0d cycles after a short block", lane, taken, RELEASE_WINDOW));
    if (taken < required)
      fail($sformatf("lane %0d took %0d beats in the %0d cycles after a short block ended, expected %0d or more",
                     lane, taken, RELEASE_WINDOW, required));
    release_checks++;
    watchers--;
  endtask

  // Two 960-point blocks on lanes 2p and 2p+1 of symbol p, through slot parity.
  // The lanes start 150 cycles apart, so that their BLOCK_COUNT reads do not queue.
  task automatic latency_symbols(int first);
    int last_index [8];
    int count [8];
    for (int symbol = first; symbol < first + 2; symbol++) begin
      for (int lane = 0; lane < 8; lane++)
        if (lane / 2 == symbol) begin
          queue_block(lane, 0, lane % 2, block_find(960, 0, lane % 4), 1'b0);
          queue_block(lane, 1, lane % 2, block_find(960, 0, (lane + 1) % 4), 1'b1);
          last_index[lane] = last_queued[lane];
          count[lane]      = expect_block_count[lane];
        end else begin
          queue_empty(lane, lane, 1'b1);
        end
      symbol_done();
    end
    for (int lane = 0; lane < 8; lane++)
      source_start[lane] = cycle + LANE_STAGGER * (lane % 4);
    for (int lane = 2 * first; lane < 2 * first + 4; lane++) begin
      watchers++;
      fork
        automatic int each = lane;
        watch_latency(each, last_index[each], count[each]);
      join_none
    end
    while (watchers > 0) @(posedge clk);
    wait_all_read(20000);
  endtask

  // A 960-point block, a 72-point header with 60 samples, and five 12-point
  // blocks on lanes 4q to 4q+3 of symbol q, eight blocks with final shifts 0
  // to 3 in turn across the lanes
  task automatic release_symbols();
    int last_index [8];
    for (int group = 0; group < 2; group++) begin
      for (int lane = 0; lane < 8; lane++)
        if (lane / 4 == group) begin
          queue_block(lane, lane % 4 / 2, lane % 2, block_find(960, 0, (lane + 2) % 4), 1'b0);
          queue_discarded(lane, 2, 0, 0, 60, block_find(72, SMALL_WORD, lane % 4));
          last_index[lane] = last_queued[lane];
          for (int index = 0; index < 5; index++)
            queue_block(lane, index == 4 ? 5 : 3 + index % 2, index / 2 % 2, block_find(12, 0, (index + lane) % 8),
                        index == 4);
        end else begin
          queue_empty(lane, lane, 1'b1);
        end
      symbol_done();
    end
    for (int lane = 0; lane < 8; lane++) begin
      watchers++;
      fork
        automatic int each = lane;
        watch_release(each, last_index[each]);
      join_none
    end
    while (watchers > 0) @(posedge clk);
    wait_all_read(20000);
  endtask

  task automatic run_lanes();
    load_vectors({cases, "/dftp_lanes.vec"});
    program_region(BROADCAST, region_find(960, 0), 0);
    program_region(BROADCAST, region_find(72, SMALL_WORD), SMALL_WORD);

    // d0 and d1 960 points, d2 72 points, d3 to d7 12 points on the 960-point region
    lane_descriptor(0, make_descriptor(960, 0, 1, 0, 1920, 0, 1), 0, 0);
    lane_descriptor(1, make_descriptor(960, 0, 1, 960, 1920, 0, 1), 0, 0);
    lane_descriptor(2, make_descriptor(72, 0, 1, 0, 576, SMALL_WORD, 1), 72, 0);
    lane_descriptor(3, make_descriptor(12, 0, 1, 3840, 24, 0, 80), 0, 64);
    lane_descriptor(4, make_descriptor(12, 0, 1, 3852, 24, 0, 80), 0, 64);
    lane_descriptor(5, make_descriptor(12, 0, 1, 3888, 24, 0, 80), 0, 64);
    for (int d = 6; d < 8; d++)
      lane_descriptor(d, make_descriptor(12, 0, 1, 1200 + 12 * (d - 6), 48, 0, 80), 96, 0);
    host_sync();
    request_mode = REQ_ALWAYS;
    gap_percent  = 0;

    latency_symbols(0);
    latency_symbols(2);
    post_quiet_status(1'b0);
    host_sync();
    release_symbols();

    // 72 points in both slots and 12-point blocks on every lane
    for (int lane = 0; lane < 8; lane++) begin
      queue_block(lane, 2, 0, block_find(72, SMALL_WORD, lane % 4), 1'b0);
      queue_block(lane, 6, 0, block_find(12, 0, lane % 8), 1'b0);
      queue_block(lane, 2, 1, block_find(72, SMALL_WORD, (lane + 1) % 4), 1'b0);
      queue_block(lane, 7, 1, block_find(12, 0, (lane + 1) % 8), 1'b1);
    end
    symbol_done();
    wait_all_read(20000);
    note($sformatf("%0d transform latency and %0d credit release checks", latency_checks, release_checks));
    check_quiet_status(1'b1);
    for (int lane = 0; lane < 8; lane++) begin
      reg_write(lane_address(lane, LANE_STATUS), 32'h2);
      expect_block_error[lane] = 1'b0;
    end
    post_quiet_status(1'b0);
  endtask

  // ==========================================================================
  // Watchdog and main sequence
  // ==========================================================================

  real watchdog_us = 400.0;

  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run '%s' still going after %0.0f us", test_name, watchdog_us));
  end

  string plan_file = "";
  int    plan_pending = 3;
  bit    run_go = 0;

  task automatic finish_run();
    host_sync();
    if (early_pending)
      fail("bench: the access acknowledged in a core reset was never judged by a read of PORT_STATUS");
    if (readouts_checked_total == 0)
      fail("no grid was read");
    $display("FIGURE readout_latency_cycles %0d", worst_latency);
    note($sformatf("%0d grids checked, worst readout latency %0d cycles, %0.1f us simulated",
                   readouts_checked_total, worst_latency, $realtime / 1000.0));
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "registers";
    void'($value$plusargs("cases=%s", cases));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("inject=%s", inject));
    for (int lane = 0; lane < 8; lane++) begin
      eos_accepted[lane]      = 0;
      last_sample_cycle[lane] = 0;
      last_queued[lane]       = 0;
      last_accepted[lane]     = 0;
      beats_accepted[lane]    = 0;
      source_start[lane]      = 0;
      plan_close[lane]        = 1'b0;
    end
    note($sformatf("run %s, clk %0.4f ns, reg_clk %0.2f ns", test_name, clk_period_ns, reg_period_ns));
    power_up();

    case (test_name)
      "sizes": begin
        request_mode = REQ_RANDOM;
        gap_percent  = 20;
        plan_file    = "dftp_sizes.vec";
      end
      "mapping": begin
        request_mode = REQ_RANDOM;
        gap_percent  = 20;
        plan_file    = "dftp_mapping.vec";
      end
      "contention": begin
        request_mode = REQ_ALWAYS;
        gap_percent  = 0;
        plan_file    = "dftp_contention.vec";
        plan_pending = 1;
      end
      "workload": begin
        request_mode = REQ_ALWAYS;
        gap_percent  = 0;
        plan_file    = "dftp_workload.vec";
        plan_pending = 4;
      end
      "registers", "commit", "errors", "buffers", "core_reset", "register_reset", "lanes": ;
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    void'($value$plusargs("gap=%d", gap_percent));
    run_go = 1'b1;
  end

  // one process per run keeps each compiled sequence small
  initial begin
    wait (run_go);
    if (plan_file != "") begin
      play_plan({cases, "/", plan_file}, plan_pending);
      check_quiet_status(1'b1);
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "registers") begin
      run_registers();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "commit") begin
      run_commit();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "errors") begin
      run_errors();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "buffers") begin
      run_buffers();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "core_reset") begin
      run_core_reset();
      run_ack_reset();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "register_reset") begin
      run_register_reset();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "lanes") begin
      run_lanes();
      finish_run();
    end
  end

endmodule
