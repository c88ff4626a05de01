// ----------------------------------------------------------------------------
// dftp_grid_ctl.sv : grid symbol buffer control and readout request
// ----------------------------------------------------------------------------

module dftp_grid_ctl (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            ifft_req,
  output logic            grid_avail,
  input  logic            readout_last,

  input  logic [7:0]      lane_eos,
  input  logic [7:0]      lane_ready,
  input  logic [7:0]      lane_rdo_done,
  input  logic [7:0][1:0] buffer_pending,

  output logic [7:0]      lane_grant,
  output logic [7:0]      lane_grant_buffer,
  output logic [7:0]      lane_rdo_start,
  output logic [7:0]      lane_rdo_buffer,
  output logic [7:0]      stream_ready,

  output logic [4:0]      grid_status,
  output logic [15:0]     symbol_count,
  output logic [15:0]     readout_count
);

  localparam logic [1:0] FREE     = 2'd0;
  localparam logic [1:0] FILLING  = 2'd1;
  localparam logic [1:0] COMPLETE = 2'd2;
  localparam logic [1:0] READING  = 2'd3;

  logic [7:0]      eos_return_q;
  logic [7:0]      eos_q;
  logic [7:0]      ready_return_q;
  logic [7:0]      ready_q;
  logic [7:0]      done_return_q;
  logic [7:0]      done_q;
  logic            all_ready_q;

  logic [1:0]      state_q [2];
  logic            fill_ptr_q;
  logic            complete_ptr_q;
  logic            read_ptr_q;
  logic            free_ptr_q;
  logic [7:0]      grant_ptr;
  logic [7:0]      eos_seen [2];
  logic [7:0]      done_seen [2];
  logic [1:0]      pending_any;
  logic [3:0]      settle_q;

  logic            allocate;
  logic [7:0]      lane_grant_now;
  logic            drained;
  logic            complete;
  logic            accept;
  logic            accept_q;
  logic            release_buffer;
  logic            grid_avail_q;
  logic            running_q;

  logic [7:0]      grant_q;
  logic [7:0]      grant_buffer_q;
  logic            rdo_buffer_q;
  logic            rdo_bcast_q;
  logic            rdo_bcast_buffer_q;
  logic [7:0]      lane_grant_q;
  logic [7:0]      lane_grant_buffer_q;
  logic [7:0]      lane_rdo_start_q;
  logic [7:0]      lane_rdo_buffer_q;

  logic [15:0]     symbol_count_q;
  logic [15:0]     readout_count_q;

  // ---------------------------------------------------------------------------
  // Lane status return
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eos_return_q   <= '0;
      eos_q          <= '0;
      ready_return_q <= '0;
      ready_q        <= '0;
      done_return_q  <= '0;
      done_q         <= '0;
      all_ready_q    <= 1'b0;
    end else begin
      eos_return_q   <= lane_eos;
      eos_q          <= eos_return_q;
      ready_return_q <= lane_ready;
      ready_q        <= ready_return_q;
      done_return_q  <= lane_rdo_done;
      done_q         <= done_return_q;
      all_ready_q    <= &ready_q;
    end
  end

  assign stream_ready = ready_q;

  // ---------------------------------------------------------------------------
  // Buffer events
  // ---------------------------------------------------------------------------

  // Buffers are filled, completed, read and released in strict alternation,
  // so each event has its own pointer and the read order is the fill order.
  assign allocate = all_ready_q & (state_q[fill_ptr_q] == FREE);

  for (genvar b = 0; b < 2; b++) begin : g_pending
    logic [7:0] source_pending;

    for (genvar s = 0; s < 8; s++) begin : g_source
      assign source_pending[s] = buffer_pending[s][b];
    end

    assign pending_any[b] = |source_pending;
  end

  assign drained = (state_q[complete_ptr_q] == FILLING)
                 & (&eos_seen[complete_ptr_q])
                 & ~pending_any[complete_ptr_q];

  assign complete = drained & settle_q[3];

  assign accept         = ifft_req & grid_avail_q;
  assign release_buffer = (state_q[free_ptr_q] == READING) & (&done_seen[free_ptr_q]);

  // ---------------------------------------------------------------------------
  // Buffer state
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q[0]     <= FREE;
      state_q[1]     <= FREE;
      fill_ptr_q     <= 1'b0;
      complete_ptr_q <= 1'b0;
      read_ptr_q     <= 1'b0;
      free_ptr_q     <= 1'b0;
    end else begin
      if (allocate) begin
        state_q[fill_ptr_q] <= FILLING;
        fill_ptr_q          <= ~fill_ptr_q;
      end
      if (complete) begin
        state_q[complete_ptr_q] <= COMPLETE;
        complete_ptr_q          <= ~complete_ptr_q;
      end
      if (accept_q) begin
        state_q[read_ptr_q] <= READING;
        read_ptr_q          <= ~read_ptr_q;
      end
      if (release_buffer) begin
        state_q[free_ptr_q] <= FREE;
        free_ptr_q          <= ~free_ptr_q;
      end
    end
  end

  // A word leaves its queue count three cycles before its grid bank write,
  // so completion waits until the queues have been empty for four cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_q <= '0;
    end else if (drained & ~complete) begin
      settle_q <= {settle_q[2:0], 1'b1};
    end else begin
      settle_q <= '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Grants, end of symbol and readout done per lane
  // ---------------------------------------------------------------------------

  // A lane holds one grant at a time. It gets the next one after its end of
  // symbol has returned, for the other buffer once that buffer is filling
  // and the lane has not yet closed its symbol there.
  for (genvar l = 0; l < 8; l++) begin : g_lane
    logic       holding_q;
    logic       grant_ptr_q;
    logic       done_ptr_q;
    logic [1:0] eos_seen_q;
    logic [1:0] done_seen_q;

    assign lane_grant_now[l] = ~holding_q
                             & (state_q[grant_ptr_q] == FILLING)
                             & ~eos_seen_q[grant_ptr_q];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        holding_q   <= 1'b0;
        grant_ptr_q <= 1'b0;
        done_ptr_q  <= 1'b0;
        eos_seen_q  <= '0;
        done_seen_q <= '0;
      end else begin
        if (lane_grant_now[l]) begin
          holding_q   <= 1'b1;
          grant_ptr_q <= ~grant_ptr_q;
        end else if (eos_q[l]) begin
          holding_q               <= 1'b0;
          eos_seen_q[~grant_ptr_q] <= 1'b1;
        end
        if (complete) begin
          eos_seen_q[complete_ptr_q] <= 1'b0;
        end
        if (done_q[l]) begin
          done_seen_q[done_ptr_q] <= 1'b1;
          done_ptr_q              <= ~done_ptr_q;
        end
        if (release_buffer) begin
          done_seen_q[free_ptr_q] <= 1'b0;
        end
      end
    end

    assign grant_ptr[l]    = grant_ptr_q;
    assign eos_seen[0][l]  = eos_seen_q[0];
    assign eos_seen[1][l]  = eos_seen_q[1];
    assign done_seen[0][l] = done_seen_q[0];
    assign done_seen[1][l] = done_seen_q[1];
  end

  // ---------------------------------------------------------------------------
  // Readout request
  // ---------------------------------------------------------------------------

  // The request is taken into accept_q beside the east pins, and only
  // grid_avail sees ifft_req directly, so that the port does not reach the
  // buffer state across the die. grid_avail still falls in the cycle after
  // an accepted request, and rises again after the last word of a readout.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_q     <= 1'b0;
      grid_avail_q <= 1'b0;
      running_q    <= 1'b0;
    end else begin
      accept_q     <= accept;
      grid_avail_q <= ~accept
                    & ~accept_q
                    & (state_q[read_ptr_q] == COMPLETE)
                    & (~running_q | readout_last);
      if (accept_q) begin
        running_q <= 1'b1;
      end else if (readout_last) begin
        running_q <= 1'b0;
      end
    end
  end

  assign grid_avail = grid_avail_q;

  // ---------------------------------------------------------------------------
  // Broadcast to the lanes
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q      <= '0;
      rdo_bcast_q  <= 1'b0;
      lane_grant_q <= '0;
    end else begin
      grant_q      <= lane_grant_now;
      rdo_bcast_q  <= accept_q;
      lane_grant_q <= grant_q;
    end
  end

  always_ff @(posedge clk) begin
    grant_buffer_q      <= grant_ptr;
    rdo_buffer_q        <= read_ptr_q;
    rdo_bcast_buffer_q  <= rdo_buffer_q;
    lane_grant_buffer_q <= grant_buffer_q;
  end

  // Synthesis merges equal registers, so each lane's copy of the readout
  // start and buffer is kept in a block of its own. The copies can then be
  // placed beside their lanes.
  for (genvar l = 0; l < 8; l++) begin : g_rdo_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_rdo_start_q[l] <= 1'b0;
      end else begin
        lane_rdo_start_q[l] <= rdo_bcast_q;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      lane_rdo_buffer_q[l] <= rdo_bcast_buffer_q;
    end
  end

  assign lane_grant        = lane_grant_q;
  assign lane_grant_buffer = lane_grant_buffer_q;
  assign lane_rdo_start    = lane_rdo_start_q;
  assign lane_rdo_buffer   = lane_rdo_buffer_q;

  // ---------------------------------------------------------------------------
  // Status and counters
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_count_q  <= '0;
      readout_count_q <= '0;
    end else begin
      if (complete) begin
        symbol_count_q <= symbol_count_q + 1'b1;
      end
      if (accept_q) begin
        readout_count_q <= readout_count_q + 1'b1;
      end
    end
  end

  assign grid_status   = {all_ready_q, state_q[1], state_q[0]};
  assign symbol_count  = symbol_count_q;
  assign readout_count = readout_count_q;

endmodule
