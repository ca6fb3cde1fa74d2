`timescale 1ns / 1ps

// Drives a gate netlist of dma_reduced with a reset of one domain falling at a swept offset
// from the bus edge that takes a request, and checks that the request is carried out as
// requested or dropped.
//   +mode=desc   bus_rst_n alone, a write of 0xBEEF to descriptor word 0x040 after a read of 0x123
//   +mode=start  bus_rst_n alone, a start of channel 0 from descriptor 5 at high priority
//   +mode=sys    sys_rst_n alone, the descriptor write of +mode=desc
module reset_skew_tb;

  // The netlist is not sized for timing, so the bus clock rises half a system period after
  // the system clock to give the paths between the domains half a cycle.
  localparam real SYS_PERIOD = 4.0;
  localparam real BUS_LAG    = 2.0;

  logic sys_clk = 1'b0;
  logic bus_clk = 1'b0;

  initial
    forever begin
      #(SYS_PERIOD / 2.0) sys_clk = 1'b1;
      bus_clk <= #(BUS_LAG) ~bus_clk;
      #(SYS_PERIOD / 2.0) sys_clk = 1'b0;
    end

  logic        sys_rst_n     = 1'b0;
  logic        bus_rst_n     = 1'b0;
  logic        bus_req_valid = 1'b0;
  logic        bus_req_write = 1'b0;
  logic [12:0] bus_req_addr  = '0;
  logic [31:0] bus_req_wdata = '0;
  logic        mem_rd_ready  = 1'b1;
  logic        mem_rsp_valid = 1'b0;
  logic [15:0] mem_rsp_data  = '0;
  logic        mem_wr_ready  = 1'b1;
  wire         bus_req_ready;
  wire         bus_rsp_valid;
  wire  [31:0] bus_rsp_data;
  wire         bus_irq;
  wire         mem_rd_valid;
  wire  [13:0] mem_rd_addr;
  wire         mem_rsp_ready;
  wire         mem_wr_valid;
  wire  [13:0] mem_wr_addr;
  wire  [15:0] mem_wr_data;
  wire  [1:0]  mem_wr_strb;

  dma_reduced dut (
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

  string mode;
  int    failures = 0;
  int    trials   = 0;

  task automatic bench_error(input string message);
    $display("SKEW ERROR %s at %0.3f ns", message, $realtime);
    $finish;
  endtask

  // system memory: a fixed pattern, answered two cycles after each read, and a log of the
  // reads and writes since the last clear
  function automatic logic [7:0] pattern(input int addr);
    return 8'(addr ^ (addr >> 8) ^ 8'h5a);
  endfunction

  int         read_log  [$];
  int         write_log [$];
  logic [7:0] written   [16384];
  int         due       [$];
  int         cycle = 0;

  always @(posedge sys_clk) begin
    logic respond;
    int   head;
    cycle   = cycle + 1;
    respond = 1'b0;
    if (sys_rst_n !== 1'b1) begin
      due.delete();
    end else begin
      if (mem_rd_valid === 1'b1) begin
        read_log.push_back(int'(mem_rd_addr));
        due.push_back(int'(mem_rd_addr));
        due.push_back(cycle + 2);
      end
      if (mem_wr_valid === 1'b1)
        for (int j = 0; j < 2; j++)
          if (mem_wr_strb[j]) begin
            write_log.push_back(int'(mem_wr_addr) + j);
            written[int'(mem_wr_addr) + j] = mem_wr_data[8*j +: 8];
          end
      respond = due.size() > 0 && due[1] <= cycle;
      if (respond) begin
        head = due.pop_front();
        void'(due.pop_front());
      end
    end
    #0.1;
    mem_rsp_valid = respond;
    if (respond)
      mem_rsp_data = {pattern(head + 1), pattern(head)};
  end

  // register port, inputs changed 0.1 ns after a bus edge
  task automatic access(input logic write, input logic [12:0] addr, input logic [31:0] data,
                        output logic [31:0] rdata, output logic ok);
    int waited;
    @(posedge bus_clk);
    #0.1;
    bus_req_valid = 1'b1;
    bus_req_write = write;
    bus_req_addr  = addr;
    bus_req_wdata = data;
    ok     = 1'b0;
    waited = 0;
    while (!ok && waited < 20) begin
      @(posedge bus_clk);
      ok     = bus_req_ready === 1'b1;
      waited = waited + 1;
    end
    #0.1;
    bus_req_valid = 1'b0;
    rdata  = 'x;
    waited = 0;
    while (ok) begin
      @(posedge bus_clk);
      if (bus_rsp_valid === 1'b1) begin
        rdata = bus_rsp_data;
        break;
      end
      waited = waited + 1;
      if (waited > 40)
        ok = 1'b0;
    end
  endtask

  task automatic write(input logic [12:0] addr, input logic [31:0] data, output logic ok);
    logic [31:0] ignored;
    access(1'b1, addr, data, ignored, ok);
  endtask

  task automatic read(input logic [12:0] addr, output logic [31:0] data, output logic ok);
    access(1'b0, addr, 32'd0, data, ok);
  endtask

  function automatic logic [12:0] word_addr(input int word);
    return 13'(32'h1000 + 4 * word);
  endfunction

  task automatic wait_ready(output logic ok);
    int waited;
    ok     = 1'b0;
    waited = 0;
    while (!ok && waited < 20) begin
      @(posedge bus_clk);
      ok     = bus_req_ready === 1'b1;
      waited = waited + 1;
    end
  endtask

  task automatic wait_idle(output logic ok);
    logic [31:0] busy;
    ok = 1'b0;
    for (int n = 0; n < 200 && !ok; n++) begin
      read(13'h008, busy, ok);
      ok = ok && busy === 32'd0;
    end
  endtask

  task automatic report(input real delta, input string message);
    failures = failures + 1;
    if (failures <= 5)
      $display("SKEW FAIL %s, reset %0.3f ns after the bus edge that takes the request: %s",
               mode, delta, message);
  endtask

  // Presents a write on the next bus edge but one, and lowers the reset pin of one domain
  // delta ns after that edge, for three bus periods.
  task automatic write_with_reset(input logic [12:0] addr, input logic [31:0] data, input real delta,
                                  input logic system);
    real edge_time;
    @(posedge bus_clk);
    edge_time = $realtime + 2.0 * SYS_PERIOD;
    fork
      begin
        #(edge_time + delta - $realtime);
        if (system)
          sys_rst_n = 1'b0;
        else
          bus_rst_n = 1'b0;
        #(6.0 * SYS_PERIOD);
        sys_rst_n = 1'b1;
        bus_rst_n = 1'b1;
      end
    join_none
    #0.1;
    bus_req_valid = 1'b1;
    bus_req_write = 1'b1;
    bus_req_addr  = addr;
    bus_req_wdata = data;
    @(posedge bus_clk);
    #0.1;
    bus_req_valid = 1'b0;
    #(edge_time + delta + 6.0 * SYS_PERIOD - $realtime + 0.01);
  endtask

  // descriptor words that a mix of the address bits of 0x123 and 0x040 reaches, with their contents
  localparam int OLD_WORD    = 'h123;
  localparam int TARGET_WORD = 'h040;
  localparam logic [15:0] FRESH = 16'hbeef;

  int          mixed   [32];
  logic [15:0] content [32];
  int          target, previous;

  task automatic fill_words();
    logic ok;
    int   n;
    n = 0;
    for (int w = 0; w < 1024; w++)
      if (((w ^ OLD_WORD) & ~(OLD_WORD ^ TARGET_WORD) & 'h3ff) == 0) begin
        mixed[n]   = w;
        content[n] = 16'(16'h1000 + 16'(w) * 16'd37);
        if (w == TARGET_WORD)
          target = n;
        if (w == OLD_WORD)
          previous = n;
        write(word_addr(w), 32'(content[n]), ok);
        if (!ok)
          bench_error("descriptor write not answered");
        n = n + 1;
      end
    if (n != 32)
      bench_error("mixed addresses miscounted");
  endtask

  int outcome = 0;

  task automatic trial_descriptor(input real delta, input logic system);
    logic [31:0] value, status;
    logic        ok;
    read(word_addr(OLD_WORD), value, ok);
    if (!ok || value !== 32'(content[previous]))
      bench_error($sformatf("descriptor word %h reads %h before the trial", OLD_WORD, value));

    write_with_reset(word_addr(TARGET_WORD), 32'(FRESH), delta, system);
    wait_ready(ok);
    if (!ok) begin
      outcome = -1;
      report(delta, "the register port is not ready after the reset");
      return;
    end
    if (system) begin
      wait_idle(ok);
      read(13'h104, status, ok);
      if (!ok || status[1:0] !== 2'b00) begin
        outcome = -1;
        report(delta, $sformatf("channel 0 status %h after the system reset, busy or done", status));
        return;
      end
    end

    outcome = 0;
    for (int n = 0; n < 32; n++) begin
      read(word_addr(mixed[n]), value, ok);
      if (!ok)
        bench_error("descriptor read not answered");
      if (n == target && value === 32'(FRESH)) begin
        outcome = 1;
        write(word_addr(mixed[n]), 32'(content[n]), ok);
      end else if (value !== 32'(content[n])) begin
        outcome = -1;
        if (n == target)
          report(delta, $sformatf("descriptor word %h reads %h, expected %h or beef", mixed[n], value, content[n]));
        else
          report(delta, $sformatf("descriptor word %h reads %h, expected %h, since only word 040 was written",
                                  mixed[n], value, content[n]));
        write(word_addr(mixed[n]), 32'(content[n]), ok);
      end
    end
  endtask

  // descriptor 0 copies 8 bytes from 0x100 to 0x2000, descriptor 5 from 0x200 to 0x3000
  task automatic write_descriptor(input int slot, input int source, input int target_addr);
    logic ok;
    logic [15:0] fields [10];
    fields = '{16'(source), 16'd0, 16'(target_addr), 16'd0, 16'd7, 16'd0, 16'd0, 16'd0, 16'd0, 16'h8000};
    for (int f = 0; f < 10; f++) begin
      write(word_addr(16 * slot + f), 32'(fields[f]), ok);
      if (!ok)
        bench_error("descriptor write not answered");
    end
  endtask

  task automatic trial_start(input real delta);
    logic [31:0] status, control;
    logic        ok;
    int          bad;

    // a wrong outcome can leave a channel running, so both domains are reset after it
    if (outcome == -1) begin
      sys_rst_n = 1'b0;
      bus_rst_n = 1'b0;
      #(6.0 * SYS_PERIOD);
      sys_rst_n = 1'b1;
      bus_rst_n = 1'b1;
      wait_ready(ok);
    end

    // channel 0 runs descriptor 0 first, so its status shows descriptor 0 done
    write(13'h100, 32'h8000_0000, ok);
    if (ok)
      wait_idle(ok);
    if (ok)
      read(13'h104, status, ok);
    if (!ok || status !== 32'h0000_0002)
      bench_error($sformatf("descriptor 0 before the trial: status %h", status));
    read_log.delete();
    write_log.delete();

    write_with_reset(13'h100, 32'h8000_0105, delta, 1'b0);
    wait_ready(ok);
    if (ok)
      read(13'h100, control, ok);
    if (ok)
      wait_idle(ok);
    if (ok)
      read(13'h104, status, ok);
    if (!ok) begin
      outcome = -1;
      report(delta, "the register port or channel 0 hangs after the bus reset");
      return;
    end
    if (control !== 32'd0) begin
      outcome = -1;
      report(delta, $sformatf("CH_CTRL reads %h after the bus reset, not 0", control));
      return;
    end

    bad = 0;
    foreach (read_log[i])
      if (bad == 0 && (read_log[i] < 'h200 || read_log[i] >= 'h208))
        bad = read_log[i] + 1;
    if (bad != 0) begin
      outcome = -1;
      report(delta, $sformatf("channel 0 read %h, which descriptor 5 does not read (status %h)", bad - 1, status));
      return;
    end
    foreach (write_log[i])
      if (bad == 0 && (write_log[i] < 'h3000 || write_log[i] >= 'h3008
                       || written[write_log[i]] !== pattern(write_log[i] - 'h3000 + 'h200)))
        bad = write_log[i] + 1;
    if (bad != 0) begin
      outcome = -1;
      report(delta, $sformatf("channel 0 wrote %h, which descriptor 5 does not write (status %h)", bad - 1, status));
    end else if (status === 32'h0000_0502 && read_log.size() > 0 && write_log.size() == 8) begin
      outcome = 1;
    end else if (status === 32'h0000_0002 && read_log.size() == 0 && write_log.size() == 0) begin
      outcome = 0;
    end else begin
      outcome = -1;
      report(delta, $sformatf("status %h with %0d reads and %0d bytes written, neither descriptor 5 done nor no transfer",
                              status, read_log.size(), write_log.size()));
    end
  endtask

  task automatic run(input real delta);
    if (mode == "start")
      trial_start(delta);
    else
      trial_descriptor(delta, mode == "sys");
    trials = trials + 1;
  endtask

  // offsets: a coarse scan, a fine scan wherever the outcome changes, and random points
  real first, last, coarse_step;
  int  coarse [2000];
  int  carried = 0;
  int  dropped = 0;

  task automatic count();
    if (outcome == 1)
      carried = carried + 1;
    else if (outcome == 0)
      dropped = dropped + 1;
  endtask

  initial begin
    int          seed, steps;
    logic [31:0] draw;
    logic        ok;

    if (!$value$plusargs("mode=%s", mode) || (mode != "start" && mode != "desc" && mode != "sys"))
      bench_error("+mode=desc, +mode=start or +mode=sys");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    draw = 32'(seed) ^ 32'h5bd1_e995;

    // around the bus edge that takes the request, and up to the system edges after it
    first       = -1.0;
    last        = mode == "desc" ? 0.2 : mode == "start" ? 4.0 : 12.0;
    coarse_step = mode == "desc" ? 0.01 : 0.05;

    #(3.0 * SYS_PERIOD);
    sys_rst_n = 1'b1;
    bus_rst_n = 1'b1;
    wait_ready(ok);
    if (!ok)
      bench_error("the register port is not ready after the first reset");
    if (mode == "start") begin
      write_descriptor(0, 'h100, 'h2000);
      write_descriptor(5, 'h200, 'h3000);
    end else begin
      fill_words();
    end

    steps = int'((last - first) / coarse_step);
    for (int s = 0; s <= steps; s++) begin
      run(first + coarse_step * s);
      coarse[s] = outcome;
      count();
    end

    for (int s = 0; s < steps; s++)
      if (coarse[s] != coarse[s+1]) begin
        real low;
        low = first + coarse_step * s - 0.1;
        for (int f = 0; f <= int'((coarse_step + 0.12) / 0.002); f++) begin
          run(low + 0.002 * f);
          count();
        end
      end

    for (int r = 0; r < 10; r++) begin
      draw = draw ^ (draw << 13);
      draw = draw ^ (draw >> 17);
      draw = draw ^ (draw << 5);
      run(first + (last - first) * real'(draw % 10000) / 10000.0);
      count();
    end

    $display("SKEW %s: %0d trials, %0d carried out, %0d dropped, %0d wrong", mode, trials, carried,
             dropped, failures);
    if (carried == 0 || dropped == 0)
      $display("SKEW FAIL %s: the sweep never crossed from dropped to carried out", mode);
    else if (failures == 0)
      $display("SKEW PASS");
    $finish;
  end

endmodule
