--- a/model/tmu_ref_pkg.sv
+++ b/model/tmu_ref_pkg.sv
@@ -52,7 +52,11 @@
     bit tag_equal;
     context_equal = (entry.key[61:46] == key[61:46]);
     source_equal  = entry.source_wildcard || (entry.key[45:24] == key[45:24]);
-    tag_equal     = entry.tag_wildcard || (entry.key[23:0] == key[23:0]);
+    // Reserved tags (bit 23 set) belong to the message layer: a tag
+    // wildcard matches none of them, and its own tag bits are never
+    // compared. Without the wildcard the tags must be equal, reserved
+    // tags too.
+    tag_equal     = entry.tag_wildcard ? !key[23] : (entry.key[23:0] == key[23:0]);
     return context_equal && source_equal && tag_equal;
   endfunction
 
