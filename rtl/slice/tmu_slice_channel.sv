// ------------------------------------------------------------------
// tmu_slice_channel.sv    Eight search columns of one macro channel
// ------------------------------------------------------------------

// Kept as a module of its own. Flattened into the slice, the same
// floorplan gave 42 % more wire and 2.8 times the overflow at global route.
(* keep_hierarchy *)
module tmu_slice_channel #(
  parameter logic CHANNEL = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // Row read
  input  logic         read_go,
  input  logic [5:0]   read_row,
  input  logic [61:0]  key,
  input  logic         hit_capture,
  input  logic         buffer_capture,
  output logic [7:0]   hit,
  // Valid bits
  input  logic         set_a_valid,
  input  logic [9:0]   set_a_slot,
  input  logic         set_b_valid,
  input  logic [9:0]   set_b_slot,
  input  logic         clear_a_valid,
  input  logic [9:0]   clear_a_slot,
  input  logic         clear_b_valid,
  input  logic [9:0]   clear_b_slot,
  input  logic [5:0]   valid_read_row,
  output logic [7:0]   valid_bits,
  output logic [7:0]   read_bits,
  // Writes
  input  logic         insert_go,
  input  logic [9:0]   insert_slot,
  input  logic         move_go0,
  input  logic         move_go1,
  input  logic [9:0]   move_target0,
  input  logic [9:0]   move_target1,
  input  logic [63:0]  insert_entry,
  // Compaction candidates
  input  logic [3:0]   source_column0,
  input  logic [3:0]   source_column1,
  output logic [63:0]  candidate0,
  output logic [63:0]  candidate1,
  // Other channel's candidates, one cycle late
  input  logic [63:0]  far_candidate0,
  input  logic [63:0]  far_candidate1
);

  logic [7:0]  match;
  logic [63:0] write_entry0;
  logic [63:0] write_entry1;
  logic [63:0] buffer_word [8];
  logic        buffer_enable;
  logic        hit_enable;
  logic        hit_clock;

  // ----------------------------------------------------------------
  // Valid bits
  // ----------------------------------------------------------------

  tmu_slice_valid #(
    .CHANNEL (CHANNEL)
  ) u_valid (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .set_a_valid   (set_a_valid),
    .set_a_slot    (set_a_slot),
    .set_b_valid   (set_b_valid),
    .set_b_slot    (set_b_slot),
    .clear_a_valid (clear_a_valid),
    .clear_a_slot  (clear_a_slot),
    .clear_b_valid (clear_b_valid),
    .clear_b_slot  (clear_b_slot),
    .read_row      (valid_read_row),
    .read_bits     (valid_bits)
  );

  // Captured at the edge that reads the macros
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_bits <= 8'd0;
    end else begin
      read_bits <= valid_bits;
    end
  end

  // ----------------------------------------------------------------
  // Clock gates
  // ----------------------------------------------------------------

  // Row buffer, loaded on compaction fetches only
  // One gate per column keeps each gated clock net, and so the column's
  // buffer flops, beside its macro. A gate shared by four columns drew
  // the flops of four macros together into the spine band.
  assign buffer_enable = buffer_capture | ~rst_n;

  assign hit_enable = hit_capture | ~rst_n;

  tmu_clock_gate u_hit_gate (
    .clk         (clk),
    .enable      (hit_enable),
    .test_enable (scan_en),
    .gated_clk   (hit_clock)
  );

  // ----------------------------------------------------------------
  // Columns
  // ----------------------------------------------------------------

  for (genvar j = 0; j < 8; j++) begin : g_column
    localparam logic [3:0] COLUMN = {CHANNEL, 3'(j)};

    logic        insert_here;
    logic        move0_here;
    logic        move1_here;
    logic        write;
    logic [5:0]  address;
    logic [63:0] write_data;
    logic [63:0] read_data;
    logic [63:0] buffer_data;
    logic        buffer_clock;

    // Own write select, one user per cycle
    assign insert_here = insert_go & (insert_slot[3:0] == COLUMN);
    assign move0_here  = move_go0 & (move_target0[3:0] == COLUMN);
    assign move1_here  = move_go1 & (move_target1[3:0] == COLUMN);
    assign write       = insert_here | move0_here | move1_here;

    always_comb begin
      if (read_go) begin
        address = read_row;
      end else if (insert_here) begin
        address = insert_slot[9:4];
      end else if (move0_here) begin
        address = move_target0[9:4];
      end else begin
        address = move_target1[9:4];
      end
    end

    assign write_data = move1_here ? write_entry1 : write_entry0;

    tmu_sram_search u_macro (
      .clk        (clk),
      .enable     (read_go | write),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (read_data)
    );

    // Compare straight off the macro, with the valid bit of the read edge
    tmu_slice_compare u_compare (
      .entry       (read_data),
      .entry_valid (read_bits[j]),
      .key         (key),
      .match       (match[j])
    );

    tmu_clock_gate u_buffer_gate (
      .clk         (clk),
      .enable      (buffer_enable),
      .test_enable (scan_en),
      .gated_clk   (buffer_clock)
    );

    always_ff @(posedge buffer_clock) begin
      if (!rst_n) begin
        buffer_data <= '0;
      end else begin
        buffer_data <= read_data;
      end
    end

    assign buffer_word[j] = buffer_data;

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

    property one_user;
      @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) $onehot0({read_go, insert_here, move0_here, move1_here});
    endproperty

    assert property (one_user);
`endif
  end

  // ----------------------------------------------------------------
  // Hit register and candidates
  // ----------------------------------------------------------------

  always_ff @(posedge hit_clock) begin
    if (!rst_n) begin
      hit <= 8'd0;
    end else begin
      hit <= match;
    end
  end

  assign candidate0 = buffer_word[source_column0[2:0]];
  assign candidate1 = buffer_word[source_column1[2:0]];

  // ----------------------------------------------------------------
  // Lane choice and write buses
  // ----------------------------------------------------------------

  // Each lane takes its entry from this channel's buffer or from the
  // other channel's candidate, registered in the spine band one cycle
  // earlier, so only two entries cross between the channels in each
  // direction. An insert and a move never write in one
  // cycle, so the insert entry shares the first bus with lane 0.
  assign write_entry0 = insert_go ? insert_entry
                      : ((source_column0[3] == CHANNEL) ? candidate0 : far_candidate0);
  assign write_entry1 = (source_column1[3] == CHANNEL) ? candidate1 : far_candidate1;

endmodule
