`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 20.0;

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  wire cmd_ready;
  wire [7:0] wr_nrz;
  wire wr_gate;
  wire [6:0] wr_phase;
  wire [15:0] pes_data;
  wire pes_valid;
  wire [31:0] sts_data;
  wire sts_valid;
  wire bist_fail;

  ssw_engine dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .smp_data(48'd0),
    .smp_valid(1'b0),
    .act_data(16'd0),
    .act_valid(1'b0),
    .cmd_data(32'd0),
    .cmd_valid(1'b0),
    .cmd_ready(cmd_ready),
    .wr_nrz(wr_nrz),
    .wr_gate(wr_gate),
    .wr_phase(wr_phase),
    .pes_data(pes_data),
    .pes_valid(pes_valid),
    .pes_ready(1'b0),
    .sts_data(sts_data),
    .sts_valid(sts_valid),
    .sts_ready(1'b0),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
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

  int expected [CHAINS];
  int measured [CHAINS];
  int longest;
  int errors = 0;

  // a different pseudo-random stream for every chain
  function automatic logic pattern_bit(int chain, int index);
    logic [15:0] state;
    state = 16'hace1 ^ 16'(chain * 40503);
    for (int i = 0; i <= index % 97; i++) begin
      state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
    end
    return state[0] ^ index[3];
  endfunction

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain]) || expected[chain] < 1) begin
        $display("SCAN FAIL: no stitched length for chain %0d", chain);
        $fatal(1);
      end
      if (expected[chain] > longest) longest = expected[chain];
      measured[chain] = -1;
    end

    // flush of zeros
    scan_in = '0;
    repeat (longest + 8) @(negedge clk_core);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (scan_out[chain] !== 1'b0) begin
        $display("SCAN FAIL: chain %0d gives %b after a flush of zeros", chain, scan_out[chain]);
        errors++;
      end
    end

    // one marker bit, counted in clock edges from the edge that takes it in
    scan_in = '1;
    for (int edges = 1; edges <= 2 * longest + 8; edges++) begin
      @(posedge clk_core);
      #1;
      scan_in = '0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (measured[chain] < 0 && scan_out[chain] !== 1'b0) begin
          measured[chain] = (scan_out[chain] === 1'b1) ? edges : 0;
        end
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (measured[chain] != expected[chain]) begin
        $display("SCAN FAIL: chain %0d has %0d flops, the layout stitched %0d", chain, measured[chain], expected[chain]);
        errors++;
      end
    end

    // pattern through every chain at once
    for (int index = 0; index < longest + 64; index++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (index >= expected[chain] && scan_out[chain] !== pattern_bit(chain, index - expected[chain])) begin
          if (errors < 20) begin
            $display("SCAN FAIL: chain %0d bit %0d is %b", chain, index - expected[chain], scan_out[chain]);
          end
          errors++;
        end
        scan_in[chain] = pattern_bit(chain, index);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops measured, %0d stitched", chain, measured[chain], expected[chain]);
    end
    if (errors == 0) begin
      $display("SCAN PASS: %0d chains shift at %0.1f ns", CHAINS, PERIOD);
    end else begin
      $display("SCAN FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
