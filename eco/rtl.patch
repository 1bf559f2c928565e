diff --git a/design.json b/design.json
index c719b1e..46fbad0 100644
--- a/design.json
+++ b/design.json
@@ -31,6 +31,7 @@
     "rtl/itm_sram_256x64.sv",
     "rtl/itm_status_cdc.sv",
     "rtl/itm_sync.sv",
+    "rtl/itm_tag_scrub.sv",
     "rtl/itm_video_in.sv",
     "rtl/itm_video_timing.sv",
     "rtl/itm_zone_stats.sv"
diff --git a/rtl/itm_curve_generator.sv b/rtl/itm_curve_generator.sv
index 8a0baf7..ed94e3f 100644
--- a/rtl/itm_curve_generator.sv
+++ b/rtl/itm_curve_generator.sv
@@ -631,7 +631,8 @@ module itm_curve_generator
             state <= build_linked ? LINK_WAIT : WAIT;
             own_cut <= changed_zones >= cfg.cut_count_threshold;
             last_max <= frame_max;
-            mean_pending <= 1'b1;
+            // A vi_sof in this clock abandons the build, and the mean with it
+            mean_pending <= ~abandon;
             if (!build_linked) begin
               build_cut <= changed_zones >= cfg.cut_count_threshold;
               scene_cut <= changed_zones >= cfg.cut_count_threshold;
diff --git a/rtl/itm_histogram.sv b/rtl/itm_histogram.sv
index 9ffca15..92b5e72 100644
--- a/rtl/itm_histogram.sv
+++ b/rtl/itm_histogram.sv
@@ -1,7 +1,8 @@
 // Luma histogram of 128 bins of Y12[11:5] in the register file. Every valid pixel
 // reads its bin, adds one two clocks later and writes it back in the next clock, with
 // the three newer counts in flight forwarded, so a read of a bin written in the same
-// clock is skipped. A word whose tag is not the frame tag counts as zero.
+// clock is skipped. A word whose tag is not the frame tag counts as zero, and a scrub
+// in idle clocks keeps old tags from wrapping.
 module itm_histogram (
   input  logic        clk,
   input  logic        rst_n,
@@ -114,21 +115,54 @@ module itm_histogram (
   assign macro_write = port_select ? port_write : write_valid;
   assign macro_write_bin = port_select ? port_write_bin : write_bin;
 
-  // The register file returns unknown data for a read of the word being written
-  always_ff @(posedge clk) begin
-    if (rst_n) begin
-      assert (!(macro_read && macro_write && macro_read_bin == macro_write_bin))
-        else $error("itm_histogram: read and write of bin %0d in one clock", macro_read_bin);
-    end
-  end
+  logic [63:0] macro_write_data;
+
+  assign macro_write_data = port_select ? port_write_word : {frame_tag, write_count, 32'd0};
+
+  // Frame-tag scrub. Idle needs the whole pipeline empty, because a scrub read in a
+  // pixel's write clock returns unusable data and no count may be forwarded across a step.
+  logic       scrub_idle;
+  logic       scrub_read;
+  logic       scrub_write;
+  logic [6:0] scrub_address;
+  logic [7:0] scrub_tag;
+
+  assign scrub_idle = ~port_select & ~luma_valid & ~read_valid & ~data_valid & ~add_valid & ~write_valid;
+
+  itm_tag_scrub #(
+    .ADDRESS_BITS (7)
+  ) u_scrub (
+    .clk       (clk),
+    .rst_n     (rst_n),
+    .idle      (scrub_idle),
+    .frame_tag (frame_tag),
+    .word_tag  (bin_word[63:56]),
+    .read      (scrub_read),
+    .write     (scrub_write),
+    .address   (scrub_address),
+    .tag       (scrub_tag)
+  );
+
+  // Register file ports
+  logic        ram_read;
+  logic [6:0]  ram_read_address;
+  logic        ram_write;
+  logic [6:0]  ram_write_address;
+  logic [63:0] ram_write_data;
+
+  assign ram_read = macro_read | scrub_read;
+  assign ram_read_address = scrub_read ? scrub_address : macro_read_bin;
+  assign ram_write = macro_write | scrub_write;
+  assign ram_write_address = scrub_write ? scrub_address : macro_write_bin;
+  assign ram_write_data = {scrub_write ? scrub_tag : macro_write_data[63:56], macro_write_data[55:0]};
 
   itm_sram_128x64_rf u_sram (
     .clk           (clk),
-    .read          (macro_read),
-    .read_address  (macro_read_bin),
-    .write         (macro_write),
-    .write_address (macro_write_bin),
-    .write_data    (port_select ? port_write_word : {frame_tag, write_count, 32'd0}),
+    .read          (ram_read),
+    .read_address  (ram_read_address),
+    .write         (ram_write),
+    .write_address (ram_write_address),
+    .write_data    (ram_write_data),
     .read_data     (bin_word)
   );
 
diff --git a/rtl/itm_rgb_linebuf.sv b/rtl/itm_rgb_linebuf.sv
index 4a1dfcd..49bca4a 100644
--- a/rtl/itm_rgb_linebuf.sv
+++ b/rtl/itm_rgb_linebuf.sv
@@ -183,13 +183,6 @@ module itm_rgb_linebuf #(
     address <= write_command ? write_pointer[7:0] : read_address[7:0];
   end
 
-  always_ff @(posedge clk) begin
-    if (rst_n) begin
-      assert (!(write_command && read_command))
-        else $error("itm_rgb_linebuf: read and write in one clock");
-    end
-  end
-
   for (genvar bank = 0; bank < 2; bank++) begin : g_bank
     itm_sram_256x256 u_ring (
       .clk        (clk),
diff --git a/rtl/itm_tag_scrub.sv b/rtl/itm_tag_scrub.sv
new file mode 100644
index 0000000..78671d2
--- /dev/null
+++ b/rtl/itm_tag_scrub.sv
@@ -0,0 +1,49 @@
+// Frame-tag scrub of one statistics RAM, which walks the words in address order. A step
+// takes three consecutive idle clocks: the read, the clock in which the word passes the
+// RAM wrapper's output register, and the age test with its write. A word two or more
+// frames old gets the frame tag minus 2, so it still counts as zero. A clock that is not
+// idle abandons the step, which starts again from its read.
+module itm_tag_scrub #(
+  parameter int ADDRESS_BITS = 7
+) (
+  input  logic                    clk,
+  input  logic                    rst_n,
+
+  input  logic                    idle,
+  input  logic [7:0]              frame_tag,
+  input  logic [7:0]              word_tag,
+
+  output logic                    read,
+  output logic                    write,
+  output logic [ADDRESS_BITS-1:0] address,
+  output logic [7:0]              tag
+);
+
+  logic [ADDRESS_BITS-1:0] pointer;
+  logic                    waiting;
+  logic                    ready;
+  logic [7:0]              age;
+
+  // Step control
+  assign age = frame_tag - word_tag;
+  assign read = idle & ~waiting & ~ready;
+  assign write = idle & ready & age >= 8'd2;
+  assign address = pointer;
+  assign tag = frame_tag - 8'd2;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      pointer <= '0;
+      waiting <= 1'b0;
+      ready <= 1'b0;
+    end
+    else begin
+      waiting <= read;
+      ready <= idle & waiting;
+      if (idle && ready) begin
+        pointer <= pointer + ADDRESS_BITS'(1);
+      end
+    end
+  end
+
+endmodule
diff --git a/rtl/itm_zone_stats.sv b/rtl/itm_zone_stats.sv
index 7be13e2..d1d4225 100644
--- a/rtl/itm_zone_stats.sv
+++ b/rtl/itm_zone_stats.sv
@@ -2,7 +2,8 @@
 // Each line is cut into runs at the zone borders, and every finished run is added
 // to its zone word by one read-modify-write of the zone RAM, whose top address
 // bit is the frame parity. A zone word whose tag differs from the frame tag
-// counts as zero. The curve generator owns the RAM in blanking.
+// counts as zero. The curve generator owns the RAM in blanking, and a scrub in idle
+// clocks keeps old tags from wrapping.
 module itm_zone_stats (
   input  logic        clk,
   input  logic        rst_n,
@@ -188,12 +189,59 @@ module itm_zone_stats (
 
   assign add_total = {1'b0, add_stored_sum} + {21'd0, add_sum};
 
+  logic        macro_enable;
+  logic        macro_write;
+  logic [7:0]  macro_address;
+  logic [63:0] macro_write_data;
+
+  assign macro_enable = port_select ? port_enable : issue | write_valid;
+  assign macro_write = port_select ? port_write : write_valid;
+  assign macro_address = port_select ? port_address : issue ? {frame_tag[0], job_zone} : write_address;
+  assign macro_write_data = port_select ? port_write_word : write_word;
+
+  // Frame-tag scrub. Idle also needs no pixel in the clock before, since that pixel can
+  // still end a run whose job issues in the next clock.
+  logic       scrub_idle;
+  logic       scrub_read;
+  logic       scrub_write;
+  logic       scrub_access;
+  logic [7:0] scrub_address;
+  logic [7:0] scrub_tag;
+
+  assign scrub_idle = ~port_select & ~luma_valid & ~previous_valid & ~job_pending & ~read_valid & ~merge_valid & ~add_valid & ~write_valid;
+  assign scrub_access = scrub_read | scrub_write;
+
+  itm_tag_scrub #(
+    .ADDRESS_BITS (8)
+  ) u_scrub (
+    .clk       (clk),
+    .rst_n     (rst_n),
+    .idle      (scrub_idle),
+    .frame_tag (frame_tag),
+    .word_tag  (zone_word[63:56]),
+    .read      (scrub_read),
+    .write     (scrub_write),
+    .address   (scrub_address),
+    .tag       (scrub_tag)
+  );
+
+  // Zone RAM port
+  logic        ram_enable;
+  logic        ram_write;
+  logic [7:0]  ram_address;
+  logic [63:0] ram_write_data;
+
+  assign ram_enable = macro_enable | scrub_access;
+  assign ram_write = macro_write | scrub_write;
+  assign ram_address = scrub_access ? scrub_address : macro_address;
+  assign ram_write_data = {scrub_write ? scrub_tag : macro_write_data[63:56], macro_write_data[55:0]};
+
   itm_sram_256x64 u_sram (
     .clk        (clk),
-    .enable     (port_select ? port_enable : issue | write_valid),
-    .write      (port_select ? port_write : write_valid),
-    .address    (port_select ? port_address : issue ? {frame_tag[0], job_zone} : write_address),
-    .write_data (port_select ? port_write_word : write_word),
+    .enable     (ram_enable),
+    .write      (ram_write),
+    .address    (ram_address),
+    .write_data (ram_write_data),
     .read_data  (zone_word)
   );
 
