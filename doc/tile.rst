Compute tile
============

The compute tile is a multiply-accumulate array fed from weight and
activation SRAMs. A bus port on the bus clock writes the SRAMs, starts passes
and reads results. The core runs on its own clock and is joined to the bus
port by two asynchronous FIFOs. In a pass every activation bank is multiplied
with every weight lane, word by word, into one accumulator per bank and lane
pair. The top module is ``tile_top`` and the RTL is in ``tests/cases/tile/rtl``.

Parameters
----------

========== ======= ====================================================
Parameter  Default Meaning
========== ======= ====================================================
LANES      8       Weight SRAMs, one per output lane (1 to 16)
ACT_BANKS  4       Activation SRAMs (1 to 16)
TAPS       1       int8 multipliers per dot unit (1, 2 or 4)
ACC_W      24      Accumulator width in bits (at most 32)
REQ_DEPTH  8       Request FIFO depth (power of two, at least 2)
RSP_DEPTH  4       Response FIFO depth (power of two, at least 2)
========== ======= ====================================================

The tile holds LANES + ACT_BANKS SRAMs and LANES x ACT_BANKS dot units. A
32-bit SRAM word holds four int8 values, and a dot unit takes it in 4/TAPS
beats. The full tile has 12 SRAMs and 32 dot units of one multiplier each.
The reduced configuration used in CI sets LANES and ACT_BANKS to 1 and both
FIFO depths to 2.

Units
-----

=================== ========== ===================================================
Unit                Clock      Contents
=================== ========== ===================================================
Clock mux                      ``tile_clkmux``, selects the core clock
Reset synchronizers own clock  ``tile_reset_sync`` and ``tile_reset_sample``,
                               two flops each
Request FIFO        bclk, core ``tile_async_fifo``, 49-bit entries
Response FIFO       core, bclk ``tile_async_fifo``, 32-bit entries
Command decoder     core       Takes requests in order and issues SRAM accesses
Pass sequencer      core       Steps through the words and beats of a pass
SRAMs               core       ``fakeram7_256x32``, 256 words of 32 bits each
Dot units           core       TAPS multipliers, an adder tree, an accumulator
=================== ========== ===================================================

Instance names after flattening include ``clock_mux``,
``core.weight_ram[l].sram``, ``core.act_ram[a].sram``, ``request_fifo``,
``response_fifo``, ``bus_link_reset``, ``core_reset`` and ``core_link_reset``.

Clocks and modes
----------------

======== =================================================================
Clock    Use
======== =================================================================
cclk     Core clock in the functional mode
bclk     Bus port, write side of the request FIFO, read side of the
         response FIFO
core_clk Output of the clock mux (``lowspeed ? bclk : cclk``), clocks the
         core and the core side of both FIFOs
======== =================================================================

In the functional mode (``lowspeed`` low) the core runs on cclk, which is
normally faster than bclk, and the two clocks are asynchronous. In the
low-speed mode (``lowspeed`` high) the core runs on bclk through the mux. The
FIFO crossings then become synchronous paths with setup and hold checks. The
49 bits of the request FIFO output register (``request_fifo.read_data``) are
fed from bclk storage flops through the read mux, so they are the bus-to-core
endpoints that limit hold in this mode. The mux is written as a plain
assignment and is mapped to a cell by synthesis.

``lowspeed`` is static. It may change only while both resets are asserted.

Either clock may stop between edges for any time, and nothing is lost. A
reset, however, reaches the core only while core_clk runs (see Resets). The
low-speed mode does not use cclk.

In the low-speed mode the constraints name the mux output's branch of bclk
as a clock of its own, ``core_bclk``, generated from bclk without division.
The paths between bclk and ``core_bclk`` are timed as synchronous paths,
with the latency of both trees, and the bus port budgets count from the mean
arrival of bclk at the bus registers alone.

Ports
-----

============= === ===== ====== ==========================================
Port          Dir Width Domain Meaning
============= === ===== ====== ==========================================
cclk          in  1            Core clock
bclk          in  1            Bus clock
crst_n        in  1     async  Core reset, active low
brst_n        in  1     async  Bus reset, active low
lowspeed      in  1     static 1 puts the core on bclk
bus_req_valid in  1     bclk   Request valid
bus_req_ready out 1     bclk   Request accepted when valid and ready
bus_req_write in  1     bclk   1 write, 0 read
bus_req_addr  in  16    bclk   Word address
bus_req_wdata in  32    bclk   Write data
bus_rsp_valid out 1     bclk   Read data valid
bus_rsp_ready in  1     bclk   Read data taken
bus_rsp_data  out 32    bclk   Read data
============= === ===== ====== ==========================================

Bus transfers
-------------

A request is accepted on a rising edge of bclk where ``bus_req_valid`` and
``bus_req_ready`` are both high. ``bus_req_ready`` is low while the request
FIFO is full. A write gets no response. Every read gets exactly one response,
and responses come back in request order. A response is held on
``bus_rsp_data`` with ``bus_rsp_valid`` high until a rising edge of bclk where
``bus_rsp_ready`` is high. ``bus_rsp_valid`` and ``bus_rsp_data`` come
straight from registers.

Requests are carried out in order. A write followed by a read of the same
address returns the written value.

Address map
-----------

Addresses are word addresses.

=============== ================== ====== =====================================
Address         Target             Access Fields
=============== ================== ====== =====================================
0x0000..0x0FFF  Weight SRAM        R/W    addr[11:8] lane, addr[7:0] word
0x1000..0x1FFF  Activation SRAM    R/W    addr[11:8] bank, addr[7:0] word
0x2000          Control and status R/W    See below
0x3000 + n      Accumulator        R      n = a x LANES + l
=============== ================== ====== =====================================

A lane at or above LANES, a bank at or above ACT_BANKS, an accumulator index
at or above LANES x ACT_BANKS and every other address are out of range. Reads
of them return 0 and writes to them are dropped, as are writes to the
accumulators. Accumulator reads return the value sign-extended to 32 bits.

Control and status
------------------

===== ====== ========== =====================================================
Bits  Access Name       Meaning
===== ====== ========== =====================================================
31    W      clear      The pass starts its accumulators from 0
30:8  W                 Ignored
7:0   W      last       Number of words in the pass, minus one
31:1  R                 Read as 0
0     R      busy       A pass is running or its pipeline is not yet empty
===== ====== ========== =====================================================

A write to 0x2000 starts a pass over words 0 to ``last``. While the tile is
busy the command decoder stalls every request except a status read, which is
answered. A status read still waits for room in the response FIFO, so busy
is sampled when the decoder takes the read. A request that follows a start
therefore sees the results of the whole pass.

Pass
----

For every word i from 0 to ``last`` and every bank a and lane l,

.. math::

   acc_{a,l} \leftarrow acc_{a,l} + \sum_{k=0}^{3}
   \mathrm{int8}(act_a[i]_k) \cdot \mathrm{int8}(w_l[i]_k)

where byte k of a word is bits 8k+7 to 8k. Products and sums are signed, and
the accumulator wraps at ACC_W bits. With clear set the first word adds to 0
instead of the old value.

All SRAMs are read at the same address in every beat of a pass. Beat b uses
bytes TAPS x b to TAPS x b + TAPS - 1. The pipeline has five stages:

===== ===================================================================
Cycle Step
===== ===================================================================
0     The sequencer loads the SRAM address and chip enables
1     The SRAMs are clocked
2     SRAM read data is registered (``ram_word``)
3     Beat bytes are selected and the products registered (``product``)
4     Products are summed in a balanced tree and accumulated (``acc``)
===== ===================================================================

A pass keeps the tile busy for (last + 1) x 4 / TAPS cycles of the sequencer
and 4 more cycles while the pipeline empties, counted from the cycle after the
decoder takes the start. A status read taken n cycles after the start thus
reads busy for n from 1 to that count.

Bus reads of SRAMs use the same SRAM port and ``ram_word`` registers. A read
taken by the decoder in cycle t is written into the response FIFO at the end
of cycle t + 3. Reads of accumulators, status and out-of-range addresses go
through the same three stages so that responses stay in order. The decoder
issues a read only while the response FIFO, counted from its synchronized
read pointer, has room for it and for every read already in the three
stages.

Clock domain crossings
----------------------

======== ========== ===== ===== ============== =========================
FIFO     Direction  Width Depth Storage clock  Output register
======== ========== ===== ===== ============== =========================
Request  bclk->core 49    8     bclk           ``request_fifo.read_data``
Response core->bclk 32    4     core_clk       ``response_fifo.read_data``
======== ========== ===== ===== ============== =========================

A request entry is ``{write, addr[15:0], wdata[31:0]}``. Both FIFOs have the
same structure. The storage is a set of flops written in the write clock
domain. Each side keeps a binary and a Gray pointer one bit wider than the
address, and the Gray pointer of each side is passed to the other through two
flops (``write_gray_meta``, ``write_gray_sync`` and ``read_gray_meta``,
``read_gray_sync``). The read side takes a word only when the synchronized
write pointer shows it was written, so every storage word is stable for at
least two read clock edges before the read mux selects it into the output
register. The write side is full when it is a whole FIFO depth ahead of the
synchronized read pointer. Both flags are conservative, because the pointers
they compare against are late.

Resets
------

The bus side of the link is reset at once by either pin and released through
two flops on bclk. The core's two resets sample their pins through two flops
on core_clk instead, so they assert and release just after a core edge. The
sequencer, the SRAM enables and the other core registers that a bus reset
leaves running take every command through logic that the link reset clears.
A link reset that asserted in mid-cycle could reach those registers each at
its own time and split a command between them. Each reset pin must therefore
be held low for at least three core_clk periods while core_clk runs, so that
the core side is flushed before the bus side releases.

=================== ======== ============== ========== ==========================
Synchronizer        Clock    Asserted by    Asserts    Resets
=================== ======== ============== ========== ==========================
``core_reset``      core_clk crst_n         second     Sequencer, SRAM enables,
                                            core edge  pass pipeline, clear flag
``core_link_reset`` core_clk crst_n or      second     Core side of both FIFOs,
                             brst_n         core edge  decoder read pipeline
``bus_link_reset``  bclk     crst_n or      at once    Bus side of both FIFOs
                             brst_n
=================== ======== ============== ========== ==========================

Each side of the link is thus reset while either domain is in reset, and
both FIFOs are flushed together.

=================== =====================================================
Reset alone         Effect
=================== =====================================================
crst_n              Aborts a pass, clears every accumulator, resets the
                    control state and flushes both FIFOs. Pending read
                    responses are dropped. SRAM contents are kept.
brst_n              Flushes both FIFOs and drops responses in flight. A
                    pass in progress in the core goes on to its end.
=================== =====================================================

No port accepts a transfer while the logic behind it is in reset.
``bus_req_ready`` is low while either reset is asserted and until
``bus_link_reset`` releases, and ``bus_rsp_valid`` is low over the same time.
After both reset pins are high, a request held valid is accepted on the third
rising edge of bclk.

Requests that the core has not taken by the second core edge after a reset
pin falls are dropped. Under a bus reset alone, every command that the core
has taken is carried out. A core reset can also drop the last SRAM write taken, because it clears
the SRAM enables before that write's SRAM cycle.

The accumulators have no reset. After crst_n the core holds the request FIFO
not ready for one core cycle while it writes 0 into every accumulator.

Control registers, FIFO pointers, the bus-side synchronizers and valid bits
have an asynchronous reset. The flops of the core's reset synchronizers have
no reset. Datapath registers have none either: FIFO storage and output data,
the SRAM address and write data, ``ram_word``, ``product``, ``acc`` and the
data carried beside the pipeline valid bits. A bus-side reset can stop a
FIFO write or read in mid-cycle, but the word it touches is written again
before it is read.

SRAM model
----------

The SRAM is the ASAP7 kit's ``fakeram7_256x32`` macro, a black box in
synthesis. Simulation uses ``tests/cases/tile/model/fakeram7_256x32.sv``.
On a rising clock edge with ``ce_in`` high, the model writes ``wd_in`` to
``addr_in`` if ``we_in`` is high, and ``rd_out`` takes the old word at
``addr_in``. With ``ce_in`` low, ``rd_out`` holds. The kit's own behavioural
model is not used, because it ORs written data into the word and returns
unknown data while ``ce_in`` is low.

Testbench
---------

``tests/cases/tile/tb/tile_tb.sv`` (top ``tile_tb``) instantiates
``tile_top`` with its defaults and checks every response against a reference
model of the SRAMs, the accumulators and the read stream. With the define
``TILE_REDUCED`` the testbench instantiates ``tile_reduced`` instead, a
wrapper in ``tests/cases/tile/reduced`` that sets the reduced configuration's
parameters, and its model has one lane and one activation bank. The design
description ``tests/cases/tile/design-reduced.json`` gives that define and a
0.7 ns core clock, so sign-off runs the same nine runs on the reduced tile.
The core clock period is ``+period_ns`` (default 0.7 ns) and the bclk period
``+bus_period_ns`` (default 1.2 ns). A run is selected with ``+test=NAME``,
``+seed=N`` changes the random traffic and ``+limit_ns`` sets the watchdog
(default 400 us). The last line is ``BENCH PASS``, or ``BENCH FAIL`` followed
by an error.

When a reset interrupts traffic, the model allows any prefix of the commands
accepted since the last response. A word written in that window may hold any
of its written values, and the testbench reads it back before relying on it.

=================== ========================================================
Run                 Traffic
=================== ========================================================
func                Random traffic in the functional mode, a full 256-word
                    pass and accumulator wrap. Prints ``FIGURE cycles N``,
                    the bus cycles of the random traffic phase.
lowspeed            The same traffic in the low-speed mode
bus_reset           Bus reset during a running pass, with a read held valid
                    through the reset
core_reset          Core reset during a running pass, with a read held
                    valid through the reset
bus_reset_traffic   Four bus resets in random traffic with response stalls
core_reset_traffic  Four core resets in random traffic with response stalls
lowspeed_resets     One bus and one core reset in traffic, low-speed mode
backpressure        ``bus_rsp_ready`` low for stretches of up to 300 cycles
stalls              Random gaps in requests and short response stalls
=================== ========================================================

In every run the testbench checks at each bclk edge that neither
``bus_req_ready`` nor ``bus_rsp_valid`` is high while a reset pin is low, and
that a request held valid through a reset is accepted by the third bclk edge
after release.

Zero-delay RTL cannot show a reset that reaches the registers it does not
clear at different times. ``tests/cases/tile/tb/reset_skew.sh`` maps the
reduced tile to generic gates with Yosys, gives every gate and flop its own
random delay of 5 to 40 ps (``scripts/skew_netlist.py``, one netlist per
seed) and runs ``tb/reset_skew_tb.sv`` on it in Icarus, with cclk at 870 ps
and bclk at 1,200 ps. Each trial lets one reset pin fall at a swept point of
the other clock's cycle and judges only what this chapter states:

======== ==================================================================
Run      Trial and outcome allowed
======== ==================================================================
start    brst_n alone as a start (0x8000_0007 to 0x2000) reaches the core,
         after two passes whose sum no single pass gives. The tile must be
         idle within 100 ns, and the accumulator must hold either the
         cleared pass over words 0 to 7 or the earlier sum. 16 seeds.
write    crst_n alone at an SRAM write. The accumulator must read 0, the
         word the old or the new value, and its neighbours unchanged.
         4 seeds.
======== ==================================================================

The script takes another ``tile_core.sv`` as an argument and runs the same
trials on the drop's core (``make tile-drop-reset-skew``). A delay, a missing
tool, a failed build or a log without a verdict fails the run. CI runs both
with ``make dma-tb``.

Full-size flow
--------------

The full tile is taken through the stock ASAP7 flow with its repair steps on,
as set in ``tests/cases/tile/flow/config.mk``. The tile is synthesized at the
slow corner with LVT, RVT and SLVT cells, the flow repairs at the slow and fast
corners, and the twelve SRAMs are placed in two rows on the bottom and top
edges of the core by ``macros.tcl``.

The core is sized with ``CORE_UTILIZATION`` of 60. The cell area grows by
about a twelfth from synthesis to the routed start, so sign-off reads close to
65% there. A start outside 63 to 67% is not frozen.

The core clock period is picked once, from candidates that differ only in
``TILE_CORE_PERIOD``. Each candidate is routed side by side with the others
(``make tile-periods``), and sign-off then times the routed block on its own
extraction. The pick is the shortest candidate whose worst setup slack in the
main mode at the slow corner is 5 to 10% of its period. If no candidate lands
in that window, new candidates are placed between the two that bracket it,
and the rule is applied again to all routed candidates. The pick is recorded
in ``tests/cases/tile/period.txt``, and its routed database and settings are
frozen by digest in ``tests/cases/tile/manifest.txt``. The settings digest
covers the settings as the flow resolves them and the content of every file
they name, with the checkout's own path left out, so a clean checkout in
another folder rebuilds the same start. The release run (``make release``)
checks its start against this manifest. Where the database is not the same
bit for bit but every input is, it compares the start figures instead,
within the tolerances of ``scripts/start_check.py`` (5 ps on WNS, 5% on TNS
and on violation counts, 0.5% on cell count and area, 0.5 points of
utilization).

Drop configuration
------------------

The drop configuration is the tile with a rounding and saturating stage on
the result path. It is the netlist drop (``tests/cases/tile_drop``), a small
RTL change taken through the stock flow again, and nothing in this section
applies to the frozen tile. Its core is
``tests/cases/tile_drop/rtl/tile_core.sv``. Every other RTL file, the top
``tile_top``, its parameters and ports, the SRAM model, the constraints and
the flow settings are the tile's, used by path, and the core period is
the drop's own (Drop testbench and flow). At reset the drop behaves
exactly as the tile.

A result register at 0x2001 selects how accumulator reads return their
value. With ``narrow`` clear they return the accumulator sign-extended to 32
bits, as on the tile. With ``narrow`` set they return it rounded and
saturated to 16 bits, sign-extended to 32 bits. In the drop, 0x2001 is no
longer out of range, and the out-of-range control addresses start at 0x2002.

======= ===== ====== ======= ===== ==============================================
Address Bits  Access Name    Reset Meaning
======= ===== ====== ======= ===== ==============================================
0x2001  0     R/W    narrow  0     Accumulator reads return the 16-bit result
0x2001  31:1  R              0     Read as 0 and ignored on write
======= ===== ====== ======= ===== ==============================================

The register is written and read in order with the other commands, so a
write to it waits, like every write, until no pass is running. The setting
is sampled when the decoder takes an accumulator read. A read taken before a
write to 0x2001 returns the old format even when its response leaves after
the write. ``narrow`` is a control register of the core. It is cleared by
crst_n through ``core_reset`` and kept through a bus reset alone.

Narrowing
~~~~~~~~~

The accumulator is read as a signed ACC_W-bit value a. Its seven low bits
are dropped with rounding half up, and the quotient is clamped to the signed
16-bit range:

.. math::

   r = \min\left(32767,\ \max\left(-32768,\
       \left\lfloor \frac{a + 64}{128} \right\rfloor\right)\right)

Seven bits are dropped so that the result keeps the scale of the operands.
Read as fractions with seven fraction bits, int8 products carry fourteen.
A tie goes towards positive infinity: 64 gives 1, -64 gives 0 and
-192 gives -1. With the 24-bit accumulator, the upper limit is reached from
a = 4,194,240 and the lower one from a = -4,194,369, and -4,194,368 still
gives -32768 without saturation.

In the read pipeline the accumulator addressed by a read is registered in
cycle t + 2 (``acc_word``), and the rounding and saturation lie between that
register and the response FIFO. A read response still enters the FIFO at
the end of cycle t + 3. The early copy is safe because an accumulator read
waits until no pass is in the pipeline, so the accumulators do not change
between t and t + 3.

Drop testbench and flow
~~~~~~~~~~~~~~~~~~~~~~~

``tests/cases/tile_drop/tb/tile_tb.sv`` is the tile's testbench with a model
of the result register and of the narrowing, and one more run.
``tests/cases/tile_drop/design.json`` and ``design-reduced.json`` describe
the full and the reduced drop for sign-off's bench check, which
``signoff/tile-drop-bench.toml`` and ``signoff/tile-drop-reduced-bench.toml``
run. The random traffic of the nine tile runs never writes 0x2001, so those
runs check the reset setting.

======== ==================================================================
Run      Traffic
======== ==================================================================
rounding Accumulator values set by single passes and read in both settings
         with the register written between back-to-back reads: ties on both
         signs, the last values either side of each limit, both ends of the
         accumulator range. Then a bus reset and a core reset with a read of
         the register held through each, and random traffic in which a
         write of the register goes before about 3% of the requests.
======== ==================================================================

The testbench checks its own model of the narrowing against 24 values
worked out by hand before the run starts. A result register write that is
still unconfirmed when a bus reset asserts fails the run, because the model
does not follow that case.

``tests/cases/tile_drop/flow/config.mk`` includes the tile's flow settings
and replaces only ``VERILOG_FILES``. The drop is run with
``TILE_CORE_PERIOD`` from its own ``tests/cases/tile_drop/period.txt``,
which its make targets, its ECO runs and judgement and the release run's
drop stages read. ``make tile-drop-periods`` takes candidate periods
through the stock flow side by side and times them on sign-off's
extraction, as the tile's period search does.
The constraints are the tile's, because the result register is written and
read in the core clock domain and adds no crossing, port or exception.
