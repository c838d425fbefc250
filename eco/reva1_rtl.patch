--- a/rtl/swi_regs.sv
+++ b/rtl/swi_regs.sv
@@ -479,7 +479,8 @@
     end
   end
 
-  // event counters: a clearing write wins over an increment in the same cycle
+  // event counters: a clearing write that meets an increment leaves the increment
+  // (revision A1), so that no event is lost; a clear alone leaves zero
   // Counter c answers to word ROWS_DROPPED + c, and its clock runs only for a clear, an
   // increment or the reset, as for the view registers.
   localparam int COUNTERS = 7;
@@ -511,7 +512,7 @@
     if (!rst_n) begin
       rows_dropped <= 16'd0;
     end else begin
-      rows_dropped <= counter_clear[0] ? 16'd0 : saturating_add(rows_dropped, counter_step[0]);
+      rows_dropped <= counter_clear[0] ? {14'd0, counter_step[0]} : saturating_add(rows_dropped, counter_step[0]);
     end
   end
 
@@ -519,7 +520,7 @@
     if (!rst_n) begin
       rows_malformed <= 16'd0;
     end else begin
-      rows_malformed <= counter_clear[1] ? 16'd0 : saturating_add(rows_malformed, counter_step[1]);
+      rows_malformed <= counter_clear[1] ? {14'd0, counter_step[1]} : saturating_add(rows_malformed, counter_step[1]);
     end
   end
 
@@ -527,7 +528,7 @@
     if (!rst_n) begin
       rows_discarded <= 16'd0;
     end else begin
-      rows_discarded <= counter_clear[2] ? 16'd0 : saturating_add(rows_discarded, counter_step[2]);
+      rows_discarded <= counter_clear[2] ? {14'd0, counter_step[2]} : saturating_add(rows_discarded, counter_step[2]);
     end
   end
 
@@ -535,7 +536,7 @@
     if (!rst_n) begin
       records_dropped <= 16'd0;
     end else begin
-      records_dropped <= counter_clear[3] ? 16'd0 : saturating_add(records_dropped, counter_step[3]);
+      records_dropped <= counter_clear[3] ? {14'd0, counter_step[3]} : saturating_add(records_dropped, counter_step[3]);
     end
   end
 
@@ -543,7 +544,7 @@
     if (!rst_n) begin
       clusters_lost <= 16'd0;
     end else begin
-      clusters_lost <= counter_clear[4] ? 16'd0 : saturating_add(clusters_lost, counter_step[4]);
+      clusters_lost <= counter_clear[4] ? {14'd0, counter_step[4]} : saturating_add(clusters_lost, counter_step[4]);
     end
   end
 
@@ -551,7 +552,7 @@
     if (!rst_n) begin
       walls_lost <= 16'd0;
     end else begin
-      walls_lost <= counter_clear[5] ? 16'd0 : saturating_add(walls_lost, counter_step[5]);
+      walls_lost <= counter_clear[5] ? {14'd0, counter_step[5]} : saturating_add(walls_lost, counter_step[5]);
     end
   end
 
@@ -559,7 +560,7 @@
     if (!rst_n) begin
       frames <= 16'd0;
     end else begin
-      frames <= counter_clear[6] ? 16'd0 : frames + {15'd0, cnt_frames};
+      frames <= counter_clear[6] ? {15'd0, cnt_frames} : frames + {15'd0, cnt_frames};
     end
   end
 
