Wrong form of the reserved tag rule, for the bench probe only: an
equal stored tag still matches a reserved key under the tag wildcard.
Applied over the patched copy; the bench must fail on it.

--- a/rtl/slice/tmu_slice_compare.sv
+++ b/rtl/slice/tmu_slice_compare.sv
@@ -18,7 +18,7 @@
   assign source_equal  = entry[62] | (entry[45:24] == key[45:24]);
   // Tags with bit 23 set belong to the message layer: a tag wildcard
   // matches none of them, and its own tag bits are never compared.
-  assign tag_equal     = entry[63] ? ~key[23] : (entry[23:0] == key[23:0]);
+  assign tag_equal     = (entry[23:0] == key[23:0]) | (entry[63] & ~key[23]);
   assign match         = entry_valid & context_equal & source_equal & tag_equal;
 
 endmodule
