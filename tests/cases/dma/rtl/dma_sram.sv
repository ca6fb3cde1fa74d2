module dma_sram #(
  parameter int WIDTH = 16,
  parameter int WORDS = 1024,
  parameter int TAG_W = 1
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     req_valid,
  output logic                     req_ready,
  input  logic                     req_write,
  input  logic [$clog2(WORDS)-1:0] req_addr,
  input  logic [WIDTH-1:0]         req_wdata,
  input  logic [TAG_W-1:0]         req_tag,

  output logic                     rsp_valid,
  output logic [WIDTH-1:0]         rsp_data,
  output logic [TAG_W-1:0]         rsp_tag
);

  // kit macro: 1024x16 slices for a narrow memory of 1024 words, else the smallest 64-bit one
  localparam int ADDR_W = $clog2(WORDS);
  localparam bit NARROW = WIDTH <= 16 && WORDS > 512;
  localparam int BITS   = NARROW ? 16 : 64;
  localparam int DEPTH  = NARROW ? 1024 : WORDS <= 64 ? 64 : WORDS <= 256 ? 256 : 512;
  localparam int PIN_W  = $clog2(DEPTH);
  localparam int MACROS = (WIDTH + BITS - 1) / BITS;

  // macro pins
  logic                    enable, write_enable, read_enable;
  logic [PIN_W-1:0]        addr;
  logic [MACROS*BITS-1:0]  wdata, dout;
  logic [TAG_W-1:0]        tag, capture_tag;
  logic                    first, second, capture;

  // The macro is enabled on the first edge of an access only. Its address and data stay as
  // they are through the next edge, where the macro is idle and its output holds, so that
  // nothing launches from it inside the two-cycle read path.
  assign req_ready = !first;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      enable    <= 1'b0;
      first     <= 1'b0;
      second    <= 1'b0;
      capture   <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      enable    <= req_valid && req_ready;
      first     <= req_valid && req_ready;
      second    <= first;
      capture   <= second && read_enable;
      rsp_valid <= capture;
    end

  always_ff @(posedge clk) begin
    if (req_valid && req_ready) begin
      write_enable <= req_write;
      read_enable  <= !req_write;
      addr         <= PIN_W'(req_addr);
      wdata        <= (MACROS*BITS)'(req_wdata);
      tag          <= req_tag;
    end
    if (second)
      capture_tag <= tag;
    if (capture) begin
      rsp_data <= dout[WIDTH-1:0];
      rsp_tag  <= capture_tag;
    end
  end

  // read data must be taken exactly two edges after the macro samples the read
  logic read_sampled, read_due;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_sampled <= 1'b0;
      read_due     <= 1'b0;
    end else begin
      read_sampled <= enable && read_enable;
      read_due     <= read_sampled;
      assert (capture == read_due)
        else $error("sram port %m: read data taken %s two edges after the read",
                    capture ? "other than" : "not");
    end

  for (genvar m = 0; m < MACROS; m++) begin : macro
    if (NARROW) begin : narrow
      RM_IHPSG13_1P_1024x16_c2_bm_bist sram (
        .A_CLK (clk), .A_MEN (enable), .A_WEN (write_enable), .A_REN (read_enable),
        .A_ADDR (addr), .A_DIN (wdata[BITS*m +: BITS]), .A_DLY (1'b1), .A_DOUT (dout[BITS*m +: BITS]),
        .A_BM ('1), .A_BIST_CLK (1'b0), .A_BIST_EN (1'b0), .A_BIST_MEN (1'b0), .A_BIST_WEN (1'b0),
        .A_BIST_REN (1'b0), .A_BIST_ADDR ('0), .A_BIST_DIN ('0), .A_BIST_BM ('0)
      );
    end else if (DEPTH == 64) begin : depth64
      RM_IHPSG13_1P_64x64_c2_bm_bist sram (
        .A_CLK (clk), .A_MEN (enable), .A_WEN (write_enable), .A_REN (read_enable),
        .A_ADDR (addr), .A_DIN (wdata[BITS*m +: BITS]), .A_DLY (1'b1), .A_DOUT (dout[BITS*m +: BITS]),
        .A_BM ('1), .A_BIST_CLK (1'b0), .A_BIST_EN (1'b0), .A_BIST_MEN (1'b0), .A_BIST_WEN (1'b0),
        .A_BIST_REN (1'b0), .A_BIST_ADDR ('0), .A_BIST_DIN ('0), .A_BIST_BM ('0)
      );
    end else if (DEPTH == 256) begin : depth256
      RM_IHPSG13_1P_256x64_c2_bm_bist sram (
        .A_CLK (clk), .A_MEN (enable), .A_WEN (write_enable), .A_REN (read_enable),
        .A_ADDR (addr), .A_DIN (wdata[BITS*m +: BITS]), .A_DLY (1'b1), .A_DOUT (dout[BITS*m +: BITS]),
        .A_BM ('1), .A_BIST_CLK (1'b0), .A_BIST_EN (1'b0), .A_BIST_MEN (1'b0), .A_BIST_WEN (1'b0),
        .A_BIST_REN (1'b0), .A_BIST_ADDR ('0), .A_BIST_DIN ('0), .A_BIST_BM ('0)
      );
    end else begin : depth512
      RM_IHPSG13_1P_512x64_c2_bm_bist sram (
        .A_CLK (clk), .A_MEN (enable), .A_WEN (write_enable), .A_REN (read_enable),
        .A_ADDR (addr), .A_DIN (wdata[BITS*m +: BITS]), .A_DLY (1'b1), .A_DOUT (dout[BITS*m +: BITS]),
        .A_BM ('1), .A_BIST_CLK (1'b0), .A_BIST_EN (1'b0), .A_BIST_MEN (1'b0), .A_BIST_WEN (1'b0),
        .A_BIST_REN (1'b0), .A_BIST_ADDR ('0), .A_BIST_DIN ('0), .A_BIST_BM ('0)
      );
    end
  end

endmodule
