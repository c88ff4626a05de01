// ----------------------------------------------------------------------------
// dftp_lane_registers.sv : lane register window and user descriptors
// ----------------------------------------------------------------------------

module dftp_lane_registers (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            cfg_req,
  input  logic            cfg_we,
  input  logic [7:0]      cfg_addr,
  input  logic [31:0]     cfg_wdata,
  output logic            cfg_ack,
  output logic [31:0]     cfg_rdata,

  output logic [7:0]      desc_ok,
  output logic [7:0][9:0] desc_size,
  output logic [7:0][1:0] desc_comb,
  output logic [7:0][11:0] desc_start,
  output logic [7:0][11:0] desc_hop,
  output logic [7:0][7:0] desc_base,
  output logic [7:0][6:0] desc_stride,

  input  logic            grid_ready,
  input  logic            engine_busy,
  input  logic            block_error,
  input  logic            block_done,
  input  logic [2:0]      done_descriptor,
  input  logic [5:0]      done_exponent,

  output logic            twiddle_store,
  output logic [8:0]      twiddle_pointer,
  output logic [63:0]     twiddle_data,
  input  logic            twiddle_stored
);

  // ---------------------------------------------------------------------------
  // Register offsets
  // ---------------------------------------------------------------------------

  localparam logic [7:0] LANE_STATUS = 8'h00;
  localparam logic [7:0] BLOCK_COUNT = 8'h01;
  localparam logic [7:0] STAGE0      = 8'h04;
  localparam logic [7:0] STAGE1      = 8'h05;
  localparam logic [7:0] STAGE2      = 8'h06;
  localparam logic [7:0] COMMIT      = 8'h07;
  localparam logic [7:0] TW_ADDR     = 8'h38;
  localparam logic [7:0] TW_DATA_LO  = 8'h39;
  localparam logic [7:0] TW_DATA_HI  = 8'h3A;

  logic        write;
  logic        write_status;
  logic        write_stage0;
  logic        write_stage1;
  logic        write_stage2;
  logic        write_commit;
  logic        write_pointer;
  logic        write_low;
  logic        write_high;

  logic [9:0]  stage_size;
  logic [1:0]  stage_comb;
  logic        stage_enable;
  logic [11:0] stage_start;
  logic [11:0] stage_hop;
  logic [7:0]  stage_base;
  logic [6:0]  stage_stride;
  logic        stage_size_ok;
  logic [7:0]  desc_enable;

  logic        error_sticky;
  logic [15:0] block_count;
  logic [7:0][5:0] exponent;
  logic        store_pending;

  logic [31:0] status_word;
  logic [31:0] read_word;

  // ---------------------------------------------------------------------------
  // Write decode
  // ---------------------------------------------------------------------------

  assign write         = cfg_req && cfg_we;
  assign write_status  = write && cfg_addr == LANE_STATUS;
  assign write_stage0  = write && cfg_addr == STAGE0;
  assign write_stage1  = write && cfg_addr == STAGE1;
  assign write_stage2  = write && cfg_addr == STAGE2;
  assign write_commit  = write && cfg_addr == COMMIT;
  assign write_pointer = write && cfg_addr == TW_ADDR;
  assign write_low     = write && cfg_addr == TW_DATA_LO;
  assign write_high    = write && cfg_addr == TW_DATA_HI;

  // ---------------------------------------------------------------------------
  // Staging registers
  // ---------------------------------------------------------------------------

  logic stage0_clk;
  logic stage1_clk;
  logic stage2_clk;

  dftp_clock_gate u_stage0_gate (
    .clk       (clk),
    .enable    (write_stage0),
    .reset_n   (rst_n),
    .scan_en   (scan_en),
    .gated_clk (stage0_clk)
  );

  dftp_clock_gate u_stage1_gate (
    .clk       (clk),
    .enable    (write_stage1),
    .reset_n   (rst_n),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  dftp_clock_gate u_stage2_gate (
    .clk       (clk),
    .enable    (write_stage2),
    .reset_n   (rst_n),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  always_ff @(posedge stage0_clk) begin
    if (!rst_n) begin
      stage_size   <= '0;
      stage_comb   <= '0;
      stage_enable <= 1'b0;
    end else begin
      stage_size   <= cfg_wdata[9:0];
      stage_comb   <= cfg_wdata[13:12];
      stage_enable <= cfg_wdata[16];
    end
  end

  always_ff @(posedge stage1_clk) begin
    if (!rst_n) begin
      stage_start <= '0;
      stage_hop   <= '0;
    end else begin
      stage_start <= cfg_wdata[11:0];
      stage_hop   <= cfg_wdata[27:16];
    end
  end

  // Bits 31:24 of STAGE2 are held for the per-user gain and are not stored
  always_ff @(posedge stage2_clk) begin
    if (!rst_n) begin
      stage_base   <= '0;
      stage_stride <= '0;
    end else begin
      stage_base   <= cfg_wdata[7:0];
      stage_stride <= cfg_wdata[14:8];
    end
  end

  // ---------------------------------------------------------------------------
  // Supported sizes, 12 x 2^a x 3^b x 5^c up to 960
  // ---------------------------------------------------------------------------

  always_comb begin
    case (stage_size)
      10'd12,  10'd24,  10'd36,  10'd48,  10'd60,  10'd72,
      10'd96,  10'd108, 10'd120, 10'd144, 10'd180, 10'd192,
      10'd216, 10'd240, 10'd288, 10'd300, 10'd324, 10'd360,
      10'd384, 10'd432, 10'd480, 10'd540, 10'd576, 10'd600,
      10'd648, 10'd720, 10'd768, 10'd864, 10'd900, 10'd960: stage_size_ok = 1'b1;
      default:                                             stage_size_ok = 1'b0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Descriptors, committed in one cycle
  // ---------------------------------------------------------------------------

  for (genvar d = 0; d < 8; d++) begin : g_descriptor
    logic        commit_clk;
    logic        ok;
    logic        enable;
    logic [9:0]  size;
    logic [1:0]  comb;
    logic [11:0] start;
    logic [11:0] hop;
    logic [7:0]  base;
    logic [6:0]  stride;

    dftp_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_commit && cfg_wdata[2:0] == 3'(d)),
      .reset_n   (rst_n),
      .scan_en   (scan_en),
      .gated_clk (commit_clk)
    );

    always_ff @(posedge commit_clk) begin
      if (!rst_n) begin
        ok     <= 1'b0;
        enable <= 1'b0;
        size   <= '0;
        comb   <= '0;
        start  <= '0;
        hop    <= '0;
        base   <= '0;
        stride <= '0;
      end else begin
        ok     <= stage_enable && stage_size_ok;
        enable <= stage_enable;
        size   <= stage_size;
        comb   <= stage_comb;
        start  <= stage_start;
        hop    <= stage_hop;
        base   <= stage_base;
        stride <= stage_stride;
      end
    end

    assign desc_ok[d]     = ok;
    assign desc_enable[d] = enable;
    assign desc_size[d]   = size;
    assign desc_comb[d]   = comb;
    assign desc_start[d]  = start;
    assign desc_hop[d]    = hop;
    assign desc_base[d]   = base;
    assign desc_stride[d] = stride;
  end

  // ---------------------------------------------------------------------------
  // Status, block count and exponents
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_sticky <= 1'b0;
      block_count  <= '0;
      exponent     <= '0;
    end else begin
      if (block_error) begin
        error_sticky <= 1'b1;
      end else if (write_status && cfg_wdata[1]) begin
        error_sticky <= 1'b0;
      end
      if (block_done) begin
        block_count               <= block_count + 1'b1;
        exponent[done_descriptor] <= done_exponent;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Twiddle pointer, data and store request
  // ---------------------------------------------------------------------------

  logic low_clk;
  logic high_clk;

  dftp_clock_gate u_low_gate (
    .clk       (clk),
    .enable    (write_low),
    .reset_n   (rst_n),
    .scan_en   (scan_en),
    .gated_clk (low_clk)
  );

  dftp_clock_gate u_high_gate (
    .clk       (clk),
    .enable    (write_high),
    .reset_n   (1'b1),
    .scan_en   (scan_en),
    .gated_clk (high_clk)
  );

  logic [31:0] twiddle_low;
  logic [31:0] twiddle_high;

  always_ff @(posedge low_clk) begin
    if (!rst_n) begin
      twiddle_low <= '0;
    end else begin
      twiddle_low <= cfg_wdata;
    end
  end

  always_ff @(posedge high_clk) begin
    twiddle_high <= cfg_wdata;
  end

  assign twiddle_data = {twiddle_high, twiddle_low};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      twiddle_pointer <= '0;
      store_pending   <= 1'b0;
    end else begin
      if (write_pointer) begin
        twiddle_pointer <= cfg_wdata[8:0];
      end else if (twiddle_stored) begin
        twiddle_pointer[7:0] <= twiddle_pointer[7:0] + 1'b1;
      end
      if (write_high) begin
        store_pending <= 1'b1;
      end else if (twiddle_stored) begin
        store_pending <= 1'b0;
      end
    end
  end

  assign twiddle_store = store_pending;

  // ---------------------------------------------------------------------------
  // Read select, registered one-hot
  // ---------------------------------------------------------------------------

  logic        read;
  logic        access_done;
  logic [23:0] select_descriptor;
  logic [7:0]  select_exponent;
  logic        select_status;
  logic        select_count;
  logic        select_stage0;
  logic        select_stage1;
  logic        select_stage2;
  logic        select_pointer;
  logic        select_low;

  assign read = cfg_req && !cfg_we;

  // Descriptor d word w sits at 0x10 + 4d + w
  for (genvar d = 0; d < 8; d++) begin : g_select
    for (genvar w = 0; w < 3; w++) begin : g_word
      always_ff @(posedge clk) begin
        select_descriptor[3 * d + w] <= read && cfg_addr == 8'(16 + 4 * d + w);
      end
    end

    always_ff @(posedge clk) begin
      select_exponent[d] <= read && cfg_addr == 8'(48 + d);
    end
  end

  always_ff @(posedge clk) begin
    select_status  <= read && cfg_addr == LANE_STATUS;
    select_count   <= read && cfg_addr == BLOCK_COUNT;
    select_stage0  <= read && cfg_addr == STAGE0;
    select_stage1  <= read && cfg_addr == STAGE1;
    select_stage2  <= read && cfg_addr == STAGE2;
    select_pointer <= read && cfg_addr == TW_ADDR;
    select_low     <= read && cfg_addr == TW_DATA_LO;
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  assign status_word = {29'd0, engine_busy, error_sticky, grid_ready};

  always_comb begin
    read_word = '0;
    for (int d = 0; d < 8; d++) begin
      if (select_descriptor[3 * d]) begin
        read_word = read_word | {15'd0, desc_enable[d], 2'd0, desc_comb[d], 2'd0, desc_size[d]};
      end
      if (select_descriptor[3 * d + 1]) begin
        read_word = read_word | {4'd0, desc_hop[d], 4'd0, desc_start[d]};
      end
      if (select_descriptor[3 * d + 2]) begin
        read_word = read_word | {17'd0, desc_stride[d], desc_base[d]};
      end
      if (select_exponent[d]) begin
        read_word = read_word | {26'd0, exponent[d]};
      end
    end
    if (select_status) begin
      read_word = read_word | status_word;
    end
    if (select_count) begin
      read_word = read_word | {16'd0, block_count};
    end
    if (select_stage0) begin
      read_word = read_word | {15'd0, stage_enable, 2'd0, stage_comb, 2'd0, stage_size};
    end
    if (select_stage1) begin
      read_word = read_word | {4'd0, stage_hop, 4'd0, stage_start};
    end
    if (select_stage2) begin
      read_word = read_word | {17'd0, stage_stride, stage_base};
    end
    if (select_pointer) begin
      read_word = read_word | {23'd0, twiddle_pointer};
    end
    if (select_low) begin
      read_word = read_word | twiddle_low;
    end
  end

  // ---------------------------------------------------------------------------
  // Acknowledge
  // ---------------------------------------------------------------------------

  // A TW_DATA_HI write is acknowledged by the store, not by the decode
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_done <= 1'b0;
      cfg_ack     <= 1'b0;
      cfg_rdata   <= '0;
    end else begin
      access_done <= cfg_req && !write_high;
      cfg_ack     <= access_done || twiddle_stored;
      cfg_rdata   <= read_word;
    end
  end

endmodule
