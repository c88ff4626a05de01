// ----------------------------------------------------------------------------
// dftp_lane.sv : behavioral lane stand-in for the top unit test
// ----------------------------------------------------------------------------

// Test fixture only. It takes the place of the lane partition so that the
// top's own logic can be exercised, with the port timing of the real lane.
module dftp_lane #(
  parameter int QUEUE_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sym_valid,
  input  logic        sym_last,
  input  logic [31:0] sym_data,
  output logic        sym_credit,
  output logic        xbar_tx_valid,
  output logic [2:0]  xbar_tx_dest,
  output logic [41:0] xbar_tx_word,
  input  logic        xbar_tx_credit,
  input  logic        xbar_rx_valid,
  input  logic [41:0] xbar_rx_word,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        ctl_grant,
  input  logic        ctl_grant_buffer,
  output logic        ctl_eos,
  output logic        ctl_ready,
  input  logic        rdo_start,
  input  logic        rdo_buffer,
  output logic        rdo_valid,
  output logic [31:0] rdo_data,
  output logic        rdo_done,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  import tb_top_pkg::*;

  int lane;
  int unsigned cycle = 0;

  // The lane index is the digit after "u_lane" in the instance path
  initial begin
    string name;
    name = $sformatf("%m");
    lane = -1;
    for (int i = 0; i + 6 < name.len(); i++) begin
      if (name.substr(i, i + 5) == "u_lane") lane = name[i + 6] - "0";
    end
    if (lane < 0 || lane > 7) $fatal(1, "stand-in cannot find its lane index in %s", name);
  end

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(string message);
    standin_errors++;
    $display("STANDIN lane %0d cycle %0d: %s", lane, cycle, message);
  endtask

  // ---------------------------------------------------------------------------
  // Port registers and reset, as in the lane
  // ---------------------------------------------------------------------------

  logic        reset_input_n, lane_rst_n;
  logic        sym_valid_q, sym_last_q;
  logic [31:0] sym_data_q;
  logic        tx_credit_q, rx_valid_q;
  logic [41:0] rx_word_q;
  logic        cfg_req_q, cfg_we_q;
  logic [7:0]  cfg_addr_q;
  logic [31:0] cfg_wdata_q;
  logic        grant_q, grant_buffer_q, rdo_start_q, rdo_buffer_q;

  always @(posedge clk) begin
    reset_input_n  <= rst_n;
    lane_rst_n     <= reset_input_n | scan_mode;
    sym_valid_q    <= sym_valid;
    sym_last_q     <= sym_last;
    sym_data_q     <= sym_data;
    tx_credit_q    <= xbar_tx_credit;
    rx_valid_q     <= xbar_rx_valid;
    rx_word_q      <= xbar_rx_word;
    cfg_req_q      <= cfg_req;
    cfg_we_q       <= cfg_we;
    cfg_addr_q     <= cfg_addr;
    cfg_wdata_q    <= cfg_wdata;
    grant_q        <= ctl_grant;
    grant_buffer_q <= ctl_grant_buffer;
    rdo_start_q    <= rdo_start;
    rdo_buffer_q   <= rdo_buffer;
  end

  assign scan_out = 8'b0;

  // ---------------------------------------------------------------------------
  // Grid clearing after reset
  // ---------------------------------------------------------------------------

  int unsigned clear_count;

  always @(posedge clk) begin
    if (!lane_rst_n) begin
      clear_count <= 0;
      ctl_ready   <= 1'b0;
    end else if (clear_count < 40) begin
      clear_count <= clear_count + 1;
    end else begin
      ctl_ready <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Stream input queue with credits
  // ---------------------------------------------------------------------------

  logic [32:0] queue [$];
  int unsigned credits_owed;
  int unsigned beat_index;

  always @(posedge clk) begin
    logic pop;
    logic [32:0] expected;
    if (!lane_rst_n) begin
      queue.delete();
      credits_owed <= QUEUE_DEPTH;
      sym_credit   <= 1'b0;
      beat_index   <= 0;
    end else begin
      if (sym_valid_q) begin
        if (queue.size() >= QUEUE_DEPTH) fail("stream queue overflow");
        queue.push_back({sym_last_q, sym_data_q});
      end
      pop = (queue.size() != 0) && ($urandom_range(99) >= stream_stall_percent);
      if (pop) begin
        expected = beat(lane, beat_index);
        if (queue[0] !== expected) fail($sformatf("beat %0d is %h, expected %h", beat_index, queue[0], expected));
        void'(queue.pop_front());
        beat_index <= beat_index + 1;
        beats_received[lane]++;
      end
      if (ctl_ready && (pop || credits_owed != 0)) begin
        sym_credit   <= 1'b1;
        credits_owed <= credits_owed + 32'(pop) - 1;
      end else begin
        sym_credit   <= 1'b0;
        credits_owed <= credits_owed + 32'(pop);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Mapper: one grant held at a time, words issued on crossbar credits and
  // sent six cycles later, as through the mapper pipeline of the lane
  // ---------------------------------------------------------------------------

  localparam int ISSUE_DELAY = 5;

  logic        granted;
  logic        grid_buffer;
  int unsigned xbar_credits;
  int unsigned symbols_sent;
  int unsigned word_index;
  logic        pipe_valid [ISSUE_DELAY];
  logic        pipe_eos   [ISSUE_DELAY];
  logic [2:0]  pipe_dest  [ISSUE_DELAY];
  logic [25:0] pipe_word  [ISSUE_DELAY];

  always @(posedge clk) begin
    int unsigned s;
    logic        issue_valid;
    logic        issue_eos;
    logic [2:0]  issue_dest;
    logic [25:0] issue_word;
    issue_valid = 1'b0;
    issue_eos   = 1'b0;
    issue_dest  = '0;
    issue_word  = '0;
    if (!lane_rst_n) begin
      granted       <= 1'b0;
      xbar_credits  <= 0;
      symbols_sent  <= 0;
      word_index    <= 0;
      xbar_tx_valid <= 1'b0;
      ctl_eos       <= 1'b0;
      for (int i = 0; i < ISSUE_DELAY; i++) begin
        pipe_valid[i] <= 1'b0;
        pipe_eos[i]   <= 1'b0;
      end
    end else begin
      if (grant_q) begin
        if (granted) fail("grant while a grant is held");
        granted     <= 1'b1;
        grid_buffer <= grant_buffer_q;
      end
      if (granted && symbols_sent < symbols_to_send[lane]) begin
        if (word_index < words_per_symbol && xbar_credits != 0) begin
          s           = subcarrier(lane, word_index);
          issue_valid = 1'b1;
          issue_dest  = s[2:0];
          issue_word  = {grid_buffer, s[11:3], 4'(lane), 6'(symbols_sent), 6'(word_index)};
          issue_eos   = (word_index + 1 == words_per_symbol);
          word_index  <= word_index + 1;
        end
        if (word_index == words_per_symbol || words_per_symbol == 0) begin
          issue_eos    = (words_per_symbol == 0);
          granted      <= 1'b0;
          symbols_sent <= symbols_sent + 1;
          word_index   <= 0;
        end
      end
      xbar_credits <= xbar_credits + 32'(tx_credit_q) - 32'(issue_valid);
      if (xbar_credits > 10) fail("more crossbar credits than queue entries");

      pipe_valid[0] <= issue_valid;
      pipe_eos[0]   <= issue_eos;
      pipe_dest[0]  <= issue_dest;
      pipe_word[0]  <= issue_word;
      for (int i = 1; i < ISSUE_DELAY; i++) begin
        pipe_valid[i] <= pipe_valid[i-1];
        pipe_eos[i]   <= pipe_eos[i-1];
        pipe_dest[i]  <= pipe_dest[i-1];
        pipe_word[i]  <= pipe_word[i-1];
      end
      xbar_tx_valid <= pipe_valid[ISSUE_DELAY-1];
      xbar_tx_dest  <= pipe_dest[ISSUE_DELAY-1];
      xbar_tx_word  <= {pipe_word[ISSUE_DELAY-1], 16'(cycle + 1)};
      ctl_eos       <= pipe_eos[ISSUE_DELAY-1];
      if (pipe_valid[ISSUE_DELAY-1]) begin
        if (pipe_word[ISSUE_DELAY-1][5:0] == 6'd0) tx_first_cycle[lane] = cycle + 1;
        tx_last_cycle[lane] = cycle + 1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Grid writes and readout
  // ---------------------------------------------------------------------------

  logic [31:0] grid [2][512];
  int          last_seq [2][8];
  logic        reading, data_valid;
  logic        read_buffer;
  int unsigned read_word, done_delay;
  logic [31:0] data_q;

  initial begin
    for (int b = 0; b < 2; b++) for (int w = 0; w < 512; w++) grid[b][w] = 32'hDEAD_BEEF;
  end

  always @(posedge clk) begin
    int unsigned latency;
    int unsigned source;
    if (!lane_rst_n) begin
      if (clear_count < 2) for (int b = 0; b < 2; b++) for (int w = 0; w < 512; w++) grid[b][w] = 32'd0;
      reading    <= 1'b0;
      data_valid <= 1'b0;
      rdo_valid  <= 1'b0;
      rdo_done   <= 1'b0;
      done_delay <= 0;
      for (int s = 0; s < 8; s++) begin
        last_seq[0][s] = -1;
        last_seq[1][s] = -1;
      end
    end else begin
      if (rx_valid_q) begin
        grid[rx_word_q[41]][rx_word_q[40:32]] = rx_word_q[31:0];
        words_written[lane]++;
        latency = (cycle + 1 - 32'(rx_word_q[15:0])) & 32'hFFFF;
        if (latency > scatter_latency_max) scatter_latency_max = latency;
        if (latency < scatter_latency_min) scatter_latency_min = latency;
        source = 32'(rx_word_q[31:28]);
        if (int'(rx_word_q[27:16]) <= last_seq[rx_word_q[41]][source])
          fail($sformatf("word %0d of source %0d arrived after word %0d", rx_word_q[27:16], source, last_seq[rx_word_q[41]][source]));
        last_seq[rx_word_q[41]][source] = int'(rx_word_q[27:16]);
        if (hot_mode && lane == int'(hot_dest)) hot_log.push_back(source);
      end
      rdo_done <= 1'b0;
      if (rdo_start_q) begin
        if (reading || done_delay != 0) fail("readout start while busy");
        reading     <= 1'b1;
        read_buffer <= rdo_buffer_q;
        for (int s = 0; s < 8; s++) last_seq[rdo_buffer_q][s] = -1;
        read_word   <= 0;
      end else if (reading) begin
        read_word <= read_word + 1;
        if (read_word == 511) reading <= 1'b0;
        if (read_word == 511) done_delay <= 4;
      end else if (done_delay != 0) begin
        done_delay <= done_delay - 1;
        if (done_delay == 1) rdo_done <= 1'b1;
      end
      data_valid <= reading;
      if (reading) begin
        data_q <= grid[read_buffer][read_word];
        grid[read_buffer][read_word] = 32'd0;
      end
      rdo_valid <= data_valid;
      rdo_data  <= data_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Register bus
  // ---------------------------------------------------------------------------

  logic [31:0] registers [256];
  int unsigned busy_count;
  logic        busy;
  logic        pending_we;
  logic [7:0]  pending_addr;
  logic [31:0] pending_wdata;

  always @(posedge clk) begin
    if (!lane_rst_n) begin
      for (int a = 0; a < 256; a++) registers[a] <= 32'(a) << 8 | 32'(lane);
      busy    <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= 1'b0;
      if (cfg_req_q) begin
        if (busy) fail("register request while busy");
        busy          <= 1'b1;
        pending_we    <= cfg_we_q;
        pending_addr  <= cfg_addr_q;
        pending_wdata <= cfg_wdata_q;
        busy_count    <= (cfg_we_q && cfg_addr_q == 8'h3A) ? twiddle_delay : 2;
      end else if (busy) begin
        if (busy_count > 1) begin
          busy_count <= busy_count - 1;
        end else begin
          busy    <= 1'b0;
          cfg_ack <= 1'b1;
          if (pending_we) begin
            registers[pending_addr] <= pending_wdata;
            write_count[lane][pending_addr]++;
            cfg_rdata <= 32'hBAD0_0000;
          end else begin
            cfg_rdata <= registers[pending_addr];
          end
        end
      end
    end
  end

endmodule
