// ------------------------------------------------------------------
// tmu_search_control.sv    Header read, launch and renumbering start
// ------------------------------------------------------------------

module tmu_search_control (
  input  logic         core_clk,
  input  logic         reset,
  input  logic         fifo_read_reset,
  input  logic         scan_en,
  input  logic         fifo_empty,
  input  logic [127:0] fifo_data,
  output logic         fifo_read,
  input  logic [15:0]  stamp_copy,
  input  logic [7:0]   epoch_live_copy,
  input  logic [2:0]   last_epoch_copy,
  input  logic         renumber_request,
  input  logic         post_wait,
  input  logic         notice_valid,
  input  logic         notice_hit,
  input  logic         notice_renumber,
  input  logic         result_taken,
  input  logic         unexpected_taken,
  output logic         launch_valid,
  output logic         launch_renumber,
  output logic [127:0] launch_flit,
  output logic [15:0]  launch_relative_cut,
  output logic [2:0]   launch_base_epoch
);

  logic [15:0]  cut_stamp;
  logic [2:0]   cut_base_epoch;
  logic [7:0]   candidate;
  logic [15:0]  candidate_twice;
  logic [7:0]   rotated;
  logic [2:0]   base_offset;
  logic [2:0]   base_epoch;

  logic         pending_valid;
  logic [127:0] pending_flit;
  logic         pending_clock;
  logic         busy;
  logic [2:0]   holdoff;
  logic [1:0]   result_credit;
  logic [1:0]   unexpected_credit;
  logic         idle;
  logic         start_search;
  logic         start_renumber;
  logic         launch_clock;
  logic         result_free;
  logic         unexpected_free;

  // ------------------------------------------------------------------
  // Cut and base epoch
  // ------------------------------------------------------------------

  // The base is the start of the oldest epoch holding a live entry. The
  // epoch of the stamp before the cut is the newest one, so the scan starts
  // just after it and ends on it when no epoch is live.
  always_comb begin
    candidate = epoch_live_copy;
    candidate[last_epoch_copy] = 1'b1;
  end

  assign candidate_twice = {candidate, candidate};
  assign rotated         = candidate_twice[(4'(last_epoch_copy) + 4'd1) +: 8];

  always_comb begin
    base_offset = 3'd7;
    for (int k = 6; k >= 0; k--) begin
      if (rotated[k]) begin
        base_offset = 3'(k);
      end
    end
  end

  assign base_epoch = last_epoch_copy + 3'd1 + base_offset;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      cut_stamp      <= '0;
      cut_base_epoch <= '0;
    end else begin
      cut_stamp      <= stamp_copy;
      cut_base_epoch <= base_epoch;
    end
  end

  // ------------------------------------------------------------------
  // Controller
  // ------------------------------------------------------------------

  assign idle           = ~busy & (holdoff == 3'd0);
  assign start_renumber = idle & renumber_request;
  // post_wait and the cut both show the east end three edges back, so a
  // search launched with post_wait low has every aged post below its cut
  assign start_search   = idle & pending_valid & ~renumber_request & ~post_wait;
  // No read while the core reset holds this controller: the FIFO's read
  // pointer and the credit return keep their state through a core reset,
  // so a header read then would be dropped with its credit returned.
  assign fifo_read      = ~reset & idle & ~pending_valid & ~renumber_request & ~fifo_empty & ~fifo_read_reset & (result_credit != 2'd0) & (unexpected_credit != 2'd0);

  // A header takes a credit of both buffers; the one that its outcome
  // does not use comes back with the notice, and may come back in the
  // same cycle as an entry taken at that buffer's port
  assign result_free     = notice_valid & ~notice_renumber & ~notice_hit;
  assign unexpected_free = notice_valid & ~notice_renumber & notice_hit;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      busy              <= 1'b0;
      holdoff           <= '0;
      pending_valid     <= 1'b0;
      result_credit     <= 2'd2;
      unexpected_credit <= 2'd2;
    end else begin
      if (start_search | start_renumber) begin
        busy <= 1'b1;
      end else if (notice_valid) begin
        busy <= 1'b0;
      end

      // Let the stamp copies and the renumbering request settle after a pass
      if (notice_valid & notice_renumber) begin
        holdoff <= 3'd7;
      end else if (holdoff != 3'd0) begin
        holdoff <= holdoff - 3'd1;
      end

      if (fifo_read) begin
        pending_valid <= 1'b1;
      end else if (start_search) begin
        pending_valid <= 1'b0;
      end

      result_credit     <= result_credit - 2'(fifo_read) + 2'(result_taken) + 2'(result_free);
      unexpected_credit <= unexpected_credit - 2'(fifo_read) + 2'(unexpected_taken) + 2'(unexpected_free);
    end
  end

  // Pending header
  tmu_clock_gate u_pending_gate (
    .clk         (core_clk),
    .enable      (fifo_read | reset),
    .test_enable (scan_en),
    .gated_clk   (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    if (reset) begin
      pending_flit <= '0;
    end else begin
      pending_flit <= fifo_data;
    end
  end

  // ------------------------------------------------------------------
  // Launch register
  // ------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (reset) begin
      launch_valid <= 1'b0;
    end else begin
      launch_valid <= start_search | start_renumber;
    end
  end

  tmu_clock_gate u_launch_gate (
    .clk         (core_clk),
    .enable      (start_search | start_renumber | reset),
    .test_enable (scan_en),
    .gated_clk   (launch_clock)
  );

  always_ff @(posedge launch_clock) begin
    if (reset) begin
      launch_renumber     <= 1'b0;
      launch_flit         <= '0;
      launch_relative_cut <= '0;
      launch_base_epoch   <= '0;
    end else begin
      launch_renumber     <= start_renumber;
      launch_flit         <= pending_flit;
      launch_relative_cut <= {cut_stamp[15:13] - cut_base_epoch, cut_stamp[12:0]};
      launch_base_epoch   <= cut_base_epoch;
    end
  end

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------

`ifndef SYNTHESIS
  // Checks start after six cycles of reset in a row. A random start
  // state is not a state of the design, and the reset synchronizers
  // take up to five cycles to pass a reset on.
  logic [2:0] reset_run = 3'd0;
  logic       checks_armed = 1'b0;

  always @(posedge core_clk) begin
    if (reset === 1'b1) begin
      if (reset_run != 3'd7) begin
        reset_run <= reset_run + 3'd1;
      end
      if (reset_run >= 3'd5) begin
        checks_armed <= 1'b1;
      end
    end else begin
      reset_run <= 3'd0;
    end
  end

  result_credit_range : assert property (@(posedge core_clk) disable iff (reset !== 1'b0 || !checks_armed) result_credit <= 2'd2);

  unexpected_credit_range : assert property (@(posedge core_clk) disable iff (reset !== 1'b0 || !checks_armed) unexpected_credit <= 2'd2);

  no_launch_while_busy : assert property (@(posedge core_clk) disable iff (reset !== 1'b0 || !checks_armed) (start_search | start_renumber) |-> !busy);
`endif

endmodule
