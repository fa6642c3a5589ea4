`timescale 1ns/1ps

module restart_stop_tb;
  logic clk;
  logic rst_n;
  logic cfg_run;
  logic wedge_start;
  int stop_cycles;

  ssw_scheduler dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_run(cfg_run),
    .cfg_start_spiral(10'd0),
    .wedge_start(wedge_start),
    .wedge(9'd0),
    .map_even_en(),
    .map_even_addr(),
    .map_even_rdata(32'd0),
    .map_odd_en(),
    .map_odd_addr(),
    .map_odd_rdata(32'd0),
    .chan_busy(4'd0),
    .arm(),
    .arm_delay(),
    .arm_len(),
    .arm_spiral(),
    .arm_wedge(),
    .arm_zone(),
    .skip_valid(),
    .skip_word(),
    .skip_taken(1'b0)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // run at 0 for exactly stop_cycles cycles, 2 cycles after a map read
  initial begin
    if (!$value$plusargs("stop=%d", stop_cycles)) stop_cycles = 3;
    rst_n = 1'b0;
    cfg_run = 1'b0;
    wedge_start = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);
    cfg_run <= 1'b1;
    repeat (10) @(posedge clk);
    wedge_start <= 1'b1;
    @(posedge clk);
    wedge_start <= 1'b0;
    @(posedge clk);
    cfg_run <= 1'b0;
    repeat (stop_cycles) @(posedge clk);
    cfg_run <= 1'b1;
    repeat (20) @(posedge clk);
    $display("STOP LENGTH END: run stopped for %0d cycles", stop_cycles);
    $finish;
  end
endmodule
