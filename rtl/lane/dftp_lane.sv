// ----------------------------------------------------------------------------
// dftp_lane.sv : lane partition, transform and subcarrier mapping
// ----------------------------------------------------------------------------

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

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------

  logic reset_input_n;
  logic reset_stage_n;
  logic lane_rst_n;

  always_ff @(posedge clk) begin
    reset_input_n <= rst_n;
    reset_stage_n <= reset_input_n;
  end

  // Test mode holds the lane out of reset, as the top does with its own reset
  assign lane_rst_n = reset_stage_n || scan_mode;

  // ---------------------------------------------------------------------------
  // Port input registers
  // ---------------------------------------------------------------------------

  logic        sym_valid_q;
  logic        sym_last_q;
  logic [31:0] sym_data_q;
  logic        xbar_tx_credit_q;
  logic        xbar_rx_valid_q;
  logic [41:0] xbar_rx_word_q;
  logic        cfg_req_q;
  logic        cfg_we_q;
  logic [7:0]  cfg_addr_q;
  logic [31:0] cfg_wdata_q;
  logic        ctl_grant_q;
  logic        ctl_grant_buffer_q;
  logic        rdo_start_q;
  logic        rdo_buffer_q;

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      sym_valid_q      <= 1'b0;
      xbar_tx_credit_q <= 1'b0;
      xbar_rx_valid_q  <= 1'b0;
      cfg_req_q        <= 1'b0;
      ctl_grant_q      <= 1'b0;
      rdo_start_q      <= 1'b0;
    end else begin
      sym_valid_q      <= sym_valid;
      xbar_tx_credit_q <= xbar_tx_credit;
      xbar_rx_valid_q  <= xbar_rx_valid;
      cfg_req_q        <= cfg_req;
      ctl_grant_q      <= ctl_grant;
      rdo_start_q      <= rdo_start;
    end
  end

  always_ff @(posedge clk) begin
    sym_last_q         <= sym_last;
    sym_data_q         <= sym_data;
    xbar_rx_word_q     <= xbar_rx_word;
    cfg_we_q           <= cfg_we;
    cfg_addr_q         <= cfg_addr;
    cfg_wdata_q        <= cfg_wdata;
    ctl_grant_buffer_q <= ctl_grant_buffer;
    rdo_buffer_q       <= rdo_buffer;
  end

  // Chains are stitched in the layout
  assign scan_out = 8'd0;

  // ---------------------------------------------------------------------------
  // Register window and descriptors
  // ---------------------------------------------------------------------------

  logic [7:0]       desc_ok;
  logic [7:0][9:0]  desc_size;
  logic [7:0][1:0]  desc_comb;
  logic [7:0][11:0] desc_start;
  logic [7:0][11:0] desc_hop;
  logic [7:0][7:0]  desc_base;
  logic [7:0][6:0]  desc_stride;

  logic        block_done;
  logic [2:0]  done_descriptor;
  logic [5:0]  done_exponent;
  logic        block_error;

  logic        twiddle_store;
  logic [8:0]  twiddle_pointer;
  logic [63:0] twiddle_data;
  logic        twiddle_stored;

  logic        engine_busy;

  dftp_lane_registers u_registers (
    .clk             (clk),
    .rst_n           (lane_rst_n),
    .scan_en         (scan_en),
    .cfg_req         (cfg_req_q),
    .cfg_we          (cfg_we_q),
    .cfg_addr        (cfg_addr_q),
    .cfg_wdata       (cfg_wdata_q),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .desc_ok         (desc_ok),
    .desc_size       (desc_size),
    .desc_comb       (desc_comb),
    .desc_start      (desc_start),
    .desc_hop        (desc_hop),
    .desc_base       (desc_base),
    .desc_stride     (desc_stride),
    .grid_ready      (ctl_ready),
    .engine_busy     (engine_busy),
    .block_error     (block_error),
    .block_done      (block_done),
    .done_descriptor (done_descriptor),
    .done_exponent   (done_exponent),
    .twiddle_store   (twiddle_store),
    .twiddle_pointer (twiddle_pointer),
    .twiddle_data    (twiddle_data),
    .twiddle_stored  (twiddle_stored)
  );

  // ---------------------------------------------------------------------------
  // Input queue and writer
  // ---------------------------------------------------------------------------

  logic        head_valid;
  logic        head_last;
  logic [31:0] head_data;
  logic        pop;
  logic        credit_hold;

  logic [1:0]  buffer_free;
  logic [1:0]  buffer_filling;
  logic [1:0]  buffer_transforming;
  logic [1:0]  buffer_mapping;
  logic        engine_idle;
  logic        token_full;

  logic        claim;
  logic        claim_buffer;
  logic [2:0]  claim_descriptor;
  logic        claim_slot_odd;
  logic [9:0]  claim_size;
  logic [1:0]  claim_comb;
  logic [11:0] claim_start;
  logic [11:0] claim_hop;
  logic [7:0]  claim_base;
  logic [6:0]  claim_stride;

  logic        reserve;
  logic        end_valid;
  logic        end_ok;
  logic        end_error;
  logic        end_eos;
  logic        end_release;
  logic        end_buffer;
  logic [15:0] end_peak;

  logic        write_valid;
  logic        write_buffer;
  logic [1:0]  write_bank;
  logic [6:0]  write_address;
  logic [63:0] write_data;

  dftp_lane_input_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) u_input_queue (
    .clk           (clk),
    .rst_n         (lane_rst_n),
    .scan_en       (scan_en),
    .push          (sym_valid_q),
    .push_last     (sym_last_q),
    .push_data     (sym_data_q),
    .pop           (pop),
    .head_valid    (head_valid),
    .head_last     (head_last),
    .head_data     (head_data),
    .credit_enable (ctl_ready),
    .credit_hold   (credit_hold),
    .credit        (sym_credit)
  );

  dftp_lane_input_writer #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_input_writer (
    .clk              (clk),
    .rst_n            (lane_rst_n),
    .scan_en          (scan_en),
    .head_valid       (head_valid),
    .head_last        (head_last),
    .head_data        (head_data),
    .pop              (pop),
    .credit_hold      (credit_hold),
    .desc_ok          (desc_ok),
    .desc_size        (desc_size),
    .desc_comb        (desc_comb),
    .desc_start       (desc_start),
    .desc_hop         (desc_hop),
    .desc_base        (desc_base),
    .desc_stride      (desc_stride),
    .buffer_free      (buffer_free),
    .engine_idle      (engine_idle),
    .token_full       (token_full),
    .claim            (claim),
    .claim_buffer     (claim_buffer),
    .claim_descriptor (claim_descriptor),
    .claim_slot_odd   (claim_slot_odd),
    .claim_size       (claim_size),
    .claim_comb       (claim_comb),
    .claim_start      (claim_start),
    .claim_hop        (claim_hop),
    .claim_base       (claim_base),
    .claim_stride     (claim_stride),
    .reserve          (reserve),
    .end_valid        (end_valid),
    .end_ok           (end_ok),
    .end_error        (end_error),
    .end_eos          (end_eos),
    .end_release      (end_release),
    .end_buffer       (end_buffer),
    .end_peak         (end_peak),
    .write_valid      (write_valid),
    .write_buffer     (write_buffer),
    .write_bank       (write_bank),
    .write_address    (write_address),
    .write_data       (write_data)
  );

  assign block_error = end_valid && end_error;

  // ---------------------------------------------------------------------------
  // Buffer control
  // ---------------------------------------------------------------------------

  logic        engine_start;
  logic        engine_buffer;
  logic [9:0]  engine_size;
  logic [7:0]  engine_base;
  logic [6:0]  engine_stride;
  logic [15:0] engine_peak;
  logic        engine_done;
  logic [4:0]  engine_final_shift;
  logic [5:0]  engine_exponent;

  logic        token_valid;
  logic        token_data;
  logic        token_buffer;
  logic        token_eos;
  logic        token_pop;
  logic [9:0]  map_size;
  logic [1:0]  map_comb;
  logic [11:0] map_first;
  logic [4:0]  map_shift;
  logic        map_release;
  logic        map_release_buffer;

  dftp_lane_buffer_control u_buffer_control (
    .clk                 (clk),
    .rst_n               (lane_rst_n),
    .scan_en             (scan_en),
    .claim               (claim),
    .claim_buffer        (claim_buffer),
    .claim_descriptor    (claim_descriptor),
    .claim_slot_odd      (claim_slot_odd),
    .claim_size          (claim_size),
    .claim_comb          (claim_comb),
    .claim_start         (claim_start),
    .claim_hop           (claim_hop),
    .claim_base          (claim_base),
    .claim_stride        (claim_stride),
    .reserve             (reserve),
    .end_valid           (end_valid),
    .end_ok              (end_ok),
    .end_eos             (end_eos),
    .end_release         (end_release),
    .end_buffer          (end_buffer),
    .end_peak            (end_peak),
    .buffer_free         (buffer_free),
    .buffer_filling      (buffer_filling),
    .buffer_transforming (buffer_transforming),
    .buffer_mapping      (buffer_mapping),
    .engine_idle         (engine_idle),
    .token_full          (token_full),
    .engine_start        (engine_start),
    .engine_buffer       (engine_buffer),
    .engine_size         (engine_size),
    .engine_base         (engine_base),
    .engine_stride       (engine_stride),
    .engine_peak         (engine_peak),
    .engine_busy         (engine_busy),
    .engine_done         (engine_done),
    .engine_final_shift  (engine_final_shift),
    .engine_exponent     (engine_exponent),
    .block_done          (block_done),
    .done_descriptor     (done_descriptor),
    .done_exponent       (done_exponent),
    .token_valid         (token_valid),
    .token_data          (token_data),
    .token_buffer        (token_buffer),
    .token_eos           (token_eos),
    .token_pop           (token_pop),
    .map_size            (map_size),
    .map_comb            (map_comb),
    .map_first           (map_first),
    .map_shift           (map_shift),
    .map_release         (map_release),
    .map_release_buffer  (map_release_buffer)
  );

  // ---------------------------------------------------------------------------
  // Transform engine
  // ---------------------------------------------------------------------------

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

  dftp_lane_engine u_engine (
    .clk             (clk),
    .rst_n           (lane_rst_n),
    .start           (engine_start),
    .size            (engine_size),
    .twiddle_base    (engine_base),
    .twiddle_stride  (engine_stride),
    .input_peak      (engine_peak),
    .busy            (engine_busy),
    .done            (engine_done),
    .final_shift     (engine_final_shift),
    .block_exponent  (engine_exponent),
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

  dftp_lane_twiddle u_twiddle (
    .clk                 (clk),
    .rst_n               (lane_rst_n),
    .store_request       (twiddle_store),
    .store_pointer       (twiddle_pointer),
    .store_data          (twiddle_data),
    .stored              (twiddle_stored),
    .engine_ce           (twiddle_ce),
    .engine_addr         (twiddle_addr),
    .engine_twiddle_busy (twiddle_busy),
    .rdata_a             (twiddle_rdata_a),
    .rdata_b             (twiddle_rdata_b)
  );

  // ---------------------------------------------------------------------------
  // Transform buffers
  // ---------------------------------------------------------------------------

  logic        read_valid;
  logic        read_buffer;
  logic [1:0]  read_bank;
  logic [6:0]  read_address;
  logic        data_buffer;
  logic [1:0]  data_bank;
  logic [63:0] read_data;

  dftp_lane_buffers u_buffers (
    .clk                 (clk),
    .buffer_filling      (buffer_filling),
    .buffer_transforming (buffer_transforming),
    .buffer_mapping      (buffer_mapping),
    .write_valid         (write_valid),
    .write_buffer        (write_buffer),
    .write_bank          (write_bank),
    .write_address       (write_address),
    .write_data          (write_data),
    .engine_buffer       (engine_buffer),
    .engine_ce           (bank_ce),
    .engine_we           (bank_we),
    .engine_addr         (bank_addr),
    .engine_wdata        (bank_wdata),
    .engine_rdata        (bank_rdata),
    .read_valid          (read_valid),
    .read_buffer         (read_buffer),
    .read_bank           (read_bank),
    .read_address        (read_address),
    .data_buffer         (data_buffer),
    .data_bank           (data_bank),
    .read_data           (read_data)
  );

  // ---------------------------------------------------------------------------
  // Mapper
  // ---------------------------------------------------------------------------

  dftp_lane_mapper u_mapper (
    .clk            (clk),
    .rst_n          (lane_rst_n),
    .token_valid    (token_valid),
    .token_data     (token_data),
    .token_buffer   (token_buffer),
    .token_eos      (token_eos),
    .token_pop      (token_pop),
    .buffer_mapping (buffer_mapping),
    .map_size       (map_size),
    .map_comb       (map_comb),
    .map_first      (map_first),
    .map_shift      (map_shift),
    .release_buffer (map_release),
    .release_index  (map_release_buffer),
    .grant          (ctl_grant_q),
    .grant_buffer   (ctl_grant_buffer_q),
    .tx_credit      (xbar_tx_credit_q),
    .read_valid     (read_valid),
    .read_buffer    (read_buffer),
    .read_bank      (read_bank),
    .read_address   (read_address),
    .data_buffer    (data_buffer),
    .data_bank      (data_bank),
    .read_data      (read_data),
    .tx_valid       (xbar_tx_valid),
    .tx_dest        (xbar_tx_dest),
    .tx_word        (xbar_tx_word),
    .symbol_end     (ctl_eos)
  );

  // ---------------------------------------------------------------------------
  // Grid banks
  // ---------------------------------------------------------------------------

  dftp_lane_grid u_grid (
    .clk            (clk),
    .rst_n          (lane_rst_n),
    .rx_valid       (xbar_rx_valid_q),
    .rx_word        (xbar_rx_word_q),
    .readout_start  (rdo_start_q),
    .readout_buffer (rdo_buffer_q),
    .readout_valid  (rdo_valid),
    .readout_data   (rdo_data),
    .readout_done   (rdo_done),
    .ready          (ctl_ready)
  );

endmodule
