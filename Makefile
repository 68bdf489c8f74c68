# Ballater-PLT link subsystem

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: all kit lint synth synth-tile synth-top test bench early equiv floorplan-check signoff clean-level

BUILD := build
KIT_BUILD := $(BUILD)/kit
KIT := $(FLOW_HOME)/platforms/asap7
THREADS ?= 4

include tools/tools.mk

all: synth

# Build-time RAM Liberty without power groups
kit: $(KIT_BUILD)/fakeram_256x128.lib $(KIT_BUILD)/fakeregfile_32x46.lib

$(KIT_BUILD)/%.lib: scripts/strip_liberty_power.py
	mkdir -p $(KIT_BUILD)
	python3 scripts/strip_liberty_power.py $(KIT)/lib/NLDM/$*.lib $@

# RTL lint
lint:
	verilator --lint-only -Wall -Wno-fatal --top-module link_subsystem -f rtl/link_subsystem.f rtl/models/*.sv 2>&1 | tee $(BUILD)/lint.log | grep -E "^%(Error|Warning)" | head -50

# Synthesis of the tile
TILE_SOURCES := $(shell sed -e 's/#.*//' rtl/link_tile.f 2>/dev/null)
TILE_SYNTH := $(BUILD)/link_tile/synth

$(TILE_SYNTH)/inputs.sha: FORCE
	@scripts/stamp.sh $@ rtl/link_tile.f $(TILE_SOURCES) constraints/link_tile_func.sdc tools/synth.tcl tools/tools.mk

$(TILE_SYNTH)/link_tile.v: $(TILE_SYNTH)/inputs.sha | kit
	$(call synthesize,link_tile,$(TILE_SYNTH),rtl/link_tile.f,constraints/link_tile_func.sdc,)

synth-tile: $(TILE_SYNTH)/link_tile.v

# Synthesis of the top, with the tile as a block
TOP_SOURCES := $(shell sed -e 's/#.*//' rtl/link_subsystem.f 2>/dev/null)
TOP_SYNTH := $(BUILD)/link_subsystem/synth

$(TOP_SYNTH)/inputs.sha: FORCE
	@scripts/stamp.sh $@ rtl/link_subsystem.f $(TOP_SOURCES) constraints/link_subsystem_func.sdc tools/synth.tcl tools/tools.mk

$(TOP_SYNTH)/link_subsystem.v: $(TOP_SYNTH)/inputs.sha | kit
	$(call synthesize,link_subsystem,$(TOP_SYNTH),rtl/link_subsystem.f,constraints/link_subsystem_func.sdc,link_tile)

synth-top: $(TOP_SYNTH)/link_subsystem.v

synth: synth-tile synth-top

FORCE:

include flow/layout.mk
include model/model.mk
