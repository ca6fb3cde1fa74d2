include = "signoff/tile.limits.toml"
design = "tests/cases/tile_drop/design.json"
cells = 45000

[[macro]]
name = "fakeram7_256x32"
model = ["tests/cases/tile/model/fakeram7_256x32.sv"]
