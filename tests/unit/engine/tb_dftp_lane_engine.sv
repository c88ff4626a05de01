// ----------------------------------------------------------------------------
// tb_dftp_lane_engine.sv : engine against the reference model, every size
// ----------------------------------------------------------------------------

module tb_dftp_lane_engine;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic [9:0]   size;
  logic [7:0]   twiddle_base;
  logic [6:0]   twiddle_stride;
  logic [15:0]  input_peak;
  logic         busy;
  logic         done;
  logic [4:0]   final_shift;
  logic [5:0]   block_exponent;
  logic [3:0]   bank_ce;
  logic [3:0]   bank_we;
  logic [27:0]  bank_addr;
  logic [255:0] bank_wdata;
  logic [255:0] bank_rdata;
  logic         twiddle_ce;
  logic [7:0]   twiddle_addr;
  logic [63:0]  twiddle_rdata_a;
  logic [63:0]  twiddle_rdata_b;
  logic         twiddle_busy;

  always #1 clk = ~clk;

  dftp_lane_engine u_engine (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (start),
    .size            (size),
    .twiddle_base    (twiddle_base),
    .twiddle_stride  (twiddle_stride),
    .input_peak      (input_peak),
    .busy            (busy),
    .done            (done),
    .final_shift     (final_shift),
    .block_exponent  (block_exponent),
    .bank_ce         (bank_ce),
    .bank_we         (bank_we),
    .bank_addr       (bank_addr),
    .bank_wdata      (bank_wdata),
    .bank_rdata      (bank_rdata),
    .twiddle_ce      (twiddle_ce),
    .twiddle_addr    (twiddle_addr),
    .twiddle_rdata_a (twiddle_rdata_a),
    .twiddle_rdata_b (twiddle_rdata_b),
    .twiddle_busy    (twiddle_busy)
  );

  // --------------------------------------------------------------------------
  // Memories
  // --------------------------------------------------------------------------

  for (genvar b = 0; b < 4; b++) begin : gen_bank
    engine_bank_model #(.WORDS(128), .BITS(64)) u_bank (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr[7*b+:7]),
      .wdata (bank_wdata[64*b+:64]),
      .rdata (bank_rdata[64*b+:64])
    );
  end

  engine_bank_model #(.WORDS(256), .BITS(64)) u_table_a (
    .clk   (clk),
    .ce    (twiddle_ce),
    .we    (1'b0),
    .addr  (twiddle_addr),
    .wdata (64'd0),
    .rdata (twiddle_rdata_a)
  );

  engine_bank_model #(.WORDS(256), .BITS(64)) u_table_b (
    .clk   (clk),
    .ce    (twiddle_ce),
    .we    (1'b0),
    .addr  (twiddle_addr),
    .wdata (64'd0),
    .rdata (twiddle_rdata_b)
  );

  // --------------------------------------------------------------------------
  // Table and bank loading
  // --------------------------------------------------------------------------

  logic [63:0] initial_word  [4][128];
  logic [63:0] table_a_word  [256];
  logic [63:0] table_b_word  [256];
  logic [63:0] expected_word [4][128];

  task automatic load_memories();
    for (int a = 0; a < 128; a++) begin
      gen_bank[0].u_bank.memory[a] = initial_word[0][a];
      gen_bank[1].u_bank.memory[a] = initial_word[1][a];
      gen_bank[2].u_bank.memory[a] = initial_word[2][a];
      gen_bank[3].u_bank.memory[a] = initial_word[3][a];
    end
    for (int a = 0; a < 256; a++) begin
      u_table_a.memory[a] = table_a_word[a];
      u_table_b.memory[a] = table_b_word[a];
    end
  endtask

  function automatic logic [63:0] bank_word(int b, int a);
    case (b)
      0:       return gen_bank[0].u_bank.memory[a];
      1:       return gen_bank[1].u_bank.memory[a];
      2:       return gen_bank[2].u_bank.memory[a];
      default: return gen_bank[3].u_bank.memory[a];
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------

  int file;
  int cases;
  int errors;
  int case_errors;
  int n;
  int base;
  int stride;
  int peak;
  int cycles;
  int expected_shift;
  int expected_exponent;
  int cycle;
  int table_busy_cycles;
  string vectors;
  string header;

  initial begin
    errors = 0;
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors file");
    end
    file = $fopen(vectors, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", vectors);
    end
    void'($fgets(header, file));
    void'($fscanf(file, "%d", cases));

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int c = 0; c < cases; c++) begin
      void'($fscanf(file, "%d %d %d %d %d %d %d", n, base, stride, peak, cycles, expected_shift, expected_exponent));
      for (int b = 0; b < 4; b++) begin
        for (int a = 0; a < 128; a++) begin
          void'($fscanf(file, "%h", initial_word[b][a]));
        end
      end
      for (int a = 0; a < 256; a++) begin
        void'($fscanf(file, "%h", table_a_word[a]));
      end
      for (int a = 0; a < 256; a++) begin
        void'($fscanf(file, "%h", table_b_word[a]));
      end
      for (int b = 0; b < 4; b++) begin
        for (int a = 0; a < 128; a++) begin
          void'($fscanf(file, "%h", expected_word[b][a]));
        end
      end
      load_memories();

      // start pulse is cycle 0
      size           = 10'(n);
      twiddle_base   = 8'(base);
      twiddle_stride = 7'(stride);
      input_peak     = 16'(peak);
      start          = 1'b1;
      @(negedge clk);
      start = 1'b0;
      cycle = 1;
      table_busy_cycles = 0;
      while (!done && cycle < 4000) begin
        table_busy_cycles += int'(twiddle_busy);
        @(negedge clk);
        cycle++;
      end

      case_errors = 0;
      if (cycle != cycles) begin
        $display("N=%0d: done in cycle %0d, model %0d", n, cycle, cycles);
        case_errors++;
      end
      if (int'(final_shift) != expected_shift || int'(block_exponent) != expected_exponent) begin
        $display("N=%0d: final shift %0d exponent %0d, model %0d %0d", n, final_shift, block_exponent,
                 expected_shift, expected_exponent);
        case_errors++;
      end
      for (int b = 0; b < 4; b++) begin
        for (int a = 0; a < 128; a++) begin
          if (bank_word(b, a) !== expected_word[b][a]) begin
            if (case_errors < 8) begin
              $display("N=%0d: bank %0d address %0d holds %h, model %h", n, b, a, bank_word(b, a),
                       expected_word[b][a]);
            end
            case_errors++;
          end
        end
      end
      $display("N=%0d base %0d stride %0d: %0d cycles, shift %0d exponent %0d, %0d mismatches",
               n, base, stride, cycle, final_shift, block_exponent, case_errors);
      errors += case_errors;
      repeat (3) @(negedge clk);
    end

    if (errors == 0) begin
      $display("PASSED: %0d cases", cases);
    end else begin
      $display("FAILED: %0d mismatches", errors);
    end
    $fclose(file);
    $finish;
  end

endmodule
