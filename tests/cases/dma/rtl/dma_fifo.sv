module dma_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic [WIDTH-1:0]           head,
  output logic                       empty,
  output logic                       full,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int PTR_W = DEPTH > 1 ? $clog2(DEPTH) : 1;

  logic [WIDTH-1:0] storage [DEPTH];
  logic [PTR_W-1:0] write_ptr, read_ptr;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (push)
        write_ptr <= 32'(write_ptr) == DEPTH - 1 ? '0 : write_ptr + 1'b1;
      if (pop)
        read_ptr <= 32'(read_ptr) == DEPTH - 1 ? '0 : read_ptr + 1'b1;
      count <= count + push - pop;
    end

  always_ff @(posedge clk)
    if (push)
      storage[write_ptr] <= push_data;

  assign head  = storage[read_ptr];
  assign empty = count == 0;
  assign full  = 32'(count) == DEPTH;

endmodule
