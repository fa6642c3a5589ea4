--- a/hc/rtl/ssw_scheduler.v
+++ b/hc/rtl/ssw_scheduler.v
@@ -6,6 +6,9 @@
 
     input  wire                    cfg_run,
     input  wire [10:0]             cfg_start_spiral,
+    input  wire                    cfg_we,
+    input  wire [7:0]              cfg_addr,
+    input  wire [7:0]              cfg_wdata,
     input  wire                    wedge_start,
     input  wire [9:0]              wedge,
 
@@ -66,11 +69,27 @@
     end
 end
 
+// head skew
+localparam [7:0] ADDR_SKEW = 8'h09;
+
+reg [7:0] skew;
+
+always @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+        skew <= 8'd0;
+    else if (cfg_we && cfg_addr == ADDR_SKEW)
+        skew <= cfg_wdata;
+end
+
 // map addresses
+// only the map reads take the skewed index; the armed spiral and the status
+// words keep the unskewed one
+wire [10:0] skewed = spiral + {{3{skew[7]}}, skew};
+
 assign map_even_en = read_start;
-assign map_even_addr = spiral[10:1] + {9'd0, spiral[0]};
+assign map_even_addr = skewed[10:1] + {9'd0, skewed[0]};
 assign map_odd_en = read_start;
-assign map_odd_addr = spiral[10:1];
+assign map_odd_addr = skewed[10:1];
 
 // swap select
 reg swap_select;
--- a/hc/rtl/ssw_engine.v
+++ b/hc/rtl/ssw_engine.v
@@ -258,6 +258,9 @@
         .rst_n            (rst_n),
         .cfg_run          (cfg_run),
         .cfg_start_spiral (cfg_start_spiral),
+        .cfg_we           (cfg_we),
+        .cfg_addr         (cfg_addr),
+        .cfg_wdata        (cfg_wdata[7:0]),
         .wedge_start      (wedge_start),
         .wedge            (wedge),
         .map_even_en      (map_even_func_en),
--- a/model/ssw_model.sv
+++ b/model/ssw_model.sv
@@ -149,6 +149,8 @@
     int cfg_pitch;
     int cfg_ashift;
     int cfg_lshift;
+    int cfg_skew;
+    longint skew_written;
     bit cfg_learn;
     bit cfg_run;
 
@@ -286,6 +288,8 @@
       cfg_pitch = 0;
       cfg_ashift = 0;
       cfg_lshift = 0;
+      cfg_skew = 0;
+      skew_written = -1000000;
       cfg_learn = 0;
       cfg_run = 0;
       run = 0;
@@ -550,6 +554,10 @@
           cfg_ashift = data[3:0];
           cfg_lshift = data[7:4];
         end
+        8'h09: begin
+          cfg_skew = int'(sx(data[7:0], 8));
+          skew_written = now;
+        end
         default: ;
       endcase
     endfunction
@@ -714,7 +722,7 @@
       int late;
       bit spaced;
       window_t window;
-      entry = map_entry(index, "scheduler");
+      entry = map_entry((index + cfg_skew) & (SPIRALS - 1), "scheduler");
       start = entry[31:18];
       len = entry[17:10];
       zone = entry[7:0];
@@ -779,6 +787,13 @@
       int first_index;
       while (recent.size() != 0 && recent[0].last < wedge_start - 40) void'(recent.pop_front());
       first_index = spiral;
+      if (now - skew_written < 16) hazard("head skew written just before a map read");
+      if (cfg_skew != 0) begin
+        int skewed;
+        skewed = (first_index + cfg_skew) & (SPIRALS - 1);
+        count(skewed[0] ? "skewed_pair_odd" : "skewed_pair_even");
+        if (skewed == SPIRALS - 1) count("skewed_pair_wrap");
+      end
       arm(first_index, wedge_start, wedge);
       arm((first_index + 1) % SPIRALS, wedge_start, wedge);
       spiral = (spiral + 2) % SPIRALS;
--- a/hc/tb/ssw_hc_tb.sv
+++ b/hc/tb/ssw_hc_tb.sv
@@ -314,6 +314,7 @@
   int pin_wedge_len;
   int pin_spiral;
   int pin_start_spiral;
+  int pin_skew;
   bit [31:0] map_shadow [SPIRALS];
   longint pin_wedges [$];
   longint pin_ends [$];
@@ -382,7 +383,7 @@
         for (int k = 0; k < 2; k++) begin
           bit [31:0] entry;
           int start;
-          entry = map_shadow[(pin_spiral + k) % SPIRALS];
+          entry = map_shadow[(pin_spiral + pin_skew + k) & (SPIRALS - 1)];
           start = entry[31:18];
           if (start < 16) start = 16;
           if (entry[17:10] != 0) begin
@@ -558,7 +559,10 @@
 
   task automatic cfg_write(int address, bit [31:0] values [$]);
     send_queue.push_back(header(1, address, values.size()));
-    foreach (values[i]) send_queue.push_back(values[i]);
+    foreach (values[i]) begin
+      send_queue.push_back(values[i]);
+      if (((address + i) & 8'hFF) == 9) pin_skew = int'($signed(values[i][7:0]));
+    end
   endtask
 
   task automatic map_write(int first, bit [31:0] entries [$]);
@@ -1078,6 +1082,45 @@
     if (!found) bench_fail($sformatf("no crossing of spiral %0d with an unsaturated position innovation", spiral));
   endtask
 
+  // head skew on the map reads: negative skews across the wrap at 0 and the
+  // old one at 1023, positive ones across 2047, each with an even and an odd
+  // skewed index
+  task automatic run_skew();
+    int cases [$];
+    act_percent = 20;
+    energy_percent = 100;
+    mark_percent = 100;
+    bring_up(150, 6, 0, 600, -1, 0);
+    begin
+      bit [31:0] entries [$];
+      for (int i = 0; i < SPIRALS; i++) entries.push_back(map_word(i[0] ? 60 + (i % 7) : 16 + (i % 5), 20 + (i % 11), i & 8'hFF));
+      entries[2] = map_word(60, 0, 2);
+      entries[SPIRALS - 3] = map_word(60, 0, 5);
+      map_write(0, entries);
+    end
+    drain_commands();
+
+    // skew, start index
+    cases = '{-128, 100,  -128, 1,    -1, 0,     -1, 1024,
+              -2, 1,      1, 2046,    1, 2043,   127, 1920,
+              127, 2001,  1, 1022};
+    for (int i = 0; i < cases.size(); i += 2) begin
+      cfg_write(4, '{32'(cases[i + 1])});
+      cfg_write(9, '{32'(cases[i])});
+      drain_commands();
+      go(0);
+      wait_wedges(3);
+      halt(0);
+    end
+    cfg_write(9, '{32'd0});
+    drain_commands();
+    require("skewed_pair_even", 8);
+    require("skewed_pair_odd", 8);
+    require("skewed_pair_wrap", 4);
+    require("map_empty", 2);
+    require("crossing_full", 30);
+  endtask
+
   task automatic run_state();
     window_t w;
     act_percent = 60;
@@ -1166,7 +1209,7 @@
       for (int k = 0; k < 6; k++) begin
         case (random_range(0, 4))
           0: send('{header(0, 0, 0)});
-          1: cfg_write(9, '{random32(), random32()});
+          1: cfg_write(10, '{random32(), random32()});
           2: read_flags();
           3: send('{header(1, 12'h300, 1)});
           default: cfg_write(7, '{32'd100});
@@ -1690,6 +1733,7 @@
     pin_keep = 0;
     pin_wedge_len = 1000;
     pin_start_spiral = 0;
+    pin_skew = 0;
     normal_low = 0;
     normal_high = 127;
     for (int i = 0; i < SPIRALS; i++) map_shadow[i] = '0;
@@ -1708,6 +1752,7 @@
         run_map();
         run_revolution();
       end
+      "skew": run_skew();
       "state": run_state();
       "streams": run_streams();
       "reset": run_reset();
