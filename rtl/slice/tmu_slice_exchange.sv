// ------------------------------------------------------------------
// tmu_slice_exchange.sv    Compaction exchange register between channels
// ------------------------------------------------------------------

// Kept as a module of its own so that placement can hold its flops in
// the spine band between the two search channels.
(* keep_hierarchy *)
module tmu_slice_exchange (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         load,
  input  logic [127:0] candidate0,
  input  logic [127:0] candidate1,
  output logic [127:0] exchange0,
  output logic [127:0] exchange1
);

  logic exchange_clock;

  tmu_clock_gate u_exchange_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (exchange_clock)
  );

  // No reset: a write takes an entry from here only after a load with the
  // row buffered and the same source columns.
  always_ff @(posedge exchange_clock) begin
    exchange0 <= candidate0;
    exchange1 <= candidate1;
  end

endmodule
