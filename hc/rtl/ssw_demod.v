module ssw_demod #(
    parameter CHANNEL = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        arm,
    input  wire [13:0] arm_delay,
    input  wire [7:0]  arm_len,
    input  wire [10:0] arm_spiral,
    input  wire [9:0]  arm_wedge,
    input  wire [7:0]  arm_zone,
    output wire        busy,

    input  wire [21:0] cfg_thresh,
    input  wire [15:0] cfg_sync_mark,
    input  wire [47:0] smp_data_q,
    input  wire        smp_valid_q,

    output reg         res_valid,
    output reg         res_pos_valid,
    output reg         res_time_valid,
    output reg  [20:0] res_diff,
    output reg  [10:0] res_t_meas,
    output reg  [10:0] res_spiral,
    output reg  [9:0]  res_wedge,
    output reg  [7:0]  res_zone,
    output reg  [2:0]  res_channel
);

localparam [1:0] IDLE = 2'd0;
localparam [1:0] ARMED = 2'd1;
localparam [1:0] OPEN = 2'd2;
localparam [1:0] DRAIN = 2'd3;

localparam [2:0] CHANNEL_ID = CHANNEL[2:0];

reg [1:0] state;
wire gclk;

assign busy = (state != IDLE);

// channel clock
ssw_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (busy | arm),
    .scan_en (scan_en),
    .gclk    (gclk)
);

// window control
reg [13:0] delay_count;
reg [7:0]  next_beat;
reg [7:0]  last_beat;
reg [7:0]  half_len;
reg [10:0] spiral;
reg [9:0]  wedge;
reg [7:0]  zone;

wire take = (state == OPEN);
wire take_last = take & (next_beat == last_beat);
wire arming = (state == IDLE) & arm;

always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
        state <= IDLE;
        delay_count <= 14'd0;
        next_beat <= 8'd0;
        last_beat <= 8'd0;
        half_len <= 8'd0;
        spiral <= 11'd0;
        wedge <= 10'd0;
        zone <= 8'd0;
    end else begin
        case (state)
            IDLE: begin
                if (arm) begin
                    state <= ARMED;
                    delay_count <= arm_delay;
                    next_beat <= 8'd0;
                    last_beat <= arm_len - 8'd1;
                    half_len <= {1'b0, arm_len[7:1]};
                    spiral <= arm_spiral;
                    wedge <= arm_wedge;
                    zone <= arm_zone;
                end
            end
            ARMED: begin
                if (delay_count == 14'd0)
                    state <= OPEN;
                else
                    delay_count <= delay_count - 14'd1;
            end
            OPEN: begin
                next_beat <= next_beat + 8'd1;
                if (take_last)
                    state <= DRAIN;
            end
            default: begin
                if (res_valid)
                    state <= IDLE;
            end
        endcase
    end
end

// channel input register
reg [47:0] beat;
reg        beat_valid;
reg        beat_late;
reg        beat_last;
reg [7:0]  beat_index;

always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
        beat <= 48'd0;
        beat_valid <= 1'b0;
        beat_late <= 1'b0;
        beat_last <= 1'b0;
        beat_index <= 8'd0;
    end else begin
        beat_valid <= take;
        beat_last <= take_last;
        if (take) begin
            beat <= smp_valid_q ? smp_data_q : 48'd0;
            beat_late <= (next_beat >= half_len);
            beat_index <= next_beat;
        end
    end
end

// burst sums
wire [7:0] sample [0:7];
wire [7:0] signs;

genvar i;
generate
    for (i = 0; i < 8; i = i + 1) begin : g_sample
        assign sample[i] = {{2{beat[6*i+5]}}, beat[6*i+5:6*i]};
        assign signs[7-i] = beat[6*i+5];
    end
endgenerate

wire [7:0] burst_i_next = sample[0] - sample[2] + sample[4] - sample[6];
wire [7:0] burst_q_next = sample[1] - sample[3] + sample[5] - sample[7];

reg [7:0] burst_i;
reg [7:0] burst_q;
reg       burst_valid;
reg       burst_late;
reg       burst_last;

always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
        burst_i <= 8'd0;
        burst_q <= 8'd0;
        burst_valid <= 1'b0;
        burst_late <= 1'b0;
        burst_last <= 1'b0;
    end else begin
        burst_valid <= beat_valid;
        burst_last <= beat_last;
        if (beat_valid) begin
            burst_i <= burst_i_next;
            burst_q <= burst_q_next;
            burst_late <= beat_late;
        end
    end
end

// sync mark search
// signs[7] is sample 0 of the beat and sign_window[22] the oldest sample
reg [14:0] sign_history;
wire [22:0] sign_window = {sign_history, signs};
wire [7:0] mark_hit;
wire [7:0] mark_allowed;

generate
    for (i = 0; i < 8; i = i + 1) begin : g_mark
        assign mark_hit[i] = (sign_window[22-i:7-i] == cfg_sync_mark);
    end
endgenerate

// the mark needs 16 window samples, so none can end before sample 15
assign mark_allowed = (beat_index >= 8'd2) ? 8'hff : (beat_index == 8'd1) ? 8'h80 : 8'h00;

reg [7:0] mark_match;
reg [7:0] mark_beat;

always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
        sign_history <= 15'd0;
        mark_match <= 8'd0;
        mark_beat <= 8'd0;
    end else if (arming) begin
        sign_history <= 15'd0;
        mark_match <= 8'd0;
    end else begin
        mark_match <= beat_valid ? (mark_hit & mark_allowed) : 8'd0;
        if (beat_valid) begin
            sign_history <= sign_window[14:0];
            mark_beat <= beat_index;
        end
    end
end

// first match
reg [2:0] mark_sample;

always @(*) begin
    mark_sample = 3'd7;
    if (mark_match[6])
        mark_sample = 3'd6;
    if (mark_match[5])
        mark_sample = 3'd5;
    if (mark_match[4])
        mark_sample = 3'd4;
    if (mark_match[3])
        mark_sample = 3'd3;
    if (mark_match[2])
        mark_sample = 3'd2;
    if (mark_match[1])
        mark_sample = 3'd1;
    if (mark_match[0])
        mark_sample = 3'd0;
end

reg        matched;
reg [10:0] t_meas;

always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
        matched <= 1'b0;
        t_meas <= 11'd0;
    end else if (arming) begin
        matched <= 1'b0;
        t_meas <= 11'd0;
    end else if (!matched && mark_match != 8'd0) begin
        matched <= 1'b1;
        t_meas <= {mark_beat, mark_sample};
    end
end

// larger and smaller component
wire [7:0] abs_i = burst_i[7] ? 8'd0 - burst_i : burst_i;
wire [7:0] abs_q = burst_q[7] ? 8'd0 - burst_q : burst_q;
wire       i_larger = (abs_i >= abs_q);

reg [6:0] larger;
reg [6:0] smaller;
reg       part_valid;
reg       part_late;
reg       part_last;

always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
        larger <= 7'd0;
        smaller <= 7'd0;
        part_valid <= 1'b0;
        part_late <= 1'b0;
        part_last <= 1'b0;
    end else begin
        part_valid <= burst_valid;
        part_last <= burst_last;
        if (burst_valid) begin
            larger <= i_larger ? abs_i[6:0] : abs_q[6:0];
            smaller <= i_larger ? abs_q[6:0] : abs_i[6:0];
            part_late <= burst_late;
        end
    end
end

// magnitude
wire [7:0] large_term = {1'b0, larger};
wire [7:0] small_term = {1'b0, smaller};
wire       small_minor = ({small_term[6:0], 1'b0} <= large_term);
wire [7:0] magnitude_minor = large_term + (small_term >> 3) + (small_term >> 4);
wire [7:0] magnitude_major = (large_term >> 1) + (large_term >> 2) + (small_term >> 1) + (small_term >> 3) + (small_term >> 4);
wire [7:0] magnitude = small_minor ? magnitude_minor : magnitude_major;

// window sums
reg [15:0] early_sum;
reg [15:0] late_sum;
reg        sum_last;

always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
        early_sum <= 16'd0;
        late_sum <= 16'd0;
        sum_last <= 1'b0;
    end else if (arming) begin
        early_sum <= 16'd0;
        late_sum <= 16'd0;
        sum_last <= 1'b0;
    end else begin
        sum_last <= part_last;
        if (part_valid && !part_late)
            early_sum <= early_sum + {8'd0, magnitude};
        if (part_valid && part_late)
            late_sum <= late_sum + {8'd0, magnitude};
    end
end

// threshold and result
wire [16:0] total = {1'b0, early_sum} + {1'b0, late_sum};
wire [16:0] difference = {1'b0, early_sum} - {1'b0, late_sum};
wire        qualified = ({5'd0, total} >= cfg_thresh);

always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
        res_valid <= 1'b0;
        res_pos_valid <= 1'b0;
        res_time_valid <= 1'b0;
        res_diff <= 21'd0;
        res_t_meas <= 11'd0;
        res_spiral <= 11'd0;
        res_wedge <= 10'd0;
        res_zone <= 8'd0;
        res_channel <= 3'd0;
    end else begin
        res_valid <= sum_last;
        res_pos_valid <= sum_last & qualified;
        res_time_valid <= sum_last & qualified & matched;
        res_diff <= sum_last ? {{4{difference[16]}}, difference} : 21'd0;
        res_t_meas <= sum_last ? t_meas : 11'd0;
        res_spiral <= sum_last ? spiral : 11'd0;
        res_wedge <= sum_last ? wedge : 10'd0;
        res_zone <= sum_last ? zone : 8'd0;
        res_channel <= sum_last ? CHANNEL_ID : 3'd0;
    end
end

endmodule
