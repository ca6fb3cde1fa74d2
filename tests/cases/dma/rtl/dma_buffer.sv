module dma_buffer #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 256
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             push_valid,
  output logic             push_ready,
  input  logic [WIDTH-1:0] push_data,

  output logic             pop_valid,
  input  logic             pop,
  output logic [WIDTH-1:0] pop_data
);

  localparam int QUEUE = 2;
  localparam int PTR_W = $clog2(DEPTH);

  logic [PTR_W-1:0] write_ptr, read_ptr;
  logic [PTR_W:0]   stored;
  logic [1:0]  reading;
  logic [1:0]  queued;
  logic        prefer_read;
  logic        want_write, want_read, choose_write, accept;
  logic        ram_ready, ram_rsp_valid, queue_empty;
  logic [WIDTH-1:0] ram_rsp_data;

  // writes and reads share the port and take turns when both wait
  assign want_write   = push_valid && 32'(stored) != DEPTH;
  assign want_read    = stored != 0 && 32'(queued) + 32'(reading) < QUEUE;
  assign choose_write = want_write && (!want_read || !prefer_read);
  assign accept       = ram_ready && (want_write || want_read);
  assign push_ready   = accept && choose_write;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_ptr   <= '0;
      read_ptr    <= '0;
      stored      <= '0;
      reading     <= '0;
      prefer_read <= 1'b0;
    end else begin
      if (accept) begin
        prefer_read <= choose_write;
        if (choose_write)
          write_ptr <= write_ptr + 1'b1;
        else
          read_ptr <= read_ptr + 1'b1;
      end
      stored  <= stored + (accept && choose_write) - (accept && !choose_write);
      reading <= reading + (accept && !choose_write) - ram_rsp_valid;
    end

  dma_sram #(
    .WIDTH (WIDTH),
    .WORDS (2 ** PTR_W),
    .TAG_W (1)
  ) ram (
    .clk       (clk),
    .rst_n     (rst_n),
    .req_valid (want_write || want_read),
    .req_ready (ram_ready),
    .req_write (choose_write),
    .req_addr  (choose_write ? write_ptr : read_ptr),
    .req_wdata (push_data),
    .req_tag   (1'b0),
    .rsp_valid (ram_rsp_valid),
    .rsp_data  (ram_rsp_data),
    .rsp_tag   ()
  );

  dma_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (QUEUE)
  ) queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (ram_rsp_valid),
    .push_data (ram_rsp_data),
    .pop       (pop),
    .head      (pop_data),
    .empty     (queue_empty),
    .full      (),
    .count     (queued)
  );

  assign pop_valid = !queue_empty;

endmodule
