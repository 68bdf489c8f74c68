# Layout of both levels
# Each stage is one router session that reads the database of the stage before
# and writes its own .odb and .def. Inputs reach the scripts by environment.

.PHONY: layout-tile layout-tile-placed views-tile floorplan-check floorplan-check-broken layout-picture

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
KLAYOUT ?= klayout
LAYOUT_SCRIPTS := flow/common.tcl

TILE_NETLIST ?= $(BUILD)/link_tile/synth/link_tile.v
TILE_LAYOUT ?= $(BUILD)/link_tile/layout

REPLAY_RAM_LEF := $(KIT_BUILD)/fakeram_256x128.lef
layout_env = FLOW_DIR=$(abspath flow) PLATFORM_DIR=$(PLATFORM_DIR) KIT_BUILD=$(abspath $(KIT_BUILD)) THREADS=$(THREADS) \
	REPLAY_RAM_LEF=$(abspath $(REPLAY_RAM_LEF))
tile_env = $(layout_env) LEVEL=link_tile LAYOUT_DIR=$(abspath $(TILE_LAYOUT)) \
	NETLIST=$(abspath $(TILE_NETLIST)) SDC_FILE=$(abspath constraints/link_tile_func.sdc) \
	SHIFT_SDC_FILE=$(abspath constraints/link_tile_shift.sdc)

# run_stage ENV,LAYOUT_DIR,LEVEL,STAGE,SCRIPT
define run_stage
	mkdir -p $(2)
	$(1) $(PNR) flow/$(3)/$(5).tcl > $(2)/$(4).log 2>&1 || (tail -40 $(2)/$(4).log; exit 1)
	@grep -h "^summary:" $(2)/$(4).log || true
endef

# Replay RAM abstract that leaves room for pin access when turned
$(REPLAY_RAM_LEF): flow/replay_ram_abstract.py
	mkdir -p $(KIT_BUILD)
	$(PYTHON) flow/replay_ram_abstract.py $(PLATFORM_DIR)/lef/fakeram_256x128.lef $@

# Tile stages, in order
tile_settings := flow/settings/link_tile.tcl $(LAYOUT_SCRIPTS) constraints/link_tile_func.sdc

$(TILE_LAYOUT)/1_floorplan.odb: $(TILE_NETLIST) flow/link_tile/floorplan.tcl $(tile_settings) $(REPLAY_RAM_LEF) | kit
	rm -f $(TILE_LAYOUT)/summary.txt
	$(call run_stage,$(tile_env),$(TILE_LAYOUT),link_tile,1_floorplan,floorplan)

$(TILE_LAYOUT)/2_pins.odb: $(TILE_LAYOUT)/1_floorplan.odb flow/link_tile/pins.tcl $(tile_settings)
	$(call run_stage,$(tile_env),$(TILE_LAYOUT),link_tile,2_pins,pins)

$(TILE_LAYOUT)/3_pdn.odb: $(TILE_LAYOUT)/2_pins.odb flow/link_tile/pdn.tcl $(tile_settings)
	$(call run_stage,$(tile_env),$(TILE_LAYOUT),link_tile,3_pdn,pdn)

$(TILE_LAYOUT)/4_scan_swap.odb: $(TILE_LAYOUT)/3_pdn.odb flow/link_tile/scan_swap.tcl $(tile_settings)
	$(call run_stage,$(tile_env),$(TILE_LAYOUT),link_tile,4_scan_swap,scan_swap)

$(TILE_LAYOUT)/5_place.odb: $(TILE_LAYOUT)/4_scan_swap.odb flow/link_tile/place.tcl $(tile_settings)
	$(call run_stage,$(tile_env),$(TILE_LAYOUT),link_tile,5_place,place)

$(TILE_LAYOUT)/6_scan_stitch.odb: $(TILE_LAYOUT)/5_place.odb flow/link_tile/scan_stitch.tcl $(tile_settings)
	$(call run_stage,$(tile_env),$(TILE_LAYOUT),link_tile,6_scan_stitch,scan_stitch)

$(TILE_LAYOUT)/7_cts.odb: $(TILE_LAYOUT)/6_scan_stitch.odb flow/link_tile/cts.tcl $(tile_settings)
	$(call run_stage,$(tile_env),$(TILE_LAYOUT),link_tile,7_cts,cts)

$(TILE_LAYOUT)/8_route.odb: $(TILE_LAYOUT)/7_cts.odb flow/link_tile/route.tcl $(tile_settings)
	$(call run_stage,$(tile_env),$(TILE_LAYOUT),link_tile,8_route,route)

$(TILE_LAYOUT)/9_finish.odb: $(TILE_LAYOUT)/8_route.odb flow/link_tile/finish.tcl flow/merge_gds.py $(tile_settings)
	$(call run_stage,$(tile_env),$(TILE_LAYOUT),link_tile,9_finish,finish)
	REPLAY_RAM_LEF=$(abspath $(REPLAY_RAM_LEF)) $(KLAYOUT) -zz -r flow/merge_gds.py -rd def=$(TILE_LAYOUT)/9_finish.def \
		-rd out=$(TILE_LAYOUT)/link_tile.gds -rd platform=$(PLATFORM_DIR) \
		> $(TILE_LAYOUT)/9_gds.log 2>&1 || (tail -20 $(TILE_LAYOUT)/9_gds.log; exit 1)

# Hand-off views, one session for each corner
$(TILE_LAYOUT)/link_tile_%.lib: $(TILE_LAYOUT)/9_finish.odb flow/link_tile/views.tcl $(tile_settings)
	$(call run_stage,$(tile_env) VIEW_CORNER=$*,$(TILE_LAYOUT),link_tile,views_$*,views)

$(TILE_LAYOUT)/link_tile.lef: $(TILE_LAYOUT)/link_tile_slow.lib

layout-tile-placed: $(TILE_LAYOUT)/6_scan_stitch.odb
layout-tile: $(TILE_LAYOUT)/9_finish.odb
views-tile: $(TILE_LAYOUT)/link_tile_slow.lib $(TILE_LAYOUT)/link_tile_fast.lib $(TILE_LAYOUT)/link_tile.lef

# Floorplan check of the placed tile, and the same check seen to fail on a copy
# whose replay RAMs stand upright
floorplan-check: $(TILE_LAYOUT)/6_scan_stitch.odb scripts/check_floorplan.tcl
	$(tile_env) STAGE_DB=$(abspath $(TILE_LAYOUT)/6_scan_stitch.def) $(PNR) scripts/check_floorplan.tcl

floorplan-check-broken: $(TILE_LAYOUT)/6_scan_stitch.odb scripts/check_floorplan.tcl
	sed -E -e 's/(fakeram_256x128 \+ FIXED \([^)]*\)) [A-Z]+ ;/\1 S ;/' \
		$(TILE_LAYOUT)/6_scan_stitch.def > $(TILE_LAYOUT)/broken_floorplan.def
	@if ! grep -q "fakeram_256x128 + FIXED .* S ;" $(TILE_LAYOUT)/broken_floorplan.def; then \
		echo "FAIL: the broken copy was not made"; exit 1; \
	fi
	@if $(tile_env) STAGE_DB=$(abspath $(TILE_LAYOUT)/broken_floorplan.def) $(PNR) scripts/check_floorplan.tcl; then \
		echo "FAIL: the floorplan check passed a broken floorplan"; exit 1; \
	else \
		echo "PASS: the floorplan check failed the broken floorplan"; \
	fi

# Layout picture of the finished tile
layout-picture: $(TILE_LAYOUT)/9_finish.odb
	$(PYTHON) scripts/layout_picture.py $(TILE_LAYOUT)/9_finish.def $(TILE_LAYOUT)/link_tile.png \
		--replay-ram-lef $(REPLAY_RAM_LEF)
