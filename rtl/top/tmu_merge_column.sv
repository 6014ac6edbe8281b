// ------------------------------------------------------------------
// tmu_merge_column.sv    Winner holding and first merge stage
// ------------------------------------------------------------------

module tmu_merge_column (
  input  logic             core_clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic [12:0]      cut_low,
  input  logic [7:0][2:0]  epoch_rank,
  input  logic [7:0]       epoch_pass,
  input  logic [7:0]       epoch_edge,
  input  logic [7:0]       epoch_from_base,
  input  logic [1:0]       win_valid,
  input  logic [1:0]       win_hit,
  input  logic [1:0][15:0] win_stamp,
  input  logic [1:0][15:0] win_handle,
  input  logic [1:0]       hold_clear,
  output logic             column_done,
  output logic             column_hit,
  output logic             column_upper,
  output logic [15:0]      column_relative,
  output logic [2:0]       column_epoch,
  output logic [15:0]      column_handle
);

  logic [1:0][15:0] win_relative;
  logic [1:0]       win_visible;
  logic [1:0]       below_cut;
  logic [1:0][2:0]  win_epoch;
  logic [1:0]       win_from_base;

  logic [1:0]       hold_valid;
  logic [1:0]       hold_visible;
  logic [1:0][15:0] hold_relative;
  logic [1:0][2:0]  hold_epoch;
  logic [1:0]       hold_from_base;
  logic [1:0][15:0] hold_handle;

  logic [1:0]       present;
  logic [1:0]       visible;
  logic [1:0][15:0] relative;
  logic [1:0][2:0]  epoch;
  logic [1:0][15:0] handle;

  logic             less_win_win;
  logic             less_win_hold;
  logic             less_hold_win;
  logic             less_hold_hold;
  logic [3:0]       upper_case;
  logic             upper_first;

  // ------------------------------------------------------------------
  // Relative stamp and visibility of each new winner
  // ------------------------------------------------------------------

  // The epoch tables hold (epoch - base) mod 8 and the cut's verdict on
  // the epoch bits, so only the low bits are compared here. A cut equal
  // to the base (every entry older) and a renumbering pass set the pass
  // bit of every epoch.
  for (genvar s = 0; s < 2; s++) begin : gen_slice
    logic hold_clock;

    assign win_epoch[s]     = win_stamp[s][15:13];
    assign win_relative[s]  = {epoch_rank[win_epoch[s]], win_stamp[s][12:0]};
    assign win_from_base[s] = epoch_from_base[win_epoch[s]];

    tmu_compare #(.WIDTH(13)) u_cut_compare (
      .a     (win_stamp[s][12:0]),
      .b     (cut_low),
      .less  (below_cut[s]),
      .equal ()
    );

    assign win_visible[s] = win_hit[s] & (epoch_pass[win_epoch[s]] | (epoch_edge[win_epoch[s]] & below_cut[s]));

    // Holding registers
    always_ff @(posedge core_clk) begin
      if (reset) begin
        hold_valid[s] <= 1'b0;
      end else if (win_valid[s]) begin
        hold_valid[s] <= 1'b1;
      end else if (hold_clear[s]) begin
        hold_valid[s] <= 1'b0;
      end
    end

    tmu_clock_gate u_hold_gate (
      .clk         (core_clk),
      .enable      (win_valid[s] | reset),
      .test_enable (scan_en),
      .gated_clk   (hold_clock)
    );

    // Kept as computed on arrival, which the search context allows
    // because it changes only at a search start, when no winner is held.
    always_ff @(posedge hold_clock) begin
      if (reset) begin
        hold_visible[s]   <= 1'b0;
        hold_relative[s]  <= '0;
        hold_epoch[s]     <= '0;
        hold_from_base[s] <= 1'b0;
        hold_handle[s]    <= '0;
      end else begin
        hold_visible[s]   <= win_visible[s];
        hold_relative[s]  <= win_relative[s];
        hold_epoch[s]     <= win_epoch[s];
        hold_from_base[s] <= win_from_base[s];
        hold_handle[s]    <= win_handle[s];
      end
    end

    // Bypass in the cycle of win_valid
    assign present[s]  = win_valid[s] | hold_valid[s];
    assign visible[s]  = win_valid[s] ? win_visible[s] : hold_visible[s];
    assign relative[s] = win_valid[s] ? win_relative[s] : hold_relative[s];
    assign epoch[s]    = win_valid[s] ? win_epoch[s] : hold_epoch[s];
    assign handle[s]   = win_valid[s] ? win_handle[s] : hold_handle[s];
  end

  // ------------------------------------------------------------------
  // Upper slice first, for each pair of new and held winners
  // ------------------------------------------------------------------

  // The epoch bits are compared as they arrive rather than through the
  // rank table. An epoch at or above the base ranks ahead of one below
  // it, and two epochs on the same side rank as they compare.
  tmu_relative_compare u_win_win (
    .epoch_a     (win_epoch[1]),
    .from_base_a (win_from_base[1]),
    .low_a       (win_stamp[1][12:0]),
    .epoch_b     (win_epoch[0]),
    .from_base_b (win_from_base[0]),
    .low_b       (win_stamp[0][12:0]),
    .less        (less_win_win)
  );

  tmu_relative_compare u_win_hold (
    .epoch_a     (win_epoch[1]),
    .from_base_a (win_from_base[1]),
    .low_a       (win_stamp[1][12:0]),
    .epoch_b     (hold_epoch[0]),
    .from_base_b (hold_from_base[0]),
    .low_b       (hold_relative[0][12:0]),
    .less        (less_win_hold)
  );

  tmu_relative_compare u_hold_win (
    .epoch_a     (hold_epoch[1]),
    .from_base_a (hold_from_base[1]),
    .low_a       (hold_relative[1][12:0]),
    .epoch_b     (win_epoch[0]),
    .from_base_b (win_from_base[0]),
    .low_b       (win_stamp[0][12:0]),
    .less        (less_hold_win)
  );

  tmu_compare #(.WIDTH(16)) u_hold_hold (
    .a     (hold_relative[1]),
    .b     (hold_relative[0]),
    .less  (less_hold_hold),
    .equal ()
  );

  // Indexed by {win_valid[1], win_valid[0]}
  assign upper_case[3] = win_visible[1] & (~win_visible[0] | less_win_win);
  assign upper_case[2] = win_visible[1] & (~hold_visible[0] | less_win_hold);
  assign upper_case[1] = hold_visible[1] & (~win_visible[0] | less_hold_win);
  assign upper_case[0] = hold_visible[1] & (~hold_visible[0] | less_hold_hold);

  assign upper_first = upper_case[win_valid];

  // ------------------------------------------------------------------
  // Stage one register
  // ------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (reset) begin
      column_done     <= 1'b0;
      column_hit      <= 1'b0;
      column_upper    <= 1'b0;
      column_relative <= '0;
      column_epoch    <= '0;
      column_handle   <= '0;
    end else begin
      column_done     <= present[0] & present[1];
      column_hit      <= visible[0] | visible[1];
      column_upper    <= upper_first;
      column_relative <= upper_first ? relative[1] : relative[0];
      column_epoch    <= upper_first ? epoch[1] : epoch[0];
      column_handle   <= upper_first ? handle[1] : handle[0];
    end
  end

endmodule
