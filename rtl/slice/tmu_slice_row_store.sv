// ------------------------------------------------------------------
// tmu_slice_row_store.sv    Two search channels
// ------------------------------------------------------------------

module tmu_slice_row_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // Row read
  input  logic        read_go,
  input  logic [5:0]  read_row,
  input  logic [61:0] key,
  input  logic        hit_capture,
  input  logic        buffer_capture,
  output logic [15:0] hit,
  // Valid bits
  input  logic        set_a_valid,
  input  logic [9:0]  set_a_slot,
  input  logic        set_b_valid,
  input  logic [9:0]  set_b_slot,
  input  logic        clear_a_valid,
  input  logic [9:0]  clear_a_slot,
  input  logic        clear_b_valid,
  input  logic [9:0]  clear_b_slot,
  input  logic [5:0]  valid_read_row,
  output logic [15:0] valid_bits,
  output logic [15:0] read_bits,
  // Insert
  input  logic        insert_go,
  input  logic [9:0]  insert_slot,
  input  logic [63:0] insert_entry,
  // Compaction move
  input  logic        move_go,
  input  logic        move_lane1,
  input  logic [3:0]  move_column0,
  input  logic [3:0]  move_column1,
  input  logic [9:0]  move_target0,
  input  logic [9:0]  move_target1,
  input  logic        exchange_load
);

  logic [127:0] candidate0;
  logic [127:0] candidate1;
  logic [127:0] exchange0;
  logic [127:0] exchange1;

  // Channel 0 holds entry columns 0 to 7 and their valid bits, channel 1
  // columns 8 to 15
  for (genvar k = 0; k < 2; k++) begin : g_channel
    tmu_slice_channel #(
      .CHANNEL (1'(k))
    ) u_channel (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .read_go        (read_go),
      .read_row       (read_row),
      .key            (key),
      .hit_capture    (hit_capture),
      .buffer_capture (buffer_capture),
      .hit            (hit[8*k +: 8]),
      .set_a_valid    (set_a_valid),
      .set_a_slot     (set_a_slot),
      .set_b_valid    (set_b_valid),
      .set_b_slot     (set_b_slot),
      .clear_a_valid  (clear_a_valid),
      .clear_a_slot   (clear_a_slot),
      .clear_b_valid  (clear_b_valid),
      .clear_b_slot   (clear_b_slot),
      .valid_read_row (valid_read_row),
      .valid_bits     (valid_bits[8*k +: 8]),
      .read_bits      (read_bits[8*k +: 8]),
      .insert_go      (insert_go),
      .insert_slot    (insert_slot),
      .move_go0       (move_go),
      .move_go1       (move_go & move_lane1),
      .move_target0   (move_target0),
      .move_target1   (move_target1),
      .insert_entry   (insert_entry),
      .source_column0 (move_column0),
      .source_column1 (move_column1),
      .candidate0     (candidate0[64*k +: 64]),
      .candidate1     (candidate1[64*k +: 64]),
      .far_candidate0 (exchange0[64*(1-k) +: 64]),
      .far_candidate1 (exchange1[64*(1-k) +: 64])
    );
  end

  // ----------------------------------------------------------------
  // Exchange between the channels
  // ----------------------------------------------------------------

  // Entries that change channel pass through a register in the spine
  // band, one cycle after the candidate pick
  tmu_slice_exchange u_exchange (
    .clk        (clk),
    .scan_en    (scan_en),
    .load       (exchange_load),
    .candidate0 (candidate0),
    .candidate1 (candidate1),
    .exchange0  (exchange0),
    .exchange1  (exchange1)
  );

  // Insert and move share the first write bus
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

  property insert_or_move;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !(insert_go && move_go);
  endproperty

  // An entry written across the channels must equal the present pick of
  // its own channel, so a stale exchange register shows here.
  logic lane0_across;
  logic lane1_across;

  assign lane0_across = move_go & (move_column0[3] != move_target0[3]);
  assign lane1_across = move_go & move_lane1 & (move_column1[3] != move_target1[3]);

  property exchange_current0;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      lane0_across |-> exchange0[64*move_column0[3] +: 64] === candidate0[64*move_column0[3] +: 64];
  endproperty

  property exchange_current1;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      lane1_across |-> exchange1[64*move_column1[3] +: 64] === candidate1[64*move_column1[3] +: 64];
  endproperty

  assert property (insert_or_move);
  assert property (exchange_current0);
  assert property (exchange_current1);
`endif

endmodule
