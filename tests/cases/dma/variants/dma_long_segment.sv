module dma_long_segment (
  input  logic        sys_clk,
  input  logic        bus_clk,
  input  logic        sys_rst_n,
  input  logic        bus_rst_n,

  input  logic        bus_req_valid,
  output logic        bus_req_ready,
  input  logic        bus_req_write,
  input  logic [12:0] bus_req_addr,
  input  logic [31:0] bus_req_wdata,
  output logic        bus_rsp_valid,
  output logic [31:0] bus_rsp_data,
  output logic        bus_irq,

  output logic        mem_rd_valid,
  input  logic        mem_rd_ready,
  output logic [31:0] mem_rd_addr,
  input  logic        mem_rsp_valid,
  output logic        mem_rsp_ready,
  input  logic [15:0] mem_rsp_data,
  output logic        mem_wr_valid,
  input  logic        mem_wr_ready,
  output logic [31:0] mem_wr_addr,
  output logic [15:0] mem_wr_data,
  output logic [1:0]  mem_wr_strb
);

  // two-byte words and 256-byte segments, so that a segment takes 128 reads or more
  dma_top #(
    .CHANNELS  (2),
    .BYTES     (2),
    .SEG_BYTES (256),
    .READS     (2),
    .TOKENS    (2)
  ) dma (
    .sys_clk       (sys_clk),
    .bus_clk       (bus_clk),
    .sys_rst_n     (sys_rst_n),
    .bus_rst_n     (bus_rst_n),
    .bus_req_valid (bus_req_valid),
    .bus_req_ready (bus_req_ready),
    .bus_req_write (bus_req_write),
    .bus_req_addr  (bus_req_addr),
    .bus_req_wdata (bus_req_wdata),
    .bus_rsp_valid (bus_rsp_valid),
    .bus_rsp_data  (bus_rsp_data),
    .bus_irq       (bus_irq),
    .mem_rd_valid  (mem_rd_valid),
    .mem_rd_ready  (mem_rd_ready),
    .mem_rd_addr   (mem_rd_addr),
    .mem_rsp_valid (mem_rsp_valid),
    .mem_rsp_ready (mem_rsp_ready),
    .mem_rsp_data  (mem_rsp_data),
    .mem_wr_valid  (mem_wr_valid),
    .mem_wr_ready  (mem_wr_ready),
    .mem_wr_addr   (mem_wr_addr),
    .mem_wr_data   (mem_wr_data),
    .mem_wr_strb   (mem_wr_strb)
  );

endmodule
