`timescale 1ns / 1ps

module hc_diff_tb;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic        rst_core_n;
  logic [47:0] smp_data;
  logic        smp_valid;
  logic [15:0] act_data;
  logic        act_valid;
  logic [31:0] cmd_data;
  logic        cmd_valid;
  logic        pes_ready;
  logic        sts_ready;
  logic        bist_en;
  logic [2:0]  bist_sel;
  logic [8:0]  bist_addr;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_pattern;

  wire        release_cmd_ready, derivative_cmd_ready;
  wire [7:0]  release_wr_nrz, derivative_wr_nrz;
  wire        release_wr_gate, derivative_wr_gate;
  wire [6:0]  release_wr_phase, derivative_wr_phase;
  wire [15:0] release_pes_data, derivative_pes_data;
  wire        release_pes_valid, derivative_pes_valid;
  wire [31:0] release_sts_data, derivative_sts_data;
  wire        release_sts_valid, derivative_sts_valid;
  wire [7:0]  release_scan_out, derivative_scan_out;
  wire        release_bist_fail, derivative_bist_fail;

  ssw_engine u_release (
    .clk_core(clk), .rst_core_n(rst_core_n),
    .smp_data(smp_data), .smp_valid(smp_valid),
    .act_data(act_data), .act_valid(act_valid),
    .cmd_data(cmd_data), .cmd_valid(cmd_valid), .cmd_ready(release_cmd_ready),
    .wr_nrz(release_wr_nrz), .wr_gate(release_wr_gate), .wr_phase(release_wr_phase),
    .pes_data(release_pes_data), .pes_valid(release_pes_valid), .pes_ready(pes_ready),
    .sts_data(release_sts_data), .sts_valid(release_sts_valid), .sts_ready(sts_ready),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(8'd0), .scan_out(release_scan_out),
    .bist_en(bist_en), .bist_sel(bist_sel), .bist_addr(bist_addr),
    .bist_wen(bist_wen), .bist_ren(bist_ren), .bist_pattern(bist_pattern),
    .bist_fail(release_bist_fail)
  );

  hc_ssw_engine u_derivative (
    .clk_core(clk), .rst_core_n(rst_core_n),
    .smp_data(smp_data), .smp_valid(smp_valid),
    .act_data(act_data), .act_valid(act_valid),
    .cmd_data(cmd_data), .cmd_valid(cmd_valid), .cmd_ready(derivative_cmd_ready),
    .wr_nrz(derivative_wr_nrz), .wr_gate(derivative_wr_gate), .wr_phase(derivative_wr_phase),
    .pes_data(derivative_pes_data), .pes_valid(derivative_pes_valid), .pes_ready(pes_ready),
    .sts_data(derivative_sts_data), .sts_valid(derivative_sts_valid), .sts_ready(sts_ready),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(8'd0), .scan_out(derivative_scan_out),
    .bist_en(bist_en), .bist_sel(bist_sel), .bist_addr({1'b0, bist_addr}),
    .bist_wen(bist_wen), .bist_ren(bist_ren), .bist_pattern(bist_pattern),
    .bist_fail(derivative_bist_fail)
  );

  // random numbers
  bit [63:0] random_state;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_below(int n);
    return int'(random_word() % n);
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // comparison
  int seed;
  longint cycle;
  int mismatches;
  int mismatch_limit = 30;
  int memory_mismatches;
  bit range_left;
  bit reported [string];
  bit reset_released;
  int unknown_cycles;
  int phase_counts [string];

  // the derivative's CROSSING and SKIPPED words carry an 11-bit spiral and a
  // 10-bit wedge (ssw_engine interface, section High-capacity derivative), so
  // they are moved back to release 1.0's layout (section Position-error and
  // status streams) and a set top bit of either index counts as a mismatch
  function automatic logic [31:0] release_layout(logic [31:0] word, output bit wide);
    wide = 1'b0;
    case (word[31:28])
      4'h1: begin
        wide = word[25] | word[14];
        return {word[31:26], word[24:15], word[13:5], 2'b00, word[4:3], word[2:0]};
      end
      4'h2: begin
        wide = word[25] | word[14];
        return {word[31:26], word[24:15], word[13:5], 2'b00, word[4:0]};
      end
      default: return word;
    endcase
  endfunction

  task automatic mismatch(string name, string text);
    mismatches++;
    if (!reported.exists(name)) begin
      reported[name] = 1'b1;
      $display("MISMATCH cycle %0d %s %s", cycle, name, text);
    end
  endtask

  task automatic compare(string name, logic [31:0] expected, logic [31:0] actual, logic [31:0] raw);
    if (expected !== actual)
      mismatch(name, $sformatf("release=%h derivative=%h (raw %h)", expected, actual, raw));
  endtask

  always @(negedge clk)
    if (u_release.rst_n === 1'b1 && u_derivative.rst_n === 1'b1) reset_released = 1'b1;

  always @(negedge clk) begin
    bit wide;
    logic [31:0] status;
    cycle++;
    status = release_layout(derivative_sts_data, wide);
    if (wide) mismatch("sts_data_index", $sformatf("index beyond release 1.0's range: %h", derivative_sts_data));
    if (reset_released && $isunknown({release_cmd_ready, release_wr_nrz, release_wr_gate, release_wr_phase,
                                      release_pes_data, release_pes_valid, release_sts_data, release_sts_valid,
                                      release_scan_out, release_bist_fail, derivative_cmd_ready, derivative_wr_nrz,
                                      derivative_wr_gate, derivative_wr_phase, derivative_pes_data,
                                      derivative_pes_valid, derivative_sts_data, derivative_sts_valid,
                                      derivative_scan_out, derivative_bist_fail})) begin
      if (unknown_cycles == 0) $display("UNKNOWN output at cycle %0d", cycle);
      unknown_cycles++;
    end
    compare("cmd_ready", release_cmd_ready, derivative_cmd_ready, derivative_cmd_ready);
    compare("wr_nrz", release_wr_nrz, derivative_wr_nrz, derivative_wr_nrz);
    compare("wr_gate", release_wr_gate, derivative_wr_gate, derivative_wr_gate);
    compare("wr_phase", release_wr_phase, derivative_wr_phase, derivative_wr_phase);
    compare("pes_data", release_pes_data, derivative_pes_data, derivative_pes_data);
    compare("pes_valid", release_pes_valid, derivative_pes_valid, derivative_pes_valid);
    compare("sts_data", release_sts_data, status, derivative_sts_data);
    compare("sts_valid", release_sts_valid, derivative_sts_valid, derivative_sts_valid);
    compare("scan_out", release_scan_out, derivative_scan_out, derivative_scan_out);
    compare("bist_fail", release_bist_fail, derivative_bist_fail, derivative_bist_fail);
    if (mismatches >= mismatch_limit) finish_run();
  end

  // events of release 1.0
  int crossings, skipped_words, swaps_done, flag_words, command_errors, pes_words;
  int status_drops, pes_drops, memory_test_writes, memory_test_reads, bist_fail_rises;
  int wedges, map_reads, runs, restarts, resets;
  bit bist_fail_before;

  always @(negedge clk) begin
    if (release_sts_valid && sts_ready) begin
      case (release_sts_data[31:28])
        4'h1: crossings++;
        4'h2: skipped_words++;
        4'h3: swaps_done++;
        4'h4: command_errors++;
        4'h5: flag_words++;
        default: ;
      endcase
    end
    if (release_pes_valid && pes_ready) pes_words++;
    if (u_release.u_sts_fifo.drop) status_drops++;
    if (u_release.u_pes_fifo.drop) pes_drops++;
    if (release_bist_fail && !bist_fail_before) bist_fail_rises++;
    bist_fail_before = release_bist_fail;
    if (u_release.u_mbist.bist_re != 0) memory_test_reads++;
    if (u_release.u_mbist.bist_we != 0) memory_test_writes++;
    if (u_release.wedge_start) wedges++;
  end

  // scheduler cases, counted on both levels (0 release 1.0, 1 derivative):
  // a second SKIPPED word held behind the first, run low between a wedge's
  // map read and the decision on its second spiral, and a spiral armed after
  // run fell and rose again inside that window
  // both levels arm in the last case, which the interface's row on run falling
  // between a wedge's map read and its arming decision (section Where requests
  // meet) read literally forbids, so it is counted and not failed
  int skipped_hold [0:1];
  int run_fall_before_decision [0:1];
  int run_fall_and_rise_armed [0:1];
  int since_read [0:1];
  bit run_fell [0:1];

  task automatic count_cases(int side, bit skip, bit pop, bit [1:0] skip_count, bit run, bit read_start,
                             bit candidate, bit armed);
    if (skip && !pop && skip_count == 2'd1) skipped_hold[side]++;
    if (since_read[side] > 0) begin
      if (!run) run_fell[side] = 1'b1;
      if (candidate && run && run_fell[side] && armed) run_fall_and_rise_armed[side]++;
      if (since_read[side] == 6 && run_fell[side]) run_fall_before_decision[side]++;
    end
    if (read_start) begin
      since_read[side] = 1;
      run_fell[side] = 1'b0;
    end else if (since_read[side] > 0 && since_read[side] < 6) begin
      since_read[side]++;
    end else begin
      since_read[side] = 0;
    end
  endtask

  always @(negedge clk) begin
    count_cases(0, u_release.u_scheduler.skip, u_release.u_scheduler.skip_pop, u_release.u_scheduler.skip_count,
                u_release.u_scheduler.cfg_run, u_release.u_scheduler.read_start,
                u_release.u_scheduler.cand_valid, u_release.u_scheduler.arm_next != 0);
    count_cases(1, u_derivative.u_scheduler.skip, u_derivative.u_scheduler.skip_pop,
                u_derivative.u_scheduler.skip_count, u_derivative.u_scheduler.cfg_run,
                u_derivative.u_scheduler.read_start, u_derivative.u_scheduler.cand_valid,
                u_derivative.u_scheduler.arm_next != 0);
  end

  // release 1.0's spiral index wraps at 1,024 and the derivative's does not,
  // so a map read from spiral 1,023 on ends the test as a failure
  int reads_since_rise;
  int read_limit = 1000000;
  int highest_spiral;

  always @(negedge clk) begin
    if (u_release.u_scheduler.cfg_run && !u_release.u_scheduler.run_q) reads_since_rise = 0;
    if (u_release.u_scheduler.read_start) begin
      map_reads++;
      reads_since_rise++;
      if (u_derivative.u_scheduler.spiral > highest_spiral) highest_spiral = u_derivative.u_scheduler.spiral;
      if (u_derivative.u_scheduler.spiral > 11'd1022) begin
        $display("RANGE LEFT cycle %0d: map read at spiral %0d", cycle, u_derivative.u_scheduler.spiral);
        range_left = 1'b1;
        finish_run();
      end
    end
  end

  // command sender
  logic [31:0] command_queue [$];
  int command_gap_percent;
  bit command_taken;

  always @(negedge clk) command_taken = cmd_valid && release_cmd_ready;

  // stream ready and input patterns
  int ready_mode;
  int stall_cycles;
  int sample_valid_percent;
  int energy;
  bit [15:0] sync_mark;
  int mark_bits_left;
  int mark_percent;
  int actuator_percent;

  function automatic bit [47:0] sample_beat();
    bit [47:0] beat;
    int x;
    for (int i = 0; i < 8; i++) begin
      x = random_range(-energy, energy);
      if (x > 31) x = 31;
      if (x < -32) x = -32;
      if (mark_bits_left > 0) begin
        if (sync_mark[mark_bits_left - 1]) begin
          if (x >= 0) x = -1 - x % 31;
        end else begin
          if (x < 0) x = -x - 1;
        end
        mark_bits_left--;
      end
      beat[6 * i +: 6] = x[5:0];
    end
    return beat;
  endfunction

  always @(posedge clk) begin
    #1;
    if (!rst_core_n) begin
      command_queue.delete();
    end else if (command_taken && command_queue.size() > 0) begin
      void'(command_queue.pop_front());
    end
    cmd_valid = (command_queue.size() > 0) && !chance(command_gap_percent);
    cmd_data = (command_queue.size() > 0) ? command_queue[0] : random_word();

    if (mark_bits_left == 0 && chance(mark_percent)) mark_bits_left = 16;
    smp_valid = chance(sample_valid_percent);
    smp_data = sample_beat();
    if (chance(2)) energy = random_range(0, 40);

    act_valid = chance(actuator_percent);
    act_data = random_word();

    case (ready_mode)
      0: begin pes_ready = 1'b1; sts_ready = 1'b1; end
      1: begin pes_ready = chance(60); sts_ready = chance(60); end
      default: begin
        if (stall_cycles > 0) begin
          stall_cycles--;
          pes_ready = 1'b0;
          sts_ready = 1'b0;
        end else begin
          pes_ready = 1'b1;
          sts_ready = 1'b1;
          if (chance(1)) stall_cycles = chance(20) ? random_range(400, 2000) : random_range(20, 400);
        end
      end
    endcase
  end

  task automatic step(int n = 1);
    repeat (n) begin
      @(posedge clk);
      #2;
    end
  endtask

  // commands
  localparam [3:0] OP_NOP = 4'h0, OP_CFG = 4'h1, OP_MAP = 4'h2, OP_GAIN = 4'h3, OP_STATE = 4'h4,
                   OP_RRO = 4'h5, OP_PAT = 4'h6, OP_PATLEN = 4'h7, OP_SWAP = 4'h8, OP_FLAGS = 4'h9;

  function automatic bit [31:0] header(bit [3:0] op, int address, int count);
    return {op, address[11:0], count[15:0]};
  endfunction

  // stimulus stays inside the specification's ranges that both levels share
  // (ssw_engine interface, sections Configuration registers and High-capacity
  // derivative): PITCH 1 to 4,095, NUM_WEDGES 1 to 512, memory test addresses
  // below 512, and runs that end before the spiral index reaches 1,023
  int wedge_length, num_wedges, start_spiral;
  bit run_on, learn_on;
  bit [31:0] map_words [0:1023];

  task automatic config_write(int address, bit [31:0] data);
    command_queue.push_back(header(OP_CFG, address, 1));
    command_queue.push_back(data);
    case (address)
      0: begin run_on = data[0]; learn_on = data[1]; end
      2: wedge_length = data[15:0];
      3: num_wedges = data[9:0];
      4: start_spiral = data[9:0];
      6: sync_mark = data[15:0];
      default: ;
    endcase
  endtask

  function automatic bit [31:0] map_entry();
    int start;
    int length;
    start = chance(10) ? random_below(16) : random_range(0, wedge_length + wedge_length / 2);
    length = chance(10) ? 0 : random_range(1, 128);
    if (start > 16000) start = 16000;
    return {start[13:0], length[7:0], 2'(random_below(4)), 8'(random_below(256))};
  endfunction

  task automatic map_load(int address, int count);
    command_queue.push_back(header(OP_MAP, address, count));
    for (int i = 0; i < count; i++) begin
      map_words[address + i] = map_entry();
      command_queue.push_back(map_words[address + i]);
    end
  endtask

  task automatic map_reload(int address, int count);
    command_queue.push_back(header(OP_MAP, address, count));
    for (int i = 0; i < count; i++) command_queue.push_back(map_words[address + i]);
  endtask

  function automatic bit [63:0] state_word(bit zero_timing);
    bit [23:0] position;
    bit [15:0] velocity;
    bit [11:0] timing_phase;
    bit [11:0] timing_frequency;
    position = chance(50) ? 24'(random_word()) : 24'(random_range(-4000, 4000));
    velocity = chance(30) ? 16'(random_word()) : 16'(random_range(-200, 200));
    timing_phase = 12'(random_word());
    timing_frequency = zero_timing ? 12'd0
                     : (chance(50) ? 12'(random_range(-40, 40)) : 12'(random_word()));
    return {timing_frequency, timing_phase, velocity, position};
  endfunction

  task automatic state_load(bit [3:0] op, int address, int count, bit zero_timing = 0);
    bit [63:0] word;
    command_queue.push_back(header(op, address, 2 * count));
    for (int i = 0; i < count; i++) begin
      if (op == OP_STATE) word = state_word(zero_timing);
      else word = {32'(random_word()), 16'(random_range(-300, 300)), 16'(random_range(-300, 300))};
      command_queue.push_back(word[31:0]);
      command_queue.push_back(word[63:32]);
    end
  endtask

  task automatic gain_load(int address, int count, bit timing_off = 0);
    bit [31:0] gain;
    command_queue.push_back(header(OP_GAIN, address, count));
    for (int i = 0; i < count; i++) begin
      gain = random_word();
      if (timing_off) gain[31:16] = 16'd0;
      command_queue.push_back(gain);
    end
  endtask

  task automatic pattern_load(int address, int count);
    command_queue.push_back(header(OP_PAT, address, 2 * count));
    for (int i = 0; i < 2 * count; i++) command_queue.push_back(random_word());
  endtask

  task automatic pattern_length();
    int longest;
    longest = wedge_length - 32;
    if (longest > 2048) longest = 2048;
    command_queue.push_back(header(OP_PATLEN, random_range(1, longest), 0));
  endtask

  // headers that both levels refuse alike
  task automatic refused_header();
    case (random_below(10))
      0: command_queue.push_back(header(4'(random_range(10, 15)), random_below(4096), random_below(65536)));
      1: command_queue.push_back(header(OP_NOP, random_range(1, 4095), random_below(3)));
      2: command_queue.push_back(header(OP_CFG, random_range(1, 15) << 8, 1));
      3: command_queue.push_back(header(OP_MAP, 2048 + random_below(2048), random_range(1, 20)));
      4: command_queue.push_back(header(OP_MAP, random_below(1024), 0));
      5: command_queue.push_back(header(OP_MAP, random_below(1024), random_range(2049, 65535)));
      6: command_queue.push_back(header(OP_STATE, random_range(1, 3) << 10, 2));
      7: command_queue.push_back(header(OP_RRO, random_below(512), 2 * random_range(1025, 32767)));
      8: command_queue.push_back(header(OP_PATLEN, chance(50) ? 0 : random_range(2049, 4095), 0));
      default: command_queue.push_back(header(OP_GAIN, random_range(200, 255), random_range(60, 300)));
    endcase
  endtask

  task automatic drain_commands(int limit = 200000);
    int waited;
    waited = 0;
    while (command_queue.size() > 0 && waited < limit) begin
      step();
      waited++;
    end
    step(4);
  endtask

  task automatic wait_idle();
    int waited;
    waited = 0;
    while (((u_release.chan_busy != 0) || u_release.state_busy || (u_release.u_estimator.live != 0) ||
            u_release.u_cmd_rx.load_valid || (u_release.u_cmd_rx.parse_state != 0)) && waited < 100000) begin
      step();
      waited++;
    end
    step(30);
  endtask

  task automatic reset_pulse(int length);
    rst_core_n = 1'b0;
    step(length);
    rst_core_n = 1'b1;
    resets++;
    run_on = 1'b0;
    step(8);
  endtask

  task automatic configure(bit timing_fixed);
    wedge_length = chance(70) ? random_range(64, 400) : random_range(401, 3000);
    num_wedges = chance(30) ? random_range(1, 8) : random_range(9, 512);
    config_write(0, {30'd0, learn_on, 1'b0});
    config_write(1, timing_fixed ? 0 : (chance(50) ? random_range(0, 4000) : random_below(1 << 23)));
    config_write(2, wedge_length);
    config_write(3, num_wedges);
    config_write(5, chance(20) ? random_below(1 << 22) : random_range(0, 3000));
    config_write(6, random_below(65536));
    config_write(7, random_range(1, 4095));
    config_write(8, random_below(256));
    config_write(9, random_below(256));
    if (chance(30)) config_write(random_range(10, 255), random_word());
  endtask

  task automatic load_both_patterns();
    pattern_load(0, 256);
    pattern_length();
    command_queue.push_back(header(OP_SWAP, 0, 0));
    pattern_load(0, 256);
    pattern_length();
  endtask

  task automatic load_all();
    gain_load(0, 256);
    state_load(OP_STATE, 0, 512);
    state_load(OP_RRO, 0, 512);
    map_load(0, 1024);
    load_both_patterns();
  endtask

  // cycles from a command's push to its register change
  int command_latency;

  task automatic measure_latency();
    int n;
    bit [21:0] value;
    drain_commands();
    command_gap_percent = 0;
    value = 22'(random_word()) | 22'd1;
    if (value == u_release.u_config.cfg_thresh) value = value ^ 22'h155;
    config_write(5, value);
    n = 0;
    while (u_release.u_config.cfg_thresh != value && n < 100) begin
      step();
      n++;
    end
    command_latency = n;
  endtask

  // run stopped and started again close to a wedge start
  task automatic run_restart();
    int offset;
    int waited;
    drain_commands();
    command_gap_percent = 0;
    offset = random_range(-6, 10);
    waited = 0;
    while (waited < 20000 && u_release.cfg_run && reads_since_rise < read_limit &&
           !(u_release.u_phase_acc.timer + command_latency + 1 - offset >= wedge_length &&
             u_release.u_phase_acc.timer + command_latency - offset - 2 < wedge_length)) begin
      step();
      waited++;
    end
    restarts++;
    config_write(0, {30'd0, learn_on, 1'b0});
    if (chance(70)) config_write(0, {30'd0, learn_on, 1'b1});
  endtask

  // traffic while the engine runs
  task automatic traffic_item();
    int address;
    int n;
    case (random_below(20))
      0, 1: config_write(5, chance(20) ? random_below(1 << 22) : random_range(0, 6000));
      2: config_write(6, random_below(65536));
      3: config_write(7, random_range(1, 4095));
      4: config_write(8, random_below(256));
      5: config_write(0, {30'd0, chance(50), 1'b1});
      6: config_write(1, chance(50) ? random_range(0, 4000) : random_below(1 << 23));
      7, 8: begin
        address = random_below(1024);
        n = random_range(1, 1024 - address);
        if (n > 40) n = random_range(1, 40);
        map_load(address, n);
      end
      9: begin
        address = random_below(512);
        n = random_range(1, 512 - address);
        if (n > 20) n = random_range(1, 20);
        state_load(OP_STATE, address, n);
      end
      10: begin
        address = random_below(512);
        n = random_range(1, 512 - address);
        if (n > 20) n = random_range(1, 20);
        state_load(OP_RRO, address, n);
      end
      11: begin
        address = random_below(256);
        n = random_range(1, 256 - address);
        if (n > 20) n = random_range(1, 20);
        gain_load(address, n);
      end
      12: pattern_load(random_below(200), random_range(1, 50));
      13: pattern_length();
      14: command_queue.push_back(header(OP_SWAP, 0, 0));
      15: command_queue.push_back(header(OP_FLAGS, 0, 0));
      16, 17: refused_header();
      18: command_queue.push_back(header(OP_NOP, 0, 0));
      default: config_write(random_range(9, 255), random_word());
    endcase
  endtask

  task automatic random_timing();
    command_gap_percent = chance(50) ? 0 : random_range(5, 70);
    ready_mode = random_below(3);
    sample_valid_percent = chance(20) ? random_range(50, 99) : 100;
    mark_percent = random_range(0, 3);
    actuator_percent = random_range(0, 100);
    energy = random_range(0, 40);
  endtask

  task automatic start_run();
    int waited;
    config_write(0, {30'd0, learn_on, 1'b1});
    runs++;
    waited = 0;
    while (!u_release.cfg_run && waited < 100000) begin
      step();
      waited++;
    end
  endtask

  task automatic run_phase(int wedge_reads);
    int top;
    random_timing();
    if (wedge_reads > 60000 / wedge_length) wedge_reads = 60000 / wedge_length + 1;
    top = 1022 - 2 * (wedge_reads + 12);
    start_spiral = chance(20) ? top : random_below(top + 1);
    read_limit = wedge_reads;
    config_write(4, start_spiral);
    start_run();
    while (reads_since_rise < wedge_reads && !range_left && run_on) begin
      if (command_queue.size() < 8 && chance(10)) traffic_item();
      if (chance(1) && random_below(100) < 3) begin
        reset_pulse(random_range(8, 20));
        configure(0);
        config_write(4, start_spiral);
        pattern_length();
        start_run();
      end
      if (chance(1) && random_below(100) < 20) run_restart();
      step();
    end
    config_write(0, {30'd0, learn_on, 1'b0});
    drain_commands();
  endtask

  // one revolution of 512 wedges from spiral 0, which reads spirals 1,022 and 1,023 at wedge 511 last
  task automatic revolution();
    drain_commands();
    wait_idle();
    random_timing();
    wedge_length = random_range(64, 110);
    num_wedges = 512;
    config_write(1, random_range(0, 3000));
    config_write(2, wedge_length);
    config_write(3, num_wedges);
    config_write(4, 0);
    if (chance(50)) config_write(7, chance(50) ? 4095 : random_range(3000, 4095));
    pattern_length();
    read_limit = 512;
    start_run();
    while (reads_since_rise < 500 && run_on) begin
      if (command_queue.size() < 8 && chance(10)) begin
        traffic_item();
        if (!run_on) config_write(0, {30'd0, learn_on, 1'b1});
      end
      step();
    end
    drain_commands();
    command_gap_percent = 0;
    while (reads_since_rise < 512) step();
    config_write(0, {30'd0, learn_on, 1'b0});
    drain_commands();
  endtask

  task automatic truncated_packet();
    drain_commands();
    command_queue.push_back(header(OP_GAIN, 10, 8));
    repeat (3) command_queue.push_back(random_word());
    drain_commands();
    step(300);
  endtask

  task automatic memory_test();
    int select;
    int first;
    int count;
    bit [7:0] pattern;
    wait_idle();
    // a load still queued in the command unit is written after memory test
    if (chance(50)) begin
      gain_load(random_below(200), random_range(1, 2));
      while (command_queue.size() > 0) step();
    end
    bist_en = 1'b1;
    // payload words that miss the last cycle of cmd_ready are cut off by the
    // truncation timer and parsed as headers later, so they are zeros (NOP)
    if (chance(50)) begin
      command_queue.push_back(header(OP_GAIN, random_below(200), 2));
      command_queue.push_back(32'd0);
      command_queue.push_back(32'd0);
    end
    step(3);
    for (int k = 0; k < 3; k++) begin
      select = random_below(8);
      first = random_below(512);
      count = random_range(1, 512 - first);
      if (chance(30)) begin first = 0; count = 512; end
      bist_sel = select[2:0];
      pattern = random_word();
      for (int address = first; address < first + count; address++) begin
        bist_addr = address[8:0];
        bist_pattern = pattern ^ address[7:0];
        bist_wen = 1'b1;
        bist_ren = chance(10);
        step();
        bist_wen = 1'b0;
        bist_ren = 1'b0;
        if (chance(20)) step(random_below(3));
      end
      for (int address = first; address < first + count; address++) begin
        bist_addr = address[8:0];
        bist_pattern = chance(2) ? random_word() : (pattern ^ address[7:0]);
        bist_ren = 1'b1;
        step();
        bist_ren = 1'b0;
        if (chance(20)) step(random_below(3));
        if (chance(1)) begin
          bist_en = 1'b0;
          step(random_range(1, 3));
          bist_en = 1'b1;
          step(2);
        end
      end
      step(6);
    end
    bist_en = 1'b0;
    step(10);
    drain_commands();
    map_reload(0, 1024);
    load_both_patterns();
    drain_commands();
  endtask

  // map pairs whose two windows end less than 12 cycles apart, so that two
  // SKIPPED words are decided in consecutive cycles, with a crossing around
  // the second decision
  task automatic skipped_pairs();
    int first_spiral;
    int pairs;
    int shift;
    int spiral;
    int zone;
    drain_commands();
    wait_idle();
    reset_pulse(10);
    random_timing();
    ready_mode = 0;
    wedge_length = random_range(120, 260);
    num_wedges = 512;
    first_spiral = 2 * random_range(0, 200);
    pairs = 2 * random_range(14, 30);
    zone = random_below(256);
    config_write(1, 0);
    config_write(2, wedge_length);
    config_write(3, num_wedges);
    config_write(4, first_spiral);
    config_write(5, random_range(0, 6000));
    config_write(6, random_below(65536));
    config_write(7, random_range(1, 4095));
    config_write(8, random_below(256));
    gain_load(zone, 1, 1);
    state_load(OP_STATE, 0, 512, 1);
    shift = random_range(-2, 4);
    for (int k = 0; k < pairs; k++) begin
      spiral = first_spiral + 2 * k;
      if (k % 2 == 0) begin
        map_words[spiral] = {14'(wedge_length + 33), 8'd8, 2'd0, 8'(zone)};
        map_words[spiral + 1] = {14'(wedge_length - shift - 7), 8'd8, 2'd0, 8'(zone)};
        shift++;
      end else begin
        map_words[spiral] = {14'd31, 8'd8, 2'd0, 8'(zone)};
        map_words[spiral + 1] = {14'd35, 8'd8, 2'd0, 8'(zone)};
      end
    end
    map_reload(first_spiral, 2 * pairs);
    drain_commands();
    start_run();
    while (reads_since_rise < pairs && !range_left) step();
    config_write(0, {30'd0, learn_on, 1'b0});
    drain_commands();
    wait_idle();
    map_load(first_spiral, 2 * pairs);
    drain_commands();
  endtask

  // memories over the shared words
  task automatic compare_memories();
    for (int a = 0; a < 512; a++) begin
      if (u_release.u_map_even.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] !==
          u_derivative.u_map_even.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a]) memory_mismatches++;
      if (u_release.u_map_odd.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] !==
          u_derivative.u_map_odd.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a]) memory_mismatches++;
      if (u_release.u_state.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] !==
          u_derivative.u_state.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a]) memory_mismatches++;
      if (u_release.u_rro.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] !==
          u_derivative.u_rro.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a]) memory_mismatches++;
    end
    for (int a = 0; a < 256; a++) begin
      if (u_release.u_gain.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] !==
          u_derivative.u_gain.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a]) memory_mismatches++;
      if (u_release.u_pat0.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] !==
          u_derivative.u_pat0.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a]) memory_mismatches++;
      if (u_release.u_pat1.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] !==
          u_derivative.u_pat1.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a]) memory_mismatches++;
    end
    if (memory_mismatches != 0) $display("MISMATCH memories %0d words differ", memory_mismatches);
  endtask

  task automatic compare_count(string name, int counts [0:1]);
    if (counts[0] != counts[1])
      mismatch({"count_", name}, $sformatf("release=%0d derivative=%0d", counts[0], counts[1]));
    $display("COUNT %s %0d", name, counts[1]);
  endtask

  task automatic finish_run();
    compare_memories();
    compare_count("skipped_hold", skipped_hold);
    compare_count("run_fall_before_decision", run_fall_before_decision);
    compare_count("run_fall_and_rise_armed", run_fall_and_rise_armed);
    foreach (phase_counts[name]) $display("PHASE %s %0d", name, phase_counts[name]);
    $display("EVENTS wedges=%0d map_reads=%0d highest_spiral=%0d runs=%0d restarts=%0d resets=%0d", wedges,
             map_reads, highest_spiral, runs, restarts, resets);
    $display("EVENTS crossings=%0d skipped=%0d swap_done=%0d flags=%0d command_errors=%0d pes=%0d",
             crossings, skipped_words, swaps_done, flag_words, command_errors, pes_words);
    $display("EVENTS status_drops=%0d pes_drops=%0d memory_test_writes=%0d memory_test_reads=%0d bist_fail_rises=%0d",
             status_drops, pes_drops, memory_test_writes, memory_test_reads, bist_fail_rises);
    if (mismatches == 0 && memory_mismatches == 0 && !range_left && unknown_cycles == 0)
      $display("HC DIFF PASS seed %0d cycles %0d", seed, cycle);
    else
      $fatal(1, "HC DIFF FAIL seed %0d cycles %0d: %0d mismatches, %0d memory words, range left %0d, %0d unknown cycles",
             seed, cycle, mismatches, memory_mismatches, range_left, unknown_cycles);
    $finish;
  endtask

  int phases;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("phases=%d", phases)) phases = 8;
    random_state = 64'h9e3779b97f4a7c15 ^ (64'(seed) * 64'hbf58476d1ce4e5b9);
    repeat (4) void'(random_word());
    rst_core_n = 1'b0;
    smp_data = '0;
    smp_valid = 1'b0;
    act_data = '0;
    act_valid = 1'b0;
    cmd_data = '0;
    cmd_valid = 1'b0;
    pes_ready = 1'b1;
    sts_ready = 1'b1;
    bist_en = 1'b0;
    bist_sel = '0;
    bist_addr = '0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    bist_pattern = '0;
    command_gap_percent = 0;
    sample_valid_percent = 100;
    energy = 10;
    step(3);
    rst_core_n = 1'b1;
    step(10);

    learn_on = chance(50);
    configure(0);
    load_all();
    drain_commands();
    measure_latency();
    phase_counts["skipped_pairs"]++;
    skipped_pairs();

    for (int p = 0; p < phases && !range_left; p++) begin
      case (random_below(9))
        8: begin phase_counts["revolution"]++; revolution(); end
        0: begin phase_counts["memory_test"]++; memory_test(); end
        1: begin phase_counts["truncated_packet"]++; truncated_packet(); end
        2: begin phase_counts["skipped_pairs"]++; skipped_pairs(); end
        3: begin
          phase_counts["reconfigured_run"]++;
          drain_commands();
          wait_idle();
          configure(chance(30));
          pattern_length();
          run_phase(random_range(4, 120));
        end
        default: begin phase_counts["run"]++; run_phase(random_range(4, 200)); end
      endcase
      if (chance(30)) begin
        drain_commands();
        command_queue.push_back(header(OP_FLAGS, 0, 0));
      end
    end
    phase_counts["memory_test"]++;
    memory_test();
    drain_commands();
    wait_idle();
    step(50);
    finish_run();
  end

endmodule
