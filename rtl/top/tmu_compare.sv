// ------------------------------------------------------------------
// tmu_compare.sv    Unsigned less-than and equal, two-level tree
// ------------------------------------------------------------------

// Written as groups of four bits and a tree over the groups, because
// synthesis maps a plain < onto a ripple chain.
module tmu_compare #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic             less,
  output logic             equal
);

  localparam int GROUPS = (WIDTH + 3) / 4;

  logic [4*GROUPS-1:0] a_wide;
  logic [4*GROUPS-1:0] b_wide;
  logic [4*GROUPS-1:0] bit_less;
  logic [4*GROUPS-1:0] bit_equal;
  logic [GROUPS-1:0]   group_less;
  logic [GROUPS-1:0]   group_equal;

  assign a_wide    = (4 * GROUPS)'(a);
  assign b_wide    = (4 * GROUPS)'(b);
  assign bit_less  = ~a_wide & b_wide;
  assign bit_equal = ~(a_wide ^ b_wide);

  // Groups of four
  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    logic [3:0] lt;
    logic [3:0] eq;

    assign lt = bit_less[4*g +: 4];
    assign eq = bit_equal[4*g +: 4];

    assign group_less[g]  = lt[3]
                          | (eq[3] & lt[2])
                          | (eq[3] & eq[2] & lt[1])
                          | (eq[3] & eq[2] & eq[1] & lt[0]);
    assign group_equal[g] = &eq;
  end

  // Tree over the groups
  always_comb begin
    less  = 1'b0;
    equal = 1'b1;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      less  = less | (equal & group_less[g]);
      equal = equal & group_equal[g];
    end
  end

endmodule

// ------------------------------------------------------------------
// Relative stamps compared from the epoch and its side of the base
// ------------------------------------------------------------------

module tmu_relative_compare (
  input  logic [2:0]  epoch_a,
  input  logic        from_base_a,
  input  logic [12:0] low_a,
  input  logic [2:0]  epoch_b,
  input  logic        from_base_b,
  input  logic [12:0] low_b,
  output logic        less
);

  logic epoch_less;
  logic low_less;

  assign epoch_less = (from_base_a == from_base_b) ? (epoch_a < epoch_b) : from_base_a;

  tmu_compare #(.WIDTH(13)) u_low (
    .a     (low_a),
    .b     (low_b),
    .less  (low_less),
    .equal ()
  );

  assign less = epoch_less | ((epoch_a == epoch_b) & low_less);

endmodule
