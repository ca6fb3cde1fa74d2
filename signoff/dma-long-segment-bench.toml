include = "signoff/dma.limits.toml"
design = "tests/cases/dma/design-long-segment.json"
cells = 3000

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"
model = ["tests/cases/dma/model/RM_IHPSG13_1P_1024x16_c2_bm_bist.sv", "tests/cases/dma/model/dma_sram_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tests/cases/dma/model/RM_IHPSG13_1P_512x64_c2_bm_bist.sv", "tests/cases/dma/model/dma_sram_model.sv"]
