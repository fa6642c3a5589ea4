`timescale 1ns/1ps

module ssw_hc_tb;
  import ssw_model_pkg::*;

  localparam int SPIRALS = 2048;
  localparam int WEDGES = 1024;

  logic clk_core;
  logic rst_core_n;
  logic [47:0] smp_data;
  logic smp_valid;
  logic [15:0] act_data;
  logic act_valid;
  logic [31:0] cmd_data;
  logic cmd_valid;
  wire cmd_ready;
  wire [7:0] wr_nrz;
  wire wr_gate;
  wire [6:0] wr_phase;
  wire [15:0] pes_data;
  wire pes_valid;
  logic pes_ready;
  wire [31:0] sts_data;
  wire sts_valid;
  logic sts_ready;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  wire [7:0] scan_out;
  logic bist_en;
  logic [2:0] bist_sel;
  logic [9:0] bist_addr;
  logic bist_wen;
  logic bist_ren;
  logic [7:0] bist_pattern;
  wire bist_fail;

  ssw_engine dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .act_data(act_data),
    .act_valid(act_valid),
    .cmd_data(cmd_data),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .wr_nrz(wr_nrz),
    .wr_gate(wr_gate),
    .wr_phase(wr_phase),
    .pes_data(pes_data),
    .pes_valid(pes_valid),
    .pes_ready(pes_ready),
    .sts_data(sts_data),
    .sts_valid(sts_valid),
    .sts_ready(sts_ready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_en(bist_en),
    .bist_sel(bist_sel),
    .bist_addr(bist_addr),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_pattern(bist_pattern),
    .bist_fail(bist_fail)
  );

  ssw_model #(.SPIRAL_BITS(11), .WEDGE_BITS(10), .PITCH_BITS(12)) model;

  real period_ns;
  string test_name;
  int seed;
  longint cycle;
  int bench_errors;
  bit finished;

  // random numbers of the bench's own, so every simulator sees the same stimulus
  bit [63:0] rng_state;

  function automatic int unsigned random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  function void bench_fail(string message);
    bench_errors++;
    if (bench_errors <= 40) $display("CHECK FAILED cycle %0d: %s", cycle, message);
  endfunction

  // clock
  initial begin
    clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.51;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // command sender
  bit [31:0] send_queue [$];
  int gap_percent;
  bit presenting;
  int words_sent;
  int held_on_fall;

  // stream ready patterns
  int pes_ready_percent;
  int sts_ready_percent;
  bit bursty_ready;
  int burst_left;
  bit burst_level;

  // actuator
  int act_percent;

  // samples
  int energy_percent;
  int mark_percent;
  int valid_percent;
  int fixed_amplitude;
  bit [15:0] sync_mark;
  bit high_at [longint];
  bit [7:0] mark_mask [longint];
  bit [7:0] mark_sign [longint];
  int planned;
  window_t plans [$];

  // memory test port
  typedef struct {
    bit en;
    bit [2:0] sel;
    bit [9:0] addr;
    bit wen;
    bit ren;
    bit [7:0] pattern;
  } bist_op_t;
  bist_op_t bist_queue [$];
  bit bist_idle_en;

  // pin records for the lagging model
  pins_t records [longint];
  pins_t last_pins;
  localparam int LAG = 4;
  longint checked_from;

  initial begin
    rst_core_n = 1'b0;
    smp_data = '0;
    smp_valid = 1'b0;
    act_data = '0;
    act_valid = 1'b0;
    cmd_data = '0;
    cmd_valid = 1'b0;
    pes_ready = 1'b1;
    sts_ready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    bist_en = 1'b0;
    bist_sel = '0;
    bist_addr = '0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    bist_pattern = '0;
  end

  // stimulus, one cycle ahead of the edge that samples it
  function automatic bit [47:0] make_beat(longint at);
    bit [47:0] beat;
    bit high;
    int a;
    int b;
    int x [8];
    high = high_at.exists(at);
    a = random_range(10, 31) * (chance(50) ? -1 : 1);
    b = random_range(10, 31) * (chance(50) ? -1 : 1);
    if (fixed_amplitude != 0) begin
      a = fixed_amplitude;
      b = fixed_amplitude;
    end
    for (int i = 0; i < 8; i++) begin
      if (high) begin
        case (i % 4)
          0: x[i] = a;
          1: x[i] = b;
          2: x[i] = -a;
          default: x[i] = -b;
        endcase
        if (x[i] > 31) x[i] = 31;
      end else begin
        x[i] = random_range(-2, 2);
      end
      if (mark_mask.exists(at) && mark_mask[at][i]) begin
        int size;
        size = (x[i] < 0) ? -x[i] : x[i];
        if (size == 0) size = 1;
        if (size > 31) size = 31;
        x[i] = mark_sign[at][i] ? -size : size;
      end
      beat[6*i +: 6] = 6'(x[i]);
    end
    return beat;
  endfunction

  function void plan_window(window_t w);
    bit high;
    high = chance(energy_percent);
    plans.push_back(w);
    if (high) for (longint c = w.first; c <= w.last; c++) high_at[c] = 1;
    if (high && chance(mark_percent)) begin
      int last_sample;
      last_sample = random_range(15, 8 * w.len - 1);
      for (int j = 0; j < 16; j++) begin
        int n;
        longint at;
        int lane;
        n = last_sample - 15 + j;
        at = w.first + n / 8;
        lane = n % 8;
        if (!mark_mask.exists(at)) begin
          mark_mask[at] = 0;
          mark_sign[at] = 0;
        end
        mark_mask[at][lane] = 1;
        mark_sign[at][lane] = sync_mark[15 - j];
      end
    end
  endfunction

  always @(posedge clk_core) begin
    longint next;
    next = cycle + 1;

    // command words
    if (presenting && last_pins.cmd_valid && last_pins.cmd_ready) begin
      void'(send_queue.pop_front());
      presenting = 0;
      words_sent++;
    end
    if (!presenting && send_queue.size() != 0 && !chance(gap_percent)) presenting = 1;
    cmd_valid <= presenting;
    cmd_data <= presenting ? send_queue[0] : 32'(random32());

    // windows armed by the scheduler
    while (planned < model.armed_log.size()) begin
      plan_window(model.armed_log[planned]);
      planned++;
    end
    smp_valid <= chance(valid_percent);
    smp_data <= make_beat(next);
    if (high_at.exists(cycle - 2)) high_at.delete(cycle - 2);
    if (mark_mask.exists(cycle - 2)) begin
      mark_mask.delete(cycle - 2);
      mark_sign.delete(cycle - 2);
    end

    act_valid <= chance(act_percent);
    act_data <= 16'(random32());

    if (bursty_ready) begin
      if (burst_left == 0) begin
        burst_left = random_range(1, 40);
        burst_level = chance(50);
      end
      burst_left--;
      pes_ready <= burst_level;
      sts_ready <= chance(50) ? burst_level : chance(sts_ready_percent);
    end else begin
      pes_ready <= chance(pes_ready_percent);
      sts_ready <= chance(sts_ready_percent);
    end

    if (bist_queue.size() != 0) begin
      bist_op_t op;
      op = bist_queue.pop_front();
      bist_en <= op.en;
      bist_sel <= op.sel;
      bist_addr <= op.addr;
      bist_wen <= op.wen;
      bist_ren <= op.ren;
      bist_pattern <= op.pattern;
    end else begin
      bist_en <= bist_idle_en;
      bist_sel <= 3'(random32());
      bist_addr <= 10'(random32());
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_pattern <= 8'(random32());
    end
  end

  always @(posedge clk_core) cycle <= cycle + 1;

  // pin measurements, taken without the model
  bit measure_pins;
  bit pin_keep;
  longint measure_stop;
  bit measuring;
  bit expect_rise;
  longint rise_pin;
  longint timer_cycle;
  int pin_timer;
  int pin_wedge_len;
  int pin_spiral;
  int pin_start_spiral;
  bit [31:0] map_shadow [SPIRALS];
  longint pin_wedges [$];
  longint pin_ends [$];
  longint pin_arms [$];
  longint deviations [$];
  int normal_low;
  int normal_high;
  int wedge_latency_min;
  int wedge_latency_max;
  int crossing_latency_min;
  int crossing_latency_max;
  int wedge_measured;
  int crossing_measured;
  int samples_total;
  longint samples_cycles;
  bit count_samples;

  function automatic int phase_step(bit [6:0] later, bit [6:0] earlier);
    int d;
    d = int'(later) - int'(earlier);
    if (d >= 64) d -= 128;
    if (d < -64) d += 128;
    return d;
  endfunction

  function void pin_measure(longint now);
    if (count_samples) begin
      samples_cycles++;
      if (records[now].smp_valid) samples_total += 8;
    end

    if (expect_rise && records.exists(now - 1) && records[now].wr_phase != records[now - 1].wr_phase) begin
      expect_rise = 0;
      measuring = 1;
      rise_pin = now - 2;
      timer_cycle = now - 1;
      pin_timer = 0;
      pin_spiral = pin_start_spiral;
    end

    if (!measuring) return;

    // phase steps outside the free-running range carry a timing correction
    if (records.exists(now - 1) && now > rise_pin + 3) begin
      int d;
      d = phase_step(records[now].wr_phase, records[now - 1].wr_phase);
      if (d < normal_low || d > normal_high) deviations.push_back(now);
    end

    while (timer_cycle + 2 <= now) begin
      int d;
      int top;
      int carry;
      bit [6:0] one;
      bit [6:0] two;
      one = records[timer_cycle + 1].wr_phase;
      two = records[timer_cycle + 2].wr_phase;
      d = phase_step(two, one);
      top = int'(one) + d;
      carry = (top >= 128) ? 1 : (top < 0) ? -1 : 0;
      pin_timer = pin_timer + 1 + carry;
      timer_cycle++;
      if (pin_timer >= pin_wedge_len) begin
        pin_timer -= pin_wedge_len;
        pin_wedges.push_back(timer_cycle);
        for (int k = 0; k < 2; k++) begin
          bit [31:0] entry;
          int start;
          entry = map_shadow[(pin_spiral + k) % SPIRALS];
          start = entry[31:18];
          if (start < 16) start = 16;
          if (entry[17:10] != 0) begin
            pin_ends.push_back(timer_cycle + start + entry[17:10] - 1);
            pin_arms.push_back(timer_cycle);
          end
        end
        pin_spiral = (pin_spiral + 2) % SPIRALS;
      end
    end
  endfunction

  function void pin_report();
    int next_deviation;
    int peak;
    wedge_latency_min = 1000;
    wedge_latency_max = -1;
    foreach (pin_wedges[i]) begin
      longint w;
      w = pin_wedges[i];
      for (longint c = w; c <= w + 20; c++) begin
        if (!records.exists(c) || !records.exists(c - 1)) break;
        if (records[c].wr_gate && !records[c - 1].wr_gate) begin
          int latency;
          latency = int'(c - w);
          if (latency < wedge_latency_min) wedge_latency_min = latency;
          if (latency > wedge_latency_max) wedge_latency_max = latency;
          if (latency != 4) bench_fail($sformatf("first NRZ byte of the wedge starting in cycle %0d came after %0d cycles", w, latency));
          wedge_measured++;
          break;
        end
      end
    end
    crossing_latency_min = 1000;
    crossing_latency_max = -1;
    next_deviation = 0;
    foreach (pin_ends[i]) begin
      longint e;
      e = pin_ends[i];
      if (!records.exists(e + 30) || e + 24 > measure_stop) continue;
      while (next_deviation < deviations.size() && deviations[next_deviation] <= e) next_deviation++;
      if (next_deviation >= deviations.size()) begin
        bench_fail($sformatf("no phase-code correction after the window ending in cycle %0d", e));
        continue;
      end
      begin
        int latency;
        latency = int'(deviations[next_deviation] - e);
        if (latency < crossing_latency_min) crossing_latency_min = latency;
        if (latency > crossing_latency_max) crossing_latency_max = latency;
        if (latency != 18) bench_fail($sformatf("phase code took the correction of the window ending in cycle %0d after %0d cycles", e, latency));
        crossing_measured++;
        next_deviation++;
      end
    end
    peak = 0;
    foreach (pin_arms[i]) begin
      int overlap;
      overlap = 0;
      foreach (pin_arms[j]) if (pin_arms[j] <= pin_arms[i] + 1 && pin_ends[j] >= pin_arms[i] + 1) overlap++;
      if (overlap > peak) peak = overlap;
    end
    $display("FIGURE samples_per_cycle %0d", samples_cycles == 0 ? 0 : samples_total / samples_cycles);
    $display("FIGURE crossings_in_flight %0d", peak);
    $display("FIGURE crossing_latency_max %0d", crossing_latency_max);
    $display("FIGURE crossing_latency_min %0d", crossing_latency_min);
    $display("FIGURE wedge_latency_max %0d", wedge_latency_max);
    $display("FIGURE wedge_latency_min %0d", wedge_latency_min);
    $display("measured %0d wedges and %0d crossings on the pins", wedge_measured, crossing_measured);
  endfunction

  // monitor at the falling edge, where every registered output is settled
  bit x_check;
  int reset_low_cycles;
  always @(negedge clk_core) begin
    pins_t p;
    reset_low_cycles = rst_core_n ? 0 : reset_low_cycles + 1;
    if (x_check && $isunknown({cmd_ready, wr_nrz, wr_gate, wr_phase, pes_valid, sts_valid, bist_fail}))
      bench_fail("control output unknown after reset");
    if (x_check && pes_valid && $isunknown(pes_data)) bench_fail("pes_data unknown while valid");
    // scan_out carries the chain ends once scan is stitched, and every chain
    // ends on a flop that the reset clears
    if (x_check && $isunknown(scan_out)) bench_fail("scan_out unknown after reset");
    if (reset_low_cycles >= 4 && scan_out !== 8'h00) bench_fail("scan_out not low in reset");
    if (x_check && sts_valid && $isunknown(sts_data)) bench_fail("sts_data unknown while valid");
    if (x_check && test_mode && !rst_core_n && {cmd_ready, wr_gate, pes_valid, sts_valid, bist_fail, wr_nrz, wr_phase} != '0)
      bench_fail("an output not cleared at once by rst_core_n in test mode");
    p.rst_n = rst_core_n;
    p.test_mode = test_mode;
    p.smp_data = smp_data;
    p.smp_valid = smp_valid;
    p.act_data = act_data;
    p.act_valid = act_valid;
    p.cmd_data = cmd_data;
    p.cmd_valid = cmd_valid;
    p.cmd_ready = cmd_ready;
    p.pes_data = pes_data;
    p.pes_valid = pes_valid;
    p.pes_ready = pes_ready;
    p.sts_data = sts_data;
    p.sts_valid = sts_valid;
    p.sts_ready = sts_ready;
    p.wr_nrz = wr_nrz;
    p.wr_gate = wr_gate;
    p.wr_phase = wr_phase;
    p.bist_en = bist_en;
    p.bist_sel = bist_sel;
    p.bist_addr = bist_addr;
    p.bist_wen = bist_wen;
    p.bist_ren = bist_ren;
    p.bist_pattern = bist_pattern;
    p.bist_fail = bist_fail;

    // valid/ready hold rule of the output streams
    if (x_check && last_pins.rst_n && p.rst_n) begin
      if (last_pins.pes_valid && !last_pins.pes_ready && (!p.pes_valid || p.pes_data != last_pins.pes_data))
        bench_fail("position-error word withdrawn before it was taken");
      if (last_pins.sts_valid && !last_pins.sts_ready && (!p.sts_valid || p.sts_data != last_pins.sts_data))
        bench_fail("status word withdrawn before it was taken");
    end
    if (p.cmd_valid && p.cmd_ready && !p.rst_n) bench_fail("command word taken during reset");
    if (p.cmd_valid && !p.cmd_ready && last_pins.cmd_valid && last_pins.cmd_ready && p.rst_n) held_on_fall++;

    records[cycle] = p;
    last_pins = p;
    pin_measure(cycle);
    if (cycle - LAG >= 1) model.step(cycle - LAG, records[cycle - LAG], records[cycle - LAG + 1].wr_phase, records[cycle - LAG + 2].wr_phase);
    if (!pin_keep && records.exists(cycle - 64)) records.delete(cycle - 64);
  end

  // watchdog
  longint cycle_limit;
  initial begin
    cycle_limit = 400000;
    void'($value$plusargs("cycles=%d", cycle_limit));
    wait (cycle >= cycle_limit);
    $display("watchdog expired after %0d cycles in test %s", cycle, test_name);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // sequence tasks

  task automatic tick(int count = 1);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_cycle(longint at);
    while (cycle < at) @(posedge clk_core);
  endtask

  task automatic send(bit [31:0] words [$]);
    foreach (words[i]) send_queue.push_back(words[i]);
  endtask

  task automatic drain_commands(int extra = 12);
    int guard;
    guard = 0;
    while (send_queue.size() != 0 || presenting) begin
      @(posedge clk_core);
      guard++;
      if (guard > 20000) begin
        bench_fail("command stream stalled");
        return;
      end
    end
    tick(extra);
  endtask

  function automatic bit [31:0] header(int op, int address, int count);
    return {4'(op), 12'(address), 16'(count)};
  endfunction

  task automatic cfg_write(int address, bit [31:0] values [$]);
    send_queue.push_back(header(1, address, values.size()));
    foreach (values[i]) send_queue.push_back(values[i]);
  endtask

  task automatic map_write(int first, bit [31:0] entries [$]);
    send_queue.push_back(header(2, first, entries.size()));
    foreach (entries[i]) begin
      send_queue.push_back(entries[i]);
      map_shadow[first + i] = entries[i];
    end
  endtask

  task automatic gain_write(int first, bit [31:0] entries [$]);
    send_queue.push_back(header(3, first, entries.size()));
    foreach (entries[i]) send_queue.push_back(entries[i]);
  endtask

  task automatic wide_write(int op, int first, bit [63:0] entries [$]);
    send_queue.push_back(header(op, first, 2 * entries.size()));
    foreach (entries[i]) begin
      send_queue.push_back(entries[i][31:0]);
      send_queue.push_back(entries[i][63:32]);
    end
  endtask

  task automatic pattern_length(int length);
    send_queue.push_back(header(7, length, 0));
  endtask

  task automatic swap_buffers();
    send_queue.push_back(header(8, 0, 0));
  endtask

  task automatic read_flags();
    send_queue.push_back(header(9, 0, 0));
  endtask

  function automatic bit [31:0] map_word(int start, int length, int zone);
    return {14'(start), 8'(length), 2'b00, 8'(zone)};
  endfunction

  function automatic bit [63:0] state_word(int p, int v, int tp, int tf);
    return {12'(tf), 12'(tp), 16'(v), 24'(p)};
  endfunction

  function automatic bit [63:0] rro_word(int prro, int trro);
    return {32'b0, 16'(trro), 16'(prro)};
  endfunction

  function automatic bit [63:0] random_state();
    return state_word(random_range(-50000, 50000), random_range(-300, 300), random_range(-2000, 2000), random_range(-40, 40));
  endfunction

  int run_flags;

  task automatic start_run(bit learn);
    run_flags = {learn, 1'b1};
    cfg_write(0, '{32'(run_flags)});
  endtask

  task automatic stop_run(bit learn);
    cfg_write(0, '{32'({learn, 1'b0})});
  endtask

  // configuration registers in address order from FREQ to SHIFTS
  task automatic configure(int freq, int wedge_len, int wedges, int start_spiral, int thresh, int pitch, int ashift, int lshift);
    cfg_write(1, '{32'(freq), 32'(wedge_len), 32'(wedges), 32'(start_spiral), 32'(thresh), 32'(sync_mark), 32'(pitch),
                   32'({lshift[3:0], ashift[3:0]})});
    pin_wedge_len = wedge_len;
    pin_start_spiral = start_spiral;
    normal_low = (freq - 2048) >>> 17;
    normal_high = ((freq + 2047) >>> 17) + 1;
  endtask

  task automatic load_patterns(int words, int length);
    bit [63:0] data [$];
    for (int i = 0; i < words; i++) data.push_back({random32(), random32()});
    wide_write(6, 0, data);
    pattern_length(length);
  endtask

  task automatic load_wedges(int wedges, int trro_size);
    bit [63:0] states [$];
    bit [63:0] runouts [$];
    for (int w = 0; w < wedges; w++) begin
      int trro;
      states.push_back(random_state());
      trro = (trro_size == 0) ? random_range(-300, 300) : ((w % 2) ? trro_size : -trro_size);
      runouts.push_back(rro_word(random_range(-500, 500), trro));
    end
    wide_write(4, 0, states);
    wide_write(5, 0, runouts);
  endtask

  task automatic load_gains(int first, int count, int kt);
    bit [31:0] gains [$];
    for (int z = 0; z < count; z++) gains.push_back({8'(random_range(0, 40)), 8'(kt < 0 ? random_range(0, 255) : kt), 8'(random_range(0, 255)), 8'(random_range(0, 255))});
    gain_write(first, gains);
  endtask

  task automatic apply_reset(int length, real fraction);
    @(posedge clk_core);
    #(fraction * period_ns);
    rst_core_n = 1'b0;
    send_queue.delete();
    presenting = 0;
    expect_rise = 0;
    measuring = 0;
    repeat (length) @(posedge clk_core);
    #(fraction * period_ns);
    rst_core_n = 1'b1;
  endtask

  task automatic wait_wedges(int count);
    int target;
    target = model.wedges_seen + count;
    while (model.wedges_seen < target) @(posedge clk_core);
  endtask

  task automatic wait_mark();
    longint seen;
    seen = model.last_mark;
    while (model.last_mark == seen) @(posedge clk_core);
  endtask

  int window_cursor;

  task automatic skip_windows();
    window_cursor = plans.size();
  endtask

  task automatic wait_window(output window_t w);
    while (plans.size() <= window_cursor) @(posedge clk_core);
    w = plans[window_cursor];
    window_cursor++;
  endtask

  task automatic wait_stopped();
    drain_commands(8);
    while (model.pending_fall || model.pending_rise) @(posedge clk_core);
    tick(300);
  endtask

  task automatic go(bit learn);
    expect_rise = measure_pins;
    start_run(learn);
    drain_commands(4);
    while (model.pending_rise) @(posedge clk_core);
  endtask

  // stop right after a prefetch mark, so that no pattern is being written when run falls
  task automatic halt(bit learn);
    int saved_gap;
    drain_commands(2);
    wait_mark();
    saved_gap = gap_percent;
    gap_percent = 0;
    measuring = 0;
    measure_stop = cycle;
    stop_run(learn);
    wait_stopped();
    gap_percent = saved_gap;
  endtask

  task automatic drain_streams();
    int saved_pes;
    int saved_sts;
    bit saved_bursty;
    saved_pes = pes_ready_percent;
    saved_sts = sts_ready_percent;
    saved_bursty = bursty_ready;
    pes_ready_percent = 100;
    sts_ready_percent = 100;
    bursty_ready = 0;
    tick(80);
    pes_ready_percent = saved_pes;
    sts_ready_percent = saved_sts;
    bursty_ready = saved_bursty;
  endtask

  // common start: reset, then the memories and registers every run needs
  task automatic bring_up(int wedge_len, int wedges, int start_spiral, int thresh, int kt, int trro_size);
    apply_reset(8, 0.2);
    tick(10);
    x_check = 1;
    configure(327680, wedge_len, wedges, start_spiral, thresh, 100, 6, 2);
    load_gains(0, 256, kt);
    load_wedges(wedges, trro_size);
    load_patterns(8, 40);
    swap_buffers();
    load_patterns(8, 30);
    drain_commands();
  endtask

  task automatic map_pairs(int first, int count, int even_start, int even_len, int odd_start, int odd_len);
    bit [31:0] entries [$];
    for (int i = 0; i < count; i++) begin
      int index;
      index = first + i;
      if (index[0]) entries.push_back(map_word(odd_start, odd_len, index & 8'hFF));
      else entries.push_back(map_word(even_start, even_len, index & 8'hFF));
    end
    map_write(first, entries);
  endtask

  task automatic require(string name, int minimum);
    if (model.coverage(name) < minimum)
      bench_fail($sformatf("scenario %s reached %0d times, at least %0d wanted", name, model.coverage(name), minimum));
  endtask

  // runs

  task automatic run_workload();
    measure_pins = 1;
    act_percent = 30;
    pes_ready_percent = 85;
    sts_ready_percent = 85;
    energy_percent = 100;
    mark_percent = 100;
    bring_up(96, 8, 100, 2000, 255, 16000);
    map_pairs(100, 140, 16, 100, 40, 100);
    drain_commands();
    count_samples = 1;
    pin_keep = 1;
    go(0);
    for (int i = 0; i < 6; i++) begin
      wait_wedges(8);
      wait_mark();
      tick(4);
      gap_percent = 0;
      swap_buffers();
      load_patterns(6, 20 + 4 * i);
      drain_commands(2);
      gap_percent = 20;
    end
    wait_wedges(8);
    count_samples = 0;
    halt(0);
    drain_streams();
    pin_report();
    if (model.peak_in_flight < 4) bench_fail($sformatf("model saw at most %0d crossings in flight", model.peak_in_flight));
    if (crossing_measured < 100) bench_fail("too few crossings measured on the pins");
    require("crossing_full", 100);
  endtask

  task automatic run_patterns();
    act_percent = 10;
    energy_percent = 70;
    mark_percent = 70;
    apply_reset(8, 0.3);
    tick(10);
    x_check = 1;
    configure(327680, 120, 5, 0, 600, 100, 6, 2);
    load_gains(0, 256, -1);
    load_wedges(5, 0);
    map_pairs(0, SPIRALS, 16, 30, 70, 30);
    drain_commands();

    // no pattern length set since reset, so the wedges write nothing
    go(0);
    wait_wedges(2);
    halt(0);
    require("wedge_without_pattern", 2);

    // load, swap, load, start
    load_patterns(3, 21);
    swap_buffers();
    load_patterns(5, 37);
    gap_percent = 0;
    go(0);
    gap_percent = 30;
    wait_wedges(3);

    // swap a few cycles before a wedge start, then a load at once
    for (int i = 0; i < 3; i++) begin
      wait_mark();
      tick(9);
      gap_percent = 0;
      swap_buffers();
      load_patterns(11, 1 + 40 * i);
      drain_commands(2);
      gap_percent = 30;
      wait_wedges(2);
    end

    // swap at a random point, a long load held back behind it
    for (int i = 0; i < 3; i++) begin
      wait_mark();
      tick(random_range(5, 60));
      gap_percent = 0;
      swap_buffers();
      load_patterns(12, 88 - i);
      gap_percent = 10;
      drain_commands(2);
      wait_wedges(2);
    end
    require("cmd_blocked_cycles", 1);

    // stop while a swap is pending, then start again
    wait_mark();
    tick(4);
    gap_percent = 0;
    swap_buffers();
    load_patterns(2, 9);
    drain_commands(2);
    wait_wedges(2);
    wait_mark();
    tick(30);
    gap_percent = 0;
    swap_buffers();
    stop_run(0);
    load_patterns(4, 9);
    wait_stopped();
    require("swap_on_stop", 1);
    go(0);
    wait_wedges(4);
    halt(0);

    // swaps while stopped
    swap_buffers();
    load_patterns(2, 5);
    swap_buffers();
    drain_commands();
    go(0);
    wait_wedges(3);
    halt(0);
    require("swap_at_mark", 4);
    require("swap_at_once", 2);

    // a wedge long enough to set the top bit of the wedge timer, with the
    // longest pattern and windows at the largest map start
    cfg_write(2, '{32'd33000});
    cfg_write(4, '{32'd0});
    load_patterns(256, 2048);
    swap_buffers();
    map_write(0, '{map_word(16000, 200, 0), map_word(16383, 255, 1)});
    drain_commands();
    go(0);
    wait_wedges(1);
    tick(17000);
    stop_run(0);
    wait_stopped();
  endtask

  // one revolution of 1,024 wedges and a few more, with two crossings in each,
  // so that every spiral is armed and every state and runout word is read and
  // written back
  task automatic run_revolution();
    bit state_read [int];
    bit runout_used [int];
    act_percent = 30;
    energy_percent = 90;
    mark_percent = 80;
    apply_reset(8, 0.2);
    tick(10);
    x_check = 1;
    configure(327680, 80, WEDGES, 1, 600, 100, 6, 2);
    load_gains(0, 256, -1);
    load_wedges(WEDGES, 0);
    begin
      bit [31:0] entries [$];
      for (int i = 0; i < SPIRALS; i++) entries.push_back(map_word(i[0] ? 36 + (i % 5) : 16 + (i % 3), 6 + (i % 4), i & 8'hFF));
      map_write(0, entries);
    end
    load_patterns(6, 40);
    swap_buffers();
    load_patterns(6, 44);
    drain_commands();
    go(1);
    wait_wedges(WEDGES + 16);
    halt(1);
    drain_streams();

    foreach (model.crossing_log[i]) begin
      state_read[model.crossing_log[i].read_wedge] = 1;
      runout_used[model.crossing_log[i].wedge] = 1;
    end
    if (state_read.size() < WEDGES) bench_fail($sformatf("state read at only %0d wedge indices", state_read.size()));
    if (runout_used.size() < WEDGES) bench_fail($sformatf("runout read and written back at only %0d wedge indices", runout_used.size()));
    $display("FIGURE wedge_indices %0d", model.wedges_checked.size());
    $display("FIGURE spiral_indices %0d", model.spirals_checked.size());
    if (model.wedges_checked.size() < WEDGES) bench_fail($sformatf("status words compared at only %0d wedge indices", model.wedges_checked.size()));
    if (model.spirals_checked.size() < SPIRALS) bench_fail($sformatf("status words compared at only %0d spiral indices", model.spirals_checked.size()));
    require("crossing_full", 1000);
  endtask

  task automatic run_map();
    bit [63:0] states [$];
    int lengths [3] = '{100, 91, 128};
    act_percent = 20;
    energy_percent = 100;
    mark_percent = 100;
    bring_up(150, 6, SPIRALS - 4, 600, -1, 0);
    begin
      bit [31:0] entries [$];
      for (int i = 0; i < SPIRALS; i++) entries.push_back(map_word(i[0] ? 60 + (i % 7) : 16 + (i % 5), 30, i & 8'hFF));
      entries[SPIRALS - 3] = map_word(60, 0, 5);
      map_write(0, entries);
    end
    drain_commands();

    // even start index, then the wrap past 2047
    go(0);
    wait_wedges(6);
    halt(0);

    // odd start index on the wrap, on the old wrap at 1023, then in mid-map
    cfg_write(4, '{32'(SPIRALS - 1)});
    go(0);
    wait_wedges(5);
    halt(0);
    cfg_write(4, '{32'd1023});
    go(0);
    wait_wedges(3);
    halt(0);
    cfg_write(4, '{32'd511});
    go(0);
    wait_wedges(3);
    halt(0);

    // top bank address loaded alone and read at once
    map_write(SPIRALS - 2, '{map_word(24, 40, 17), map_word(70, 20, 18)});
    cfg_write(4, '{32'(SPIRALS - 2)});
    drain_commands(40);
    go(0);
    wait_wedges(2);
    halt(0);

    // the largest measured position, at spiral 2047 with PITCH 4095, against a
    // state close to it so that the innovation is not saturated
    for (int w = 0; w < 6; w++) states.push_back(state_word((SPIRALS - 1) * 4095 - random_range(0, 400), 0, random_range(-200, 200), 0));
    wide_write(4, 0, states);
    cfg_write(7, '{32'd4095});
    cfg_write(4, '{32'(SPIRALS - 1)});
    drain_commands(40);
    go(0);
    wait_wedges(3);
    halt(0);
    check_position(SPIRALS - 1);
    cfg_write(7, '{32'd100});

    // timing innovations saturated at both ends, with kt and kf at 0 so that
    // every crossing keeps the loaded timing phase
    begin
      bit [31:0] gains [$];
      for (int z = 0; z < 256; z++) gains.push_back({16'd0, 8'(random_range(0, 255)), 8'(random_range(0, 40))});
      gain_write(0, gains);
    end
    for (int high = 0; high < 2; high++) begin
      bit [63:0] runouts [$];
      states.delete();
      for (int w = 0; w < 6; w++) begin
        states.push_back(state_word(random_range(-50000, 50000), 0, high ? -2048 : 2047, 0));
        runouts.push_back(rro_word(random_range(-500, 500), high ? -32768 : 32767));
      end
      wide_write(4, 0, states);
      wide_write(5, 0, runouts);
      cfg_write(4, '{32'(random_range(0, SPIRALS - 1))});
      drain_commands(40);
      go(0);
      wait_wedges(3);
      halt(0);
    end
    require("timing_saturated_high", 2);
    require("timing_saturated_low", 2);
    load_gains(0, 256, -1);

    // energy without a sync mark, then no energy
    mark_percent = 0;
    cfg_write(4, '{32'd301});
    go(0);
    wait_wedges(4);
    halt(0);

    // windows of one length and energy (115 a beat), with THRESH at their total
    // and one above it, each window longer than a wedge so that all four
    // channels take turns
    fixed_amplitude = 20;
    cfg_write(2, '{32'd96});
    foreach (lengths[i]) begin
      map_pairs(256, 128, 16, lengths[i], 40, lengths[i]);
      for (int above = 0; above < 2; above++) begin
        int valid_before;
        int invalid_before;
        cfg_write(5, '{32'(lengths[i] * 115 + above)});
        drain_commands();
        valid_before = model.coverage("crossing_no_timing");
        invalid_before = model.coverage("crossing_no_position");
        go(0);
        wait_wedges(4);
        halt(0);
        if (model.coverage(above ? "crossing_no_timing" : "crossing_no_position") != (above ? valid_before : invalid_before))
          bench_fail($sformatf("windows of %0d beats against THRESH %0d qualified otherwise than expected", lengths[i], lengths[i] * 115 + above));
      end
    end
    fixed_amplitude = 0;
    cfg_write(2, '{32'd150});
    cfg_write(5, '{32'd600});
    map_pairs(256, 128, 16, 30, 60, 30);
    drain_commands();
    energy_percent = 0;
    go(0);
    wait_wedges(4);
    halt(0);
    require("crossing_no_timing", 4);
    require("crossing_no_position", 4);
    require("crossing_full", 20);
  endtask

  // a crossing of this spiral with a valid, unsaturated position innovation
  task automatic check_position(int spiral);
    bit found;
    found = 0;
    foreach (model.crossing_log[i]) begin
      crossing_t x;
      x = model.crossing_log[i];
      if (x.spiral == spiral && x.pos_valid && x.ip > -32768 && x.ip < 32767) found = 1;
    end
    if (!found) bench_fail($sformatf("no crossing of spiral %0d with an unsaturated position innovation", spiral));
  endtask

  task automatic run_state();
    window_t w;
    act_percent = 60;
    energy_percent = 90;
    mark_percent = 80;
    bring_up(300, 4, 40, 600, -1, 0);
    map_pairs(0, SPIRALS, 16, 30, 60, 0);
    drain_commands();

    // loads aimed at the wedge whose crossing is in flight
    go(1);
    skip_windows();
    for (int i = 0; i < 4; i++) begin
      wait_window(w);
      wait_cycle(w.last + 5);
      gap_percent = 0;
      wide_write(4, w.wedge, '{random_state()});
      wide_write(5, w.wedge, '{rro_word(random_range(-900, 900), random_range(-900, 900))});
      drain_commands(2);
      gap_percent = 25;
    end
    wait_wedges(6);
    halt(1);

    // back-to-back crossings 12 cycles apart
    map_pairs(0, SPIRALS, 16, 20, 28, 20);
    drain_commands();
    go(1);
    skip_windows();
    for (int i = 0; i < 6; i++) begin
      window_t second;
      wait_window(w);
      wait_window(second);
      wait_cycle(w.last + 5);
      gap_percent = 0;
      wide_write(5, (w.wedge + 2) % 4, '{rro_word(random_range(-900, 900), random_range(-900, 900))});
      wait_cycle(second.last + 5);
      wide_write(4, second.wedge, '{random_state()});
      drain_commands(2);
      gap_percent = 25;
    end

    // the tables of wedges 4 to 63 streamed from a window end on, so that the
    // load queue fills while the crossings hold the state and runout ports,
    // then read by a run over all 64 wedges
    skip_windows();
    wait_window(w);
    wait_cycle(w.last);
    gap_percent = 0;
    begin
      bit [63:0] states [$];
      bit [63:0] runouts [$];
      for (int i = 4; i < 64; i++) begin
        states.push_back(random_state());
        runouts.push_back(rro_word(random_range(-500, 500), random_range(-300, 300)));
      end
      wide_write(4, 4, states);
      wide_write(5, 4, runouts);
    end
    drain_commands(2);
    gap_percent = 25;
    wait_wedges(3);
    halt(1);
    cfg_write(2, '{32'd100, 32'd64});
    go(1);
    wait_wedges(66);
    halt(1);
    require("crossing_full", 10);
    require("state_load_deferred", 8);
  endtask

  task automatic run_streams();
    act_percent = 40;
    energy_percent = 80;
    mark_percent = 60;
    gap_percent = 50;
    bring_up(80, 7, 0, 500, -1, 0);
    map_pairs(0, SPIRALS, 16, 24, 40, 24);
    drain_commands();
    go(0);
    for (int phase = 0; phase < 12; phase++) begin
      bursty_ready = (phase % 3) == 2;
      pes_ready_percent = (phase % 3 == 0) ? 20 : 90;
      sts_ready_percent = (phase % 3 == 0) ? 35 : 60;
      gap_percent = random_range(0, 80);
      for (int k = 0; k < 6; k++) begin
        case (random_range(0, 4))
          0: send('{header(0, 0, 0)});
          1: cfg_write(9, '{random32(), random32()});
          2: read_flags();
          3: send('{header(1, 12'h300, 1)});
          default: cfg_write(7, '{32'd100});
        endcase
      end
      drain_commands(2);
      wait_mark();
      tick(4);
      swap_buffers();
      load_patterns(6, random_range(1, 48));
      drain_commands(2);
      wait_wedges(2);
    end
    bursty_ready = 0;
    halt(0);
    drain_streams();
    require("pes_words", 60);
    if (held_on_fall == 0) bench_fail("cmd_ready never fell under a waiting word");
    require("cmd_blocked_cycles", 1);
  endtask

  task automatic run_reset();
    bit [63:0] filler;
    act_percent = 40;
    energy_percent = 80;
    mark_percent = 70;
    gap_percent = 20;
    pes_ready_percent = 70;
    sts_ready_percent = 70;
    bring_up(200, 4, 0, 600, -1, 0);
    map_pairs(0, SPIRALS, 16, 30, 60, 30);
    map_write(1900, '{32'h5A5A5A5A, 32'h5A5A5A5A});
    gain_write(200, '{32'h5A5A5A5A});
    filler = {8{8'h5A}};
    wide_write(6, 100, '{filler});
    swap_buffers();
    wide_write(6, 100, '{filler});
    swap_buffers();
    drain_commands();

    // the last round runs in test mode, where rst_core_n reaches the flops without the synchronizer
    for (int round = 0; round < 5; round++) begin
      go(0);
      wait_wedges(2);
      tick(random_range(0, 150));
      test_mode = (round == 4);

      // a long load in flight when reset falls
      if (round != 2) begin
        bit [31:0] entries [$];
        for (int i = 0; i < 80; i++) entries.push_back(map_word(16, 30, i));
        map_write(600, entries);
        tick(random_range(5, 40));
      end
      apply_reset(round == 3 ? 11 : 8, 0.05 + 0.1 * round);

      // an access in the first cycle after reset ends
      gap_percent = 0;
      send('{header(0, 0, 0)});
      tick(3);
      begin
        longint released;
        released = cycle;
        while (!cmd_ready && cycle < released + 12) @(posedge clk_core);
        if (!cmd_ready) bench_fail("cmd_ready did not rise after reset");
      end
      gap_percent = 20;

      // registers and per-wedge state start again, map, gains and patterns must be kept
      configure(327680, 200, 4, random_range(0, 500), 600, 100, 6, 2);
      load_wedges(4, 0);
      pattern_length(33);
      swap_buffers();
      pattern_length(27);
      drain_commands();
    end
    go(0);
    wait_wedges(4);
    halt(0);
    drain_streams();
    test_mode = 1'b0;

    // the marked words read back through the memory test
    bist_idle_en = 1;
    tick(3);
    for (int m = 0; m < 7; m++) begin
      bist_op_t op;
      op.en = 1;
      op.sel = 3'(m);
      op.wen = 0;
      op.ren = (m != 2 && m != 3);
      op.pattern = 8'h5A;
      op.addr = (m == 0 || m == 1) ? 10'd950 : (m == 4) ? 10'd200 : 10'd100;
      bist_queue.push_back(op);
    end
    tick(20);
    if (bist_fail) bench_fail("a kept word reads back changed");
    bist_idle_en = 0;
    tick(5);
    require("resets", 5);
    require("crossing_full", 5);
  endtask

  task automatic march(int m, bit [7:0] pattern);
    int words;
    bist_op_t op;
    words = (m < 4) ? 1024 : 256;
    op.en = 1;
    op.sel = 3'(m);
    for (int a = 0; a < words; a++) begin
      op.addr = 10'(a);
      op.wen = 1;
      op.ren = 0;
      op.pattern = pattern;
      bist_queue.push_back(op);
    end
    for (int a = 0; a < words; a++) begin
      op.addr = 10'(a);
      op.wen = 0;
      op.ren = 1;
      op.pattern = pattern;
      bist_queue.push_back(op);
      op.wen = 1;
      op.ren = 0;
      op.pattern = ~pattern;
      bist_queue.push_back(op);
    end
    for (int a = words - 1; a >= 0; a--) begin
      op.addr = 10'(a);
      op.wen = 0;
      op.ren = 1;
      op.pattern = ~pattern;
      bist_queue.push_back(op);
    end
    for (int a = 0; a < 8; a++) begin
      op.addr = 10'(random32());
      op.wen = 1;
      op.ren = 0;
      op.pattern = 8'(a * 37);
      bist_queue.push_back(op);
      op.wen = 0;
      op.ren = 1;
      bist_queue.push_back(op);
    end
  endtask

  task automatic compare_loaded(int bank_address, int state_address, int rro_address, int zone, int entry);
    int fails_seen;
    map_write(2 * bank_address, '{32'h3C3C3C3C, 32'h3C3C3C3C});
    gain_write(zone, '{32'h3C3C3C3C});
    wide_write(4, state_address, '{{8{8'h3C}}});
    wide_write(5, rro_address, '{{8{8'h3C}}});
    wide_write(6, entry, '{{8{8'h3C}}});
    swap_buffers();
    wide_write(6, entry, '{{8{8'h3C}}});
    drain_commands();
    fails_seen = 0;
    for (int m = 0; m < 7; m++) begin
      for (int wrong = 0; wrong < 2; wrong++) begin
        bist_op_t op;
        op.en = 1;
        op.sel = 3'(m);
        op.addr = (m == 2) ? 10'(state_address) : (m == 3) ? 10'(rro_address) : (m == 4) ? 10'(zone) : (m >= 5) ? 10'(entry) : 10'(bank_address);
        op.wen = 0;
        op.ren = 1;
        op.pattern = wrong ? 8'hC3 : 8'h3C;
        bist_queue.push_back(op);
        op.ren = 0;
        for (int i = 0; i < 6; i++) bist_queue.push_back(op);
        op.en = 0;
        for (int i = 0; i < 3; i++) bist_queue.push_back(op);
        for (int i = 0; i < 10; i++) begin
          @(posedge clk_core);
          if (bist_fail) fails_seen++;
        end
        if (cmd_ready && bist_en) bench_fail("cmd_ready high while the memory test runs");
      end
    end
    if (fails_seen < 7) bench_fail($sformatf("bist_fail rose on only %0d cycles for the wrong patterns", fails_seen));
  endtask

  // every word of macro m written or read with one pattern, in address order
  task automatic sweep(int m, bit write, bit [7:0] pattern);
    bist_op_t op;
    op.en = 1;
    op.sel = 3'(m);
    op.wen = write;
    op.ren = !write;
    op.pattern = pattern;
    for (int a = 0; a < ((m < 4) ? 1024 : 256); a++) begin
      op.addr = 10'(a);
      bist_queue.push_back(op);
    end
    while (bist_queue.size() != 0) @(posedge clk_core);
    tick(6);
  endtask

  // The faulty word is loaded through the command stream between the sweeps,
  // because the bench cannot reach into the macro, and it reads back as a word
  // with a stuck bit would.
  task automatic one_bit_fault(int m, int address, int bit_index);
    bit [63:0] word;
    bist_idle_en = 1;
    tick(3);
    sweep(m, 1, 8'h96);
    bist_idle_en = 0;
    tick(4);
    word = {8{8'h96}} ^ (64'd1 << bit_index);
    if (m < 2) map_write(2 * address + m, '{word[31:0]});
    else wide_write(m == 2 ? 4 : 5, address, '{word});
    drain_commands();
    bist_idle_en = 1;
    tick(3);
    sweep(m, 0, 8'h96);
    if (!bist_fail) bench_fail($sformatf("a one-bit fault in word %0d of macro %0d left bist_fail low", address, m));
    bist_idle_en = 0;
    tick(4);
  endtask

  task automatic run_memtest();
    apply_reset(8, 0.2);
    tick(10);
    x_check = 1;

    // a clean march over every macro
    bist_idle_en = 1;
    for (int m = 0; m < 7; m++) begin
      march(m, m[0] ? 8'hA5 : 8'h5A);
      while (bist_queue.size() != 0) @(posedge clk_core);
      tick(6);
      if (bist_fail) bench_fail($sformatf("memory test fails on a good macro %0d", m));
    end
    bist_idle_en = 0;
    tick(4);

    // words loaded through the command stream, read against the right and a wrong pattern
    compare_loaded(5, 5, 6, 7, 9);
    require("bist_mismatches", 7);
    compare_loaded(1023, 1023, 700, 255, 255);
    require("bist_mismatches", 14);

    // a word above 511 of a deep macro that differs from the swept pattern in one bit
    one_bit_fault(2, 777, 41);
    one_bit_fault(0, 1023, 31);

    // the command stream is held off while the test runs and resumes after it
    bist_idle_en = 1;
    tick(4);
    send('{header(0, 0, 0), header(9, 0, 0)});
    tick(30);
    bist_idle_en = 0;
    drain_commands(20);
    require("cmd_flags", 1);

    // a gain load in flight when memory test starts: the words taken before
    // cmd_ready falls fill the load queue and wait, and are written in order
    // once memory test ends
    begin
      bit [31:0] gains [$];
      int first_word;
      for (int z = 0; z < 8; z++) gains.push_back({4{8'(8'h11 * (z + 1))}});
      gap_percent = 0;
      first_word = words_sent;
      gain_write(40, gains);
      while (words_sent < first_word + 4) @(posedge clk_core);
      bist_idle_en = 1;
      tick(40);
      bist_idle_en = 0;
      drain_commands(20);
      gap_percent = 20;
      bist_idle_en = 1;
      tick(3);
      for (int z = 0; z < 8; z++) begin
        bist_op_t op;
        op.en = 1;
        op.sel = 3'd4;
        op.addr = 10'(40 + z);
        op.wen = 0;
        op.ren = 1;
        op.pattern = 8'(8'h11 * (z + 1));
        bist_queue.push_back(op);
      end
      while (bist_queue.size() != 0) @(posedge clk_core);
      tick(6);
      if (bist_fail) bench_fail("a gain word loaded across the start of memory test reads back changed");
      bist_idle_en = 0;
      tick(4);
    end
  endtask

  // A header sent 10 cycles after a window end makes its status word meet the
  // crossing's word at the status FIFO, so it is held for a cycle.
  task automatic read_flags_at_crossing();
    window_t w;
    skip_windows();
    wait_window(w);
    wait_cycle(w.last + 10);
    read_flags();
    drain_commands(40);
  endtask

  task automatic run_errors();
    int errors_2;
    int errors_3;
    int skip_lengths [11] = '{150, 152, 154, 156, 158, 196, 206, 216, 226, 236, 246};
    act_percent = 20;
    energy_percent = 100;
    mark_percent = 50;
    gap_percent = 30;
    bring_up(100, 5, 50, 600, -1, 0);
    map_pairs(0, SPIRALS, 16, 24, 50, 24);
    drain_commands();

    // headers that break their rules
    for (int op = 10; op < 16; op++) send('{header(op, random_range(0, 4095), random_range(0, 9))});
    send('{header(0, 1, 0), header(0, 0, 3)});
    send('{header(1, 12'h100, 2), header(0, 0, 0), header(0, 0, 0)});
    send('{header(1, 5, 0)});
    send('{header(2, 12'h800, 1), header(2, 2040, 30), header(2, 2047, 2)});
    send('{header(3, 12'h100, 1), header(3, 250, 7), header(3, 0, 0)});
    send('{header(4, 0, 3), header(4, 0, 0), header(4, 1010, 40), header(4, 12'h400, 2)});
    send('{header(5, 1023, 4), header(5, 0, 1)});
    send('{header(6, 0, 5), header(6, 250, 14), header(6, 12'h100, 2)});
    send('{header(7, 0, 0), header(7, 2049, 0), header(7, 20, 1), header(7, 4095, 0)});
    send('{header(8, 1, 0), header(8, 0, 2), header(9, 3, 0), header(9, 0, 1)});
    cfg_write(2, '{32'd100});
    drain_commands(40);
    require("cmd_error_1", 6);
    require("cmd_error_2", 20);
    require("cmd_error_3", 6);

    // map, state and runout loads that end on the last word are taken, and one
    // word more or the first address past the memory is refused
    errors_2 = model.coverage("cmd_error_2");
    errors_3 = model.coverage("cmd_error_3");
    map_write(SPIRALS - 1, '{map_word(16, 24, 1)});
    map_write(1024, '{map_word(16, 24, 2)});
    map_write(SPIRALS - 3, '{map_word(16, 24, 3), map_word(50, 24, 4), map_word(16, 24, 5)});
    wide_write(4, WEDGES - 1, '{random_state()});
    wide_write(5, WEDGES - 1, '{rro_word(random_range(-500, 500), random_range(-300, 300))});
    wide_write(4, 512, '{random_state(), random_state()});
    wide_write(5, WEDGES - 2, '{rro_word(1, 2), rro_word(3, 4)});
    send('{header(2, SPIRALS, 1), header(2, SPIRALS - 1, 2), header(2, 0, SPIRALS + 1)});
    send('{header(4, WEDGES, 2), header(4, WEDGES - 1, 4), header(4, 0, 2 * WEDGES + 2)});
    send('{header(5, WEDGES, 2), header(5, WEDGES - 1, 4), header(5, 0, 2 * WEDGES + 2)});
    drain_commands(40);
    if (model.coverage("cmd_error_2") != errors_2 + 3 || model.coverage("cmd_error_3") != errors_3 + 6)
      bench_fail($sformatf("range rules at the limits gave %0d errors of code 2 and %0d of code 3, 3 and 6 wanted",
                           model.coverage("cmd_error_2") - errors_2, model.coverage("cmd_error_3") - errors_3));

    // truncated packets: the words already sent stay written
    send('{header(2, 50, 6), map_word(16, 24, 50), map_word(50, 24, 51)});
    map_shadow[50] = map_word(16, 24, 50);
    map_shadow[51] = map_word(50, 24, 51);
    drain_commands(320);
    send('{header(1, 1, 4), 32'd327680});
    drain_commands(320);
    cfg_write(2, '{32'd100});
    drain_commands();
    require("cmd_error_4", 2);

    // overflow of both output streams, read through FLAGS
    go(0);
    pes_ready_percent = 0;
    sts_ready_percent = 0;
    wait_wedges(16);
    pes_ready_percent = 100;
    sts_ready_percent = 100;
    tick(100);
    read_flags();
    drain_commands(40);
    read_flags();
    drain_commands(40);

    // error words timed around the crossing words, which have priority, so that some wait a cycle to be taken
    gap_percent = 0;
    skip_windows();
    for (int offset = -4; offset <= 4; offset++) begin
      window_t w;
      wait_window(w);
      wait_cycle(w.last + 8 + offset);
      send('{header(15, 4095 - w.wedge, 16'hFFFF)});
    end
    drain_commands(20);

    // each sticky flag alone
    pes_ready_percent = 0;
    wait_wedges(12);
    pes_ready_percent = 100;
    tick(100);
    read_flags_at_crossing();
    sts_ready_percent = 0;
    wait_wedges(10);
    sts_ready_percent = 100;
    tick(100);
    read_flags_at_crossing();
    read_flags();
    drain_commands(40);
    gap_percent = 30;
    halt(0);
    require("pes_dropped", 4);
    require("cmd_error_1", 15);
    require("flags_0", 1);
    require("flags_1", 1);
    require("flags_2", 1);
    require("flags_3", 1);

    // skipped crossings: window ends too close, then no free channel
    map_pairs(0, SPIRALS, 16, 30, 20, 30);
    drain_commands();
    go(0);
    wait_wedges(4);
    halt(0);
    map_pairs(0, SPIRALS, 16, 250, 60, 220);
    drain_commands();
    go(0);
    wait_wedges(8);
    halt(0);

    // the same with the status stream held back, so that skipped words wait
    sts_ready_percent = 15;
    go(0);
    wait_wedges(6);
    halt(0);
    sts_ready_percent = 100;
    drain_streams();
    read_flags();
    drain_commands(40);

    // window lengths that move the crossing words across the arming of later
    // wedges, where both spirals of a pair can be skipped
    foreach (skip_lengths[i]) begin
      map_pairs(0, 128, 16, skip_lengths[i], 60, skip_lengths[i] - 30);
      drain_commands();
      go(0);
      wait_wedges(3);
      halt(0);
    end
    require("skip_spacing", 3);
    require("skip_channel", 3);
  endtask

  task automatic run_random();
    int wedge_len;
    int wedges;
    act_percent = random_range(0, 80);
    energy_percent = random_range(40, 100);
    mark_percent = random_range(30, 100);
    gap_percent = random_range(0, 60);
    pes_ready_percent = random_range(30, 100);
    sts_ready_percent = random_range(40, 100);
    wedge_len = random_range(170, 300);
    wedges = random_range(1, 12);
    valid_percent = random_range(70, 100);
    apply_reset(8, 0.1);
    tick(10);
    x_check = 1;
    configure(random_range(200000, 1500000), wedge_len, wedges, random_range(0, SPIRALS - 1), random_range(300, 900),
              random_range(1, 4095), random_range(0, 15), random_range(0, 15));
    load_gains(0, 256, -1);
    load_wedges(wedges, 0);
    begin
      bit [31:0] entries [$];
      for (int i = 0; i < SPIRALS; i++) entries.push_back(map_word(random_range(0, 60), chance(10) ? 0 : random_range(8, 80), random_range(0, 255)));
      map_write(0, entries);
    end
    load_patterns(34, random_range(1, wedge_len - 32));
    swap_buffers();
    load_patterns(34, random_range(1, wedge_len - 32));
    drain_commands();
    for (int round = 0; round < 3; round++) begin
      go(chance(50));
      for (int k = 0; k < 4; k++) begin
        wait_wedges(2);
        wait_mark();
        tick(random_range(3, 20));
        swap_buffers();
        load_patterns(random_range(1, 16), random_range(1, wedge_len - 32));
        if (chance(50)) send('{header(random_range(10, 15), 0, 0)});
        drain_commands(2);
      end
      wait_wedges(3);
      halt(0);
    end
    drain_streams();
  endtask

  initial begin
    bit [31:0] seed_word;
    cycle = 0;
    bench_errors = 0;
    finished = 0;
    gap_percent = 20;
    presenting = 0;
    words_sent = 0;
    held_on_fall = 0;
    pes_ready_percent = 100;
    sts_ready_percent = 100;
    bursty_ready = 0;
    burst_left = 0;
    burst_level = 1;
    act_percent = 20;
    energy_percent = 80;
    mark_percent = 80;
    valid_percent = 100;
    fixed_amplitude = 0;
    sync_mark = 16'hB38F;
    planned = 0;
    bist_idle_en = 0;
    measuring = 0;
    expect_rise = 0;
    measure_pins = 0;
    measure_stop = 0;
    window_cursor = 0;
    count_samples = 0;
    samples_total = 0;
    samples_cycles = 0;
    wedge_measured = 0;
    crossing_measured = 0;
    x_check = 0;
    pin_keep = 0;
    pin_wedge_len = 1000;
    pin_start_spiral = 0;
    normal_low = 0;
    normal_high = 127;
    for (int i = 0; i < SPIRALS; i++) map_shadow[i] = '0;
    last_pins = '{default: '0};
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    seed_word = 32'(seed);
    rng_state = {32'h9E3779B9 ^ seed_word, 32'h7F4A7C15 + seed_word};
    model = new();
    void'($value$plusargs("verbose=%d", model.verbose));

    case (test_name)
      "workload": run_workload();
      "patterns": run_patterns();
      "map": begin
        run_map();
        run_revolution();
      end
      "state": run_state();
      "streams": run_streams();
      "reset": run_reset();
      "memtest": run_memtest();
      "errors": run_errors();
      "random": run_random();
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase

    tick(LAG + 4);
    model.final_check();
    $display("FIGURE cycles %0d", cycle);
    $display("test %s seed %0d: %0d cycles, %0d crossings, %0d wedges, %0d bench and %0d model errors",
             test_name, seed, cycle, model.crossings_done, model.wedges_seen, bench_errors, model.errors);
    foreach (model.cov[name]) $display("  %s %0d", name, model.cov[name]);
    if (bench_errors == 0 && model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d bench and %0d model errors", bench_errors, model.errors);
    $finish;
  end

endmodule
