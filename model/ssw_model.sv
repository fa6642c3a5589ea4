`timescale 1ns/1ps

package ssw_model_pkg;

  localparam int MEM_MAP_EVEN = 0;
  localparam int MEM_MAP_ODD = 1;
  localparam int MEM_STATE = 2;
  localparam int MEM_RRO = 3;
  localparam int MEM_GAIN = 4;
  localparam int MEM_PAT0 = 5;
  localparam int MEM_PAT1 = 6;

  localparam int MIN_SPACING = 12;
  localparam int TRUNCATE_CYCLES = 256;
  localparam int CHANNELS = 4;

  typedef struct {
    bit rst_n;
    bit test_mode;
    bit [47:0] smp_data;
    bit smp_valid;
    bit [15:0] act_data;
    bit act_valid;
    bit [31:0] cmd_data;
    bit cmd_valid;
    bit cmd_ready;
    bit [15:0] pes_data;
    bit pes_valid;
    bit pes_ready;
    bit [31:0] sts_data;
    bit sts_valid;
    bit sts_ready;
    bit [7:0] wr_nrz;
    bit wr_gate;
    bit [6:0] wr_phase;
    bit bist_en;
    bit [2:0] bist_sel;
    bit [9:0] bist_addr;
    bit bist_wen;
    bit bist_ren;
    bit [7:0] bist_pattern;
    bit bist_fail;
  } pins_t;

  typedef struct {
    int channel;
    int spiral;
    int wedge;
    int zone;
    int len;
    longint first;
    longint last;
    longint wedge_start;
    longint esum;
    longint lsum;
    bit [15:0] signs;
    bit matched;
    int t_meas;
  } window_t;

  typedef struct {
    longint last;
    int channel;
    int spiral;
    int wedge;
    int zone;
    bit pos_valid;
    bit time_valid;
    longint diff;
    int t_meas;
    int read_wedge;
    bit [31:0] gain_word;
    bit [63:0] state_word;
    bit [63:0] rro_word;
    longint ip;
    longint it;
    longint corr;
    longint tf2;
    bit [63:0] state_new;
    bit [63:0] rro_new;
  } crossing_t;

  typedef struct {
    bit [31:0] word;
    longint cycle;
    bit maybe;
  } status_t;

  typedef struct {
    bit [15:0] word;
    longint cycle;
  } pes_entry_t;

  typedef struct {
    bit [31:0] word;
    longint cycle;
  } cmd_entry_t;

  function automatic longint sx(longint value, int bits);
    longint modulus;
    modulus = longint'(1) << bits;
    value = value & (modulus - 1);
    if (value >= (modulus >>> 1)) value = value - modulus;
    return value;
  endfunction

  function automatic longint sat16(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  function automatic int magnitude(bit [47:0] beat);
    int x [8];
    int in_phase;
    int quadrature;
    int bigger;
    int smaller;
    for (int i = 0; i < 8; i++) x[i] = int'(sx(longint'(beat[6*i +: 6]), 6));
    in_phase = x[0] - x[2] + x[4] - x[6];
    quadrature = x[1] - x[3] + x[5] - x[7];
    if (in_phase < 0) in_phase = -in_phase;
    if (quadrature < 0) quadrature = -quadrature;
    bigger = (in_phase > quadrature) ? in_phase : quadrature;
    smaller = (in_phase > quadrature) ? quadrature : in_phase;
    if (2 * smaller <= bigger) return bigger + (smaller >> 3) + (smaller >> 4);
    return (bigger >> 1) + (bigger >> 2) + (smaller >> 1) + (smaller >> 3) + (smaller >> 4);
  endfunction

  // RESTART_RULE drops a spiral when run falls between its pair's map read
  // and its decision. Cleared, it models a scheduler without the run term at
  // the pair valid.
  class ssw_model #(int SPIRAL_BITS = 10, int WEDGE_BITS = 9, int PITCH_BITS = 13,
                    int SPIRALS = 1 << SPIRAL_BITS, int WEDGES = 1 << WEDGE_BITS, bit RESTART_RULE = 1);
    int errors;
    int hazards;
    int verbose;
    int cov [string];

    bit [63:0] mem [7][(SPIRALS / 2 > WEDGES) ? SPIRALS / 2 : WEDGES];
    bit known [7][(SPIRALS / 2 > WEDGES) ? SPIRALS / 2 : WEDGES];
    longint loaded_at [7][(SPIRALS / 2 > WEDGES) ? SPIRALS / 2 : WEDGES];
    int mem_words [7];
    int mem_width [7];

    bit [31:0] cfg_freq;
    int cfg_wedge_len;
    int cfg_num_wedges;
    int cfg_start_spiral;
    longint cfg_thresh;
    bit [15:0] cfg_sync_mark;
    int cfg_pitch;
    int cfg_ashift;
    int cfg_lshift;
    bit cfg_learn;
    bit cfg_run;

    bit run;
    bit run_q;
    bit pending_rise;
    bit pending_fall;
    longint pending_since;

    longint acc;
    int timer;
    int wedge_reg;
    bit first_start;
    longint tf_reg;
    bit [6:0] phase_out;
    longint mark_q_at;
    longint start_q_at;
    int start_q_wedge;
    longint run_rise_cycle;
    longint run_fall_cycle;
    bit next_edge_valid;
    bit next_edge_rise;

    bit active;
    int pat_len [2];
    bit swap_pending;
    longint swap_accept;
    int latched_len;
    bit latched_buf;
    longint run_first;
    int run_len;
    bit run_buf;
    longint next_first;
    int next_len;
    bit next_buf;
    bit next_valid;

    int spiral;
    window_t windows [$];
    window_t recent [$];
    longint busy_until [8];

    // map pair between its read and its decisions
    bit pair_in_flight;
    longint pair_read;
    longint pair_wedge_start;
    int pair_wedge;
    int pair_spiral;
    bit pair_run;

    crossing_t crossings [$];
    int prev_wedge;
    longint actuator_sum;
    bit act_q_valid;
    bit [15:0] act_q_data;

    pes_entry_t pes_expect [$];
    int pes_held;
    bit pes_overflow;
    status_t sts_expect [4][$];
    status_t sts_offer [4][$];
    int sts_held;
    int sts_overflow;

    cmd_entry_t cmd_queue [$];
    bit in_packet;
    int packet_op;
    int packet_addr;
    int packet_count;
    int packet_index;
    bit [31:0] packet_header;
    bit [31:0] low_word;
    longint last_accept;
    longint load_log [$];

    bit bist_en_q;
    bit bist_fail_reg;
    bit bist_en_hist [2];
    bit mismatch_at [longint];

    bit in_reset;
    longint reset_fall;
    longint reset_rise;
    longint now;
    bit started;

    window_t armed_log [$];
    status_t skipped_log [$];
    longint wedge_log [$];
    int wedge_index_log [$];
    longint mark_log [$];
    crossing_t crossing_log [$];
    longint last_wedge_start;
    longint last_mark;
    int wedges_seen;
    int crossings_done;
    int peak_in_flight;

    function new();
      mem_words = '{SPIRALS / 2, SPIRALS / 2, WEDGES, WEDGES, 256, 256, 256};
      mem_width = '{32, 32, 64, 64, 32, 64, 64};
      errors = 0;
      hazards = 0;
      verbose = 0;
      for (int m = 0; m < 7; m++) begin
        for (int a = 0; a < mem_words[m]; a++) begin
          mem[m][a] = '0;
          known[m][a] = 0;
          loaded_at[m][a] = -1000000;
        end
      end
      in_reset = 1;
      reset_fall = 0;
      reset_rise = -1;
      started = 0;
      clear_state();
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 40) $display("MISMATCH cycle %0d: %s", now, message);
    endfunction

    function void hazard(string message);
      hazards++;
      errors++;
      if (hazards <= 20) $display("STIMULUS HAZARD cycle %0d: %s", now, message);
    endfunction

    function void count(string name);
      if (cov.exists(name)) cov[name]++;
      else cov[name] = 1;
    endfunction

    function int coverage(string name);
      return cov.exists(name) ? cov[name] : 0;
    endfunction

    function void clear_state();
      cfg_freq = 0;
      cfg_wedge_len = 0;
      cfg_num_wedges = 0;
      cfg_start_spiral = 0;
      cfg_thresh = 0;
      cfg_sync_mark = 0;
      cfg_pitch = 0;
      cfg_ashift = 0;
      cfg_lshift = 0;
      cfg_learn = 0;
      cfg_run = 0;
      run = 0;
      run_q = 0;
      pending_rise = 0;
      pending_fall = 0;
      acc = 0;
      timer = 0;
      wedge_reg = 0;
      first_start = 0;
      tf_reg = 0;
      phase_out = 0;
      mark_q_at = -1;
      start_q_at = -1;
      active = 0;
      pat_len = '{0, 0};
      swap_pending = 0;
      latched_len = 0;
      latched_buf = 0;
      run_first = -1;
      run_len = 0;
      run_buf = 0;
      next_valid = 0;
      spiral = 0;
      windows.delete();
      recent.delete();
      for (int i = 0; i < 8; i++) busy_until[i] = -1000000;
      crossings.delete();
      prev_wedge = 0;
      actuator_sum = 0;
      act_q_valid = 0;
      act_q_data = 0;
      pes_expect.delete();
      pes_held = 0;
      pes_overflow = 0;
      for (int s = 0; s < 4; s++) begin
        sts_expect[s].delete();
        sts_offer[s].delete();
      end
      sts_held = 0;
      sts_overflow = 0;
      cmd_queue.delete();
      in_packet = 0;
      load_log.delete();
      bist_en_q = 0;
      bist_fail_reg = 0;
      bist_en_hist = '{0, 0};
      mismatch_at.delete();
      next_edge_valid = 0;
      pair_in_flight = 0;
    endfunction

    // memory access

    function bit [63:0] read_mem(int m, int address, string user);
      if (!known[m][address]) hazard($sformatf("%s reads memory %0d word %0d, which holds no known value", user, m, address));
      if (now - loaded_at[m][address] < 32 && now >= loaded_at[m][address])
        hazard($sformatf("%s reads memory %0d word %0d %0d cycles after its load", user, m, address, now - loaded_at[m][address]));
      return mem[m][address];
    endfunction

    function void write_mem(int m, int address, bit [63:0] value, bit is_load);
      if (mem_width[m] == 32) value[63:32] = '0;
      mem[m][address] = value;
      known[m][address] = 1;
      if (is_load) loaded_at[m][address] = now;
    endfunction

    function bit [63:0] map_entry(int index, string user);
      return read_mem(index[0] ? MEM_MAP_ODD : MEM_MAP_EVEN, index >> 1, user);
    endfunction

    // status and position-error streams

    function void produce_status(int source, bit [31:0] word);
      status_t entry;
      entry.word = word;
      entry.cycle = now;
      entry.maybe = 0;
      if (source == 1) skipped_log.push_back(entry);
      sts_offer[source].push_back(entry);
      if (status_unresolved() >= 13) sts_overflow = 1;
    endfunction

    function int status_unresolved();
      int total;
      total = 0;
      for (int s = 0; s < 4; s++) total += sts_expect[s].size() + sts_offer[s].size();
      return total;
    endfunction

    function void offer_status();
      for (int s = 0; s < 4; s++) begin
        if (sts_offer[s].size() != 0) begin
          status_t entry;
          entry = sts_offer[s].pop_front();
          if (sts_held >= 6) entry.maybe = 1;
          if (sts_held >= 8) begin
            if (sts_overflow == 0) sts_overflow = 2;
            // a dropped FLAGS word leaves set the flags that it carried
            if (s == 3 && entry.word[31:28] == 4'h5 && entry.word[0]) pes_overflow = 1;
          end else begin
            sts_held++;
          end
          sts_expect[s].push_back(entry);
          return;
        end
      end
    endfunction

    function void push_pes(bit [15:0] word);
      pes_entry_t entry;
      if (pes_held >= 16) begin
        pes_overflow = 1;
        count("pes_dropped");
        return;
      end
      entry.word = word;
      entry.cycle = now;
      pes_expect.push_back(entry);
      pes_held++;
    endfunction

    function void check_pes(bit [15:0] word);
      pes_entry_t entry;
      if (pes_expect.size() == 0) begin
        fail($sformatf("position-error word %h sent, none expected", word));
        return;
      end
      entry = pes_expect.pop_front();
      if (entry.word != word) fail($sformatf("position-error word %h, expected %h (pushed in cycle %0d)", word, entry.word, entry.cycle));
      if (now < entry.cycle + 2) fail($sformatf("position-error word %h left %0d cycles after its push", word, now - entry.cycle));
      count("pes_words");
    endfunction

    function int status_source(bit [31:0] word);
      case (word[31:28])
        4'h1: return 0;
        4'h2: return 1;
        4'h3: return 2;
        4'h4, 4'h5: return 3;
        default: return -1;
      endcase
    endfunction

    function bit status_match(bit [31:0] seen, bit [31:0] expected);
      bit [31:0] mask;
      mask = '1;
      if (expected[31:28] == 4'h5) begin
        if (expected[3]) mask[1] = 0;
        if (expected[2]) mask[0] = 0;
        expected[3:2] = 2'b00;
      end
      return ((seen ^ expected) & mask) == 0;
    endfunction

    function void check_status(bit [31:0] word);
      int source;
      int found;
      source = status_source(word);
      if (source < 0) begin
        fail($sformatf("status word %h has no valid kind", word));
        return;
      end
      found = -1;
      for (int i = 0; i < sts_expect[source].size(); i++) begin
        if (status_match(word, sts_expect[source][i].word)) begin
          found = i;
          break;
        end
        if (!sts_expect[source][i].maybe) break;
      end
      if (found < 0) begin
        if (sts_expect[source].size() == 0) fail($sformatf("status word %h sent, none expected from its source", word));
        else fail($sformatf("status word %h, expected %h", word, sts_expect[source][0].word));
        return;
      end
      if (now < sts_expect[source][found].cycle + 1)
        fail($sformatf("status word %h left before it was produced", word));
      for (int i = 0; i <= found; i++) void'(sts_expect[source].pop_front());
      status_checked(word);
    endfunction

    // command unit

    function bit state_busy();
      foreach (crossings[i]) begin
        if (now >= crossings[i].last + 6 && now <= crossings[i].last + 15) return 1;
      end
      return 0;
    endfunction

    function void command_error(int code, bit [31:0] header);
      produce_status(3, {4'h4, 4'(code), 8'h00, header[31:16]});
      count($sformatf("cmd_error_%0d", code));
    endfunction

    function int header_check(bit [31:0] header);
      int op;
      int address;
      int words;
      op = header[31:28];
      address = header[27:16];
      words = header[15:0];
      case (op)
        0, 8, 9: return (address == 0 && words == 0) ? 0 : 2;
        1: return (address[11:8] == 0 && words >= 1) ? 0 : 2;
        2: begin
          if (address >= SPIRALS || words < 1) return 2;
          return (address + words <= SPIRALS) ? 0 : 3;
        end
        3: begin
          if (address[11:8] != 0 || words < 1) return 2;
          return (address + words <= 256) ? 0 : 3;
        end
        4, 5: begin
          if (address >= WEDGES || words < 2 || words[0]) return 2;
          return (address + words / 2 <= WEDGES) ? 0 : 3;
        end
        6: begin
          if (address[11:8] != 0 || words < 2 || words[0]) return 2;
          return (address + words / 2 <= 256) ? 0 : 3;
        end
        7: return (address >= 1 && address <= 2048 && words == 0) ? 0 : 2;
        default: return 1;
      endcase
    endfunction

    function bit word_blocked(bit [31:0] word);
      if (!in_packet) begin
        int op;
        op = word[31:28];
        if ((op == 6 || op == 7 || op == 8) && swap_pending) return 1;
        return 0;
      end
      if ((packet_op == 4 || packet_op == 5) && packet_index[0] && state_busy()) begin
        count("state_load_deferred");
        return 1;
      end
      return 0;
    endfunction

    function void config_write(int address, bit [31:0] data);
      case (address)
        8'h00: begin
          cfg_learn = data[1];
          // with a stop and a restart back to back, the second edge waits
          // until the first has shown on the phase code
          if (RESTART_RULE && data[0] != cfg_run && (pending_rise || pending_fall)) begin
            if (next_edge_valid) hazard("third run change before the first reached the phase code");
            next_edge_valid = 1;
            next_edge_rise = data[0];
            cfg_run = data[0];
            return;
          end
          if (data[0] && !cfg_run) begin
            pending_rise = 1;
            pending_fall = 0;
            pending_since = now;
          end
          if (!data[0] && cfg_run) begin
            pending_fall = 1;
            pending_rise = 0;
            pending_since = now;
          end
          cfg_run = data[0];
        end
        8'h01: cfg_freq = data[22:0];
        8'h02: cfg_wedge_len = data[15:0];
        8'h03: cfg_num_wedges = data & ((2 << WEDGE_BITS) - 1);
        8'h04: cfg_start_spiral = data & (SPIRALS - 1);
        8'h05: cfg_thresh = data[21:0];
        8'h06: cfg_sync_mark = data[15:0];
        8'h07: cfg_pitch = data & ((1 << PITCH_BITS) - 1);
        8'h08: begin
          cfg_ashift = data[3:0];
          cfg_lshift = data[7:4];
        end
        default: ;
      endcase
    endfunction

    function void load_write(int m, int address, bit [63:0] value, bit unknown_only);
      if (unknown_only) begin
        known[m][address] = 0;
        return;
      end
      write_mem(m, address, value, 1);
      while (load_log.size() >= 3 && now - load_log[0] > 64) begin
        void'(load_log.pop_front());
        void'(load_log.pop_front());
        void'(load_log.pop_front());
      end
      load_log.push_back(now);
      load_log.push_back(m);
      load_log.push_back(address);
    endfunction

    function void execute_word(bit [31:0] word, bit unknown_only);
      if (verbose) $display("model cycle %0d: command word %h%s", now, word, in_packet ? "" : " (header)");
      if (!in_packet) begin
        int code;
        code = header_check(word);
        if (code != 0) begin
          if (!unknown_only) command_error(code, word);
          return;
        end
        packet_op = word[31:28];
        packet_addr = word[27:16];
        packet_count = word[15:0];
        packet_index = 0;
        packet_header = word;
        if (unknown_only) begin
          if (packet_op >= 1 && packet_op <= 6) in_packet = 1;
          return;
        end
        case (packet_op)
          0: count("cmd_nop");
          7: begin
            pat_len[!active] = packet_addr;
            count("cmd_pat_len");
          end
          8: begin
            count("cmd_swap");
            if (!run && !pending_rise) begin
              active = !active;
              produce_status(2, {4'h3, 27'b0, active});
              count("swap_at_once");
            end else begin
              swap_pending = 1;
              swap_accept = now;
            end
          end
          9: begin
            produce_status(3, {4'h5, 24'b0, sts_overflow == 2, 1'b0, sts_overflow != 0, pes_overflow});
            if (sts_overflow != 2) count($sformatf("flags_%0d", {sts_overflow != 0, pes_overflow}));
            sts_overflow = 0;
            pes_overflow = 0;
            count("cmd_flags");
          end
          default: in_packet = 1;
        endcase
        return;
      end

      case (packet_op)
        1: begin
          if (!unknown_only) config_write((packet_addr + packet_index) & 8'hFF, word);
        end
        2: begin
          int index;
          index = packet_addr + packet_index;
          load_write(index[0] ? MEM_MAP_ODD : MEM_MAP_EVEN, index >> 1, {32'b0, word}, unknown_only);
        end
        3: load_write(MEM_GAIN, packet_addr + packet_index, {32'b0, word}, unknown_only);
        4, 5, 6: begin
          if (!packet_index[0]) begin
            low_word = word;
          end else begin
            int m;
            m = (packet_op == 4) ? MEM_STATE : (packet_op == 5) ? MEM_RRO : (active ? MEM_PAT0 : MEM_PAT1);
            if (packet_op == 6 && unknown_only) begin
              known[MEM_PAT0][packet_addr + packet_index / 2] = 0;
              known[MEM_PAT1][packet_addr + packet_index / 2] = 0;
            end else begin
              load_write(m, packet_addr + packet_index / 2, {word, low_word}, unknown_only);
            end
          end
        end
        default: ;
      endcase
      packet_index++;
      if (packet_index == packet_count) in_packet = 0;
    endfunction

    function void run_parser();
      while (cmd_queue.size() != 0) begin
        if (word_blocked(cmd_queue[0].word)) begin
          count("cmd_blocked_cycles");
          return;
        end
        execute_word(cmd_queue[0].word, 0);
        void'(cmd_queue.pop_front());
        last_accept = now;
      end
      if (in_packet && now - last_accept >= TRUNCATE_CYCLES) begin
        command_error(4, packet_header);
        in_packet = 0;
      end
    endfunction

    function void accept_word(bit [31:0] word);
      cmd_entry_t entry;
      if (in_packet && cmd_queue.size() == 0 && now - last_accept >= TRUNCATE_CYCLES - 8 && now - last_accept <= TRUNCATE_CYCLES + 8)
        hazard("command word sent close to the truncation time");
      entry.word = word;
      entry.cycle = now;
      cmd_queue.push_back(entry);
      last_accept = now;
      count("cmd_words");
    endfunction

    // reset

    function void start_reset();
      int count_words;
      foreach (crossings[i]) begin
        known[MEM_STATE][crossings[i].wedge] = 0;
        known[MEM_RRO][crossings[i].wedge] = 0;
      end
      for (int i = 0; i + 2 < load_log.size(); i += 3) begin
        if (now - load_log[i] < 64) known[int'(load_log[i+1])][int'(load_log[i+2])] = 0;
      end
      while (cmd_queue.size() != 0) begin
        execute_word(cmd_queue[0].word, 1);
        void'(cmd_queue.pop_front());
      end
      clear_state();
      count("resets");
    endfunction

    // scheduler

    function bit channel_idle(int channel, longint at);
      return busy_until[channel] < at;
    endfunction

    function int pick_channel(longint at);
      for (int i = 0; i < CHANNELS; i++) if (channel_idle(i, at)) return i;
      return -1;
    endfunction

    function void arm(int index, longint wedge_start, int wedge);
      bit [63:0] entry;
      int start;
      int len;
      int zone;
      longint last;
      int early;
      int late;
      bit spaced;
      window_t window;
      entry = map_entry(index, "scheduler");
      start = entry[31:18];
      len = entry[17:10];
      zone = entry[7:0];
      if (len == 0) begin
        count("map_empty");
        return;
      end
      if (start < 16) start = 16;
      last = wedge_start + start + len - 1;
      spaced = 1;
      foreach (recent[i]) begin
        longint gap;
        gap = last - recent[i].last;
        if (gap < 0) gap = -gap;
        if (gap < MIN_SPACING) spaced = 0;
      end
      if (!spaced) begin
        produce_status(1, {4'h2, 1'b1, 1'b0, 26'(index_fields(index, wedge))});
        count("skip_spacing");
        return;
      end
      early = pick_channel(wedge_start + 1);
      late = pick_channel(wedge_start + 12);
      if (early != late) hazard($sformatf("channel choice for spiral %0d depends on the arming cycle", index));
      if (late < 0) begin
        produce_status(1, {4'h2, 1'b0, 1'b0, 26'(index_fields(index, wedge))});
        count("skip_channel");
        return;
      end
      window.channel = late;
      window.spiral = index;
      window.wedge = wedge;
      window.zone = zone;
      window.len = len;
      window.first = wedge_start + start;
      window.last = last;
      window.wedge_start = wedge_start;
      window.esum = 0;
      window.lsum = 0;
      window.signs = 0;
      window.matched = 0;
      window.t_meas = 0;
      busy_until[late] = last + 6;
      windows.push_back(window);
      recent.push_back(window);
      armed_log.push_back(window);
      count($sformatf("armed_channel_%0d", late));
    endfunction

    function void wedge_start_event(longint wedge_start, int wedge);
      int first_index;
      while (recent.size() != 0 && recent[0].last < wedge_start - 40) void'(recent.pop_front());
      first_index = spiral;
      arm(first_index, wedge_start, wedge);
      arm((first_index + 1) % 1024, wedge_start, wedge);
      spiral = (spiral + 2) % 1024;
    endfunction

    // The released head-skew patch takes wedge_start_event as context, modulus
    // included, so a map of another size walks its pairs here.
    function void wide_start_event(longint wedge_start, int wedge);
      int first_index;
      while (recent.size() != 0 && recent[0].last < wedge_start - 40) void'(recent.pop_front());
      first_index = spiral;
      arm(first_index, wedge_start, wedge);
      arm((first_index + 1) % SPIRALS, wedge_start, wedge);
      spiral = (spiral + 2) % SPIRALS;
    endfunction

    // spiral and wedge fields of the CROSSING and SKIPPED words
    function bit [25:0] index_fields(int index, int wedge);
      return (26'(index) << (26 - SPIRAL_BITS)) | (26'(wedge) << (26 - SPIRAL_BITS - WEDGE_BITS));
    endfunction

    // indices of the CROSSING and SKIPPED words matched so far
    bit spirals_checked [int];
    bit wedges_checked [int];

    function void status_checked(bit [31:0] word);
      count($sformatf("status_kind_%0d", word[31:28]));
      if (word[31:28] == 4'h1 || word[31:28] == 4'h2) begin
        spirals_checked[int'(word[25:0] >> (26 - SPIRAL_BITS)) % SPIRALS] = 1;
        wedges_checked[int'(word[25:0] >> (26 - SPIRAL_BITS - WEDGE_BITS)) % WEDGES] = 1;
      end
    endfunction

    // restart rule: the pair read in R has its first spiral decided in R+5
    // and its second in R+6
    function void read_pair(longint wedge_start, int wedge);
      if (!run) begin
        count("read_without_run");
        return;
      end
      pair_in_flight = 1;
      pair_read = now;
      pair_wedge_start = wedge_start;
      pair_wedge = wedge;
      pair_spiral = spiral;
      pair_run = 1;
      spiral = (spiral + 2) % SPIRALS;
    endfunction

    function void decide_pair();
      int current;
      if (!pair_in_flight || now == pair_read) return;
      pair_run = pair_run & run;
      if (now == pair_read + 5 && !pair_run) begin
        pair_in_flight = 0;
        count("restart_pair_dropped");
        return;
      end
      if (now != pair_read + 6) return;
      pair_in_flight = 0;

      // The start event takes its index from spiral, which has moved on since
      // the read or been reloaded by a restart, so the pair's index stands in.
      current = spiral;
      spiral = pair_spiral;
      if (pair_run) begin
        if (SPIRALS == 1024) wedge_start_event(pair_wedge_start, pair_wedge);
        else wide_start_event(pair_wedge_start, pair_wedge);
      end else begin
        while (recent.size() != 0 && recent[0].last < pair_wedge_start - 40) void'(recent.pop_front());
        arm(pair_spiral, pair_wedge_start, pair_wedge);
        count("restart_second_dropped");
      end
      spiral = current;
    endfunction

    // demodulator

    function void demodulate(pins_t p);
      for (int w = 0; w < windows.size(); w++) begin
        if (now >= windows[w].first && now <= windows[w].last) begin
          bit [47:0] beat;
          int k;
          int m;
          beat = p.smp_valid ? p.smp_data : 48'b0;
          k = now - windows[w].first;
          m = magnitude(beat);
          if (k < windows[w].len / 2) windows[w].esum += m;
          else windows[w].lsum += m;
          for (int i = 0; i < 8; i++) begin
            int n;
            n = 8 * k + i;
            windows[w].signs = {windows[w].signs[14:0], beat[6*i+5]};
            if (n >= 15 && !windows[w].matched && windows[w].signs == cfg_sync_mark) begin
              windows[w].matched = 1;
              windows[w].t_meas = n;
            end
          end
        end
      end
      for (int w = windows.size() - 1; w >= 0; w--) begin
        if (now == windows[w].last) begin
          crossing_t x;
          x.last = now;
          x.channel = windows[w].channel;
          x.spiral = windows[w].spiral;
          x.wedge = windows[w].wedge;
          x.zone = windows[w].zone;
          x.pos_valid = (windows[w].esum + windows[w].lsum) >= cfg_thresh;
          x.time_valid = x.pos_valid && windows[w].matched;
          x.diff = sx(windows[w].esum - windows[w].lsum, 21);
          x.t_meas = windows[w].matched ? windows[w].t_meas : 0;
          crossings.push_back(x);
          windows.delete(w);
        end
      end
    endfunction

    // estimator

    function crossing_t estimate(crossing_t x, longint taken);
      longint p;
      longint v;
      longint tp;
      longint tf;
      longint prro;
      longint trro;
      longint kp;
      longint kv;
      longint kt;
      longint kf;
      longint p1;
      longint v1;
      longint tp1;
      longint p_meas;
      longint gp;
      longint gv;
      longint gt;
      longint gf;
      longint p2;
      longint v2;
      longint tp2;
      longint tf2;
      longint prro2;
      longint trro2;
      p = sx(x.state_word[23:0], 24);
      v = sx(x.state_word[39:24], 16);
      tp = sx(x.state_word[51:40], 12);
      tf = sx(x.state_word[63:52], 12);
      prro = sx(x.rro_word[15:0], 16);
      trro = sx(x.rro_word[31:16], 16);
      kp = x.gain_word[7:0];
      kv = x.gain_word[15:8];
      kt = x.gain_word[23:16];
      kf = x.gain_word[31:24];
      p1 = sx(p + v, 24);
      v1 = sx(v + sx(taken >>> cfg_ashift, 16), 16);
      tp1 = sx(tp + tf, 12);
      p_meas = longint'(x.spiral) * cfg_pitch + (x.diff >>> 2);
      x.ip = x.pos_valid ? sat16(p_meas - p1 - prro) : 0;
      x.it = x.time_valid ? sat16(longint'(x.t_meas) - tp1 - trro) : 0;
      gp = (kp * x.ip) >>> 8;
      gv = (kv * x.ip) >>> 8;
      gt = (kt * x.it) >>> 8;
      gf = (kf * x.it) >>> 8;
      p2 = sx(p1 + gp, 24);
      v2 = sx(v1 + gv, 16);
      tp2 = sx(tp1 + sx(gt, 12), 12);
      tf2 = sx(tf + sx(gf, 12), 12);
      if (cfg_learn) begin
        prro2 = sx(prro + (x.ip >>> cfg_lshift), 16);
        trro2 = sx(trro + (x.it >>> cfg_lshift), 16);
      end else begin
        prro2 = prro;
        trro2 = trro;
      end
      x.corr = gt;
      x.tf2 = tf2;
      x.state_new = {12'(tf2), 12'(tp2), 16'(v2), 24'(p2)};
      x.rro_new = {32'b0, 16'(trro2), 16'(prro2)};
      return x;
    endfunction

    function void crossing_events(ref longint corr_add, ref bit tf_load, ref longint tf_value, ref bit take_sum);
      for (int i = 0; i < crossings.size(); i++) begin
        longint age;
        age = now - crossings[i].last;
        if (age == 6) begin
          crossings[i].read_wedge = prev_wedge;
          prev_wedge = crossings[i].wedge;
        end
        if (age == 8) begin
          crossings[i].gain_word = 32'(read_mem(MEM_GAIN, crossings[i].zone, "estimator gain"));
          crossings[i].state_word = read_mem(MEM_STATE, crossings[i].read_wedge, "estimator state");
          crossings[i].rro_word = read_mem(MEM_RRO, crossings[i].wedge, "estimator runout");
        end
        if (age == 10) begin
          crossings[i] = estimate(crossings[i], actuator_sum);
          take_sum = 1;
        end
        if (age == 15 && crossings[i].pos_valid) push_pes(16'(crossings[i].ip));
        if (age == 16) begin
          corr_add += crossings[i].corr;
          tf_load = 1;
          tf_value = crossings[i].tf2;
          produce_status(0, {4'h1, crossings[i].pos_valid, crossings[i].time_valid,
                             26'(index_fields(crossings[i].spiral, crossings[i].wedge) | crossings[i].channel)});
          write_mem(MEM_STATE, crossings[i].wedge, crossings[i].state_new, 0);
          write_mem(MEM_RRO, crossings[i].wedge, crossings[i].rro_new, 0);
          if (!crossings[i].pos_valid) count("crossing_no_position");
          else if (!crossings[i].time_valid) count("crossing_no_timing");
          else count("crossing_full");
          if (crossings[i].ip == 32767 || crossings[i].ip == -32768) count("position_saturated");
          if (crossings[i].it == 32767) count("timing_saturated_high");
          if (crossings[i].it == -32768) count("timing_saturated_low");
          crossing_log.push_back(crossings[i]);
          crossings_done++;
        end
      end
      while (crossings.size() != 0 && now - crossings[0].last >= 16) void'(crossings.pop_front());
    endfunction

    // wedge generator output

    function bit [7:0] pattern_byte(bit buffer, int k);
      bit [63:0] word;
      int m;
      m = buffer ? MEM_PAT1 : MEM_PAT0;
      if (!known[m][k / 8]) hazard($sformatf("pattern byte %0d of buffer %0d holds no known value", k, buffer));
      word = mem[m][k / 8];
      return word[8 * (k % 8) +: 8];
    endfunction

    function void expected_write(output bit gate, output bit [7:0] nrz);
      if (next_valid && now >= next_first) begin
        run_first = next_first;
        run_len = next_len;
        run_buf = next_buf;
        next_valid = 0;
      end
      gate = 0;
      nrz = 0;
      if (run_first >= 0 && now >= run_first && now < run_first + run_len) begin
        gate = 1;
        nrz = pattern_byte(run_buf, int'(now - run_first));
      end
    endfunction

    // one clock cycle

    function void step(longint cycle, pins_t p, bit [6:0] phase_next1, bit [6:0] phase_next2);
      bit gate_expect;
      bit [7:0] nrz_expect;
      longint corr_add;
      bit tf_load;
      longint tf_value;
      bit take_sum;
      longint delta;
      longint sum;
      longint carry;
      longint acc_next;
      int timer_next;
      bit rising;
      bit pes_pop;
      bit sts_pop;
      int in_flight;

      now = cycle;

      if (!p.rst_n) begin
        if (!in_reset || reset_rise >= 0) begin
          if (!in_reset) start_reset();
          in_reset = 1;
          reset_fall = now;
          reset_rise = -1;
        end
      end else if (in_reset && reset_rise < 0) begin
        reset_rise = now;
      end

      // both resets follow the pin in test mode
      if (in_reset) begin
        if (p.cmd_ready) fail("cmd_ready high during reset");
        if (p.wr_gate) fail("wr_gate high during reset");
        if (p.pes_valid) fail("pes_valid high during reset");
        if (p.sts_valid) fail("sts_valid high during reset");
        if (p.bist_fail) fail("bist_fail high during reset");
        if (now >= reset_fall + (p.test_mode ? 0 : 3) && p.wr_nrz != 0) fail("wr_nrz not zero during reset");
        if (now >= reset_fall + (p.test_mode ? 0 : 3) && p.wr_phase != 0) fail("wr_phase not zero during reset");
        if (reset_rise >= 0 && now == reset_rise + (p.test_mode ? 0 : 4)) begin
          if (p.cmd_ready) fail("cmd_ready high in the cycle rst_n releases");
          in_reset = 0;
          started = 1;
          count("reset_release");
        end else begin
          return;
        end
      end

      // outputs of this cycle
      if (p.wr_phase != phase_out) fail($sformatf("wr_phase %0d, expected %0d", p.wr_phase, phase_out));
      expected_write(gate_expect, nrz_expect);
      if (p.wr_gate != gate_expect) fail($sformatf("wr_gate %0d, expected %0d", p.wr_gate, gate_expect));
      if (p.wr_nrz != nrz_expect) fail($sformatf("wr_nrz %h, expected %h", p.wr_nrz, nrz_expect));
      if (gate_expect) count("nrz_bytes");
      if (p.bist_fail != bist_fail_reg) fail($sformatf("bist_fail %0d, expected %0d", p.bist_fail, bist_fail_reg));
      if (p.cmd_ready && bist_en_hist[0] && bist_en_hist[1]) fail("cmd_ready high during memory test");

      pes_pop = p.pes_valid && p.pes_ready;
      sts_pop = p.sts_valid && p.sts_ready;
      if (pes_pop) check_pes(p.pes_data);
      if (sts_pop) check_status(p.sts_data);

      if (p.cmd_valid && p.cmd_ready) accept_word(p.cmd_data);

      // run edges seen on the phase code
      if (pending_rise || pending_fall) begin
        longint with_run;
        longint without_run;
        longint corr_now;
        corr_now = 0;
        foreach (crossings[i]) if (now - crossings[i].last == 16) corr_now += crossings[i].corr;
        with_run = (acc + cfg_freq + tf_reg + (corr_now <<< 8)) & 24'hFFFFFF;
        without_run = (acc + (corr_now <<< 8)) & 24'hFFFFFF;
        if (pending_rise && phase_next2 == with_run[23:17] && phase_next2 != without_run[23:17]) begin
          run = 1;
          pending_rise = 0;
          run_rise_cycle = now;
          spiral = cfg_start_spiral;
          count("run_rise");
        end
        if (pending_fall && phase_next2 == without_run[23:17] && phase_next2 != with_run[23:17]) begin
          run = 0;
          pending_fall = 0;
          run_fall_cycle = now;
          count("run_fall");
          if (swap_pending) begin
            swap_pending = 0;
            active = !active;
            produce_status(2, {4'h3, 27'b0, active});
            count("swap_on_stop");
          end
        end
        if ((pending_rise || pending_fall) && now - pending_since > 4000) begin
          fail("run change never reached the phase code");
          pending_rise = 0;
          pending_fall = 0;
        end
      end
      if (next_edge_valid && !pending_rise && !pending_fall) begin
        pending_rise = next_edge_rise;
        pending_fall = !next_edge_rise;
        pending_since = now;
        next_edge_valid = 0;
      end

      // wedge generator and scheduler events
      if (mark_q_at == now) begin
        if (swap_pending) begin
          if (now - swap_accept < 24) hazard("swap command sent just before a prefetch mark");
          swap_pending = 0;
          active = !active;
          produce_status(2, {4'h3, 27'b0, active});
          count("swap_at_mark");
        end
        latched_len = pat_len[active];
        latched_buf = active;
        mark_log.push_back(now);
        last_mark = now;
      end
      if (start_q_at == now) begin
        next_first = now + 3;
        next_len = latched_len;
        next_buf = latched_buf;
        next_valid = 1;
        wedge_log.push_back(now - 1);
        wedge_index_log.push_back(start_q_wedge);
        last_wedge_start = now - 1;
        wedges_seen++;
        if (latched_len == 0) count("wedge_without_pattern");
        if (RESTART_RULE) read_pair(now - 1, start_q_wedge);
        else if (SPIRALS == 1024) wedge_start_event(now - 1, start_q_wedge);
        else wide_start_event(now - 1, start_q_wedge);
      end
      if (RESTART_RULE) decide_pair();

      demodulate(p);

      in_flight = windows.size();
      if (in_flight > peak_in_flight) peak_in_flight = in_flight;

      corr_add = 0;
      tf_load = 0;
      tf_value = 0;
      take_sum = 0;
      crossing_events(corr_add, tf_load, tf_value, take_sum);

      // phase accumulator and wedge timer
      delta = (run ? longint'(cfg_freq) + tf_reg : 0) + (corr_add <<< 8);
      sum = acc + delta;
      acc_next = sum & 24'hFFFFFF;
      carry = (sum - acc_next) >>> 24;
      rising = run && !run_q;
      timer_next = timer;
      if (rising) begin
        timer_next = 0;
        first_start = 1;
      end else if (run) begin
        timer_next = timer + 1 + int'(carry);
        if (timer_next >= cfg_wedge_len) begin
          timer_next = timer_next - cfg_wedge_len;
          if (first_start) wedge_reg = 0;
          else wedge_reg = (wedge_reg + 1 == cfg_num_wedges) ? 0 : wedge_reg + 1;
          first_start = 0;
          start_q_at = now + 2;
          start_q_wedge = wedge_reg;
        end else if (timer < cfg_wedge_len - 16 && timer_next >= cfg_wedge_len - 16) begin
          mark_q_at = now + 1;
        end
      end
      phase_out = acc[23:17];
      acc = acc_next;
      timer = timer_next;
      run_q = run;
      if (tf_load) tf_reg = tf_value;

      // actuator sum
      begin
        longint word;
        word = act_q_valid ? sx(act_q_data, 16) : 0;
        actuator_sum = take_sum ? sx(word, 24) : sx(actuator_sum + word, 24);
        act_q_valid = p.act_valid;
        act_q_data = p.act_data;
      end

      run_parser();

      offer_status();
      if (pes_pop) pes_held--;
      if (sts_pop && sts_held > 0) sts_held--;

      // memory test
      bist_fail_reg = bist_en_q ? (bist_fail_reg | (mismatch_at.exists(now) ? mismatch_at[now] : 1'b0)) : 1'b0;
      if (mismatch_at.exists(now)) mismatch_at.delete(now);
      bist_en_q = p.bist_en;
      bist_en_hist[1] = bist_en_hist[0];
      bist_en_hist[0] = p.bist_en;
      if (p.bist_en && p.bist_sel != 7 && (p.bist_wen || p.bist_ren)) begin
        int m;
        int address;
        bit [63:0] pattern;
        m = p.bist_sel;
        address = p.bist_addr % mem_words[m];
        pattern = {8{p.bist_pattern}};
        if (mem_width[m] == 32) pattern[63:32] = '0;
        if (p.bist_wen) begin
          write_mem(m, address, pattern, 0);
          count("bist_writes");
        end
        if (p.bist_ren) begin
          if (!known[m][address]) hazard($sformatf("memory test reads memory %0d word %0d, which holds no known value", m, address));
          mismatch_at[now + 4] = (mem[m][address] != pattern);
          count("bist_reads");
          if (mem[m][address] != pattern) count("bist_mismatches");
        end
      end
    endfunction

    function void final_check();
      if (pes_expect.size() != 0) fail($sformatf("%0d position-error words never sent, first %h", pes_expect.size(), pes_expect[0].word));
      for (int s = 0; s < 4; s++) begin
        if (sts_offer[s].size() != 0) fail($sformatf("status source %0d still holds words", s));
        for (int i = 0; i < sts_expect[s].size(); i++) begin
          if (!sts_expect[s][i].maybe) begin
            fail($sformatf("status word %h never sent", sts_expect[s][i].word));
            break;
          end
        end
      end
      if (cmd_queue.size() != 0) fail($sformatf("%0d command words never executed", cmd_queue.size()));
    endfunction

  endclass

endpackage
