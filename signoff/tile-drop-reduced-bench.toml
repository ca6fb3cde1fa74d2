include = "signoff/tile.limits.toml"
design = "tests/cases/tile_drop/design-reduced.json"
cells = 3000

[[macro]]
name = "fakeram7_256x32"
model = ["tests/cases/tile/model/fakeram7_256x32.sv"]
