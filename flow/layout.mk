# Layout of both levels
# Each stage is one router session that reads the database of the stage before
# and writes its own .odb and .def. Inputs reach the scripts by environment.

.PHONY: layout-tile layout-tile-placed views-tile floorplan-check floorplan-check-broken layout-picture

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
KLAYOUT ?= klayout
LAYOUT_SCRIPTS := flow/common.tcl flow/spares.tcl

TILE_NETLIST ?= $(BUILD)/link_tile/synth/link_tile.v
TILE_LAYOUT ?= $(BUILD)/link_tile/layout

REPLAY_RAM_LEF := $(KIT_BUILD)/fakeram_256x128.lef
layout_env = FLOW_DIR=$(abspath flow) PLATFORM_DIR=$(PLATFORM_DIR) KIT_BUILD=$(abspath $(KIT_BUILD)) THREADS=$(THREADS) \
	REPLAY_RAM_LEF=$(abspath $(REPLAY_RAM_LEF))
tile_env = $(layout_env) LEVEL=link_tile LAYOUT_DIR=$(abspath $(TILE_LAYOUT)) \
	LAYOUT_HOOK=$(if $(LAYOUT_HOOK),$(abspath $(LAYOUT_HOOK))) \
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
tile_settings := flow/settings/link_tile.tcl $(LAYOUT_SCRIPTS) constraints/link_tile_func.sdc $(LAYOUT_HOOK)

$(TILE_LAYOUT)/1_floorplan.odb: $(TILE_NETLIST) flow/link_tile/floorplan.tcl $(tile_settings) $(REPLAY_RAM_LEF) | kit
	rm -f $(TILE_LAYOUT)/summary.txt
	$(call run_stage,$(tile_env),$(TILE_LAYOUT),link_tile,1_floorplan,floorplan)

$(TILE_LAYOUT)/2_pins.odb: $(TILE_LAYOUT)/1_floorplan.odb flow/link_tile/pins.tcl flow/link_tile/release_1_1_pins.tcl $(tile_settings)
	$(call run_stage,$(tile_env),$(TILE_LAYOUT),link_tile,2_pins,pins)

$(TILE_LAYOUT)/3_pdn.odb: $(TILE_LAYOUT)/2_pins.odb flow/link_tile/pdn.tcl $(tile_settings)
	$(call run_stage,$(tile_env),$(TILE_LAYOUT),link_tile,3_pdn,pdn)

$(TILE_LAYOUT)/4_scan_swap.odb: $(TILE_LAYOUT)/3_pdn.odb flow/link_tile/scan_swap.tcl $(tile_settings)
	$(call run_stage,$(tile_env),$(TILE_LAYOUT),link_tile,4_scan_swap,scan_swap)

$(TILE_LAYOUT)/5_place.odb: $(TILE_LAYOUT)/4_scan_swap.odb flow/link_tile/place.tcl $(tile_settings)
	$(call run_stage,$(tile_env),$(TILE_LAYOUT),link_tile,5_place,place)

$(TILE_LAYOUT)/6_scan_stitch.odb: $(TILE_LAYOUT)/5_place.odb flow/link_tile/scan_stitch.tcl $(tile_settings)
	$(call run_stage,$(tile_env),$(TILE_LAYOUT),link_tile,6_scan_stitch,scan_stitch)

$(TILE_LAYOUT)/7_cts.odb: $(TILE_LAYOUT)/6_scan_stitch.odb flow/link_tile/cts.tcl flow/link_tile/scan_reorder.tcl $(tile_settings)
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
views-tile: $(TILE_LAYOUT)/link_tile_slow.lib $(TILE_LAYOUT)/link_tile_fast.lib $(TILE_LAYOUT)/link_tile_typical.lib \
	$(TILE_LAYOUT)/link_tile.lef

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

# Subsystem stages, in order
# The tile enters as its abstract and timing views; TILE_VIEWS may name a folder
# that holds a frozen copy of link_tile.lef, link_tile_slow.lib, link_tile_fast.lib and link_tile.gds.
.PHONY: layout-top layout-top-placed layout-top-global-route top-early floorplan-check-top floorplan-check-top-broken

SUBSYSTEM_NETLIST ?= $(BUILD)/link_subsystem/synth/link_subsystem.v
SUBSYSTEM_LAYOUT ?= $(BUILD)/link_subsystem/layout
SUBSYSTEM_SDC ?= constraints/link_subsystem_func.sdc
SUBSYSTEM_SHIFT_SDC ?= constraints/link_subsystem_shift.sdc
TILE_VIEWS ?= $(TILE_LAYOUT)
TILE_VIEW_FILES := $(TILE_VIEWS)/link_tile.lef $(TILE_VIEWS)/link_tile_slow.lib $(TILE_VIEWS)/link_tile_fast.lib
# Optional Tcl file of the router's own tuning, sourced by the top's stages after the constraints
LAYOUT_HOOK ?=
top_env = $(layout_env) LEVEL=link_subsystem LAYOUT_DIR=$(abspath $(SUBSYSTEM_LAYOUT)) \
	LAYOUT_HOOK=$(if $(LAYOUT_HOOK),$(abspath $(LAYOUT_HOOK))) \
	NETLIST=$(abspath $(SUBSYSTEM_NETLIST)) SDC_FILE=$(abspath $(SUBSYSTEM_SDC)) \
	SHIFT_SDC_FILE=$(abspath $(SUBSYSTEM_SHIFT_SDC)) \
	BLOCK_LEFS=$(abspath $(TILE_VIEWS)/link_tile.lef) \
	BLOCK_LIBS_SLOW=$(abspath $(TILE_VIEWS)/link_tile_slow.lib) \
	BLOCK_LIBS_FAST=$(abspath $(TILE_VIEWS)/link_tile_fast.lib) \
	TILE_SCAN_CHAINS=$(abspath $(TILE_VIEWS)/scan_chains.txt)
top_settings := flow/settings/link_subsystem.tcl $(LAYOUT_SCRIPTS) $(SUBSYSTEM_SDC) $(LAYOUT_HOOK)

$(SUBSYSTEM_LAYOUT)/1_floorplan.odb: $(SUBSYSTEM_NETLIST) $(TILE_VIEW_FILES) flow/link_subsystem/floorplan.tcl $(top_settings) $(REPLAY_RAM_LEF) | kit
	rm -f $(SUBSYSTEM_LAYOUT)/summary.txt
	$(call run_stage,$(top_env),$(SUBSYSTEM_LAYOUT),link_subsystem,1_floorplan,floorplan)

$(SUBSYSTEM_LAYOUT)/2_pins.odb: $(SUBSYSTEM_LAYOUT)/1_floorplan.odb flow/link_subsystem/pins.tcl $(top_settings)
	$(call run_stage,$(top_env),$(SUBSYSTEM_LAYOUT),link_subsystem,2_pins,pins)

$(SUBSYSTEM_LAYOUT)/3_pdn.odb: $(SUBSYSTEM_LAYOUT)/2_pins.odb flow/link_subsystem/pdn.tcl $(top_settings) scripts/power_sources.py
	$(call run_stage,$(top_env),$(SUBSYSTEM_LAYOUT),link_subsystem,3_pdn,pdn)
	$(PYTHON) scripts/power_sources.py $(SUBSYSTEM_LAYOUT)/bumps.txt $(SUBSYSTEM_LAYOUT)/power_sources.toml
	@cmp -s $(SUBSYSTEM_LAYOUT)/power_sources.toml $(POWER_SOURCES) || \
		(echo "FAIL: the grid's bumps differ from $(POWER_SOURCES); run make power-sources and commit it"; exit 1)

# Sign-off's feed points, rewritten from the grid stage's bumps
POWER_SOURCES := signoff/link_subsystem.power.toml
.PHONY: power-sources
power-sources:
	$(PYTHON) scripts/power_sources.py $(SUBSYSTEM_LAYOUT)/bumps.txt $(POWER_SOURCES)

# The tile's chain list comes with the clock tree stage, which stitches the chains again
$(TILE_LAYOUT)/scan_chains.txt: $(TILE_LAYOUT)/7_cts.odb
	@test -f $@ || (echo "FAIL: no tile chain list $@"; exit 1)

# Placement swaps the spine's flops for scan flops first and stitches them after global placement
$(SUBSYSTEM_LAYOUT)/4_place.odb: $(SUBSYSTEM_LAYOUT)/3_pdn.odb flow/link_subsystem/place.tcl flow/link_subsystem/scan_swap.tcl \
		flow/link_subsystem/scan_stitch.tcl $(TILE_VIEWS)/scan_chains.txt $(top_settings)
	$(call run_stage,$(top_env),$(SUBSYSTEM_LAYOUT),link_subsystem,4_place,place)

$(SUBSYSTEM_LAYOUT)/5_cts.odb: $(SUBSYSTEM_LAYOUT)/4_place.odb flow/link_subsystem/cts.tcl flow/link_subsystem/scan_restitch.tcl flow/link_subsystem/budgets.tcl $(top_settings)
	$(call run_stage,$(top_env),$(SUBSYSTEM_LAYOUT),link_subsystem,5_cts,cts)

# Global routing is judged before detailed routing: ROUTE_STAGES=global stops there
$(SUBSYSTEM_LAYOUT)/6_global_route.odb: $(SUBSYSTEM_LAYOUT)/5_cts.odb flow/link_subsystem/route.tcl flow/link_subsystem/budgets.tcl $(top_settings)
	$(call run_stage,$(top_env) ROUTE_STAGES=global,$(SUBSYSTEM_LAYOUT),link_subsystem,6_global_route,route)

$(SUBSYSTEM_LAYOUT)/6_route.odb: $(SUBSYSTEM_LAYOUT)/6_global_route.odb flow/link_subsystem/route.tcl flow/link_subsystem/budgets.tcl $(top_settings)
	$(call run_stage,$(top_env) ROUTE_STAGES=detail,$(SUBSYSTEM_LAYOUT),link_subsystem,6_route,route)

$(SUBSYSTEM_LAYOUT)/7_finish.odb: $(SUBSYSTEM_LAYOUT)/6_route.odb flow/link_subsystem/finish.tcl flow/merge_gds.py $(top_settings)
	$(call run_stage,$(top_env),$(SUBSYSTEM_LAYOUT),link_subsystem,7_finish,finish)
	REPLAY_RAM_LEF=$(abspath $(REPLAY_RAM_LEF)) BLOCK_LEFS=$(abspath $(TILE_VIEWS)/link_tile.lef) \
		$(KLAYOUT) -zz -r flow/merge_gds.py -rd def=$(SUBSYSTEM_LAYOUT)/7_finish.def \
		-rd out=$(SUBSYSTEM_LAYOUT)/link_subsystem.gds -rd platform=$(PLATFORM_DIR) \
		-rd blocks="$(abspath $(TILE_VIEWS)/link_tile.gds)" \
		> $(SUBSYSTEM_LAYOUT)/7_gds.log 2>&1 || (tail -20 $(SUBSYSTEM_LAYOUT)/7_gds.log; exit 1)
	@grep -q "^merge_gds: wrote" $(SUBSYSTEM_LAYOUT)/7_gds.log || (tail -5 $(SUBSYSTEM_LAYOUT)/7_gds.log; \
		echo "FAIL: no GDS written"; rm -f $@; exit 1)

layout-top-placed: $(SUBSYSTEM_LAYOUT)/4_place.odb
layout-top-global-route: $(SUBSYSTEM_LAYOUT)/6_global_route.odb
layout-top: $(SUBSYSTEM_LAYOUT)/7_finish.odb

# Floorplan check of the placed top, and the same check seen to fail on a copy
# whose first tile is mirrored, with its lanes facing the spine, whose first
# spine scan input is moved along the south edge beyond the spine, and whose
# first spine scan output gate has lost its enable input
floorplan-check-top: $(SUBSYSTEM_LAYOUT)/4_place.odb scripts/check_floorplan.tcl
	$(top_env) STAGE_DB=$(abspath $(SUBSYSTEM_LAYOUT)/4_place.def) $(PNR) scripts/check_floorplan.tcl

floorplan-check-top-broken: $(SUBSYSTEM_LAYOUT)/4_place.odb scripts/check_floorplan.tcl
	sed -E -e 's/^( *- u_tile0 link_tile \+ FIXED \([^)]*\)) N ;/\1 FN ;/' \
		-e '/^ *- scan_in\[136\] \+ NET/,/FIXED/s/FIXED \( [0-9]+ ([0-9]+) \) N ;/FIXED ( 10000 \1 ) N ;/' \
		-e 's/ \( scan_out_136_gate B \)//' \
		$(SUBSYSTEM_LAYOUT)/4_place.def > $(SUBSYSTEM_LAYOUT)/broken_floorplan.def
	@if ! grep -q "u_tile0 link_tile + FIXED .* FN ;" $(SUBSYSTEM_LAYOUT)/broken_floorplan.def \
		|| ! grep -q "FIXED ( 10000 [0-9]* ) N ;" $(SUBSYSTEM_LAYOUT)/broken_floorplan.def \
		|| ! grep -q "( scan_out_136_gate B )" $(SUBSYSTEM_LAYOUT)/4_place.def \
		|| grep -q "( scan_out_136_gate B )" $(SUBSYSTEM_LAYOUT)/broken_floorplan.def; then \
		echo "FAIL: the broken copy was not made"; exit 1; \
	fi
	@if $(top_env) STAGE_DB=$(abspath $(SUBSYSTEM_LAYOUT)/broken_floorplan.def) $(PNR) scripts/check_floorplan.tcl \
		> $(SUBSYSTEM_LAYOUT)/floorplan_check_broken.log 2>&1; then \
		echo "FAIL: the floorplan check passed a broken floorplan"; exit 1; \
	fi
	@for expected in "FAIL  tile u_tile0: east column, MY" "FAIL  spine scan ports: .* {scan_in\[136\]}" \
			"FAIL  scan output gates: .* {scan_out\[136\]}"; do \
		grep -q "check_floorplan: $$expected" $(SUBSYSTEM_LAYOUT)/floorplan_check_broken.log \
			|| { echo "FAIL: the floorplan check missed: $$expected"; exit 1; }; \
	done
	@echo "PASS: the floorplan check failed the broken floorplan on all three counts"

# Placed top as DEF for the sign-off early check
top-early: $(SUBSYSTEM_LAYOUT)/placed.def

$(SUBSYSTEM_LAYOUT)/placed.def: $(SUBSYSTEM_LAYOUT)/4_place.odb
	@test -s $(SUBSYSTEM_LAYOUT)/4_place.def || (echo "top-early: no placed DEF"; exit 1)
	cp $(SUBSYSTEM_LAYOUT)/4_place.def $@
	@echo "top-early: wrote $@"

# Layout picture of the finished subsystem, the tiles drawn from their abstract
.PHONY: layout-picture-top
layout-picture-top: $(SUBSYSTEM_LAYOUT)/7_finish.odb
	$(PYTHON) scripts/layout_picture.py $(SUBSYSTEM_LAYOUT)/7_finish.def $(SUBSYSTEM_LAYOUT)/link_subsystem.png \
		--lef $(TILE_VIEWS)/link_tile.lef --replay-ram-lef $(REPLAY_RAM_LEF) --resolution 0.4
