module ssw_sram #(
  parameter WORDS = 1024,
  parameter WIDTH = 32,
  parameter ABITS = $clog2(WORDS)
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             func_en,
  input  wire             func_we,
  input  wire [ABITS-1:0] func_addr,
  input  wire [WIDTH-1:0] func_wdata,
  input  wire             load_req,
  input  wire [ABITS-1:0] load_addr,
  input  wire [WIDTH-1:0] load_wdata,
  output wire             load_ack,
  output reg  [WIDTH-1:0] rdata,
  input  wire             bist_active,
  input  wire             bist_we,
  input  wire             bist_re,
  input  wire [9:0]       bist_addr,
  input  wire [7:0]       bist_pattern,
  output wire             bist_mismatch
);

  wire [WIDTH-1:0] bist_word;
  wire             next_men;
  wire             next_wen;
  wire             next_ren;
  wire [ABITS-1:0] next_addr;
  wire [WIDTH-1:0] next_din;
  reg              macro_men;
  reg              macro_wen;
  reg              macro_ren;
  reg  [ABITS-1:0] macro_addr;
  reg  [WIDTH-1:0] macro_din;
  wire [WIDTH-1:0] macro_dout;
  reg  [2:0]       compare_valid;
  reg  [23:0]      compare_pattern;

  assign bist_word = {(WIDTH / 8){bist_pattern}};

  // request select: memory test, functional, load
  assign load_ack = load_req & ~func_en & ~bist_active;

  assign next_men = bist_active ? (bist_we | bist_re) : (func_en | load_req);
  assign next_wen = bist_active ? bist_we : (func_en ? func_we : load_req);
  assign next_ren = bist_active ? bist_re : (func_en & ~func_we);
  assign next_addr = bist_active ? bist_addr[ABITS-1:0] : (func_en ? func_addr : load_addr);
  assign next_din = bist_active ? bist_word : (func_en ? func_wdata : load_wdata);

  // input registers at the macro pins
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_men <= 1'b0;
      macro_wen <= 1'b0;
      macro_ren <= 1'b0;
    end else begin
      macro_men <= next_men;
      macro_wen <= next_wen;
      macro_ren <= next_ren;
    end
  end

  // Address and data registers have no reset, so a reset asserted during a
  // write can never move them inside the macro hold window.
  always @(posedge clk) begin
    macro_addr <= next_addr;
    macro_din <= next_din;
  end

  // read register at the macro pins
  always @(posedge clk) begin
    rdata <= macro_dout;
  end

  // memory test compare, aligned with rdata
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 3'b000;
    end else begin
      compare_valid <= {compare_valid[1:0], bist_active & bist_re};
    end
  end

  always @(posedge clk) begin
    compare_pattern <= {compare_pattern[15:0], bist_pattern};
  end

  assign bist_mismatch = compare_valid[2] & (rdata != {(WIDTH / 8){compare_pattern[23:16]}});

  // macro
  generate
    if (WORDS == 1024 && WIDTH == 32) begin : g_macro
      RM_IHPSG13_1P_1024x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (macro_men),
        .A_WEN       (macro_wen),
        .A_REN       (macro_ren),
        .A_ADDR      (macro_addr),
        .A_DIN       (macro_din),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({WIDTH{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR ({ABITS{1'b0}}),
        .A_BIST_DIN  ({WIDTH{1'b0}}),
        .A_BIST_BM   ({WIDTH{1'b0}})
      );
    end else if (WORDS == 1024 && WIDTH == 64) begin : g_macro
      RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (macro_men),
        .A_WEN       (macro_wen),
        .A_REN       (macro_ren),
        .A_ADDR      (macro_addr),
        .A_DIN       (macro_din),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({WIDTH{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR ({ABITS{1'b0}}),
        .A_BIST_DIN  ({WIDTH{1'b0}}),
        .A_BIST_BM   ({WIDTH{1'b0}})
      );
    end else if (WORDS == 256 && WIDTH == 32) begin : g_macro
      RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (macro_men),
        .A_WEN       (macro_wen),
        .A_REN       (macro_ren),
        .A_ADDR      (macro_addr),
        .A_DIN       (macro_din),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({WIDTH{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR ({ABITS{1'b0}}),
        .A_BIST_DIN  ({WIDTH{1'b0}}),
        .A_BIST_BM   ({WIDTH{1'b0}})
      );
    end else begin : g_macro
      RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (macro_men),
        .A_WEN       (macro_wen),
        .A_REN       (macro_ren),
        .A_ADDR      (macro_addr),
        .A_DIN       (macro_din),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({WIDTH{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR ({ABITS{1'b0}}),
        .A_BIST_DIN  ({WIDTH{1'b0}}),
        .A_BIST_BM   ({WIDTH{1'b0}})
      );
    end
  endgenerate

endmodule
