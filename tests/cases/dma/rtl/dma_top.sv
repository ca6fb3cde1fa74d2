module dma_top #(
  parameter int CHANNELS  = 8,
  parameter int BYTES     = 8,
  parameter int SEG_BYTES = 256,
  parameter int READS     = 8,
  parameter int TOKENS    = 4,
  parameter int ADDR_W    = 32,
  parameter int LEN_W     = 16,
  parameter bit WRAP      = 1
) (
  input  logic                 sys_clk,
  input  logic                 bus_clk,
  input  logic                 sys_rst_n,
  input  logic                 bus_rst_n,

  input  logic                 bus_req_valid,
  output logic                 bus_req_ready,
  input  logic                 bus_req_write,
  input  logic [12:0]          bus_req_addr,
  input  logic [31:0]          bus_req_wdata,
  output logic                 bus_rsp_valid,
  output logic [31:0]          bus_rsp_data,
  output logic                 bus_irq,

  output logic                 mem_rd_valid,
  input  logic                 mem_rd_ready,
  output logic [ADDR_W-1:0]    mem_rd_addr,
  input  logic                 mem_rsp_valid,
  output logic                 mem_rsp_ready,
  input  logic [8*BYTES-1:0]   mem_rsp_data,
  output logic                 mem_wr_valid,
  input  logic                 mem_wr_ready,
  output logic [ADDR_W-1:0]    mem_wr_addr,
  output logic [8*BYTES-1:0]   mem_wr_data,
  output logic [BYTES-1:0]     mem_wr_strb
);

  // resets
  // The link flops (toggles and their copies) are cleared only when both pins are low, so that
  // a reset of one domain never changes a toggle that the other domain is comparing.
  logic link_arst_n, sys_rst_sync_n, bus_rst_sync_n, sys_link_rst_n, bus_link_rst_n;
  logic engine_rst_n, port_rst_n, bus_sys_rst_n;

  assign link_arst_n = sys_rst_n | bus_rst_n;

  // Only the register port's own reset asserts at once, since bus_req_ready must fall with
  // bus_rst_n. Every other reset asserts in step with its clock.
  dma_reset_sample sys_reset (
    .clk    (sys_clk),
    .pins_n (sys_rst_n),
    .rst_n  (sys_rst_sync_n)
  );

  dma_reset_sample sys_link_reset (
    .clk    (sys_clk),
    .pins_n (link_arst_n),
    .rst_n  (sys_link_rst_n)
  );

  dma_reset_sync bus_reset (
    .clk    (bus_clk),
    .arst_n (bus_rst_n),
    .rst_n  (bus_rst_sync_n)
  );

  dma_reset_sample bus_link_reset (
    .clk    (bus_clk),
    .pins_n (link_arst_n),
    .rst_n  (bus_link_rst_n)
  );

  assign engine_rst_n = sys_rst_sync_n & sys_link_rst_n;
  assign port_rst_n   = bus_rst_sync_n & bus_link_rst_n;

  dma_reset_sample bus_sys_reset (
    .clk    (bus_clk),
    .pins_n (sys_rst_n),
    .rst_n  (bus_sys_rst_n)
  );

  logic [CHANNELS-1:0]        start_toggle, start_high, done_toggle, busy, done;
  logic [CHANNELS-1:0][5:0]   start_first, current;
  logic [CHANNELS-1:0][31:0]  crc;
  logic                       desc_toggle, desc_write, desc_ack_toggle;
  logic [9:0]                 desc_addr;
  logic [15:0]                desc_wdata, desc_rdata;

  dma_regs #(
    .CHANNELS (CHANNELS)
  ) registers (
    .clk             (bus_clk),
    .rst_n           (port_rst_n),
    .link_rst_n      (bus_link_rst_n),
    .engine_rst_n    (bus_sys_rst_n),
    .bus_req_valid   (bus_req_valid),
    .bus_req_ready   (bus_req_ready),
    .bus_req_write   (bus_req_write),
    .bus_req_addr    (bus_req_addr),
    .bus_req_wdata   (bus_req_wdata),
    .bus_rsp_valid   (bus_rsp_valid),
    .bus_rsp_data    (bus_rsp_data),
    .bus_irq         (bus_irq),
    .start_toggle    (start_toggle),
    .start_first     (start_first),
    .start_high      (start_high),
    .desc_toggle     (desc_toggle),
    .desc_write      (desc_write),
    .desc_addr       (desc_addr),
    .desc_wdata      (desc_wdata),
    .desc_ack_toggle (desc_ack_toggle),
    .desc_rdata      (desc_rdata),
    .done_toggle     (done_toggle),
    .busy            (busy),
    .done            (done),
    .current         (current),
    .crc             (crc)
  );

  // The engine's reset follows sys_rst_n two edges late, and the memory is reset by the pin
  // itself, so the memory port is shut by the pin. The engine sees the memory's ready and
  // valid inputs through the same gate, so it counts exactly the handshakes that the port makes.
  logic engine_rd_valid, engine_rsp_ready, engine_wr_valid;
  logic engine_rd_ready, engine_rsp_valid, engine_wr_ready;

  assign mem_rd_valid  = engine_rd_valid && sys_rst_n;
  assign mem_rsp_ready = engine_rsp_ready && sys_rst_n;
  assign mem_wr_valid  = engine_wr_valid && sys_rst_n;

  assign engine_rd_ready  = mem_rd_ready && sys_rst_n;
  assign engine_rsp_valid = mem_rsp_valid && sys_rst_n;
  assign engine_wr_ready  = mem_wr_ready && sys_rst_n;

  dma_engine #(
    .CHANNELS  (CHANNELS),
    .BYTES     (BYTES),
    .SEG_BYTES (SEG_BYTES),
    .READS     (READS),
    .TOKENS    (TOKENS),
    .ADDR_W    (ADDR_W),
    .LEN_W     (LEN_W),
    .WRAP      (WRAP)
  ) engine (
    .clk             (sys_clk),
    .rst_n           (engine_rst_n),
    .link_rst_n      (sys_link_rst_n),
    .start_toggle    (start_toggle),
    .first           (start_first),
    .high            (start_high),
    .desc_toggle     (desc_toggle),
    .desc_write      (desc_write),
    .desc_addr       (desc_addr),
    .desc_wdata      (desc_wdata),
    .desc_ack_toggle (desc_ack_toggle),
    .desc_rdata      (desc_rdata),
    .done_toggle     (done_toggle),
    .busy            (busy),
    .done            (done),
    .current         (current),
    .crc             (crc),
    .mem_rd_valid    (engine_rd_valid),
    .mem_rd_ready    (engine_rd_ready),
    .mem_rd_addr     (mem_rd_addr),
    .mem_rsp_valid   (engine_rsp_valid),
    .mem_rsp_ready   (engine_rsp_ready),
    .mem_rsp_data    (mem_rsp_data),
    .mem_wr_valid    (engine_wr_valid),
    .mem_wr_ready    (engine_wr_ready),
    .mem_wr_addr     (mem_wr_addr),
    .mem_wr_data     (mem_wr_data),
    .mem_wr_strb     (mem_wr_strb)
  );

endmodule
