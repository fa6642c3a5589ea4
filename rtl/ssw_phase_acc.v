module ssw_phase_acc (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        cfg_run,
  input  wire [22:0] cfg_freq,
  input  wire [15:0] cfg_wedge_len,
  input  wire [9:0]  cfg_num_wedges,
  input  wire        corr_valid,
  input  wire [15:0] corr,
  input  wire        tf_valid,
  input  wire [11:0] tf,
  output reg         wedge_start,
  output reg  [8:0]  wedge,
  output reg         mark,
  output reg  [6:0]  wr_phase
);

endmodule
