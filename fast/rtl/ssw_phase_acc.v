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

  reg  [23:0] acc;
  reg  [15:0] timer;
  reg  [11:0] tf_reg;
  reg         run_q;
  reg         first;
  reg         start_event;

  wire [25:0] accumulator_operand;
  wire [25:0] frequency_operand;
  wire [25:0] timing_operand;
  wire [25:0] correction_operand;
  wire [25:0] partial_sum;
  wire [24:0] partial_carry;
  wire [25:0] middle_operand;
  wire [25:0] saved_sum;
  wire [24:0] saved_carry;
  wire [25:0] carry_operand;

  wire [23:0] bit_generate;
  wire [23:0] bit_propagate;
  wire [23:0] generate_2;
  wire [23:0] propagate_2;
  wire [23:0] generate_4;
  wire [23:0] propagate_4;
  wire [23:0] generate_8;
  wire [23:0] propagate_8;
  wire [23:0] generate_16;
  wire [23:0] propagate_16;
  wire [23:0] carry_prefix;
  wire [23:0] acc_next;
  wire        carry_24;

  wire [1:0]  top_base;
  wire [1:0]  step_without_carry;
  wire [1:0]  step_with_carry;
  wire        step_wrap;
  wire        step_mark;
  wire [15:0] step_timer;

  wire        run_rise;
  wire [16:0] mark_level;
  wire        before_mark;
  wire [9:0]  wedge_plus_one;
  wire [8:0]  wedge_following;

  reg  [16:0] timer_step [0:3];
  reg  [16:0] timer_wrapped [0:3];
  reg  [15:0] timer_next [0:3];
  reg  [3:0]  wrap_hit;
  reg  [3:0]  mark_hit;
  integer     k;

  // operands of the phase sum
  assign accumulator_operand = {2'd0, acc};
  assign frequency_operand = cfg_run ? {3'd0, cfg_freq} : 26'd0;
  assign timing_operand = cfg_run ? {{14{tf_reg[11]}}, tf_reg} : 26'd0;
  assign correction_operand = corr_valid ? {{2{corr[15]}}, corr, 8'd0} : 26'd0;

  // 4:2 compression as two carry-save rows
  assign partial_sum = accumulator_operand ^ frequency_operand ^ timing_operand;
  assign partial_carry = (accumulator_operand[24:0] & frequency_operand[24:0])
                       | (accumulator_operand[24:0] & timing_operand[24:0])
                       | (frequency_operand[24:0] & timing_operand[24:0]);
  assign middle_operand = {partial_carry, 1'b0};

  assign saved_sum = partial_sum ^ middle_operand ^ correction_operand;
  assign saved_carry = (partial_sum[24:0] & middle_operand[24:0])
                     | (partial_sum[24:0] & correction_operand[24:0])
                     | (middle_operand[24:0] & correction_operand[24:0]);
  assign carry_operand = {saved_carry, 1'b0};

  // kogge-stone carries of the low 24 bits
  assign bit_generate = saved_sum[23:0] & carry_operand[23:0];
  assign bit_propagate = saved_sum[23:0] ^ carry_operand[23:0];

  assign generate_2 = bit_generate | (bit_propagate & {bit_generate[22:0], 1'b0});
  assign propagate_2 = bit_propagate & {bit_propagate[22:0], 1'b0};
  assign generate_4 = generate_2 | (propagate_2 & {generate_2[21:0], 2'd0});
  assign propagate_4 = propagate_2 & {propagate_2[21:0], 2'd0};
  assign generate_8 = generate_4 | (propagate_4 & {generate_4[19:0], 4'd0});
  assign propagate_8 = propagate_4 & {propagate_4[19:0], 4'd0};
  assign generate_16 = generate_8 | (propagate_8 & {generate_8[15:0], 8'd0});
  assign propagate_16 = propagate_8 & {propagate_8[15:0], 8'd0};
  assign carry_prefix = generate_16 | (propagate_16 & {generate_16[7:0], 16'd0});

  assign acc_next = bit_propagate ^ {carry_prefix[22:0], 1'b0};
  assign carry_24 = carry_prefix[23];

  // The carry out of the accumulator lies in -1..+2, so the timer advances by
  // 0..3. Both steps that the carry into bit 24 can give are chosen from the
  // top operand bits ahead of it, and that carry alone picks one at the end.
  assign top_base = saved_sum[25:24] + carry_operand[25:24];
  assign step_without_carry = top_base + 2'd1;
  assign step_with_carry = top_base + 2'd2;

  assign run_rise = cfg_run & ~run_q;
  assign mark_level = {1'b0, cfg_wedge_len} - 17'd16;
  assign before_mark = {1'b0, timer} < mark_level;

  always @(*) begin
    for (k = 0; k < 4; k = k + 1) begin
      timer_step[k] = {1'b0, timer} + k[16:0];
      timer_wrapped[k] = timer_step[k] - {1'b0, cfg_wedge_len};
      wrap_hit[k] = timer_step[k] >= {1'b0, cfg_wedge_len};
      mark_hit[k] = before_mark & (timer_step[k] >= mark_level) & ~wrap_hit[k];
      timer_next[k] = wrap_hit[k] ? timer_wrapped[k][15:0] : timer_step[k][15:0];
    end
  end

  assign step_wrap = carry_24 ? wrap_hit[step_with_carry] : wrap_hit[step_without_carry];
  assign step_mark = carry_24 ? mark_hit[step_with_carry] : mark_hit[step_without_carry];
  assign step_timer = carry_24 ? timer_next[step_with_carry] : timer_next[step_without_carry];

  assign wedge_plus_one = {1'b0, wedge} + 10'd1;
  assign wedge_following = (first | (wedge_plus_one == cfg_num_wedges)) ? 9'd0 : wedge_plus_one[8:0];

  // accumulator and phase code
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc <= 24'd0;
      wr_phase <= 7'd0;
    end else begin
      acc <= acc_next;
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
      wedge <= 9'd0;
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
        timer <= step_timer;
        if (step_wrap) begin
          wedge <= wedge_following;
          first <= 1'b0;
          start_event <= 1'b1;
        end else begin
          mark <= step_mark;
        end
      end
    end
  end

endmodule
