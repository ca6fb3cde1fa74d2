module tile_top #(
  parameter int LANES     = 8,
  parameter int ACT_BANKS = 4,
  parameter int TAPS      = 1,
  parameter int ACC_W     = 24,
  parameter int REQ_DEPTH = 8,
  parameter int RSP_DEPTH = 4
) (
  input  logic        cclk,
  input  logic        bclk,
  input  logic        crst_n,
  input  logic        brst_n,
  input  logic        lowspeed,

  input  logic        bus_req_valid,
  output logic        bus_req_ready,
  input  logic        bus_req_write,
  input  logic [15:0] bus_req_addr,
  input  logic [31:0] bus_req_wdata,

  output logic        bus_rsp_valid,
  input  logic        bus_rsp_ready,
  output logic [31:0] bus_rsp_data
);

  logic core_clk;

  tile_clkmux clock_mux (
    .cclk     (cclk),
    .bclk     (bclk),
    .lowspeed (lowspeed),
    .core_clk (core_clk)
  );

  // resets
  logic link_arst_n, bus_link_rst_n, core_rst_n, core_link_rst_n;

  // either pin resets both ends of the link and flushes both fifos
  assign link_arst_n = brst_n & crst_n;

  tile_reset_sync bus_link_reset (
    .clk    (bclk),
    .arst_n (link_arst_n),
    .rst_n  (bus_link_rst_n)
  );

  // the core's resets assert in step with core_clk, because the sequencer and the srams
  // outlive a bus reset and must never see a command vanish in mid-cycle
  tile_reset_sample core_reset (
    .clk    (core_clk),
    .pins_n (crst_n),
    .rst_n  (core_rst_n)
  );

  tile_reset_sample core_link_reset (
    .clk    (core_clk),
    .pins_n (link_arst_n),
    .rst_n  (core_link_rst_n)
  );

  // request path
  logic        request_full;
  logic        cmd_valid, cmd_ready, cmd_write;
  logic [15:0] cmd_addr;
  logic [31:0] cmd_wdata;

  assign bus_req_ready = bus_link_rst_n && !request_full;

  tile_async_fifo #(
    .WIDTH (49),
    .DEPTH (REQ_DEPTH)
  ) request_fifo (
    .write_clk   (bclk),
    .write_rst_n (bus_link_rst_n),
    .write_push  (bus_req_valid && bus_req_ready),
    .write_data  ({bus_req_write, bus_req_addr, bus_req_wdata}),
    .write_full  (request_full),
    .write_level (),
    .read_clk    (core_clk),
    .read_rst_n  (core_link_rst_n),
    .read_valid  (cmd_valid),
    .read_ready  (cmd_ready),
    .read_data   ({cmd_write, cmd_addr, cmd_wdata})
  );

  // response path
  logic                       rsp_push;
  logic [31:0]                rsp_data;
  logic [$clog2(RSP_DEPTH):0] rsp_level;

  tile_async_fifo #(
    .WIDTH (32),
    .DEPTH (RSP_DEPTH)
  ) response_fifo (
    .write_clk   (core_clk),
    .write_rst_n (core_link_rst_n),
    .write_push  (rsp_push),
    .write_data  (rsp_data),
    .write_full  (),
    .write_level (rsp_level),
    .read_clk    (bclk),
    .read_rst_n  (bus_link_rst_n),
    .read_valid  (bus_rsp_valid),
    .read_ready  (bus_rsp_ready),
    .read_data   (bus_rsp_data)
  );

  tile_core #(
    .LANES     (LANES),
    .ACT_BANKS (ACT_BANKS),
    .TAPS      (TAPS),
    .ACC_W     (ACC_W),
    .RSP_DEPTH (RSP_DEPTH)
  ) core (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .link_rst_n (core_link_rst_n),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .cmd_write  (cmd_write),
    .cmd_addr   (cmd_addr),
    .cmd_wdata  (cmd_wdata),
    .rsp_push   (rsp_push),
    .rsp_data   (rsp_data),
    .rsp_level  (rsp_level)
  );

endmodule
