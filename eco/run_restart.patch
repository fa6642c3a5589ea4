--- a/rtl/ssw_scheduler.v
+++ b/rtl/ssw_scheduler.v
@@ -105,6 +105,8 @@
 end
 
 // word order
+// run is sampled once more, in R+3, so that a stop of run after the map read
+// drops the pair; the decisions in R+5 and R+6 look at run themselves
 reg        pair_valid;
 reg [29:0] first_entry;
 reg [29:0] second_entry;
@@ -115,7 +117,7 @@
         first_entry <= 30'd0;
         second_entry <= 30'd0;
     end else begin
-        pair_valid <= read_step[2];
+        pair_valid <= read_step[2] & cfg_run;
         if (read_step[2]) begin
             first_entry <= swap_select ? {map_odd_rdata[31:10], map_odd_rdata[7:0]} : {map_even_rdata[31:10], map_even_rdata[7:0]};
             second_entry <= swap_select ? {map_even_rdata[31:10], map_even_rdata[7:0]} : {map_odd_rdata[31:10], map_odd_rdata[7:0]};
@@ -132,6 +134,11 @@
 wire [7:0]  second_len = second_entry[15:8];
 wire [16:0] second_end = wedge_time + {3'd0, second_start} + {9'd0, second_len} - 17'd1;
 
+// the one sampling point in R+3 covers every stop of 3 cycles or more;
+// the command unit cannot make a shorter one
+stop_length: assert property (@(posedge clk) disable iff (!rst_n)
+    $rose(cfg_run) |-> !$past(cfg_run, 2) && !$past(cfg_run, 3));
+
 // candidate spiral
 reg        cand_valid;
 reg [16:0] cand_end;
