module ssw_wedge_gen (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        rst_port_n,

    input  wire        cfg_run,
    input  wire        wedge_start,
    input  wire        mark,

    input  wire        swap_req,
    output reg         swap_pending,
    output reg         active_buf,
    input  wire        patlen_we,
    input  wire [11:0] patlen_value,

    output wire        pat0_en,
    output wire [7:0]  pat0_addr,
    input  wire [63:0] pat0_rdata,
    output wire        pat1_en,
    output wire [7:0]  pat1_addr,
    input  wire [63:0] pat1_rdata,

    output reg         swap_done_valid,
    output wire [31:0] swap_done_word,
    input  wire        swap_done_taken,

    output reg  [7:0]  wr_nrz,
    output reg         wr_gate
);

// buffer swap
// a pending swap is applied at once when run falls, because no mark follows while the timer is stopped
wire swap_now = (swap_req & ~cfg_run) | (swap_pending & (mark | ~cfg_run));
wire next_active = active_buf ^ swap_now;

reg swap_done_buf;

assign swap_done_word = {4'h3, 27'd0, swap_done_buf};

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        swap_pending <= 1'b0;
        active_buf <= 1'b0;
        swap_done_valid <= 1'b0;
        swap_done_buf <= 1'b0;
    end else begin
        if (swap_pending)
            swap_pending <= ~swap_now;
        else
            swap_pending <= swap_req & cfg_run;
        active_buf <= next_active;
        if (swap_now && (!swap_done_valid || swap_done_taken)) begin
            swap_done_valid <= 1'b1;
            swap_done_buf <= next_active;
        end else if (swap_done_taken) begin
            swap_done_valid <= 1'b0;
        end
    end
end

// pattern lengths
reg [11:0] pattern_len0;
reg [11:0] pattern_len1;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        pattern_len0 <= 12'd0;
        pattern_len1 <= 12'd0;
    end else if (patlen_we) begin
        if (active_buf)
            pattern_len0 <= patlen_value;
        else
            pattern_len1 <= patlen_value;
    end
end

// prefetch at the mark
reg        prefetch_buf;
reg [11:0] prefetch_len;
reg [2:0]  prefetch_step;
reg [63:0] prefetch_word;
reg        prefetch_late;
wire       prefetch_read;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        prefetch_buf <= 1'b0;
        prefetch_len <= 12'd0;
        prefetch_step <= 3'd0;
        prefetch_word <= 64'd0;
    end else begin
        prefetch_step <= {prefetch_step[1:0], prefetch_read};
        if (mark) begin
            prefetch_buf <= next_active;
            prefetch_len <= next_active ? pattern_len1 : pattern_len0;
        end
        if (prefetch_step[2])
            prefetch_word <= prefetch_buf ? pat1_rdata : pat0_rdata;
    end
end

// byte sequencing
reg        write_buf;
reg [10:0] bytes_left;
reg [2:0]  byte_phase;
reg [63:0] pattern_word;
reg [63:0] ahead_word;
reg [7:0]  fetch_addr;

wire       word_end = (bytes_left != 11'd0) & (byte_phase == 3'd7);
wire       fetch = wedge_start ? (prefetch_len > 12'd8) : (word_end & (bytes_left > 11'd9));
wire       fetch_buf = wedge_start ? prefetch_buf : write_buf;
wire [7:0] fetch_address = wedge_start ? 8'd1 : fetch_addr;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        write_buf <= 1'b0;
        bytes_left <= 11'd0;
        byte_phase <= 3'd0;
        pattern_word <= 64'd0;
        fetch_addr <= 8'd0;
    end else if (wedge_start) begin
        write_buf <= prefetch_buf;
        bytes_left <= (prefetch_len == 12'd0) ? 11'd0 : prefetch_len[10:0] - 11'd1;
        byte_phase <= 3'd1;
        pattern_word <= prefetch_word;
        fetch_addr <= 8'd2;
    end else begin
        if (bytes_left != 11'd0) begin
            bytes_left <= bytes_left - 11'd1;
            byte_phase <= byte_phase + 3'd1;
        end
        if (word_end)
            pattern_word <= ahead_word;
        if (fetch)
            fetch_addr <= fetch_addr + 8'd1;
    end
end

// read ahead
reg [2:0] fetch_step;
reg [2:0] fetch_step_buf;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        fetch_step <= 3'd0;
        fetch_step_buf <= 3'd0;
        ahead_word <= 64'd0;
    end else begin
        fetch_step <= {fetch_step[1:0], fetch};
        fetch_step_buf <= {fetch_step_buf[1:0], fetch_buf};
        if (fetch_step[2])
            ahead_word <= fetch_step_buf[2] ? pat1_rdata : pat0_rdata;
    end
end

// pattern ports
// A pattern can still run at the mark once the timer steps by 2, so the
// writer's read-ahead keeps the port when both reads fall on one buffer, and
// the prefetch follows in the next cycle. The next wedge start is at least 6
// cycles after the mark, and the writer reads a buffer at most once in 8.
wire prefetch_clash = mark & fetch & (fetch_buf == next_active);
assign prefetch_read = (mark & ~prefetch_clash) | prefetch_late;
wire prefetch_read_buf = prefetch_late ? prefetch_buf : next_active;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
        prefetch_late <= 1'b0;
    else
        prefetch_late <= prefetch_clash;
end

prefetch_alone: assert property (@(posedge clk) disable iff (!rst_n)
    prefetch_late |-> !(fetch && fetch_buf == prefetch_buf));

wire prefetch0 = prefetch_read & ~prefetch_read_buf;
wire prefetch1 = prefetch_read & prefetch_read_buf;

assign pat0_en = prefetch0 | (fetch & ~fetch_buf);
assign pat0_addr = prefetch0 ? 8'd0 : fetch_address;
assign pat1_en = prefetch1 | (fetch & fetch_buf);
assign pat1_addr = prefetch1 ? 8'd0 : fetch_address;

// byte select
wire [7:0] pattern_byte = pattern_word[{byte_phase, 3'd0} +: 8];
wire       select_valid = wedge_start ? (prefetch_len != 12'd0) : (bytes_left != 11'd0);
wire [7:0] select_next = wedge_start ? prefetch_word[7:0] : pattern_byte;

reg [7:0] select_byte;
reg       select_gate;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        select_byte <= 8'd0;
        select_gate <= 1'b0;
    end else begin
        select_byte <= select_valid ? select_next : 8'd0;
        select_gate <= select_valid;
    end
end

// transport
reg [7:0] transport_byte;
reg       transport_gate;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        transport_byte <= 8'd0;
        transport_gate <= 1'b0;
    end else begin
        transport_byte <= select_byte;
        transport_gate <= select_gate;
    end
end

// output registers
always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
        wr_nrz <= 8'd0;
    else
        wr_nrz <= transport_byte;
end

always @(posedge clk or negedge rst_port_n) begin
    if (!rst_port_n)
        wr_gate <= 1'b0;
    else
        wr_gate <= transport_gate;
end

endmodule
