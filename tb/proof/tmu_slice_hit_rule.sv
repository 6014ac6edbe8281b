// ------------------------------------------------------------------
// tmu_slice_hit_rule.sv    Slice stand-in: no hit before an insert
// ------------------------------------------------------------------

// Stands in for the slice in proofs of the top. The slice itself is the
// box tmu_slice_open, whose outputs are free. A slice holds no entry after
// its reset until it takes an insert, so win_hit is held low until then.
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

  logic open_hit;
  logic reset_n;
  logic filled;

  tmu_slice_open u_open (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .srch_valid       (srch_valid),
    .srch_renumber    (srch_renumber),
    .srch_key         (srch_key),
    .ins_valid        (ins_valid),
    .ins_entry        (ins_entry),
    .ins_handle       (ins_handle),
    .ins_stamp        (ins_stamp),
    .ins_ready        (ins_ready),
    .ins_credit_valid (ins_credit_valid),
    .ins_credit_count (ins_credit_count),
    .win_valid        (win_valid),
    .win_hit          (open_hit),
    .win_stamp        (win_stamp),
    .win_handle       (win_handle),
    .cons_valid       (cons_valid),
    .cons_take        (cons_take),
    .cons_stamp       (cons_stamp),
    .cfg_valid        (cfg_valid),
    .cfg_threshold    (cfg_threshold),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Reset registered at the pin, as in the slice
  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      filled <= 1'b0;
    end else if (ins_valid) begin
      filled <= 1'b1;
    end
  end

  assign win_hit = open_hit & filled;

endmodule


// Ports of the slice, body left to the box
module tmu_slice_open (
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
endmodule
