module ssw_sram #(
  parameter WORDS = 512,
  parameter WIDTH = 32,
  parameter ABITS = $clog2(WORDS)
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             func_en,
  input  wire             func_we,
  input  wire [ABITS-1:0] func_addr,
  input  wire [WIDTH-1:0] func_wdata,
  input  wire             load_req,
  input  wire [ABITS-1:0] load_addr,
  input  wire [WIDTH-1:0] load_wdata,
  output wire             load_ack,
  output reg  [WIDTH-1:0] rdata,
  input  wire             bist_active,
  input  wire             bist_we,
  input  wire             bist_re,
  input  wire [8:0]       bist_addr,
  input  wire [7:0]       bist_pattern,
  output wire             bist_mismatch
);

endmodule
