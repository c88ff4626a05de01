// ----------------------------------------------------------------------------
// tb_dftp_lane_pe.sv : processing element against the reference model
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_dftp_lane_pe #(
  parameter int TWIDDLE_OFFSET = 5
);

  localparam int DRAIN          = 24;
  localparam int MAXIMUM        = 65536;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic [2:0]   in_radix = '0;
  logic [4:0]   in_shift = '0;
  logic [159:0] in_samples = '0;
  logic         twiddle_enable = 1'b0;
  logic [63:0]  twiddle_word_a = '0;
  logic [63:0]  twiddle_word_b = '0;
  logic [1:0]   twiddle_quarter = '0;
  logic         twiddle_fold = 1'b0;
  logic         out_valid;
  logic [159:0] out_samples;
  logic         peak_clear = 1'b0;
  logic [15:0]  peak;

  dftp_lane_pe #(.TWIDDLE_OFFSET(TWIDDLE_OFFSET)) dut (.*);

  always #0.5 clk = ~clk;

  // Vectors
  logic [2:0]   vector_radix    [MAXIMUM];
  logic [4:0]   vector_shift    [MAXIMUM];
  logic [159:0] vector_samples  [MAXIMUM];
  logic         vector_enable   [MAXIMUM];
  logic [63:0]  vector_word_a   [MAXIMUM];
  logic [63:0]  vector_word_b   [MAXIMUM];
  logic [1:0]   vector_quarter  [MAXIMUM];
  logic         vector_fold     [MAXIMUM];
  logic [159:0] vector_expected [MAXIMUM];
  logic [4:0]   vector_legs     [MAXIMUM];
  logic         vector_end      [MAXIMUM];
  logic [15:0]  vector_peak     [MAXIMUM];
  int           vector_count;

  // Issue schedule: vector index, -1 idle, -2 peak check
  int schedule [$];

  initial begin
    string path;
    string line;
    int    handle;
    int    fields;
    int    unsigned radix, shift, enable, quarter, fold, legs, last, group_peak;
    logic [159:0] samples, expected;
    logic [63:0]  word_a, word_b;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file given");
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    vector_count = 0;
    while ($fgets(line, handle) > 0) begin
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      fields = $sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h %h", radix, shift, samples, enable,
                       word_a, word_b, quarter, fold, expected, legs, last, group_peak);
      if (fields != 12) begin
        $fatal(1, "bad vector line %0d", vector_count);
      end
      vector_radix[vector_count] = 3'(radix);
      vector_shift[vector_count] = 5'(shift);
      vector_samples[vector_count] = samples;
      vector_enable[vector_count] = enable[0];
      vector_word_a[vector_count] = word_a;
      vector_word_b[vector_count] = word_b;
      vector_quarter[vector_count] = 2'(quarter);
      vector_fold[vector_count] = fold[0];
      vector_expected[vector_count] = expected;
      vector_legs[vector_count] = 5'(legs);
      vector_end[vector_count] = last[0];
      vector_peak[vector_count] = 16'(group_peak);
      vector_count++;
    end
    $fclose(handle);
    if (vector_count == 0) begin
      $fatal(1, "no vectors in %s", path);
    end

    for (int v = 0; v < vector_count; v++) begin
      if (v % 7 == 3) begin
        schedule.push_back(-1);
      end
      schedule.push_back(v);
      if (vector_end[v]) begin
        for (int d = 0; d < DRAIN; d++) begin
          schedule.push_back(-1);
        end
        schedule.push_back(-2 - v);
      end
    end
  end

  // Stimulus and checks
  int cycle = 0;
  int slot  = 0;
  int twiddle_slot [$];
  int pending [$];
  int checked = 0;
  int errors = 0;
  int peak_checks = 0;

  task automatic report(input string message);
    errors++;
    if (errors <= 10) begin
      $display("MISMATCH %s", message);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == 4) begin
      rst_n <= 1'b1;
    end

    // Output check
    if (out_valid) begin
      if (pending.size() == 0) begin
        report("output without a butterfly");
      end else begin
        int v;
        v = pending.pop_front();
        for (int k = 0; k < 5; k++) begin
          if (vector_legs[v][k] && out_samples[32*k+:32] !== vector_expected[v][32*k+:32]) begin
            report($sformatf("vector %0d leg %0d radix %0d shift %0d: got %08h expected %08h", v, k,
                             vector_radix[v], $signed(vector_shift[v]), out_samples[32*k+:32],
                             vector_expected[v][32*k+:32]));
          end
        end
        checked++;
      end
    end

    // Issue
    in_valid <= 1'b0;
    peak_clear <= 1'b0;
    if (rst_n && slot < schedule.size()) begin
      int entry;
      entry = schedule[slot];
      slot <= slot + 1;
      if (entry >= 0) begin
        in_valid <= 1'b1;
        in_radix <= vector_radix[entry];
        in_shift <= vector_shift[entry];
        in_samples <= vector_samples[entry];
        pending.push_back(entry);
      end else if (entry <= -2) begin
        if (peak !== vector_peak[-2 - entry]) begin
          report($sformatf("peak after vector %0d: got %04h expected %04h", -2 - entry, peak,
                           vector_peak[-2 - entry]));
        end
        peak_checks++;
        peak_clear <= 1'b1;
      end
      twiddle_slot.push_back(entry);
    end else begin
      twiddle_slot.push_back(-1);
    end

    // Twiddle inputs follow their butterfly by TWIDDLE_OFFSET cycles
    if (twiddle_slot.size() > TWIDDLE_OFFSET) begin
      int entry;
      entry = twiddle_slot.pop_front();
      if (entry >= 0) begin
        twiddle_enable <= vector_enable[entry];
        twiddle_word_a <= vector_word_a[entry];
        twiddle_word_b <= vector_word_b[entry];
        twiddle_quarter <= vector_quarter[entry];
        twiddle_fold <= vector_fold[entry];
      end else begin
        twiddle_enable <= 1'bx;
        twiddle_word_a <= 'x;
        twiddle_word_b <= 'x;
        twiddle_quarter <= 'x;
        twiddle_fold <= 1'bx;
      end
    end

    if (slot >= schedule.size() && schedule.size() > 0 && pending.size() == 0) begin
      if (checked != vector_count) begin
        report($sformatf("%0d outputs for %0d vectors", checked, vector_count));
      end
      $display("RESULT vectors=%0d checked=%0d peak_checks=%0d errors=%0d", vector_count, checked,
               peak_checks, errors);
      if (errors != 0) begin
        $fatal(1, "FAIL");
      end
      $display("PASS");
      $finish;
    end

    if (cycle > 4 * MAXIMUM) begin
      $fatal(1, "FAIL time-out");
    end
  end

endmodule
