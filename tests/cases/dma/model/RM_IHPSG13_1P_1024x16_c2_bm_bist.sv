module RM_IHPSG13_1P_1024x16_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [9:0]  A_ADDR,
  input  logic [15:0] A_DIN,
  input  logic        A_DLY,
  output logic [15:0] A_DOUT,
  input  logic [15:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [15:0] A_BIST_DIN,
  input  logic [15:0] A_BIST_BM
);

  logic [15:0] memory [1024];
  logic [15:0] word;
  logic        second;
  logic        held_wen, held_ren;
  logic [9:0]  held_addr;
  logic [15:0] held_din, held_bm;

  initial second = 1'b0;

  // Clock to read data is longer than a cycle, so the design samples a read two edges
  // after the one that starts it, with the inputs held through the edge between.
  // Until that middle edge the output shows the inverted word, which a design that
  // takes the data a cycle early writes out.
  always @(posedge A_CLK) begin
    assert (!A_MEN || (A_DLY && !A_BIST_EN))
      else $error("sram %m: A_DLY must be tied high and A_BIST_EN low");
    if (A_MEN && second) begin
      assert (A_WEN == held_wen && A_REN == held_ren && A_ADDR == held_addr
              && (!A_WEN || (A_DIN == held_din && A_BM == held_bm)))
        else $error("sram %m: inputs changed one cycle into an access, so its read data would be used a cycle early");
      if (A_REN)
        A_DOUT <= word;
      second <= 1'b0;
    end else if (A_MEN) begin
      if (A_WEN)
        memory[A_ADDR] <= (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
      if (A_REN) begin
        word   <= A_WEN ? (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM) : memory[A_ADDR];
        A_DOUT <= ~(A_WEN ? (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM) : memory[A_ADDR]);
      end
      second    <= 1'b1;
      held_wen  <= A_WEN;
      held_ren  <= A_REN;
      held_addr <= A_ADDR;
      held_din  <= A_DIN;
      held_bm   <= A_BM;
    end else begin
      second <= 1'b0;
    end
  end

endmodule
