// ------------------------------------------------------------------
// tmu_slice_compare.sv    Entry compare with wildcards
// ------------------------------------------------------------------

module tmu_slice_compare (
  input  logic [63:0] entry,
  input  logic        entry_valid,
  input  logic [61:0] key,
  output logic        match
);

  // Entry = {tag wildcard, source wildcard, context, source, tag}
  logic context_equal;
  logic source_equal;
  logic tag_equal;

  assign context_equal = entry[61:46] == key[61:46];
  assign source_equal  = entry[62] | (entry[45:24] == key[45:24]);
  // Tags with bit 23 set belong to the message layer: a tag wildcard
  // matches none of them, and its own tag bits are never compared.
  assign tag_equal     = entry[63] ? ~key[23] : (entry[23:0] == key[23:0]);
  assign match         = entry_valid & context_equal & source_equal & tag_equal;

endmodule
