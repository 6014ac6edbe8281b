// ------------------------------------------------------------------
// tmu_merge.sv    Eight-way winner merge, consume and renumbering
// ------------------------------------------------------------------

module tmu_merge (
  input  logic            core_clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic            search_start,
  input  logic            search_renumber,
  input  logic [15:0]     search_relative_cut,
  input  logic [2:0]      search_base_epoch,
  input  logic [7:0]      win_valid,
  input  logic [7:0]      win_hit,
  input  logic [7:0][15:0] win_stamp,
  input  logic [7:0][15:0] win_handle,
  output logic [7:0]      cons_valid,
  output logic [7:0]      cons_take,
  output logic [15:0]     cons_stamp,
  output logic            outcome_valid,
  output logic            outcome_hit,
  output logic [15:0]     outcome_stamp,
  output logic [15:0]     outcome_handle,
  output logic            consume_valid,
  output logic [2:0]      consume_epoch,
  output logic            reload_valid,
  output logic [13:0]     reload_count,
  output logic            notice_valid,
  output logic            notice_hit,
  output logic            notice_renumber
);

  logic [3:0]       column_done;
  logic [3:0]       column_hit;
  logic [3:0]       column_upper;
  logic [3:0][15:0] column_relative;
  logic [3:0][2:0]  column_epoch;
  logic [3:0][15:0] column_handle;
  logic [7:0]       hold_clear;

  logic [7:0][2:0]  epoch_rank;
  logic [7:0]       epoch_pass;
  logic [7:0]       epoch_edge;
  logic [7:0]       epoch_from_base;
  logic             table_clock;

  logic [3:0][3:0]  precedes;
  logic [3:0]       winner;
  logic             any_hit;
  logic [15:0]      winner_stamp;
  logic [15:0]      winner_handle;
  logic [2:0]       winner_slice;
  logic             armed;
  logic [1:0]       cooldown;
  logic             fire;
  logic             stage_clock;

  logic             decided;
  logic             decided_hit;
  logic             decided_renumber;
  logic [15:0]      decided_stamp;
  logic [15:0]      decided_handle;
  logic [2:0]       decided_slice;
  logic [13:0]      renumber_count;

  logic             cons_stage_valid;
  logic             cons_stage_all;
  logic [7:0]       cons_stage_take;
  logic [15:0]      cons_stage_stamp;

  // ------------------------------------------------------------------
  // Epoch tables
  // ------------------------------------------------------------------

  // Loaded in the cycle of search_start, one cycle after the search
  // context, and read only by winners, which come later.
  tmu_clock_gate u_table_gate (
    .clk         (core_clk),
    .enable      (search_start | reset),
    .test_enable (scan_en),
    .gated_clk   (table_clock)
  );

  always_ff @(posedge table_clock) begin
    if (reset) begin
      epoch_rank      <= '0;
      epoch_pass      <= '0;
      epoch_edge      <= '0;
      epoch_from_base <= '0;
    end else begin
      for (int e = 0; e < 8; e++) begin
        epoch_rank[e]      <= 3'(e) - search_base_epoch;
        epoch_pass[e]      <= search_renumber | (search_relative_cut == 16'd0)
                            | ((3'(e) - search_base_epoch) < search_relative_cut[15:13]);
        epoch_edge[e]      <= (3'(e) - search_base_epoch) == search_relative_cut[15:13];
        epoch_from_base[e] <= 3'(e) >= search_base_epoch;
      end
    end
  end

  // ------------------------------------------------------------------
  // Stage one: columns of two slices across the spine
  // ------------------------------------------------------------------

  for (genvar c = 0; c < 4; c++) begin : gen_column
    tmu_merge_column u_column (
      .core_clk        (core_clk),
      .reset           (reset),
      .scan_en         (scan_en),
      .cut_low         (search_relative_cut[12:0]),
      .epoch_rank      (epoch_rank),
      .epoch_pass      (epoch_pass),
      .epoch_edge      (epoch_edge),
      .epoch_from_base (epoch_from_base),
      .win_valid       ({win_valid[c + 4], win_valid[c]}),
      .win_hit         ({win_hit[c + 4], win_hit[c]}),
      .win_stamp       ({win_stamp[c + 4], win_stamp[c]}),
      .win_handle      ({win_handle[c + 4], win_handle[c]}),
      .hold_clear      ({hold_clear[c + 4], hold_clear[c]}),
      .column_done     (column_done[c]),
      .column_hit      (column_hit[c]),
      .column_upper    (column_upper[c]),
      .column_relative (column_relative[c]),
      .column_epoch    (column_epoch[c]),
      .column_handle   (column_handle[c])
    );
  end

  // ------------------------------------------------------------------
  // Stage two: four columns, all pairs compared at once
  // ------------------------------------------------------------------

  // Ties cannot occur between live stamps; the lower column wins one anyway
  for (genvar i = 0; i < 4; i++) begin : gen_row
    assign precedes[i][i] = 1'b0;

    for (genvar j = i + 1; j < 4; j++) begin : gen_pair
      logic later;

      tmu_compare #(.WIDTH(16)) u_compare (
        .a     (column_relative[j]),
        .b     (column_relative[i]),
        .less  (later),
        .equal ()
      );

      assign precedes[i][j] = column_hit[i] & (~column_hit[j] | ~later);
      assign precedes[j][i] = column_hit[j] & ~precedes[i][j];
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      winner[i] = column_hit[i];
      for (int j = 0; j < 4; j++) begin
        if (j != i) begin
          winner[i] = winner[i] & ~precedes[j][i];
        end
      end
    end
  end

  always_comb begin
    winner_stamp  = '0;
    winner_handle = '0;
    winner_slice  = '0;
    for (int i = 0; i < 4; i++) begin
      winner_stamp  = winner_stamp | ({16{winner[i]}} & {column_epoch[i], column_relative[i][12:0]});
      winner_handle = winner_handle | ({16{winner[i]}} & column_handle[i]);
      winner_slice  = winner_slice | ({3{winner[i]}} & {column_upper[i], 2'(i)});
    end
  end

  assign any_hit = |column_hit;

  // The stage registers need two cycles to show a cleared holding register
  assign fire = armed & (cooldown == 2'd0) & (&column_done);

  always_ff @(posedge core_clk) begin
    if (reset) begin
      armed    <= 1'b0;
      cooldown <= '0;
      decided  <= 1'b0;
    end else begin
      if (search_start) begin
        armed <= 1'b1;
      end else if (fire & (~search_renumber | ~any_hit)) begin
        armed <= 1'b0;
      end

      if (fire) begin
        cooldown <= 2'd2;
      end else if (cooldown != 2'd0) begin
        cooldown <= cooldown - 2'd1;
      end

      decided <= fire;
    end
  end

  tmu_clock_gate u_stage_gate (
    .clk         (core_clk),
    .enable      (fire | reset),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    if (reset) begin
      decided_hit      <= 1'b0;
      decided_renumber <= 1'b0;
      decided_stamp    <= '0;
      decided_handle   <= '0;
      decided_slice    <= '0;
    end else begin
      decided_hit      <= any_hit;
      decided_renumber <= search_renumber;
      decided_stamp    <= winner_stamp;
      decided_handle   <= winner_handle;
      decided_slice    <= winner_slice;
    end
  end

  // A renumbering step frees only the slice that presented the entry
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      hold_clear[i] = decided & (~decided_renumber | ~decided_hit | (decided_slice == 3'(i)));
    end
  end

  // ------------------------------------------------------------------
  // Outcome, stamp unit and controller notice
  // ------------------------------------------------------------------

  assign outcome_valid  = decided & ~decided_renumber;
  assign outcome_hit    = decided_hit;
  assign outcome_stamp  = decided_stamp;
  assign outcome_handle = decided_handle;

  assign consume_valid = decided & ~decided_renumber & decided_hit;
  assign consume_epoch = decided_stamp[15:13];
  assign reload_valid  = decided & decided_renumber & ~decided_hit;
  assign reload_count  = renumber_count;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      renumber_count  <= '0;
      notice_valid    <= 1'b0;
      notice_hit      <= 1'b0;
      notice_renumber <= 1'b0;
    end else begin
      if (search_start) begin
        renumber_count <= '0;
      end else if (decided & decided_renumber & decided_hit) begin
        renumber_count <= renumber_count + 14'd1;
      end

      notice_valid    <= decided & (~decided_renumber | ~decided_hit);
      notice_hit      <= decided_hit;
      notice_renumber <= decided_renumber;
    end
  end

  // ------------------------------------------------------------------
  // Consume and release to the slices
  // ------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (reset) begin
      cons_stage_valid <= 1'b0;
      cons_stage_all   <= 1'b0;
      cons_stage_take  <= '0;
      cons_stage_stamp <= '0;
      cons_valid       <= '0;
      cons_take        <= '0;
      cons_stamp       <= '0;
    end else begin
      cons_stage_valid <= decided;
      cons_stage_all   <= ~decided_renumber | ~decided_hit;
      for (int i = 0; i < 8; i++) begin
        cons_stage_take[i] <= decided_hit & (decided_slice == 3'(i));
      end
      cons_stage_stamp <= {2'b00, renumber_count};

      for (int i = 0; i < 8; i++) begin
        cons_valid[i] <= cons_stage_valid & (cons_stage_all | cons_stage_take[i]);
        cons_take[i]  <= cons_stage_valid & cons_stage_take[i];
      end
      cons_stamp <= cons_stage_stamp;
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

  single_winner : assert property (@(posedge core_clk) disable iff (reset !== 1'b0 || !checks_armed) fire |-> ((winner & (winner - 4'd1)) == 4'd0));

  no_stray_winner : assert property (@(posedge core_clk) disable iff (reset !== 1'b0 || !checks_armed) (win_valid != 8'd0) |-> armed);

  // Epoch tables and held winners against the search context
  logic [7:0][2:0] expected_rank;
  logic [7:0]      expected_pass;
  logic [7:0]      expected_edge;
  logic [7:0]      expected_from_base;

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      expected_rank[e]      = 3'(e) - search_base_epoch;
      expected_pass[e]      = search_renumber | (search_relative_cut == 16'd0) | (expected_rank[e] < search_relative_cut[15:13]);
      expected_edge[e]      = expected_rank[e] == search_relative_cut[15:13];
      expected_from_base[e] = 3'(e) >= search_base_epoch;
    end
  end

  tables_current : assert property (@(posedge core_clk) disable iff (reset !== 1'b0 || !checks_armed) (win_valid != 8'd0) |-> ((epoch_rank == expected_rank) && (epoch_pass == expected_pass) && (epoch_edge == expected_edge) && (epoch_from_base == expected_from_base)));

  for (genvar c = 0; c < 4; c++) begin : gen_hold_check
    none_held_at_start : assert property (@(posedge core_clk) disable iff (reset !== 1'b0 || !checks_armed) search_start |-> (gen_column[c].u_column.hold_valid == 2'b00));
  end
`endif

endmodule
