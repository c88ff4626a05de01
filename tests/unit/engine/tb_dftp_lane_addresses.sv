// ----------------------------------------------------------------------------
// tb_dftp_lane_addresses.sv : slot and output address generators, every size
// ----------------------------------------------------------------------------

module tb_dftp_lane_addresses;

  logic       clk = 1'b0;
  logic       slot_start = 1'b0;
  logic       slot_step = 1'b0;
  logic       output_start = 1'b0;
  logic       output_step = 1'b0;
  logic [9:0] size;
  logic [1:0] slot_bank;
  logic [6:0] slot_address;
  logic [1:0] output_bank;
  logic [6:0] output_address;
  logic       output_half;

  always #1 clk = ~clk;

  dftp_lane_slot_address u_slot (
    .clk     (clk),
    .start   (slot_start),
    .size    (size),
    .step    (slot_step),
    .bank    (slot_bank),
    .address (slot_address)
  );

  dftp_lane_output_address u_output (
    .clk     (clk),
    .start   (output_start),
    .size    (size),
    .step    (output_step),
    .bank    (output_bank),
    .address (output_address),
    .half    (output_half)
  );

  int    file;
  int    sizes;
  int    n;
  int    bank;
  int    address;
  int    half;
  int    errors;
  string vectors;
  string header;

  initial begin
    errors = 0;
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors file");
    end
    file = $fopen(vectors, "r");
    void'($fgets(header, file));
    void'($fscanf(file, "%d", sizes));
    @(negedge clk);

    for (int s = 0; s < sizes; s++) begin
      void'($fscanf(file, "%d", n));
      size = 10'(n);

      // slot generator: a step in every cycle from the cycle after start
      slot_start = 1'b1;
      @(negedge clk);
      slot_start = 1'b0;
      for (int w = 0; w < n / 2; w++) begin
        void'($fscanf(file, "%d %d", bank, address));
        if (int'(slot_bank) != bank || int'(slot_address) != address) begin
          if (errors < 10) begin
            $display("N=%0d word %0d: bank %0d address %0d, model %0d %0d", n, w, slot_bank, slot_address,
                     bank, address);
          end
          errors++;
        end
        slot_step = 1'b1;
        @(negedge clk);
        slot_step = 1'b0;
      end

      // output generator: first step two cycles after start, then every cycle
      output_start = 1'b1;
      @(negedge clk);
      output_start = 1'b0;
      @(negedge clk);
      for (int k = 0; k < n; k++) begin
        void'($fscanf(file, "%d %d %d", bank, address, half));
        if (int'(output_bank) != bank || int'(output_address) != address || int'(output_half) != half) begin
          if (errors < 10) begin
            $display("N=%0d k %0d: bank %0d address %0d half %0d, model %0d %0d %0d", n, k, output_bank,
                     output_address, output_half, bank, address, half);
          end
          errors++;
        end
        output_step = 1'b1;
        @(negedge clk);
        output_step = 1'b0;
      end
    end

    if (errors == 0) begin
      $display("PASSED: %0d sizes", sizes);
    end else begin
      $display("FAILED: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
