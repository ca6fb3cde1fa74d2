include = "signoff/dma.limits.toml"
design = "tests/cases/dma/design.json"
cells = 25000

[vars]
run = "build/dma/full"
period = "7750"

[files]
synth = "$run/results/ihp-sg13g2/dma/base/1_2_yosys.v"
odb = "$run/results/ihp-sg13g2/dma/base/6_final.odb"
gds = "$run/results/ihp-sg13g2/dma/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"
model = ["tests/cases/dma/model/RM_IHPSG13_1P_1024x16_c2_bm_bist.sv", "tests/cases/dma/model/dma_sram_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tests/cases/dma/model/RM_IHPSG13_1P_256x64_c2_bm_bist.sv", "tests/cases/dma/model/dma_sram_model.sv"]

[[mode]]
name = "func"
sdc = ["tests/cases/dma/sdc/dma.sdc"]
vars = { DMA_PERIOD = "$period" }

[[timing.macro_pin]]
name = ["engine.descriptors.macro[0].narrow.sram/A_DOUT[*]", "engine.buffer.ram.macro[0].depth256.sram/A_DOUT[*]"]
reason = "the kit's Liberty gives A_DOUT a max_capacitance of 6.4e-14 in a library whose unit is the picofarad, against a load table that ends at 0.064 pF; the constraints hold these pins to 0.064 pF"
