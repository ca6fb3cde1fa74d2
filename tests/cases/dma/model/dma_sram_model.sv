module dma_sram_model #(
  parameter int WORDS = 1024,
  parameter int BITS  = 16
) (
  input  logic                     clk,
  input  logic                     men,
  input  logic                     wen,
  input  logic                     ren,
  input  logic [$clog2(WORDS)-1:0] addr,
  input  logic [BITS-1:0]          din,
  input  logic [BITS-1:0]          bm,
  input  logic                     dly,
  input  logic                     bist_en,
  output logic [BITS-1:0]          dout
);

  logic [BITS-1:0] memory [WORDS];
  logic [BITS-1:0] word, merged;
  logic            middle, reading;

  initial middle = 1'b0;

  assign merged = (memory[addr] & ~bm) | (din & bm);

  // Clock to read data is longer than a cycle, so read data is valid only from the edge after
  // the access. Until then the output shows the inverted word, which a design that takes the
  // data a cycle early writes out. The edge after an access must leave the macro idle, since a
  // second access there would launch the output again inside the two-cycle path.
  always @(posedge clk) begin
    assert (!men || (dly && !bist_en))
      else $error("sram %m: A_DLY must be tied high and A_BIST_EN low");
    if (middle) begin
      assert (!men)
        else $error("sram %m: access on the edge after another, inside the two-cycle read path");
      if (reading)
        dout <= word;
      middle <= 1'b0;
    end else if (men) begin
      if (wen)
        memory[addr] <= merged;
      if (ren) begin
        word <= wen ? merged : memory[addr];
        dout <= ~(wen ? merged : memory[addr]);
      end
      middle  <= 1'b1;
      reading <= ren;
    end
  end

endmodule
