`timescale 1ns / 1ps

// Drives a gate netlist of tile_reduced with a reset of one domain falling at a swept offset
// from the bus edge that takes a command, and checks that the command is carried out as
// requested or dropped. +mode=start: a start (clear, last = 7) after passes that end at word 3,
// with brst_n alone. +mode=write: an SRAM write with crst_n alone.
module reset_skew_tb;

  localparam real CORE_PERIOD = 0.870;
  localparam real BUS_PERIOD  = 1.200;
  // both clocks rise together again after this long, so every trial starts at the same phase
  localparam real ALIGN       = 34.8;
  // bus edge, counted from the start of a trial, that takes the command under test
  localparam int  COMMAND_EDGE = 60;
  localparam real HOLD        = 4.0 * BUS_PERIOD;

  logic cclk = 1'b0;
  logic bclk = 1'b0;

  initial forever #(CORE_PERIOD / 2.0) cclk = ~cclk;
  initial forever #(BUS_PERIOD / 2.0) bclk = ~bclk;

  logic        crst_n        = 1'b0;
  logic        brst_n        = 1'b0;
  logic        bus_req_valid = 1'b0;
  logic        bus_req_write = 1'b0;
  logic [15:0] bus_req_addr  = '0;
  logic [31:0] bus_req_wdata = '0;
  wire         bus_req_ready;
  wire         bus_rsp_valid;
  wire  [31:0] bus_rsp_data;

  tile_reduced dut (
    .cclk          (cclk),
    .bclk          (bclk),
    .crst_n        (crst_n),
    .brst_n        (brst_n),
    .lowspeed      (1'b0),
    .bus_req_valid (bus_req_valid),
    .bus_req_ready (bus_req_ready),
    .bus_req_write (bus_req_write),
    .bus_req_addr  (bus_req_addr),
    .bus_req_wdata (bus_req_wdata),
    .bus_rsp_valid (bus_rsp_valid),
    .bus_rsp_ready (1'b1),
    .bus_rsp_data  (bus_rsp_data)
  );

  string mode;
  int    failures = 0;
  int    trials   = 0;

  // a problem of the bench itself, not of the design
  task automatic bench_error(input string message);
    $display("SKEW ERROR %s at %0.3f ns", message, $realtime);
    $finish;
  endtask

  // bus port, inputs changed 0.1 ns after a bus edge
  task automatic request(input logic write, input logic [15:0] addr, input logic [31:0] data,
                         output logic taken);
    int waited;
    @(posedge bclk);
    #0.1;
    bus_req_valid = 1'b1;
    bus_req_write = write;
    bus_req_addr  = addr;
    bus_req_wdata = data;
    taken  = 1'b0;
    waited = 0;
    while (!taken && waited < 20) begin
      @(posedge bclk);
      taken  = bus_req_ready === 1'b1;
      waited = waited + 1;
    end
    #0.1;
    bus_req_valid = 1'b0;
  endtask

  task automatic write(input logic [15:0] addr, input logic [31:0] data, output logic ok);
    request(1'b1, addr, data, ok);
  endtask

  task automatic read(input logic [15:0] addr, output logic [31:0] data, output logic ok);
    int waited;
    request(1'b0, addr, 32'd0, ok);
    data   = 'x;
    waited = 0;
    while (ok && waited < 40) begin
      if (bus_rsp_valid === 1'b1) begin
        data = bus_rsp_data;
        break;
      end
      @(posedge bclk);
      waited = waited + 1;
    end
    if (waited >= 40)
      ok = 1'b0;
  endtask

  // memory contents and the sums that the specification gives
  logic [31:0] weight [256];
  logic [31:0] act    [256];

  function automatic logic [31:0] pass_sum(input int last, input logic [31:0] start);
    logic [23:0] acc;
    acc = start[23:0];
    for (int i = 0; i <= last; i++)
      for (int k = 0; k < 4; k++)
        acc = acc + 24'($signed(act[i][8*k +: 8]) * $signed(weight[i][8*k +: 8]));
    return 32'($signed(acc));
  endfunction

  // trials start on a common edge of both clocks
  real trial_start;

  task automatic align();
    real next;
    next = ALIGN * $ceil($realtime / ALIGN + 1.0e-6);
    #(next - $realtime);
    trial_start = $realtime;
  endtask

  task automatic wait_ready(output logic ok);
    int waited;
    ok     = 1'b0;
    waited = 0;
    while (!ok && waited < 20) begin
      @(posedge bclk);
      ok     = bus_req_ready === 1'b1;
      waited = waited + 1;
    end
  endtask

  task automatic reset_both(output logic ok);
    align();
    crst_n = 1'b0;
    brst_n = 1'b0;
    #5.0;
    crst_n = 1'b1;
    brst_n = 1'b1;
    wait_ready(ok);
  endtask

  // status reads until the tile is idle, or until limit ns after the given time
  task automatic wait_idle(input real from, input real limit, output logic idle, output logic ok);
    logic [31:0] status;
    idle = 1'b0;
    ok   = 1'b1;
    while (ok && !idle && $realtime - from < limit) begin
      read(16'h2000, status, ok);
      idle = ok && status === 32'd0;
      if (ok && status !== 32'd0 && status !== 32'd1)
        ok = 1'b0;
    end
  endtask

  // Presents a write on the bus edge COMMAND_EDGE of the trial, and lowers the reset pin of
  // one domain delta ns after that edge, for HOLD ns.
  task automatic command_with_reset(input logic [15:0] addr, input logic [31:0] data, input real delta,
                                    input logic core, output real fall);
    real edge_time;
    edge_time = trial_start + BUS_PERIOD / 2.0 + BUS_PERIOD * COMMAND_EDGE;
    fall      = edge_time + delta;
    if ($realtime > edge_time - BUS_PERIOD + 0.1 || $realtime > fall)
      bench_error("trial set-up overran the command edge");
    fork
      begin
        #(fall - $realtime);
        if (core)
          crst_n = 1'b0;
        else
          brst_n = 1'b0;
        #(HOLD);
        crst_n = 1'b1;
        brst_n = 1'b1;
      end
    join_none
    #(edge_time - BUS_PERIOD + 0.1 - $realtime);
    bus_req_valid = 1'b1;
    bus_req_write = 1'b1;
    bus_req_addr  = addr;
    bus_req_wdata = data;
    @(posedge bclk);
    #0.1;
    bus_req_valid = 1'b0;
    #(fall + HOLD - $realtime + 0.01);
  endtask

  // outcome of one trial: 0 dropped, 1 carried out, -1 anything else
  int outcome;

  // Two passes before the trial, the second over words 0 to 3 without clear, leave a sum that
  // no pass of the trial can give by itself.
  task automatic trial_start_pass(input real delta);
    logic [31:0] value, previous;
    logic        ok, idle;
    real         fall;
    previous = pass_sum(3, pass_sum(1, 24'd0));
    reset_both(ok);
    if (ok)
      write(16'h2000, 32'h8000_0001, ok);
    if (ok)
      write(16'h2000, 32'h0000_0003, ok);
    if (ok)
      wait_idle($realtime, 200.0, idle, ok);
    if (ok)
      read(16'h3000, value, ok);
    if (!ok || !idle || value !== previous)
      bench_error($sformatf("the passes before the trial failed (%h, expected %h)", value, previous));

    command_with_reset(16'h2000, 32'h8000_0007, delta, 1'b0, fall);
    wait_ready(ok);
    if (ok)
      wait_idle(fall, 100.0, idle, ok);
    if (!ok) begin
      outcome = -1;
      report(delta, "the bus port stopped answering after the reset");
    end else if (!idle) begin
      outcome = -1;
      report(delta, "busy 100 ns after the reset, longer than a pass of words 0 to 7");
    end else begin
      read(16'h3000, value, ok);
      if (ok && value === pass_sum(7, 24'd0))
        outcome = 1;
      else if (ok && value === previous)
        outcome = 0;
      else begin
        outcome = -1;
        report(delta, $sformatf("accumulator %h, neither the pass of words 0 to 7 (%h) nor no pass (%h)",
                                value, pass_sum(7, 24'd0), previous));
      end
    end
  endtask

  localparam logic [7:0] TARGET = 8'd200;

  task automatic trial_sram_write(input real delta);
    logic [31:0] value, fresh;
    logic        ok, idle;
    real         fall;
    reset_both(ok);
    if (!ok)
      bench_error("the bus port is not ready after a reset of both domains");
    fresh = ~act[TARGET];

    command_with_reset(16'h1000 | 16'(TARGET), fresh, delta, 1'b1, fall);
    wait_ready(ok);
    if (ok)
      wait_idle(fall, 100.0, idle, ok);
    if (ok)
      read(16'h3000, value, ok);
    if (!ok || !idle) begin
      outcome = -1;
      report(delta, "the tile is not idle and answering after the core reset");
      return;
    end
    if (value !== 32'd0) begin
      outcome = -1;
      report(delta, $sformatf("accumulator %h after the core reset, not 0", value));
      return;
    end
    read(16'h1000 | 16'(TARGET), value, ok);
    if (ok && value === fresh)
      outcome = 1;
    else if (ok && value === act[TARGET])
      outcome = 0;
    else begin
      outcome = -1;
      report(delta, $sformatf("activation word %0d reads %h, neither the old %h nor the written %h",
                              TARGET, value, act[TARGET], fresh));
      return;
    end
    for (int i = -2; i <= 2; i++) begin
      logic [7:0] word;
      word = TARGET + 8'(i);
      if (i == 0)
        continue;
      read(16'h1000 | 16'(word), value, ok);
      if (!ok || value !== act[word]) begin
        outcome = -1;
        report(delta, $sformatf("activation word %0d reads %h after a write of word %0d, expected %h",
                                word, value, TARGET, act[word]));
        return;
      end
    end
    if (outcome == 1) begin
      write(16'h1000 | 16'(TARGET), act[TARGET], ok);
      if (ok)
        read(16'h1000 | 16'(TARGET), value, ok);
      if (!ok || value !== act[TARGET])
        bench_error("activation word not restored");
    end
  endtask

  task automatic report(input real delta, input string message);
    failures = failures + 1;
    if (failures <= 5)
      $display("SKEW FAIL %s, reset %0.3f ns after the bus edge that takes the command: %s",
               mode, delta, message);
  endtask

  task automatic run(input real delta);
    if (mode == "start")
      trial_start_pass(delta);
    else
      trial_sram_write(delta);
    trials = trials + 1;
  endtask

  // offsets: a coarse scan, a fine scan wherever the outcome changes and before the bus edge,
  // and random points
  localparam real FIRST  = -1.2;
  localparam real LAST   = 6.0;
  localparam real COARSE = 0.05;
  localparam real FINE   = 0.002;

  int coarse [1000];
  int carried = 0;
  int dropped = 0;

  initial begin
    int          seed, steps;
    logic [31:0] draw;
    logic        ok;

    if (!$value$plusargs("mode=%s", mode) || (mode != "start" && mode != "write"))
      bench_error("+mode=start or +mode=write");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    draw = 32'(seed) ^ 32'h5bd1_e995;

    // random sram contents, written once, since the srams keep them through every reset
    reset_both(ok);
    for (int i = 0; i < 256; i++) begin
      draw = draw ^ (draw << 13);
      draw = draw ^ (draw >> 17);
      draw = draw ^ (draw << 5);
      weight[i] = draw;
      draw = draw ^ (draw << 13);
      draw = draw ^ (draw >> 17);
      draw = draw ^ (draw << 5);
      act[i] = draw;
      write(16'h0000 | 16'(i), weight[i], ok);
      if (ok)
        write(16'h1000 | 16'(i), act[i], ok);
      if (!ok)
        bench_error("sram write not taken");
    end

    steps = int'((LAST - FIRST) / COARSE);
    for (int s = 0; s <= steps; s++) begin
      run(FIRST + COARSE * s);
      coarse[s] = outcome;
      if (outcome == 1)
        carried = carried + 1;
      else if (outcome == 0)
        dropped = dropped + 1;
    end

    for (int s = 0; s < steps; s++)
      if (coarse[s] != coarse[s+1]) begin
        real low;
        low = FIRST + COARSE * s - 0.2;
        for (int f = 0; f <= int'((COARSE + 0.25) / FINE); f++) begin
          run(low + FINE * f);
          if (outcome == 1)
            carried = carried + 1;
          else if (outcome == 0)
            dropped = dropped + 1;
        end
      end

    // the last 200 ps before the bus edge that takes the command
    for (int f = 0; f <= 44; f++) begin
      run(-0.2 + 0.005 * f);
      if (outcome == 1)
        carried = carried + 1;
      else if (outcome == 0)
        dropped = dropped + 1;
    end

    for (int r = 0; r < 20; r++) begin
      draw = draw ^ (draw << 13);
      draw = draw ^ (draw >> 17);
      draw = draw ^ (draw << 5);
      run(FIRST + (LAST - FIRST) * real'(draw % 10000) / 10000.0);
      if (outcome == 1)
        carried = carried + 1;
      else if (outcome == 0)
        dropped = dropped + 1;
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
