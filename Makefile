# ============================================================================
# Makefile : lint, test, synthesis, pack, place and route, models
# ============================================================================

PYTHON  ?= /usr/bin/python3
SEED    ?= 7
SEEDS   ?= 7 1 3 8
JOBS    ?= 8
export TMPDIR := /tmp

RTL_FILES := rtl/pkg/ie_pkg.sv $(sort $(wildcard rtl/common/*.sv)) \
             $(sort $(filter-out rtl/pkg/% rtl/common/% rtl/top/%,$(wildcard rtl/*/*.sv))) \
             $(sort $(wildcard rtl/top/*.sv))
LPF     := constraints/ie_top.lpf
DEVICE  := --85k --package CABGA554 --speed 7
CELLS   := $(shell yosys-config --datdir)/ecp5/cells_bb.v

.PHONY: all ci ci-checks ci-flow lint test model-test unit spec tb tb-long coverage netlist-smoke four-state synth pack pnr ebr-bands \
        pnr-seeds flash-image pll-arc flow-selftest ooc model pins-check faults budgets area crossings \
        crossings-netlist crossings-test hold routed-paths ebr-rows ebr-extend ebr-compact ebr-grow fanout shared-registers region-nets clean

all: ci

# ============================================================================
# CI set
# ============================================================================
# The checks and the flow run side by side, because the host link suite and synthesis each
# take most of the CI time on their own.
ci:
	$(MAKE) --no-print-directory -j3 ci-checks ci-flow

ci-checks: lint pins-check test

ci-flow: synth pack crossings-netlist crossings-test faults flow-selftest

# ============================================================================
# Lint
# ============================================================================
lint:
	verilator --lint-only -Wall lint/verilator.vlt $(RTL_FILES) $(CELLS) --top-module ie_top
	@echo "lint: ie_top clean"

pins-check:
	$(PYTHON) scripts/gen_pins.py --check

# ============================================================================
# Tests
# ============================================================================
test: model-test unit spec tb

model-test:
	$(PYTHON) -m pytest -q model

unit:
	$(PYTHON) scripts/run_suites.py $(sort $(wildcard tb/unit/*/run.sh))

spec:
	$(PYTHON) scripts/run_suites.py $(sort $(wildcard tb/spec/*/run.sh))

tb:
	bash tb/top/run.sh short

tb-long:
	bash tb/top/run.sh long

coverage:
	JOBS=$(JOBS) bash tb/top/run.sh coverage

# ============================================================================
# Release checks on the synthesized netlist and in four states
# ============================================================================
netlist-smoke: synth
	JOBS=$(JOBS) bash tb/top/run.sh netlist

four-state:
	bash tb/four_state/run.sh

# ============================================================================
# Synthesis and pack
# ============================================================================
synth:
	$(PYTHON) scripts/stage.py synth $(RTL_FILES) scripts/synth.sh -- bash scripts/synth.sh

pack: synth
	$(PYTHON) scripts/stage.py pack build/synth/ie_top.json $(LPF) scripts/pack.sh -- \
	  bash scripts/pack.sh

# ============================================================================
# Full-size place and route, outside CI
# ============================================================================
pnr: synth
	$(PYTHON) scripts/stage.py pnr-$(SEED) build/synth/ie_top.json $(LPF) scripts/pnr.sh \
	  scripts/floorplan.py scripts/sparse_region.py scripts/placed_paths.py scripts/ebr_place.py \
	  constraints/ebr_sites.csv scripts/route_settings.py scripts/pnr_repair.py scripts/pnr_summary.py -- \
	  bash scripts/pnr.sh $(SEED)

pnr-seeds: synth
	@for seed in $(SEEDS); do $(MAKE) --no-print-directory pnr SEED=$$seed & done; wait
	$(PYTHON) scripts/pnr_summary.py $(addprefix build/pnr/seed,$(SEEDS))

# Block RAM sites balanced over the rows, from the placement of one run
ebr-rows:
	$(PYTHON) scripts/ebr_rows.py $(RUN)/placed.json constraints/ebr_rows.csv

# Each port's block RAMs in its band of columns below its pins, the other units in the lower rows
ebr-bands: synth
	$(PYTHON) scripts/ebr_rows.py --bands constraints/ebr_rows.csv build/synth/ie_top.json \
	  constraints/ebr_bands.csv

# Each memory's block RAMs on adjacent sites near the median of its sites in the rows file
ebr-compact: synth
	$(PYTHON) scripts/ebr_rows.py --compact constraints/ebr_rows.csv build/synth/ie_top.json \
	  constraints/ebr_compact.csv

# The compact sites kept, each new block RAM beside its memory in the row nearest the pins and
# the split data banks of that row below it, the sites that place and route use
ebr-grow: synth
	$(PYTHON) scripts/ebr_rows.py --grow constraints/ebr_compact.csv build/synth/ie_top.json \
	  constraints/ebr_sites.csv

# Fanout of the synthesized netlist's nets by input kind
fanout: synth
	$(PYTHON) scripts/fanout.py build/synth/ie_top.json

# Long placed nets of one run through an area of the die, by unit
region-nets:
	$(PYTHON) scripts/region_nets.py $(RUN) $(BOX)

# Flip-flops of the synthesized netlist whose output reaches more than one port
shared-registers: synth
	$(PYTHON) scripts/shared_registers.py build/synth/ie_top.json

# Sites kept, new block RAMs of the synthesized netlist added beside their unit
ebr-extend: synth
	$(PYTHON) scripts/ebr_rows.py --extend constraints/ebr_rows.csv build/synth/ie_top.json \
	  constraints/ebr_rows.csv

pll-arc:
	$(PYTHON) scripts/pll_arc.py $(RUN)/routed.json

flow-selftest:
	bash scripts/flow_selftest.sh

flash-image:
	mkdir -p build/flash
	$(PYTHON) scripts/flash_image.py build $(RUN)/ie_top.bit build/flash/image.bin

ooc:
	bash scripts/ooc_all.sh

# Crossings of the packed netlist and of one routed seed against doc/clocks.rst,
# and the check's own test
RUN ?= build/pnr/seed$(SEED)

crossings:
	$(PYTHON) scripts/crossings.py $(RUN) doc/clocks.rst

crossings-netlist: pack
	$(PYTHON) scripts/crossings.py --netlist build/pack/packed.json doc/clocks.rst

crossings-test:
	bash scripts/crossings_test.sh

# Hold slack of the same-clock paths of one routed seed
hold:
	$(PYTHON) scripts/hold_check.py $(RUN)/routed.json $(RUN)/report.json

# Worst paths of each clock and every endpoint, from the routed net delays of one run
routed-paths:
	PNR_OUT=$(RUN) PATHS_PER_CLOCK=60 PATHS_FILE=routed_paths.txt ENDPOINTS_FILE=endpoints.txt \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $(RUN)/routed.json \
	  --lpf $(LPF) --lpf $(RUN)/derived.lpf --no-pack --run scripts/placed_paths.py

area:
	$(PYTHON) scripts/area_table.py --output runs/area/area_table.rst

# ============================================================================
# Murphi models, outside CI
# ============================================================================
include model/murphi/model.mk

# ============================================================================
# Planted faults
# ============================================================================
faults:
	$(PYTHON) scripts/faults.py run

budgets:
	$(PYTHON) scripts/budgets.py

clean:
	rm -rf build/*

print-rtl:
	@echo $(RTL_FILES)
