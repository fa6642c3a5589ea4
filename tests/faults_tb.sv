`timescale 1ns / 1ps

module faults_tb;

`ifdef HC
  localparam int BIST_ADDR_BITS = 10;
  localparam int SPIRALS = 2048;
`else
  localparam int BIST_ADDR_BITS = 9;
  localparam int SPIRALS = 1024;
`endif

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic                      rst_core_n = 1'b0;
  logic [47:0]               smp_data = '0;
  logic                      smp_valid = 1'b0;
  logic [15:0]               act_data = '0;
  logic                      act_valid = 1'b0;
  logic [31:0]               cmd_data = '0;
  logic                      cmd_valid = 1'b0;
  logic                      pes_ready = 1'b1;
  logic                      sts_ready = 1'b1;
  logic [BIST_ADDR_BITS-1:0] bist_addr = '0;

  wire        cmd_ready;
  wire [7:0]  wr_nrz;
  wire        wr_gate;
  wire [6:0]  wr_phase;
  wire [15:0] pes_data;
  wire        pes_valid;
  wire [31:0] sts_data;
  wire        sts_valid;
  wire [7:0]  scan_out;
  wire        bist_fail;

  ssw_engine dut (
    .clk_core(clk), .rst_core_n(rst_core_n),
    .smp_data(smp_data), .smp_valid(smp_valid),
    .act_data(act_data), .act_valid(act_valid),
    .cmd_data(cmd_data), .cmd_valid(cmd_valid), .cmd_ready(cmd_ready),
    .wr_nrz(wr_nrz), .wr_gate(wr_gate), .wr_phase(wr_phase),
    .pes_data(pes_data), .pes_valid(pes_valid), .pes_ready(pes_ready),
    .sts_data(sts_data), .sts_valid(sts_valid), .sts_ready(sts_ready),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(8'd0), .scan_out(scan_out),
    .bist_en(1'b0), .bist_sel(3'd0), .bist_addr(bist_addr),
    .bist_wen(1'b0), .bist_ren(1'b0), .bist_pattern(8'd0),
    .bist_fail(bist_fail)
  );

  // verdict
  string  test_name;
  int     failures;
  string  first_failure;
  bit     verdict_given;
  longint cycle;

  task automatic fail(string text);
    failures++;
    if (failures == 1) first_failure = text;
    if (failures <= 20) $display("MISMATCH cycle %0d: %s", cycle, text);
  endtask

  task automatic verdict();
    verdict_given = 1'b1;
    if (failures == 0) begin
      $display("FAULTS PASS %s", test_name);
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("FAULTS FAIL %s: %s", test_name, first_failure);
      $display("BENCH FAIL");
      $fatal(1, "%0d checks failed", failures);
    end
  endtask

  final if (!verdict_given) $display("FAULTS FAIL %s: the run ended without a verdict", test_name);

  always @(posedge clk) cycle <= cycle + 1;

  // command sender
  typedef struct {
    bit [31:0] word;
    longint    not_before;
    string     tag;
  } command_t;

  command_t command_queue [$];
  longint   taken_at [string];
  bit       transfer;

  always @(negedge clk) transfer = cmd_valid && cmd_ready;

  always @(posedge clk) begin
    #1;
    if (transfer && command_queue.size() > 0) begin
      if (command_queue[0].tag != "") taken_at[command_queue[0].tag] = cycle - 1;
      void'(command_queue.pop_front());
    end
    cmd_valid = command_queue.size() > 0 && command_queue[0].not_before <= cycle;
    cmd_data = cmd_valid ? command_queue[0].word : 32'd0;
  end

  localparam [3:0] OP_CFG_WRITE = 4'h1, OP_MAP_LOAD = 4'h2, OP_GAIN_LOAD = 4'h3, OP_STATE_LOAD = 4'h4,
                   OP_RRO_LOAD = 4'h5, OP_PAT_LOAD = 4'h6, OP_PAT_LEN = 4'h7, OP_SWAP = 4'h8, OP_FLAGS = 4'h9;

  localparam int CTRL = 0, FREQ = 1, WEDGE_LEN = 2, NUM_WEDGES = 3, START_SPIRAL = 4, THRESH = 5,
                 SYNC_MARK = 6;

  function automatic bit [31:0] header(bit [3:0] op, int address, int count);
    return {op, address[11:0], count[15:0]};
  endfunction

  task automatic push(bit [31:0] word, longint not_before = 0, string tag = "");
    command_t command;
    command.word = word;
    command.not_before = not_before;
    command.tag = tag;
    command_queue.push_back(command);
  endtask

  task automatic config_write(int address, bit [31:0] data, longint not_before = 0, string tag = "");
    push(header(OP_CFG_WRITE, address, 1), not_before, tag);
    push(data, not_before);
  endtask

  task automatic wide_load(bit [3:0] op, int first, bit [63:0] entries [$]);
    push(header(op, first, 2 * entries.size()));
    foreach (entries[i]) begin
      push(entries[i][31:0]);
      push(entries[i][63:32]);
    end
  endtask

  task automatic step(int cycles = 1);
    repeat (cycles) @(posedge clk);
    #2;
  endtask

  task automatic wait_sent(int settle = 40);
    while (command_queue.size() > 0) step();
    step(settle);
  endtask

  task automatic reset_engine();
    rst_core_n = 1'b0;
    step(10);
    rst_core_n = 1'b1;
    step(12);
  endtask

  // map entry: start, window length in beats, zone 0
  function automatic bit [31:0] map_entry(int start, int length);
    return {start[13:0], length[7:0], 2'b00, 8'd0};
  endfunction

  task automatic map_load(int first, bit [31:0] entries [$]);
    push(header(OP_MAP_LOAD, first, entries.size()));
    foreach (entries[i]) push(entries[i]);
  endtask

  function automatic bit [31:0] crossing_word(int spiral, int wedge, int channel);
`ifdef HC
    return {4'h1, 2'b00, spiral[10:0], wedge[9:0], 2'b00, channel[2:0]};
`else
    return {4'h1, 2'b00, spiral[9:0], wedge[8:0], 4'b0000, channel[2:0]};
`endif
  endfunction

  // spiral and wedge of a CROSSING or SKIPPED word
  function automatic string status_spiral(bit [31:0] word);
`ifdef HC
    return $sformatf("spiral %0d, wedge %0d", word[25:15], word[14:5]);
`else
    return $sformatf("spiral %0d, wedge %0d", word[25:16], word[15:7]);
`endif
  endfunction

  // reference of the phase accumulator and wedge timer
  // With no crossing correction and tf_reg at 0, acc only adds FREQ while run
  // is 1, so run in cycle m is read back from wr_phase in cycle m+2.
  int        freq;
  int        wedge_length;
  int        num_wedges;
  int        start_spiral;
  bit        model_on;
  longint    model_from;
  longint    model_cycle;
  bit [23:0] acc_of [longint];
  int        timer_of [longint];
  bit        run_of [longint];
  bit        first_start;
  int        wedge_index;
  int        spiral_index;
  int        runs;
  longint    rise_cycle;

  typedef struct {
    longint start;
    int     wedge;
    int     run;
    int     in_run;
    longint mark;
  } wedge_t;

  wedge_t wedges [$];
  longint last_mark;
  int     starts_in_run;

  function automatic bit run_at(longint at);
    return run_of.exists(at) ? run_of[at] : 1'b0;
  endfunction

  // restart: the spirals of every pair read, each with its outcome under the rule
  typedef struct {
    longint read;
    int     run;
    int     in_run;
    int     wedge;
    int     spiral;
    int     order;
    longint window_end;
    bit     decided;
    bit     reported;
    bit     seen;
    string  label;
  } spiral_t;

  spiral_t spirals [$];
  int      first_start_offset = 16;
  int      first_length = 13;
  int      second_start_offset = 40;
  int      second_length = 13;
  int      stop_offset [int];
  string   stop_label [int];

  task automatic restart_pair(wedge_t started);
    spiral_t record;
    record.read = started.start + 1;
    record.run = started.run;
    record.in_run = started.in_run;
    record.wedge = started.wedge;
    record.decided = 1'b0;
    record.seen = 1'b0;
    record.label = $sformatf("run %0d, pair %0d of the run", started.run, started.in_run);
    if (started.run > 1 && started.in_run == 0) record.label = {record.label, ", first read after a stop"};
    if (stop_offset.exists(started.run) && started.in_run == 1)
      record.label = {record.label, ", ", stop_label[started.run]};
    for (int order = 0; order < 2; order++) begin
      record.spiral = (spiral_index + order) % SPIRALS;
      record.order = order;
      record.window_end = started.start + (order == 0 ? first_start_offset + first_length
                                                      : second_start_offset + second_length) - 1;
      spirals.push_back(record);
    end
  endtask

  // a spiral is reported only if run is 1 from its pair's map read to its decision
  task automatic restart_decide();
    foreach (spirals[i]) begin
      if (!spirals[i].decided && model_cycle >= spirals[i].read + 5 + spirals[i].order) begin
        spirals[i].decided = 1'b1;
        spirals[i].reported = 1'b1;
        for (longint at = spirals[i].read; at <= spirals[i].read + 5 + spirals[i].order; at++)
          if (!run_at(at)) spirals[i].reported = 1'b0;
      end
    end
  endtask

  task automatic model_start();
    model_on = 1'b1;
    model_from = cycle;
    model_cycle = cycle - 1;
    acc_of[cycle] = 24'd0;
    timer_of[cycle] = 0;
    run_of[cycle - 1] = 1'b0;
  endtask

  task automatic model_step();
    longint m;
    bit [24:0] sum;
    bit run;
    int next_timer;

    m = model_cycle + 1;
    sum = {1'b0, acc_of[m]} + freq;
    if (wr_phase === sum[23:17])
      run = 1'b1;
    else if (wr_phase === acc_of[m][23:17])
      run = 1'b0;
    else begin
      fail($sformatf("wr_phase %0d follows neither acc %06h nor acc + FREQ", wr_phase, acc_of[m]));
      run = 1'b0;
    end
    run_of[m] = run;
    acc_of[m + 1] = run ? sum[23:0] : acc_of[m];

    timer_of[m + 1] = timer_of[m];
    if (run && !run_at(m - 1)) begin
      timer_of[m + 1] = 0;
      first_start = 1'b1;
      spiral_index = start_spiral;
      runs++;
      starts_in_run = 0;
      rise_cycle = m;
    end else if (run) begin
      next_timer = timer_of[m] + 1 + sum[24];
      if (next_timer >= wedge_length) begin
        wedge_t started;
        timer_of[m + 1] = next_timer - wedge_length;
        wedge_index = (first_start || wedge_index + 1 == num_wedges) ? 0 : wedge_index + 1;
        first_start = 1'b0;
        started.start = m + 1;
        started.wedge = wedge_index;
        started.run = runs;
        started.in_run = starts_in_run++;
        started.mark = last_mark;
        wedges.push_back(started);
      end else begin
        timer_of[m + 1] = next_timer;
        if (timer_of[m] < wedge_length - 16 && next_timer >= wedge_length - 16) last_mark = m;
      end
    end

    // map read in W+1 with run at 1
    if (run && wedges.size() > 0 && wedges[$].start + 1 == m) begin
      if (test_name == "restart") restart_pair(wedges[$]);
      spiral_index = (spiral_index + 2) % SPIRALS;
    end
    model_cycle = m;
  endtask

  // next wedge start and the mark before it, with run held at 1 from now on
  task automatic predict(output longint start, output longint mark);
    longint at;
    bit [24:0] sum;
    bit [23:0] acc;
    int timer, next_timer;
    at = model_cycle + 1;
    acc = acc_of[at];
    timer = timer_of[at];
    mark = -1;
    forever begin
      sum = {1'b0, acc} + freq;
      acc = sum[23:0];
      next_timer = timer + 1 + sum[24];
      if (next_timer >= wedge_length) begin
        start = at + 1;
        return;
      end
      if (timer < wedge_length - 16 && next_timer >= wedge_length - 16) mark = at;
      timer = next_timer;
      at++;
    end
  endtask

  // write path check
  bit      write_check_on;
  int      pattern_length;
  int      write_cycles;
  int      write_bytes;
  int      shown_wedges;
  longint  stated_start;
  bit [8:0] seen_write [longint];

  function automatic bit [7:0] pattern_byte(int k);
    return k[7:0];
  endfunction

  // the wedge whose pattern is on wr_nrz in cycle n, or -1
  function automatic int wedge_at(longint n);
    for (int i = wedges.size() - 1; i >= 0; i--)
      if (wedges[i].start + 4 <= n) return i;
    return -1;
  endfunction

  task automatic check_write(longint n);
    int index, k;
    bit gate;
    bit [7:0] nrz;
    index = wedge_at(n);
    gate = 1'b0;
    nrz = 8'd0;
    k = -1;
    if (index >= 0) begin
      k = int'(n - wedges[index].start - 4);
      gate = k < pattern_length;
      if (gate) nrz = pattern_byte(k);
    end
    write_cycles++;
    if (wr_gate !== gate || wr_nrz !== nrz) begin
      if (index >= 0 && k < pattern_length)
        fail($sformatf("wr_gate %b wr_nrz %02h, expected byte %0d = %02h of the wedge started in cycle %0d (W+%0d)",
                       wr_gate, wr_nrz, k, nrz, wedges[index].start, n - wedges[index].start));
      else
        fail($sformatf("wr_gate %b wr_nrz %02h, expected wr_gate 0 and wr_nrz 00", wr_gate, wr_nrz));
    end
    if (gate) write_bytes++;

    seen_write[n] = {wr_gate, wr_nrz};

    // one line for each wedge when its pattern has ended or been cut
    if (index >= 1 && shown_wedges < index) begin
      k = int'(wedges[index].start + 3 - wedges[index - 1].start - 4);
      if (k >= pattern_length) k = pattern_length - 1;
      $display("PREFETCH wedge %0d from cycle %0d: bytes 0 to %0d checked in cycles %0d to %0d%s",
               wedges[index - 1].wedge, wedges[index - 1].start, k, wedges[index - 1].start + 4,
               wedges[index - 1].start + 4 + k,
               k < pattern_length - 1 ? $sformatf(", cut by the wedge start in cycle %0d", wedges[index].start) : "");
      shown_wedges = index;
    end
  endtask

  // bytes first to last of the wedge started in cycle start, as seen on the pins
  task automatic show_stated(longint start, int first, int last);
    string seen, expected;
    for (int k = first; k <= last; k++) begin
      if (!seen_write.exists(start + 4 + k)) begin
        fail($sformatf("byte %0d of the wedge started in cycle %0d was not reached", k, start));
        return;
      end
      seen = {seen, $sformatf(" %02h", seen_write[start + 4 + k][7:0])};
      if (!seen_write[start + 4 + k][8]) seen = {seen, "(gate low)"};
      expected = {expected, $sformatf(" %02h", pattern_byte(k))};
    end
    $display("PREFETCH stated wedge W0 = cycle %0d: bytes %0d to %0d in cycles W0+%0d to W0+%0d, seen%s, expected%s",
             start, first, last, first + 4, last + 4, seen, expected);
  endtask

  // status words
  bit [31:0] status_words [$];
  longint    status_cycles [$];
  bit        status_on;

  task automatic restart_word(bit [31:0] word, longint at);
    int matched;
    matched = -1;
    foreach (spirals[i]) begin
      if (matched < 0 && !spirals[i].seen && at >= spirals[i].window_end + 17 && at <= spirals[i].window_end + 30
          && word == crossing_word(spirals[i].spiral, spirals[i].wedge, spirals[i].order))
        matched = i;
    end
    if (matched < 0) begin
      if (word[31:28] == 4'h1 || word[31:28] == 4'h2)
        fail($sformatf("%s word %08h (%s) matches no spiral reported with its window end 17 to 30 cycles before",
                       word[31:28] == 4'h1 ? "CROSSING" : "SKIPPED", word, status_spiral(word)));
      else
        fail($sformatf("status word %08h, expected only CROSSING words", word));
      return;
    end
    spirals[matched].seen = 1'b1;
    if (!spirals[matched].reported)
      fail($sformatf("CROSSING word %08h (spiral %0d, wedge %0d) left in W+%0d, from the pair read in cycle %0d (%s)",
                     word, spirals[matched].spiral, spirals[matched].wedge, at - spirals[matched].read + 1,
                     spirals[matched].read, spirals[matched].label));
  endtask

  // monitor
  always @(negedge clk) begin
    if (model_on) begin
      while (model_cycle + 2 < cycle) model_step();
      if (test_name == "restart") restart_decide();
    end
    if (write_check_on && model_on && cycle >= model_from + 2) check_write(cycle);
    if (sts_valid && sts_ready) begin
      status_words.push_back(sts_data);
      status_cycles.push_back(cycle);
      if (test_name == "restart" && status_on) restart_word(sts_data, cycle);
    end
  end

  longint cycle_limit;

  always @(posedge clk) begin
    if (cycle_limit > 0 && cycle > cycle_limit && !verdict_given) begin
      fail($sformatf("no end after %0d cycles", cycle_limit));
      verdict();
    end
  end

  // pattern buffers: byte b is b mod 256 in buffer 0 and that plus 0x80 in buffer 1
  function automatic bit [63:0] pattern_entry(int entry, bit [7:0] offset);
    bit [63:0] value;
    for (int k = 0; k < 8; k++) value[8 * k +: 8] = 8'(8 * entry + k) + offset;
    return value;
  endfunction

  task automatic prefetch_setup(int length, int wedge_cycles, int frequency);
    bit [63:0] entries [$];
    bit [31:0] map [$];
    wedge_length = wedge_cycles;
    num_wedges = 3;
    freq = frequency;
    pattern_length = length;
    config_write(FREQ, freq);
    config_write(WEDGE_LEN, wedge_length);
    config_write(NUM_WEDGES, num_wedges);
    config_write(START_SPIRAL, 0);
    repeat (64) map.push_back(map_entry(0, 0));
    map_load(0, map);

    // buffer 1 is inactive after reset and is loaded first
    for (int i = 0; i < 64; i++) entries.push_back(pattern_entry(i, 8'h80));
    wide_load(OP_PAT_LOAD, 0, entries);
    push(header(OP_PAT_LEN, length, 0));
    push(header(OP_SWAP, 0, 0));
    entries.delete();
    for (int i = 0; i < 64; i++) entries.push_back(pattern_entry(i, 8'h00));
    wide_load(OP_PAT_LOAD, 0, entries);
    push(header(OP_PAT_LEN, length, 0));
    push(header(OP_SWAP, 0, 0));
    wait_sent();
  endtask

  task automatic run_prefetch_a();
    test_name = "prefetch_a";
    cycle_limit = 4000;
    reset_engine();
    model_start();
    write_check_on = 1'b1;
    prefetch_setup(118, 150, 4821993);
    config_write(CTRL, 1);

    // the stated wedge: mark in W0+103, next start in W0+116
    while (wedges.size() < 6) step();
    step(pattern_length + 8);
    for (int i = 0; i + 1 < wedges.size(); i++)
      if (stated_start < 0 && wedges[i + 1].mark == wedges[i].start + 103 && wedges[i + 1].start == wedges[i].start + 116)
        stated_start = wedges[i].start;
    if (stated_start < 0) fail("no wedge had its mark in W0+103 and the next start in W0+116");
    else show_stated(stated_start, 112, 115);
    $display("PREFETCH %0d cycles checked from cycle %0d, %0d bytes with wr_gate high, %0d wedges",
             write_cycles, model_from + 2, write_bytes, wedges.size());
    verdict();
  endtask

  task automatic run_prefetch_b();
    int header_at;
    longint start, mark, stop_from;
    test_name = "prefetch_b";
    cycle_limit = 5000;
    reset_engine();
    model_start();
    write_check_on = 1'b1;
    prefetch_setup(339, 414, 5189607);
    config_write(CTRL, 1, 0, "run");

    // run falls exactly when the mark event of the stated wedge is high
    wait (runs == 1);
    step(2);
    header_at = int'(rise_cycle - taken_at["run"]);
    $display("PREFETCH run rose in cycle %0d, %0d cycles after its CTRL header", rise_cycle, header_at);
    stop_from = -1;
    while (stop_from < 0) begin
      step();
      if (wedges.size() > 0 && model_cycle >= wedges[0].start) begin
        predict(start, mark);
        if (mark != wedges[0].start + 303)
          fail($sformatf("the mark after the wedge start in cycle %0d falls in W0+%0d, not W0+303",
                         wedges[0].start, mark - wedges[0].start));
        stated_start = wedges[0].start;
        stop_from = stated_start + 304;
        config_write(CTRL, 0, stop_from - header_at);
        config_write(CTRL, 1, stop_from - header_at);
      end
    end
    while (model_cycle < stop_from + 6) step();
    if (!run_at(stop_from - 1) || run_at(stop_from) || run_at(stop_from + 1) || run_at(stop_from + 2)
        || run_at(stop_from + 3) || !run_at(stop_from + 4))
      fail($sformatf("stimulus: run was not 0 in exactly W0+304 to W0+307 (cycles %0d to %0d)",
                     stop_from, stop_from + 3));
    else
      $display("PREFETCH run at 0 in W0+304 to W0+307, cycles %0d to %0d", stop_from, stop_from + 3);

    while (wedges.size() < 3) step();
    step(pattern_length + 8);
    show_stated(stated_start, 312, 319);
    $display("PREFETCH %0d cycles checked from cycle %0d, %0d bytes with wr_gate high, %0d wedges",
             write_cycles, model_from + 2, write_bytes, wedges.size());
    verdict();
  endtask

  task automatic run_flags_drop();
    bit [31:0] map [$];
    bit [63:0] zeros [$];
    int crossings, index;
    test_name = "flags_drop";
    cycle_limit = 12000;
    reset_engine();

    // crossings with pos_valid: zero samples reach THRESH 0
    config_write(FREQ, 131072);
    config_write(WEDGE_LEN, 200);
    config_write(NUM_WEDGES, 4);
    config_write(START_SPIRAL, 0);
    config_write(THRESH, 0);
    config_write(SYNC_MARK, 16'hffff);
    push(header(OP_GAIN_LOAD, 0, 1));
    push(32'd0);
    repeat (4) zeros.push_back(64'd0);
    wide_load(OP_STATE_LOAD, 0, zeros);
    wide_load(OP_RRO_LOAD, 0, zeros);
    for (int i = 0; i < 64; i++)
      map.push_back(i % 2 == 0 ? map_entry(first_start_offset, first_length)
                               : map_entry(second_start_offset, second_length));
    map_load(0, map);
    wait_sent();

    // 1: position-error overflow
    pes_ready = 1'b0;
    sts_ready = 1'b1;
    config_write(CTRL, 1);
    index = 0;
    crossings = 0;
    while (crossings < 18) begin
      step();
      while (index < status_words.size()) begin
        if (status_words[index][31:28] == 4'h1 && status_words[index][27]) crossings++;
        index++;
      end
    end
    $display("FLAGS %0d crossings with pos_valid by cycle %0d, pes_ready low: the position-error FIFO of 16 words dropped %0d",
             crossings, cycle, crossings - 16);
    config_write(CTRL, 0);
    wait_sent(500);
    if (sts_valid) fail("the status stream did not drain after run fell");

    // 2: nine CMD_ERROR words into a status FIFO of 8
    sts_ready = 1'b0;
    index = status_words.size();
    repeat (9) push(header(4'he, 0, 0));
    wait_sent(60);

    // 3: FLAGS finds the status FIFO full
    push(header(OP_FLAGS, 0, 0));
    wait_sent(60);

    // 4: drain, then FLAGS again
    sts_ready = 1'b1;
    step(40);
    if (status_words.size() - index != 8)
      fail($sformatf("%0d words drained after the nine bad headers and FLAGS, expected the 8 CMD_ERROR words that fit",
                     status_words.size() - index));
    for (int i = index; i < status_words.size(); i++)
      if (status_words[i] != 32'h4100e000)
        fail($sformatf("drained word %08h, expected CMD_ERROR 4100e000", status_words[i]));
    $display("FLAGS %0d CMD_ERROR words drained, the ninth and the first FLAGS word dropped", status_words.size() - index);
    index = status_words.size();
    push(header(OP_FLAGS, 0, 0));
    wait_sent(40);
    if (status_words.size() - index != 1)
      fail($sformatf("%0d words after the second FLAGS, expected 1", status_words.size() - index));
    else if (status_words[index] != 32'h50000003)
      fail($sformatf("second FLAGS word %08h, expected 50000003 (status and position-error overflow)",
                     status_words[index]));
    else
      $display("FLAGS second FLAGS word %08h in cycle %0d", status_words[index], status_cycles[index]);
    verdict();
  endtask

  // restart: a stop of run at the second pair of runs 1 to 3, then a run with no stop
  task automatic run_restart();
    bit [31:0] map [$];
    bit [63:0] zeros [$];
    int header_at, shown;
    longint stop_from [int];
    longint start, mark, end_from;
    test_name = "restart";
    cycle_limit = 20000;
    reset_engine();
    model_start();
    freq = 131072;
    wedge_length = 200;
    num_wedges = 4;
    start_spiral = 0;

    // crossings without pos_valid or time_valid leave acc and tf_reg alone
    config_write(FREQ, freq);
    config_write(WEDGE_LEN, wedge_length);
    config_write(NUM_WEDGES, num_wedges);
    config_write(START_SPIRAL, start_spiral);
    config_write(THRESH, 1);
    config_write(SYNC_MARK, 16'hffff);
    push(header(OP_GAIN_LOAD, 0, 1));
    push(32'd0);
    repeat (4) zeros.push_back(64'd0);
    wide_load(OP_STATE_LOAD, 0, zeros);
    wide_load(OP_RRO_LOAD, 0, zeros);
    for (int i = 0; i < 64; i++)
      map.push_back(i % 2 == 0 ? map_entry(first_start_offset, first_length)
                               : map_entry(second_start_offset, second_length));
    map_load(0, map);
    wait_sent();

    stop_offset[1] = 1;
    stop_label[1] = "run 0 in R+1 to R+4";
    stop_offset[2] = 7;
    stop_label[2] = "run 0 in R+7 to R+10, after both decisions";
    stop_offset[3] = 6;
    stop_label[3] = "run 0 in R+6 to R+9, at the second decision";

    status_on = 1'b1;
    config_write(CTRL, 1, 0, "run");
    wait (runs == 1);
    step(2);
    header_at = int'(rise_cycle - taken_at["run"]);
    $display("RESTART run rose in cycle %0d, %0d cycles after its CTRL header", rise_cycle, header_at);

    // the first wedge of each run places the stop at its run's second pair
    shown = 0;
    end_from = -1;
    while (end_from < 0 || model_cycle < end_from + 2) begin
      step();
      while (shown < wedges.size() && model_cycle > wedges[shown].start + 1) begin
        wedge_t started;
        started = wedges[shown];
        $display("RESTART wedge %0d starts in cycle %0d (run %0d, wedge start %0d of the run)", started.wedge,
                 started.start, started.run, started.in_run);
        if (started.in_run == 0 && stop_offset.exists(started.run) && !stop_from.exists(started.run)) begin
          predict(start, mark);
          stop_from[started.run] = start + 1 + stop_offset[started.run];
          config_write(CTRL, 0, stop_from[started.run] - header_at);
          config_write(CTRL, 1, stop_from[started.run] - header_at);
        end
        if (started.run == 4 && started.in_run == 2 && end_from < 0) begin
          end_from = started.start + 100;
          config_write(CTRL, 0, end_from - header_at);
        end
        shown++;
      end
    end
    step(200);

    // every stop as planned, 4 cycles at its offset from the map read
    foreach (stop_from[run]) begin
      longint from;
      from = stop_from[run];
      if (!run_at(from - 1) || run_at(from) || run_at(from + 1) || run_at(from + 2) || run_at(from + 3)
          || !run_at(from + 4))
        fail($sformatf("stimulus: in run %0d, run was not 0 in exactly cycles %0d to %0d", run, from, from + 3));
      else
        $display("RESTART stop of run %0d: run 0 in cycles %0d to %0d", run, from, from + 3);
    end

    foreach (spirals[i]) begin
      $display("RESTART spiral %0d wedge %0d, read in cycle %0d, window end %0d: %s, %s (%s)", spirals[i].spiral,
               spirals[i].wedge, spirals[i].read, spirals[i].window_end,
               spirals[i].reported ? "reported" : "dropped", spirals[i].seen ? "word seen" : "no word",
               spirals[i].label);
      if (spirals[i].reported && !spirals[i].seen)
        fail($sformatf("no CROSSING word for spiral %0d, wedge %0d, read in cycle %0d (%s)", spirals[i].spiral,
                       spirals[i].wedge, spirals[i].read, spirals[i].label));
    end

    // the cases that the run must contain
    begin
      int dropped, after_stop, kept_after_decisions, second_only;
      foreach (spirals[i]) begin
        if (spirals[i].run == 1 && spirals[i].in_run == 1 && !spirals[i].reported) dropped++;
        if (spirals[i].run > 1 && spirals[i].in_run == 0 && spirals[i].reported) after_stop++;
        if (spirals[i].run == 2 && spirals[i].in_run == 1 && spirals[i].reported) kept_after_decisions++;
        if (spirals[i].run == 3 && spirals[i].in_run == 1 && spirals[i].reported == (spirals[i].order == 0))
          second_only++;
      end
      $display("RESTART cases: %0d of 2 spirals dropped by the stop in R+1 to R+4, %0d of 6 reported after a stop, %0d of 2 reported with the stop after the decisions, %0d of 2 as expected with the stop at the second decision",
               dropped, after_stop, kept_after_decisions, second_only);
      if (spirals.size() != 18 || dropped != 2 || after_stop != 6 || kept_after_decisions != 2 || second_only != 2)
        fail($sformatf("stimulus: %0d spirals read and not every case reached", spirals.size()));
    end
    verdict();
  endtask

  initial begin
    string name;
    stated_start = -1;
    if (!$value$plusargs("test=%s", name)) name = "";
    test_name = name;
    case (name)
      "prefetch_a": run_prefetch_a();
      "prefetch_b": run_prefetch_b();
      "flags_drop": run_flags_drop();
      "restart": run_restart();
      default: begin
        test_name = name == "" ? "none" : name;
        fail("unknown test, give +test=prefetch_a, prefetch_b, flags_drop or restart");
        verdict();
      end
    endcase
  end

endmodule
