// ------------------------------------------------------------------
// tmu_slice.sv    Slice partition, 1,024 posted receives
// ------------------------------------------------------------------

module tmu_slice (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        srch_valid,
  input  logic        srch_renumber,
  input  logic [61:0] srch_key,
  input  logic        ins_valid,
  input  logic [63:0] ins_entry,
  input  logic [15:0] ins_handle,
  input  logic [15:0] ins_stamp,
  output logic        ins_ready,
  output logic        ins_credit_valid,
  output logic [10:0] ins_credit_count,
  output logic        win_valid,
  output logic        win_hit,
  output logic [15:0] win_stamp,
  output logic [15:0] win_handle,
  input  logic        cons_valid,
  input  logic        cons_take,
  input  logic [15:0] cons_stamp,
  input  logic        cfg_valid,
  input  logic [10:0] cfg_threshold,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ----------------------------------------------------------------
  // Input registers
  // ----------------------------------------------------------------

  logic        search_valid;
  logic        search_renumber;
  logic [61:0] search_key;
  logic        arrival_valid;
  logic [95:0] arrival_word;
  logic        consume_valid;
  logic        consume_take;
  logic [15:0] consume_stamp;
  logic [10:0] threshold;
  logic        search_port_clock;
  logic        insert_port_clock;
  logic        consume_port_clock;
  logic        config_port_clock;

  // Reset input register
  // The reset is registered at the pin like every other input, so that the
  // slice-wide reset tree starts inside the slice. The top delays its own
  // reset by the same stage.
  logic reset_n;

  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      search_valid  <= 1'b0;
      arrival_valid <= 1'b0;
      consume_valid <= 1'b0;
    end else begin
      search_valid  <= srch_valid;
      arrival_valid <= ins_valid;
      consume_valid <= cons_valid;
    end
  end

  tmu_clock_gate u_search_port_gate (
    .clk         (core_clk),
    .enable      (srch_valid | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (search_port_clock)
  );

  always_ff @(posedge search_port_clock) begin
    if (!reset_n) begin
      search_renumber <= 1'b0;
      search_key      <= 62'd0;
    end else begin
      search_renumber <= srch_renumber;
      search_key      <= srch_key;
    end
  end

  tmu_clock_gate u_insert_port_gate (
    .clk         (core_clk),
    .enable      (ins_valid | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (insert_port_clock)
  );

  always_ff @(posedge insert_port_clock) begin
    if (!reset_n) begin
      arrival_word <= 96'd0;
    end else begin
      arrival_word <= {ins_stamp, ins_handle, ins_entry};
    end
  end

  tmu_clock_gate u_consume_port_gate (
    .clk         (core_clk),
    .enable      (cons_valid | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (consume_port_clock)
  );

  always_ff @(posedge consume_port_clock) begin
    if (!reset_n) begin
      consume_take  <= 1'b0;
      consume_stamp <= 16'd0;
    end else begin
      consume_take  <= cons_take;
      consume_stamp <= cons_stamp;
    end
  end

  // Threshold register doubles as the configuration port register
  tmu_clock_gate u_config_port_gate (
    .clk         (core_clk),
    .enable      (cfg_valid | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (config_port_clock)
  );

  always_ff @(posedge config_port_clock) begin
    if (!reset_n) begin
      threshold <= 11'd16;
    end else begin
      threshold <= cfg_threshold;
    end
  end

  // ----------------------------------------------------------------
  // Insert queue
  // ----------------------------------------------------------------

  logic        insert_go;
  logic        queue_head_valid;
  logic [95:0] queue_head_word;
  logic [4:0]  queue_count;
  logic        ready_next;

  tmu_slice_insert u_insert (
    .clk           (core_clk),
    .rst_n           (reset_n),
    .scan_en       (scan_en),
    .arrival_valid (arrival_valid),
    .arrival_word  (arrival_word),
    .write_go      (insert_go),
    .head_valid    (queue_head_valid),
    .head_word     (queue_head_word),
    .queue_count   (queue_count),
    .ready_next    (ready_next)
  );

  // ----------------------------------------------------------------
  // Storage
  // ----------------------------------------------------------------

  logic          read_go;
  logic [5:0]    read_row;
  logic [15:0]   read_bits;
  logic          hit_capture;
  logic          buffer_capture;
  logic [15:0]   row_bits;
  logic [15:0]   row_hit;
  logic          compact_write_go;
  logic          compact_write_lane1;
  logic [3:0]    compact_write_column0;
  logic [3:0]    compact_write_column1;
  logic [9:0]    compact_write_target0;
  logic [9:0]    compact_write_target1;
  logic          compact_exchange_load;
  logic [10:0]   tail;
  logic [3:0]    handle_enable;
  logic [3:0]    handle_write;
  logic [31:0]   handle_address;
  logic [127:0]  handle_write_data;
  logic [127:0]  handle_read_data;
  logic          set_a_valid;
  logic [9:0]    set_a_slot;
  logic          set_b_valid;
  logic [9:0]    set_b_slot;
  logic          clear_a_valid;
  logic [9:0]    clear_a_slot;
  logic          clear_b_valid;
  logic [9:0]    clear_b_slot;
  logic [5:0]    valid_read_row;
  logic [15:0]   valid_read_bits;

  tmu_slice_row_store u_row_store (
    .clk            (core_clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .read_go        (read_go),
    .read_row       (read_row),
    .key            (search_key),
    .hit_capture    (hit_capture),
    .buffer_capture (buffer_capture),
    .hit            (row_hit),
    .set_a_valid    (set_a_valid),
    .set_a_slot     (set_a_slot),
    .set_b_valid    (set_b_valid),
    .set_b_slot     (set_b_slot),
    .clear_a_valid  (clear_a_valid),
    .clear_a_slot   (clear_a_slot),
    .clear_b_valid  (clear_b_valid),
    .clear_b_slot   (clear_b_slot),
    .valid_read_row (valid_read_row),
    .valid_bits     (valid_read_bits),
    .read_bits      (read_bits),
    .insert_go      (insert_go),
    .insert_slot    (tail[9:0]),
    .insert_entry   (queue_head_word[63:0]),
    .move_go        (compact_write_go),
    .move_lane1     (compact_write_lane1),
    .move_column0   (compact_write_column0),
    .move_column1   (compact_write_column1),
    .move_target0   (compact_write_target0),
    .move_target1   (compact_write_target1),
    .exchange_load  (compact_exchange_load)
  );

  tmu_slice_handle_store u_handle_store (
    .clk              (core_clk),
    .macro_enable     (handle_enable),
    .macro_write      (handle_write),
    .macro_address    (handle_address),
    .macro_write_data (handle_write_data),
    .macro_read_data  (handle_read_data)
  );

  // ----------------------------------------------------------------
  // Compaction
  // ----------------------------------------------------------------

  logic          compact_abandon;
  logic          compact_hold;
  logic          compact_fetch_allow;
  logic          consume_clear;
  logic          winner_read;
  logic [9:0]    winner_slot;
  logic          compact_insert_hold;
  logic          compact_fetch;
  logic [5:0]    compact_fetch_row;
  logic          compact_read_lane0;
  logic          compact_read_lane1;
  logic [9:0]    compact_read_slot0;
  logic [9:0]    compact_read_slot1;
  logic [9:0]    compact_write_source0;
  logic [9:0]    compact_write_source1;
  logic [31:0]   compact_write_handle0;
  logic [31:0]   compact_write_handle1;
  logic          compact_tail_load;
  logic [10:0]   compact_tail_value;
  logic          credit_valid;
  logic [10:0]   credit_count;
  logic [10:0]   live;

  tmu_slice_compact u_compact (
    .clk              (core_clk),
    .rst_n              (reset_n),
    .scan_en          (scan_en),
    .abandon          (compact_abandon),
    .hold             (compact_hold),
    .fetch_allow      (compact_fetch_allow),
    .handle_busy      (winner_read),
    .insert_go        (insert_go),
    .consume_clear    (consume_clear),
    .consume_slot     (winner_slot),
    .tail             (tail),
    .live             (live),
    .threshold        (threshold),
    .row_bits         (row_bits),
    .handle_read_data (handle_read_data),
    .fetch            (compact_fetch),
    .fetch_row        (compact_fetch_row),
    .insert_hold      (compact_insert_hold),
    .read_lane0       (compact_read_lane0),
    .read_lane1       (compact_read_lane1),
    .read_slot0       (compact_read_slot0),
    .read_slot1       (compact_read_slot1),
    .write_go         (compact_write_go),
    .write_lane1      (compact_write_lane1),
    .write_source0    (compact_write_source0),
    .write_source1    (compact_write_source1),
    .write_target0    (compact_write_target0),
    .write_target1    (compact_write_target1),
    .write_column0    (compact_write_column0),
    .write_column1    (compact_write_column1),
    .write_handle0    (compact_write_handle0),
    .write_handle1    (compact_write_handle1),
    .exchange_load    (compact_exchange_load),
    .tail_load        (compact_tail_load),
    .tail_value       (compact_tail_value),
    .credit_valid     (credit_valid),
    .credit_count     (credit_count)
  );

  // ----------------------------------------------------------------
  // Renumbering walker
  // ----------------------------------------------------------------

  logic       walk_find;
  logic       walk_advance;
  logic       walk_finish;
  logic [5:0] walk_row;
  logic       walk_present;
  logic       walk_present_hit;
  logic [9:0] walk_present_slot;

  tmu_slice_walker u_walker (
    .clk          (core_clk),
    .rst_n          (reset_n),
    .find         (walk_find),
    .advance      (walk_advance),
    .advance_slot (winner_slot),
    .finish       (walk_finish),
    .tail         (tail),
    .row_bits     (valid_read_bits),
    .row          (walk_row),
    .present      (walk_present),
    .present_hit  (walk_present_hit),
    .present_slot (walk_present_slot)
  );

  // ----------------------------------------------------------------
  // Winner and win outputs
  // ----------------------------------------------------------------

  logic       winner_load;
  logic       winner_load_hit;
  logic [9:0] winner_load_slot;
  logic       winner_hit;

  tmu_slice_winner u_winner (
    .clk              (core_clk),
    .rst_n              (reset_n),
    .scan_en          (scan_en),
    .load             (winner_load),
    .load_hit         (winner_load_hit),
    .load_slot        (winner_load_slot),
    .handle_read_data (handle_read_data),
    .handle_read      (winner_read),
    .winner_hit       (winner_hit),
    .winner_slot      (winner_slot),
    .win_valid        (win_valid),
    .win_hit          (win_hit),
    .win_stamp        (win_stamp),
    .win_handle       (win_handle)
  );

  // ----------------------------------------------------------------
  // Sequencer and macro ports
  // ----------------------------------------------------------------

  tmu_slice_sequencer u_sequencer (
    .clk                   (core_clk),
    .rst_n                   (reset_n),
    .scan_en               (scan_en),
    .search_valid          (search_valid),
    .search_renumber       (search_renumber),
    .consume_valid         (consume_valid),
    .consume_take          (consume_take),
    .consume_stamp         (consume_stamp),
    .arrival_valid         (arrival_valid),
    .queue_head_valid      (queue_head_valid),
    .queue_head_handle     (queue_head_word[95:64]),
    .queue_count           (queue_count),
    .insert_go             (insert_go),
    .compact_abandon       (compact_abandon),
    .compact_hold          (compact_hold),
    .compact_fetch_allow   (compact_fetch_allow),
    .consume_clear         (consume_clear),
    .compact_insert_hold   (compact_insert_hold),
    .compact_fetch         (compact_fetch),
    .compact_fetch_row     (compact_fetch_row),
    .compact_read_lane0    (compact_read_lane0),
    .compact_read_lane1    (compact_read_lane1),
    .compact_read_slot0    (compact_read_slot0),
    .compact_read_slot1    (compact_read_slot1),
    .compact_write_go      (compact_write_go),
    .compact_write_lane1   (compact_write_lane1),
    .compact_write_source0 (compact_write_source0),
    .compact_write_source1 (compact_write_source1),
    .compact_write_target0 (compact_write_target0),
    .compact_write_target1 (compact_write_target1),
    .compact_write_handle0 (compact_write_handle0),
    .compact_write_handle1 (compact_write_handle1),
    .compact_tail_load     (compact_tail_load),
    .compact_tail_value    (compact_tail_value),
    .tail                  (tail),
    .live                  (live),
    .read_go               (read_go),
    .read_row              (read_row),
    .read_bits             (read_bits),
    .hit_capture           (hit_capture),
    .buffer_capture        (buffer_capture),
    .row_bits              (row_bits),
    .row_hit               (row_hit),
    .set_a_valid           (set_a_valid),
    .set_a_slot            (set_a_slot),
    .set_b_valid           (set_b_valid),
    .set_b_slot            (set_b_slot),
    .clear_a_valid         (clear_a_valid),
    .clear_a_slot          (clear_a_slot),
    .clear_b_valid         (clear_b_valid),
    .clear_b_slot          (clear_b_slot),
    .valid_read_row        (valid_read_row),
    .walk_find             (walk_find),
    .walk_advance          (walk_advance),
    .walk_finish           (walk_finish),
    .walk_row              (walk_row),
    .walk_present          (walk_present),
    .walk_present_hit      (walk_present_hit),
    .walk_present_slot     (walk_present_slot),
    .winner_load           (winner_load),
    .winner_load_hit       (winner_load_hit),
    .winner_load_slot      (winner_load_slot),
    .winner_read           (winner_read),
    .winner_hit            (winner_hit),
    .winner_slot           (winner_slot),
    .winner_handle         (win_handle),
    .handle_enable         (handle_enable),
    .handle_write          (handle_write),
    .handle_address        (handle_address),
    .handle_write_data     (handle_write_data)
  );

  // ----------------------------------------------------------------
  // Output registers
  // ----------------------------------------------------------------

  logic credit_port_clock;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      ins_ready        <= 1'b0;
      ins_credit_valid <= 1'b0;
    end else begin
      ins_ready        <= ready_next;
      ins_credit_valid <= credit_valid;
    end
  end

  tmu_clock_gate u_credit_port_gate (
    .clk         (core_clk),
    .enable      (credit_valid | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (credit_port_clock)
  );

  always_ff @(posedge credit_port_clock) begin
    if (!reset_n) begin
      ins_credit_count <= 11'd0;
    end else begin
      ins_credit_count <= credit_count;
    end
  end

  // Scan chains are stitched at layout
  logic unused_test;

  assign unused_test = ^{test_mode, scan_in};
  assign scan_out    = 8'd0;

endmodule
