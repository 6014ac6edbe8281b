// ------------------------------------------------------------------
// tmu_slice_answer_rule.sv    Slice stand-in: one answer for each command
// ------------------------------------------------------------------

// Stands in for the slice in proofs of the top. The slice itself is the
// box tmu_slice_open, whose outputs are free. A slice answers each search,
// and each renumber step of a pass, with exactly one win_valid, so any
// other win_valid of the box is dropped.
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

  logic open_valid;
  logic reset_n;
  logic renumbering;
  logic pending;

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
    .win_valid        (open_valid),
    .win_hit          (win_hit),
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

  assign win_valid = open_valid & pending;

  // Commands waiting for their answer
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      renumbering <= 1'b0;
      pending     <= 1'b0;
    end else begin
      if (srch_valid) begin
        renumbering <= srch_renumber;
      end else if (cons_valid & ~cons_take) begin
        renumbering <= 1'b0;
      end
      if (srch_valid | (cons_valid & cons_take & renumbering)) begin
        pending <= 1'b1;
      end else if (win_valid) begin
        pending <= 1'b0;
      end
    end
  end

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
