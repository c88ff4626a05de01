// ----------------------------------------------------------------------------
// tb_top_pkg.sv : shared controls and logs of the top unit test
// ----------------------------------------------------------------------------

package tb_top_pkg;

  // Stand-in behaviour set by the testbench
  int unsigned stream_stall_percent = 0;
  int unsigned twiddle_delay        = 20;
  int unsigned symbols_to_send [8]  = '{default: 0};
  int unsigned words_per_symbol     = 64;
  bit          hot_mode             = 0;
  int unsigned hot_dest             = 0;

  // Logs written by the stand-ins
  int unsigned standin_errors                 = 0;
  int unsigned beats_received [8]             = '{default: 0};
  int unsigned write_count    [8][256]        = '{default: '{default: 0}};
  int unsigned words_written  [8]             = '{default: 0};
  int unsigned tx_first_cycle [8]             = '{default: 0};
  int unsigned tx_last_cycle  [8]             = '{default: 0};
  int unsigned scatter_latency_max            = 0;
  int unsigned scatter_latency_min            = 1000;
  int unsigned hot_log [$];

  // Stream beat of lane l, index n
  function automatic logic [32:0] beat(int l, int n);
    logic [31:0] data;
    data = 32'(l) * 32'h1000_0001 ^ 32'(n) * 32'h0001_9E37;
    return {(n % 7) == 6, data};
  endfunction

  // Subcarrier of word k of lane l in a symbol
  function automatic int unsigned subcarrier(int l, int k);
    int unsigned dest;
    dest = hot_mode ? hot_dest : (k + l) % 8;
    return 8 * (l * 64 + k) + dest;
  endfunction

endpackage
