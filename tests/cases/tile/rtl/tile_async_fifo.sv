module tile_async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 4
) (
  input  logic                   write_clk,
  input  logic                   write_rst_n,
  input  logic                   write_push,
  input  logic [WIDTH-1:0]       write_data,
  output logic                   write_full,
  output logic [$clog2(DEPTH):0] write_level,

  input  logic                   read_clk,
  input  logic                   read_rst_n,
  output logic                   read_valid,
  input  logic                   read_ready,
  output logic [WIDTH-1:0]       read_data
);

  localparam int ADDR_W = $clog2(DEPTH);

  function automatic logic [ADDR_W:0] to_gray(input logic [ADDR_W:0] bin);
    return bin ^ (bin >> 1);
  endfunction

  function automatic logic [ADDR_W:0] to_bin(input logic [ADDR_W:0] gray);
    logic [ADDR_W:0] bin;
    bin[ADDR_W] = gray[ADDR_W];
    for (int i = ADDR_W - 1; i >= 0; i--)
      bin[i] = bin[i+1] ^ gray[i];
    return bin;
  endfunction

  logic [WIDTH-1:0] storage [DEPTH];

  logic [ADDR_W:0] write_bin, write_gray;
  logic [ADDR_W:0] read_bin, read_gray;
  logic [ADDR_W:0] read_gray_meta, read_gray_sync;
  logic [ADDR_W:0] write_gray_meta, write_gray_sync;

  // write side
  always_ff @(posedge write_clk)
    if (write_push)
      storage[write_bin[ADDR_W-1:0]] <= write_data;

  always_ff @(posedge write_clk or negedge write_rst_n)
    if (!write_rst_n) begin
      write_bin      <= '0;
      write_gray     <= '0;
      read_gray_meta <= '0;
      read_gray_sync <= '0;
    end else begin
      if (write_push) begin
        write_bin  <= write_bin + 1'b1;
        write_gray <= to_gray(write_bin + 1'b1);
      end
      read_gray_meta <= read_gray;
      read_gray_sync <= read_gray_meta;
    end

  assign write_level = write_bin - to_bin(read_gray_sync);
  assign write_full  = write_level[ADDR_W];

  // read side
  logic empty, take;

  assign empty = read_gray == write_gray_sync;
  assign take  = !empty && (!read_valid || read_ready);

  always_ff @(posedge read_clk or negedge read_rst_n)
    if (!read_rst_n) begin
      read_bin        <= '0;
      read_gray       <= '0;
      write_gray_meta <= '0;
      write_gray_sync <= '0;
      read_valid      <= 1'b0;
    end else begin
      write_gray_meta <= write_gray;
      write_gray_sync <= write_gray_meta;
      if (take) begin
        read_bin   <= read_bin + 1'b1;
        read_gray  <= to_gray(read_bin + 1'b1);
        read_valid <= 1'b1;
      end else if (read_ready) begin
        read_valid <= 1'b0;
      end
    end

  // a word is read only after the synchronized write pointer has passed it
  always_ff @(posedge read_clk)
    if (take)
      read_data <= storage[read_bin[ADDR_W-1:0]];

endmodule
