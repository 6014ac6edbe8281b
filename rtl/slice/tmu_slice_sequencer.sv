// ------------------------------------------------------------------
// tmu_slice_sequencer.sv    Command phases, row scan, macro ports
// ------------------------------------------------------------------

module tmu_slice_sequencer (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  // Commands
  input  logic          search_valid,
  input  logic          search_renumber,
  input  logic          consume_valid,
  input  logic          consume_take,
  input  logic [15:0]   consume_stamp,
  // Insert queue
  input  logic          arrival_valid,
  input  logic          queue_head_valid,
  input  logic [31:0]   queue_head_handle,
  input  logic [4:0]    queue_count,
  output logic          insert_go,
  // Compaction
  output logic          compact_abandon,
  output logic          compact_hold,
  output logic          compact_fetch_allow,
  output logic          consume_clear,
  input  logic          compact_insert_hold,
  input  logic          compact_fetch,
  input  logic [5:0]    compact_fetch_row,
  input  logic          compact_read_lane0,
  input  logic          compact_read_lane1,
  input  logic [9:0]    compact_read_slot0,
  input  logic [9:0]    compact_read_slot1,
  input  logic          compact_write_go,
  input  logic          compact_write_lane1,
  input  logic [9:0]    compact_write_source0,
  input  logic [9:0]    compact_write_source1,
  input  logic [9:0]    compact_write_target0,
  input  logic [9:0]    compact_write_target1,
  input  logic [31:0]   compact_write_handle0,
  input  logic [31:0]   compact_write_handle1,
  input  logic          compact_tail_load,
  input  logic [10:0]   compact_tail_value,
  output logic [10:0]   tail,
  output logic [10:0]   live,
  // Row pipeline
  output logic          read_go,
  output logic [5:0]    read_row,
  input  logic [15:0]   read_bits,
  output logic          hit_capture,
  output logic          buffer_capture,
  output logic [15:0]   row_bits,
  input  logic [15:0]   row_hit,
  // Valid array
  output logic          set_a_valid,
  output logic [9:0]    set_a_slot,
  output logic          set_b_valid,
  output logic [9:0]    set_b_slot,
  output logic          clear_a_valid,
  output logic [9:0]    clear_a_slot,
  output logic          clear_b_valid,
  output logic [9:0]    clear_b_slot,
  output logic [5:0]    valid_read_row,
  // Renumbering walker
  output logic          walk_find,
  output logic          walk_advance,
  output logic          walk_finish,
  input  logic [5:0]    walk_row,
  input  logic          walk_present,
  input  logic          walk_present_hit,
  input  logic [9:0]    walk_present_slot,
  // Winner
  output logic          winner_load,
  output logic          winner_load_hit,
  output logic [9:0]    winner_load_slot,
  input  logic          winner_read,
  input  logic          winner_hit,
  input  logic [9:0]    winner_slot,
  input  logic [15:0]   winner_handle,
  // Handle macros
  output logic [3:0]    handle_enable,
  output logic [3:0]    handle_write,
  output logic [31:0]   handle_address,
  output logic [127:0]  handle_write_data
);

  localparam logic [2:0] PHASE_IDLE  = 3'd0;
  localparam logic [2:0] PHASE_DRAIN = 3'd1;
  localparam logic [2:0] PHASE_SCAN  = 3'd2;
  localparam logic [2:0] PHASE_WAIT  = 3'd3;
  localparam logic [2:0] PHASE_WALK  = 3'd4;

  logic [2:0]  phase;
  logic        drain_renumber;
  logic [4:0]  drain_left;
  logic [5:0]  scan_row;
  logic        found;
  logic        walk_waiting;

  // ----------------------------------------------------------------
  // Command decode and insert arbitration
  // ----------------------------------------------------------------

  logic        search_start;
  logic        renumber_start;
  logic [4:0]  pending;
  logic        start_empty;
  logic [4:0]  start_left;
  logic        insert_allowed;

  assign search_start   = search_valid & ~search_renumber;
  assign renumber_start = search_valid & search_renumber;
  assign pending        = queue_count + 5'(arrival_valid);
  assign start_empty    = pending == 5'd0;
  assign start_left     = pending - 5'(insert_go);

  // Queued inserts drain before a scan or walk, then wait for its end
  assign insert_allowed = search_valid
                        | (phase == PHASE_DRAIN)
                        | ((phase == PHASE_IDLE) & ~compact_insert_hold)
                        | ((phase == PHASE_WAIT) & ~winner_read & ~compact_insert_hold);
  assign insert_go      = queue_head_valid & insert_allowed;

  // Compaction reads while a search waits for its consume, and writes only after it
  assign compact_abandon     = search_valid;
  assign compact_hold        = search_valid | (phase != PHASE_IDLE);
  assign compact_fetch_allow = ~search_valid & ((phase == PHASE_IDLE) | ((phase == PHASE_WAIT) & ~consume_valid));

  // ----------------------------------------------------------------
  // Row scan
  // ----------------------------------------------------------------

  logic [5:0]  tail_last_row;
  logic [5:0]  last_row;
  logic        scan_now;
  logic        scan_issue;
  logic        scan_last;

  assign tail_last_row  = 6'((tail - 11'd1) >> 4);
  assign last_row       = (tail == 11'd0) ? 6'd0 : tail_last_row;
  assign scan_now       = (phase == PHASE_SCAN) | (search_start & start_empty);
  assign scan_issue     = scan_now & ~found;
  assign scan_last      = scan_row == last_row;
  assign read_go        = scan_issue | compact_fetch;
  assign read_row       = scan_issue ? scan_row : compact_fetch_row;

  // ----------------------------------------------------------------
  // Walk and consume
  // ----------------------------------------------------------------

  logic walk_step;
  logic renumber_write;

  assign walk_find      = ((phase == PHASE_WALK) & ~walk_waiting) | (renumber_start & start_empty);
  assign walk_step      = (phase == PHASE_WALK) & walk_waiting & consume_valid;
  assign walk_advance   = walk_step & consume_take;
  assign walk_finish    = walk_step & ~consume_take;
  assign renumber_write = walk_advance & winner_hit;
  assign consume_clear  = (phase == PHASE_WAIT) & consume_valid & consume_take & winner_hit;

  assign valid_read_row = scan_now ? scan_row : (walk_find ? walk_row : compact_fetch_row);

  // ----------------------------------------------------------------
  // Phase register
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase          <= PHASE_IDLE;
      drain_renumber <= 1'b0;
      drain_left     <= 5'd0;
      scan_row       <= 6'd0;
      found          <= 1'b0;
      walk_waiting   <= 1'b0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (search_valid) begin
            drain_renumber <= search_renumber;
            drain_left     <= start_left;
            if (!start_empty && start_left != 5'd0) begin
              phase <= PHASE_DRAIN;
            end else if (search_renumber) begin
              phase <= PHASE_WALK;
            end else if (start_empty && scan_last) begin
              phase <= PHASE_WAIT;
            end else begin
              phase <= PHASE_SCAN;
            end
          end
        end
        PHASE_DRAIN: begin
          if (insert_go) begin
            drain_left <= drain_left - 5'd1;
          end
          if (insert_go && drain_left == 5'd1) begin
            phase <= drain_renumber ? PHASE_WALK : PHASE_SCAN;
          end
        end
        PHASE_SCAN: begin
          if (found || (scan_issue && scan_last)) begin
            phase <= PHASE_WAIT;
          end
        end
        PHASE_WAIT: begin
          if (consume_valid) begin
            phase <= PHASE_IDLE;
          end
        end
        PHASE_WALK: begin
          if (walk_finish) begin
            phase <= PHASE_IDLE;
          end
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase

      if (scan_issue && !scan_last) begin
        scan_row <= scan_row + 6'd1;
      end else if (scan_issue || phase != PHASE_SCAN) begin
        scan_row <= 6'd0;
      end

      if (((phase == PHASE_WAIT) && consume_valid) || walk_finish) begin
        found <= 1'b0;
      end else if (winner_load && winner_load_hit) begin
        found <= 1'b1;
      end

      if (walk_find && walk_present) begin
        walk_waiting <= 1'b1;
      end else if (walk_step) begin
        walk_waiting <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------
  // Row pipeline: read edge, compare into the hit register, first hit
  // ----------------------------------------------------------------

  logic        stage_load;
  logic        stage_search;
  logic        stage_last;
  logic [5:0]  stage_row;
  logic        row_search;
  logic        row_last;
  logic [5:0]  row_number;
  logic        row_tag_enable;
  logic        row_tag_clock;

  // Valid bits are captured in each channel at the edge that reads the macros
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_load   <= 1'b0;
      stage_search <= 1'b0;
      stage_last   <= 1'b0;
      stage_row    <= 6'd0;
      row_search   <= 1'b0;
      row_last     <= 1'b0;
    end else begin
      stage_load   <= read_go;
      stage_search <= scan_issue;
      stage_last   <= scan_issue & scan_last;
      stage_row    <= read_row;
      row_search   <= stage_search;
      row_last     <= stage_last;
    end
  end

  assign hit_capture    = stage_search;
  assign buffer_capture = stage_load & ~stage_search;
  assign row_tag_enable = stage_load | ~rst_n;

  tmu_clock_gate u_row_tag_gate (
    .clk         (clk),
    .enable      (row_tag_enable),
    .test_enable (scan_en),
    .gated_clk   (row_tag_clock)
  );

  always_ff @(posedge row_tag_clock) begin
    if (!rst_n) begin
      row_number <= 6'd0;
      row_bits   <= 16'd0;
    end else begin
      row_number <= stage_row;
      row_bits   <= read_bits;
    end
  end

  // First hit row wins, rows read behind it are ignored
  logic       compare_hit;
  logic [3:0] compare_column;
  logic       compare_done;

  tmu_slice_first_one u_first_hit (
    .bits  (row_hit),
    .found (compare_hit),
    .index (compare_column)
  );

  assign compare_done     = row_search & ~found & (compare_hit | row_last);
  assign winner_load      = compare_done | (walk_find & walk_present);
  assign winner_load_hit  = compare_done ? compare_hit : walk_present_hit;
  assign winner_load_slot = compare_done ? {row_number, compare_column} : walk_present_slot;

  // ----------------------------------------------------------------
  // Tail and live count
  // ----------------------------------------------------------------

  logic count_enable;
  logic count_clock;

  assign count_enable = insert_go | compact_tail_load | consume_clear | ~rst_n;

  tmu_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (scan_en),
    .gated_clk   (count_clock)
  );

  always_ff @(posedge count_clock) begin
    if (!rst_n) begin
      tail <= 11'd0;
      live <= 11'd0;
    end else begin
      tail <= compact_tail_load ? compact_tail_value : (tail + 11'(insert_go));
      live <= live + 11'(insert_go) - 11'(consume_clear);
    end
  end

  // ----------------------------------------------------------------
  // Valid array updates
  // ----------------------------------------------------------------

  assign set_a_valid   = insert_go | compact_write_go;
  assign set_a_slot    = insert_go ? tail[9:0] : compact_write_target0;
  assign set_b_valid   = compact_write_go & compact_write_lane1;
  assign set_b_slot    = compact_write_target1;
  assign clear_a_valid = consume_clear | compact_write_go;
  assign clear_a_slot  = consume_clear ? winner_slot : compact_write_source0;
  assign clear_b_valid = compact_write_go & compact_write_lane1;
  assign clear_b_slot  = compact_write_source1;

  // ----------------------------------------------------------------
  // Handle macro ports
  // ----------------------------------------------------------------

  logic [3:0] handle_winner;
  logic [3:0] handle_renumber;
  logic [3:0] handle_insert;
  logic [3:0] handle_read0;
  logic [3:0] handle_read1;
  logic [3:0] handle_write0;
  logic [3:0] handle_write1;
  logic [9:0] compact_target1;

  assign compact_target1 = compact_write_target1;
  assign handle_winner   = winner_read ? (4'd1 << winner_slot[1:0]) : 4'd0;
  assign handle_renumber = renumber_write ? (4'd1 << winner_slot[1:0]) : 4'd0;
  assign handle_insert   = insert_go ? (4'd1 << tail[1:0]) : 4'd0;
  assign handle_read0    = compact_read_lane0 ? (4'd1 << compact_read_slot0[1:0]) : 4'd0;
  assign handle_read1    = compact_read_lane1 ? (4'd1 << compact_read_slot1[1:0]) : 4'd0;
  assign handle_write0   = compact_write_go ? (4'd1 << compact_write_target0[1:0]) : 4'd0;
  assign handle_write1   = (compact_write_go & compact_write_lane1) ? (4'd1 << compact_target1[1:0]) : 4'd0;
  assign handle_write    = handle_renumber | handle_insert | handle_write0 | handle_write1;
  assign handle_enable   = handle_winner | handle_read0 | handle_read1 | handle_write;

  for (genvar k = 0; k < 4; k++) begin : g_handle
    always_comb begin
      if (handle_winner[k] || handle_renumber[k]) begin
        handle_address[8*k +: 8] = winner_slot[9:2];
      end else if (handle_insert[k]) begin
        handle_address[8*k +: 8] = tail[9:2];
      end else if (handle_read0[k]) begin
        handle_address[8*k +: 8] = compact_read_slot0[9:2];
      end else if (handle_read1[k]) begin
        handle_address[8*k +: 8] = compact_read_slot1[9:2];
      end else if (handle_write0[k]) begin
        handle_address[8*k +: 8] = compact_write_target0[9:2];
      end else begin
        handle_address[8*k +: 8] = compact_target1[9:2];
      end
    end

    always_comb begin
      if (handle_renumber[k]) begin
        handle_write_data[32*k +: 32] = {consume_stamp, winner_handle};
      end else if (handle_insert[k]) begin
        handle_write_data[32*k +: 32] = queue_head_handle;
      end else if (handle_write0[k]) begin
        handle_write_data[32*k +: 32] = compact_write_handle0;
      end else begin
        handle_write_data[32*k +: 32] = compact_write_handle1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Invariants
  // ----------------------------------------------------------------

  logic [3:0] handle_users_a;
  logic [3:0] handle_users_b;
  logic [3:0] handle_users_c;

  // Overlap of any two users of one handle macro
  assign handle_users_a = (handle_winner & (handle_renumber | handle_insert | handle_read0 | handle_read1 | handle_write0 | handle_write1))
                        | (handle_renumber & (handle_insert | handle_read0 | handle_read1 | handle_write0 | handle_write1));
  assign handle_users_b = (handle_insert & (handle_read0 | handle_read1 | handle_write0 | handle_write1))
                        | (handle_read0 & (handle_read1 | handle_write0 | handle_write1));
  assign handle_users_c = (handle_read1 & (handle_write0 | handle_write1))
                        | (handle_write0 & handle_write1);

`ifndef SYNTHESIS
  // Checks start after six cycles of reset in a row. A random start
  // state is not a state of the design, and the reset synchronizers
  // take up to five cycles to pass a reset on.
  logic [2:0] reset_run = 3'd0;
  logic       checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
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

  property search_users_exclusive;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !(scan_issue && compact_fetch) && !(insert_go && compact_write_go);
  endproperty

  property handle_port_single;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) (handle_users_a | handle_users_b | handle_users_c) == 4'd0;
  endproperty

  property search_only_when_idle;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) search_valid |-> (phase == PHASE_IDLE);
  endproperty

  property consume_only_when_waiting;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) consume_valid |-> ((phase == PHASE_WAIT) || ((phase == PHASE_WALK) && walk_waiting));
  endproperty

  property insert_has_slot;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) arrival_valid |-> ((tail + 11'(queue_count)) < 11'd1024);
  endproperty

  property queue_not_full;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) arrival_valid |-> ((queue_count < 5'd16) || insert_go);
  endproperty

  property tail_covers_live;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) (live <= tail) && (tail <= 11'd1024);
  endproperty

  assert property (search_users_exclusive);
  assert property (handle_port_single);
  assert property (search_only_when_idle);
  assert property (consume_only_when_waiting);
  assert property (insert_has_slot);
  assert property (queue_not_full);
  assert property (tail_covers_live);
`endif

endmodule
