deliberate test bug: the frame-tag scrub never writes, so old tags wrap as in release 1.0

--- a/build/eco1/source/rtl/itm_tag_scrub.sv
+++ b/build/eco1/source/rtl/itm_tag_scrub.sv
@@ -27,7 +27,7 @@
   // Step control
   assign age = frame_tag - word_tag;
   assign read = idle & ~waiting & ~ready;
-  assign write = idle & ready & age >= 8'd2;
+  assign write = 1'b0;
   assign address = pointer;
   assign tag = frame_tag - 8'd2;
 
