module ssw_cmd_rx (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        rst_port_n,

    input  wire [31:0] cmd_data,
    input  wire        cmd_valid,
    output reg         cmd_ready,

    input  wire        bist_active,

    output reg         cfg_we,
    output reg  [7:0]  cfg_addr,
    output reg  [31:0] cfg_wdata,

    output wire        map_even_load_req,
    output wire [8:0]  map_even_load_addr,
    output wire [31:0] map_even_load_wdata,
    input  wire        map_even_load_ack,
    output wire        map_odd_load_req,
    output wire [8:0]  map_odd_load_addr,
    output wire [31:0] map_odd_load_wdata,
    input  wire        map_odd_load_ack,
    output wire        state_load_req,
    output wire [8:0]  state_load_addr,
    output wire [63:0] state_load_wdata,
    input  wire        state_load_ack,
    output wire        rro_load_req,
    output wire [8:0]  rro_load_addr,
    output wire [63:0] rro_load_wdata,
    input  wire        rro_load_ack,
    output wire        gain_load_req,
    output wire [7:0]  gain_load_addr,
    output wire [31:0] gain_load_wdata,
    input  wire        gain_load_ack,
    output wire        pat0_load_req,
    output wire [7:0]  pat0_load_addr,
    output wire [63:0] pat0_load_wdata,
    input  wire        pat0_load_ack,
    output wire        pat1_load_req,
    output wire [7:0]  pat1_load_addr,
    output wire [63:0] pat1_load_wdata,
    input  wire        pat1_load_ack,

    input  wire        state_busy,

    output reg         swap_req,
    input  wire        swap_pending,
    input  wire        active_buf,
    output reg         patlen_we,
    output reg  [11:0] patlen_value,

    input  wire        pes_overflow,
    input  wire        sts_overflow,
    output wire        flags_clear,
    output wire        pes_overflow_set,

    output reg         cmd_sts_valid,
    output wire [31:0] cmd_sts_word,
    input  wire        cmd_sts_taken,
    input  wire        cmd_sts_dropped
);

    localparam [3:0] OP_NOP       = 4'h0;
    localparam [3:0] OP_CFG_WRITE = 4'h1;
    localparam [3:0] OP_MAP_LOAD  = 4'h2;
    localparam [3:0] OP_GAIN_LOAD = 4'h3;
    localparam [3:0] OP_STATE_LOAD = 4'h4;
    localparam [3:0] OP_RRO_LOAD  = 4'h5;
    localparam [3:0] OP_PAT_LOAD  = 4'h6;
    localparam [3:0] OP_PAT_LEN   = 4'h7;
    localparam [3:0] OP_SWAP      = 4'h8;
    localparam [3:0] OP_FLAGS     = 4'h9;

    localparam [3:0] ERR_OPCODE    = 4'd1;
    localparam [3:0] ERR_FIELD     = 4'd2;
    localparam [3:0] ERR_RANGE     = 4'd3;
    localparam [3:0] ERR_TRUNCATED = 4'd4;

    localparam [3:0] KIND_CMD_ERROR = 4'h4;
    localparam [3:0] KIND_FLAGS     = 4'h5;

    localparam [1:0] PARSE_HEADER  = 2'd0;
    localparam [1:0] PARSE_CHECK   = 2'd1;
    localparam [1:0] PARSE_EXECUTE = 2'd2;
    localparam [1:0] PARSE_PAYLOAD = 2'd3;

    localparam SEL_MAP_EVEN = 0;
    localparam SEL_MAP_ODD  = 1;
    localparam SEL_STATE    = 2;
    localparam SEL_RRO      = 3;
    localparam SEL_GAIN     = 4;
    localparam SEL_PAT0     = 5;
    localparam SEL_PAT1     = 6;

    // port registers
    reg [31:0] port_data;
    reg        port_valid;

    always @(posedge clk) begin
        port_data <= cmd_data;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
        end else begin
            port_valid <= cmd_valid & cmd_ready;
        end
    end

    // skid buffer
    reg [31:0] skid_word [0:3];
    reg [1:0]  skid_write_ptr;
    reg [1:0]  skid_read_ptr;
    reg [2:0]  skid_count;
    wire       skid_pop;
    wire       skid_empty = (skid_count == 3'd0);
    wire [31:0] skid_head = skid_word[skid_read_ptr];
    wire [2:0] skid_count_next = skid_count + {2'b00, port_valid} - {2'b00, skid_pop};

    always @(posedge clk) begin
        if (port_valid) begin
            skid_word[skid_write_ptr] <= port_data;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_write_ptr <= 2'd0;
            skid_read_ptr <= 2'd0;
            skid_count <= 3'd0;
        end else begin
            if (port_valid) begin
                skid_write_ptr <= skid_write_ptr + 2'd1;
            end
            if (skid_pop) begin
                skid_read_ptr <= skid_read_ptr + 2'd1;
            end
            skid_count <= skid_count_next;
        end
    end

    // ready
    reg parser_enabled;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            parser_enabled <= 1'b0;
        end else begin
            parser_enabled <= 1'b1;
        end
    end

    // Ready falls once the buffer will hold three words after this edge, because the port
    // register may already carry a fourth.
    always @(posedge clk or negedge rst_port_n) begin
        if (!rst_port_n) begin
            cmd_ready <= 1'b0;
        end else begin
            cmd_ready <= parser_enabled & ~bist_active & (skid_count_next <= 3'd2);
        end
    end

    // header fields
    reg  [1:0]  parse_state;
    reg  [31:0] header;
    wire [3:0]  head_op = header[31:28];
    wire [11:0] head_addr = header[27:16];
    wire [15:0] head_count = header[15:0];

    wire addr_zero = (head_addr == 12'd0);
    wire count_zero = (head_count == 16'd0);
    wire count_pairs = ~head_count[0] & ~count_zero;
    wire [16:0] words_end = {5'd0, head_addr} + {1'b0, head_count};
    wire [16:0] entries_end = {5'd0, head_addr} + {2'd0, head_count[15:1]};

    // header checks
    reg field_error;
    reg range_error;

    always @(*) begin
        field_error = 1'b0;
        range_error = 1'b0;
        case (head_op)
            OP_NOP: begin
                field_error = ~addr_zero | ~count_zero;
            end
            OP_CFG_WRITE: begin
                field_error = (head_addr[11:8] != 4'd0) | count_zero;
            end
            OP_MAP_LOAD: begin
                field_error = (head_addr[11:10] != 2'd0) | count_zero;
                range_error = (words_end > 17'd1024);
            end
            OP_GAIN_LOAD: begin
                field_error = (head_addr[11:8] != 4'd0) | count_zero;
                range_error = (words_end > 17'd256);
            end
            OP_STATE_LOAD, OP_RRO_LOAD: begin
                field_error = (head_addr[11:9] != 3'd0) | ~count_pairs;
                range_error = (entries_end > 17'd512);
            end
            OP_PAT_LOAD: begin
                field_error = (head_addr[11:8] != 4'd0) | ~count_pairs;
                range_error = (entries_end > 17'd256);
            end
            OP_PAT_LEN: begin
                field_error = ~count_zero | addr_zero | (head_addr > 12'd2048);
            end
            OP_SWAP, OP_FLAGS: begin
                field_error = ~addr_zero | ~count_zero;
            end
            default: begin
            end
        endcase
    end

    wire        op_error = (head_op > OP_FLAGS);
    wire [2:0]  check_error = op_error ? ERR_OPCODE[2:0] : field_error ? ERR_FIELD[2:0] : range_error ? ERR_RANGE[2:0] : 3'd0;

    // The checks take a cycle of their own because the range sums are too long to share one
    // with the execution step.
    reg  [2:0]  head_error;

    always @(posedge clk) begin
        if (parse_state == PARSE_CHECK) begin
            head_error <= check_error;
        end
    end

    wire        executing = (parse_state == PARSE_EXECUTE);
    wire        head_bad = (head_error != 3'd0);

    // waits at execution
    reg  [1:0] load_count;
    wire       load_valid = (load_count != 2'd0);
    wire       load_room = (load_count != 2'd2);
    wire       load_done;
    wire       swap_hold = swap_pending | swap_req;
    wire       pattern_op = (head_op == OP_PAT_LOAD) | (head_op == OP_PAT_LEN);
    wire       head_wait = ~head_bad & ((pattern_op & swap_hold) | ((head_op == OP_SWAP) & (swap_hold | load_valid)));
    wire       head_done = executing & ~head_wait;
    wire       head_packet = (head_op >= OP_CFG_WRITE) & (head_op <= OP_PAT_LOAD);

    assign flags_clear = head_done & ~head_bad & (head_op == OP_FLAGS);

    // packet state
    reg  [3:0]  packet_op;
    reg  [15:0] packet_header;
    reg  [9:0]  packet_addr;
    reg  [15:0] packet_remaining;
    reg         packet_high_half;
    reg  [31:0] packet_low_word;
    reg  [7:0]  idle_cycles;

    wire in_payload = (parse_state == PARSE_PAYLOAD);
    wire packet_wide = (packet_op == OP_STATE_LOAD) | (packet_op == OP_RRO_LOAD) | (packet_op == OP_PAT_LOAD);
    wire packet_to_memory = (packet_op != OP_CFG_WRITE);
    wire word_needs_load = packet_to_memory & (~packet_wide | packet_high_half);
    wire payload_take = in_payload & ~skid_empty & (~word_needs_load | load_room);
    wire payload_last = (packet_remaining == 16'd1);
    wire truncated = in_payload & skid_empty & (idle_cycles == 8'd255);
    wire header_take = (parse_state == PARSE_HEADER) & ~skid_empty & ~cmd_sts_valid;
    wire issue_load = payload_take & word_needs_load;

    assign skid_pop = header_take | payload_take;

    // parser
    always @(posedge clk) begin
        if (header_take) begin
            header <= skid_head;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            parse_state <= PARSE_HEADER;
        end else begin
            case (parse_state)
                PARSE_HEADER: begin
                    if (header_take) begin
                        parse_state <= PARSE_CHECK;
                    end
                end
                PARSE_CHECK: begin
                    parse_state <= PARSE_EXECUTE;
                end
                PARSE_EXECUTE: begin
                    if (head_done) begin
                        parse_state <= (~head_bad & head_packet) ? PARSE_PAYLOAD : PARSE_HEADER;
                    end
                end
                PARSE_PAYLOAD: begin
                    if ((payload_take & payload_last) | truncated) begin
                        parse_state <= PARSE_HEADER;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (head_done) begin
            packet_op <= head_op;
            packet_header <= header[31:16];
            packet_addr <= head_addr[9:0];
            packet_remaining <= head_count;
            packet_high_half <= 1'b0;
        end else if (payload_take) begin
            packet_remaining <= packet_remaining - 16'd1;
            if (packet_wide) begin
                packet_high_half <= ~packet_high_half;
            end
            if (~packet_wide | packet_high_half) begin
                packet_addr <= packet_addr + 10'd1;
            end
            if (packet_wide & ~packet_high_half) begin
                packet_low_word <= skid_head;
            end
        end
    end

    // truncation timer
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle_cycles <= 8'd0;
        end else if (in_payload & skid_empty) begin
            idle_cycles <= idle_cycles + 8'd1;
        end else begin
            idle_cycles <= 8'd0;
        end
    end

    // configuration writes
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_we <= 1'b0;
        end else begin
            cfg_we <= payload_take & ~packet_to_memory;
        end
    end

    always @(posedge clk) begin
        if (payload_take & ~packet_to_memory) begin
            cfg_addr <= packet_addr[7:0];
            cfg_wdata <= skid_head;
        end
    end

    // pattern buffer control
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            swap_req <= 1'b0;
            patlen_we <= 1'b0;
        end else begin
            swap_req <= head_done & ~head_bad & (head_op == OP_SWAP);
            patlen_we <= head_done & ~head_bad & (head_op == OP_PAT_LEN);
        end
    end

    always @(posedge clk) begin
        if (head_done) begin
            patlen_value <= head_addr;
        end
    end

    // load queue, two entries
    reg [6:0]  queue_sel [0:1];
    reg [8:0]  queue_addr [0:1];
    reg [63:0] queue_wdata [0:1];
    reg        queue_write_slot;
    reg        queue_read_slot;
    reg [6:0]  issue_sel;
    reg [8:0]  issue_addr;

    always @(*) begin
        issue_sel = 7'd0;
        issue_addr = packet_addr[8:0];
        case (packet_op)
            OP_MAP_LOAD: begin
                issue_sel[SEL_MAP_EVEN] = ~packet_addr[0];
                issue_sel[SEL_MAP_ODD] = packet_addr[0];
                issue_addr = packet_addr[9:1];
            end
            OP_GAIN_LOAD: begin
                issue_sel[SEL_GAIN] = 1'b1;
            end
            OP_STATE_LOAD: begin
                issue_sel[SEL_STATE] = 1'b1;
            end
            OP_RRO_LOAD: begin
                issue_sel[SEL_RRO] = 1'b1;
            end
            OP_PAT_LOAD: begin
                issue_sel[SEL_PAT0] = active_buf;
                issue_sel[SEL_PAT1] = ~active_buf;
            end
            default: begin
            end
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_count <= 2'd0;
            queue_write_slot <= 1'b0;
            queue_read_slot <= 1'b0;
        end else begin
            load_count <= load_count + {1'b0, issue_load} - {1'b0, load_done};
            if (issue_load) begin
                queue_write_slot <= ~queue_write_slot;
            end
            if (load_done) begin
                queue_read_slot <= ~queue_read_slot;
            end
        end
    end

    always @(posedge clk) begin
        if (issue_load) begin
            queue_sel[queue_write_slot] <= issue_sel;
            queue_addr[queue_write_slot] <= issue_addr;
            queue_wdata[queue_write_slot] <= packet_wide ? {skid_head, packet_low_word} : {32'd0, skid_head};
        end
    end

    wire [6:0]  load_sel = queue_sel[queue_read_slot];
    wire [8:0]  load_addr = queue_addr[queue_read_slot];
    wire [63:0] load_wdata = queue_wdata[queue_read_slot];

    wire [6:0] load_request;
    wire [6:0] load_grant = {pat1_load_ack, pat0_load_ack, gain_load_ack, rro_load_ack, state_load_ack, map_odd_load_ack, map_even_load_ack};

    // State and runout words are held back while a crossing sits between its state read and its
    // write-back, or the write-back would overwrite the loaded word.
    assign load_request[SEL_MAP_EVEN] = load_valid & load_sel[SEL_MAP_EVEN];
    assign load_request[SEL_MAP_ODD] = load_valid & load_sel[SEL_MAP_ODD];
    assign load_request[SEL_STATE] = load_valid & load_sel[SEL_STATE] & ~state_busy;
    assign load_request[SEL_RRO] = load_valid & load_sel[SEL_RRO] & ~state_busy;
    assign load_request[SEL_GAIN] = load_valid & load_sel[SEL_GAIN];
    assign load_request[SEL_PAT0] = load_valid & load_sel[SEL_PAT0];
    assign load_request[SEL_PAT1] = load_valid & load_sel[SEL_PAT1];
    assign load_done = |(load_grant & load_request);

    assign map_even_load_req = load_request[SEL_MAP_EVEN];
    assign map_even_load_addr = load_addr;
    assign map_even_load_wdata = load_wdata[31:0];
    assign map_odd_load_req = load_request[SEL_MAP_ODD];
    assign map_odd_load_addr = load_addr;
    assign map_odd_load_wdata = load_wdata[31:0];
    assign state_load_req = load_request[SEL_STATE];
    assign state_load_addr = load_addr;
    assign state_load_wdata = load_wdata;
    assign rro_load_req = load_request[SEL_RRO];
    assign rro_load_addr = load_addr;
    assign rro_load_wdata = load_wdata;
    assign gain_load_req = load_request[SEL_GAIN];
    assign gain_load_addr = load_addr[7:0];
    assign gain_load_wdata = load_wdata[31:0];
    assign pat0_load_req = load_request[SEL_PAT0];
    assign pat0_load_addr = load_addr[7:0];
    assign pat0_load_wdata = load_wdata;
    assign pat1_load_req = load_request[SEL_PAT1];
    assign pat1_load_addr = load_addr[7:0];
    assign pat1_load_wdata = load_wdata;

    // status word
    wire emit_error = (head_done & head_bad) | truncated;
    wire emit_flags = flags_clear;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_sts_valid <= 1'b0;
        end else if (emit_error | emit_flags) begin
            cmd_sts_valid <= 1'b1;
        end else if (cmd_sts_taken) begin
            cmd_sts_valid <= 1'b0;
        end
    end

    // only the fields that vary are held
    reg        status_flags;
    reg [2:0]  status_code;
    reg [15:0] status_field;

    always @(posedge clk) begin
        if (truncated) begin
            status_flags <= 1'b0;
            status_code <= ERR_TRUNCATED[2:0];
            status_field <= packet_header;
        end else if (emit_error) begin
            status_flags <= 1'b0;
            status_code <= head_error;
            status_field <= header[31:16];
        end else if (emit_flags) begin
            status_flags <= 1'b1;
            status_code <= 3'd0;
            status_field <= {14'd0, sts_overflow, pes_overflow};
        end
    end

    assign cmd_sts_word = {status_flags ? KIND_FLAGS : KIND_CMD_ERROR, 1'b0, status_code, 8'd0, status_field};

    // The flags are cleared when FLAGS executes, so a FLAGS word that the
    // status FIFO drops sets again the flags that it carried. The drop itself
    // sets the status overflow.
    assign pes_overflow_set = cmd_sts_dropped & status_flags & status_field[0];

endmodule
