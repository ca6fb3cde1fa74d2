# Full tile: the frozen start at 875 ps

The full tile was frozen at 875 ps, the candidate whose routed slow-corner
WNS in the main mode is 8.6% of its period on sign-off's extraction
(`runs/tile-period-search.md`). `tests/cases/tile/manifest.txt` holds the
digests of its RTL, constraints, flow settings and start database, and
`make tile-full` checks them.

## Start

Figures from `make tile-start` (`scripts/start_figures.sh build/tile/full
875 build/tile/start`): sign-off's timing and placement checks, the
per-scenario report on sign-off's extraction, and
`scripts/block_figures.tcl`. Slacks in ps.

| Scenario | Setup WNS | Setup TNS | Setup misses | Hold WNS | Hold TNS | Hold misses |
|---|---|---|---|---|---|---|
| func, slow | -74.9 | -5672.8 | 204 | 0 | 0 | 0 |
| func, fast | 0 | 0 | 0 | 0 | 0 | 0 |
| lowspeed, slow | 0 | 0 | 0 | -248.8 | -7974.7 | 56 |
| lowspeed, fast | 0 | 0 | 0 | -133.5 | -3956.2 | 56 |

| Figure | Value |
|---|---|
| slew, capacitance, fanout violations | 0, 0, 0 in every scenario |
| standard cells, SRAMs (sign-off's placed_cells) | 36,628, 12 |
| standard-cell area | 4,430.25 um2 |
| Vt mix by area (LVT, RVT, SLVT) | 32.8%, 34.4%, 32.7% (8,314, 15,786 and 12,528 cells) |
| utilization (sign-off) | 59.8% |
| clock latency, skew (sign-off) | 423 ps, 54 ps |

```
check sdc pass
check electrical pass
check placement pass
item slack/setup/func/SS fail: -0.074903 ns (at least 0), core.step_beat[0][4]$_DFF_P_/Q to core.product[0][190]$_DFF_P_/D; 204 of 2940 endpoints miss, by 5.673 ns in all
item slack/hold/lowspeed/FF fail: -0.13354 ns (at least 0), request_fifo.write_gray[1]$_DFFE_PN0P_/QN to request_fifo.write_gray_meta[1]$_DFF_PN0_/D; 56 of 2940 endpoints miss, by 3.956 ns in all
item clocks/slew/func/TT fail: 154.4 ps (at most 60), request_fifo.storage[5][35]$_DFFE_PP_/CLK; 1 of 2440 pins over
```

As at the 870 ps candidate, the stock tree leaves one request-FIFO storage
clock pin over sign-off's 60 ps clock slew limit at the typical corner
(154.4 ps), so `clocks` fails at the start. Clock nets are dont-touch for
the tool. The 56 low-speed hold misses are the bus-to-core crossings and
the request FIFO's read-data bits. In the low-speed mode the core's
registers are clocked through the clock mux, on average 99 ps (fast
corner) and 220 ps (slow corner) after the bus registers (sign-off's mean
clock arrivals of core_bclk and bclk).

![frozen start at 875 ps](pictures/tile-start-875.png)
