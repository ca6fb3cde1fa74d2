module dma_crc #(
  parameter int BYTES = 8
) (
  input  logic [31:0]                crc,
  input  logic [8*BYTES-1:0]         data,
  input  logic [$clog2(BYTES+1)-1:0] count,
  output logic [31:0]                next
);

  localparam int LOG_B = $clog2(BYTES);

  // reflected CRC-32, polynomial 0x04c11db7, low bit of the low byte first
  function automatic logic [31:0] add_byte(input logic [31:0] state, input logic [7:0] value);
    logic [31:0] shifted;
    shifted = state ^ {24'd0, value};
    for (int b = 0; b < 8; b++)
      shifted = shifted[0] ? (shifted >> 1) ^ 32'hedb8_8320 : shifted >> 1;
    return shifted;
  endfunction

  logic [31:0] whole, part;
  int          offset;

  // a partial word is taken in pieces of halving size, so that no chain is longer than a whole word
  always_comb begin
    whole = crc;
    for (int i = 0; i < BYTES; i++)
      whole = add_byte(whole, data[8*i +: 8]);

    part   = crc;
    offset = 0;
    for (int k = LOG_B - 1; k >= 0; k--)
      if (count[k]) begin
        for (int i = 0; i < (1 << k); i++)
          part = add_byte(part, data[8*(offset+i) +: 8]);
        offset = offset + (1 << k);
      end

    next = count[LOG_B] ? whole : part;
  end

endmodule
