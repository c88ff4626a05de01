// ----------------------------------------------------------------------------
// dftp_xbar.sv : scatter crossbar from lane mappers to grid banks
// ----------------------------------------------------------------------------

module dftp_xbar #(
  parameter int QUEUE_DEPTH = 10
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [7:0]       tx_valid,
  input  logic [7:0][2:0]  tx_dest,
  input  logic [7:0][41:0] tx_word,
  output logic [7:0]       tx_credit,

  output logic [7:0]       rx_valid,
  output logic [7:0][41:0] rx_word,

  output logic [7:0][1:0]  buffer_pending
);

  logic [7:0][7:0]  head_request;
  logic [7:0][41:0] head_word;
  logic [7:0][7:0]  dest_request;
  logic [7:0][7:0]  dest_grant;
  logic [7:0]       pop;

  logic [7:0]       select_valid;
  logic [7:0][41:0] select_word;
  logic [7:0]       transport_valid_q;
  logic [7:0][41:0] transport_word_q;
  logic [7:0]       rx_valid_q;
  logic [7:0][41:0] rx_word_q;

  // ---------------------------------------------------------------------------
  // Source queues
  // ---------------------------------------------------------------------------

  for (genvar s = 0; s < 8; s++) begin : g_source
    dftp_xbar_queue #(
      .DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .tx_valid       (tx_valid[s]),
      .tx_dest        (tx_dest[s]),
      .tx_word        (tx_word[s]),
      .tx_credit      (tx_credit[s]),
      .head_request   (head_request[s]),
      .head_word      (head_word[s]),
      .pop            (pop[s]),
      .buffer_pending (buffer_pending[s])
    );
  end

  // ---------------------------------------------------------------------------
  // Request and grant exchange
  // ---------------------------------------------------------------------------

  for (genvar d = 0; d < 8; d++) begin : g_request
    for (genvar s = 0; s < 8; s++) begin : g_source
      assign dest_request[d][s] = head_request[s][d];
    end
  end

  always_comb begin
    pop = '0;
    for (int d = 0; d < 8; d++) begin
      pop = pop | dest_grant[d];
    end
  end

  // ---------------------------------------------------------------------------
  // Destination arbiters
  // ---------------------------------------------------------------------------

  for (genvar d = 0; d < 8; d++) begin : g_dest
    dftp_xbar_arbiter u_arbiter (
      .clk          (clk),
      .rst_n        (rst_n),
      .request      (dest_request[d]),
      .word         (head_word),
      .grant        (dest_grant[d]),
      .select_valid (select_valid[d]),
      .select_word  (select_word[d])
    );
  end

  // ---------------------------------------------------------------------------
  // Transport to the grid partitions
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transport_valid_q <= '0;
      rx_valid_q        <= '0;
    end else begin
      transport_valid_q <= select_valid;
      rx_valid_q        <= transport_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    transport_word_q <= select_word;
    rx_word_q        <= transport_word_q;
  end

  assign rx_valid = rx_valid_q;
  assign rx_word  = rx_word_q;

endmodule
