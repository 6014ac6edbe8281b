// ------------------------------------------------------------------
// tmu_stamp_unit.sv    Posting stamp and epoch live counters
// ------------------------------------------------------------------

module tmu_stamp_unit (
  input  logic        core_clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        dispatch,
  input  logic        consume_valid,
  input  logic [2:0]  consume_epoch,
  input  logic        reload_valid,
  input  logic [13:0] reload_count,
  output logic [15:0] next_stamp,
  output logic [7:0]  epoch_live,
  output logic [2:0]  last_epoch,
  output logic        renumber_block
);

  logic [7:0][13:0] epoch_count;
  logic [7:0][13:0] epoch_count_next;
  logic [7:0]       epoch_live_next;
  logic [7:0]       epoch_up;
  logic [7:0]       epoch_down;
  logic             epoch_start;
  logic             stamp_clock;
  logic             count_clock;

  // A new epoch may start only once every entry of its previous lap is gone
  assign renumber_block = epoch_start & epoch_live[next_stamp[15:13]];

  // ------------------------------------------------------------------
  // Next stamp
  // ------------------------------------------------------------------

  tmu_clock_gate u_stamp_gate (
    .clk         (core_clk),
    .enable      (dispatch | reload_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (stamp_clock)
  );

  // The epoch of the last stamp given out is where the base search starts.
  // epoch_start marks a next stamp at the start of an epoch, so the
  // dispatch path reads one register instead of a 13-bit zero test.
  always_ff @(posedge stamp_clock) begin
    if (reset) begin
      next_stamp  <= '0;
      last_epoch  <= 3'd7;
      epoch_start <= 1'b1;
    end else if (reload_valid) begin
      next_stamp  <= {2'b00, reload_count};
      last_epoch  <= (reload_count == 14'd0) ? 3'd7 : 3'd0;
      epoch_start <= reload_count[12:0] == 13'd0;
    end else begin
      next_stamp  <= next_stamp + 16'd1;
      last_epoch  <= next_stamp[15:13];
      epoch_start <= next_stamp[12:0] == 13'h1FFF;
    end
  end

  // ------------------------------------------------------------------
  // Epoch counters
  // ------------------------------------------------------------------

  // Increment and decrement are formed in parallel and picked late
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      epoch_up[e]   = dispatch & (next_stamp[15:13] == 3'(e));
      epoch_down[e] = consume_valid & (consume_epoch == 3'(e));
      if (reload_valid) begin
        epoch_count_next[e] = (e == 0) ? reload_count : 14'd0;
        epoch_live_next[e]  = (e == 0) & (reload_count != 14'd0);
      end else if (epoch_up[e] & ~epoch_down[e]) begin
        epoch_count_next[e] = epoch_count[e] + 14'd1;
        epoch_live_next[e]  = 1'b1;
      end else if (epoch_down[e] & ~epoch_up[e]) begin
        epoch_count_next[e] = epoch_count[e] - 14'd1;
        epoch_live_next[e]  = epoch_count[e] != 14'd1;
      end else begin
        epoch_count_next[e] = epoch_count[e];
        epoch_live_next[e]  = epoch_live[e];
      end
    end
  end

  tmu_clock_gate u_count_gate (
    .clk         (core_clk),
    .enable      (dispatch | consume_valid | reload_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (count_clock)
  );

  always_ff @(posedge count_clock) begin
    if (reset) begin
      epoch_count <= '0;
      epoch_live  <= '0;
    end else begin
      epoch_count <= epoch_count_next;
      epoch_live  <= epoch_live_next;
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

  epoch_no_underflow : assert property (@(posedge core_clk) disable iff (reset !== 1'b0 || !checks_armed) consume_valid |-> (epoch_count[consume_epoch] != 14'd0));

  epoch_no_overflow : assert property (@(posedge core_clk) disable iff (reset !== 1'b0 || !checks_armed) dispatch |-> (epoch_count[next_stamp[15:13]] < 14'd8192));

  dispatch_outside_live_epoch : assert property (@(posedge core_clk) disable iff (reset !== 1'b0 || !checks_armed) dispatch |-> !renumber_block);

  for (genvar e = 0; e < 8; e++) begin : gen_live_check
    live_flag_matches : assert property (@(posedge core_clk) disable iff (reset !== 1'b0 || !checks_armed) epoch_live[e] == (epoch_count[e] != 14'd0));
  end

  epoch_start_matches : assert property (@(posedge core_clk) disable iff (reset !== 1'b0 || !checks_armed) epoch_start == (next_stamp[12:0] == 13'd0));

  reload_alone : assert property (@(posedge core_clk) disable iff (reset !== 1'b0 || !checks_armed) reload_valid |-> !(dispatch | consume_valid));
`endif

endmodule
