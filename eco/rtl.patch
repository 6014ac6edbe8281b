--- a/rtl/slice/tmu_slice_compare.sv
+++ b/rtl/slice/tmu_slice_compare.sv
@@ -16,7 +16,9 @@
 
   assign context_equal = entry[61:46] == key[61:46];
   assign source_equal  = entry[62] | (entry[45:24] == key[45:24]);
-  assign tag_equal     = entry[63] | (entry[23:0] == key[23:0]);
+  // Tags with bit 23 set belong to the message layer: a tag wildcard
+  // matches none of them, and its own tag bits are never compared.
+  assign tag_equal     = entry[63] ? ~key[23] : (entry[23:0] == key[23:0]);
   assign match         = entry_valid & context_equal & source_equal & tag_equal;
 
 endmodule
