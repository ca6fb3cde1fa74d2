# DMA engine, second start

The second start of the DMA engine differs from the first
(`runs/dma-start.md`) by the three changes of `doc/dma.rst`: a stub
buffer on every loaded SRAM pin, the outside delays held at 2.5 ns and 5 ns
at every period, and the bus clock's lag at each corner. The period
(7,500 ps) and every other setting are the first start's.

## Tool fixed before the start is built

The tool that the first run on this start uses is that of 242d47e, fixed before
the start was built. Its files, as git trees of that commit:

| Path | Tree |
|---|---|
| `src` | 27017c7de948d81d29382b14dbb339c3cacc9791 |
| `tcl` | 6b6322f039d9bb04d2d5d51852198f594f161f45 |
| `kits` | 5c6a68ae64f523730f0557601ac5f76941ab3232 |
| `CMakeLists.txt` | 0a5a420a24425f7fa1973bad364408133b0830a6 |

It carries the round record's reach lines (`runs/dma-noise.md`) and the
corner variables of the export (ECO_CORNER, ECO_ROLE). The first tool run
on this start is the figure of record for every bar. A tool change after
it is a new attempt, recorded as such.
