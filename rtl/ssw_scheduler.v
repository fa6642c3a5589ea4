module ssw_scheduler #(
    parameter NUM_CHANNELS = 4
) (
    input  wire                    clk,
    input  wire                    rst_n,

    input  wire                    cfg_run,
    input  wire [9:0]              cfg_start_spiral,
    input  wire                    wedge_start,
    input  wire [8:0]              wedge,

    output wire                    map_even_en,
    output wire [8:0]              map_even_addr,
    input  wire [31:0]             map_even_rdata,
    output wire                    map_odd_en,
    output wire [8:0]              map_odd_addr,
    input  wire [31:0]             map_odd_rdata,

    input  wire [NUM_CHANNELS-1:0] chan_busy,
    output reg  [NUM_CHANNELS-1:0] arm,
    output reg  [13:0]             arm_delay,
    output reg  [7:0]              arm_len,
    output reg  [9:0]              arm_spiral,
    output reg  [8:0]              arm_wedge,
    output reg  [7:0]              arm_zone,

    output wire                    skip_valid,
    output wire [31:0]             skip_word,
    input  wire                    skip_taken
);

localparam READ_TO_WRITE = 9;
localparam MIN_SPACING = READ_TO_WRITE + 3;
localparam signed [16:0] SPACING = MIN_SPACING;

// the arm delay is start' less these leads, because the two spirals are armed in
// cycles W+7 and W+8 and a channel opens one cycle before the first beat reaches it
localparam [13:0] FIRST_LEAD = 14'd8;
localparam [13:0] SECOND_LEAD = 14'd9;

// cycle count
reg [16:0] cycle_count;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
        cycle_count <= 17'd0;
    else
        cycle_count <= cycle_count + 17'd1;
end

// spiral index
reg       run_q;
reg [9:0] spiral;
wire      read_start = wedge_start & cfg_run;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        run_q <= 1'b0;
        spiral <= 10'd0;
    end else begin
        run_q <= cfg_run;
        if (cfg_run && !run_q)
            spiral <= cfg_start_spiral;
        else if (read_start)
            spiral <= spiral + 10'd2;
    end
end

// map addresses
assign map_even_en = read_start;
assign map_even_addr = spiral[9:1] + {8'd0, spiral[0]};
assign map_odd_en = read_start;
assign map_odd_addr = spiral[9:1];

// swap select
reg swap_select;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
        swap_select <= 1'b0;
    else if (read_start)
        swap_select <= (map_even_addr != map_odd_addr);
end

// read in flight
reg [2:0]  read_step;
reg [9:0]  read_spiral;
reg [8:0]  read_wedge;
reg [16:0] wedge_time;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        read_step <= 3'd0;
        read_spiral <= 10'd0;
        read_wedge <= 9'd0;
        wedge_time <= 17'd0;
    end else begin
        read_step <= {read_step[1:0], read_start};
        if (read_start) begin
            read_spiral <= spiral;
            read_wedge <= wedge;
            wedge_time <= cycle_count - 17'd1;
        end
    end
end

// word order
// run is sampled once more, in R+3, so that a stop of run after the map read
// drops the pair; the decisions in R+5 and R+6 look at run themselves
reg        pair_valid;
reg [29:0] first_entry;
reg [29:0] second_entry;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        pair_valid <= 1'b0;
        first_entry <= 30'd0;
        second_entry <= 30'd0;
    end else begin
        pair_valid <= read_step[2] & cfg_run;
        if (read_step[2]) begin
            first_entry <= swap_select ? {map_odd_rdata[31:10], map_odd_rdata[7:0]} : {map_even_rdata[31:10], map_even_rdata[7:0]};
            second_entry <= swap_select ? {map_even_rdata[31:10], map_even_rdata[7:0]} : {map_odd_rdata[31:10], map_odd_rdata[7:0]};
        end
    end
end

// window ends
wire [13:0] first_start = (first_entry[29:16] < 14'd16) ? 14'd16 : first_entry[29:16];
wire [7:0]  first_len = first_entry[15:8];
wire [16:0] first_end = wedge_time + {3'd0, first_start} + {9'd0, first_len} - 17'd1;

wire [13:0] second_start = (second_entry[29:16] < 14'd16) ? 14'd16 : second_entry[29:16];
wire [7:0]  second_len = second_entry[15:8];
wire [16:0] second_end = wedge_time + {3'd0, second_start} + {9'd0, second_len} - 17'd1;

// the one sampling point in R+3 covers every stop of 3 cycles or more;
// the command unit cannot make a shorter one
stop_length: assert property (@(posedge clk) disable iff (!rst_n)
    $rose(cfg_run) |-> !$past(cfg_run, 2) && !$past(cfg_run, 3));

// candidate spiral
reg        cand_valid;
reg [16:0] cand_end;
reg [13:0] cand_delay;
reg [7:0]  cand_len;
reg [7:0]  cand_zone;
reg [9:0]  cand_spiral;

reg        held_valid;
reg [16:0] held_end;
reg [13:0] held_delay;
reg [7:0]  held_len;
reg [7:0]  held_zone;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        cand_valid <= 1'b0;
        cand_end <= 17'd0;
        cand_delay <= 14'd0;
        cand_len <= 8'd0;
        cand_zone <= 8'd0;
        cand_spiral <= 10'd0;
        held_valid <= 1'b0;
        held_end <= 17'd0;
        held_delay <= 14'd0;
        held_len <= 8'd0;
        held_zone <= 8'd0;
    end else if (pair_valid) begin
        cand_valid <= (first_len != 8'd0);
        cand_end <= first_end;
        cand_delay <= first_start - FIRST_LEAD;
        cand_len <= first_len;
        cand_zone <= first_entry[7:0];
        cand_spiral <= read_spiral;
        held_valid <= (second_len != 8'd0);
        held_end <= second_end;
        held_delay <= second_start - SECOND_LEAD;
        held_len <= second_len;
        held_zone <= second_entry[7:0];
    end else begin
        cand_valid <= held_valid;
        held_valid <= 1'b0;
        if (held_valid) begin
            cand_end <= held_end;
            cand_delay <= held_delay;
            cand_len <= held_len;
            cand_zone <= held_zone;
            cand_spiral <= read_spiral + 10'd1;
        end
    end
end

// spacing and free channels
// only busy channels are compared. A channel is busy until 6 cycles after its window
// end and a new end lies at least 9 cycles ahead, so an untracked end is 16 or more away.
wire [NUM_CHANNELS-1:0] live = chan_busy | arm;
wire [NUM_CHANNELS-1:0] close;

wire [NUM_CHANNELS-1:0] idle = ~live;
wire [NUM_CHANNELS-1:0] lowest_idle = idle & (~idle + {{(NUM_CHANNELS-1){1'b0}}, 1'b1});
wire                    decide = cand_valid & cfg_run;
wire                    spacing_hit = (close != {NUM_CHANNELS{1'b0}});
wire                    no_channel = (idle == {NUM_CHANNELS{1'b0}});
wire                    skip = decide & (spacing_hit | no_channel);
wire [NUM_CHANNELS-1:0] arm_next = (decide && !spacing_hit) ? lowest_idle : {NUM_CHANNELS{1'b0}};

genvar c;
generate
    for (c = 0; c < NUM_CHANNELS; c = c + 1) begin : g_track
        reg         [16:0] end_time;
        wire signed [16:0] end_gap = cand_end - end_time;

        assign close[c] = live[c] && (end_gap < SPACING) && (end_gap > -SPACING);

        always @(posedge clk or negedge rst_n) begin
            if (!rst_n)
                end_time <= 17'd0;
            else if (arm_next[c])
                end_time <= cand_end;
        end
    end
endgenerate

// arming bus
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        arm <= {NUM_CHANNELS{1'b0}};
        arm_delay <= 14'd0;
        arm_len <= 8'd0;
        arm_spiral <= 10'd0;
        arm_wedge <= 9'd0;
        arm_zone <= 8'd0;
    end else begin
        arm <= arm_next;
        if (decide) begin
            arm_delay <= cand_delay;
            arm_len <= cand_len;
            arm_spiral <= cand_spiral;
            arm_wedge <= read_wedge;
            arm_zone <= cand_zone;
        end
    end
end

// reserved map bits
wire map_reserved_unused = &{map_even_rdata[9:8], map_odd_rdata[9:8]};

// skipped crossings, two deep
// a third word finds the queue full and is dropped, which legal rates never reach
wire [19:0] skip_entry = {spacing_hit, cand_spiral, read_wedge};
wire        skip_pop = skip_valid & skip_taken;

reg [1:0]  skip_count;
reg [19:0] skip_head;
reg [19:0] skip_tail;

assign skip_valid = (skip_count != 2'd0);
assign skip_word = {4'h2, skip_head[19], 1'b0, skip_head[18:9], skip_head[8:0], 7'd0};

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        skip_count <= 2'd0;
        skip_head <= 20'd0;
        skip_tail <= 20'd0;
    end else begin
        case ({skip, skip_pop})
            2'b10: begin
                if (skip_count == 2'd0)
                    skip_head <= skip_entry;
                if (skip_count == 2'd1)
                    skip_tail <= skip_entry;
                if (skip_count != 2'd2)
                    skip_count <= skip_count + 2'd1;
            end
            2'b01: begin
                skip_head <= skip_tail;
                skip_count <= skip_count - 2'd1;
            end
            2'b11: begin
                if (skip_count == 2'd1)
                    skip_head <= skip_entry;
                else begin
                    skip_head <= skip_tail;
                    skip_tail <= skip_entry;
                end
            end
            default: begin
            end
        endcase
    end
end

endmodule
