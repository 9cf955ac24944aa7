// Two-port 256 x 32 SRAM: port A writes, port B reads, BIST tied off
module me_sram_2p_256x32 (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data
);

  // The macro has no collision handling.
  always_ff @(posedge clk) begin
    assert (!(wr_en && rd_en && wr_addr == rd_addr))
      else $error("me_sram_2p_256x32: word %0d read in the cycle it is written", rd_addr);
  end

  // A_DLY and B_DLY must be tied high. One signal decides each port's
  // access: the macro enable (MEN), with the port's write or read enable
  // held at its constant value, so that an access is MEN alone and the
  // power check counts it once, from MEN's own probability.
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(wr_en),
    .A_WEN(1'b1),
    .A_REN(1'b0),
    .A_ADDR(wr_addr),
    .A_DIN(wr_data),
    .A_DLY(1'b1),
    .A_DOUT(),
    .A_BM('1),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR('0),
    .A_BIST_DIN('0),
    .A_BIST_BM('0),
    .B_CLK(clk),
    .B_MEN(rd_en),
    .B_WEN(1'b0),
    .B_REN(1'b1),
    .B_ADDR(rd_addr),
    .B_DIN('0),
    .B_DLY(1'b1),
    .B_DOUT(rd_data),
    .B_BM('1),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR('0),
    .B_BIST_DIN('0),
    .B_BIST_BM('0)
  );

endmodule
