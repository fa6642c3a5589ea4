module ssw_mbist (
  input  wire       clk,
  input  wire       rst_port_n,
  input  wire       bist_en_q,
  input  wire [2:0] bist_sel_q,
  input  wire       bist_wen_q,
  input  wire       bist_ren_q,
  input  wire [6:0] bist_mismatch,
  output wire       bist_active,
  output wire [6:0] bist_we,
  output wire [6:0] bist_re,
  output reg        bist_fail
);

endmodule
