# builds, tests and the full-size runs; build/ may be a link to a cache folder
CORES ?= $(shell nproc)
BUILD := build
ENGINE_BUILD := $(BUILD)/engine
TILE_PERIOD ?= $(shell cat tests/cases/tile/period.txt)
# the drop's own core period, from its period search
DROP_PERIOD ?= $(shell cat tests/cases/tile_drop/period.txt)
DROP_PERIODS ?= 825 830 835 840 855
# the reduced tile keeps the period that its records were made at
REDUCED_PERIOD := 700
TILE_PERIODS ?= 870 875 880 885
TILE_ECO_ROUNDS ?= 4
# rounds of the release run, as the README's figures used
RELEASE_ROUNDS ?= 2
REDUCED := $(BUILD)/tile/reduced
FULL := $(BUILD)/tile/full
DROP := $(BUILD)/tile/drop
DMA_REDUCED := $(BUILD)/dma/reduced
# the reduced DMA engine keeps the period that its records were made at
DMA_REDUCED_PERIOD := 4000
DMA_FULL_PERIOD ?= $(shell cat tests/cases/dma/period.txt)
DMA_PERIODS ?= 7500 7750
DMA_FULL := $(BUILD)/dma/full
DMA_FILES = tests/cases/dma/rtl/*.sv tests/cases/dma/sdc/dma.sdc tests/cases/dma/flow/*
DROP_FILES = tests/cases/tile/rtl/*.sv tests/cases/tile_drop/rtl/*.sv tests/cases/tile/sdc/tile.sdc \
             tests/cases/tile/flow/* tests/cases/tile_drop/flow/*

.PHONY: all engine test test-unit test-tcl ci faults tile-reduced tile-reduced-eco tile-reduced-judge tile-reduced-bench \
        tile-periods tile-full tile-freeze tile-start tile-baseline tile-eco tile-judge results release release-replay clean \
        tile-drop-periods tile-drop tile-drop-freeze tile-drop-start tile-drop-baseline tile-drop-eco tile-drop-judge \
        dma-reduced dma-reduced-bench dma-reduced-judge dma-reduced-eco dma-reduced-eco-judge \
        dma-tb dma-early-read dma-reset-faults \
        dma-periods dma-full dma-freeze dma-start dma-baseline dma-eco dma-judge dma-stubs tool-record

all: engine

# engine
engine:
	cmake -S . -B $(ENGINE_BUILD) -DCMAKE_BUILD_TYPE=Release
	cmake --build $(ENGINE_BUILD) -j $(CORES)

test-unit: engine
	ctest --test-dir $(ENGINE_BUILD) --output-on-failure -j 4

test-tcl: engine
	ECO_ENGINE=$(abspath $(ENGINE_BUILD)/eco-engine) tests/tcl/all.sh

test: test-unit test-tcl

# reduced tile, as in CI
tile-reduced:
	scripts/flow.sh $(REDUCED) tests/cases/tile/flow/config.mk $(CORES) TILE_VARIANT=reduced TILE_CORE_PERIOD=$(REDUCED_PERIOD)

tile-reduced-eco: engine tile-reduced
	TILE_PERIOD=$(REDUCED_PERIOD) scripts/eco_tile.sh $(REDUCED) $(BUILD)/eco/reduced 1 $(CORES)

tile-reduced-judge: tile-reduced-eco
	TILE_PERIOD=$(REDUCED_PERIOD) scripts/judge.sh signoff/tile-reduced-eco.toml $(BUILD)/eco/reduced $(CORES) round-1/eco.odb

# sign-off's bench on the reduced configuration, a design of its own
tile-reduced-bench:
	signoff run signoff/tile-reduced-bench.toml --only design,bench -j 2 --out $(BUILD)/signoff-reduced-bench > $(BUILD)/signoff-reduced-bench.log 2>&1 || true
	python3 -c "import json,sys; checks=json.load(open(sys.argv[1]))['checks']; bad=[n for n in ('design','bench') if checks.get(n,{}).get('status')!='pass']; print('reduced bench:', 'pass' if not bad else 'FAIL ' + ' '.join(bad)); sys.exit(1 if bad else 0)" $(BUILD)/signoff-reduced-bench/report.json

faults: engine tile-reduced-eco
	scripts/faults.py run --export $(BUILD)/eco/reduced/round-1/export --tile-run $(REDUCED) --cores $(CORES)

# the Tcl tests and the benches, which read only the RTL, run beside the
# reduced tile's flow, and the judgement beside the planted faults
ci: test-unit
	{ ECO_TEST_JOBS=6 $(MAKE) test-tcl > $(BUILD)/test-tcl.log 2>&1; echo $$? > $(BUILD)/test-tcl.status; } & \
	{ $(MAKE) tile-reduced-bench dma-reduced-bench > $(BUILD)/bench.log 2>&1; echo $$? > $(BUILD)/bench.status; } & \
	{ $(MAKE) -k dma-tb > $(BUILD)/dma-tb.log 2>&1; echo $$? > $(BUILD)/dma-tb.status; } & \
	{ $(MAKE) dma-reduced CORES=4 > $(BUILD)/dma-reduced.log 2>&1; echo $$? > $(BUILD)/dma-reduced.status; } & \
	$(MAKE) tile-reduced CORES=$(CORES); flow=$$?; wait; \
	cat $(BUILD)/test-tcl.log | grep -E "^(PASS|FAIL|ok:)|passed, .* failed"; \
	grep "^reduced bench:\|^reduced dma bench:" $(BUILD)/bench.log || echo "reduced bench: no result"; \
	grep "^early_read:\|^reset_faults:\|^desc_latency:\|^reset_drop:\|^dma_reset_skew:\|^tile_reset_skew:\|^tile_drop_reset_skew:" $(BUILD)/dma-tb.log || echo "dma bench runs: no result"; \
	[ "$$(cat $(BUILD)/dma-reduced.status)" = 0 ] || { tail -20 $(BUILD)/dma-reduced.log; echo "reduced DMA flow failed"; }; \
	[ $$flow -eq 0 ] && [ "$$(cat $(BUILD)/test-tcl.status)" = 0 ] && [ "$$(cat $(BUILD)/bench.status)" = 0 ] && \
	  [ "$$(cat $(BUILD)/dma-tb.status)" = 0 ] && [ "$$(cat $(BUILD)/dma-reduced.status)" = 0 ]
	$(MAKE) -j 3 tile-reduced-judge faults dma-reduced-eco-judge CORES=$(CORES)

# full-size tile: candidate periods side by side, then the frozen start
tile-periods:
	scripts/period_search.sh $(BUILD)/tile/periods "$(TILE_PERIODS)" $(CORES)

tile-full:
	scripts/flow.sh $(FULL) tests/cases/tile/flow/config.mk $(CORES) TILE_VARIANT=full TILE_CORE_PERIOD=$(TILE_PERIOD)
	scripts/manifest.sh check tests/cases/tile/manifest.txt $(FULL)

tile-freeze:
	scripts/flow.sh $(FULL) tests/cases/tile/flow/config.mk $(CORES) TILE_VARIANT=full TILE_CORE_PERIOD=$(TILE_PERIOD)
	scripts/manifest.sh write tests/cases/tile/manifest.txt $(FULL)

tile-start: tile-full
	scripts/start_figures.sh $(FULL) $(TILE_PERIOD) $(BUILD)/tile/start $(CORES)
tile-baseline: engine tile-full
	scripts/eco_tile.sh $(FULL) $(BUILD)/eco/baseline 0 $(CORES)

tile-eco: engine tile-full
	scripts/eco_tile.sh $(FULL) $(BUILD)/eco/full $(TILE_ECO_ROUNDS) $(CORES)

tile-judge: tile-eco tile-baseline
	scripts/judge.sh signoff/tile-eco.toml $(BUILD)/eco/baseline $(CORES) baseline/eco.odb
	scripts/judge.sh signoff/tile-eco.toml $(BUILD)/eco/full $(CORES)
	scripts/clock_wires.sh $(FULL)/results/asap7/tile/base/6_final.odb $(BUILD)/eco/full/final.odb $(BUILD)/eco/full/clock-wires $(BUILD)/eco/full/round-1/export/design.txt

# the tile's netlist drop, at its own period (the shortest candidate of its period search
# inside the 5 to 10% window) and the tile's settings; its manifest is written once, when
# the start is frozen (tile-drop-freeze)
tile-drop-periods:
	scripts/period_search.sh $(BUILD)/tile/drop-periods "$(DROP_PERIODS)" $(CORES) tile_drop

tile-drop:
	scripts/flow.sh $(DROP) tests/cases/tile_drop/flow/config.mk $(CORES) TILE_VARIANT=full TILE_CORE_PERIOD=$(DROP_PERIOD)
	scripts/manifest.sh check tests/cases/tile_drop/manifest.txt $(DROP) $(DROP_FILES)

tile-drop-freeze:
	scripts/flow.sh $(DROP) tests/cases/tile_drop/flow/config.mk $(CORES) TILE_VARIANT=full TILE_CORE_PERIOD=$(DROP_PERIOD)
	MANIFEST_TITLE="the compute tile's netlist drop" scripts/manifest.sh write tests/cases/tile_drop/manifest.txt $(DROP) $(DROP_FILES)

tile-drop-start: tile-drop
	START_CONFIG=signoff/tile-drop.toml scripts/start_figures.sh $(DROP) $(DROP_PERIOD) $(BUILD)/tile/drop-start $(CORES)

tile-drop-baseline: engine tile-drop
	TILE_PERIOD=$(DROP_PERIOD) scripts/eco_tile.sh $(DROP) $(BUILD)/eco/drop-baseline 0 $(CORES)

tile-drop-eco: engine tile-drop
	TILE_PERIOD=$(DROP_PERIOD) scripts/eco_tile.sh $(DROP) $(BUILD)/eco/drop $(TILE_ECO_ROUNDS) $(CORES)

tile-drop-judge: tile-drop-eco tile-drop-baseline
	TILE_PERIOD=$(DROP_PERIOD) TILE_FLOW=$(DROP) scripts/judge.sh signoff/tile-drop-eco.toml $(BUILD)/eco/drop-baseline $(CORES) baseline/eco.odb
	TILE_PERIOD=$(DROP_PERIOD) TILE_FLOW=$(DROP) scripts/judge.sh signoff/tile-drop-eco.toml $(BUILD)/eco/drop $(CORES)
	scripts/clock_wires.sh $(DROP)/results/asap7/tile/base/6_final.odb $(BUILD)/eco/drop/final.odb $(BUILD)/eco/drop/clock-wires $(BUILD)/eco/drop/round-1/export/design.txt

# reduced DMA engine
# The stock antenna repair after detailed routing stops there with GRT-0183 (heap underflow in
# the incremental route of the diodes it inserts, on mem_rsp_data[11]), so the reduced block
# skips it; the repair with full routes in grt_repair.tcl still runs (README, known issues)
dma-reduced:
	scripts/flow.sh $(DMA_REDUCED) tests/cases/dma/flow/config.mk $(CORES) DMA_VARIANT=reduced DMA_PERIOD=$(DMA_REDUCED_PERIOD) \
	    SKIP_ANTENNA_REPAIR_POST_DRT=1

dma-reduced-bench:
	signoff run signoff/dma-reduced-bench.toml --only design,bench -j 2 --out $(BUILD)/signoff-dma-reduced-bench > $(BUILD)/signoff-dma-reduced-bench.log 2>&1 || true
	python3 -c "import json,sys; checks=json.load(open(sys.argv[1]))['checks']; bad=[n for n in ('design','bench') if checks.get(n,{}).get('status')!='pass']; print('reduced dma bench:', 'pass' if not bad else 'FAIL ' + ' '.join(bad)); sys.exit(1 if bad else 0)" $(BUILD)/signoff-dma-reduced-bench/report.json

# the routed block's timing, placement and routing, in sign-off's own session
dma-reduced-judge: dma-reduced
	signoff run signoff/dma-reduced.toml --only timing,placement,routing -j $(CORES) -D run=$(abspath $(DMA_REDUCED)) --out $(BUILD)/signoff-dma-reduced > $(BUILD)/signoff-dma-reduced.log 2>&1 || true
	tail -n 30 $(BUILD)/signoff-dma-reduced.log

# benches outside sign-off: the DMA engine's on changed copies of the SRAM port, with the
# reset-tree faults, on a descriptor read's latency and on a system reset that shuts a memory
# handshake, and gate netlists of both blocks
# under reset skew
dma-tb: dma-early-read dma-reset-faults dma-desc-latency dma-reset-drop dma-reset-skew tile-reset-skew tile-drop-reset-skew

dma-early-read:
	tests/cases/dma/tb/early_read.sh $(BUILD)/dma-tb/early_read

dma-reset-faults:
	tests/cases/dma/tb/reset_faults.sh $(BUILD)/dma-tb/reset_faults

.PHONY: dma-desc-latency dma-reset-drop dma-reset-skew tile-reset-skew tile-drop-reset-skew

# a descriptor read of an idle engine, with the bus clock rising with the system clock
dma-desc-latency:
	tests/cases/dma/tb/desc_latency.sh $(BUILD)/dma-tb/desc_latency

# a system reset whose pin falls just after the edge that presents a write or a read response
dma-reset-drop:
	tests/cases/dma/tb/reset_drop.sh $(BUILD)/dma-tb/reset_drop

# gate netlists with a random delay on every instance, a reset of one domain swept across the other's edge
dma-reset-skew:
	tests/cases/dma/tb/reset_skew.sh $(BUILD)/dma-tb/reset_skew

tile-reset-skew:
	tests/cases/tile/tb/reset_skew.sh $(BUILD)/tile-tb/reset_skew

tile-drop-reset-skew:
	tests/cases/tile/tb/reset_skew.sh $(BUILD)/tile-tb/drop_reset_skew tests/cases/tile/rtl tests/cases/tile_drop/rtl/tile_core.sv

# one round of the tool on the reduced DMA engine, and its judgement, as in CI; the
# judgement also requires the electrical check and the tool's own slew and capacitance limits
dma-reduced-eco: engine dma-reduced
	DMA_PERIOD=$(DMA_REDUCED_PERIOD) scripts/eco_dma.sh $(DMA_REDUCED) $(BUILD)/eco/dma-reduced 1 $(CORES)

dma-reduced-eco-judge: dma-reduced-eco
	JUDGE_BLOCK=dma JUDGE_ELECTRICAL=1 DMA_PERIOD=$(DMA_REDUCED_PERIOD) TILE_FLOW=$(abspath $(DMA_REDUCED)) scripts/judge.sh signoff/dma-reduced-eco.toml $(BUILD)/eco/dma-reduced $(CORES) round-1/eco.odb

# full-size DMA engine: candidate periods side by side, then the frozen start
dma-periods:
	scripts/period_search.sh $(BUILD)/dma/periods "$(DMA_PERIODS)" $(CORES) dma

dma-full:
	scripts/flow.sh $(DMA_FULL) tests/cases/dma/flow/config.mk $(CORES) DMA_VARIANT=full DMA_PERIOD=$(DMA_FULL_PERIOD)
	scripts/manifest.sh check tests/cases/dma/manifest.txt $(DMA_FULL) $(DMA_FILES)

dma-freeze:
	scripts/flow.sh $(DMA_FULL) tests/cases/dma/flow/config.mk $(CORES) DMA_VARIANT=full DMA_PERIOD=$(DMA_FULL_PERIOD)
	MANIFEST_TITLE="the DMA engine" scripts/manifest.sh write tests/cases/dma/manifest.txt $(DMA_FULL) $(DMA_FILES)

dma-start: dma-full
	START_CONFIG=signoff/dma.toml scripts/start_figures.sh $(DMA_FULL) $(DMA_FULL_PERIOD) $(BUILD)/dma/start $(CORES) dma

# the DMA engine's baseline, ECO run (DMA_ECO_ROUNDS) and judgement
DMA_ECO_ROUNDS ?= 2
dma-baseline: engine dma-full
	DMA_PERIOD=$(DMA_FULL_PERIOD) scripts/eco_dma.sh $(DMA_FULL) $(BUILD)/eco/dma-baseline 0 $(CORES)

dma-eco: engine dma-full
	DMA_PERIOD=$(DMA_FULL_PERIOD) scripts/eco_dma.sh $(DMA_FULL) $(BUILD)/eco/dma $(DMA_ECO_ROUNDS) $(CORES)

dma-judge: dma-eco dma-baseline
	JUDGE_BLOCK=dma DMA_PERIOD=$(DMA_FULL_PERIOD) TILE_FLOW=$(abspath $(DMA_FULL)) scripts/judge.sh signoff/dma-eco.toml $(BUILD)/eco/dma-baseline $(CORES) baseline/eco.odb
	JUDGE_BLOCK=dma DMA_PERIOD=$(DMA_FULL_PERIOD) TILE_FLOW=$(abspath $(DMA_FULL)) scripts/judge.sh signoff/dma-eco.toml $(BUILD)/eco/dma $(CORES)
	scripts/clock_wires.sh $(DMA_FULL)/results/ihp-sg13g2/dma/base/6_final.odb $(BUILD)/eco/dma/final.odb $(BUILD)/eco/dma/clock-wires $(BUILD)/eco/dma/round-1/export/design.txt

# the SRAM stubs of the DMA start, on sign-off's slow extraction
dma-stubs: dma-start
	scripts/stub_caps.sh $(DMA_FULL)/results/ihp-sg13g2/dma/base/6_final.odb \
	    $(BUILD)/dma/start/signoff/parasitics/slow_1p08V_125C.spef $(BUILD)/dma/stubs.tsv

# every result from committed files
results: tile-reduced-judge tile-periods tile-start tile-judge tile-drop-periods tile-drop-start tile-drop-judge dma-reduced-eco-judge dma-periods dma-start dma-judge

# what a release needs for the tile, the drop and the DMA engine, from committed
# files, resuming by stage; RELEASE_DRY=1 prints each stage's key and command
release:
	scripts/release.sh $(BUILD)/release $(RELEASE_ROUNDS) $(CORES)

# the release run's kept rounds of the tile replayed on a clean copy of its start, with the ECO loop's threads
# and the engine that scripts/release.sh built
RELEASE_THREADS ?= $(shell cat $(BUILD)/release/tile/eco_threads.txt 2> /dev/null)
release-replay:
	@[ -n "$(RELEASE_THREADS)" ] || { echo "release-replay: no $(BUILD)/release/tile/eco_threads.txt of a release run" >&2; exit 1; }
	ECO_ENGINE=$(CURDIR)/build/engine/eco-engine scripts/replay_tile.sh $(BUILD)/release/tile/start $(BUILD)/release/tile/eco $(RELEASE_THREADS)

# the tool's commit and trees, for a run record
tool-record:
	@scripts/tool_record.sh

clean:
	rm -rf $(BUILD)/*
