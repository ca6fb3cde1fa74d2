`timescale 1ns / 1ps

module tile_tb;

  // must match the parameters of the design under test
`ifdef TILE_REDUCED
  localparam int LANES     = 1;
  localparam int ACT_BANKS = 1;
`else
  localparam int LANES     = 8;
  localparam int ACT_BANKS = 4;
`endif
  localparam int ACC_W     = 24;

  localparam int RAMS  = LANES + ACT_BANKS;
  localparam int UNITS = ACT_BANKS * LANES;
  localparam int WORDS = 256;

  localparam logic [1:0] WORD_UNKNOWN = 2'd0;
  localparam logic [1:0] WORD_KNOWN   = 2'd1;
  localparam logic [1:0] WORD_UNSURE  = 2'd2;

  localparam logic [2:0] EXPECT_EXACT  = 3'd0;
  localparam logic [2:0] EXPECT_WORD   = 3'd1;
  localparam logic [2:0] EXPECT_ANY    = 3'd2;
  localparam logic [2:0] EXPECT_ACC    = 3'd3;
  localparam logic [2:0] EXPECT_IDLE   = 3'd4;
  localparam logic [2:0] EXPECT_EITHER = 3'd5;

  typedef struct packed {
    logic [31:0] seq;
    logic [2:0]  kind;
    logic [31:0] value;
    logic [15:0] index;
    logic [31:0] gen;
    logic        narrow;
  } expect_t;

  typedef struct packed {
    logic [31:0] seq;
    logic        pass;
    logic        result;
    logic [15:0] index;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [1:0]  old_state;
  } unconfirmed_t;

  typedef struct packed {
    logic [15:0] index;
    logic [31:0] value;
  } doubt_t;

  // clocks
  real  core_period, bus_period;
  logic cclk = 1'b0;
  logic bclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.7;
    if (!$value$plusargs("bus_period_ns=%f", bus_period))
      bus_period = 1.2;
  end

  initial begin
    #0.001;
    forever #(core_period / 2.0) cclk = ~cclk;
  end

  // offset keeps the clock edges apart
  initial begin
    #0.131;
    forever #(bus_period / 2.0) bclk = ~bclk;
  end

  // device
  logic        crst_n        = 1'b0;
  logic        brst_n        = 1'b0;
  logic        lowspeed      = 1'b0;
  logic        bus_req_valid = 1'b0;
  logic        bus_req_write = 1'b0;
  logic [15:0] bus_req_addr  = '0;
  logic [31:0] bus_req_wdata = '0;
  logic        bus_rsp_ready = 1'b0;
  wire         bus_req_ready;
  wire         bus_rsp_valid;
  wire  [31:0] bus_rsp_data;

`ifdef TILE_REDUCED
  tile_reduced dut (
`else
  tile_top dut (
`endif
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

  int bus_cycles = 0;

  // failure
  task automatic fail(input string message);
    $display("time %0.3f ns, bus cycle %0d: %s", $realtime, bus_cycles, message);
    $display("BENCH FAIL");
    $error("%s", message);
    $fatal(1, "stopped");
  endtask

  // random numbers, the same in every simulator
  logic [31:0] rng_state    = 32'h1234_5678;
  logic [31:0] driver_state = 32'h0bad_cafe;

  function automatic logic [31:0] random32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int below(input int limit);
    return int'(random32() % limit);
  endfunction

  // the driver has its own stream, which keeps runs independent of process order
  function automatic int driver_below(input int limit);
    driver_state = driver_state ^ (driver_state << 13);
    driver_state = driver_state ^ (driver_state >> 17);
    driver_state = driver_state ^ (driver_state << 5);
    return int'(driver_state % limit);
  endfunction

  // reference model
  logic [31:0]      mem       [RAMS*WORDS];
  logic [1:0]       mem_state [RAMS*WORDS];
  int               mem_gen   [RAMS*WORDS];
  logic [ACC_W-1:0] acc       [UNITS];
  logic             acc_known [UNITS];
  int               acc_gen         = 0;
  logic             pass_running    = 1'b0;
  int               epoch           = 0;
  int               idle_epoch      = -1;
  int               seq             = 0;
  int               passes_accepted = 0;
  int               responses_seen  = 0;
  int               last_busy_cycle = 0;
  int               busy_seen       = 0;
  logic             narrow          = 1'b0;

  // plain vectors, because icarus has no queues of structs
  logic [$bits(expect_t)-1:0]      expected    [$];
  logic [$bits(unconfirmed_t)-1:0] unconfirmed [$];

  // every value a reset may have left in a word, kept for the whole run
  logic [$bits(doubt_t)-1:0]       doubts      [$];

  initial begin
    for (int i = 0; i < RAMS * WORDS; i++) begin
      mem[i]       = '0;
      mem_state[i] = WORD_UNKNOWN;
      mem_gen[i]   = 0;
    end
    for (int u = 0; u < UNITS; u++) begin
      acc[u]       = '0;
      acc_known[u] = 1'b1;
    end
  end

  function automatic logic [15:0] ram_addr(input int ram, input int word);
    if (ram < LANES)
      return {4'h0, 4'(ram), 8'(word)};
    return {4'h1, 4'(ram - LANES), 8'(word)};
  endfunction

  function automatic logic [31:0] sign_extend(input logic [ACC_W-1:0] value);
    return 32'($signed(value));
  endfunction

  // round half up in units of 128, then saturate to 16 bits
  function automatic logic [31:0] narrow_value(input logic [ACC_W-1:0] value);
    longint scaled;
    scaled = longint'($signed(value)) + 64;
    if (scaled < 0)
      scaled = -((-scaled + 127) / 128);
    else
      scaled = scaled / 128;
    if (scaled > 32767)
      scaled = 32767;
    if (scaled < -32768)
      scaled = -32768;
    return 32'(scaled);
  endfunction

  function automatic logic [31:0] product_sum(input logic [31:0] act, input logic [31:0] weight);
    logic [31:0] sum;
    sum = '0;
    for (int k = 0; k < 4; k++)
      sum = sum + 32'($signed(act[8*k +: 8]) * $signed(weight[8*k +: 8]));
    return sum;
  endfunction

  task automatic run_pass(input int count, input logic clear);
    int          act_ram, weight_ram;
    logic        known;
    logic [31:0] sum;
    for (int u = 0; u < UNITS; u++) begin
      act_ram    = LANES + u / LANES;
      weight_ram = u % LANES;
      known      = clear || acc_known[u];
      sum        = clear ? 32'd0 : 32'(acc[u]);
      for (int i = 0; i < count; i++) begin
        if (mem_state[act_ram*WORDS+i] != WORD_KNOWN || mem_state[weight_ram*WORDS+i] != WORD_KNOWN)
          known = 1'b0;
        sum = sum + product_sum(mem[act_ram*WORDS+i], mem[weight_ram*WORDS+i]);
      end
      acc[u]       = sum[ACC_W-1:0];
      acc_known[u] = known;
    end
  endtask

  // a request enters the model when the bus accepts it
  task automatic accept(input logic [48:0] request);
    logic        write;
    logic [15:0] addr;
    logic [31:0] data;
    logic [3:0]  region, bank;
    int          ram, unit;
    expect_t      entry;
    unconfirmed_t change;

    write  = request[48];
    addr   = request[47:32];
    data   = request[31:0];
    region = addr[15:12];
    bank   = addr[11:8];
    ram    = -1;
    unit   = -1;
    seq    = seq + 1;

    if (region == 4'h0 && int'(bank) < LANES)
      ram = int'(bank) * WORDS + int'(addr[7:0]);
    else if (region == 4'h1 && int'(bank) < ACT_BANKS)
      ram = (LANES + int'(bank)) * WORDS + int'(addr[7:0]);
    else if (region == 4'h3 && int'(addr[11:0]) < UNITS)
      unit = int'(addr[11:0]);

    // every command but a status read waits for a running pass to end
    if (write || addr != 16'h2000)
      pass_running = 1'b0;

    if (write) begin
      change     = '0;
      change.seq = 32'(seq);
      if (ram >= 0) begin
        change.index     = 16'(ram);
        change.old_value = mem[ram];
        change.new_value = data;
        change.old_state = mem_state[ram];
        unconfirmed.push_back(change);
        mem[ram]       = data;
        mem_state[ram] = WORD_KNOWN;
        mem_gen[ram]   = mem_gen[ram] + 1;
      end else if (addr == 16'h2000) begin
        change.pass = 1'b1;
        unconfirmed.push_back(change);
        run_pass(int'(data[7:0]) + 1, data[31]);
        acc_gen         = acc_gen + 1;
        epoch           = epoch + 1;
        pass_running    = 1'b1;
        passes_accepted = passes_accepted + 1;
      end else if (addr == 16'h2001) begin
        change.result = 1'b1;
        unconfirmed.push_back(change);
        narrow = data[0];
      end
      return;
    end

    entry       = '0;
    entry.seq   = 32'(seq);
    entry.kind  = EXPECT_EXACT;
    entry.value = '0;
    if (ram >= 0) begin
      entry.index = 16'(ram);
      entry.gen   = 32'(mem_gen[ram]);
      entry.value = mem[ram];
      if (mem_state[ram] == WORD_UNSURE)
        entry.kind = EXPECT_WORD;
      else if (mem_state[ram] == WORD_UNKNOWN)
        entry.kind = EXPECT_ANY;
    end else if (unit >= 0) begin
      entry.index  = 16'(unit);
      entry.gen    = 32'(acc_gen);
      entry.narrow = narrow;
      entry.value  = narrow ? narrow_value(acc[unit]) : sign_extend(acc[unit]);
      if (!acc_known[unit])
        entry.kind = EXPECT_ACC;
    end else if (addr == 16'h2001) begin
      entry.value = 32'(narrow);
    end else if (addr == 16'h2000) begin
      // busy is not certain, because a status read may wait for room in the response fifo
      entry.gen  = 32'(epoch);
      entry.kind = pass_running ? EXPECT_EITHER : EXPECT_IDLE;
    end
    expected.push_back(entry);
  endtask

  task automatic check_response(input logic [31:0] data);
    expect_t      entry;
    unconfirmed_t change;
    doubt_t       doubt;
    logic         match;
    int           index;

    if (expected.size() == 0)
      fail($sformatf("response %h with no read outstanding", data));
    entry = expected.pop_front();
    index = int'(entry.index);
    responses_seen = responses_seen + 1;
    if (entry.kind == EXPECT_EITHER && data == 32'd1) begin
      last_busy_cycle = bus_cycles;
      busy_seen       = busy_seen + 1;
    end

    // every command ahead of this read has been carried out
    while (unconfirmed.size() > 0) begin
      change = unconfirmed[0];
      if (change.seq >= entry.seq)
        break;
      void'(unconfirmed.pop_front());
    end

    case (entry.kind)
      EXPECT_EXACT:
        if (data !== entry.value)
          fail($sformatf("read %0d returned %h, expected %h", entry.seq, data, entry.value));
      EXPECT_IDLE:
        if (data !== 32'd0)
          fail($sformatf("status read %0d returned %h, expected idle", entry.seq, data));
      EXPECT_EITHER: begin
        if (data !== 32'd0 && data !== 32'd1)
          fail($sformatf("status read %0d returned %h", entry.seq, data));
        if (data == 32'd0)
          idle_epoch = int'(entry.gen);
        else if (idle_epoch == int'(entry.gen))
          fail($sformatf("status read %0d busy again after idle", entry.seq));
      end
      EXPECT_WORD, EXPECT_ANY: begin
        match = entry.kind == EXPECT_ANY || data === entry.value;
        for (int i = 0; i < doubts.size(); i++) begin
          doubt = doubts[i];
          if (int'(doubt.index) == index && doubt.value === data)
            match = 1'b1;
        end
        if (!match)
          fail($sformatf("read %0d of an interrupted word returned %h, not one of its written values",
                         entry.seq, data));
        if (mem_gen[index] == int'(entry.gen)) begin
          mem[index]       = data;
          mem_state[index] = WORD_KNOWN;
        end
      end
      EXPECT_ACC: begin
        if (entry.narrow) begin
          if (data !== 32'($signed(data[15:0])))
            fail($sformatf("narrowed accumulator read %0d returned %h, not sign-extended from 16 bits",
                           entry.seq, data));
        end else if (data !== sign_extend(data[ACC_W-1:0])) begin
          fail($sformatf("accumulator read %0d returned %h, not sign-extended", entry.seq, data));
        end else if (acc_gen == int'(entry.gen)) begin
          acc[index]       = data[ACC_W-1:0];
          acc_known[index] = 1'b1;
        end
      end
      default:
        fail("bad expectation");
    endcase
  endtask

  // what a reset leaves is a prefix of the commands accepted since the last response
  task automatic reset_event(input logic core);
    unconfirmed_t change;
    logic         pass_unsure;
    int           index;
    doubt_t       doubt;

    expected.delete();
    pass_unsure = 1'b0;
    for (int i = 0; i < unconfirmed.size(); i++) begin
      change = unconfirmed[i];
      if (change.result && !core) begin
        fail("a result register write was in flight at a bus reset, which the model cannot follow");
      end else if (change.pass) begin
        pass_unsure = 1'b1;
      end else if (!change.result) begin
        index = int'(change.index);
        if (change.old_state == WORD_UNKNOWN || mem_state[index] == WORD_UNKNOWN)
          mem_state[index] = WORD_UNKNOWN;
        else
          mem_state[index] = WORD_UNSURE;
        mem_gen[index] = mem_gen[index] + 1;
        doubt.index = change.index;
        doubt.value = change.old_value;
        doubts.push_back(doubt);
        doubt.value = change.new_value;
        doubts.push_back(doubt);
      end
    end
    unconfirmed.delete();

    if (core) begin
      for (int u = 0; u < UNITS; u++) begin
        acc[u]       = '0;
        acc_known[u] = 1'b1;
      end
      pass_running = 1'b0;
      narrow       = 1'b0;
    end else begin
      if (pass_unsure)
        for (int u = 0; u < UNITS; u++)
          acc_known[u] = 1'b0;

      // the commands that were waiting for a pass are gone, and the pass goes on
      pass_running = 1'b1;
    end
    acc_gen = acc_gen + 1;
    epoch   = epoch + 1;
  endtask

  // bus driver and monitor
  logic [48:0] pending [$];
  int          gap_percent   = 0;
  int          hold_percent  = 0;
  int          hold_length   = 1;
  int          hold_left     = 0;
  int          release_cycle = 0;
  logic        first_armed   = 1'b0;
  logic        accepted;
  logic [48:0] request;

  always @(posedge bclk) begin
    bus_cycles = bus_cycles + 1;

    if (!brst_n || !crst_n) begin
      if (bus_req_ready)
        fail("bus_req_ready high during reset");
      if (bus_rsp_valid)
        fail("bus_rsp_valid high during reset");
    end

    if (bus_rsp_valid && bus_rsp_ready)
      check_response(bus_rsp_data);

    accepted = bus_req_valid && bus_req_ready;
    if (accepted) begin
      request = pending.pop_front();
      accept(request);
      if (first_armed) begin
        if (bus_cycles - release_cycle > 3)
          fail($sformatf("first request after reset accepted %0d cycles after release",
                         bus_cycles - release_cycle));
        first_armed = 1'b0;
      end
    end else if (first_armed && bus_cycles - release_cycle >= 3) begin
      fail("first request after reset not accepted by the third bus cycle");
    end

    if (accepted || !bus_req_valid) begin
      if (pending.size() > 0 && (first_armed || driver_below(100) >= gap_percent)) begin
        bus_req_valid <= 1'b1;
        {bus_req_write, bus_req_addr, bus_req_wdata} <= pending[0];
      end else begin
        bus_req_valid <= 1'b0;
      end
    end

    if (hold_left > 0) begin
      hold_left = hold_left - 1;
      bus_rsp_ready <= 1'b0;
    end else if (hold_percent > 0 && driver_below(100) < hold_percent) begin
      hold_left = driver_below(hold_length);
      bus_rsp_ready <= 1'b0;
    end else begin
      bus_rsp_ready <= 1'b1;
    end
  end

  // request helpers
  task automatic queue_write(input logic [15:0] addr, input logic [31:0] data);
    pending.push_back({1'b1, addr, data});
  endtask

  task automatic queue_read(input logic [15:0] addr);
    pending.push_back({1'b0, addr, 32'd0});
  endtask

  task automatic queue_pass(input int count, input logic clear);
    queue_write(16'h2000, {clear, 23'd0, 8'(count - 1)});
  endtask

  function automatic logic [31:0] random_data();
    case (below(8))
      0:       return 32'h8080_8080;
      1:       return 32'h7f7f_7f7f;
      default: return random32();
    endcase
  endfunction

  // each draw in its own statement, since argument order is not defined
  function automatic logic [15:0] random_ram_addr(input int span);
    int ram;
    ram = below(RAMS);
    return ram_addr(ram, below(span));
  endfunction

  function automatic logic [15:0] random_outside();
    int         pick;
    logic [3:0] bank;
    pick = below(10);
    case (pick)
      0: begin
        bank = 4'(LANES + below(16 - LANES));
        return {4'h0, bank, 8'(below(WORDS))};
      end
      1: begin
        bank = 4'(ACT_BANKS + below(16 - ACT_BANKS));
        return {4'h1, bank, 8'(below(WORDS))};
      end
      2:       return 16'h2002 + 16'(below(16'h0ffe));
      3:       return 16'h3000 + 16'(UNITS + below(4096 - UNITS));
      4:       return 16'h4000 + 16'(below(16'hc000));
      5:       return {4'h0, 4'(LANES), 8'(below(WORDS))};
      6:       return {4'h1, 4'(ACT_BANKS), 8'(below(WORDS))};
      7:       return 16'h3000 + 16'(UNITS);
      8:       return 16'h2002;
      default: return 16'hffff;
    endcase
  endfunction

  // share of requests that rewrite the result register, drawn only when set
  int result_percent = 0;

  task automatic random_traffic(input int requests, input int span, input int read_percent);
    int          pick, count;
    logic [15:0] addr;
    for (int n = 0; n < requests; n++) begin
      if (result_percent > 0 && below(100) < result_percent)
        queue_write(16'h2001, random32());
      pick = below(100);
      if (pick < read_percent)
        queue_read(random_ram_addr(span));
      else if (pick < read_percent + 10)
        queue_read(16'h3000 + 16'(below(UNITS)));
      else if (pick < read_percent + 16)
        queue_read(16'h2000);
      else if (pick < read_percent + 19)
        queue_read(random_outside());
      else if (pick < read_percent + 22) begin
        addr = below(2) == 0 ? random_outside() : 16'h3000 + 16'(below(UNITS));
        queue_write(addr, random32());
      end else if (pick < read_percent + 25) begin
        count = 1 + below(span);
        queue_pass(count, below(2) == 1);
      end else begin
        addr = random_ram_addr(span);
        queue_write(addr, random_data());
      end
    end
  endtask

  task automatic fill(input int words);
    for (int word = 0; word < words; word++)
      for (int ram = 0; ram < RAMS; ram++)
        queue_write(ram_addr(ram, word), random_data());
  endtask

  task automatic read_all(input int words);
    for (int word = 0; word < words; word++)
      for (int ram = 0; ram < RAMS; ram++)
        queue_read(ram_addr(ram, word));
    for (int u = 0; u < UNITS; u++)
      queue_read(16'h3000 + 16'(u));
  endtask

  // reads back whatever a reset left in doubt
  task automatic resolve();
    for (int i = 0; i < RAMS * WORDS; i++)
      if (mem_state[i] != WORD_KNOWN)
        queue_read(ram_addr(i / WORDS, i % WORDS));
    for (int u = 0; u < UNITS; u++)
      if (!acc_known[u])
        queue_read(16'h3000 + 16'(u));
  endtask

  task automatic drain(input int limit);
    int first_cycle;
    first_cycle = bus_cycles;
    while (pending.size() > 0 || expected.size() > 0 || bus_req_valid) begin
      @(negedge bclk);
      if (bus_cycles - first_cycle > limit)
        fail($sformatf("no drain after %0d bus cycles: %0d requests and %0d responses left",
                       limit, pending.size(), expected.size()));
    end
    @(negedge bclk);
  endtask

  // resets are asserted and released between bus clock edges
  task automatic reset_pulse(input logic bus, input logic core, input int cycles,
                             input logic [15:0] first_addr);
    @(negedge bclk);
    #(bus_period * real'(below(40)) / 100.0);
    if (bus)
      brst_n = 1'b0;
    if (core)
      crst_n = 1'b0;
    $display("reset (bus %0d, core %0d) at bus cycle %0d: %0d requests waiting, %0d reads outstanding, %0d commands unconfirmed, busy status %0d cycles ago",
             bus, core, bus_cycles, pending.size(), expected.size(), unconfirmed.size(),
             bus_cycles - last_busy_cycle);
    reset_event(core);
    queue_read(first_addr);
    repeat (cycles) @(negedge bclk);
    @(negedge bclk);
    brst_n        = 1'b1;
    crst_n        = 1'b1;
    release_cycle = bus_cycles;
    first_armed   = 1'b1;
  endtask

  task automatic start(input logic low);
    lowspeed = low;
    repeat (4) @(negedge bclk);
    @(negedge bclk);
    crst_n = 1'b1;
    brst_n = 1'b1;
    repeat (4) @(negedge bclk);
  endtask

  // with nothing else in flight the status read right after a start must see busy
  task automatic start_long_pass(input logic clear);
    int busy_before;
    drain(20000);
    busy_before = busy_seen;
    queue_pass(WORDS, clear);
    queue_read(16'h2000);
    drain(20000);
    if (busy_seen == busy_before)
      fail("status read right after a start returned idle");
  endtask

  function automatic int passes_pending();
    logic [48:0] queued;
    int          count;
    count = 0;
    for (int n = 0; n < pending.size(); n++) begin
      queued = pending[n];
      if (queued[48] && queued[47:32] == 16'h2000)
        count = count + 1;
    end
    return count;
  endfunction

  // even rounds see a busy status first and then reset in a running pass
  task automatic reset_in_traffic(input logic core, input int round);
    int          target, cycles;
    logic [15:0] addr;
    random_traffic(150, 64, 30);
    if (round % 2 == 0) begin
      start_long_pass(below(2) == 1);
    end else begin
      queue_pass(WORDS, below(2) == 1);
      target = passes_accepted + passes_pending();
      while (passes_accepted < target)
        @(negedge bclk);
    end
    repeat (2) queue_read(16'h2000);
    random_traffic(60, 64, 30);
    repeat (2 + below(20)) @(negedge bclk);
    cycles = 2 + below(8);
    addr   = round < 2 ? 16'h3000 + 16'(below(UNITS)) : random_ram_addr(64);
    reset_pulse(!core, core, cycles, addr);
    drain(20000);
    resolve();
    drain(20000);
  endtask

  // act bank 0 and weight lane 0 words whose pass leaves exactly target in unit 0
  task automatic queue_target(input int target, output int words);
    int          fine, rest, share;
    logic [31:0] weight;
    fine  = ((target % 128) + 128) % 128;
    rest  = (target - fine) / 128;
    words = 0;
    do begin
      weight = {8'(fine), 24'd0};
      for (int k = 0; k < 3; k++) begin
        share            = rest > 128 ? 128 : rest < -127 ? -127 : rest;
        rest             = rest - share;
        weight[8*k +: 8] = 8'(-share);
      end
      queue_write(ram_addr(LANES, words), 32'h0180_8080);
      queue_write(ram_addr(0, words), weight);
      fine  = 0;
      words = words + 1;
    end while (rest != 0);
  endtask

  task automatic read_accumulators();
    for (int u = 0; u < UNITS; u++)
      queue_read(16'h3000 + 16'(u));
  endtask

  // ties, the last values on either side of each saturation limit, and both ends of the accumulator
  localparam int ROUNDING_CASES = 24;
  localparam int ROUNDING_TARGET [ROUNDING_CASES] = '{
    0, 63, 64, 65, -63, -64, -65, 191, 192, -192, -193, 16320, -16320,
    4194111, 4194239, 4194240, -4194240, -4194368, -4194369,
    5000000, -5000000, 8388607, -8388608, -1
  };
  localparam int ROUNDING_RESULT [ROUNDING_CASES] = '{
    0, 0, 1, 1, 0, 0, -1, 1, 2, -1, -2, 128, -127,
    32766, 32767, 32767, -32767, -32768, -32768,
    32767, -32768, 32767, -32768, 0
  };

  // runs
  string test_name;
  int    seed;
  int    limit_ns;
  int    traffic_start;
  int    words;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "func";
    if ($value$plusargs("seed=%d", seed))
      rng_state = 32'(seed) ^ 32'h9e37_79b9;
    if (!$value$plusargs("limit_ns=%d", limit_ns))
      limit_ns = 400000;
    #(limit_ns * 1.0);
    fail($sformatf("watchdog after %0d ns", limit_ns));
  end

  initial begin
    #0.01;
    $display("test %s, core period %0.3f ns, bus period %0.3f ns", test_name, core_period, bus_period);

    if (test_name == "func" || test_name == "lowspeed") begin
      start(test_name == "lowspeed");
      fill(WORDS);
      drain(20000);
      traffic_start = bus_cycles;
      random_traffic(3000, 64, 30);
      queue_pass(WORDS, 1'b1);
      drain(100000);
      if (test_name == "func")
        $display("FIGURE cycles %0d", bus_cycles - traffic_start);

      // extreme bytes in lane 0 and bank 0 wrap the accumulator
      for (int word = 0; word < WORDS; word++) begin
        queue_write(ram_addr(0, word), 32'h8080_8080);
        queue_write(ram_addr(LANES, word), 32'h7f7f_7f7f);
      end
      queue_pass(WORDS, 1'b0);
      queue_pass(WORDS, 1'b0);
      read_all(WORDS);

    end else if (test_name == "bus_reset" || test_name == "core_reset") begin
      start(1'b0);
      fill(WORDS);
      start_long_pass(1'b1);
      reset_pulse(test_name == "bus_reset", test_name == "core_reset", 5, 16'h3000 + 16'(UNITS - 1));
      queue_read(ram_addr(RAMS - 1, 3));
      queue_read(16'h2000);
      drain(20000);
      read_all(WORDS);
      drain(50000);
      queue_pass(32, 1'b0);
      read_all(32);

    end else if (test_name == "bus_reset_traffic" || test_name == "core_reset_traffic") begin
      start(1'b0);
      hold_percent = 15;
      hold_length  = 20;
      gap_percent  = 10;
      fill(WORDS);
      queue_read(16'h2000);
      drain(20000);
      for (int round = 0; round < 4; round++)
        reset_in_traffic(test_name == "core_reset_traffic", round);
      random_traffic(300, 64, 30);
      read_all(WORDS);

    end else if (test_name == "lowspeed_resets") begin
      start(1'b1);
      hold_percent = 15;
      hold_length  = 20;
      fill(WORDS);
      queue_read(16'h2000);
      drain(20000);
      reset_in_traffic(1'b0, 0);
      reset_in_traffic(1'b1, 2);
      random_traffic(300, 64, 30);
      read_all(WORDS);

    end else if (test_name == "backpressure") begin
      start(1'b0);
      fill(64);
      hold_percent = 5;
      hold_length  = 300;
      random_traffic(2000, 64, 60);
      read_all(64);

    end else if (test_name == "rounding") begin
      start(1'b0);
      for (int c = 0; c < ROUNDING_CASES; c++)
        if (narrow_value(ACC_W'(ROUNDING_TARGET[c])) !== 32'(ROUNDING_RESULT[c]))
          fail($sformatf("model narrows %0d to %0d, not %0d", ROUNDING_TARGET[c],
                         $signed(narrow_value(ACC_W'(ROUNDING_TARGET[c]))), ROUNDING_RESULT[c]));
      fill(WORDS);
      queue_read(16'h2001);

      // each case read raw, narrowed and raw again, with no gap around the register writes
      for (int c = 0; c < ROUNDING_CASES; c++) begin
        queue_target(ROUNDING_TARGET[c], words);
        queue_pass(words, 1'b1);
        queue_read(16'h3000);
        queue_write(16'h2001, 32'd1);
        read_accumulators();
        queue_read(16'h2001);
        queue_write(16'h2001, 32'hffff_fffe);
        read_accumulators();
      end
      drain(100000);

      // a bus reset keeps the register and a core reset clears it
      queue_write(16'h2001, 32'd1);
      queue_read(16'h2001);
      drain(20000);
      reset_pulse(1'b1, 1'b0, 3, 16'h2001);
      queue_read(16'h3000);
      drain(20000);
      reset_pulse(1'b0, 1'b1, 3, 16'h2001);
      queue_read(16'h3000);
      drain(20000);

      result_percent = 3;
      random_traffic(1500, 64, 30);
      queue_pass(WORDS, 1'b1);
      queue_write(16'h2001, 32'd1);
      read_accumulators();
      queue_write(16'h2001, 32'd0);
      read_accumulators();

    end else if (test_name == "stalls") begin
      start(1'b0);
      gap_percent  = 40;
      hold_percent = 30;
      hold_length  = 6;
      fill(64);
      random_traffic(2000, 64, 30);
      read_all(64);

    end else begin
      fail($sformatf("unknown test %s", test_name));
    end

    drain(100000);
    repeat (10) @(negedge bclk);
    if (bus_rsp_valid)
      fail("response left over at the end");
    $display("%0d responses checked in %0d bus cycles", responses_seen, bus_cycles);
    $display("BENCH PASS");
    $finish;
  end

endmodule
