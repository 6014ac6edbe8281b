// ------------------------------------------------------------------
// tmu_slice_compact.sv    Compaction pass with two move lanes
// ------------------------------------------------------------------

module tmu_slice_compact (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          abandon,
  input  logic          hold,
  input  logic          fetch_allow,
  input  logic          handle_busy,
  input  logic          insert_go,
  input  logic          consume_clear,
  input  logic [9:0]    consume_slot,
  input  logic [10:0]   tail,
  input  logic [10:0]   live,
  input  logic [10:0]   threshold,
  input  logic [15:0]   row_bits,
  input  logic [127:0]  handle_read_data,
  output logic          fetch,
  output logic [5:0]    fetch_row,
  output logic          insert_hold,
  output logic          read_lane0,
  output logic          read_lane1,
  output logic [9:0]    read_slot0,
  output logic [9:0]    read_slot1,
  output logic          write_go,
  output logic          write_lane1,
  output logic [9:0]    write_source0,
  output logic [9:0]    write_source1,
  output logic [9:0]    write_target0,
  output logic [9:0]    write_target1,
  output logic [3:0]    write_column0,
  output logic [3:0]    write_column1,
  output logic [31:0]   write_handle0,
  output logic [31:0]   write_handle1,
  output logic          exchange_load,
  output logic          tail_load,
  output logic [10:0]   tail_value,
  output logic          credit_valid,
  output logic [10:0]   credit_count
);

  // ----------------------------------------------------------------
  // State
  // ----------------------------------------------------------------

  logic        pass_active;
  logic [10:0] write_pointer;
  logic [10:0] read_pointer;
  logic        fetch_pending;
  logic        buffered;
  logic        row_finished;
  logic [5:0]  buffer_row;
  logic [4:0]  cursor;
  logic        cancel_valid;
  logic [3:0]  cancel_column;
  logic [3:0]  first_column;

  // Pick stage: up to two entries of the buffered row, by column
  logic [1:0]  pick_lanes;
  logic [3:0]  pick_column0;
  logic [3:0]  pick_column1;

  // Issued stage: handle words on the macro outputs
  logic [1:0]  issued_lanes;
  logic [3:0]  issued_column0;
  logic [3:0]  issued_column1;

  // Move queue: entries with their handle words, head first
  logic [1:0]  head_lanes;
  logic [3:0]  head_column0;
  logic [3:0]  head_column1;
  logic [31:0] head_handle0;
  logic [31:0] head_handle1;
  logic [1:0]  next_lanes;
  logic [3:0]  next_column0;
  logic [3:0]  next_column1;
  logic [31:0] next_handle0;
  logic [31:0] next_handle1;

  // ----------------------------------------------------------------
  // Pass start and tail
  // ----------------------------------------------------------------

  logic [10:0] holes;
  logic [10:0] threshold_floor;
  logic        start;
  logic [6:0]  tail_last_row;
  logic        last_row;
  logic [10:0] row_end;

  assign holes           = tail - live;
  assign threshold_floor = (threshold == 11'd0) ? 11'd1 : threshold;
  assign start           = ~pass_active & ~hold & ((holes >= threshold_floor) | (tail[10] & (holes != 11'd0)));
  assign tail_last_row   = 7'((tail - 11'd1) >> 4);
  assign last_row        = {1'b0, buffer_row} == tail_last_row;
  assign row_end         = last_row ? tail : {({1'b0, buffer_row} + 7'd1), 4'd0};

  // Inserts wait while the buffered row holds the tail
  assign insert_hold = (fetch_pending | buffered) & (last_row | ({1'b0, buffer_row} == tail[10:4]));

  // ----------------------------------------------------------------
  // Consume of a buffered entry
  // ----------------------------------------------------------------

  // The row was read before the consume, so the consumed entry is dropped
  // from every stage and masked in the buffered valid bits.
  logic        drop;
  logic [3:0]  drop_column;
  logic [1:0]  pick_drop;
  logic [1:0]  issued_drop;
  logic [1:0]  head_drop;
  logic [1:0]  next_drop;
  logic [15:0] row_live;

  assign drop        = consume_clear & (fetch_pending | buffered) & (consume_slot[9:4] == buffer_row);
  assign drop_column = consume_slot[3:0];
  assign pick_drop   = {2{drop}} & {pick_column1 == drop_column, pick_column0 == drop_column};
  assign issued_drop = {2{drop}} & {issued_column1 == drop_column, issued_column0 == drop_column};
  assign head_drop   = {2{drop}} & {head_column1 == drop_column, head_column0 == drop_column};
  assign next_drop   = {2{drop}} & {next_column1 == drop_column, next_column0 == drop_column};
  assign row_live    = row_bits & ~({15'd0, cancel_valid} << cancel_column);

  // ----------------------------------------------------------------
  // Row pick
  // ----------------------------------------------------------------

  logic [15:0] from_cursor;
  logic [15:0] live_bits;
  logic [15:0] gap_bits;
  logic [15:0] second_bits;
  logic        live0_found;
  logic [3:0]  live0_index;
  logic        live1_found;
  logic [3:0]  live1_index;
  logic        gap_found;
  logic [3:0]  gap_index;
  logic [9:0]  gap_slot;
  logic        gap_inside;
  logic        aligned;
  logic        pair;
  logic        pick_valid;
  logic        issue;
  logic        pick_go;
  logic        skip_go;
  logic        load_go;
  logic        empty_go;

  assign from_cursor = cursor[4] ? 16'h0000 : (16'hFFFF << cursor[3:0]);
  assign live_bits   = row_live & from_cursor;
  assign gap_bits    = ~row_live & from_cursor;
  assign second_bits = live_bits & ~(16'd1 << live0_index);

  tmu_slice_first_one u_live0 (
    .bits  (live_bits),
    .found (live0_found),
    .index (live0_index)
  );

  tmu_slice_first_one u_live1 (
    .bits  (second_bits),
    .found (live1_found),
    .index (live1_index)
  );

  tmu_slice_first_one u_gap (
    .bits  (gap_bits),
    .found (gap_found),
    .index (gap_index)
  );

  assign gap_slot   = {buffer_row, gap_index};
  assign gap_inside = gap_found & ({1'b0, gap_slot} < tail);
  assign aligned    = write_pointer == read_pointer;
  assign pick_valid = pick_lanes != 2'b00;

  // Both lanes read their handle words in one cycle, so they need different handle macros
  assign pair = live1_found & (live1_index[1:0] != live0_index[1:0]);

  assign pick_go  = buffered & ~row_finished & ~abandon & ~drop & (~pick_valid | issue);
  assign skip_go  = pick_go & aligned;
  assign load_go  = pick_go & ~aligned & live0_found;
  assign empty_go = pick_go & ~aligned & ~live0_found;

  // ----------------------------------------------------------------
  // Move queue
  // ----------------------------------------------------------------

  logic        head_valid;
  logic        next_valid;
  logic [1:0]  head_keep;
  logic [1:0]  next_keep;
  logic [1:0]  capture_keep;
  logic        head_present;
  logic        next_present;
  logic        capture_present;
  logic [31:0] capture_handle0;
  logic [31:0] capture_handle1;
  logic        queue_enable;
  logic        queue_clock;
  logic [1:0]  head_lanes_new;
  logic [3:0]  head_column0_new;
  logic [3:0]  head_column1_new;
  logic [31:0] head_handle0_new;
  logic [31:0] head_handle1_new;
  logic [1:0]  next_lanes_new;
  logic [3:0]  next_column0_new;
  logic [3:0]  next_column1_new;
  logic [31:0] next_handle0_new;
  logic [31:0] next_handle1_new;

  assign head_valid      = head_lanes != 2'b00;
  assign next_valid      = next_lanes != 2'b00;
  assign head_keep       = head_lanes & ~head_drop;
  assign next_keep       = next_lanes & ~next_drop;
  assign capture_keep    = issued_lanes & ~issued_drop;
  assign head_present    = (head_keep != 2'b00) & ~write_go;
  assign next_present    = next_keep != 2'b00;
  assign capture_present = capture_keep != 2'b00;
  assign capture_handle0 = handle_read_data[32*issued_column0[1:0] +: 32];
  assign capture_handle1 = handle_read_data[32*issued_column1[1:0] +: 32];

  // Present entries close up toward the head
  always_comb begin
    if (head_present) begin
      head_lanes_new   = head_keep;
      head_column0_new = head_column0;
      head_column1_new = head_column1;
      head_handle0_new = head_handle0;
      head_handle1_new = head_handle1;
    end else if (next_present) begin
      head_lanes_new   = next_keep;
      head_column0_new = next_column0;
      head_column1_new = next_column1;
      head_handle0_new = next_handle0;
      head_handle1_new = next_handle1;
    end else begin
      head_lanes_new   = capture_keep;
      head_column0_new = issued_column0;
      head_column1_new = issued_column1;
      head_handle0_new = capture_handle0;
      head_handle1_new = capture_handle1;
    end
  end

  always_comb begin
    if (head_present && next_present) begin
      next_lanes_new   = next_keep;
      next_column0_new = next_column0;
      next_column1_new = next_column1;
      next_handle0_new = next_handle0;
      next_handle1_new = next_handle1;
    end else if (head_present || next_present) begin
      next_lanes_new   = capture_keep;
      next_column0_new = issued_column0;
      next_column1_new = issued_column1;
      next_handle0_new = capture_handle0;
      next_handle1_new = capture_handle1;
    end else begin
      next_lanes_new   = 2'b00;
      next_column0_new = issued_column0;
      next_column1_new = issued_column1;
      next_handle0_new = capture_handle0;
      next_handle1_new = capture_handle1;
    end
  end

  assign queue_enable = ((issued_lanes != 2'b00) | write_go | drop) | ~rst_n;

  tmu_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_enable),
    .test_enable (scan_en),
    .gated_clk   (queue_clock)
  );

  always_ff @(posedge queue_clock) begin
    if (!rst_n) begin
      head_column0 <= 4'd0;
      head_column1 <= 4'd0;
      head_handle0 <= 32'd0;
      head_handle1 <= 32'd0;
      next_column0 <= 4'd0;
      next_column1 <= 4'd0;
      next_handle0 <= 32'd0;
      next_handle1 <= 32'd0;
    end else begin
      head_column0 <= head_column0_new;
      head_column1 <= head_column1_new;
      head_handle0 <= head_handle0_new;
      head_handle1 <= head_handle1_new;
      next_column0 <= next_column0_new;
      next_column1 <= next_column1_new;
      next_handle0 <= next_handle0_new;
      next_handle1 <= next_handle1_new;
    end
  end

  // ----------------------------------------------------------------
  // Handle read and write
  // ----------------------------------------------------------------

  logic [3:0] read_macros;
  logic [3:0] write_macros;
  logic [1:0] second_target_low;
  logic       conflict;
  logic       queue_room;

  assign second_target_low = write_pointer[1:0] + 2'd1;
  assign read_macros       = (pick_lanes[0] ? (4'd1 << pick_column0[1:0]) : 4'd0)
                           | (pick_lanes[1] ? (4'd1 << pick_column1[1:0]) : 4'd0);
  assign write_macros      = (4'd1 << write_pointer[1:0]) | (write_lane1 ? (4'd1 << second_target_low) : 4'd0);

  // Exchange between the channels
  // An entry written into the other search channel comes from the
  // exchange register, which took the candidates of the previous cycle.
  // Such a write waits until that cycle had the row buffered and the same
  // source columns, which costs one cycle after each change of the head.
  logic       exchange_filled;
  logic [3:0] exchange_column0;
  logic [3:0] exchange_column1;
  logic       second_channel;
  logic       lane0_across;
  logic       lane1_across;
  logic       exchange_wait;

  assign second_channel = write_pointer[3] ^ (write_pointer[2:0] == 3'd7);
  assign lane0_across   = first_column[3] != write_pointer[3];
  assign lane1_across   = write_lane1 & (head_column1[3] != second_channel);
  assign exchange_wait  = (lane0_across & ~(exchange_filled & (exchange_column0 == first_column)))
                        | (lane1_across & ~(exchange_filled & (exchange_column1 == head_column1)));
  assign exchange_load  = buffered;

  // Writes start in the cycle after the consume or release
  assign write_go   = head_valid & buffered & ~hold & ~insert_go & ~exchange_wait;
  assign conflict   = write_go & ((read_macros & write_macros) != 4'd0);
  assign queue_room = ~(head_present & next_present) & ~((head_present | next_present) & capture_present);
  assign issue      = pick_valid & ~abandon & ~handle_busy & ~insert_go & ~conflict & queue_room;

  // ----------------------------------------------------------------
  // Row fetch, row commit and pass end
  // ----------------------------------------------------------------

  logic row_commit;
  logic idle_row;
  logic pass_end;

  assign idle_row   = pass_active & ~buffered & ~fetch_pending & ~insert_go;
  assign fetch      = idle_row & fetch_allow & (read_pointer < tail);
  assign fetch_row  = read_pointer[9:4];
  assign row_commit = buffered & row_finished & ~pick_valid & (issued_lanes == 2'b00) & ~head_valid & ~next_valid & ~abandon & ~insert_go;
  assign pass_end   = ~hold & ((row_commit & last_row) | (idle_row & (read_pointer >= tail)));

  assign tail_load    = pass_end;
  assign tail_value   = write_pointer;
  assign credit_valid = pass_end & (tail != write_pointer);
  assign credit_count = tail - write_pointer;

  // ----------------------------------------------------------------
  // Control registers
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_active    <= 1'b0;
      fetch_pending  <= 1'b0;
      buffered       <= 1'b0;
      row_finished   <= 1'b0;
      buffer_row     <= 6'd0;
      cursor         <= 5'd0;
      cancel_valid   <= 1'b0;
      cancel_column  <= 4'd0;
      pick_lanes     <= 2'b00;
      pick_column0   <= 4'd0;
      pick_column1   <= 4'd0;
      issued_lanes   <= 2'b00;
      issued_column0 <= 4'd0;
      issued_column1 <= 4'd0;
      head_lanes     <= 2'b00;
      next_lanes     <= 2'b00;
      exchange_filled  <= 1'b0;
      exchange_column0 <= 4'd0;
      exchange_column1 <= 4'd0;
    end else begin
      if (start) begin
        pass_active <= 1'b1;
      end else if (pass_end) begin
        pass_active <= 1'b0;
      end

      fetch_pending <= fetch;

      if (abandon) begin
        buffered <= 1'b0;
      end else if (fetch_pending) begin
        buffered <= 1'b1;
      end else if (row_commit) begin
        buffered <= 1'b0;
      end

      if (fetch) begin
        row_finished <= 1'b0;
      end else if ((skip_go & ~gap_inside) | empty_go) begin
        row_finished <= 1'b1;
      end

      if (fetch) begin
        buffer_row <= read_pointer[9:4];
      end

      if (fetch) begin
        cancel_valid <= 1'b0;
      end else if (drop) begin
        cancel_valid  <= 1'b1;
        cancel_column <= drop_column;
      end

      if (fetch) begin
        cursor <= {1'b0, read_pointer[3:0]};
      end else if (skip_go & gap_inside) begin
        cursor <= {1'b0, gap_index} + 5'd1;
      end else if (load_go) begin
        cursor <= {1'b0, (pair ? live1_index : live0_index)} + 5'd1;
      end

      if (abandon) begin
        pick_lanes <= 2'b00;
      end else if (load_go) begin
        pick_lanes <= {pair, 1'b1};
      end else if (issue) begin
        pick_lanes <= 2'b00;
      end else begin
        pick_lanes <= pick_lanes & ~pick_drop;
      end

      if (load_go) begin
        pick_column0 <= live0_index;
        pick_column1 <= live1_index;
      end

      if (abandon || !issue) begin
        issued_lanes <= 2'b00;
      end else begin
        issued_lanes <= pick_lanes & ~pick_drop;
      end

      if (issue) begin
        issued_column0 <= pick_column0;
        issued_column1 <= pick_column1;
      end

      if (abandon) begin
        head_lanes <= 2'b00;
        next_lanes <= 2'b00;
      end else begin
        head_lanes <= head_lanes_new;
        next_lanes <= next_lanes_new;
      end

      exchange_filled  <= buffered;
      exchange_column0 <= first_column;
      exchange_column1 <= head_column1;
    end
  end

  // ----------------------------------------------------------------
  // Pass pointers
  // ----------------------------------------------------------------

  logic        pointer_enable;
  logic        pointer_clock;
  logic [3:0]  last_column;
  logic [10:0] write_pointer_next;
  logic [10:0] read_pointer_next;

  assign last_column = head_lanes[1] ? head_column1 : head_column0;

  always_comb begin
    write_pointer_next = write_pointer;
    read_pointer_next  = read_pointer;
    if (start) begin
      write_pointer_next = 11'd0;
      read_pointer_next  = 11'd0;
    end else if (skip_go & gap_inside) begin
      write_pointer_next = {1'b0, gap_slot};
      read_pointer_next  = {1'b0, gap_slot} + 11'd1;
    end else if (skip_go) begin
      write_pointer_next = row_end;
      read_pointer_next  = row_end;
    end else if (write_go) begin
      write_pointer_next = write_pointer + (write_lane1 ? 11'd2 : 11'd1);
      read_pointer_next  = {1'b0, buffer_row, last_column} + 11'd1;
    end else if (row_commit) begin
      read_pointer_next  = row_end;
    end
  end

  assign pointer_enable = start | skip_go | write_go | row_commit | ~rst_n;

  tmu_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (pointer_enable),
    .test_enable (scan_en),
    .gated_clk   (pointer_clock)
  );

  always_ff @(posedge pointer_clock) begin
    if (!rst_n) begin
      write_pointer <= 11'd0;
      read_pointer  <= 11'd0;
    end else begin
      write_pointer <= write_pointer_next;
      read_pointer  <= read_pointer_next;
    end
  end

  // ----------------------------------------------------------------
  // Outputs
  // ----------------------------------------------------------------

  // Entry data is picked by column from the row buffers, which hold the
  // buffered row until the queue is empty or the move is abandoned.

  // The column of the first lane is a register of its own, loaded with
  // the value that head_lanes and the head columns will take, because its
  // select fans out to every write multiplexer of both channels.
  logic       first_lane0_next;
  logic [3:0] first_column0_next;
  logic [3:0] first_column1_next;

  assign first_lane0_next   = ~abandon & head_lanes_new[0];
  assign first_column0_next = queue_enable ? head_column0_new : head_column0;
  assign first_column1_next = queue_enable ? head_column1_new : head_column1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_column <= 4'd0;
    end else begin
      first_column <= first_lane0_next ? first_column0_next : first_column1_next;
    end
  end

  assign read_lane0    = issue & pick_lanes[0];
  assign read_lane1    = issue & pick_lanes[1];
  assign read_slot0    = {buffer_row, pick_column0};
  assign read_slot1    = {buffer_row, pick_column1};
  assign write_lane1   = head_lanes == 2'b11;
  assign write_source0 = {buffer_row, first_column};
  assign write_source1 = {buffer_row, head_column1};
  assign write_target0 = write_pointer[9:0];
  assign write_target1 = write_pointer[9:0] + 10'd1;
  assign write_column0 = first_column;
  assign write_column1 = head_column1;
  assign write_handle0 = head_lanes[0] ? head_handle0 : head_handle1;
  assign write_handle1 = head_handle1;

  // ----------------------------------------------------------------
  // Invariants
  // ----------------------------------------------------------------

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

  property pointers_ordered;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) pass_active |-> (write_pointer <= read_pointer) && (read_pointer <= tail);
  endproperty

  property moves_backward;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) write_go |-> ({1'b0, write_target0} < {1'b0, write_source0}) && ({1'b0, write_source0} >= read_pointer);
  endproperty

  property queue_no_overflow;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !(head_present && next_present && capture_present);
  endproperty

  property nothing_written_on_hold;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) hold |-> !write_go;
  endproperty

  property first_column_follows;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) first_column == (head_lanes[0] ? head_column0 : head_column1);
  endproperty

  assert property (pointers_ordered);
  assert property (moves_backward);
  assert property (queue_no_overflow);
  assert property (nothing_written_on_hold);
  assert property (first_column_follows);
`endif

endmodule
