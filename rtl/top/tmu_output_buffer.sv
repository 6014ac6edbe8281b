// ------------------------------------------------------------------
// tmu_output_buffer.sv    Main and skid registers at the east edge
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

  logic             main_valid;
  logic             skid_valid;
  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] skid_data;
  logic             main_clock;
  logic             skid_clock;

  // ------------------------------------------------------------------
  // Next state with and without a transfer at the port
  // ------------------------------------------------------------------

  // port_ready arrives late in the cycle, so it only selects between two
  // next states in the last gate before each register. The clock gates'
  // enables come from registered state and push, never from the port.
  logic             can_take;
  logic             main_valid_kept;
  logic             skid_valid_kept;
  logic             main_valid_ready;
  logic             skid_valid_ready;
  // Kept apart, so that synthesis cannot fold the port's ready into the
  // terms ahead of the last multiplexer, where it put it behind a NAND3, a
  // buffer tree and two AO22 stages
  (* keep *) logic [WIDTH-1:0] main_data_kept;
  (* keep *) logic [WIDTH-1:0] main_data_ready;

  assign can_take = main_valid & gate_n;
  assign taken    = can_take & port_ready;

  always_comb begin
    main_valid_kept = main_valid | push;
    skid_valid_kept = skid_valid | (main_valid & push);
    main_data_kept  = main_valid ? main_data : push_data;
    if (can_take) begin
      main_valid_ready = skid_valid | push;
      skid_valid_ready = skid_valid & push;
      main_data_ready  = skid_valid ? skid_data : push_data;
    end else begin
      main_valid_ready = main_valid_kept;
      skid_valid_ready = skid_valid_kept;
      main_data_ready  = main_data_kept;
    end
  end

  // ------------------------------------------------------------------
  // Occupancy
  // ------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (reset) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      main_valid <= port_ready ? main_valid_ready : main_valid_kept;
      skid_valid <= port_ready ? skid_valid_ready : skid_valid_kept;
    end
  end

  // ------------------------------------------------------------------
  // Main register, which drives the port
  // ------------------------------------------------------------------

  // The data registers have no reset, so that port_ready reaches them
  // through its select alone. They are read only behind main_valid and
  // skid_valid.
  tmu_clock_gate u_main_gate (
    .clk         (core_clk),
    .enable      (push | skid_valid),
    .test_enable (scan_en),
    .gated_clk   (main_clock)
  );

  always_ff @(posedge main_clock) begin
    main_data <= port_ready ? main_data_ready : main_data_kept;
  end

  // ------------------------------------------------------------------
  // Skid register
  // ------------------------------------------------------------------

  tmu_clock_gate u_skid_gate (
    .clk         (core_clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= push_data;
  end

  // The reset gate is the only logic between the registers and the port
  assign port_valid = main_valid & gate_n;
  assign port_data  = main_data;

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

  no_overflow : assert property (@(posedge core_clk) disable iff (reset !== 1'b0 || !checks_armed) push |-> !(skid_valid & !taken));

  skid_behind_main : assert property (@(posedge core_clk) disable iff (reset !== 1'b0 || !checks_armed) skid_valid |-> main_valid);
`endif

endmodule
