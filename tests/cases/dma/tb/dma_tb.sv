`timescale 1ns / 1ps

module dma_tb;

  // must match the parameters of the design under test
`ifdef DMA_REDUCED
  localparam int CHANNELS = 1;
  localparam int BYTES    = 2;
  localparam int READS    = 1;
  localparam int ADDR_W   = 14;
  localparam int ROW_MAX  = 256;
  localparam bit WRAP     = 0;
`elsif DMA_LONG_SEGMENT
  localparam int CHANNELS = 2;
  localparam int BYTES    = 2;
  localparam int READS    = 2;
  localparam int ADDR_W   = 32;
  localparam int ROW_MAX  = 65536;
  localparam bit WRAP     = 1;
`else
  localparam int CHANNELS = 8;
  localparam int BYTES    = 8;
  localparam int READS    = 8;
  localparam int ADDR_W   = 32;
  localparam int ROW_MAX  = 65536;
  localparam bit WRAP     = 1;
`endif
  localparam int WIDTH     = 8 * BYTES;
  localparam int LOG_B     = $clog2(BYTES);
  localparam int MEM_BYTES = ADDR_W < 16 ? 2 ** ADDR_W : 65536;
  localparam int SOURCES   = MEM_BYTES / 2;
  localparam int SLOTS     = 64 / CHANNELS;
  localparam int REGION    = 4096;
  // interrupt bits of every channel but the last, which the priority run starts high
  localparam logic [31:0] LOW_CHANNELS = (32'd1 << (CHANNELS - 1)) - 1;

  localparam logic [12:0] IRQ_STATUS = 13'h000;
  localparam logic [12:0] IRQ_ENABLE = 13'h004;
  localparam logic [12:0] BUSY       = 13'h008;

  // clocks: the bus clock is the system clock divided by two, rising with it or
  // +bus_lag_ns after it
  real  period;
  real  bus_lag = 0.0;
  logic sys_clk = 1'b0;
  logic bus_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period))
      period = 10.0;
    void'($value$plusargs("bus_lag_ns=%f", bus_lag));
    forever begin
      #(period / 2.0) sys_clk = 1'b1;
      if (bus_lag == 0.0)
        bus_clk = ~bus_clk;
      else
        bus_clk <= #(bus_lag) ~bus_clk;
      #(period / 2.0) sys_clk = 1'b0;
    end
  end

  // device
  logic              sys_rst_n     = 1'b0;
  logic              bus_rst_n     = 1'b0;
  logic              bus_req_valid = 1'b0;
  logic              bus_req_write = 1'b0;
  logic [12:0]       bus_req_addr  = '0;
  logic [31:0]       bus_req_wdata = '0;
  logic              mem_rd_ready  = 1'b0;
  logic              mem_rsp_valid = 1'b0;
  logic [WIDTH-1:0]  mem_rsp_data  = '0;
  logic              mem_wr_ready  = 1'b0;
  wire               bus_req_ready;
  wire               bus_rsp_valid;
  wire  [31:0]       bus_rsp_data;
  wire               bus_irq;
  wire               mem_rd_valid;
  wire  [ADDR_W-1:0] mem_rd_addr;
  wire               mem_rsp_ready;
  wire               mem_wr_valid;
  wire  [ADDR_W-1:0] mem_wr_addr;
  wire  [WIDTH-1:0]  mem_wr_data;
  wire  [BYTES-1:0]  mem_wr_strb;

`ifdef DMA_REDUCED
  dma_reduced dut (
`elsif DMA_LONG_SEGMENT
  dma_long_segment dut (
`else
  dma_top dut (
`endif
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

  int sys_cycles = 0;

`ifdef DMA_RESET_FAULTS
  dma_reset_faults faults ();
`endif

`ifdef DMA_HANDSHAKES
  dma_handshakes handshakes ();
`endif

  task automatic fail(input string message);
    $display("time %0.3f ns, system cycle %0d: %s", $realtime, sys_cycles, message);
    $display("BENCH FAIL");
    $error("%s", message);
    $fatal(1, "stopped");
  endtask

  // random numbers, the same in every simulator
  logic [31:0] rng_state    = 32'h1234_5678;
  logic [31:0] memory_state = 32'h0bad_cafe;

  function automatic logic [31:0] random32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int below(input int limit);
    return int'(random32() % limit);
  endfunction

  function automatic int row_bytes(input int bytes);
    return bytes < ROW_MAX ? bytes : ROW_MAX;
  endfunction

  // the memory model draws from its own stream, which keeps the test's draws apart from its timing
  function automatic int memory_below(input int limit);
    memory_state = memory_state ^ (memory_state << 13);
    memory_state = memory_state ^ (memory_state >> 17);
    memory_state = memory_state ^ (memory_state << 5);
    return int'(memory_state % limit);
  endfunction

  // reference: CRC-32 as zlib computes it, one byte at a time
  function automatic logic [31:0] crc_byte(input logic [31:0] state, input logic [7:0] value);
    logic [31:0] next;
    next = state ^ {24'd0, value};
    for (int b = 0; b < 8; b++)
      next = next[0] ? (next >> 1) ^ 32'hedb8_8320 : next >> 1;
    return next;
  endfunction

  function automatic logic [31:0] wrap_mask(input int wrap);
    if (wrap == 0)
      return 32'hffff_ffff;
    return ((32'd1 << wrap) - 1) | 32'(BYTES - 1);
  endfunction

  function automatic logic [31:0] advance(input logic [31:0] base, input logic [31:0] step, input int wrap);
    logic [31:0] mask;
    mask = wrap_mask(wrap);
    return (base & ~mask) | ((base + step) & mask);
  endfunction

  // system memory: sources in the lower half, one destination region per channel above
  logic [7:0] memory    [MEM_BYTES];
  logic [7:0] expected  [MEM_BYTES];
  logic       target    [MEM_BYTES];
  logic       ambiguous [MEM_BYTES];

  // descriptors as the bench wrote them
  logic [31:0] d_src     [64];
  logic [31:0] d_dst     [64];
  int          d_length  [64];
  int          d_rows    [64];
  int          d_sstride [64];
  int          d_dstride [64];
  int          d_swrap   [64];
  int          d_dwrap   [64];
  int          d_next    [64];
  logic        d_last    [64];

  logic [31:0] channel_crc   [CHANNELS];
  int          channel_bytes [CHANNELS];
  int          channel_first [CHANNELS];
  int          channel_last  [CHANNELS];
  logic        channel_high  [CHANNELS];
  int          written       [CHANNELS];

  initial begin
    for (int a = 0; a < MEM_BYTES; a++) begin
      memory[a]    = 8'(a * 7 + (a >> 8));
      expected[a]  = memory[a];
      target[a]    = 1'b0;
      ambiguous[a] = 1'b0;
    end
  end

  function automatic int region_of(input int addr);
    return (addr - SOURCES) / REGION;
  endfunction

  // the reference walk of one channel's chain: expected image and checksum
  task automatic plan_chain(input int channel);
    int          slot, addr;
    logic [31:0] row_src, row_dst, src, dst, crc;
    crc  = 32'hffff_ffff;
    slot = channel_first[channel];
    channel_bytes[channel] = 0;
    forever begin
      row_src = d_src[slot];
      row_dst = d_dst[slot];
      for (int r = 0; r < d_rows[slot]; r++) begin
        for (int i = 0; i < d_length[slot]; i++) begin
          src  = advance(row_src, 32'(i), d_swrap[slot]);
          dst  = advance(row_dst, 32'(i), d_dwrap[slot]);
          addr = int'(dst);
          if (src >= SOURCES || dst < SOURCES || dst >= MEM_BYTES || region_of(addr) != channel)
            fail($sformatf("bench: descriptor %0d leaves its regions (%h to %h)", slot, src, dst));
          if (target[addr] && expected[addr] != memory[src])
            ambiguous[addr] = 1'b1;
          target[addr]   = 1'b1;
          expected[addr] = memory[src];
          crc = crc_byte(crc, memory[src]);
        end
        row_src = advance(row_src, 32'(d_sstride[slot]), d_swrap[slot]);
        row_dst = advance(row_dst, 32'(d_dstride[slot]), d_dwrap[slot]);
        channel_bytes[channel] = channel_bytes[channel] + d_length[slot];
      end
      if (d_last[slot])
        break;
      slot = d_next[slot];
    end
    channel_last[channel] = slot;
    channel_crc[channel]  = ~crc;
  endtask

  // memory model
  typedef struct packed {
    logic [31:0] addr;
    logic [31:0] due;
  } read_t;

  logic [63:0] reads [$];
  int          read_stall  = 10;
  int          write_stall = 10;
  int          gap_percent = 10;
  int          latency     = 8;
  logic        fixed_latency = 1'b0;
  int          in_flight   = 0;
  int          max_flight  = 0;
  int          reads_seen  = 0;
  int          writes_seen = 0;

  always @(posedge sys_clk) begin
    read_t       head, entry;
    logic [31:0] addr;
    sys_cycles = sys_cycles + 1;

    if (!sys_rst_n) begin
      if (mem_rd_valid || mem_wr_valid || mem_rsp_ready)
        fail("memory port active during the system reset");
      reads.delete();
      in_flight = 0;
      mem_rsp_valid <= 1'b0;
    end else begin
      // reads, in order, after a random latency
      if (mem_rsp_valid && !mem_rsp_ready)
        fail("read response refused");
      if (mem_rsp_valid)
        in_flight = in_flight - 1;
      if (mem_rd_valid && mem_rd_ready) begin
        if (32'(mem_rd_addr) >= MEM_BYTES || mem_rd_addr[LOG_B-1:0] != 0)
          fail($sformatf("read of %h outside the memory or unaligned", mem_rd_addr));
        entry.addr = 32'(mem_rd_addr);
        entry.due  = fixed_latency ? 32'(sys_cycles + latency) : 32'(sys_cycles + 1 + memory_below(latency));
        reads.push_back(entry);
        in_flight  = in_flight + 1;
        reads_seen = reads_seen + 1;
        if (in_flight > READS)
          fail($sformatf("%0d reads outstanding, more than %0d", in_flight, READS));
        if (in_flight > max_flight)
          max_flight = in_flight;
      end
      mem_rsp_valid <= 1'b0;
      if (reads.size() > 0) begin
        head = reads[0];
        if (int'(head.due) <= sys_cycles && memory_below(100) >= gap_percent) begin
          void'(reads.pop_front());
          for (int j = 0; j < BYTES; j++)
            mem_rsp_data[8*j +: 8] <= memory[int'(head.addr) + j];
          mem_rsp_valid <= 1'b1;
        end
      end

      // writes, checked byte by byte against the reference
      if (mem_wr_valid && mem_wr_ready) begin
        addr = 32'(mem_wr_addr);
        if (addr >= MEM_BYTES || addr[LOG_B-1:0] != 0)
          fail($sformatf("write to %h outside the memory or unaligned", addr));
        if (mem_wr_strb == 0)
          fail($sformatf("write to %h with no byte enabled", addr));
        for (int j = 0; j < BYTES; j++)
          if (mem_wr_strb[j]) begin
            if (!target[int'(addr) + j])
              fail($sformatf("byte %h written, but no transfer goes there", int'(addr) + j));
            if (!ambiguous[int'(addr) + j] && mem_wr_data[8*j +: 8] != expected[int'(addr) + j])
              fail($sformatf("byte %h written as %h, expected %h", int'(addr) + j,
                             mem_wr_data[8*j +: 8], expected[int'(addr) + j]));
            memory[int'(addr) + j] = mem_wr_data[8*j +: 8];
          end
        written[region_of(int'(addr))] = written[region_of(int'(addr))] + $countones(mem_wr_strb);
        writes_seen = writes_seen + 1;
      end
    end
    mem_rd_ready <= memory_below(100) >= read_stall;
    mem_wr_ready <= memory_below(100) >= write_stall;
  end

  // No request is taken while the bus reset is asserted, nor from the third bus edge of a
  // system reset, and ready changes only on a bus edge or with the bus reset.
  int  sys_reset_edges = 0;
  int  late_edges      = 0;
  real bus_edge_time   = 0.0;

  always @(posedge bus_clk) begin
    bus_edge_time   = $realtime;
    sys_reset_edges = sys_rst_n ? 0 : sys_reset_edges + 1;
    if (bus_req_ready && (!bus_rst_n || sys_reset_edges > 2 + late_edges))
      fail("register port ready during a reset");
  end

  always @(bus_req_ready)
    if (bus_rst_n && $realtime != bus_edge_time)
      fail($sformatf("bus_req_ready changed %0.3f ns after a bus edge", $realtime - bus_edge_time));

  // test=reset_drop: bus_irq must stay low from the fall of sys_rst_n until the checks after it
  logic watch_irq = 1'b0;

  always @(posedge bus_clk)
    if (watch_irq && bus_irq)
      fail("bus_irq high after a system reset that dropped the transfer");

  // Channel 0's reads and writes in test=start_bus_reset, told apart by address. Descriptor 5
  // reads 0x2000 and writes 0x9000, the other channels read from 0x3000 up, and nothing else
  // may be read below 0x3000.
  logic watch_start = 1'b0;
  int   start_reads  = 0;
  int   start_writes = 0;
  int   other_reads  = 0;
  int   reads_before = -1;

  always @(posedge sys_clk)
    if (watch_start && sys_rst_n) begin
      if (mem_rd_valid && mem_rd_ready) begin
        if (32'(mem_rd_addr) >= 32'h2000 && 32'(mem_rd_addr) < 32'h2008) begin
          if (start_reads == 0)
            reads_before = other_reads;
          start_reads = start_reads + 1;
        end else if (32'(mem_rd_addr) < 32'h3000) begin
          fail($sformatf("read of %h, which the start of channel 0 (descriptor 5, source 2000) does not read",
                         mem_rd_addr));
        end else begin
          other_reads = other_reads + 1;
        end
      end
      if (mem_wr_valid && mem_wr_ready && 32'(mem_wr_addr) >= 32'h9000 && 32'(mem_wr_addr) < 32'h9008)
        start_writes = start_writes + 1;
    end

  // register port driver, aligned to the bus clock
  task automatic bus_access(input logic write, input logic [12:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata);
    int waited;
    @(posedge bus_clk);
    bus_req_valid <= 1'b1;
    bus_req_write <= write;
    bus_req_addr  <= addr;
    bus_req_wdata <= data;
    waited = 0;
    do begin
      @(posedge bus_clk);
      waited = waited + 1;
      if (waited > 2000)
        fail($sformatf("register access to %h never taken", addr));
    end while (!bus_req_ready);
    bus_req_valid <= 1'b0;
    waited = 0;
    forever begin
      @(posedge bus_clk);
      if (bus_rsp_valid)
        break;
      waited = waited + 1;
      if (waited > 2000)
        fail($sformatf("register access to %h never answered", addr));
    end
    rdata = bus_rsp_data;
  endtask

  task automatic reg_write(input logic [12:0] addr, input logic [31:0] data);
    logic [31:0] ignored;
    bus_access(1'b1, addr, data, ignored);
  endtask

  task automatic reg_read(input logic [12:0] addr, output logic [31:0] data);
    bus_access(1'b0, addr, 32'd0, data);
  endtask

  // one access, returning the bus edge after the one that took it on which bus_rsp_valid is
  // first sampled high, counted from 1
  task automatic timed_access(input logic write, input logic [12:0] addr, input logic [31:0] data,
                              output logic [31:0] rdata, output int edges);
    @(posedge bus_clk);
    bus_req_valid <= 1'b1;
    bus_req_write <= write;
    bus_req_addr  <= addr;
    bus_req_wdata <= data;
    do
      @(posedge bus_clk);
    while (!bus_req_ready);
    bus_req_valid <= 1'b0;
    edges = 0;
    do begin
      @(posedge bus_clk);
      edges = edges + 1;
      if (edges > 2000)
        fail($sformatf("register access to %h never answered", addr));
    end while (!bus_rsp_valid);
    rdata = bus_rsp_data;
  endtask

  task automatic reg_expect(input logic [12:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== value)
      fail($sformatf("%s: register %h reads %h, expected %h", what, addr, data, value));
  endtask

  function automatic logic [12:0] channel_reg(input int channel, input int index);
    return 13'(32'h100 + 16 * channel + 4 * index);
  endfunction

  function automatic logic [12:0] desc_reg(input int slot, input int field);
    return 13'(32'h1000 + 4 * (16 * slot + field));
  endfunction

  task automatic write_descriptor(input int slot);
    reg_write(desc_reg(slot, 0), {16'd0, d_src[slot][15:0]});
    reg_write(desc_reg(slot, 1), {16'd0, d_src[slot][31:16]});
    reg_write(desc_reg(slot, 2), {16'd0, d_dst[slot][15:0]});
    reg_write(desc_reg(slot, 3), {16'd0, d_dst[slot][31:16]});
    reg_write(desc_reg(slot, 4), 32'(d_length[slot] - 1));
    reg_write(desc_reg(slot, 5), 32'(d_rows[slot] - 1));
    reg_write(desc_reg(slot, 6), 32'(d_sstride[slot]) & 32'hffff);
    reg_write(desc_reg(slot, 7), 32'(d_dstride[slot]) & 32'hffff);
    reg_write(desc_reg(slot, 8), 32'(d_swrap[slot] | (d_dwrap[slot] << 8)));
    reg_write(desc_reg(slot, 9), 32'(d_next[slot] | (int'(d_last[slot]) << 15)));
  endtask

  task automatic check_descriptor(input int slot);
    reg_expect(desc_reg(slot, 0), {16'd0, d_src[slot][15:0]}, "descriptor read-back");
    reg_expect(desc_reg(slot, 3), {16'd0, d_dst[slot][31:16]}, "descriptor read-back");
    reg_expect(desc_reg(slot, 9), 32'(d_next[slot] | (int'(d_last[slot]) << 15)), "descriptor read-back");
  endtask

  // descriptors
  task automatic make_plain(input int slot, input int channel, input int length, input int src_offset,
                            input int dst_offset);
    d_src[slot]     = 32'(below(SOURCES * 3 / 4) & ~(BYTES - 1)) + 32'(src_offset);
    d_dst[slot]     = 32'(SOURCES + channel * REGION + dst_offset);
    d_length[slot]  = length;
    d_rows[slot]    = 1;
    d_sstride[slot] = 0;
    d_dstride[slot] = 0;
    d_swrap[slot]   = 0;
    d_dwrap[slot]   = 0;
    d_next[slot]    = 0;
    d_last[slot]    = 1'b1;
  endtask

  // a random two-dimensional transfer that stays inside the channel's region
  task automatic make_random(input int slot, input int channel, input int max_bytes);
    int rows, length, window;
    length = 1 + below(max_bytes < 200 ? max_bytes : 200);
    rows   = 1 + below(max_bytes / length < 8 ? max_bytes / length : 8);
    d_length[slot] = length;
    d_rows[slot]   = rows;

    // source: either a wrapping window or a plain strided area
    if (below(3) == 0 && WRAP) begin
      d_swrap[slot]   = LOG_B + 3 + below(14 - LOG_B - 3);
      d_src[slot]     = 32'(below(SOURCES));
      d_sstride[slot] = below(2048) - 1024;
    end else begin
      d_swrap[slot]   = 0;
      d_sstride[slot] = length + below(64);
      d_src[slot]     = 32'(below(SOURCES - rows * d_sstride[slot] - 64));
    end

    // destination: a window inside the region, or a plain area that fits it
    if (below(2) == 0 && WRAP) begin
      window          = LOG_B + 3 + below(13 - LOG_B - 3);
      d_dwrap[slot]   = window;
      d_dst[slot]     = 32'(SOURCES + channel * REGION + below(REGION));
      d_dstride[slot] = below(512) - 256;
    end else begin
      d_dwrap[slot]   = 0;
      d_dstride[slot] = length + below(16);
      if (rows * d_dstride[slot] + 16 > REGION)
        d_dstride[slot] = length;
      d_dst[slot]     = 32'(SOURCES + channel * REGION + below(REGION - rows * d_dstride[slot]));
    end
    d_next[slot] = 0;
    d_last[slot] = 1'b1;
  endtask

  task automatic make_chain(input int channel, input int links, input int max_bytes);
    int slot;
    for (int n = 0; n < links; n++) begin
      slot = channel * SLOTS + n;
      make_random(slot, channel, max_bytes);
      d_next[slot] = slot + 1;
      d_last[slot] = n == links - 1;
      write_descriptor(slot);
    end
    channel_first[channel] = channel * SLOTS;
  endtask

  task automatic start_channel(input int channel, input logic high);
    channel_high[channel] = high;
    reg_write(channel_reg(channel, 0), {1'b1, 22'd0, high, 2'd0, 6'(channel_first[channel])});
  endtask

  task automatic wait_idle(input int limit);
    logic [31:0] busy;
    int          start;
    start = sys_cycles;
    forever begin
      reg_read(BUSY, busy);
      if (busy == 0)
        break;
      if (sys_cycles - start > limit)
        fail($sformatf("channels %h still busy after %0d cycles", busy, limit));
    end
  endtask

  task automatic check_channel(input int channel);
    reg_expect(channel_reg(channel, 1), {18'd0, 6'(channel_last[channel]), 6'd0, 1'b1, 1'b0},
               $sformatf("status of channel %0d after its chain", channel));
    reg_expect(channel_reg(channel, 2), channel_crc[channel], $sformatf("checksum of channel %0d", channel));
  endtask

  task automatic check_image();
    for (int a = SOURCES; a < MEM_BYTES; a++)
      if (memory[a] !== expected[a])
        fail($sformatf("byte %h is %h at the end, expected %h", a, memory[a], expected[a]));
  endtask

  task automatic clear_targets();
    for (int a = SOURCES; a < MEM_BYTES; a++) begin
      target[a]    = 1'b0;
      ambiguous[a] = 1'b0;
    end
    for (int c = 0; c < CHANNELS; c++)
      written[c] = 0;
  endtask

  task automatic start_up();
    repeat (3) @(posedge bus_clk);
    #(period * 0.3);
    sys_rst_n = 1'b1;
    bus_rst_n = 1'b1;
    repeat (4) @(posedge bus_clk);
  endtask

  // A request waits on the port through the reset, and must be taken within three bus edges of the
  // release (two synchronizer stages and the edge that takes it). It is put on the port after two
  // bus edges, since a system reset reaches the port that late.
  task automatic reset_pulse(input logic system, input logic bus, input logic [12:0] first_addr,
                             input logic first_write, input logic [31:0] first_data,
                             output logic [31:0] first_rdata);
    int waited;
    #(period * real'(below(100)) / 100.0);
    if (system)
      sys_rst_n = 1'b0;
    if (bus)
      bus_rst_n = 1'b0;
    $display("reset (system %0d, bus %0d) at system cycle %0d, %0d reads and %0d writes so far",
             system, bus, sys_cycles, reads_seen, writes_seen);
    repeat (2) @(posedge bus_clk);
    bus_req_valid <= 1'b1;
    bus_req_write <= first_write;
    bus_req_addr  <= first_addr;
    bus_req_wdata <= first_data;
    repeat (2 + below(6)) @(posedge bus_clk);
    #(period * 0.4);
    sys_rst_n = 1'b1;
    bus_rst_n = 1'b1;
    waited = 0;
    do begin
      @(posedge bus_clk);
      waited = waited + 1;
    end while (!bus_req_ready && waited < 10);
    if (waited > 3 + late_edges)
      fail($sformatf("first request after the reset taken %0d bus edges after the release", waited));
    bus_req_valid <= 1'b0;
    waited = 0;
    do begin
      @(posedge bus_clk);
      waited = waited + 1;
      if (waited > 200)
        fail("first request after the reset never answered");
    end while (!bus_rsp_valid);
    first_rdata = bus_rsp_data;
  endtask

  // runs
  string test_name;
  int    seed;
  int    limit_ns;
  int    start_cycle;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "copy";
    if ($value$plusargs("seed=%d", seed))
      rng_state = 32'(seed) ^ 32'h9e37_79b9;
    if (!$value$plusargs("limit_ns=%d", limit_ns))
      limit_ns = 40_000_000;
    void'($value$plusargs("late_edges=%d", late_edges));
    #(limit_ns * 1.0);
    fail($sformatf("watchdog after %0d ns", limit_ns));
  end

  initial begin
    logic [31:0] data;
    int          low_done;

    #0.01;
    $display("test %s, system period %0.3f ns, bus period %0.3f ns", test_name, period, 2.0 * period);
    start_up();

    if (test_name == "registers") begin
      reg_expect(IRQ_ENABLE, 32'd0, "after reset");
      reg_expect(channel_reg(0, 2), 32'd0, "checksum of a channel that has moved no byte");
      reg_write(IRQ_ENABLE, 32'hffff_ffff);
      reg_expect(IRQ_ENABLE, 32'((64'd1 << CHANNELS) - 1), "irq enable");
      reg_write(channel_reg(CHANNELS - 1, 0), 32'h0000_0125);
      reg_expect(channel_reg(CHANNELS - 1, 0), 32'h0000_0125, "channel control");
      reg_expect(channel_reg(CHANNELS - 1, 1), 32'd0, "idle channel status");
      reg_expect(13'h00c, 32'd0, "unmapped register");
      reg_expect(13'h0ffc, 32'd0, "unmapped register");
      for (int slot = 0; slot < 64; slot = slot + 9) begin
        make_plain(slot, 0, 1 + below(60000), below(BYTES), 0);
        d_next[slot] = below(64);
        d_last[slot] = below(2) == 1;
        write_descriptor(slot);
      end
      for (int slot = 0; slot < 64; slot = slot + 9)
        check_descriptor(slot);
      reg_write(desc_reg(63, 15), 32'h1234_5678);
      reg_expect(desc_reg(63, 15), 32'h0000_5678, "descriptor word");

      // one short transfer for the interrupt
      make_plain(0, 0, 5, 3, 1);
      write_descriptor(0);
      channel_first[0] = 0;
      plan_chain(0);
      reg_write(IRQ_ENABLE, 32'd1);
      start_channel(0, 1'b0);
      start_cycle = sys_cycles;
      while (!bus_irq) begin
        @(posedge bus_clk);
        if (sys_cycles - start_cycle > 20000)
          fail("no interrupt after a transfer");
      end
      reg_expect(IRQ_STATUS, 32'd1, "interrupt status");
      reg_write(IRQ_STATUS, 32'd1);
      if (bus_irq)
        fail("interrupt still asserted on the edge that sees the response to its clear");
      reg_expect(IRQ_STATUS, 32'd0, "interrupt status after the clear");
      check_channel(0);
      check_image();

    end else if (test_name == "copy") begin
      // every offset pair and short lengths, one channel after another
      for (int n = 0; n < 4 * BYTES * BYTES; n++) begin
        int channel;
        channel = n % CHANNELS;
        clear_targets();
        make_plain(channel * SLOTS, channel, 1 + below(n < 2 * BYTES * BYTES ? 3 * BYTES : row_bytes(700)),
                   n % BYTES, (n / BYTES) % BYTES + BYTES * below(64));
        write_descriptor(channel * SLOTS);
        channel_first[channel] = channel * SLOTS;
        plan_chain(channel);
        start_channel(channel, below(2) == 1);
        wait_idle(200000);
        check_channel(channel);
      end
      check_image();

    end else if (test_name == "strides" || test_name == "stalls") begin
      if (test_name == "stalls") begin
        read_stall  = 50;
        write_stall = 60;
        gap_percent = 50;
        latency     = 40;
      end
      for (int round = 0; round < 3; round++) begin
        clear_targets();
        for (int c = 0; c < CHANNELS; c++) begin
          make_chain(c, 1 + below(3), 900);
          plan_chain(c);
        end
        for (int c = 0; c < CHANNELS; c++)
          start_channel(c, below(2) == 1);
        wait_idle(2000000);
        for (int c = 0; c < CHANNELS; c++)
          check_channel(c);
        check_image();
      end

      // one long row under write stalls that fill the data buffer to its bound
      if (test_name == "stalls") begin
        write_stall = 97;
        clear_targets();
        make_plain(0, 0, row_bytes(4000), 0, 0);
        write_descriptor(0);
        channel_first[0] = 0;
        plan_chain(0);
        start_channel(0, 1'b0);
        wait_idle(4000000);
        check_channel(0);
        check_image();
      end

    end else if (test_name == "channels") begin
      clear_targets();
      for (int c = 0; c < CHANNELS; c++) begin
        make_chain(c, 2, 1500);
        plan_chain(c);
      end
      start_cycle = sys_cycles;
      for (int c = 0; c < CHANNELS; c++)
        start_channel(c, c % 2 == 1);
      wait_idle(2000000);
      $display("FIGURE cycles %0d", sys_cycles - start_cycle);
      for (int c = 0; c < CHANNELS; c++)
        check_channel(c);
      check_image();

    end else if (test_name == "priority") begin
      // equal work on every channel, started at low priority on all but the last, which starts later
      clear_targets();
      for (int c = 0; c < CHANNELS; c++) begin
        make_plain(c * SLOTS, c, row_bytes(2048), c % BYTES, (c + 1) % BYTES);
        d_rows[c * SLOTS]    = 2;
        d_sstride[c * SLOTS] = 4096;
        d_dstride[c * SLOTS] = row_bytes(2048) - (c + 1) % BYTES;
        d_src[c * SLOTS]     = 32'(c % 4 * 8192 + c % BYTES);
        write_descriptor(c * SLOTS);
        channel_first[c] = c * SLOTS;
        plan_chain(c);
      end
      for (int c = 0; c < CHANNELS - 1; c++)
        start_channel(c, 1'b0);
      repeat (200) @(posedge sys_clk);
      start_channel(CHANNELS - 1, 1'b1);
      reg_write(IRQ_ENABLE, 32'((64'd1 << CHANNELS) - 1));
      start_cycle = sys_cycles;
      low_done    = 0;
      forever begin
        reg_read(IRQ_STATUS, data);
        if (data[CHANNELS-1])
          break;
        if ((data & LOW_CHANNELS) != 0)
          fail($sformatf("low-priority channels %h ended before the high-priority one", data));
        if (sys_cycles - start_cycle > 500000)
          fail("high-priority channel never ended");
      end
      $display("high-priority transfer took %0d cycles", sys_cycles - start_cycle);

      // round robin: when the first low channel ends, the others are nearly done too
      while (low_done == 0 && CHANNELS > 1) begin
        reg_read(IRQ_STATUS, data);
        low_done = int'(data & LOW_CHANNELS);
        if (sys_cycles - start_cycle > 2000000)
          fail("low-priority channels never ended");
      end
      for (int c = 0; c < CHANNELS - 1; c++)
        if (written[c] * 4 < channel_bytes[c] * 3)
          fail($sformatf("channel %0d had %0d of %0d bytes written when channel %0d ended",
                         c, written[c], channel_bytes[c], $clog2(low_done + 1) - 1));
      wait_idle(2000000);
      for (int c = 0; c < CHANNELS; c++)
        check_channel(c);
      check_image();

    end else if (test_name == "sys_reset" || test_name == "bus_reset") begin
      // a reset with nothing running, and a request waiting on the port through it
      logic system;
      system = test_name == "sys_reset";
      reg_write(IRQ_ENABLE, 32'd1);
      reg_write(channel_reg(0, 0), 32'h0000_0107);
      make_plain(3, 0, 40, 1, 6);
      write_descriptor(3);
      reset_pulse(system, !system, desc_reg(3, 4), 1'b0, 32'd0, data);
      if (data != 32'd39)
        fail($sformatf("first read after the reset returned %h", data));
      reg_expect(IRQ_ENABLE, system ? 32'd1 : 32'd0, "irq enable after the reset");
      reg_expect(channel_reg(0, 0), system ? 32'h0000_0107 : 32'd0, "channel control after the reset");
      clear_targets();
      channel_first[0] = 3;
      plan_chain(0);
      reset_pulse(system, !system, channel_reg(0, 0), 1'b1, 32'h8000_0003, data);
      wait_idle(100000);
      check_channel(0);
      check_image();

      // A reset alone, asserted 0.2 ns before an edge of the other clock (a system edge between
      // bus edges), with channel 0 idle and its completion cleared. Neither a start nor a
      // completion may appear.
      clear_targets();
      reg_write(IRQ_STATUS, 32'hffff_ffff);
      if (system) begin
        @(posedge bus_clk);
        #(2.0 * period - 0.2);
        sys_rst_n = 1'b0;
      end else begin
        @(posedge bus_clk);
        #(period - 0.2);
        bus_rst_n = 1'b0;
      end
      repeat (4) @(posedge bus_clk);
      #(period * 0.4);
      sys_rst_n = 1'b1;
      bus_rst_n = 1'b1;
      repeat (4) @(posedge bus_clk);
      reg_expect(IRQ_STATUS, 32'd0, "interrupt status after a reset alone and no completion");
      reg_expect(BUSY, 32'd0, "busy channels after a reset alone with every channel idle");

      // a start taken on the first bus edge of a system reset is dropped
      if (system) begin
        @(posedge bus_clk);
        bus_req_valid <= 1'b1;
        bus_req_write <= 1'b1;
        bus_req_addr  <= channel_reg(0, 0);
        bus_req_wdata <= 32'h8000_0003;
        #(2.0 * period - 1.0);
        sys_rst_n = 1'b0;
        @(posedge bus_clk);
        if (!bus_req_ready)
          fail("start not taken on the first bus edge of the system reset");
        bus_req_valid <= 1'b0;
        repeat (4) @(posedge bus_clk);
        #(period * 0.4);
        sys_rst_n = 1'b1;
        repeat (200) @(posedge bus_clk);
        reg_expect(BUSY, 32'd0, "busy channels after a start taken as the system reset began");
        reg_expect(channel_reg(0, 0), 32'h0000_0003, "channel control written as the system reset began");
      end

    end else if (test_name == "sys_reset_traffic" || test_name == "bus_reset_traffic") begin
      logic system;
      system = test_name == "sys_reset_traffic";
      for (int round = 0; round < 3; round++) begin
        clear_targets();
        for (int c = 0; c < CHANNELS; c++) begin
          make_chain(c, 1 + below(2), 1200);
          plan_chain(c);
        end
        reg_write(IRQ_ENABLE, 32'hffff_ffff);
        for (int c = 0; c < CHANNELS; c++)
          start_channel(c, below(2) == 1);
        repeat (50 + below(1500)) @(posedge sys_clk);

        // the first request after the reset starts channel 0 again, or reads its status
        reset_pulse(system, !system, channel_reg(0, system ? 0 : 1), system,
                    {1'b1, 22'd0, channel_high[0], 2'd0, 6'(channel_first[0])}, data);
        if (system) begin
          // transfers are dropped, so every channel but 0 is started again
          reg_expect(BUSY, 32'd1, "busy channels after the system reset and one start");
          for (int c = 1; c < CHANNELS; c++)
            start_channel(c, channel_high[c]);
        end else begin
          // transfers go on, and the register port's own settings are back at reset
          reg_expect(IRQ_ENABLE, 32'd0, "irq enable after the bus reset");
          if (bus_irq)
            fail("interrupt asserted after the bus reset");
        end
        wait_idle(2000000);
        for (int c = 0; c < CHANNELS; c++)
          check_channel(c);
        check_image();
      end

    end else if (test_name == "overlap") begin
      // One row of 1024 bytes whose destination starts 256 bytes into its own source, under
      // write stalls. A destination byte whose source byte is also written is undefined, and
      // every other byte must be moved.
      int undefined;
      write_stall = 90;
      read_stall  = 0;
      gap_percent = 0;
      latency     = 4;
      clear_targets();
      d_src[0]     = 32'h1000;
      d_dst[0]     = 32'h1100;
      d_length[0]  = 1024;
      d_rows[0]    = 1;
      d_sstride[0] = 0;
      d_dstride[0] = 0;
      d_swrap[0]   = 0;
      d_dwrap[0]   = 0;
      d_next[0]    = 0;
      d_last[0]    = 1'b1;
      undefined    = 0;
      for (int i = 0; i < 1024; i++) begin
        target[32'h1100 + i]   = 1'b1;
        expected[32'h1100 + i] = memory[32'h1000 + i];
        if (32'h1000 + i >= 32'h1100) begin
          ambiguous[32'h1100 + i] = 1'b1;
          undefined++;
        end
      end
      write_descriptor(0);
      reg_write(channel_reg(0, 0), 32'h8000_0000);
      wait_idle(400000);
      reg_expect(channel_reg(0, 1), 32'h0000_0002, "status of channel 0 after an overlapping transfer");
      for (int i = 0; i < 1024; i++)
        if (!ambiguous[32'h1100 + i] && memory[32'h1100 + i] !== expected[32'h1100 + i])
          fail($sformatf("byte %h is %h at the end, expected %h", 32'h1100 + i, memory[32'h1100 + i],
                         expected[32'h1100 + i]));
      $display("overlap: %0d of 1024 destination bytes undefined, the others moved", undefined);

    end else if (test_name == "rate") begin
      // a fixed memory latency of 4 x (READS - 1) cycles must keep 95% of the peak rate
      int          cycles;
      real         rate;
      read_stall    = 0;
      write_stall   = 0;
      gap_percent   = 0;
      fixed_latency = 1'b1;
      if (!$value$plusargs("latency=%d", latency))
        latency = 4 * (READS - 1);
      clear_targets();
      make_plain(0, 0, 4000, 0, 0);
      write_descriptor(0);
      channel_first[0] = 0;
      plan_chain(0);
      start_cycle = sys_cycles;
      start_channel(0, 1'b0);
      wait_idle(400000);
      cycles = sys_cycles - start_cycle;
      rate   = 4000.0 / real'(cycles);
      $display("rate: 4000 bytes in %0d cycles at a latency of %0d cycles, %0.3f bytes per cycle",
               cycles, latency, rate);
      if (rate < 0.95 * real'(BYTES) / 4.0)
        fail($sformatf("%0.3f bytes per cycle at a latency of %0d cycles, below 95%% of the peak %0.3f",
                       rate, latency, real'(BYTES) / 4.0));
      check_channel(0);
      check_image();

    end else if (test_name == "start_bus_reset") begin
      // A start of channel 0 from descriptor 5 at high priority, taken on bus edge T, with
      // bus_rst_n falling at T + 1 ns, before the engine's next edge. It must run descriptor 5
      // at high priority, or nothing. Channels 1 to 7 copy at low priority throughout, so a
      // high-priority channel 0 reads its source before two of their segments have gone by.
      logic [31:0] crc, status;
      int          segment_reads;
      if (CHANNELS != 8 || MEM_BYTES != 65536)
        fail("start_bus_reset needs the full configuration");
      segment_reads = 256 / BYTES + 1;
      clear_targets();

      make_plain(0, 0, 8, 0, 0);
      d_src[0] = 32'h1000;
      write_descriptor(0);
      make_plain(5, 1, 8, 0, 0);
      d_src[5] = 32'h2000;
      write_descriptor(5);
      crc = 32'hffff_ffff;
      for (int i = 0; i < 8; i++) begin
        target[32'h9000 + i]   = 1'b1;
        expected[32'h9000 + i] = memory[32'h2000 + i];
        crc = crc_byte(crc, memory[32'h2000 + i]);
      end
      channel_first[0] = 5;
      channel_last[0]  = 5;
      channel_crc[0]   = ~crc;

      for (int c = 1; c < CHANNELS; c++) begin
        make_plain(c * SLOTS, c, 2048, 0, 2048);
        d_src[c * SLOTS] = 32'(32'h3000 + (c - 1) * 32'h800);
        write_descriptor(c * SLOTS);
        channel_first[c] = c * SLOTS;
        plan_chain(c);
      end
      watch_start = 1'b1;
      for (int c = 1; c < CHANNELS; c++)
        start_channel(c, 1'b0);
      repeat (100) @(posedge sys_clk);

      @(posedge bus_clk);
      bus_req_valid <= 1'b1;
      bus_req_write <= 1'b1;
      bus_req_addr  <= channel_reg(0, 0);
      bus_req_wdata <= 32'h8000_0105;
      @(posedge bus_clk);
      if (!bus_req_ready)
        fail("start of channel 0 not taken");
      bus_req_valid <= 1'b0;
      #1.0;
      bus_rst_n = 1'b0;
      #(6.0 * period);
      bus_rst_n = 1'b1;
      repeat (4) @(posedge bus_clk);

      reg_expect(channel_reg(0, 0), 32'd0, "channel control after the bus reset");
      wait_idle(200000);
      reg_read(channel_reg(0, 1), status);
      $display("channel 0: status %h, %0d reads of 2000 after %0d reads of the other channels, %0d writes of 9000",
               status, start_reads, reads_before, start_writes);
      if (status == 32'd0) begin
        if (start_reads != 0 || start_writes != 0)
          fail("channel 0 moved data, but its status shows no transfer");
        for (int i = 0; i < 8; i++)
          expected[32'h9000 + i] = memory[32'h9000 + i];
      end else begin
        check_channel(0);
        if (start_writes == 0)
          fail("channel 0 ended descriptor 5 without a write");
        if (reads_before > 2 * segment_reads)
          fail($sformatf("channel 0 read its source after %0d reads of low-priority channels, more than two segments",
                         reads_before));
      end
      for (int c = 1; c < CHANNELS; c++)
        check_channel(c);
      check_image();

    end else if (test_name == "desc_latency") begin
      // A descriptor read with every channel idle is answered within five bus cycles (doc/dma.rst,
      // Memory map). The bus clock must rise with the system clock, where a bus edge never takes
      // what the system edge at the same time launched, as the constraints time the crossing.
      int write_edges, read_edges;
      if (bus_lag != 0.0)
        fail("desc_latency runs with the bus clock rising with the system clock (+bus_lag_ns=0)");
      timed_access(1'b1, 13'h148c, 32'h0000_5a5a, data, write_edges);
      repeat (20) @(posedge bus_clk);
      timed_access(1'b0, 13'h148c, 32'd0, data, read_edges);
      $display("descriptor write answered on bus edge T + %0d, read on T + %0d, read data %h",
               write_edges, read_edges, data);
      if (data !== 32'h0000_5a5a)
        fail($sformatf("descriptor word 0x123 reads %h, expected 00005a5a", data));
      if (read_edges > 5)
        fail($sformatf("descriptor read answered on bus edge T + %0d, more than five bus cycles", read_edges));

    end else if (test_name == "reset_drop") begin
      // A system reset whose pin falls 1 ns after a system edge on which the memory port shows a
      // handshake that the pin then shuts: first a write, then a read response. The memory holds
      // mem_rd_ready and mem_wr_ready high and answers each read after two system cycles. The
      // port takes neither, so the transfer is dropped: no byte is written, IRQ_STATUS stays 0 and
      // bus_irq stays low (doc/dma.rst, Resets). A last transfer after both resets must run.
      // +reset_from=response runs the second case alone
      string stage, from;
      int    writes_before, first_case;
      if (CHANNELS != 8 || MEM_BYTES != 65536)
        fail("reset_drop needs the full configuration");
      first_case = $value$plusargs("reset_from=%s", from) && from == "response" ? 1 : 0;
      read_stall    = 0;
      write_stall   = 0;
      gap_percent   = 0;
      fixed_latency = 1'b1;
      latency       = 2;
      reg_write(IRQ_ENABLE, 32'd1);
      clear_targets();
      make_plain(0, 0, 8, 0, 0);
      d_src[0] = 32'h1000;
      write_descriptor(0);
      for (int i = 0; i < 8; i++) begin
        target[32'h8000 + i]   = 1'b1;
        expected[32'h8000 + i] = memory[32'h8000 + i];
      end

      for (int k = first_case; k < 2; k++) begin
        stage = k == 0 ? "write" : "response";
        writes_before = writes_seen;
        reg_write(channel_reg(0, 0), 32'h8000_0000);
        start_cycle = sys_cycles;
        forever begin
          @(posedge sys_clk);
          #1.0;
          if (stage == "write" ? mem_wr_valid : mem_rsp_valid)
            break;
          if (sys_cycles - start_cycle > 1000)
            fail($sformatf("no %s presented after the start", stage));
        end
        sys_rst_n = 1'b0;
        watch_irq = 1'b1;
        $display("reset_drop: sys_rst_n falls 1 ns after the system edge that presents the %s, cycle %0d",
                 stage, sys_cycles);
        #(4.5 * period);
        sys_rst_n = 1'b1;
        repeat (4) @(posedge bus_clk);
        reg_expect(IRQ_STATUS, 32'd0, $sformatf("interrupt status after a system reset that shut the %s", stage));
        reg_expect(channel_reg(0, 1), 32'd0, $sformatf("status of channel 0 after a system reset that shut the %s", stage));
        reg_expect(BUSY, 32'd0, $sformatf("busy channels after a system reset that shut the %s", stage));
        if (writes_seen != writes_before)
          fail($sformatf("%0d writes taken by the memory around a system reset that shut the %s",
                         writes_seen - writes_before, stage));
        watch_irq = 1'b0;
        $display("reset_drop: %s dropped, no completion", stage);
      end
      check_image();

      // the engine runs again after both resets
      clear_targets();
      channel_first[0] = 0;
      plan_chain(0);
      start_channel(0, 1'b0);
      wait_idle(20000);
      check_channel(0);
      reg_expect(IRQ_STATUS, 32'd1, "interrupt status after the transfer that follows the resets");
      check_image();

    end else if (test_name == "segment") begin
      // one row of 300 bytes from an even source, so its first segment is SEG_BYTES long
      clear_targets();
      make_plain(0, 0, 300, 0, 0);
      write_descriptor(0);
      channel_first[0] = 0;
      plan_chain(0);
      start_channel(0, 1'b0);
      wait_idle(200000);
      check_channel(0);
      check_image();

    end else begin
      fail($sformatf("unknown test %s", test_name));
    end

    $display("%0d reads and %0d writes, at most %0d reads outstanding, in %0d system cycles",
             reads_seen, writes_seen, max_flight, sys_cycles);
    $display("BENCH PASS");
    $finish;
  end

endmodule
