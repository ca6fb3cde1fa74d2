include = "signoff/tile.limits.toml"
design = "tests/cases/tile_drop/design.json"
cells = 45000

[vars]
flow = "build/tile/drop"
eco = "build/eco/drop"
period = "830"
layout = "build/eco/drop/final.odb"

[files]
synth = "$flow/results/asap7/tile/base/1_2_yosys.v"
odb = "$layout"

[frozen]
start = "$flow/results/asap7/tile/base/6_final.odb"
keep = ["logic", "ports", "pins", "outline", "clock_tree"]

[[macro]]
name = "fakeram7_256x32"
model = ["tests/cases/tile/model/fakeram7_256x32.sv"]

[[mode]]
name = "func"
sdc = ["tests/cases/tile/sdc/tile.sdc"]
vars = { TILE_MODE = "func", TILE_CORE_PERIOD = "$period" }

[[mode]]
name = "lowspeed"
sdc = ["tests/cases/tile/sdc/tile.sdc"]
vars = { TILE_MODE = "lowspeed", TILE_CORE_PERIOD = "$period" }
