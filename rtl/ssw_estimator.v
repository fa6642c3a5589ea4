module ssw_estimator (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        res_valid,
  input  wire        res_pos_valid,
  input  wire        res_time_valid,
  input  wire [20:0] res_diff,
  input  wire [10:0] res_t_meas,
  input  wire [9:0]  res_spiral,
  input  wire [8:0]  res_wedge,
  input  wire [7:0]  res_zone,
  input  wire [2:0]  res_channel,

  input  wire        act_valid_q,
  input  wire [15:0] act_data_q,

  input  wire        cfg_learn,
  input  wire [3:0]  cfg_ashift,
  input  wire [3:0]  cfg_lshift,
  input  wire [12:0] cfg_pitch,

  output wire        gain_en,
  output wire [7:0]  gain_addr,
  input  wire [31:0] gain_rdata,
  output wire        state_en,
  output wire        state_we,
  output wire [8:0]  state_addr,
  output wire [63:0] state_wdata,
  input  wire [63:0] state_rdata,
  output wire        rro_en,
  output wire        rro_we,
  output wire [8:0]  rro_addr,
  output wire [63:0] rro_wdata,
  input  wire [63:0] rro_rdata,

  output wire        state_busy,

  output reg         pes_push,
  output reg  [15:0] pes_word,

  output reg         xing_valid,
  output reg  [31:0] xing_word,
  input  wire        xing_taken,

  output reg         corr_valid,
  output reg  [15:0] corr,
  output reg         tf_valid,
  output reg  [11:0] tf
);

endmodule
