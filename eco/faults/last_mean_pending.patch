deliberate test bug: the mean set in the scene-cut test's last clock wins over the abandon again, as in release 1.0

--- a/build/eco1/source/rtl/itm_curve_generator.sv
+++ b/build/eco1/source/rtl/itm_curve_generator.sv
@@ -631,8 +631,7 @@
             state <= build_linked ? LINK_WAIT : WAIT;
             own_cut <= changed_zones >= cfg.cut_count_threshold;
             last_max <= frame_max;
-            // A vi_sof in this clock abandons the build, and the mean with it
-            mean_pending <= ~abandon;
+            mean_pending <= 1'b1;
             if (!build_linked) begin
               build_cut <= changed_zones >= cfg.cut_count_threshold;
               scene_cut <= changed_zones >= cfg.cut_count_threshold;
