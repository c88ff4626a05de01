// ----------------------------------------------------------------------------
// end_ok_tb.sv : stream channel and lane beside the engine idle mutant
// ----------------------------------------------------------------------------

module end_ok_tb;

  localparam int BLOCKS      = 8;
  localparam int POINTS      = 12;
  localparam int LONG        = 48;
  localparam int DEPTH       = 16;
  localparam int HOLD_BEATS  = 19;
  localparam int HOLD_TAIL   = 2;
  localparam int GAP_FIRST   = 40;
  localparam int GAP_LAST    = 80;
  localparam int CYCLE_LIMIT = 60000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // ==========================================================================
  // Register access, shared by both lanes
  // ==========================================================================

  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic [1:0]  cfg_ack;

  task automatic cfg_write(logic [7:0] address, logic [31:0] data);
    cfg_we    = 1'b1;
    cfg_addr  = address;
    cfg_wdata = data;
    cfg_req   = 1'b1;
    @(negedge clk);
    cfg_req = 1'b0;
    while (!cfg_ack[0]) @(negedge clk);
    @(negedge clk);
  endtask

  // ==========================================================================
  // Beat script, replayed by the source of each copy
  // ==========================================================================

  // Each beat may wait a number of idle cycles after the beat before it was
  // taken. The copies keep their own place, because their streams can stall
  // in different cycles.
  typedef struct {
    int          gap;
    logic        last;
    logic [31:0] data;
  } beat_t;

  beat_t script [$];

  function automatic void add_block(int descriptor, int samples, bit eos, int gap);
    beat_t beat;
    beat.gap  = gap;
    beat.last = samples == 0;
    beat.data = {27'd0, eos, 1'b0, 3'(descriptor)};
    script.push_back(beat);
    for (int index = 1; index <= samples; index++) begin
      beat.gap  = 0;
      beat.last = index == samples;
      beat.data = {16'(script.size() * 7 + 1), 16'(script.size() * 13 + 5)};
      script.push_back(beat);
    end
  endfunction

  function automatic void add_empty(bit eos, int gap);
    beat_t beat;
    beat.gap  = gap;
    beat.last = 1'b1;
    beat.data = {26'd0, 1'b1, eos, 4'd0};
    script.push_back(beat);
  endfunction

  // ==========================================================================
  // Two copies of one stream: source, channel of the top, lane
  // ==========================================================================

  logic        sym_valid [2];
  logic        sym_ready [2];
  logic [31:0] sym_data [2];
  logic        sym_last [2];
  logic        lane_valid [2];
  logic        lane_last [2];
  logic [31:0] lane_data [2];
  logic        sym_credit [2];
  logic        ctl_ready [2];
  int          sent [2];
  longint      offer_from [2];
  bit          streaming = 1'b0;

  for (genvar copy = 0; copy < 2; copy++) begin : gen_copy
    always @(posedge clk) begin
      if (!rst_n || !streaming) begin
        sym_valid[copy]  <= 1'b0;
        sent[copy]       <= 0;
        offer_from[copy] <= script.size() > 0 ? cycle + 1 + script[0].gap : 0;
      end else begin
        automatic bit     taken = sym_valid[copy] && sym_ready[copy];
        automatic int     next  = sent[copy] + int'(taken);
        automatic longint from  = offer_from[copy];
        if (taken) begin
          sent[copy] <= next;
          if (next < script.size())
            from = cycle + 1 + script[next].gap;
          offer_from[copy] <= from;
        end
        sym_valid[copy] <= next < script.size() && cycle + 1 >= from;
        if (next < script.size())
          {sym_last[copy], sym_data[copy]} <= {script[next].last, script[next].data};
      end
    end

    dftp_stream_channel u_channel (
      .clk             (clk),
      .rst_n           (rst_n),
      .sym_valid       (sym_valid[copy]),
      .sym_ready       (sym_ready[copy]),
      .sym_last        (sym_last[copy]),
      .sym_data        (sym_data[copy]),
      .lane_ready      (ctl_ready[copy]),
      .lane_sym_valid  (lane_valid[copy]),
      .lane_sym_last   (lane_last[copy]),
      .lane_sym_data   (lane_data[copy]),
      .lane_sym_credit (sym_credit[copy])
    );
  end

  dftp_lane u_original (
    .clk              (clk),
    .rst_n            (rst_n),
    .sym_valid        (lane_valid[0]),
    .sym_last         (lane_last[0]),
    .sym_data         (lane_data[0]),
    .sym_credit       (sym_credit[0]),
    .xbar_tx_valid    (),
    .xbar_tx_dest     (),
    .xbar_tx_word     (),
    .xbar_tx_credit   (1'b0),
    .xbar_rx_valid    (1'b0),
    .xbar_rx_word     (42'd0),
    .cfg_req          (cfg_req),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack[0]),
    .cfg_rdata        (),
    .ctl_grant        (1'b0),
    .ctl_grant_buffer (1'b0),
    .ctl_eos          (),
    .ctl_ready        (ctl_ready[0]),
    .rdo_start        (1'b0),
    .rdo_buffer       (1'b0),
    .rdo_valid        (),
    .rdo_data         (),
    .rdo_done         (),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          (8'd0),
    .scan_out         ()
  );

  dftp_lane_mutant u_mutant (
    .clk              (clk),
    .rst_n            (rst_n),
    .sym_valid        (lane_valid[1]),
    .sym_last         (lane_last[1]),
    .sym_data         (lane_data[1]),
    .sym_credit       (sym_credit[1]),
    .xbar_tx_valid    (),
    .xbar_tx_dest     (),
    .xbar_tx_word     (),
    .xbar_tx_credit   (1'b0),
    .xbar_rx_valid    (1'b0),
    .xbar_rx_word     (42'd0),
    .cfg_req          (cfg_req),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack[1]),
    .cfg_rdata        (),
    .ctl_grant        (1'b0),
    .ctl_grant_buffer (1'b0),
    .ctl_eos          (),
    .ctl_ready        (ctl_ready[1]),
    .rdo_start        (1'b0),
    .rdo_buffer       (1'b0),
    .rdo_valid        (),
    .rdo_data         (),
    .rdo_done         (),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          (8'd0),
    .scan_out         ()
  );

  // ==========================================================================
  // First differences at the lane port and at the stream port
  // ==========================================================================

  longint credit_first = -1;
  longint ready_first = -1;
  int     credit_cycles = 0;
  int     ready_cycles = 0;
  bit     compare = 1'b0;

  always @(posedge clk) begin
    if (rst_n && compare) begin
      if (sym_credit[0] !== sym_credit[1]) begin
        if (credit_first < 0)
          credit_first = cycle;
        credit_cycles++;
      end
      if (sym_ready[0] !== sym_ready[1]) begin
        if (ready_first < 0)
          ready_first = cycle;
        ready_cycles++;
      end
    end
  end

  // ==========================================================================
  // Credit hold rule of the Interface Specification, section 10
  // ==========================================================================

  // A credit counts as withheld when the lane owes one at the end of a cycle,
  // the beat taken in it included, and sends no pulse in the next. Every such
  // cycle needs a held block being written and a transform running or waiting
  // within HOLD_TAIL cycles before it. The tail covers the two cycles after a
  // done pulse, since the pulse that resumes comes in the fourth.
  logic        lane_pop [2];
  logic        lane_head_last [2];
  logic [31:0] lane_head_data [2];
  logic        lane_done [2];

  assign lane_pop[0]       = u_original.u_input_queue.pop;
  assign lane_head_last[0] = u_original.u_input_queue.head_last;
  assign lane_head_data[0] = u_original.u_input_queue.head_data;
  assign lane_done[0]      = u_original.u_buffer_control.engine_done;
  assign lane_pop[1]       = u_mutant.u_input_queue.pop;
  assign lane_head_last[1] = u_mutant.u_input_queue.head_last;
  assign lane_head_data[1] = u_mutant.u_input_queue.head_data;
  assign lane_done[1]      = u_mutant.u_buffer_control.engine_done;

  int    descriptor_size [8];
  string trial;

  int    hold_checks [2];
  int    hold_broken [2];
  int    resume_checks [2];
  int    resume_broken [2];
  string first_hold [2];
  string first_resume [2];

  for (genvar copy = 0; copy < 2; copy++) begin : gen_rule
    bit     writing;
    bit     transformed;
    int     size;
    int     taken;
    int     waiting;
    int     owed;
    bit     owing;
    longint busy_cycle;
    longint writing_cycle;
    longint resume_due [$];

    function automatic bit held_block();
      return writing && transformed && size - taken <= HOLD_BEATS;
    endfunction

    function automatic string where(string message);
      return $sformatf("[%0d] %0s, %0s", cycle, trial, message);
    endfunction

    always @(posedge clk) begin
      if (!rst_n) begin
        writing       = 1'b0;
        waiting       = 0;
        owed          = DEPTH;
        owing         = 1'b0;
        busy_cycle    = -100;
        writing_cycle = -100;
        resume_due.delete();
      end else begin
        automatic bit pulse = sym_credit[copy] === 1'b1;

        // A credit withheld in the cycle before
        if (owing && !pulse) begin
          hold_checks[copy]++;
          if (cycle - 1 - busy_cycle > HOLD_TAIL || cycle - 1 - writing_cycle > HOLD_TAIL) begin
            hold_broken[copy]++;
            if (first_hold[copy] == "")
              first_hold[copy] = where(cycle - 1 - busy_cycle > HOLD_TAIL ? "no transform running or waiting" :
                                       "no held block being written");
          end
        end

        // Resume in the fourth cycle after a done pulse
        while (resume_due.size() > 0 && resume_due[0] <= cycle) begin
          if (resume_due[0] == cycle && owing) begin
            resume_checks[copy]++;
            if (!pulse) begin
              resume_broken[copy]++;
              if (first_resume[copy] == "")
                first_resume[copy] = where($sformatf("no sym_credit pulse 4 cycles after the done pulse of cycle %0d",
                                                     cycle - 4));
            end
          end
          void'(resume_due.pop_front());
        end

        if (waiting > 0 || lane_done[copy])
          busy_cycle = cycle;
        if (held_block())
          writing_cycle = cycle;

        // Blocks as the lane takes them from its queue
        if (lane_pop[copy]) begin
          if (!writing) begin
            automatic int descriptor = int'(lane_head_data[copy][2:0]);
            writing     = !lane_head_last[copy];
            transformed = descriptor_size[descriptor] > 0 && !lane_head_data[copy][5];
            size        = descriptor_size[descriptor];
            taken       = 0;
          end else begin
            taken++;
            if (lane_head_last[copy]) begin
              writing = 1'b0;
              if (transformed && taken == size)
                waiting++;
            end
          end
        end
        if (held_block())
          writing_cycle = cycle;

        if (lane_done[copy]) begin
          if (held_block())
            resume_due.push_back(cycle + 4);
          waiting--;
        end

        // Credits owed at the end of this cycle, judged once the grid is clear
        owed  = owed - int'(pulse) + int'(lane_pop[copy] === 1'b1);
        owing = owed > 0 && ctl_ready[copy] === 1'b1;
      end
    end
  end

  // ==========================================================================
  // Trials, each from a core reset
  // ==========================================================================

  int short_streams = 0;

  task automatic start_trial(string name);
    trial     = name;
    rst_n     = 1'b0;
    streaming = 1'b0;
    repeat (8) @(negedge clk);
    rst_n     = 1'b1;
    streaming = 1'b1;
    repeat (8) @(negedge clk);
    cfg_write(8'h04, 32'h0001_0000 | POINTS);
    cfg_write(8'h07, 32'd0);
    cfg_write(8'h04, 32'h0001_0000 | LONG);
    cfg_write(8'h07, 32'd1);
    while (!ctl_ready[0]) @(negedge clk);
  endtask

  task automatic run_trial(string name, int cycles);
    start_trial(name);
    repeat (cycles) @(negedge clk);
    if (sent[0] != script.size() || sent[1] != script.size()) begin
      $display("end_ok: %0s: beats taken %0d and %0d of %0d", name, sent[0], sent[1], script.size());
      short_streams++;
    end
  endtask

  initial begin
    #(2 * CYCLE_LIMIT);
    $display("MUTANT_CHECK_FAIL end_ok: no verdict within %0d cycles", CYCLE_LIMIT);
    $finish;
  end

  initial begin
    automatic longint stream_start;

    descriptor_size[0] = POINTS;
    descriptor_size[1] = LONG;

    // 12-point blocks back to back from an idle lane, compared at the ports.
    // Neither buffer is mapped, so the lane takes only the first blocks.
    for (int block = 0; block < BLOCKS; block++)
      add_block(0, POINTS, 1'b0, 0);
    compare = 1'b1;
    start_trial("12-point blocks");
    stream_start = cycle;
    repeat (400) @(negedge clk);
    compare = 1'b0;
    $display("end_ok: %0d blocks of %0d points from cycle %0d, beats taken %0d and %0d", BLOCKS, POINTS,
             stream_start, sent[0], sent[1]);
    $display("end_ok: sym_credit differs in %0d cycles, first %0d; sym_ready differs in %0d cycles, first %0d",
             credit_cycles, credit_first, ready_cycles, ready_first);

    // A long block held across the done pulse of the block ahead
    script.delete();
    add_block(1, LONG, 1'b0, 0);
    add_block(1, LONG, 1'b1, 0);
    run_trial("two 48-point blocks", 600);

    // An empty block closes a symbol of an idle lane, a 12-point block follows
    script.delete();
    add_empty(1'b1, 0);
    add_block(0, POINTS, 1'b0, 0);
    run_trial("empty block then a 12-point block", 300);

    // The same pair after a 12-point block, swept across its done pulse
    for (int gap = GAP_FIRST; gap <= GAP_LAST; gap++) begin
      script.delete();
      add_block(0, POINTS, 1'b0, 0);
      add_empty(1'b1, gap);
      add_block(0, POINTS, 1'b0, 0);
      run_trial($sformatf("empty block %0d cycles after a 12-point block", gap), 300);
    end

    for (int copy = 0; copy < 2; copy++) begin
      automatic string name = copy == 0 ? "original" : "mutant";
      $display("end_ok: %0s: withheld credits broken in %0d of %0d cycles, resume broken in %0d of %0d", name,
               hold_broken[copy], hold_checks[copy], resume_broken[copy], resume_checks[copy]);
      if (first_hold[copy] != "")
        $display("end_ok: %0s: first credit withheld %0s", name, first_hold[copy]);
      if (first_resume[copy] != "")
        $display("end_ok: %0s: first late resume %0s", name, first_resume[copy]);
    end

    if (short_streams > 0)
      $display("MUTANT_CHECK_FAIL end_ok: %0d trials did not take their whole stream", short_streams);
    else if (hold_checks[0] == 0 || resume_checks[0] == 0)
      $display("MUTANT_CHECK_FAIL end_ok: the credit rule was not exercised on the original");
    else if (hold_broken[0] + resume_broken[0] > 0)
      $display("MUTANT_CHECK_FAIL end_ok: the original breaks the credit rule");
    else if (hold_broken[1] + resume_broken[1] == 0)
      $display("MUTANT_CHECK_FAIL end_ok: the mutant keeps the credit rule");
    else
      $display("MUTANT_CAUGHT end_ok: the mutant breaks the credit rule and the original keeps it");
    $finish;
  end

endmodule
