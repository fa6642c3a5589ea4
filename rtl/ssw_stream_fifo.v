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
  output reg  [WIDTH-1:0]         out_data,
  output reg                      out_valid,
  input  wire                     out_ready,
  output reg                      overflow,
  input  wire                     overflow_clear
);

endmodule
