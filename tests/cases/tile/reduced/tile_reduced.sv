module tile_reduced (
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

  // the parameters that the reduced flow passes to tile_top
  tile_top #(
    .LANES     (1),
    .ACT_BANKS (1),
    .TAPS      (1),
    .REQ_DEPTH (2),
    .RSP_DEPTH (2)
  ) tile (
    .cclk          (cclk),
    .bclk          (bclk),
    .crst_n        (crst_n),
    .brst_n        (brst_n),
    .lowspeed      (lowspeed),
    .bus_req_valid (bus_req_valid),
    .bus_req_ready (bus_req_ready),
    .bus_req_write (bus_req_write),
    .bus_req_addr  (bus_req_addr),
    .bus_req_wdata (bus_req_wdata),
    .bus_rsp_valid (bus_rsp_valid),
    .bus_rsp_ready (bus_rsp_ready),
    .bus_rsp_data  (bus_rsp_data)
  );

endmodule
