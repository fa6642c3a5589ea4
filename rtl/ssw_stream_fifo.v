module ssw_stream_fifo #(
  parameter WIDTH = 16,
  parameter DEPTH = 16,
  parameter SOURCES = 1
) (
  input  wire                     clk,
  input  wire                     rst_n,
  input  wire                     rst_port_n,
  input  wire                     scan_en,
  input  wire [SOURCES-1:0]       push_valid,
  input  wire [SOURCES*WIDTH-1:0] push_data,
  output wire [SOURCES-1:0]       push_taken,
  output wire [SOURCES-1:0]       push_dropped,
  output reg  [WIDTH-1:0]         out_data,
  output reg                      out_valid,
  input  wire                     out_ready,
  output reg                      overflow,
  input  wire                     overflow_set,
  input  wire                     overflow_clear
);

  // the output register holds one of the DEPTH words
  localparam ENTRIES = DEPTH - 1;
  localparam PBITS = (ENTRIES > 1) ? $clog2(ENTRIES) : 1;
  localparam CBITS = $clog2(DEPTH);

  reg  [SOURCES-1:0] grant;
  reg  [WIDTH-1:0]   push_word;
  reg                push_any;
  integer            source;

  reg  [WIDTH-1:0]   storage [0:ENTRIES-1];
  reg  [PBITS-1:0]   write_ptr;
  reg  [PBITS-1:0]   read_ptr;
  reg  [CBITS-1:0]   stored;

  wire               storage_empty;
  wire               full;
  wire               accept;
  wire               drop;
  wire               out_load;
  wire               from_storage;
  wire               bypass;
  wire               write;
  wire               storage_clk;
  wire [PBITS-1:0]   write_ptr_next;
  wire [PBITS-1:0]   read_ptr_next;
  wire               write_in_range;
  wire               read_in_range;
  wire [WIDTH-1:0]   read_word;

  // fixed priority, source 0 first
  always @(*) begin
    grant = {SOURCES{1'b0}};
    push_word = {WIDTH{1'b0}};
    push_any = 1'b0;
    for (source = 0; source < SOURCES; source = source + 1) begin
      if (push_valid[source] && !push_any) begin
        grant[source] = 1'b1;
        push_word = push_data[source * WIDTH +: WIDTH];
        push_any = 1'b1;
      end
    end
  end

  // A dropped word is still taken from its source, so the stream never
  // holds up the engine.
  assign push_taken = grant;

  assign storage_empty = (stored == {CBITS{1'b0}});
  assign full = out_valid & (stored == ENTRIES[CBITS-1:0]);
  assign accept = push_any & ~full;
  assign drop = push_any & full;
  assign push_dropped = grant & {SOURCES{full}};

  assign out_load = ~out_valid | out_ready;
  assign from_storage = out_load & ~storage_empty;
  assign bypass = out_load & storage_empty & accept;
  assign write = accept & ~bypass;

  assign write_ptr_next = (write_ptr == ENTRIES[PBITS-1:0] - 1'b1) ? {PBITS{1'b0}} : write_ptr + 1'b1;
  assign read_ptr_next = (read_ptr == ENTRIES[PBITS-1:0] - 1'b1) ? {PBITS{1'b0}} : read_ptr + 1'b1;

  // storage, clocked only on a write
  ssw_clock_gate u_storage_gate (
    .clk     (clk),
    .enable  (write),
    .scan_en (scan_en),
    .gclk    (storage_clk)
  );

  // The pointers wrap at ENTRIES - 1, but their width can hold more
  // values than there are words (15 words on 4 bits, 7 on 3): guard both
  // accesses so that no pointer value indexes outside the storage.
  assign write_in_range = (write_ptr < ENTRIES[PBITS:0]);
  assign read_in_range = (read_ptr < ENTRIES[PBITS:0]);
  assign read_word = read_in_range ? storage[read_ptr] : {WIDTH{1'b0}};

  always @(posedge storage_clk) begin
    if (write_in_range) begin
      storage[write_ptr] <= push_word;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= {PBITS{1'b0}};
      read_ptr <= {PBITS{1'b0}};
      stored <= {CBITS{1'b0}};
    end else begin
      if (write) begin
        write_ptr <= write_ptr_next;
      end
      if (from_storage) begin
        read_ptr <= read_ptr_next;
      end
      if (write && !from_storage) begin
        stored <= stored + 1'b1;
      end else if (from_storage && !write) begin
        stored <= stored - 1'b1;
      end
    end
  end

  // output register
  always @(posedge clk or negedge rst_port_n) begin
    if (!rst_port_n) begin
      out_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= ~storage_empty | accept;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= {WIDTH{1'b0}};
    end else if (from_storage) begin
      out_data <= read_word;
    end else if (bypass) begin
      out_data <= push_word;
    end
  end

  // sticky overflow, a drop or a set wins over the clear
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else if (drop | overflow_set) begin
      overflow <= 1'b1;
    end else if (overflow_clear) begin
      overflow <= 1'b0;
    end
  end

endmodule
