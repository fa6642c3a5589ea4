`timescale 1ns/1ps

module xstate_tb;

  localparam real PERIOD = 8.51;
  localparam int CYCLES = 300;

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b1;
  logic [47:0] smp_data = '0;
  logic smp_valid = 1'b0;
  logic [15:0] act_data = '0;
  logic act_valid = 1'b0;
  logic [31:0] cmd_data = '0;
  logic cmd_valid = 1'b0;
  logic pes_ready = 1'b1;
  logic sts_ready = 1'b1;

  wire cmd_ready;
  wire [7:0] wr_nrz;
  wire wr_gate;
  wire [6:0] wr_phase;
  wire [15:0] pes_data;
  wire pes_valid;
  wire [31:0] sts_data;
  wire sts_valid;
  wire bist_fail;
  wire [7:0] scan_out;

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
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .bist_en(1'b0),
    .bist_sel(3'd7),
    .bist_addr(9'd0),
    .bist_wen(1'b0),
    .bist_ren(1'b0),
    .bist_pattern(8'd0),
    .bist_fail(bist_fail)
  );

  always #(PERIOD / 2.0) clk_core = ~clk_core;

  int unknown_cycles = 0;
  int first_unknown [string];

  task automatic note(string name, bit unknown, int cycle);
    if (unknown && !first_unknown.exists(name)) first_unknown[name] = cycle;
  endtask

  task automatic check_controls(int cycle);
    note("cmd_ready", $isunknown(cmd_ready), cycle);
    note("wr_gate", $isunknown(wr_gate), cycle);
    note("pes_valid", $isunknown(pes_valid), cycle);
    note("sts_valid", $isunknown(sts_valid), cycle);
    note("bist_fail", $isunknown(bist_fail), cycle);
    note("wr_nrz", $isunknown(wr_nrz), cycle);
    note("wr_phase", $isunknown(wr_phase), cycle);
    note("scan_out", $isunknown(scan_out), cycle);
    if ($isunknown({cmd_ready, wr_gate, pes_valid, sts_valid, bist_fail, wr_nrz, wr_phase, scan_out})) begin
      if (unknown_cycles < 5) begin
        $display("cycle %0d: cmd_ready %b wr_gate %b pes_valid %b sts_valid %b bist_fail %b wr_nrz %b wr_phase %b scan_out %b",
                 cycle, cmd_ready, wr_gate, pes_valid, sts_valid, bist_fail, wr_nrz, wr_phase, scan_out);
      end
      unknown_cycles++;
    end
  endtask

  // command words, one a cycle while cmd_ready is high
  // the handshake is sampled at the falling edge, away from the clock tree's zero-delay edges
  logic [31:0] words [$];
  bit taken = 1'b0;

  always @(negedge clk_core) taken <= (cmd_valid === 1'b1) && (cmd_ready === 1'b1);

  always @(posedge clk_core) begin
    #1;
    if (taken) void'(words.pop_front());
    cmd_valid = (words.size() != 0);
    cmd_data = (words.size() != 0) ? words[0] : 32'd0;
  end

  initial begin
    // registers, a pattern length, a swap, a bad opcode and a flags read
    words = '{32'h1001_0003, 32'd327680, 32'd96, 32'd8,
              32'h7014_0000, 32'h8000_0000,
              32'hA123_0000,
              32'h9000_0000,
              32'h1000_0001, 32'd0};

    repeat (3) @(negedge clk_core);
    if (!$test$plusargs("no_reset")) rst_core_n = 1'b0;
    repeat (8) @(negedge clk_core);
    check_controls(-1);
    rst_core_n = 1'b1;

    // the first cycles after release, then traffic with the stream readies toggling
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk_core);
      check_controls(cycle);
      smp_valid = 1'b1;
      smp_data = {8{6'(cycle * 7)}};
      act_valid = cycle[0];
      act_data = 16'(cycle * 311);
      pes_ready = cycle[2];
      sts_ready = cycle[3];
    end

    foreach (first_unknown[name]) begin
      if (first_unknown[name] < 0) $display("XSTATE FAIL: %s unknown in reset", name);
      else $display("XSTATE FAIL: %s unknown, first in cycle %0d after reset", name, first_unknown[name]);
    end
    if (unknown_cycles == 0) begin
      $display("XSTATE PASS: no control output unknown in reset or in %0d cycles after it", CYCLES);
    end else begin
      $display("XSTATE FAIL: %0d cycles with an unknown control output", unknown_cycles);
      $fatal(1);
    end
    $finish;
  end

endmodule
