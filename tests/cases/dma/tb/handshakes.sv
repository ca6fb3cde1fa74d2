// For reset_drop.sh alone (full configuration): on every system edge, the engine must see
// exactly the handshakes that the memory port makes, on the read request, the read response and
// the write, also while sys_rst_n is low and the engine's own reset has not yet asserted
// (doc/dma.rst, Resets). The final line gives how many edges were compared, and how many of
// them with the pin low and the engine running.
module dma_handshakes;

  int edges = 0;
  int shut  = 0;

  always @(posedge dma_tb.sys_clk) begin
    edges = edges + 1;
    if (!dma_tb.sys_rst_n && dma_tb.dut.engine_rst_n)
      shut = shut + 1;
    if ((dma_tb.dut.engine.mem_rd_valid && dma_tb.dut.engine.mem_rd_ready)
        != (dma_tb.mem_rd_valid && dma_tb.mem_rd_ready))
      dma_tb.fail("the engine and the memory port disagree on a read request");
    if ((dma_tb.dut.engine.mem_rsp_valid && dma_tb.dut.engine.mem_rsp_ready)
        != (dma_tb.mem_rsp_valid && dma_tb.mem_rsp_ready))
      dma_tb.fail("the engine and the memory port disagree on a read response");
    if ((dma_tb.dut.engine.mem_wr_valid && dma_tb.dut.engine.mem_wr_ready)
        != (dma_tb.mem_wr_valid && dma_tb.mem_wr_ready))
      dma_tb.fail("the engine and the memory port disagree on a write");
  end

  final
    $display("handshakes: %0d system edges compared, %0d of them with sys_rst_n low and the engine running",
             edges, shut);

endmodule
