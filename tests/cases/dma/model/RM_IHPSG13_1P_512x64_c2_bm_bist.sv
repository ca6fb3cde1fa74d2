module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  dma_sram_model #(
    .WORDS (512),
    .BITS  (64)
  ) model (
    .clk     (A_CLK),
    .men     (A_MEN),
    .wen     (A_WEN),
    .ren     (A_REN),
    .addr    (A_ADDR),
    .din     (A_DIN),
    .bm      (A_BM),
    .dly     (A_DLY),
    .bist_en (A_BIST_EN),
    .dout    (A_DOUT)
  );

endmodule
