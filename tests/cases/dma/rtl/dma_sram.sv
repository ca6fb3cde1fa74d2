module dma_sram #(
  parameter int WIDTH = 16,
  parameter int TAG_W = 1
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             req_valid,
  output logic             req_ready,
  input  logic             req_write,
  input  logic [9:0]       req_addr,
  input  logic [WIDTH-1:0] req_wdata,
  input  logic [TAG_W-1:0] req_tag,

  output logic             rsp_valid,
  output logic [WIDTH-1:0] rsp_data,
  output logic [TAG_W-1:0] rsp_tag
);

  localparam int MACROS = WIDTH / 16;

  // macro pins, loaded at most every other edge
  logic             enable, write_enable, read_enable;
  logic [9:0]       addr;
  logic [WIDTH-1:0] wdata;
  logic [TAG_W-1:0] tag, capture_tag;
  logic [WIDTH-1:0] dout;
  logic             first, second, capture;

  // an access is sampled by the macro on two edges, so the next one waits for the second
  assign req_ready = !first;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      enable    <= 1'b0;
      first     <= 1'b0;
      second    <= 1'b0;
      capture   <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      if (req_ready)
        enable <= req_valid;
      first     <= req_valid && req_ready;
      second    <= first;
      capture   <= second && read_enable;
      rsp_valid <= capture;
    end

  always_ff @(posedge clk) begin
    if (req_valid && req_ready) begin
      write_enable <= req_write;
      read_enable  <= !req_write;
      addr         <= req_addr;
      wdata        <= req_wdata;
      tag          <= req_tag;
    end
    if (second)
      capture_tag <= tag;
    // read data is taken two edges after the macro first samples the read
    if (capture) begin
      rsp_data <= dout;
      rsp_tag  <= capture_tag;
    end
  end

  for (genvar m = 0; m < MACROS; m++) begin : macro
    RM_IHPSG13_1P_1024x16_c2_bm_bist sram (
      .A_CLK       (clk),
      .A_MEN       (enable),
      .A_WEN       (write_enable),
      .A_REN       (read_enable),
      .A_ADDR      (addr),
      .A_DIN       (wdata[16*m +: 16]),
      .A_DLY       (1'b1),
      .A_DOUT      (dout[16*m +: 16]),
      .A_BM        (16'hffff),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR (10'd0),
      .A_BIST_DIN  (16'd0),
      .A_BIST_BM   (16'd0)
    );
  end

endmodule
