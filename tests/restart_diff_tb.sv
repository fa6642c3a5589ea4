`timescale 1ns / 1ps

module restart_diff_tb;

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

  wire        release_cmd_ready, revision_cmd_ready;
  wire [7:0]  release_wr_nrz, revision_wr_nrz;
  wire        release_wr_gate, revision_wr_gate;
  wire [6:0]  release_wr_phase, revision_wr_phase;
  wire [15:0] release_pes_data, revision_pes_data;
  wire        release_pes_valid, revision_pes_valid;
  wire [31:0] release_sts_data, revision_sts_data;
  wire        release_sts_valid, revision_sts_valid;
  wire [7:0]  release_scan_out, revision_scan_out;
  wire        release_bist_fail, revision_bist_fail;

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

  b_ssw_engine u_revision (
    .clk_core(clk), .rst_core_n(rst_core_n),
    .smp_data(smp_data), .smp_valid(smp_valid),
    .act_data(act_data), .act_valid(act_valid),
    .cmd_data(cmd_data), .cmd_valid(cmd_valid), .cmd_ready(revision_cmd_ready),
    .wr_nrz(revision_wr_nrz), .wr_gate(revision_wr_gate), .wr_phase(revision_wr_phase),
    .pes_data(revision_pes_data), .pes_valid(revision_pes_valid), .pes_ready(pes_ready),
    .sts_data(revision_sts_data), .sts_valid(revision_sts_valid), .sts_ready(sts_ready),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(8'd0), .scan_out(revision_scan_out),
    .bist_en(bist_en), .bist_sel(bist_sel), .bist_addr(bist_addr),
    .bist_wen(bist_wen), .bist_ren(bist_ren), .bist_pattern(bist_pattern),
    .bist_fail(revision_bist_fail)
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

  // run settings
  int seed;
  bit short_stops;
  int stop_budget;
  longint cycle_limit;

  // comparison state
  longint cycle;
  longint compared_cycles;
  bit comparing;
  bit reset_released;
  int failures;
  int unknown_cycles;
  int memory_mismatches;
  string difference_kind;

  task automatic failure(string tag, string text);
    failures++;
    if (failures <= 20) $display("%s cycle %0d %s", tag, cycle, text);
  endtask

  // scheduler view of each engine
  typedef struct packed {
    logic        decide;
    logic [3:0]  arm_next;
    logic        skip;
    logic [9:0]  spiral;
  } decision_t;

  typedef struct packed {
    logic [3:0]  arm;
    logic [13:0] arm_delay;
    logic [7:0]  arm_len;
    logic [9:0]  arm_spiral;
    logic [8:0]  arm_wedge;
    logic [7:0]  arm_zone;
    logic        skip_valid;
    logic [31:0] skip_word;
  } scheduler_ports_t;

  decision_t release_decision, revision_decision;
  scheduler_ports_t release_ports, revision_ports;

  always_comb begin
    // a candidate that is not decided leaves no trace, and revision B's stays
    // stale after a dropped pair, so its spiral is compared only when decided
    release_decision = {u_release.u_scheduler.decide, u_release.u_scheduler.arm_next, u_release.u_scheduler.skip,
                        u_release.u_scheduler.decide ? u_release.u_scheduler.cand_spiral : 10'd0};
    revision_decision = {u_revision.u_scheduler.decide, u_revision.u_scheduler.arm_next, u_revision.u_scheduler.skip,
                         u_revision.u_scheduler.decide ? u_revision.u_scheduler.cand_spiral : 10'd0};
    release_ports = {u_release.u_scheduler.arm, u_release.u_scheduler.arm_delay, u_release.u_scheduler.arm_len,
                     u_release.u_scheduler.arm_spiral, u_release.u_scheduler.arm_wedge,
                     u_release.u_scheduler.arm_zone, u_release.u_scheduler.skip_valid,
                     u_release.u_scheduler.skip_word};
    revision_ports = {u_revision.u_scheduler.arm, u_revision.u_scheduler.arm_delay,
                      u_revision.u_scheduler.arm_len, u_revision.u_scheduler.arm_spiral,
                      u_revision.u_scheduler.arm_wedge, u_revision.u_scheduler.arm_zone,
                      u_revision.u_scheduler.skip_valid, u_revision.u_scheduler.skip_word};
  end

  // history of release 1.0's run, map reads and pair valid, bit i = i cycles ago
  bit [15:0] run_history;
  bit [15:0] read_history;
  bit [15:0] pair_history;

  // stops of run and where they fell against the last map read
  longint last_read;
  longint fall_cycle;
  bit     stop_open;
  bit     stop_reset;
  int     last_pair_spirals;
  int     offset_counts [1:6];
  int     offset_with_spiral_counts [1:6];
  int     length_counts [string];
  int     stops, stops_inside;
  int     case_counts [string];

  // decisions of release 1.0, and those after a fall inside their interval
  int     decisions, skipped_decisions, restart_decisions;

  task automatic stop_ended(int length);
    int offset;
    stops++;
    length_counts[length < 13 ? $sformatf("%0d", length) : "13+"]++;
    if (!short_stops && length < 6) failure("STIMULUS", $sformatf("stop of %0d cycles in the long-stop class", length));
    offset = int'(fall_cycle - last_read);
    if (last_read >= 0 && offset >= 1 && offset <= 6) begin
      stops_inside++;
      offset_counts[offset]++;
      if (last_pair_spirals != 0) offset_with_spiral_counts[offset]++;
      case_counts[$sformatf("offset_%0d_length_%s", offset, length < 7 ? $sformatf("%0d", length) : "7+")]++;
    end
  endtask

  // the spiral decided in this cycle by release 1.0: its pair's read, its
  // order and whether run fell between the read and this decision
  function automatic bit fall_inside(bit first, output int offset, output int length);
    int span;
    span = first ? 4 : 5;
    offset = 0;
    length = 0;
    for (int i = span; i >= 1; i--) begin
      if (!run_history[i]) begin
        if (offset == 0) offset = span + 1 - i;
        length++;
      end
    end
    return length != 0;
  endfunction

  task automatic check_cycle();
    bit first;
    bit dropped_by_rule;
    int offset, length;
    string spiral_text;

    first = pair_history[1];
    if (release_decision.decide) begin
      decisions++;
      if (release_decision.skip) skipped_decisions++;
      if (!read_history[first ? 5 : 6])
        failure("BENCH", $sformatf("decision with no map read %0d cycles before", first ? 5 : 6));
    end
    dropped_by_rule = release_decision.decide && fall_inside(first, offset, length);
    if (dropped_by_rule) restart_decisions++;
    spiral_text = $sformatf("%s spiral %0d of the pair read in cycle %0d, run low from offset %0d for %0d cycles",
                            first ? "first" : "second", release_decision.spiral, cycle - (first ? 5 : 6),
                            offset, length);

    // the engines' states part at the first difference, so comparing ends
    // there and the seed with it, rather than resuming after a reset
    if (release_decision !== revision_decision) begin
      comparing = 1'b0;
      if (short_stops && dropped_by_rule && !revision_decision.decide) begin
        difference_kind = $sformatf("%s_%s", release_decision.skip ? "skipped" : "armed", first ? "first" : "second");
        $display("DIFFERENCE cycle %0d %s: release 1.0 %s the %s, revision B drops it", cycle, difference_kind,
                 release_decision.skip ? "reports as SKIPPED" : "arms", spiral_text);
        $display("DIFFERENCE_CASE %s offset %0d length %0d", difference_kind, offset, length);
      end else begin
        failure(short_stops ? "UNCLASSIFIED" : "MISMATCH",
                $sformatf("decision release=%h revision=%h (%s)", release_decision, revision_decision,
                          release_decision.decide ? spiral_text : "no decision in release 1.0"));
      end
      return;
    end
    if (dropped_by_rule)
      failure("MISSED", $sformatf("revision B decides the %s like release 1.0", spiral_text));

    // scheduler ports and engine outputs
    if (release_ports !== revision_ports) begin
      failure(short_stops ? "UNCLASSIFIED" : "MISMATCH",
              $sformatf("scheduler ports release=%h revision=%h", release_ports, revision_ports));
      comparing = 1'b0;
    end
    compare("cmd_ready", release_cmd_ready, revision_cmd_ready);
    compare("wr_nrz", release_wr_nrz, revision_wr_nrz);
    compare("wr_gate", release_wr_gate, revision_wr_gate);
    compare("wr_phase", release_wr_phase, revision_wr_phase);
    compare("pes_data", release_pes_data, revision_pes_data);
    compare("pes_valid", release_pes_valid, revision_pes_valid);
    compare("sts_data", release_sts_data, revision_sts_data);
    compare("sts_valid", release_sts_valid, revision_sts_valid);
    compare("scan_out", release_scan_out, revision_scan_out);
    compare("bist_fail", release_bist_fail, revision_bist_fail);
  endtask

  task automatic compare(string name, logic [31:0] expected, logic [31:0] actual);
    if (expected !== actual) begin
      failure(short_stops ? "UNCLASSIFIED" : "MISMATCH",
              $sformatf("%s release=%h revision=%h", name, expected, actual));
      comparing = 1'b0;
    end
  endtask

  always @(negedge clk) begin
    bit run;
    cycle++;
    run = u_release.u_scheduler.cfg_run;
    run_history = {run_history[14:0], run};
    read_history = {read_history[14:0], u_release.u_scheduler.read_start};
    pair_history = {pair_history[14:0], u_release.u_scheduler.pair_valid};
    if (u_release.rst_n === 1'b1 && u_revision.rst_n === 1'b1) reset_released = 1'b1;

    if (reset_released && $isunknown({release_cmd_ready, release_wr_nrz, release_wr_gate, release_wr_phase,
                                      release_pes_data, release_pes_valid, release_sts_data, release_sts_valid,
                                      release_scan_out, release_bist_fail, revision_cmd_ready, revision_wr_nrz,
                                      revision_wr_gate, revision_wr_phase, revision_pes_data, revision_pes_valid,
                                      revision_sts_data, revision_sts_valid, revision_scan_out,
                                      revision_bist_fail})) begin
      if (unknown_cycles == 0) $display("UNKNOWN output at cycle %0d", cycle);
      unknown_cycles++;
    end

    if (comparing) begin
      compared_cycles++;
      check_cycle();
    end

    // stops
    if (!u_release.rst_n) begin
      stop_reset = 1'b1;
      last_read = -1;
    end
    if (u_release.u_scheduler.read_start) last_read = cycle;
    if (u_release.u_scheduler.pair_valid)
      last_pair_spirals = (u_release.u_scheduler.first_len != 0) + (u_release.u_scheduler.second_len != 0);
    if (run_history[1] && !run && u_release.rst_n) begin
      stop_open = 1'b1;
      stop_reset = 1'b0;
      fall_cycle = cycle;
    end
    if (stop_open && run && !run_history[1]) begin
      stop_open = 1'b0;
      if (!stop_reset) stop_ended(int'(cycle - fall_cycle));
    end

    if (cycle > cycle_limit) begin
      failure("TIMEOUT", $sformatf("no end after %0d cycles", cycle_limit));
      finish_run();
    end
    if (failures >= 20 || !comparing) finish_run();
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
          if (chance(1)) stall_cycles = random_range(20, 400);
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

  int wedge_length, num_wedges;
  bit run_on, learn_on;

  task automatic config_write(int address, bit [31:0] data);
    command_queue.push_back(header(OP_CFG, address, 1));
    command_queue.push_back(data);
    case (address)
      0: begin run_on = data[0]; learn_on = data[1]; end
      2: wedge_length = data[15:0];
      3: num_wedges = data[9:0];
      6: sync_mark = data[15:0];
      default: ;
    endcase
  endtask

  // map entries: starts across one and a half wedges and windows up to 128
  // cycles; crowded entries end in the first 70 cycles of a wedge, either
  // their own or, started past its end, the next one, so that spacing hits
  // occur, and long entries keep every channel busy, so that spirals find
  // none free; both give SKIPPED words next to the stops
  int crowd_percent;
  int long_percent;

  function automatic bit [31:0] map_entry();
    int start;
    int length;
    if (chance(crowd_percent)) begin
      start = random_range(16, 48) + (chance(50) ? wedge_length : 0);
      length = random_range(4, 20);
    end else if (chance(long_percent)) begin
      start = wedge_length + random_range(16, 64);
      length = random_range(150, 255);
    end else begin
      start = chance(10) ? random_below(16) : random_range(0, wedge_length + wedge_length / 2);
      length = chance(10) ? 0 : random_range(1, 128);
    end
    if (start > 16000) start = 16000;
    return {start[13:0], length[7:0], 2'(random_below(4)), 8'(random_below(256))};
  endfunction

  task automatic map_load(int address, int count);
    command_queue.push_back(header(OP_MAP, address, count));
    for (int i = 0; i < count; i++) command_queue.push_back(map_entry());
  endtask

  function automatic bit [63:0] state_word(bit zero_timing);
    bit [23:0] position;
    bit [15:0] velocity;
    bit [11:0] timing_phase;
    bit [11:0] timing_frequency;
    position = chance(50) ? 24'(random_word()) : 24'(random_range(-4000, 4000));
    velocity = chance(30) ? 16'(random_word()) : 16'(random_range(-200, 200));
    timing_phase = 12'(random_word());
    timing_frequency = zero_timing ? 12'd0 : 12'(random_range(-40, 40));
    return {timing_frequency, timing_phase, velocity, position};
  endfunction

  task automatic state_load(bit [3:0] op, int address, int count, bit zero_timing);
    bit [63:0] word;
    command_queue.push_back(header(op, address, 2 * count));
    for (int i = 0; i < count; i++) begin
      if (op == OP_STATE) word = state_word(zero_timing);
      else word = {32'(random_word()), 16'(random_range(-300, 300)), 16'(random_range(-300, 300))};
      command_queue.push_back(word[31:0]);
      command_queue.push_back(word[63:32]);
    end
  endtask

  task automatic gain_load(int address, int count, bit timing_off);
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

  task automatic refused_header();
    case (random_below(4))
      0: command_queue.push_back(header(4'(random_range(10, 15)), random_below(4096), random_below(65536)));
      1: command_queue.push_back(header(OP_CFG, random_range(1, 15) << 8, 1));
      2: command_queue.push_back(header(OP_MAP, random_below(1024), 0));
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
    run_on = 1'b0;
    step(8);
  endtask

  // timing is held exact (no frequency, no timing gain) in most runs, so
  // that the wedge start of a stop's target read can be foretold
  bit exact_timing;

  task automatic configure();
    if (long_percent != 0) wedge_length = random_range(64, 150);
    else wedge_length = chance(70) ? random_range(64, 200) : random_range(201, 1500);
    num_wedges = chance(30) ? random_range(1, 8) : random_range(9, 512);
    config_write(0, {30'd0, learn_on, 1'b0});
    config_write(1, exact_timing ? 0 : random_range(0, 4000));
    config_write(2, wedge_length);
    config_write(3, num_wedges);
    config_write(4, random_below(1024));
    config_write(5, chance(20) ? random_below(1 << 22) : random_range(0, 3000));
    config_write(6, random_below(65536));
    config_write(7, random_range(1, 4095));
    config_write(8, random_below(256));
  endtask

  task automatic load_memories();
    gain_load(0, 256, exact_timing);
    state_load(OP_STATE, 0, 512, exact_timing);
    state_load(OP_RRO, 0, 512, 1'b0);
    map_load(0, 1024);
    pattern_load(0, 256);
    pattern_length();
    command_queue.push_back(header(OP_SWAP, 0, 0));
    pattern_load(0, 256);
    pattern_length();
  endtask

  // cycles from pushing a held CFG_WRITE payload to the register's change
  int payload_latency;

  // a CFG_WRITE header parsed and its payload awaited; the parser is idle
  // first, so that the payload cannot join a load still in the skid buffer
  task automatic header_ready(int address);
    int waited;
    drain_commands();
    command_gap_percent = 0;
    waited = 0;
    while ((u_release.u_cmd_rx.parse_state != 2'd0 || u_release.u_cmd_rx.skid_count != 0 ||
            u_release.u_cmd_rx.port_valid || u_release.u_cmd_rx.cmd_sts_valid) && waited < 5000) begin
      step();
      waited++;
    end
    command_queue.push_back(header(OP_CFG, address, 1));
    while (!(u_release.u_cmd_rx.parse_state == 2'd3 && command_queue.size() == 0) && waited < 5000) begin
      step();
      waited++;
    end
    if (waited >= 5000) failure("BENCH", "CFG_WRITE header not parsed in 5,000 cycles");
  endtask

  task automatic measure_latency();
    int n;
    bit [21:0] value;
    header_ready(5);
    value = 22'(random_word()) | 22'd1;
    if (value == u_release.u_config.cfg_thresh) value = value ^ 22'h155;
    command_queue.push_back(value);
    n = 0;
    while (u_release.u_config.cfg_thresh != value && n < 100) begin
      step();
      n++;
    end
    payload_latency = n;
    $display("LATENCY payload %0d", payload_latency);
    if (n < 2 || n >= 100) begin
      failure("BENCH", $sformatf("payload latency %0d", n));
      finish_run();
    end
  endtask

  // the cycle that the stimulus drives; the monitor counts it at the falling edge
  function automatic longint now();
    return cycle + 1;
  endfunction

  // cycle of the next map read as foretold from the wedge timer, which
  // advances by one a cycle when timing is exact
  function automatic longint next_read();
    if (u_release.u_phase_acc.wedge_start) return now();
    if (u_release.u_phase_acc.start_event) return now() + 1;
    return now() + longint'(u_release.u_phase_acc.cfg_wedge_len) + 1 - longint'(u_release.u_phase_acc.timer);
  endfunction

  int aimed_stops;

  // run at 0 from the given offset after a map read for length cycles: the first
  // CTRL payload is held behind its parsed header and released so that run
  // falls in R+offset, and the second packet follows at once, so its payload
  // lands length cycles after the first
  task automatic stop(int offset, int length);
    int waited;
    longint target;
    drain_commands();
    waited = 0;
    while (u_release.cfg_run && (next_read() - now() < 24 || next_read() - now() > 60) && waited < 3000) begin
      step();
      waited++;
    end
    header_ready(0);
    waited = 0;
    target = next_read();
    while (u_release.cfg_run && target + offset - payload_latency > now() && waited < 100) begin
      step();
      waited++;
      if (now() <= target) target = next_read();
    end
    aimed_stops++;
    command_queue.push_back({30'd0, learn_on, 1'b0});
    command_queue.push_back(header(OP_CFG, 0, 1));

    // a stop longer than the payload latency is timed from the fall itself,
    // so that no delay of the first packet can shorten it
    if (length > payload_latency) begin
      waited = 0;
      while (u_release.cfg_run && waited < 5000) begin
        step();
        waited++;
      end
      step(length - payload_latency);
    end else begin
      step(length);
    end
    command_queue.push_back({30'd0, learn_on, 1'b1});
    run_on = 1'b1;
    drain_commands();
  endtask

  function automatic int stop_length();
    if (short_stops) return random_range(4, 5);
    return chance(85) ? random_range(6, 12) : random_range(13, 200);
  endfunction

  int fixed_offset;

  function automatic int stop_offset();
    if (fixed_offset != 0) return fixed_offset;
    if (chance(85)) return random_range(1, 6);
    return random_range(-3, 10);
  endfunction

  // traffic while the engine runs
  task automatic traffic_item();
    int address;
    int n;
    case (random_below(16))
      0, 1: config_write(5, chance(20) ? random_below(1 << 22) : random_range(0, 6000));
      2: config_write(6, random_below(65536));
      3: config_write(7, random_range(1, 4095));
      4: config_write(8, random_below(256));
      5: config_write(0, {30'd0, chance(50), 1'b1});
      6, 7: begin
        address = random_below(1024);
        n = random_range(1, 1024 - address);
        if (n > 40) n = random_range(1, 40);
        map_load(address, n);
      end
      8: begin
        address = random_below(512);
        n = random_range(1, 512 - address);
        if (n > 20) n = random_range(1, 20);
        state_load(OP_STATE, address, n, exact_timing);
      end
      9: begin
        address = random_below(512);
        n = random_range(1, 512 - address);
        if (n > 20) n = random_range(1, 20);
        state_load(OP_RRO, address, n, 1'b0);
      end
      10: pattern_load(random_below(200), random_range(1, 50));
      11: pattern_length();
      12: command_queue.push_back(header(OP_SWAP, 0, 0));
      13: command_queue.push_back(header(OP_FLAGS, 0, 0));
      14: refused_header();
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
    waited = 0;
    while (!u_release.cfg_run && waited < 100000) begin
      step();
      waited++;
    end
  endtask

  // one run with stops aimed after map reads and traffic between them
  task automatic run_phase(int count);
    int gap;
    drain_commands();
    wait_idle();
    exact_timing = chance(80);
    crowd_percent = 0;
    long_percent = 0;
    case (random_below(3))
      0: crowd_percent = random_range(40, 90);
      1: long_percent = random_range(60, 95);
      default: ;
    endcase
    random_timing();
    configure();
    load_memories();
    drain_commands();
    start_run();
    for (int s = 0; s < count && stops < stop_budget && (comparing || !short_stops); s++) begin
      random_timing();
      gap = chance(30) ? random_range(3 * wedge_length, 8 * wedge_length) : random_range(0, 3 * wedge_length);
      for (int g = 0; g < gap; g++) begin
        if (command_queue.size() < 8 && chance(3)) traffic_item();
        step();
      end
      if (chance(1)) begin
        reset_pulse(random_range(8, 20));
        configure();
        pattern_length();
        drain_commands();
        start_run();
      end
      stop(stop_offset(), stop_length());
    end
    config_write(0, {30'd0, learn_on, 1'b0});
    drain_commands();
  endtask

  // memories when the seed ends
  task automatic compare_memories();
    for (int a = 0; a < 512; a++) begin
      if (u_release.u_map_even.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] !==
          u_revision.u_map_even.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a]) memory_mismatches++;
      if (u_release.u_map_odd.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] !==
          u_revision.u_map_odd.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a]) memory_mismatches++;
      if (u_release.u_state.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] !==
          u_revision.u_state.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a]) memory_mismatches++;
      if (u_release.u_rro.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] !==
          u_revision.u_rro.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a]) memory_mismatches++;
    end
    for (int a = 0; a < 256; a++) begin
      if (u_release.u_gain.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] !==
          u_revision.u_gain.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a]) memory_mismatches++;
      if (u_release.u_pat0.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] !==
          u_revision.u_pat0.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a]) memory_mismatches++;
      if (u_release.u_pat1.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] !==
          u_revision.u_pat1.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a]) memory_mismatches++;
    end
    if (memory_mismatches != 0) failure(short_stops ? "UNCLASSIFIED" : "MISMATCH",
                                        $sformatf("memories: %0d words differ", memory_mismatches));
  endtask

  bit finished;

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    compare_memories();
    if (unknown_cycles != 0) failure("UNKNOWN", $sformatf("%0d cycles with an unknown output", unknown_cycles));
    for (int k = 1; k <= 6; k++) begin
      $display("COUNT offset_%0d %0d", k, offset_counts[k]);
      $display("COUNT offset_%0d_with_spiral %0d", k, offset_with_spiral_counts[k]);
    end
    foreach (case_counts[name]) $display("COUNT %s %0d", name, case_counts[name]);
    foreach (length_counts[name]) $display("COUNT length_%s %0d", name, length_counts[name]);
    $display("COUNT stops %0d", stops);
    $display("COUNT aimed_stops %0d", aimed_stops);
    $display("COUNT stops_inside %0d", stops_inside);
    $display("COUNT decisions %0d", decisions);
    $display("COUNT skipped_decisions %0d", skipped_decisions);
    $display("COUNT restart_decisions %0d", restart_decisions);
    if (failures == 0)
      $display("RESTART DIFF PASS seed %0d class %s cycles %0d difference %s", seed,
               short_stops ? "short" : "long", compared_cycles, difference_kind);
    else
      $fatal(1, "RESTART DIFF FAIL seed %0d class %s cycles %0d: %0d failures", seed,
             short_stops ? "short" : "long", compared_cycles, failures);
    $finish;
  endtask

  initial begin
    string stops_name;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("stops=%s", stops_name)) stops_name = "";
    if (stops_name == "short") short_stops = 1'b1;
    else if (stops_name == "long") short_stops = 1'b0;
    else $fatal(1, "RESTART DIFF FAIL: +stops=long or +stops=short is needed");
    if (!$value$plusargs("budget=%d", stop_budget)) stop_budget = 200;
    if (!$value$plusargs("offset=%d", fixed_offset)) fixed_offset = 0;
    cycle_limit = 4000000;
    difference_kind = "none";
    last_read = -1;
    comparing = 1'b1;
    random_state = 64'h9e3779b97f4a7c15 ^ (64'(seed) * 64'hbf58476d1ce4e5b9) ^ (short_stops ? 64'h5bd1e995 : 64'd0);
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
    measure_latency();
    while (stops < stop_budget && (comparing || !short_stops)) run_phase(random_range(5, 40));
    drain_commands();
    wait_idle();
    step(50);
    finish_run();
  end

endmodule
