module ssw_engine #(
    parameter NUM_CHANNELS = 4
) (
    input  wire        clk_core,
    input  wire        rst_core_n,

    input  wire [47:0] smp_data,
    input  wire        smp_valid,

    input  wire [15:0] act_data,
    input  wire        act_valid,

    input  wire [31:0] cmd_data,
    input  wire        cmd_valid,
    output wire        cmd_ready,

    output wire [7:0]  wr_nrz,
    output wire        wr_gate,
    output wire [6:0]  wr_phase,

    output wire [15:0] pes_data,
    output wire        pes_valid,
    input  wire        pes_ready,

    output wire [31:0] sts_data,
    output wire        sts_valid,
    input  wire        sts_ready,

    input  wire        scan_en,
    input  wire        test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [7:0]  scan_out,

    input  wire        bist_en,
    input  wire [2:0]  bist_sel,
    input  wire [8:0]  bist_addr,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [7:0]  bist_pattern,
    output wire        bist_fail
);

    localparam RESULT_WIDTH = 65;

    wire clk = clk_core;
    wire rst_n;
    wire rst_port_n;

    // scan chains are stitched in the layout
    assign scan_out = 8'd0;

    // reset
    ssw_reset_sync u_reset_sync (
        .clk        (clk),
        .rst_core_n (rst_core_n),
        .test_mode  (test_mode),
        .rst_port_n (rst_port_n),
        .rst_n      (rst_n)
    );

    // input port registers
    reg [47:0] smp_data_q;
    reg        smp_valid_q;
    reg [15:0] act_data_q;
    reg        act_valid_q;
    reg        bist_en_q;
    reg [2:0]  bist_sel_q;
    reg [8:0]  bist_addr_q;
    reg        bist_wen_q;
    reg        bist_ren_q;
    reg [7:0]  bist_pattern_q;

    always @(posedge clk) begin
        smp_data_q <= smp_data;
        act_data_q <= act_data;
        bist_sel_q <= bist_sel;
        bist_addr_q <= bist_addr;
        bist_pattern_q <= bist_pattern;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            smp_valid_q <= 1'b0;
            act_valid_q <= 1'b0;
            bist_en_q <= 1'b0;
            bist_wen_q <= 1'b0;
            bist_ren_q <= 1'b0;
        end else begin
            smp_valid_q <= smp_valid;
            act_valid_q <= act_valid;
            bist_en_q <= bist_en;
            bist_wen_q <= bist_wen;
            bist_ren_q <= bist_ren;
        end
    end

    // configuration
    wire        cfg_we;
    wire [7:0]  cfg_addr;
    wire [31:0] cfg_wdata;
    wire        cfg_run;
    wire        cfg_learn;
    wire [22:0] cfg_freq;
    wire [15:0] cfg_wedge_len;
    wire [9:0]  cfg_num_wedges;
    wire [9:0]  cfg_start_spiral;
    wire [21:0] cfg_thresh;
    wire [15:0] cfg_sync_mark;
    wire [12:0] cfg_pitch;
    wire [3:0]  cfg_ashift;
    wire [3:0]  cfg_lshift;

    ssw_config u_config (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .cfg_we           (cfg_we),
        .cfg_addr         (cfg_addr),
        .cfg_wdata        (cfg_wdata),
        .cfg_run          (cfg_run),
        .cfg_learn        (cfg_learn),
        .cfg_freq         (cfg_freq),
        .cfg_wedge_len    (cfg_wedge_len),
        .cfg_num_wedges   (cfg_num_wedges),
        .cfg_start_spiral (cfg_start_spiral),
        .cfg_thresh       (cfg_thresh),
        .cfg_sync_mark    (cfg_sync_mark),
        .cfg_pitch        (cfg_pitch),
        .cfg_ashift       (cfg_ashift),
        .cfg_lshift       (cfg_lshift)
    );

    // memory nets
    wire        map_even_func_en;
    wire [8:0]  map_even_func_addr;
    wire [31:0] map_even_rdata;
    wire        map_even_load_req;
    wire [8:0]  map_even_load_addr;
    wire [31:0] map_even_load_wdata;
    wire        map_even_load_ack;

    wire        map_odd_func_en;
    wire [8:0]  map_odd_func_addr;
    wire [31:0] map_odd_rdata;
    wire        map_odd_load_req;
    wire [8:0]  map_odd_load_addr;
    wire [31:0] map_odd_load_wdata;
    wire        map_odd_load_ack;

    wire        state_func_en;
    wire        state_func_we;
    wire [8:0]  state_func_addr;
    wire [63:0] state_func_wdata;
    wire [63:0] state_rdata;
    wire        state_load_req;
    wire [8:0]  state_load_addr;
    wire [63:0] state_load_wdata;
    wire        state_load_ack;

    wire        rro_func_en;
    wire        rro_func_we;
    wire [8:0]  rro_func_addr;
    wire [63:0] rro_func_wdata;
    wire [63:0] rro_rdata;
    wire        rro_load_req;
    wire [8:0]  rro_load_addr;
    wire [63:0] rro_load_wdata;
    wire        rro_load_ack;

    wire        gain_func_en;
    wire [7:0]  gain_func_addr;
    wire [31:0] gain_rdata;
    wire        gain_load_req;
    wire [7:0]  gain_load_addr;
    wire [31:0] gain_load_wdata;
    wire        gain_load_ack;

    wire        pat0_func_en;
    wire [7:0]  pat0_func_addr;
    wire [63:0] pat0_rdata;
    wire        pat0_load_req;
    wire [7:0]  pat0_load_addr;
    wire [63:0] pat0_load_wdata;
    wire        pat0_load_ack;

    wire        pat1_func_en;
    wire [7:0]  pat1_func_addr;
    wire [63:0] pat1_rdata;
    wire        pat1_load_req;
    wire [7:0]  pat1_load_addr;
    wire [63:0] pat1_load_wdata;
    wire        pat1_load_ack;

    // memory test
    wire       bist_active;
    wire [6:0] bist_we;
    wire [6:0] bist_re;
    wire [6:0] bist_mismatch;

    ssw_mbist u_mbist (
        .clk           (clk),
        .rst_port_n    (rst_port_n),
        .bist_en_q     (bist_en_q),
        .bist_sel_q    (bist_sel_q),
        .bist_wen_q    (bist_wen_q),
        .bist_ren_q    (bist_ren_q),
        .bist_mismatch (bist_mismatch),
        .bist_active   (bist_active),
        .bist_we       (bist_we),
        .bist_re       (bist_re),
        .bist_fail     (bist_fail)
    );

    // timing
    wire        wedge_start;
    wire [8:0]  wedge;
    wire        mark;
    wire        corr_valid;
    wire [15:0] corr;
    wire        tf_valid;
    wire [11:0] tf;

    ssw_phase_acc u_phase_acc (
        .clk            (clk),
        .rst_n          (rst_n),
        .cfg_run        (cfg_run),
        .cfg_freq       (cfg_freq),
        .cfg_wedge_len  (cfg_wedge_len),
        .cfg_num_wedges (cfg_num_wedges),
        .corr_valid     (corr_valid),
        .corr           (corr),
        .tf_valid       (tf_valid),
        .tf             (tf),
        .wedge_start    (wedge_start),
        .wedge          (wedge),
        .mark           (mark),
        .wr_phase       (wr_phase)
    );

    // scheduler
    wire [NUM_CHANNELS-1:0] chan_busy;
    wire [NUM_CHANNELS-1:0] arm;
    wire [13:0]             arm_delay;
    wire [7:0]              arm_len;
    wire [9:0]              arm_spiral;
    wire [8:0]              arm_wedge;
    wire [7:0]              arm_zone;
    wire                    skip_valid;
    wire [31:0]             skip_word;
    wire                    skip_taken;

    ssw_scheduler #(
        .NUM_CHANNELS (NUM_CHANNELS)
    ) u_scheduler (
        .clk              (clk),
        .rst_n            (rst_n),
        .cfg_run          (cfg_run),
        .cfg_start_spiral (cfg_start_spiral),
        .wedge_start      (wedge_start),
        .wedge            (wedge),
        .map_even_en      (map_even_func_en),
        .map_even_addr    (map_even_func_addr),
        .map_even_rdata   (map_even_rdata),
        .map_odd_en       (map_odd_func_en),
        .map_odd_addr     (map_odd_func_addr),
        .map_odd_rdata    (map_odd_rdata),
        .chan_busy        (chan_busy),
        .arm              (arm),
        .arm_delay        (arm_delay),
        .arm_len          (arm_len),
        .arm_spiral       (arm_spiral),
        .arm_wedge        (arm_wedge),
        .arm_zone         (arm_zone),
        .skip_valid       (skip_valid),
        .skip_word        (skip_word),
        .skip_taken       (skip_taken)
    );

    // demodulator channels
    wire [NUM_CHANNELS*RESULT_WIDTH-1:0] channel_result;

    genvar channel;
    generate
        for (channel = 0; channel < NUM_CHANNELS; channel = channel + 1) begin : g_channel
            wire        res_valid;
            wire        res_pos_valid;
            wire        res_time_valid;
            wire [20:0] res_diff;
            wire [10:0] res_t_meas;
            wire [9:0]  res_spiral;
            wire [8:0]  res_wedge;
            wire [7:0]  res_zone;
            wire [2:0]  res_channel;

            ssw_demod #(
                .CHANNEL (channel)
            ) u_demod (
                .clk            (clk),
                .rst_n          (rst_n),
                .scan_en        (scan_en),
                .arm            (arm[channel]),
                .arm_delay      (arm_delay),
                .arm_len        (arm_len),
                .arm_spiral     (arm_spiral),
                .arm_wedge      (arm_wedge),
                .arm_zone       (arm_zone),
                .busy           (chan_busy[channel]),
                .cfg_thresh     (cfg_thresh),
                .cfg_sync_mark  (cfg_sync_mark),
                .smp_data_q     (smp_data_q),
                .smp_valid_q    (smp_valid_q),
                .res_valid      (res_valid),
                .res_pos_valid  (res_pos_valid),
                .res_time_valid (res_time_valid),
                .res_diff       (res_diff),
                .res_t_meas     (res_t_meas),
                .res_spiral     (res_spiral),
                .res_wedge      (res_wedge),
                .res_zone       (res_zone),
                .res_channel    (res_channel)
            );

            assign channel_result[channel*RESULT_WIDTH +: RESULT_WIDTH] = {res_valid, res_pos_valid, res_time_valid, res_diff, res_t_meas, res_spiral, res_wedge, res_zone, res_channel};
        end
    endgenerate

    // Window ends never meet, so at most one channel drives a nonzero result in a cycle and the
    // buses are merged by OR without a select.
    reg [RESULT_WIDTH-1:0] result;
    integer index;

    always @(*) begin
        result = {RESULT_WIDTH{1'b0}};
        for (index = 0; index < NUM_CHANNELS; index = index + 1) begin
            result = result | channel_result[index*RESULT_WIDTH +: RESULT_WIDTH];
        end
    end

    wire        res_valid = result[64];
    wire        res_pos_valid = result[63];
    wire        res_time_valid = result[62];
    wire [20:0] res_diff = result[61:41];
    wire [10:0] res_t_meas = result[40:30];
    wire [9:0]  res_spiral = result[29:20];
    wire [8:0]  res_wedge = result[19:11];
    wire [7:0]  res_zone = result[10:3];
    wire [2:0]  res_channel = result[2:0];

    // estimator
    wire        state_busy;
    wire        pes_push;
    wire [15:0] pes_word;
    wire        xing_valid;
    wire [31:0] xing_word;
    wire        xing_taken;

    ssw_estimator u_estimator (
        .clk            (clk),
        .rst_n          (rst_n),
        .res_valid      (res_valid),
        .res_pos_valid  (res_pos_valid),
        .res_time_valid (res_time_valid),
        .res_diff       (res_diff),
        .res_t_meas     (res_t_meas),
        .res_spiral     (res_spiral),
        .res_wedge      (res_wedge),
        .res_zone       (res_zone),
        .res_channel    (res_channel),
        .act_valid_q    (act_valid_q),
        .act_data_q     (act_data_q),
        .cfg_learn      (cfg_learn),
        .cfg_ashift     (cfg_ashift),
        .cfg_lshift     (cfg_lshift),
        .cfg_pitch      (cfg_pitch),
        .gain_en        (gain_func_en),
        .gain_addr      (gain_func_addr),
        .gain_rdata     (gain_rdata),
        .state_en       (state_func_en),
        .state_we       (state_func_we),
        .state_addr     (state_func_addr),
        .state_wdata    (state_func_wdata),
        .state_rdata    (state_rdata),
        .rro_en         (rro_func_en),
        .rro_we         (rro_func_we),
        .rro_addr       (rro_func_addr),
        .rro_wdata      (rro_func_wdata),
        .rro_rdata      (rro_rdata),
        .state_busy     (state_busy),
        .pes_push       (pes_push),
        .pes_word       (pes_word),
        .xing_valid     (xing_valid),
        .xing_word      (xing_word),
        .xing_taken     (xing_taken),
        .corr_valid     (corr_valid),
        .corr           (corr),
        .tf_valid       (tf_valid),
        .tf             (tf)
    );

    // wedge generator
    wire        swap_req;
    wire        swap_pending;
    wire        active_buf;
    wire        patlen_we;
    wire [11:0] patlen_value;
    wire        swap_done_valid;
    wire [31:0] swap_done_word;
    wire        swap_done_taken;

    ssw_wedge_gen u_wedge_gen (
        .clk             (clk),
        .rst_n           (rst_n),
        .rst_port_n      (rst_port_n),
        .cfg_run         (cfg_run),
        .wedge_start     (wedge_start),
        .mark            (mark),
        .swap_req        (swap_req),
        .swap_pending    (swap_pending),
        .active_buf      (active_buf),
        .patlen_we       (patlen_we),
        .patlen_value    (patlen_value),
        .pat0_en         (pat0_func_en),
        .pat0_addr       (pat0_func_addr),
        .pat0_rdata      (pat0_rdata),
        .pat1_en         (pat1_func_en),
        .pat1_addr       (pat1_func_addr),
        .pat1_rdata      (pat1_rdata),
        .swap_done_valid (swap_done_valid),
        .swap_done_word  (swap_done_word),
        .swap_done_taken (swap_done_taken),
        .wr_nrz          (wr_nrz),
        .wr_gate         (wr_gate)
    );

    // command unit
    wire        pes_overflow;
    wire        sts_overflow;
    wire        flags_clear;
    wire        pes_overflow_set;
    wire        cmd_sts_dropped;
    wire        cmd_sts_valid;
    wire [31:0] cmd_sts_word;
    wire        cmd_sts_taken;

    ssw_cmd_rx u_cmd_rx (
        .clk                 (clk),
        .rst_n               (rst_n),
        .rst_port_n          (rst_port_n),
        .cmd_data            (cmd_data),
        .cmd_valid           (cmd_valid),
        .cmd_ready           (cmd_ready),
        .bist_active         (bist_active),
        .cfg_we              (cfg_we),
        .cfg_addr            (cfg_addr),
        .cfg_wdata           (cfg_wdata),
        .map_even_load_req   (map_even_load_req),
        .map_even_load_addr  (map_even_load_addr),
        .map_even_load_wdata (map_even_load_wdata),
        .map_even_load_ack   (map_even_load_ack),
        .map_odd_load_req    (map_odd_load_req),
        .map_odd_load_addr   (map_odd_load_addr),
        .map_odd_load_wdata  (map_odd_load_wdata),
        .map_odd_load_ack    (map_odd_load_ack),
        .state_load_req      (state_load_req),
        .state_load_addr     (state_load_addr),
        .state_load_wdata    (state_load_wdata),
        .state_load_ack      (state_load_ack),
        .rro_load_req        (rro_load_req),
        .rro_load_addr       (rro_load_addr),
        .rro_load_wdata      (rro_load_wdata),
        .rro_load_ack        (rro_load_ack),
        .gain_load_req       (gain_load_req),
        .gain_load_addr      (gain_load_addr),
        .gain_load_wdata     (gain_load_wdata),
        .gain_load_ack       (gain_load_ack),
        .pat0_load_req       (pat0_load_req),
        .pat0_load_addr      (pat0_load_addr),
        .pat0_load_wdata     (pat0_load_wdata),
        .pat0_load_ack       (pat0_load_ack),
        .pat1_load_req       (pat1_load_req),
        .pat1_load_addr      (pat1_load_addr),
        .pat1_load_wdata     (pat1_load_wdata),
        .pat1_load_ack       (pat1_load_ack),
        .state_busy          (state_busy),
        .swap_req            (swap_req),
        .swap_pending        (swap_pending),
        .active_buf          (active_buf),
        .patlen_we           (patlen_we),
        .patlen_value        (patlen_value),
        .pes_overflow        (pes_overflow),
        .sts_overflow        (sts_overflow),
        .flags_clear         (flags_clear),
        .pes_overflow_set    (pes_overflow_set),
        .cmd_sts_valid       (cmd_sts_valid),
        .cmd_sts_word        (cmd_sts_word),
        .cmd_sts_taken       (cmd_sts_taken),
        .cmd_sts_dropped     (cmd_sts_dropped)
    );

    // position error stream
    /* verilator lint_off UNUSEDSIGNAL */
    wire pes_taken;
    wire pes_dropped;
    wire [2:0] sts_dropped_other;
    /* verilator lint_on UNUSEDSIGNAL */

    ssw_stream_fifo #(
        .WIDTH   (16),
        .DEPTH   (16),
        .SOURCES (1)
    ) u_pes_fifo (
        .clk            (clk),
        .rst_n          (rst_n),
        .rst_port_n     (rst_port_n),
        .scan_en        (scan_en),
        .push_valid     (pes_push),
        .push_data      (pes_word),
        .push_taken     (pes_taken),
        .push_dropped   (pes_dropped),
        .out_data       (pes_data),
        .out_valid      (pes_valid),
        .out_ready      (pes_ready),
        .overflow       (pes_overflow),
        .overflow_set   (pes_overflow_set),
        .overflow_clear (flags_clear)
    );

    // status stream, estimator first and command unit last
    ssw_stream_fifo #(
        .WIDTH   (32),
        .DEPTH   (8),
        .SOURCES (4)
    ) u_sts_fifo (
        .clk            (clk),
        .rst_n          (rst_n),
        .rst_port_n     (rst_port_n),
        .scan_en        (scan_en),
        .push_valid     ({cmd_sts_valid, swap_done_valid, skip_valid, xing_valid}),
        .push_data      ({cmd_sts_word, swap_done_word, skip_word, xing_word}),
        .push_taken     ({cmd_sts_taken, swap_done_taken, skip_taken, xing_taken}),
        .push_dropped   ({cmd_sts_dropped, sts_dropped_other}),
        .out_data       (sts_data),
        .out_valid      (sts_valid),
        .out_ready      (sts_ready),
        .overflow       (sts_overflow),
        .overflow_set   (1'b0),
        .overflow_clear (flags_clear)
    );

    // spiral map banks
    ssw_sram #(
        .WORDS (512),
        .WIDTH (32)
    ) u_map_even (
        .clk           (clk),
        .rst_n         (rst_n),
        .func_en       (map_even_func_en),
        .func_we       (1'b0),
        .func_addr     (map_even_func_addr),
        .func_wdata    (32'd0),
        .load_req      (map_even_load_req),
        .load_addr     (map_even_load_addr),
        .load_wdata    (map_even_load_wdata),
        .load_ack      (map_even_load_ack),
        .rdata         (map_even_rdata),
        .bist_active   (bist_active),
        .bist_we       (bist_we[0]),
        .bist_re       (bist_re[0]),
        .bist_addr     (bist_addr_q),
        .bist_pattern  (bist_pattern_q),
        .bist_mismatch (bist_mismatch[0])
    );

    ssw_sram #(
        .WORDS (512),
        .WIDTH (32)
    ) u_map_odd (
        .clk           (clk),
        .rst_n         (rst_n),
        .func_en       (map_odd_func_en),
        .func_we       (1'b0),
        .func_addr     (map_odd_func_addr),
        .func_wdata    (32'd0),
        .load_req      (map_odd_load_req),
        .load_addr     (map_odd_load_addr),
        .load_wdata    (map_odd_load_wdata),
        .load_ack      (map_odd_load_ack),
        .rdata         (map_odd_rdata),
        .bist_active   (bist_active),
        .bist_we       (bist_we[1]),
        .bist_re       (bist_re[1]),
        .bist_addr     (bist_addr_q),
        .bist_pattern  (bist_pattern_q),
        .bist_mismatch (bist_mismatch[1])
    );

    // estimator state and runout
    ssw_sram #(
        .WORDS (512),
        .WIDTH (64)
    ) u_state (
        .clk           (clk),
        .rst_n         (rst_n),
        .func_en       (state_func_en),
        .func_we       (state_func_we),
        .func_addr     (state_func_addr),
        .func_wdata    (state_func_wdata),
        .load_req      (state_load_req),
        .load_addr     (state_load_addr),
        .load_wdata    (state_load_wdata),
        .load_ack      (state_load_ack),
        .rdata         (state_rdata),
        .bist_active   (bist_active),
        .bist_we       (bist_we[2]),
        .bist_re       (bist_re[2]),
        .bist_addr     (bist_addr_q),
        .bist_pattern  (bist_pattern_q),
        .bist_mismatch (bist_mismatch[2])
    );

    ssw_sram #(
        .WORDS (512),
        .WIDTH (64)
    ) u_rro (
        .clk           (clk),
        .rst_n         (rst_n),
        .func_en       (rro_func_en),
        .func_we       (rro_func_we),
        .func_addr     (rro_func_addr),
        .func_wdata    (rro_func_wdata),
        .load_req      (rro_load_req),
        .load_addr     (rro_load_addr),
        .load_wdata    (rro_load_wdata),
        .load_ack      (rro_load_ack),
        .rdata         (rro_rdata),
        .bist_active   (bist_active),
        .bist_we       (bist_we[3]),
        .bist_re       (bist_re[3]),
        .bist_addr     (bist_addr_q),
        .bist_pattern  (bist_pattern_q),
        .bist_mismatch (bist_mismatch[3])
    );

    // zone gains
    ssw_sram #(
        .WORDS (256),
        .WIDTH (32)
    ) u_gain (
        .clk           (clk),
        .rst_n         (rst_n),
        .func_en       (gain_func_en),
        .func_we       (1'b0),
        .func_addr     (gain_func_addr),
        .func_wdata    (32'd0),
        .load_req      (gain_load_req),
        .load_addr     (gain_load_addr),
        .load_wdata    (gain_load_wdata),
        .load_ack      (gain_load_ack),
        .rdata         (gain_rdata),
        .bist_active   (bist_active),
        .bist_we       (bist_we[4]),
        .bist_re       (bist_re[4]),
        .bist_addr     (bist_addr_q),
        .bist_pattern  (bist_pattern_q),
        .bist_mismatch (bist_mismatch[4])
    );

    // pattern buffers
    ssw_sram #(
        .WORDS (256),
        .WIDTH (64)
    ) u_pat0 (
        .clk           (clk),
        .rst_n         (rst_n),
        .func_en       (pat0_func_en),
        .func_we       (1'b0),
        .func_addr     (pat0_func_addr),
        .func_wdata    (64'd0),
        .load_req      (pat0_load_req),
        .load_addr     (pat0_load_addr),
        .load_wdata    (pat0_load_wdata),
        .load_ack      (pat0_load_ack),
        .rdata         (pat0_rdata),
        .bist_active   (bist_active),
        .bist_we       (bist_we[5]),
        .bist_re       (bist_re[5]),
        .bist_addr     (bist_addr_q),
        .bist_pattern  (bist_pattern_q),
        .bist_mismatch (bist_mismatch[5])
    );

    ssw_sram #(
        .WORDS (256),
        .WIDTH (64)
    ) u_pat1 (
        .clk           (clk),
        .rst_n         (rst_n),
        .func_en       (pat1_func_en),
        .func_we       (1'b0),
        .func_addr     (pat1_func_addr),
        .func_wdata    (64'd0),
        .load_req      (pat1_load_req),
        .load_addr     (pat1_load_addr),
        .load_wdata    (pat1_load_wdata),
        .load_ack      (pat1_load_ack),
        .rdata         (pat1_rdata),
        .bist_active   (bist_active),
        .bist_we       (bist_we[6]),
        .bist_re       (bist_re[6]),
        .bist_addr     (bist_addr_q),
        .bist_pattern  (bist_pattern_q),
        .bist_mismatch (bist_mismatch[6])
    );

endmodule
