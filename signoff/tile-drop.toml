include = "signoff/tile.limits.toml"
design = "tests/cases/tile_drop/design.json"
cells = 45000

[vars]
run = "build/tile/drop"
period = "830"

[files]
synth = "$run/results/asap7/tile/base/1_2_yosys.v"
odb = "$run/results/asap7/tile/base/6_final.odb"
gds = "$run/results/asap7/tile/base/6_final.gds"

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
