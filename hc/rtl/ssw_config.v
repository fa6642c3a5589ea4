module ssw_config (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        cfg_we,
    input  wire [7:0]  cfg_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] cfg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */

    output reg         cfg_run,
    output reg         cfg_learn,
    output reg  [22:0] cfg_freq,
    output reg  [15:0] cfg_wedge_len,
    output reg  [10:0] cfg_num_wedges,
    output reg  [10:0] cfg_start_spiral,
    output reg  [21:0] cfg_thresh,
    output reg  [15:0] cfg_sync_mark,
    output reg  [11:0] cfg_pitch,
    output reg  [3:0]  cfg_ashift,
    output reg  [3:0]  cfg_lshift
);

    localparam [7:0] ADDR_CTRL         = 8'h00;
    localparam [7:0] ADDR_FREQ         = 8'h01;
    localparam [7:0] ADDR_WEDGE_LEN    = 8'h02;
    localparam [7:0] ADDR_NUM_WEDGES   = 8'h03;
    localparam [7:0] ADDR_START_SPIRAL = 8'h04;
    localparam [7:0] ADDR_THRESH       = 8'h05;
    localparam [7:0] ADDR_SYNC_MARK    = 8'h06;
    localparam [7:0] ADDR_PITCH        = 8'h07;
    localparam [7:0] ADDR_SHIFTS       = 8'h08;

    wire gclk;

    ssw_clock_gate u_clock_gate (
        .clk     (clk),
        .enable  (cfg_we),
        .scan_en (scan_en),
        .gclk    (gclk)
    );

    // Every register is clocked only in the cycle of a write, so the address decode alone
    // selects the one that loads. Writes to reserved addresses clock the bank and change nothing.
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_run <= 1'b0;
            cfg_learn <= 1'b0;
            cfg_freq <= 23'd0;
            cfg_wedge_len <= 16'd0;
            cfg_num_wedges <= 11'd0;
            cfg_start_spiral <= 11'd0;
            cfg_thresh <= 22'd0;
            cfg_sync_mark <= 16'd0;
            cfg_pitch <= 12'd0;
            cfg_ashift <= 4'd0;
            cfg_lshift <= 4'd0;
        end else begin
            case (cfg_addr)
                ADDR_CTRL: begin
                    cfg_run <= cfg_wdata[0];
                    cfg_learn <= cfg_wdata[1];
                end
                ADDR_FREQ: begin
                    cfg_freq <= cfg_wdata[22:0];
                end
                ADDR_WEDGE_LEN: begin
                    cfg_wedge_len <= cfg_wdata[15:0];
                end
                ADDR_NUM_WEDGES: begin
                    cfg_num_wedges <= cfg_wdata[10:0];
                end
                ADDR_START_SPIRAL: begin
                    cfg_start_spiral <= cfg_wdata[10:0];
                end
                ADDR_THRESH: begin
                    cfg_thresh <= cfg_wdata[21:0];
                end
                ADDR_SYNC_MARK: begin
                    cfg_sync_mark <= cfg_wdata[15:0];
                end
                ADDR_PITCH: begin
                    cfg_pitch <= cfg_wdata[11:0];
                end
                ADDR_SHIFTS: begin
                    cfg_ashift <= cfg_wdata[3:0];
                    cfg_lshift <= cfg_wdata[7:4];
                end
                default: begin
                end
            endcase
        end
    end

endmodule
