`timescale 1ns / 1ps

module fast_phase_acc_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cfg_run = 1'b0;
  logic [22:0] cfg_freq = 23'd0;
  logic [15:0] cfg_wedge_len = 16'd40;
  logic [9:0]  cfg_num_wedges = 10'd5;
  logic        corr_valid = 1'b0;
  logic [15:0] corr = 16'd0;
  logic        tf_valid = 1'b0;
  logic [11:0] tf = 12'd0;

  logic        fast_wedge_start;
  logic [8:0]  fast_wedge;
  logic        fast_mark;
  logic [6:0]  fast_wr_phase;
  logic        release_wedge_start;
  logic [8:0]  release_wedge;
  logic        release_mark;
  logic [6:0]  release_wr_phase;

  ssw_phase_acc u_fast (
      .clk            (clk),
      .rst_n          (rst_n),
      .cfg_run        (cfg_run),
      .cfg_freq       (cfg_freq),
      .cfg_wedge_len  (cfg_wedge_len),
      .cfg_num_wedges (cfg_num_wedges),
      .corr_valid     (corr_valid),
      .corr           (corr),
      .tf_valid       (tf_valid),
      .tf             (tf),
      .wedge_start    (fast_wedge_start),
      .wedge          (fast_wedge),
      .mark           (fast_mark),
      .wr_phase       (fast_wr_phase)
  );

  ssw_phase_acc_release u_release (
      .clk            (clk),
      .rst_n          (rst_n),
      .cfg_run        (cfg_run),
      .cfg_freq       (cfg_freq),
      .cfg_wedge_len  (cfg_wedge_len),
      .cfg_num_wedges (cfg_num_wedges),
      .corr_valid     (corr_valid),
      .corr           (corr),
      .tf_valid       (tf_valid),
      .tf             (tf),
      .wedge_start    (release_wedge_start),
      .wedge          (release_wedge),
      .mark           (release_mark),
      .wr_phase       (release_wr_phase)
  );

  always #5 clk = ~clk;

  int seed;
  int cycles;
  int mismatches = 0;
  int together = 0;
  int run_rises = 0;
  int run_falls = 0;
  int wedge_starts = 0;
  int marks = 0;
  int resets = 0;
  int top_timer = 0;
  int steps [0:3] = '{0, 0, 0, 0};
  logic [22:0] last_freq = 23'd0;

  // values near the ends of each field, or anywhere
  function automatic logic [22:0] random_frequency();
    case ($urandom_range(0, 4))
      0: return 23'($urandom_range(0, 4095));
      1: return 23'h7fffff - 23'($urandom_range(0, 4095));
      2: return 23'h100000 + 23'($urandom_range(0, 65535));
      default: return 23'($urandom);
    endcase
  endfunction

  function automatic logic [15:0] random_correction();
    case ($urandom_range(0, 5))
      0: return 16'h7fff;
      1: return 16'h8000;
      2: return 16'($urandom_range(0, 255)) - 16'd128;
      default: return 16'($urandom);
    endcase
  endfunction

  function automatic logic [11:0] random_timing();
    case ($urandom_range(0, 4))
      0: return 12'h7ff;
      1: return 12'h800;
      default: return 12'($urandom);
    endcase
  endfunction

  // Place acc just under 2^24 with a correction, then add the largest
  // frequency, timing frequency and correction in the next cycle, so that
  // the carry out reaches +2 and the timer steps by 3. Random stimuli
  // almost never reach that corner.
  int unsigned corner_left = 0;

  task automatic drive_corner();
    logic [25:0] frequency_term;
    logic [23:0] target;
    logic [23:0] distance;
    if (corner_left == 2) begin
      frequency_term = cfg_run ? ({3'd0, cfg_freq} + {{14{u_release.tf_reg[11]}}, u_release.tf_reg}) : 26'd0;
      target = 24'hffff00 - 24'($urandom_range(0, 1024));
      distance = target - u_release.acc - frequency_term[23:0];
      corr_valid = 1'b1;
      corr = distance[23:8];
      tf_valid = 1'b1;
      tf = 12'h7ff;
    end else begin
      cfg_freq = 23'h7fffff;
      corr_valid = 1'b1;
      corr = 16'h7fff;
      tf_valid = $urandom_range(0, 1) == 1;
      tf = random_timing();
    end
    corner_left = corner_left - 1;
  endtask

  task automatic drive_random();
    corr_valid = $urandom_range(0, 99) < 30;
    corr = random_correction();
    tf_valid = $urandom_range(0, 99) < 20;
    tf = random_timing();
    if ($urandom_range(0, 99) < 5) begin
      cfg_freq = random_frequency();
    end
    if ($urandom_range(0, 99) < 5) begin
      corr_valid = 1'b1;
      tf_valid = 1'b1;
      cfg_freq = random_frequency();
    end
    if ($urandom_range(0, 199) == 0) begin
      cfg_wedge_len = $urandom_range(0, 9) == 0 ? 16'($urandom) : 16'($urandom_range(0, 300));
      cfg_num_wedges = $urandom_range(0, 9) == 0 ? 10'($urandom) : 10'($urandom_range(0, 12));
    end
    if ($urandom_range(0, 99) == 0) begin
      cfg_run = ~cfg_run;
    end
    if ($urandom_range(0, 499) == 0) begin
      corner_left = 2;
    end
  endtask

  task automatic compare();
    if (fast_wedge_start !== release_wedge_start || fast_wedge !== release_wedge
        || fast_mark !== release_mark || fast_wr_phase !== release_wr_phase) begin
      mismatches = mismatches + 1;
      if (mismatches <= 10) begin
        $display("mismatch at %0t: wedge_start %b/%b wedge %0d/%0d mark %b/%b wr_phase %0d/%0d (fast/release)",
                 $time, fast_wedge_start, release_wedge_start, fast_wedge, release_wedge,
                 fast_mark, release_mark, fast_wr_phase, release_wr_phase);
      end
    end
  endtask

  // events counted at the edge, before the registers take their values
  always @(posedge clk) begin
    if (rst_n) begin
      if (corr_valid && tf_valid && cfg_freq != last_freq) together = together + 1;
      if (cfg_run && !u_release.run_q) run_rises = run_rises + 1;
      if (!cfg_run && u_release.run_q) run_falls = run_falls + 1;
      if (cfg_run && u_release.run_q) steps[u_release.step] = steps[u_release.step] + 1;
      if (release_wedge_start) wedge_starts = wedge_starts + 1;
      if (release_mark) marks = marks + 1;
      if (u_release.timer[15]) top_timer = top_timer + 1;
    end
    last_freq <= cfg_freq;
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 200000;
    void'($urandom(seed));

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk);
      compare();

      // a reset now and then, asserted between edges
      if (rst_n && $urandom_range(0, 19999) == 0) begin
        rst_n = 1'b0;
        resets = resets + 1;
      end else if (!rst_n) begin
        rst_n = 1'b1;
      end

      if (corner_left != 0) drive_corner();
      else drive_random();
    end

    // one long wedge from a run rise, with no configuration change, so that
    // the timer's top bits are reached
    rst_n = 1'b1;
    cfg_run = 1'b0;
    corner_left = 0;
    @(negedge clk);
    compare();
    cfg_wedge_len = 16'hffff;
    cfg_num_wedges = 10'd3;
    cfg_run = 1'b1;
    for (int cycle = 0; cycle < 70000; cycle = cycle + 1) begin
      @(negedge clk);
      compare();
      corr_valid = $urandom_range(0, 99) < 30;
      corr = random_correction();
      tf_valid = $urandom_range(0, 99) < 20;
      tf = random_timing();
    end

    @(negedge clk);
    compare();

    $display("cycles %0d, seed %0d: together %0d, run rises %0d, falls %0d, wedge starts %0d, marks %0d, resets %0d",
             cycles, seed, together, run_rises, run_falls, wedge_starts, marks, resets);
    $display("timer steps 0/1/2/3: %0d %0d %0d %0d, cycles with timer[15] set %0d", steps[0], steps[1], steps[2],
             steps[3], top_timer);

    if (mismatches != 0) begin
      $display("FAST PHASE ACC FAIL: %0d cycles differ", mismatches);
      $fatal(1);
    end
    if (together < 100 || run_rises < 10 || run_falls < 10 || wedge_starts < 100 || marks < 100
        || steps[0] < 10 || steps[1] < 10 || steps[2] < 10 || steps[3] < 10 || top_timer < 1000) begin
      $display("FAST PHASE ACC FAIL: the stimuli missed a counted event");
      $fatal(1);
    end
    $display("FAST PHASE ACC PASS");
    $finish;
  end

endmodule
