`ifdef DMA_REDUCED
`define DMA_DUT dma_tb.dut.dma
`else
`define DMA_DUT dma_tb.dut
`endif

// Physical effects of the reset trees that zero-delay RTL does not show, for
// reset_faults.sh alone. +link_skew_ns=S holds the reset of the bus-side link flops off for
// S ns after either reset pin falls, as a late tree would. +late_bus_reset makes the first flop of the bus reset synchronizer
// resolve one bus edge late after bus_rst_n rises, as a flop in its aperture can.
module dma_reset_faults;

  real skew;

  initial
    if ($value$plusargs("link_skew_ns=%f", skew))
      forever begin
        @(negedge dma_tb.sys_rst_n or negedge dma_tb.bus_rst_n);
        force `DMA_DUT.bus_link_rst_n = 1'b1;
        #(skew);
        // the forced net is the synchronizer's own output, so it is cleared here if its pin is low
        if (!`DMA_DUT.link_arst_n)
          force `DMA_DUT.bus_link_rst_n = 1'b0;
        release `DMA_DUT.bus_link_rst_n;
        $display("fault: bus link reset held off for %0.3f ns at %0.3f ns", skew, $realtime);
      end

  initial
    if ($test$plusargs("late_bus_reset"))
      forever begin
        @(posedge dma_tb.bus_rst_n);
        force `DMA_DUT.bus_reset.meta = 1'b0;
        @(posedge dma_tb.bus_clk);
        #0.1;
        release `DMA_DUT.bus_reset.meta;
        $display("fault: bus reset synchronizer one edge late at %0.3f ns", $realtime);
      end

endmodule
