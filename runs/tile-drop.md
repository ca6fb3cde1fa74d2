# Netlist drop of the compute tile

The drop is the tile with the rounding and saturating result stage of
doc/tile.rst, section Drop configuration, built by the stock flow at the
tile's recorded period (870 ps) and flow settings
(`tests/cases/tile_drop/flow/config.mk`). The 870 ps tile stays as it is.

## Tool fixed before the start is built

The tool that the drop's first run uses is that of f9a06bd, fixed before the
drop's start was built. Its files, as git trees of that commit:

| Path | Tree |
|---|---|
| `src` | e6ca3dcd302771f84b808f13738a3c55e6fdd66b |
| `tcl` | 0bf895427af9de64c1258dc07166d3df3d2f769b |
| `kits` | ad6cac97ef29bc8b823abf4561257c24effa0ccb |
| `CMakeLists.txt` | 0a5a420a24425f7fa1973bad364408133b0830a6 |

The kits route with `reroute_keep dont_touch` and the access check before
the reroute. The first tool run on the drop is the figure of record for
every bar; a tool change after it is a new attempt, recorded as such.
