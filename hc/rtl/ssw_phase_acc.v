module ssw_phase_acc (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        cfg_run,
  input  wire [22:0] cfg_freq,
  input  wire [15:0] cfg_wedge_len,
  input  wire [10:0] cfg_num_wedges,
  input  wire        corr_valid,
  input  wire [15:0] corr,
  input  wire        tf_valid,
  input  wire [11:0] tf,
  output reg         wedge_start,
  output reg  [9:0]  wedge,
  output reg         mark,
  output reg  [6:0]  wr_phase
);

  reg  [23:0] acc;
  reg  [15:0] timer;
  reg  [11:0] tf_reg;
  reg         run_q;
  reg         first;
  reg         start_event;

  wire [25:0] frequency_term;
  wire [25:0] correction_term;
  wire [25:0] sum;
  wire [1:0]  step;
  wire        run_rise;
  wire [16:0] mark_level;
  wire        before_mark;
  wire [10:0] wedge_plus_one;
  wire [9:0]  wedge_following;

  reg  [16:0] timer_step [0:3];
  reg  [16:0] timer_wrapped [0:3];
  reg  [3:0]  wrap_hit;
  reg  [3:0]  mark_hit;
  integer     k;

  // phase sum
  assign frequency_term = cfg_run ? ({3'd0, cfg_freq} + {{14{tf_reg[11]}}, tf_reg}) : 26'd0;
  assign correction_term = corr_valid ? {{2{corr[15]}}, corr, 8'd0} : 26'd0;
  assign sum = {2'd0, acc} + frequency_term + correction_term;

  // The carry out of the accumulator lies in -1..+2, so the timer advances by
  // 0..3. All four outcomes are prepared from registers and the late carry
  // only selects one, to keep the adder off the timer compare path.
  assign step = sum[25:24] + 2'd1;

  assign run_rise = cfg_run & ~run_q;
  assign mark_level = {1'b0, cfg_wedge_len} - 17'd16;
  assign before_mark = {1'b0, timer} < mark_level;

  always @(*) begin
    for (k = 0; k < 4; k = k + 1) begin
      timer_step[k] = {1'b0, timer} + k[16:0];
      timer_wrapped[k] = timer_step[k] - {1'b0, cfg_wedge_len};
      wrap_hit[k] = timer_step[k] >= {1'b0, cfg_wedge_len};
      mark_hit[k] = before_mark & (timer_step[k] >= mark_level) & ~wrap_hit[k];
    end
  end

  assign wedge_plus_one = {1'b0, wedge} + 11'd1;
  assign wedge_following = (first | (wedge_plus_one == cfg_num_wedges)) ? 10'd0 : wedge_plus_one[9:0];

  // accumulator and phase code
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc <= 24'd0;
      wr_phase <= 7'd0;
    end else begin
      acc <= sum[23:0];
      wr_phase <= acc[23:17];
    end
  end

  // timing frequency
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tf_reg <= 12'd0;
    end else if (tf_valid) begin
      tf_reg <= tf;
    end
  end

  // wedge timer
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      first <= 1'b0;
      timer <= 16'd0;
      wedge <= 10'd0;
      start_event <= 1'b0;
      wedge_start <= 1'b0;
      mark <= 1'b0;
    end else begin
      run_q <= cfg_run;
      wedge_start <= start_event;
      start_event <= 1'b0;
      mark <= 1'b0;
      if (run_rise) begin
        timer <= 16'd0;
        first <= 1'b1;
      end else if (cfg_run) begin
        if (wrap_hit[step]) begin
          timer <= timer_wrapped[step][15:0];
          wedge <= wedge_following;
          first <= 1'b0;
          start_event <= 1'b1;
        end else begin
          timer <= timer_step[step][15:0];
          mark <= mark_hit[step];
        end
      end
    end
  end

endmodule
