module ssw_estimator (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        res_valid,
  input  wire        res_pos_valid,
  input  wire        res_time_valid,
  input  wire [20:0] res_diff,
  input  wire [10:0] res_t_meas,
  input  wire [10:0] res_spiral,
  input  wire [9:0]  res_wedge,
  input  wire [7:0]  res_zone,
  input  wire [2:0]  res_channel,

  input  wire        act_valid_q,
  input  wire [15:0] act_data_q,

  input  wire        cfg_learn,
  input  wire [3:0]  cfg_ashift,
  input  wire [3:0]  cfg_lshift,
  input  wire [11:0] cfg_pitch,

  output wire        gain_en,
  output wire [7:0]  gain_addr,
  input  wire [31:0] gain_rdata,
  output wire        state_en,
  output wire        state_we,
  output wire [9:0]  state_addr,
  output wire [63:0] state_wdata,
  input  wire [63:0] state_rdata,
  output wire        rro_en,
  output wire        rro_we,
  output wire [9:0]  rro_addr,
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

  // Crossings reach the estimator at least 12 cycles apart and each one
  // occupies it from edge 7 to edge 16, so every stage register below is
  // written by exactly one stage and held until the next crossing.

  reg  [15:7] live;
  reg  [9:0]  prev_wedge;
  reg  [23:0] actuator_sum;

  reg         pos_valid;
  reg         time_valid;
  reg  [20:0] diff;
  reg  [10:0] t_meas;
  reg  [10:0] spiral;
  reg  [9:0]  wedge;
  reg  [2:0]  channel;

  reg  [25:0] p_meas;

  reg  [23:0] p;
  reg  [15:0] v;
  reg  [11:0] tp;
  reg  [11:0] tf_state;
  reg  [15:0] prro;
  reg  [15:0] trro;
  reg  [31:0] gains;

  reg  [15:0] ip;
  reg  [15:0] it;

  reg  [19:0] partial_high [0:3];
  reg  [15:0] partial_low [0:3];
  reg  [15:0] product [0:3];
  integer     lane;

  wire [23:0] actuator_term;
  wire [22:0] spiral_position;
  wire [18:0] diff_quarter;
  wire [23:0] actuator_scaled;
  wire [27:0] position_error;
  wire [17:0] timing_error;
  wire [15:0] ip_next;
  wire [15:0] it_next;
  wire [15:0] ip_learn;
  wire [15:0] it_learn;

  // memory requests
  assign gain_en = res_valid;
  assign gain_addr = res_zone;

  assign state_en = res_valid | live[15];
  assign state_we = live[15];
  assign state_addr = live[15] ? wedge : prev_wedge;
  assign state_wdata = {tf_state, tp, v, p};

  assign rro_en = res_valid | live[15];
  assign rro_we = live[15];
  assign rro_addr = live[15] ? wedge : res_wedge;
  assign rro_wdata = {32'd0, trro, prro};

  // from the state read request to the write-back request
  assign state_busy = res_valid | (|live);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live <= 9'd0;
      prev_wedge <= 10'd0;
    end else begin
      live <= {live[14:7], res_valid};
      if (res_valid) begin
        prev_wedge <= res_wedge;
      end
    end
  end

  // actuator sum, restarted when the prediction takes it
  assign actuator_term = act_valid_q ? {{8{act_data_q[15]}}, act_data_q} : 24'd0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      actuator_sum <= 24'd0;
    end else if (live[10]) begin
      actuator_sum <= actuator_term;
    end else begin
      actuator_sum <= actuator_sum + actuator_term;
    end
  end

  // result capture, edge 7
  always @(posedge clk) begin
    if (res_valid) begin
      pos_valid <= res_pos_valid;
      time_valid <= res_time_valid;
      diff <= res_diff;
      t_meas <= res_t_meas;
      spiral <= res_spiral;
      wedge <= res_wedge;
      channel <= res_channel;
    end
  end

  // measured position, edge 8
  assign spiral_position = spiral * cfg_pitch;
  assign diff_quarter = diff[20:2];

  always @(posedge clk) begin
    if (live[7]) begin
      p_meas <= {3'd0, spiral_position} + {{7{diff_quarter[18]}}, diff_quarter};
    end
  end

  // transport, prediction and update, edges 10, 11 and 15
  assign actuator_scaled = $signed(actuator_sum) >>> cfg_ashift;
  assign ip_learn = $signed(ip) >>> cfg_lshift;
  assign it_learn = $signed(it) >>> cfg_lshift;

  always @(posedge clk) begin
    if (live[9]) begin
      p <= state_rdata[23:0];
      v <= state_rdata[39:24];
      tp <= state_rdata[51:40];
      tf_state <= state_rdata[63:52];
      prro <= rro_rdata[15:0];
      trro <= rro_rdata[31:16];
      gains <= gain_rdata;
    end
    if (live[10]) begin
      p <= p + {{8{v[15]}}, v};
      v <= v + actuator_scaled[15:0];
      tp <= tp + tf_state;
    end
    if (live[14]) begin
      p <= p + {{8{product[0][15]}}, product[0]};
      v <= v + product[1];
      tp <= tp + product[2][11:0];
      tf_state <= tf_state + product[3][11:0];
      if (cfg_learn) begin
        prro <= prro + ip_learn;
        trro <= trro + it_learn;
      end
    end
  end

  // innovations, edge 12
  assign position_error = {{2{p_meas[25]}}, p_meas} - {{4{p[23]}}, p} - {{12{prro[15]}}, prro};
  assign timing_error = {7'd0, t_meas} - {{6{tp[11]}}, tp} - {{2{trro[15]}}, trro};

  assign ip_next = (position_error[27:15] == {13{position_error[27]}}) ? position_error[15:0] : (position_error[27] ? 16'h8000 : 16'h7fff);
  assign it_next = (timing_error[17:15] == {3{timing_error[17]}}) ? timing_error[15:0] : (timing_error[17] ? 16'h8000 : 16'h7fff);

  always @(posedge clk) begin
    if (live[11]) begin
      ip <= pos_valid ? ip_next : 16'd0;
      it <= time_valid ? it_next : 16'd0;
    end
  end

  // Gain products over two stages. Each 8-bit gain is split into nibbles.
  // The low four bits of the low partial product never reach bit 8 of the
  // sum, so only bits 19:4 of it are kept.
  always @(posedge clk) begin
    for (lane = 0; lane < 4; lane = lane + 1) begin
      if (live[12]) begin
        partial_high[lane] <= partial_product(lane < 2 ? ip : it, gains[8 * lane + 4 +: 4]);
        partial_low[lane] <= partial_upper(partial_product(lane < 2 ? ip : it, gains[8 * lane +: 4]));
      end
      if (live[13]) begin
        product[lane] <= product_sum(partial_high[lane], partial_low[lane]);
      end
    end
  end

  // outputs, edge 16
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_valid <= 1'b0;
      corr <= 16'd0;
      tf_valid <= 1'b0;
      tf <= 12'd0;
      pes_push <= 1'b0;
      pes_word <= 16'd0;
    end else begin
      corr_valid <= live[15];
      tf_valid <= live[15];
      pes_push <= live[15] & pos_valid;
      if (live[15]) begin
        corr <= product[2];
        tf <= tf_state;
        pes_word <= ip;
      end
    end
  end

  // crossing status word, held until taken
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xing_valid <= 1'b0;
      xing_word <= 32'd0;
    end else if (live[15] && (!xing_valid || xing_taken)) begin
      xing_valid <= 1'b1;
      xing_word <= {4'h1, pos_valid, time_valid, spiral, wedge, 2'd0, channel};
    end else if (xing_taken) begin
      xing_valid <= 1'b0;
    end
  end

  function [19:0] partial_product;
    input [15:0] operand;
    input [3:0]  nibble;
    begin
      partial_product = $signed(operand) * $signed({1'b0, nibble});
    end
  endfunction

  function [15:0] partial_upper;
    input [19:0] partial;
    begin
      partial_upper = partial[19:4];
    end
  endfunction

  // the sum of both partial products fits 20 bits
  function [15:0] product_sum;
    input [19:0] high;
    input [15:0] low;
    reg   [19:0] total;
    begin
      total = high + {{4{low[15]}}, low};
      product_sum = total[19:4];
    end
  endfunction

endmodule
