// ------------------------------------------------------------------
// tmu_output_buffer.sv    Two-entry output buffer at the east edge
// ------------------------------------------------------------------

module tmu_output_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             core_clk,
  input  logic             reset,
  input  logic             gate_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             port_valid,
  output logic [WIDTH-1:0] port_data,
  input  logic             port_ready,
  output logic             taken
);

  logic             occupied;
  logic             full;
  logic             write_pointer;
  logic             read_pointer;
  logic [WIDTH-1:0] entry0_data;
  logic [WIDTH-1:0] entry1_data;
  logic [1:0]       entry_clock;

  // ------------------------------------------------------------------
  // Transfer and pointers
  // ------------------------------------------------------------------

  // The ready input reaches only the read pointer and the two occupancy
  // flags, one or two gates from the port, because it arrives 480 ps into
  // the cycle. The entries are written by push alone.
  // Next state with and without a transfer at the port
  // port_ready selects between them in the last gate before each
  // register, because the port's input budget and the hold buffers that
  // the fast corner needs leave the slow corner no time for more logic.
  logic can_take;
  logic occupied_kept;
  logic full_kept;
  logic occupied_ready;
  logic full_ready;
  logic read_pointer_ready;

  assign can_take = occupied & gate_n;
  assign taken    = can_take & port_ready;

  always_comb begin
    occupied_kept = push ? 1'b1 : occupied;
    full_kept     = push ? occupied : full;
    if (can_take) begin
      occupied_ready     = push ? occupied : full;
      full_ready         = push & full;
      read_pointer_ready = ~read_pointer;
    end else begin
      occupied_ready     = occupied_kept;
      full_ready         = full_kept;
      read_pointer_ready = read_pointer;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      occupied      <= 1'b0;
      full          <= 1'b0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= ~write_pointer;
      end

      occupied     <= port_ready ? occupied_ready : occupied_kept;
      full         <= port_ready ? full_ready : full_kept;
      read_pointer <= port_ready ? read_pointer_ready : read_pointer;
    end
  end

  tmu_clock_gate u_entry0_gate (
    .clk         (core_clk),
    .enable      ((push & ~write_pointer) | reset),
    .test_enable (scan_en),
    .gated_clk   (entry_clock[0])
  );

  always_ff @(posedge entry_clock[0]) begin
    if (reset) begin
      entry0_data <= '0;
    end else begin
      entry0_data <= push_data;
    end
  end

  tmu_clock_gate u_entry1_gate (
    .clk         (core_clk),
    .enable      ((push & write_pointer) | reset),
    .test_enable (scan_en),
    .gated_clk   (entry_clock[1])
  );

  always_ff @(posedge entry_clock[1]) begin
    if (reset) begin
      entry1_data <= '0;
    end else begin
      entry1_data <= push_data;
    end
  end

  assign port_valid = occupied & gate_n;
  assign port_data  = read_pointer ? entry1_data : entry0_data;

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

  no_overflow : assert property (@(posedge core_clk) disable iff (reset !== 1'b0 || !checks_armed) push |-> !(full & !taken));
`endif

endmodule
