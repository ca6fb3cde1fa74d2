DMA engine
==========

The DMA engine moves data for the compute tile between locations of the
system memory. A register port on the bus clock holds the channel settings
and gives access to a descriptor memory. Each channel walks a chain of linked
descriptors, and each descriptor moves a two-dimensional block of bytes with a
stride and an optional wrap window on either side. The engine on the system
clock reads the source words through its memory master, keeps them in a data
buffer, shifts them to the destination alignment and writes them with byte
enables, and keeps a CRC-32 of every channel's byte stream. The top module is
``dma_top`` and the RTL is in ``tests/cases/dma/rtl``. The block is built on
IHP SG13G2 with the PDK's single-port SRAMs, ``RM_IHPSG13_1P_1024x16_c2_bm_bist``
for the descriptor memory and a 64-bit macro for the data buffer.

Parameters
----------

========= ======= ==========================================================
Parameter Default Meaning
========= ======= ==========================================================
CHANNELS  8       Channels (1, or a power of two from 2 to 16)
BYTES     8       Bytes in a memory word (2, 4 or 8)
SEG_BYTES 256     Largest segment of a row moved at one grant (BYTES to
                  1024, and (TOKENS + 1) x SEG_WORDS at most 512)
READS     8       Reads outstanding at most, and depth of the response queue
TOKENS    4       Segments that may wait for their writes
ADDR_W    32      Address bits of the memory port and the address
                  generators (12 to 32)
LEN_W     16      Bits of the row length and row count fields (at most 16)
WRAP      1       Wrap windows supported (1) or ignored (0)
========= ======= ==========================================================

The full configuration has eight channels, a 64-bit memory word, 32-bit
addresses and two SRAMs, the descriptor memory (1024x16) and the data
buffer (256x64). The reduced configuration used in CI (``dma_reduced``)
sets CHANNELS to 1, BYTES to 2, SEG_BYTES to 8, READS to 1, TOKENS to 1,
ADDR_W to 14, LEN_W to 8 and WRAP to 0, and also has two SRAMs, the same
descriptor memory and a 64x64 data buffer. It keeps every unit, both clocks
and resets, the crossings between them and the two-cycle SRAM reads. The
scheduler then has a single channel to grant, so its priority levels and
round robin have no effect there.

Units
-----

==================== ====== ===============================================
Unit                 Clock  Contents
==================== ====== ===============================================
Reset synchronizers  own    ``dma_reset_sync`` and ``dma_reset_sample``,
                            two flops each
Register port        bus    ``dma_regs``: channel settings, start,
                            interrupt, descriptor memory access
Descriptor memory    system One SRAM of 1024 words of 16 bits
Channel table        system State of each channel, descriptor fields,
                            current addresses and checksum
Scheduler            system Round robin in two priority levels
Address generators   system Segment, row and word addresses with stride
                            and wrap
Read master          system Read requests, outstanding-read count,
                            response queue
Data buffer          system ``dma_buffer``: one SRAM used as a FIFO of
                            (TOKENS + 1) x SEG_WORDS words, with a
                            two-word output queue
Alignment path       system ``dma_drain``: byte shifter and byte enables
Checksum             system ``dma_crc``: CRC-32 over up to BYTES bytes a
                            cycle
Write master         system Write requests with byte enables
==================== ====== ===============================================

Instance names after flattening include ``registers``, ``engine``,
``engine.descriptors.macro[0].narrow.sram``,
``engine.buffer.ram.macro[0].depth256.sram`` (``depth64`` or ``depth512``
in other configurations), ``engine.drain``, ``sys_reset``,
``sys_link_reset``, ``bus_reset``, ``bus_link_reset`` and
``bus_sys_reset``.

Ports
-----

=============== ====== ======= ===============================================
Port            Dir    Clock   Meaning
=============== ====== ======= ===============================================
sys_clk         in             System clock
bus_clk         in             Bus clock, sys_clk divided by two outside the
                               block, rising after it by the divider's clock
                               to output
sys_rst_n       in     async   System reset, active low
bus_rst_n       in     async   Bus reset, active low
bus_req_valid   in     bus     Register request
bus_req_ready   out    bus     Request taken on this edge
bus_req_write   in     bus     Write (1) or read (0)
bus_req_addr    in     bus     Byte address, 13 bits; bits 1:0 are ignored
bus_req_wdata   in     bus     Write data, 32 bits
bus_rsp_valid   out    bus     Response; every request gets exactly one
bus_rsp_data    out    bus     Read data, 32 bits; zero for a write
bus_irq         out    bus     Interrupt, high while a pending and enabled
                               completion is not cleared; it falls on the
                               edge that takes the clear
mem_rd_valid    out    system  Read request
mem_rd_ready    in     system  Read request taken
mem_rd_addr     out    system  Byte address of a word, BYTES-aligned, ADDR_W
                               bits
mem_rsp_valid   in     system  Read data, in the order of the requests
mem_rsp_ready   out    system  High from the first system edge after the
                               engine leaves reset
mem_rsp_data    in     system  Read data, 8 x BYTES bits
mem_wr_valid    out    system  Write request
mem_wr_ready    in     system  Write request taken
mem_wr_addr     out    system  Byte address of a word, BYTES-aligned, ADDR_W
                               bits
mem_wr_data     out    system  Write data, 8 x BYTES bits
mem_wr_strb     out    system  Byte enables, bit j for byte j (bits 8j+7:8j)
=============== ====== ======= ===============================================

Byte j of a memory word is at byte address (word address + j). A request is
taken on an edge where valid and ready are both high. Once valid is high, the
request's address, data and strobes hold until it is taken or sys_rst_n
asserts. The memory answers reads in order and never refuses a response,
because the read master makes a read only when its response queue has room.
The memory side belongs to the system reset: it drops the reads outstanding
when sys_rst_n is asserted. Writes are posted and need no response.

Memory map
----------

=============== ======= =====================================================
Address         Access  Register
=============== ======= =====================================================
0x000           R, W1C  IRQ_STATUS: bit c is set when channel c ends its
                        chain; a write of 1 clears it
0x004           R/W     IRQ_ENABLE: bit c lets IRQ_STATUS bit c raise bus_irq
0x008           R       BUSY: bit c is set while channel c runs
0x100 + 0x10 c  R/W     CH_CTRL c: bits 5:0 first descriptor, bit 8 high
                        priority; a write with bit 31 set starts the channel
0x104 + 0x10 c  R       CH_STATUS c: bit 0 busy, bit 1 done, bits 13:8
                        current descriptor, or after the chain ends its
                        last descriptor
0x108 + 0x10 c  R       CH_CRC c: CRC-32 of the channel's bytes so far
                        (0 after reset)
0x1000 + 4 i    R/W     Word i of the descriptor memory (0 to 1023), bits
                        15:0
=============== ======= =====================================================

Other addresses read as zero and ignore writes. Bits of IRQ_STATUS,
IRQ_ENABLE and BUSY at and above CHANNELS read as 0 and ignore writes.
CH_CTRL reads back bits 5:0 and 8 as written, and its other bits as 0. A
start is ignored if the channel is busy when the engine compares it
(Clocks), but the write still sets CH_CTRL. BUSY, CH_STATUS and CH_CRC show
a start to reads taken from the second bus edge after it, and a read taken
on the first still shows the channel as before the start. A
completion that arrives in the cycle of a clear of the same bit stays
pending.

Register accesses are answered in the bus cycle after they are taken, and a
new request may follow at once. A descriptor memory access passes to the
engine and is answered when the engine has made it, usually within five bus
cycles. The port takes no other request until then.

Descriptors
-----------

Descriptor n takes words 16n to 16n + 9 of the descriptor memory, so the
memory holds 64 descriptors. Words 10 to 15 are free.

==== ======================================================================
Word Field
==== ======================================================================
0, 1 Source address, low half first
2, 3 Destination address, low half first
4    Bytes in a row minus one (1 to 2^LEN_W bytes)
5    Rows minus one (1 to 2^LEN_W rows)
6    Source stride, signed, in bytes from one row start to the next
7    Destination stride, signed
8    Bits 4:0 source wrap, bits 12:8 destination wrap
9    Bits 5:0 next descriptor, bit 15 last in the chain
==== ======================================================================

Address bits at and above ADDR_W, and length and row bits at and above
LEN_W, are ignored. Address arithmetic wraps at 2^ADDR_W.

Row r of a descriptor starts at the row start of row r - 1 plus the stride,
and the first row at the given address. Byte i of a row goes from
wrap(source row start + i) to wrap(destination row start + i). A wrap field w
of 0 means no wrap. Otherwise the address moves inside an aligned window of
2^w bytes, so wrap(a + k) = (a AND NOT m) OR ((a + k) AND m) with
m = 2^w - 1, and row starts wrap the same way. A window is never smaller
than a memory word, so w below log2(BYTES) acts as log2(BYTES). With WRAP
set to 0 both wrap fields are ignored. Bytes are written in order, row after
row, and a later byte to the same address
overwrites an earlier one.

The engine reads up to TOKENS + 1 segments ahead of its writes, and how far
ahead depends on the memory's stalls. A destination byte whose source byte
is also a destination of the same or another running transfer is therefore
undefined, and so is the checksum of that transfer. Every other byte is
moved as stated.

Operation
---------

A start copies the first descriptor number and the priority that its CH_CTRL
write gave, sets the channel's checksum to all ones and clears its done bit.
The channel then asks the scheduler for a grant, which is either a
descriptor fetch or one segment. A fetch reads the ten words of the
descriptor. A segment is up to SEG_BYTES bytes of the current row, so that a
long row does not hold the engine. Segments start at row offsets that are
multiples of SEG_BYTES. The read master reads the segment's source words,
and the segment waits in a queue of TOKENS entries until the write master
has written it. At the end of the last row the channel fetches the next
descriptor, or, after the last one, waits until its last segment is written
and checksummed and then sets done, clears busy and signals the completion
to the register port. A channel sets done on the system edge that takes its
last write, or on the next. IRQ_STATUS shows a completion from one bus edge
after BUSY and CH_STATUS do.

The scheduler grants one request at a time. High-priority channels are
served before low-priority ones whenever both wait. Within a level, the
grant goes to the first waiting channel after the one granted last in that
level. A channel waits for a segment grant only while the segment queue has
room.

The alignment path works on each segment alone. With source offset s0 and
destination offset d0 (the low address bits), destination word k is the pair
of source words k + m and k + m + 1 shifted down by (s0 - d0) mod BYTES
bytes, where m is 0 if s0 >= d0 and -1 otherwise. Its byte enables cover the
bytes of the segment that fall in that word.

Rates
-----

Every SRAM access takes two system cycles (next section), and the data
buffer's writes and reads take turns when both wait. The buffer thus passes
one word in and one word out every four cycles, which is 2 bytes per cycle
in the full configuration and 0.5 bytes per cycle in the reduced one. This
is the engine's peak rate. The read master keeps up to READS reads
outstanding, and a read's place is held until its word leaves the response
queue for the data buffer, one word every four cycles. The reads therefore
cover a memory latency of 4 x (READS - 1) cycles at the peak rate, 28 cycles
in the full configuration. The reduced configuration has READS 1 and covers
none, so its rate falls with every cycle of memory latency. A segment adds a
cycle of scheduling, and a descriptor fetch about 23 cycles. The checksum
takes a whole word in one cycle, so it never limits the rate.

Data buffer
-----------

A segment is granted only while the token queue has room, its reads follow
its grant, and the alignment path holds one more segment while it writes.
The data buffer thus never holds words of more than TOKENS + 1 segments. A
segment of SEG_BYTES bytes at the worst source offset takes SEG_WORDS =
floor((SEG_BYTES + 2 x BYTES - 2) / BYTES) reads, so the buffer needs
(TOKENS + 1) x SEG_WORDS words, and the read master never waits for room
in it.

============= ========= ========== ======= ===================================
Configuration SEG_WORDS Words held Macro   Area, um2
============= ========= ========== ======= ===================================
full          33        165        256x64  93,181 (784.48 by 118.78 um)
reduced       5         10         64x64   50,489 (784.48 by 64.36 um)
long segment  129       387        512x64  150,102 (784.48 by 191.34 um)
============= ========= ========== ======= ===================================

The buffer takes the smallest 64-bit kit SRAM that holds that depth (64,
256 or 512 words), since a 64-bit macro of up to 256 words is smaller than
one 1024x16 macro. The full configuration keeps TOKENS at 4, so 91 of the
256 words stay unused. Raising TOKENS to 6 would use 231 of them, at the
cost of two more tokens of 53 bits each. The size figures below assume
TOKENS 4 and the 256x64 macro. The reduced configuration's 16-bit words use
the low quarter of the 64x64 macro's word, and its other 48 outputs are left
open. The width of the 64-bit macros sets the smallest core that the block
can have (Flow settings).

SRAM access
-----------

Clock to read data of the SRAM is 7.1 ns at the slow corner and 4.3 ns at
the typical one on the 1024x16 macro, and 5.2 ns at the slow corner on the
256x64 macro, which is longer than the intended period. Every access
therefore takes two edges. A_MEN is high for the first edge only, where the
macro samples the access. On the middle edge the macro is idle and its
output holds, while the address and data stay as they were and the next
access may be loaded. Read data is taken into a register on the edge after
that, exactly two edges after the sample. Since nothing launches from the
macro on the middle edge, the constraints declare the path from the macro as
a two-cycle path for setup with the hold check left on the launching edge.
A_DLY is tied high, the byte mask to all ones and the BIST inputs low.

The SRAM models for simulation (``tests/cases/dma/model``, one file for
each macro and ``dma_sram_model.sv`` for their behaviour) have the macros'
ports and follow this timing. Between the first and the middle edge the
output shows the inverted word, since Verilator has no unknown value. The
model's assertion fails when A_MEN is high on the middle edge. An assertion
in ``dma_sram`` fails when read data is taken on any edge other than the
second after the macro sampled the read. ``tests/cases/dma/tb/early_read.sh``
builds the bench on two changed copies of the port: one takes read data on
the middle edge with the access held, and one starts the next access on the
middle edge. It passes only if the port's assertion stops the first and the
model's assertion stops the second.

Checksum
--------

The checksum is CRC-32 as in zlib: polynomial 0x04C11DB7 in reflected form
(0xEDB88320), the low bit of each byte first, the bytes in stream order, an
initial value of all ones and a final inversion. CH_CRC reads the inverted
register, so after a chain it equals zlib's crc32 of all the bytes the
channel moved since its start. The register is all ones after reset, so
CH_CRC reads 0 then. A partial word is taken in pieces of four, two
and one bytes, so its path is no longer than that of a whole word.

Clocks
------

======= ===================================================================
Clock   Use
======= ===================================================================
sys_clk Engine, descriptor memory, data buffer, memory master
bus_clk Register port; declared as generated from the sys_clk port, divided
        by two
======= ===================================================================

The two clocks are related, so the crossings between the register port and
the engine are timed as synchronous paths in both directions and need no
synchronizer. Commands cross as toggles: one bus edge after it takes a
request, the register port inverts a start or descriptor-request bit, and
the engine compares it with its own copy on the next system edge. A
descriptor access goes to the descriptor memory on that edge if the memory
takes a request then, and waits for it otherwise. Completions and descriptor answers go back the same
way. A path from the engine to the register port may be captured one system
period after its launch, and the constraints time it so. The two clock trees
are built separately, so the crossings carry the difference of their
insertion delays.

Constraints
-----------

The constraints are in ``tests/cases/dma/sdc/dma.sdc``. Every input is
driven by sg13g2_buf_4, every output drives 10 fF, and the derates are 5%
early and late.

The outside delays at the two ports belong to the system memory and the bus
master, not to this block's clock, so they are absolute and the same at
every period. They count from the mean clock arrival at the block's
registers, as sign-off measures it.

============= ======= ============== ==============
Port          Clock   Maximum, ns    Minimum, ns
============= ======= ============== ==============
Memory port   sys_clk 2.5            0
Register port bus_clk 5.0            0
============= ======= ============== ==============

At the recorded 7,750 ps the memory port's paths thus keep 5.25 ns of the
system period and the register port's 10.5 ns of the bus period. At the reduced block's
4,000 ps they keep 1.5 and 3.0 ns, so port paths may set that block's WNS.

Bus clock lag
~~~~~~~~~~~~~

The bus clock comes from a divider outside the block, so at its pin it lags
sys_clk by the divider's clock to output. The constraints give bus_clk that
lag as source latency. A timing session that holds one corner takes that
corner's rise and fall lag. Sign-off names the corner's role in
SIGNOFF_ROLE, and the ECO export and the scenario report in ECO_ROLE (ECO
tool, section Block configuration). A session that holds several corners,
as in the stock flow's repair, sets neither and takes the whole range, 0.114
ns early and 0.274 ns late. This can only add repair, because each check
then takes the end of the range that is worse for it.

======= ================== ========= =========
Role    Liberty            Rise, ns  Fall, ns
======= ================== ========= =========
slow    1.08 V, 125 C      0.274     0.268
typical 1.20 V, 25 C       0.174     0.168
fast    1.32 V, -40 C      0.116     0.114
======= ================== ========= =========

The figures are clock-to-output delays from the kit's standard-cell
Liberty at each corner. The divider is taken to be a toggle register as the
stock synthesis builds one for this block, whose registers are all
sg13g2_dfrbpq_1. Its Q feeds D through sg13g2_inv_1 and drives the input of
sg13g2_buf_4, the cell that the constraints name as the bus_clk pin's
driver. Q is thus loaded by the inputs of inv_1 and buf_4 with no wire. CLK
is driven as the constraints drive every input, by sg13g2_buf_4 from an
ideal edge. Both edges of bus_clk follow a rising edge of sys_clk, so the
arcs are CLK rise to Q rise and CLK rise to Q fall. The two clock pins have
drivers of the same cell, and neither is counted. Note that they differ in
input slew, since the bus_clk driver sees Q's edge. Against an ideal edge at
the sys_clk driver, with 5 fF on each, the bus_clk driver is 35 ps slower at
the slow corner and 12 ps slower at the fast one, which the table leaves out.
``scripts/bus_clock_lag.tcl`` derives the table in OpenSTA (``sta -no_init
-exit scripts/bus_clock_lag.tcl`` with FLOW_HOME set), and
``tests/tcl/bus_clock_lag.sh`` fails if the constraints differ from it by
more than 1 ps.

OpenSTA honours a source latency on this generated clock. On a crossing,
report_checks shows it as the capture clock's source latency, at the fast
corner's 0.116 ns in a session of that corner, and at 0.274 ns for hold and
0.114 ns for setup in a session of all three (OpenSTA 3.1.0 on the
synthesized netlist of the reduced configuration at 4,000 ps). Since the
divider is outside the block, OpenSTA finds no path from sys_clk to the
bus_clk pin (warning 1062) and has no insertion of its own to put in the
latency's place.

Resets
------

Each reset pin goes to a synchronizer in its own domain. The link between
the domains (the toggles and their copies) is cleared only when both pins
are low, through a synchronizer in each domain, so that a reset of one
domain never changes a toggle that the other domain compares. Every
synchronizer but the register port's own samples its pins through two flops
on its clock, so its reset asserts and releases just after the second edge
after the pin changes. Logic that such a reset clears thus never changes in
mid-cycle under a register that it leaves running. The register port's
reset asserts at once, because bus_req_ready must fall with bus_rst_n, and
releases on the second bus edge. Each domain stays in reset until its link
synchronizer has released too. The register port learns of a system reset
through ``bus_sys_reset``, two flops on the bus clock that sample sys_rst_n.
Each pin must be held low for at least two bus periods, so that every
synchronizer sees it.

A request taken by the register port is carried across on the next bus
edge, from a register that bus_rst_n does not clear. A bus reset that falls
just before an edge thus carries all of a request or none of it. A start
carries its first descriptor and priority with it, and the engine copies
them from there, so a start taken just before a bus reset runs as written
although CH_CTRL reads 0 after the reset. A start or descriptor access whose
carry edge sees the system reset through ``bus_sys_reset`` is dropped.

=============== ================================================================
Reset           Effect
=============== ================================================================
sys_rst_n alone Every channel stops and returns to idle, with busy and done
                clear and its transfer dropped. The memory master drops its
                requests, takes no read data and forgets the reads outstanding.
                The register port keeps its settings (CH_CTRL, IRQ_ENABLE,
                IRQ_STATUS). It takes requests on the first two bus edges after
                sys_rst_n falls and none from the third edge on. A start taken
                on those two edges is dropped and the channel stays idle. A
                descriptor access that the engine has not answered is answered
                with zero, with bus_rsp_valid set on the third bus edge, and a
                write among them may be lost. The descriptor memory keeps its
                contents.
bus_rst_n alone The register port clears its settings, IRQ_STATUS, IRQ_ENABLE
                and bus_irq, and takes no request. Channels go on and end their
                chains. A completion while the port is in reset raises no
                interrupt, and its done bit stays readable. A descriptor access
                that the port had taken is still made by the engine, and its
                answer is dropped.
=============== ================================================================

No port takes a transfer while the logic behind it is in reset, as seen in
its own clock domain: bus_req_ready is low while the bus reset is asserted
and from the third bus edge of a system reset, and the memory port's valid
and ready outputs are low while sys_rst_n is low or the engine's reset is
asserted. The engine sees mem_rd_ready, mem_rsp_valid and mem_wr_ready
through the same gate on sys_rst_n, so on the two system edges before its
reset asserts it counts exactly the handshakes that the port makes: a write
or read response shut by the pin is not taken, and the dropped transfer
raises no completion. bus_req_ready changes
only on a bus edge, or at once when bus_rst_n falls. A request waiting at
the register port is taken on the third bus edge after the later of the two
pins rises.

Verification
------------

The testbench (``tests/cases/dma/tb/dma_tb.sv``) drives the register port
and models the system memory with random stalls, latency and gaps, and
computes the expected memory image and each channel's checksum from the
descriptors. It checks every written byte and its enable, the final image,
the status and checksum of every channel and the count of outstanding reads.
It runs in Verilator under sign-off's bench check, with the macro models
above. Every run checks that bus_req_ready is low in a reset as stated
under Resets and changes only on a bus edge or with bus_rst_n.

======================== ==================================================
Run                      Contents
======================== ==================================================
test=registers           Register map, CH_CRC after reset, descriptor
                         memory read-back, interrupt and its clear, with
                         bus_irq low on the edge that sees the response
test=copy                One-row copies for every pair of source and
                         destination offsets, short and long
test=strides, seed=1     Chains of 2-D transfers with strides and wrap
                         windows on all channels, three rounds
test=stalls, seed=5      The same under heavy stalls and latency, then one
                         4,000-byte row under 97% write stalls, which
                         fills the data buffer to its bound
test=channels, seed=2    All channels at once, mixed priority; its cycle
                         count is the bench_cycles figure
test=priority            Equal work on every channel; a high-priority
                         channel started later must end first, and the
                         low-priority ones must end close together
test=sys_reset           System reset alone with nothing running, a request
                         waiting through it and taken on release; then the
                         reset asserted 0.2 ns before a bus edge with a
                         completion cleared (IRQ_STATUS must stay 0), and
                         a start taken on the first bus edge of the reset,
                         which must be dropped
test=bus_reset           Bus reset alone, likewise, and the reset asserted
                         0.2 ns before a system edge with channel 0 idle
                         after a run (BUSY must stay 0)
test=sys_reset_traffic   System reset in mid-traffic, three times; the
                         first request after it restarts a channel
test=bus_reset_traffic   Bus reset in mid-traffic, three times; transfers
                         must end intact
test=rate                One 4,000-byte row with a fixed memory latency of
                         4 x (READS - 1) cycles and no stalls; the rate
                         must reach 95% of the peak (full configuration)
test=overlap             One 1,024-byte row whose destination starts 256
                         bytes into its source, under 90% write stalls;
                         the 256 defined bytes must be moved (full
                         configuration)
test=segment             One 300-byte row from an even source, so that the
                         first segment takes SEG_WORDS reads (long-segment
                         configuration)
test=start_bus_reset     A start of channel 0 (descriptor 5, high
                         priority, over descriptor 0) taken on a bus edge
                         with bus_rst_n falling 1 ns later, at a 7.5 ns
                         system period and the bus clock 0.2 ns behind;
                         channel 0 must run descriptor 5 ahead of seven
                         low-priority channels, or move nothing, and
                         CH_CTRL must read 0 after the reset (full
                         configuration; run by ``tb/reset_skew.sh``, since
                         sign-off takes at most 12 runs)
test=desc_latency        A write of 0x5A5A to descriptor word 0x123, 20
                         idle bus cycles, then a read of it with every
                         channel idle and the bus clock rising with the
                         system clock (bus_lag_ns 0), at the recorded
                         system period; the read must be answered within
                         five bus cycles
                         (full configuration; run by
                         ``tb/desc_latency.sh``)
test=reset_drop          IRQ_ENABLE 1, then an 8-byte transfer from 0x1000
                         to 0x8000 on channel 0 with mem_rd_ready and
                         mem_wr_ready held high and a read latency of two
                         cycles, and sys_rst_n falling 1 ns after the
                         system edge that presents its write, held low
                         for 4.5 system periods; then the same with the
                         pin falling after the edge that presents the
                         read response. Each time no write may be taken,
                         bus_irq must stay low, and IRQ_STATUS, CH_STATUS
                         0 and BUSY must read 0 after the reset. A last
                         transfer must then run and complete. At a
                         7.5 ns system period and at the recorded one,
                         with the bus clock 0.2 ns behind (full
                         configuration; run by ``tb/reset_drop.sh``)
======================== ==================================================

The bench's own planner keeps sources in the lower half of its memory and
gives each channel its own destination region above, so that no random
transfer overlaps another. A third configuration, ``dma_long_segment``
(``tests/cases/dma/variants``), has CHANNELS 2, BYTES 2, SEG_BYTES 256,
READS 2 and TOKENS 2, so that a segment takes 129 reads and its data buffer
takes the 512x64 macro. Its runs are registers, copy, strides, stalls and
segment.

Five scripts build the bench on changed or faulty copies, or for a run
that sign-off does not take, outside sign-off, and CI runs them
(``make dma-tb``). ``tests/cases/dma/tb/early_read.sh`` is described under
SRAM access. ``tests/cases/dma/tb/desc_latency.sh`` runs
test=desc_latency at the recorded system period.
``tests/cases/dma/tb/reset_drop.sh`` runs test=reset_drop with
``tb/handshakes.sv``, which checks on every system edge that the engine
takes a read request, a read response and a write exactly when the memory
port does, and passes only if the check compared at least one edge with
sys_rst_n low and the engine's reset not yet asserted.
``tests/cases/dma/tb/reset_faults.sh`` adds ``tb/reset_faults.sv``, which
models the reset of the bus-side link flops arriving 0.5 ns after either pin
falls, and the first flop of the bus reset synchronizer resolving one edge
late. It runs test=sys_reset and test=bus_reset with the late tree and
test=bus_reset with the late synchronizer, and passes only if all three pass
and the model reports that it acted in each.

``tests/cases/dma/tb/reset_skew.sh`` runs test=start_bus_reset on the RTL,
then models a reset that reaches the registers it does not clear at
different times. It maps the reduced engine to generic gates with Yosys,
gives every gate and flop its own random delay of 5 to 40 ps
(``scripts/skew_netlist.py``, one netlist per seed) and runs
``tb/reset_skew_tb.sv`` on it in Icarus, at a 4 ns system period with the
bus clock 2 ns behind. Each trial lets a reset pin fall at a swept point
around a bus edge and judges only what this chapter states:

======== ==================================================================
Run      Trial and outcome allowed
======== ==================================================================
desc     bus_rst_n at a write of 0xBEEF to descriptor word 0x040 taken
         after a read of word 0x123. Word 0x040 must hold its old value or
         0xBEEF, and the 31 other words that a mix of the two addresses
         can reach must be unchanged. 4 seeds.
start    bus_rst_n at the start of test=start_bus_reset. Channel 0 must
         run descriptor 5 or nothing. 4 seeds.
sys      sys_rst_n alone at the descriptor write, swept from 1 ns before to
         12 ns after the bus edge, with the same outcome as desc. 2 seeds.
======== ==================================================================

A delay, a missing tool, a failed build or a log without a verdict fails
the run.

Sign-off's bench check passes all three configurations (12 of 12 runs in
``signoff/dma-bench.toml``, 10 of 10 in ``signoff/dma-reduced-bench.toml``,
5 of 5 in ``signoff/dma-long-segment-bench.toml``), with the SRAM models
named as the macros' models. The three scripts pass on the RTL.

The bench takes the reduced parameters under ``DMA_REDUCED``. Its memory then
has 2^ADDR_W bytes (16 KiB), sources in the lower half and the channel's
region above, rows of at most 256 bytes, and no wrap windows, so the long
row of test=stalls is cut to 256 bytes there (128 words against a buffer
of 10). With one channel the priority run has no low-priority channel, so it
checks only that the channel ends with the right image and checksum.

Size
----

Synthesis in the stock flow (Yosys with the slang frontend, ``ABC_AREA``)
gives the figures below. The full configuration is close to the planned
25,000 cells without the buffers that ABC adds. The reduced configuration
is 19% over the planned 3,000 cells (11% without ABC's buffers). The kit has
no flip-flop with an enable, so every register that holds its value costs a
multiplexer beside the flop, and the 639 flops with their multiplexers are
about a third of the cells. The channel table is about 170 of them. The rest
belongs to units that the reduced configuration keeps: both SRAM interfaces,
the data buffer and its queues, the register port with its 32-bit read data,
the alignment path and a checksum of two bytes a cycle.

============ ====== ========= ============== =============== =================
Variant      Cells  ABC bufs  Flip-flops     Cell area, um2  SRAM area, um2
============ ====== ========= ============== =============== =================
full         27,499 2,486     3,949          401,054         172,854 (2)
reduced      3,565  243       639            57,064          130,163 (2)
============ ====== ========= ============== =============== =================

Both rows are from the same RTL, with the data buffer sized as above.
With the constraints of the second start, synthesis gives 27,501 and 3,567
cells. The stub buffers are added after synthesis, 184 on the full block
and 132 on the reduced one. In
the full configuration one 256x64 macro replaced four 1024x16 ones, which
took 318,695 um2. In the reduced one a 64x64 macro replaced a 1024x16 one,
and the buffer's narrower pointers, the dropped count of claimed words and
the shorter read counters outweigh the added reset synchronizer (3,792
cells and 679 flops before).

Flow settings
-------------

The floorplan sizes the core from the synthesized area, SRAMs included, as
sign-off counts utilization. The full block is 573,908 um2 after synthesis,
401,054 um2 of it in standard cells. The clock trees, port buffers and
repairs add about 23% to the cells, most of it in the tree's 950 or so
sg13g2_buf_16 (43,000 um2) and the hold repair's delay cells. At
CORE_UTILIZATION = 58 the block read 67.7% after the tree step, so the full
configuration runs at 55, whose core of 1,038,133 um2 gives (172,854 + 1.23
x 401,054) / 1,038,133 = 64.2%, within the aimed 63 to 67%. Sign-off
read 64.6% on the start (``runs/dma-start.md``). The SRAMs stand along the
top edge of the core while they fit across it with their halos, and the
others along the bottom edge (the data buffer at the top and the
descriptor memory at the bottom in both configurations), turned so that
their pins, which are all on one edge, face the logic, with a 40 um halo
as channel to the core edge and between macros. A Metal5 macro grid joins their Metal4 supply pins to the core
grid.

The SRAMs block Metal1 to Metal4, and Metal5, the top routing layer, runs
across them, so a net cannot cross a macro upright. The full block keeps
its pins off the die edge across each SRAM and its halo
(``io_regions.tcl``), since the incremental global route after repair could
not reach data-port pins placed across the data buffer (GRT-0116). It also
has routing tracks on the cells' grid and global-route adjustments of 0.65
on Metal2, 0.5 on Metal3 and 0.15 above. The reduced block keeps the
settings of its records without these three. In both configurations the
repair on global-route parasitics and the antenna repair after it are each
followed by a full global route instead of the stock incremental one
(``grt_repair.tcl``), because the incremental route has no rip-up
iterations and stopped on an overflow (GRT-0116) that a full route of the
same placement cleared. The reduced block skips the stock antenna repair
after detailed routing (``SKIP_ANTENNA_REPAIR_POST_DRT``), which stopped
there with GRT-0183 in the incremental route of its diodes, so two of its
input-port nets are left over the Metal3 antenna ratio.

Every 64-bit macro of the kit is 784.48 um wide, and the macro placer needs
it and a 40 um halo on each side inside the core, 864.5 um in all. The full
core, 1,019 um a side, leaves room for that. The reduced block cannot be
sized for 65%, since its core would then be far narrower. Its 187,227 um2 after
synthesis at CORE_UTILIZATION = 24 give a square core of 883 um, and the
block reads 26.3% at sign-off.

The reduced configuration runs at a fixed period of 4,000 ps
(``make dma-reduced``), as the reduced tile does, so that its records stay
comparable. Its first limit is the two-cycle read of the descriptor memory,
7.6 ns from the clock to a capturing register at the slow corner without
wires, so the routed block starts with a small setup miss at the slow
corner. After extraction the 16 read-data registers of the descriptor
memory are the only failing endpoints, while the data buffer's read path,
with 5.5 ns from the clock to A_DOUT on the 64x64 macro, has 1.9 ns of slack
(``runs/dma-reduced.md``).

SRAM pin stubs
--------------

Every loaded SRAM signal pin, input or output, connects to the logic
through one buffer of its own, placed at the edge of the macro's 40 um
halo and fixed before global placement (``stubs.tcl``, run after macro
placement). Clock pins and pins tied to a constant get none. The net
between the pin and the buffer (the stub) is the only dont-touch net that
the flow leaves on an SRAM, so the net beyond the buffer is an ordinary
net that repair and the ECO tool may buffer, delay and size. The stub
buffer has a pin on a dont-touch net, so the ECO tool leaves it as it is,
and its size is set when it is inserted:

============== ================ ==================================================
Pin            Buffer           Reason
============== ================ ==================================================
Input          sg13g2_buf_1     Drives only the stub and the pin.
Output         sg13g2_buf_4     Drives the read data into the logic, which repair
                                may buffer further.
============== ================ ==================================================

The buffers of one macro stand in the first row outside the halo, in pin
order below each pin, and spill into the next rows out where the pins are
closer than a buffer's width (the address pins, 0.51 um apart). Every
routed stub must be at most 48 fF at the slow corner, 75% of the read-data
limit. A stub at the halo edge is about 10 fF.

The full block has 104 loaded input pins and 80 output pins, so 184
buffers (1,916 um2), and the reduced block 132 (1,539 um2). The buffers
are part of the block and count in its area and utilization.

Stub check
~~~~~~~~~~

``scripts/stub_caps.sh`` checks a routed database against the slow
corner's SPEF and the kit's slow Liberty, and ``make dma-stubs`` runs
it on the start with sign-off's extraction. It lists every SRAM signal pin
with its net, its stub buffer and the stub's wire, pin and total
capacitance. Clock and supply pins are left out, as are unconnected pins,
outputs without a load and inputs tied to a constant (a tie cell or a
supply net). The check fails on a loaded pin unless all of these hold:

=================== ========================================================
Part                Rule
=================== ========================================================
Buffer              An ``sg13g2_buf_*`` instance named ``sram_stub_*`` drives
                    the SRAM input, or takes the SRAM output.
Net                 Named ``sram_stub_net_*``, dont-touch, with the SRAM pin
                    and the buffer pin and no other.
Parasitics          The net is in the SPEF.
Capacitance         At most 48 fF of wire and pin capacitance at the slow
                    corner, 75% of the read-data limit.
=================== ========================================================

It also fails on a stub net that is on no loaded SRAM signal pin, and on a
database without an SRAM. The first start has no stub, and the check fails
on it with 184 loaded pins without a stub buffer, of up to 122.0 fF
(A_DOUT[59] of the data buffer, as sign-off reads it), from its frozen
database and the slow SPEF of ``make dma-start``.

SRAM read-data limit
--------------------

The kit's SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 in a
library whose capacitive_load_unit is 1 pF. Read in its unit the limit is
below any load, while the pin's own load table ends at 0.064 pF, so the
figure is taken as a unit error and the pins are held to 0.064 pF. OpenSTA
keeps the tighter of a Liberty and an SDC limit, so the figure cannot be
given to it without a changed copy of the Liberty file, which the project
does not make. The three tools therefore treat the pins as follows:

=================== ========================================================
Tool                Treatment
=================== ========================================================
Stock flow          The output nets of every SRAM are dont-touch from the
                    floorplan on (``floorplan_post.tcl``), and from macro
                    placement on only their stubs (``stubs.tcl``), so repair
                    leaves them alone. Without that, global placement stops
                    on RSZ-0169.
Constraints         ``set_max_capacitance 0.064`` on the output pins of
                    every SRAM.
Sign-off            The pins are listed under ``[[timing.macro_pin]]`` with
                    the reason, and held to the constraints' figure.
ECO export          The block configuration (``tests/cases/dma/eco/dma.tcl``)
                    gives A_DOUT of every RM_IHPSG13 macro 64 fF
                    (``macro_pin_cap``), which the export writes in place
                    of OpenSTA's 0 fF. The pins are on dont-touch stubs, so
                    the engine can only list a miss on them.
=================== ========================================================

Hold area
---------

Hold delay on this kit comes in whole cells. The delays below are read from
the kit's fast-corner Liberty (1.32 V, -40 C) at an input slew of 0.097 ns
and a load of 5 fF, as the mean of rise and fall.

==================== ========== ========== ============ ===================
Cell                 Area, um2  Delay, ps  ps per um2   Slow-corner delay
==================== ========== ========== ============ ===================
sg13g2_buf_1         7.26       68         9.3          134 ps
sg13g2_buf_2         9.07       74         8.1          139 ps
sg13g2_dlygate4sd1_1 14.52      120        8.3          255 ps
sg13g2_dlygate4sd2_1 14.52      161        11.1         337 ps
sg13g2_dlygate4sd3_1 16.33      287        17.6         621 ps
==================== ========== ========== ============ ===================

The allowance is 3% of the estimated standard-cell area, 0.03 x 401,054 =
12,032 um2 on the full block and 1,712 um2 on the reduced one. The hold
misses that the ECO tool must clear come from the crossings, which see the
insertion difference of the two trees. On the full netlist synthesized before the
data buffer was sized (not counted again since) 368
endpoints on the system clock have a hold path from the bus clock, and 51
endpoints on the bus clock one from the system clock. They start at about 95
registers of the register port (start toggles, descriptor numbers,
priorities, the descriptor request), and a start toggle alone reaches 43
endpoints through its compare.

An endpoint that misses by d needs ceil((d + 20 ps) / 287 ps) sd3 cells at
the endpoint. With one sd3 each (d up to 267 ps), all 368 endpoints take
368 x 16.33 = 6,009 um2, half the allowance. The same delay put once on the
output of each of the 95 launching registers takes 95 x 16.33 = 1,551 um2
(13% of the allowance), and two cells each (d up to 554 ps) 3,103 um2. The
delay of a launching register's output adds to its setup path, which has a
full system period. So a fast-corner insertion difference of up to about
0.5 ns fits with room left for setup and electrical edits. A larger one, or
hold misses that the stock flow leaves at the SRAM inputs (their hold time
is 0.31 to 0.64 ns at the fast corner), must be checked against this budget
at the start.

On the second start every hold miss is at an SRAM input behind its stub
buffer: 18 endpoints at the fast corner (worst -105.6 ps) and 17 at the
slow one (worst -187.0 ps). By the count above, one sd3 cell each covers a
miss of up to 267 ps, so 18 x 16.33 = 294 um2, 2.4% of the allowance. The
first tool run on that start (``runs/dma-start2.md``) cleared them with 24
cells before the stub buffers, 15 sg13g2_dlygate4sd2_1, 8 sg13g2_buf_1 and
1 sg13g2_dlygate4sd3_1, for 292.2 um2, and the crossings needed none.

What was run
------------

Synthesis of both configurations (flow stage ``synth``), sign-off's design
and bench checks on all three configurations and both scripts above were
made on the RTL with every fix of the review in it. The reduced
configuration went through the stock flow to a routed database and was
judged by sign-off on timing, placement and routing (``runs/dma-reduced.md``).
The constraints take the period in DMA_PERIOD (ps) and default to 10 ns,
which on the synthesized full netlist at the slow corner, without wires,
leaves 2.3 ns of slack on the worst data path (the checksum's loop) and
12.1 ns on the descriptor memory's two-cycle read. The full configuration's
period was found by running candidates side by side through the stock flow
and timing them on sign-off's extraction (``runs/dma-period-search.md``):
7,500 ps is the shortest whose slow-corner WNS is 5 to 10% of the period
(-586.7 ps, 7.8%), and no failing endpoint there has a worst path that
starts at an SRAM (``runs/dma-start.md``).

That first start left read-data pins above their limit and hold and slew
misses on SRAM inputs that no tool could reach, so the block was frozen a
second time with the SRAM pin stubs, the absolute outside delays and the
bus clock's lag at each corner, at the same period and settings. Its
slow-corner WNS is -742.2 ps (9.9%), so the period stands
(``runs/dma-start2.md``). The RTL of the mended resets (Resets) and of the
descriptor access that goes to the memory on the edge that sees its toggle
(Memory map, Clocks) was searched again at 7,000, 7,250 and 7,500 ps with
the full routes after repair (``runs/window-starts.md``). 7,500 ps was
again the shortest candidate in the window, at -604.2 ps (8.1%), against
14.7% at 7,000 ps and 14.8% at 7,250 ps. The RTL in which the engine sees
the memory port's inputs through the gate on sys_rst_n (Resets) went
through the stock flow at 7,500 ps, where its slow-corner WNS is -886.8 ps
(11.8%), outside the window, and at 7,750 ps, where it is -410.0 ps (5.3%)
(``runs/reset-drop.md``). 7,750 ps is thus the recorded period, and no
failing endpoint there starts at an SRAM. That start is frozen in
``tests/cases/dma/manifest.txt``, with its figures in
``tests/cases/dma/start_figures.txt``. The reduced configuration takes the
same four changes. With the constraints
of the first start it read -0.148 ns on the descriptor memory's read data
without stubs and -0.242 ns with them (16 endpoints in both), the 0.094 ns
of the sg13g2_buf_4 stub buffer. With the absolute outside delays its
worst paths start at the memory port's inputs (-0.795 ns, 193 endpoints
at the slow corner).
