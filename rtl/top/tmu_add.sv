// ------------------------------------------------------------------
// tmu_add.sv    Unsigned adder, parallel prefix carries
// ------------------------------------------------------------------

// Written out as generate and propagate terms with a prefix tree over
// them, because synthesis maps a plain + onto a ripple of full adders.
module tmu_add #(
  parameter int WIDTH = 11
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [LEVELS:0][WIDTH-1:0] generate_term;
  logic [LEVELS:0][WIDTH-1:0] propagate_term;
  logic [WIDTH-1:0]           carry;

  assign generate_term[0]  = a & b;
  assign propagate_term[0] = a ^ b;

  // Prefix levels
  for (genvar level = 0; level < LEVELS; level++) begin : gen_level
    localparam int SPAN = 1 << level;
    for (genvar i = 0; i < WIDTH; i++) begin : gen_bit
      if (i >= SPAN) begin : gen_join
        assign generate_term[level + 1][i]  = generate_term[level][i]
                                            | (propagate_term[level][i] & generate_term[level][i - SPAN]);
        assign propagate_term[level + 1][i] = propagate_term[level][i] & propagate_term[level][i - SPAN];
      end else begin : gen_pass
        assign generate_term[level + 1][i]  = generate_term[level][i];
        assign propagate_term[level + 1][i] = propagate_term[level][i];
      end
    end
  end

  assign carry = {generate_term[LEVELS][WIDTH-2:0], 1'b0};
  assign sum   = propagate_term[0] ^ carry;

endmodule
