module ssw_mbist (
  input  wire       clk,
  input  wire       rst_port_n,
  input  wire       bist_en_q,
  input  wire [2:0] bist_sel_q,
  input  wire       bist_wen_q,
  input  wire       bist_ren_q,
  input  wire [6:0] bist_mismatch,
  output wire       bist_active,
  output wire [6:0] bist_we,
  output wire [6:0] bist_re,
  output reg        bist_fail
);

  wire [6:0] select;

  // one-hot wrapper select, code 7 picks none
  assign select = 7'd1 << bist_sel_q;

  assign bist_active = bist_en_q;
  assign bist_we = {7{bist_en_q & bist_wen_q}} & select;
  assign bist_re = {7{bist_en_q & bist_ren_q}} & select;

  // sticky until memory test ends
  always @(posedge clk or negedge rst_port_n) begin
    if (!rst_port_n) begin
      bist_fail <= 1'b0;
    end else if (bist_en_q) begin
      bist_fail <= bist_fail | (|bist_mismatch);
    end else begin
      bist_fail <= 1'b0;
    end
  end

endmodule
