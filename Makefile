# builds, tests and the full-size runs; build/ may be a link to a cache folder
CORES ?= $(shell nproc)
BUILD := build
ENGINE_BUILD := $(BUILD)/engine
TILE_PERIOD ?= $(shell cat tests/cases/tile/period.txt 2>/dev/null)
TILE_PERIODS ?= 650 700 750

.PHONY: all engine test test-unit test-tcl tile-reduced tile-reduced-eco tile-periods tile-full \
        tile-baseline tile-eco tile-judge results clean

all: engine

# engine
engine:
	cmake -S . -B $(ENGINE_BUILD) -DCMAKE_BUILD_TYPE=Release
	cmake --build $(ENGINE_BUILD) -j $(CORES)

test-unit: engine
	ctest --test-dir $(ENGINE_BUILD) --output-on-failure -j 4

test-tcl: engine
	tests/tcl/run_all.sh $(ENGINE_BUILD)/eco-engine

test: test-unit test-tcl

# reduced tile, as in CI
tile-reduced:
	scripts/flow.sh $(BUILD)/tile/reduced tests/cases/tile/flow/config.mk $(CORES) TILE_VARIANT=reduced TILE_CORE_PERIOD=$(TILE_PERIOD)

tile-reduced-eco: engine tile-reduced
	scripts/eco_tile.sh reduced $(BUILD)/tile/reduced $(BUILD)/eco/reduced 1

# full-size tile: candidate periods side by side, then the frozen start
tile-periods:
	scripts/period_search.sh $(BUILD)/tile/periods "$(TILE_PERIODS)" $(CORES)

tile-full:
	scripts/flow.sh $(BUILD)/tile/full tests/cases/tile/flow/config.mk $(CORES) TILE_VARIANT=full TILE_CORE_PERIOD=$(TILE_PERIOD)
	scripts/freeze_check.sh tests/cases/tile/manifest.txt $(BUILD)/tile/full

tile-baseline: engine tile-full
	scripts/eco_tile.sh full $(BUILD)/tile/full $(BUILD)/eco/baseline 0

tile-eco: engine tile-full
	scripts/eco_tile.sh full $(BUILD)/tile/full $(BUILD)/eco/full 4

tile-judge:
	scripts/judge.sh $(BUILD)/eco/full

# every result from committed files
results: tile-reduced-eco tile-periods tile-full tile-baseline tile-eco tile-judge

clean:
	rm -rf $(BUILD)/*
