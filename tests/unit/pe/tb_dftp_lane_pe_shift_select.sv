// ----------------------------------------------------------------------------
// tb_dftp_lane_pe_shift_select.sv : shift selection against the reference model
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_dftp_lane_pe_shift_select;

  localparam int MAXIMUM = 300000;
  localparam int LATENCY = 2;

  logic        clk = 1'b0;
  logic [15:0] peak = '0;
  logic [2:0]  radix = 3'd2;
  logic        twiddle_enable = 1'b0;
  logic [4:0]  stage_shift;
  logic [4:0]  final_shift;

  dftp_lane_pe_shift_select dut (.*);

  always #0.5 clk = ~clk;

  // Vectors
  logic [2:0]  vector_radix   [MAXIMUM];
  logic        vector_twiddle [MAXIMUM];
  logic [15:0] vector_peak    [MAXIMUM];
  logic [4:0]  vector_stage   [MAXIMUM];
  logic [4:0]  vector_final   [MAXIMUM];
  int          vector_count = 0;

  initial begin
    string       path;
    string       line;
    int          handle;
    int unsigned fields [5];

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file given");
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fgets(line, handle) > 0) begin
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      if ($sscanf(line, "%h %h %h %h %h", fields[0], fields[1], fields[2], fields[3], fields[4]) != 5) begin
        $fatal(1, "bad vector line %0d", vector_count);
      end
      vector_radix[vector_count] = 3'(fields[0]);
      vector_twiddle[vector_count] = fields[1][0];
      vector_peak[vector_count] = 16'(fields[2]);
      vector_stage[vector_count] = 5'(fields[3]);
      vector_final[vector_count] = 5'(fields[4]);
      vector_count++;
    end
    $fclose(handle);
  end

  // One peak per cycle, outputs checked LATENCY cycles later
  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle < vector_count) begin
      peak <= vector_peak[cycle];
      radix <= vector_radix[cycle];
      twiddle_enable <= vector_twiddle[cycle];
    end

    if (cycle > LATENCY && cycle <= vector_count + LATENCY) begin
      int v;
      v = cycle - LATENCY - 1;
      if (stage_shift !== vector_stage[v] || final_shift !== vector_final[v]) begin
        errors <= errors + 1;
        if (errors < 10) begin
          $display("MISMATCH radix %0d twiddle %0d peak %0d: shift %0d final %0d, expected %0d %0d",
                   vector_radix[v], vector_twiddle[v], vector_peak[v], $signed(stage_shift), final_shift,
                   $signed(vector_stage[v]), vector_final[v]);
        end
      end
    end

    if (cycle == vector_count + LATENCY + 2) begin
      $display("RESULT vectors=%0d errors=%0d", vector_count, errors);
      if (vector_count == 0 || errors != 0) begin
        $fatal(1, "FAIL");
      end
      $display("PASS");
      $finish;
    end
  end

endmodule
