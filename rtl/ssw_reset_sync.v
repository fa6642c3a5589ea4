module ssw_reset_sync (
  input  wire clk,
  input  wire rst_core_n,
  input  wire test_mode,
  output wire rst_port_n,
  output wire rst_n
);

  reg [1:0] port_sync;
  reg [1:0] core_sync;

  // asynchronous assertion, synchronous release
  always @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      port_sync <= 2'b00;
    end else begin
      port_sync <= {port_sync[0], 1'b1};
    end
  end

  // assertion and release both synchronous
  always @(posedge clk) begin
    core_sync <= {core_sync[0], port_sync[1]};
  end

  assign rst_port_n = test_mode ? rst_core_n : port_sync[1];
  assign rst_n = test_mode ? rst_core_n : core_sync[1];

endmodule
