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
--- a/model/ssw_model.sv
+++ b/model/ssw_model.sv
@@ -127,8 +127,11 @@
     return (bigger >> 1) + (bigger >> 2) + (smaller >> 1) + (smaller >> 3) + (smaller >> 4);
   endfunction
 
+  // With RESTART_RULE set, a spiral is dropped when run falls between its
+  // pair's map read and its decision, as in release 1.5. The default keeps
+  // release 1.0's scheduler.
   class ssw_model #(int SPIRAL_BITS = 10, int WEDGE_BITS = 9, int PITCH_BITS = 13,
-                    int SPIRALS = 1 << SPIRAL_BITS, int WEDGES = 1 << WEDGE_BITS);
+                    int SPIRALS = 1 << SPIRAL_BITS, int WEDGES = 1 << WEDGE_BITS, bit RESTART_RULE = 0);
     int errors;
     int hazards;
     int verbose;
@@ -169,6 +172,8 @@
     int start_q_wedge;
     longint run_rise_cycle;
     longint run_fall_cycle;
+    bit next_edge_valid;
+    bit next_edge_rise;
 
     bit active;
     int pat_len [2];
@@ -189,6 +194,14 @@
     window_t recent [$];
     longint busy_until [8];
 
+    // map pair between its read and its decisions
+    bit pair_in_flight;
+    longint pair_read;
+    longint pair_wedge_start;
+    int pair_wedge;
+    int pair_spiral;
+    bit pair_run;
+
     crossing_t crossings [$];
     int prev_wedge;
     longint actuator_sum;
@@ -226,6 +239,7 @@
     bit started;
 
     window_t armed_log [$];
+    status_t skipped_log [$];
     longint wedge_log [$];
     int wedge_index_log [$];
     longint mark_log [$];
@@ -334,6 +348,8 @@
       bist_fail_reg = 0;
       bist_en_hist = '{0, 0};
       mismatch_at.delete();
+      next_edge_valid = 0;
+      pair_in_flight = 0;
     endfunction
 
     // memory access
@@ -363,6 +379,7 @@
       entry.word = word;
       entry.cycle = now;
       entry.maybe = 0;
+      if (source == 1) skipped_log.push_back(entry);
       sts_offer[source].push_back(entry);
       if (status_unresolved() >= 13) sts_overflow = 1;
     endfunction
@@ -527,6 +544,15 @@
       case (address)
         8'h00: begin
           cfg_learn = data[1];
+          // with a stop and a restart back to back, the second edge waits
+          // until the first has shown on the phase code
+          if (RESTART_RULE && data[0] != cfg_run && (pending_rise || pending_fall)) begin
+            if (next_edge_valid) hazard("third run change before the first reached the phase code");
+            next_edge_valid = 1;
+            next_edge_rise = data[0];
+            cfg_run = data[0];
+            return;
+          end
           if (data[0] && !cfg_run) begin
             pending_rise = 1;
             pending_fall = 0;
@@ -801,6 +827,49 @@
       end
     endfunction
 
+    // restart rule: the pair read in R has its first spiral decided in R+5
+    // and its second in R+6
+    function void read_pair(longint wedge_start, int wedge);
+      if (!run) begin
+        count("read_without_run");
+        return;
+      end
+      pair_in_flight = 1;
+      pair_read = now;
+      pair_wedge_start = wedge_start;
+      pair_wedge = wedge;
+      pair_spiral = spiral;
+      pair_run = 1;
+      spiral = (spiral + 2) % SPIRALS;
+    endfunction
+
+    function void decide_pair();
+      int current;
+      if (!pair_in_flight || now == pair_read) return;
+      pair_run = pair_run & run;
+      if (now == pair_read + 5 && !pair_run) begin
+        pair_in_flight = 0;
+        count("restart_pair_dropped");
+        return;
+      end
+      if (now != pair_read + 6) return;
+      pair_in_flight = 0;
+
+      // The start event takes its index from spiral, which has moved on since
+      // the read or been reloaded by a restart, so the pair's index stands in.
+      current = spiral;
+      spiral = pair_spiral;
+      if (pair_run) begin
+        if (SPIRALS == 1024) wedge_start_event(pair_wedge_start, pair_wedge);
+        else wide_start_event(pair_wedge_start, pair_wedge);
+      end else begin
+        while (recent.size() != 0 && recent[0].last < pair_wedge_start - 40) void'(recent.pop_front());
+        arm(pair_spiral, pair_wedge_start, pair_wedge);
+        count("restart_second_dropped");
+      end
+      spiral = current;
+    endfunction
+
     // demodulator
 
     function void demodulate(pins_t p);
@@ -1074,6 +1143,12 @@
           pending_fall = 0;
         end
       end
+      if (next_edge_valid && !pending_rise && !pending_fall) begin
+        pending_rise = next_edge_rise;
+        pending_fall = !next_edge_rise;
+        pending_since = now;
+        next_edge_valid = 0;
+      end
 
       // wedge generator and scheduler events
       if (mark_q_at == now) begin
@@ -1099,9 +1174,11 @@
         last_wedge_start = now - 1;
         wedges_seen++;
         if (latched_len == 0) count("wedge_without_pattern");
-        if (SPIRALS == 1024) wedge_start_event(now - 1, start_q_wedge);
+        if (RESTART_RULE) read_pair(now - 1, start_q_wedge);
+        else if (SPIRALS == 1024) wedge_start_event(now - 1, start_q_wedge);
         else wide_start_event(now - 1, start_q_wedge);
       end
+      if (RESTART_RULE) decide_pair();
 
       demodulate(p);
 
--- a/tb/ssw_tb.sv
+++ b/tb/ssw_tb.sv
@@ -65,7 +65,7 @@
     .bist_fail(bist_fail)
   );
 
-  ssw_model model;
+  ssw_model #(.RESTART_RULE(1)) model;
 
   real period_ns;
   string test_name;
@@ -873,6 +873,305 @@
     require("swap_at_once", 2);
   endtask
 
+  // restart cases: run stopped 1 to 7 cycles after a map read for 4 to 6
+  // cycles, each stop and each spiral of the pair checked from the pins
+
+  localparam int ARMED_START = 600;
+  localparam int SKIPPED_START = 700;
+  localparam int SKIPPED_ZONE = 250;
+
+  longint run_rises [$];
+  longint run_falls [$];
+  longint gate_rises [$];
+  status_t status_seen [$];
+  bit phase_known;
+  bit phase_running;
+  bit [6:0] phase_last;
+  bit gate_last;
+
+  int restart_read_after_rise;
+  int restart_stop_latency;
+  int restart_period;
+  int restart_mismatches;
+  int restart_holds;
+  bit restart_offsets [int];
+
+  // With run at 1 in cycle c the phase code steps from cycle c+1 to c+2. The
+  // cases keep corrections away from their stops, so a still code is a stop.
+  always @(negedge clk_core) begin
+    status_t seen;
+    if (!rst_core_n) begin
+      phase_known = 0;
+      phase_running = 0;
+    end else begin
+      if (phase_known && (wr_phase != phase_last) != phase_running) begin
+        phase_running = !phase_running;
+        if (phase_running) run_rises.push_back(cycle - 2);
+        else run_falls.push_back(cycle - 2);
+      end
+      phase_known = 1;
+    end
+    phase_last = wr_phase;
+    if (wr_gate && !gate_last) gate_rises.push_back(cycle);
+    gate_last = wr_gate;
+    if (rst_core_n && sts_valid && sts_ready) begin
+      seen.word = sts_data;
+      seen.cycle = cycle;
+      seen.maybe = 0;
+      status_seen.push_back(seen);
+    end
+  end
+
+  function automatic longint first_after(ref longint list [$], input longint from);
+    foreach (list[i]) if (list[i] >= from) return list[i];
+    return -1;
+  endfunction
+
+  // a reset before each case, so that a spiral armed or reported in error
+  // cannot reach the next case through the estimator state or tf_reg
+  task automatic restart_bring_up(int start_spiral);
+    apply_reset(8, 0.2);
+    tick(10);
+    configure(327680, 150, 6, start_spiral, 600, 100, 6, 2);
+    load_wedges(6, 0);
+    pattern_length(30);
+    swap_buffers();
+    drain_commands();
+  endtask
+
+  // The first word is on the pins in cycle at. The second packet writes
+  // stop_cycles - 4 reserved registers ahead of CTRL, each one cycle more.
+  task automatic send_stop(longint at, int stop_cycles);
+    bit [31:0] restart [$];
+    do @(negedge clk_core); while (cycle < at - 1);
+    for (int i = 4; i < stop_cycles; i++) restart.push_back(32'd0);
+    restart.push_back(32'd1);
+    cfg_write(0, '{32'd0});
+    cfg_write((4 - stop_cycles) & 8'hFF, restart);
+  endtask
+
+  task automatic wait_rise(longint from, output longint rise);
+    rise = first_after(run_rises, from);
+    while (rise < 0) begin
+      tick();
+      rise = first_after(run_rises, from);
+    end
+  endtask
+
+  task automatic end_case();
+    stop_run(0);
+    drain_commands(8);
+    tick(250);
+  endtask
+
+  // the map read's cycle after the rise, the least stop and its latency from
+  // the pins, on the armed pair's map
+  task automatic restart_calibrate();
+    longint from;
+    longint rise;
+    longint first_gate;
+    longint second_gate;
+    longint at;
+    longint fall;
+    longint back;
+    restart_bring_up(ARMED_START);
+    from = cycle;
+    go(0);
+    wait_rise(from, rise);
+    wait_cycle(rise + 400);
+    first_gate = first_after(gate_rises, rise);
+    second_gate = first_after(gate_rises, first_gate + 1);
+    restart_read_after_rise = int'(second_gate - 3 - rise);
+    restart_period = int'(second_gate - first_gate);
+    at = cycle + 2;
+    send_stop(at, 4);
+    drain_commands(2);
+    tick(20);
+    fall = first_after(run_falls, at);
+    back = first_after(run_rises, fall + 1);
+    restart_stop_latency = int'(fall - at);
+    $display("restart timing: map read %0d cycles after the rise, wedges %0d cycles apart, stop %0d cycles after its first word, %0d cycles long",
+             restart_read_after_rise, restart_period, restart_stop_latency, back - fall);
+    if (first_gate < 0 || second_gate < 0 || fall < 0 || back < 0) bench_fail("restart timing not seen on the pins");
+    if (back - fall != 4) bench_fail($sformatf("two CTRL packets back to back stopped run for %0d cycles", back - fall));
+    end_case();
+  endtask
+
+  task automatic restart_case(int offset, int stop_cycles, bit skipped_pair);
+    string problems [$];
+    string text;
+    longint from;
+    longint rise;
+    longint planned_read;
+    longint read;
+    longint fall;
+    longint back;
+    longint second_gate;
+    longint crossing_at;
+    longint reported_at [2];
+    int errors_before;
+    int armed_from;
+    int skipped_from;
+    int crossings_from;
+    int seen_from;
+    int first_spiral;
+
+    first_spiral = (skipped_pair ? SKIPPED_START : ARMED_START) + 2;
+    restart_bring_up(first_spiral - 2);
+    from = cycle;
+    errors_before = model.errors;
+    armed_from = model.armed_log.size();
+    skipped_from = model.skipped_log.size();
+    crossings_from = model.crossing_log.size();
+    seen_from = status_seen.size();
+
+    go(0);
+    wait_rise(from, rise);
+    planned_read = rise + restart_read_after_rise;
+    send_stop(planned_read + offset - restart_stop_latency, stop_cycles);
+    drain_commands(2);
+    wait_cycle(planned_read + 30);
+    end_case();
+
+    // the stop, from the pins
+    second_gate = first_after(gate_rises, first_after(gate_rises, rise) + 1);
+    read = second_gate - 3;
+    fall = first_after(run_falls, read);
+    back = first_after(run_rises, fall + 1);
+    if (second_gate < 0 || read != planned_read)
+      problems.push_back($sformatf("map read in cycle %0d, planned for %0d", read, planned_read));
+    else if (fall - read != offset || back - fall != stop_cycles)
+      problems.push_back($sformatf("stop at offset %0d for %0d cycles", fall - read, back - fall));
+    else if (offset <= 6)
+      restart_offsets[offset] = 1;
+
+    // each spiral of the pair against the model, whose rule keeps the first
+    // spiral from offset 6 on and the second from offset 7 on
+    for (int j = 0; j < 2; j++) begin
+      int spiral_index;
+      int armed_entry;
+      int crossing_entry;
+      int model_reason;
+      int crossings;
+      int reports;
+      bit [31:0] crossing_word;
+      bit [31:0] report_word;
+      bit kept;
+      spiral_index = first_spiral + j;
+      kept = (offset >= 7) || (offset == 6 && j == 0);
+      armed_entry = -1;
+      crossing_entry = -1;
+      model_reason = -1;
+      crossings = 0;
+      reports = 0;
+      reported_at[j] = -1;
+      for (int i = armed_from; i < model.armed_log.size(); i++)
+        if (model.armed_log[i].spiral == spiral_index && model.armed_log[i].wedge == 1) armed_entry = i;
+      for (int i = crossings_from; i < model.crossing_log.size(); i++)
+        if (model.crossing_log[i].spiral == spiral_index && model.crossing_log[i].wedge == 1) crossing_entry = i;
+      for (int i = skipped_from; i < model.skipped_log.size(); i++)
+        if (model.skipped_log[i].word[25:16] == spiral_index && model.skipped_log[i].word[15:7] == 1)
+          model_reason = model.skipped_log[i].word[27];
+      for (int i = seen_from; i < status_seen.size(); i++) begin
+        bit [31:0] word;
+        word = status_seen[i].word;
+        if (word[25:16] != spiral_index || word[15:7] != 1) continue;
+        if (word[31:28] == 4'h1) begin
+          crossings++;
+          crossing_word = word;
+        end
+        if (word[31:28] == 4'h2) begin
+          reports++;
+          report_word = word;
+          reported_at[j] = status_seen[i].cycle;
+        end
+      end
+
+      if ((armed_entry >= 0 || model_reason >= 0) != kept || (kept && (skipped_pair ? model_reason < 0 : armed_entry < 0)))
+        problems.push_back($sformatf("the model has spiral %0d %s", spiral_index,
+                                     armed_entry >= 0 ? "armed" : model_reason >= 0 ? "reported" : "dropped"));
+      if (armed_entry >= 0) begin
+        if (crossings != 1 || reports != 0)
+          problems.push_back($sformatf("spiral %0d: %0d crossing and %0d SKIPPED words, armed in the model", spiral_index, crossings, reports));
+        else if (crossing_word[2:0] != model.armed_log[armed_entry].channel)
+          problems.push_back($sformatf("spiral %0d on channel %0d, %0d in the model", spiral_index, crossing_word[2:0], model.armed_log[armed_entry].channel));
+        else if (crossing_entry < 0 || crossing_word[27:26] != {model.crossing_log[crossing_entry].pos_valid, model.crossing_log[crossing_entry].time_valid})
+          problems.push_back($sformatf("spiral %0d window: valid bits %b", spiral_index, crossing_word[27:26]));
+      end else if (model_reason >= 0) begin
+        if (reports != 1 || crossings != 0)
+          problems.push_back($sformatf("spiral %0d: %0d crossing and %0d SKIPPED words, reported in the model", spiral_index, crossings, reports));
+        else if (report_word[27] != model_reason)
+          problems.push_back($sformatf("spiral %0d SKIPPED with reason %0d, %0d in the model", spiral_index, report_word[27], model_reason));
+      end else begin
+        if (crossings != 0) problems.push_back($sformatf("spiral %0d armed, dropped in the model", spiral_index));
+        if (reports != 0) problems.push_back($sformatf("spiral %0d reported, dropped in the model", spiral_index));
+      end
+    end
+
+    // Both SKIPPED words of the control case: the first is reported in R+6
+    // beside the primer's crossing word, so it waits, and the second is held
+    // behind it in the scheduler's queue.
+    if (skipped_pair && offset == 7 && problems.size() == 0) begin
+      crossing_at = -1;
+      for (int i = seen_from; i < status_seen.size(); i++)
+        if (status_seen[i].word[31:28] == 4'h1 && status_seen[i].word[25:16] == first_spiral - 1 && status_seen[i].word[15:7] == 0)
+          crossing_at = status_seen[i].cycle;
+      if (crossing_at == read + 7 && reported_at[0] == read + 8 && reported_at[1] == read + 9) restart_holds++;
+      else problems.push_back($sformatf("crossing word in cycle %0d and SKIPPED words in %0d and %0d after the read in %0d",
+                                       crossing_at, reported_at[0], reported_at[1], read));
+    end
+    if (model.errors != errors_before) problems.push_back($sformatf("%0d model errors", model.errors - errors_before));
+
+    text = "ok";
+    foreach (problems[i]) text = (i == 0) ? {"MISMATCH ", problems[i]} : {text, "; ", problems[i]};
+    $display("RESTART offset %0d stop %0d pair %s: %s", offset, stop_cycles, skipped_pair ? "skipped" : "armed", text);
+    if (problems.size() != 0) begin
+      restart_mismatches++;
+      bench_errors++;
+    end
+  endtask
+
+  task automatic run_restart();
+    int saved_energy;
+    int saved_mark;
+    int saved_gap;
+    saved_energy = energy_percent;
+    saved_mark = mark_percent;
+    saved_gap = gap_percent;
+    restart_mismatches = 0;
+    restart_holds = 0;
+    energy_percent = 100;
+    mark_percent = 100;
+    gap_percent = 0;
+
+    // armed pair: nothing in the primer's wedge, then two spaced windows
+    map_write(ARMED_START, '{map_word(16, 0, 0), map_word(16, 0, 0), map_word(16, 30, 10), map_word(40, 30, 11)});
+    drain_commands(64);
+    restart_calibrate();
+
+    // skipped pair: the primer's long window ends 4 cycles from both, and its
+    // short one ends 10 cycles before the read, so that its crossing word
+    // meets the first SKIPPED word; its zone has no timing gain, to keep the
+    // phase code still through the stops
+    map_write(SKIPPED_START, '{map_word(restart_period - 40, 90, 20), map_word(100, restart_period - 108, SKIPPED_ZONE),
+                               map_word(16, 30, 21), map_word(24, 30, 22)});
+    gain_write(SKIPPED_ZONE, '{{8'(random_range(0, 40)), 8'd0, 8'(random_range(0, 255)), 8'(random_range(0, 255))}});
+    drain_commands(64);
+
+    for (int skipped_pair = 0; skipped_pair < 2; skipped_pair++)
+      for (int offset = 1; offset <= 7; offset++)
+        for (int stop_cycles = 4; stop_cycles <= 6; stop_cycles++)
+          restart_case(offset, stop_cycles, skipped_pair);
+    $display("FIGURE restart_offsets %0d", restart_offsets.num());
+    $display("restart cases: %0d of 42 mismatched, %0d second SKIPPED words held", restart_mismatches, restart_holds);
+    if (restart_holds == 0) bench_fail("no second SKIPPED word was held");
+
+    restart_bring_up(301);
+    energy_percent = saved_energy;
+    mark_percent = saved_mark;
+    gap_percent = saved_gap;
+  endtask
+
   task automatic run_map();
     act_percent = 20;
     energy_percent = 100;
@@ -907,6 +1206,9 @@
     go(0);
     wait_wedges(4);
     halt(0);
+
+    // stops of run between a map read and its decisions
+    run_restart();
     energy_percent = 0;
     go(0);
     wait_wedges(4);
