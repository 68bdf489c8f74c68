# Functional ECO of the tile on its frozen routed layout
# The patched RTL comes from the ECO's own make include as build/eco/src, and
# the layout that the ECO edits (ECO_BASE, the frozen tile unless a later ECO
# names the earlier one's) is read without being rebuilt.

.PHONY: layout-tile-eco views-tile-eco eco-equiv eco-equiv-rtl eco-equiv-broken eco-lef-check eco-lef-check-broken

ECO_SOURCES ?= $(BUILD)/eco/src
ECO_LAYOUT ?= $(BUILD)/link_tile/eco
ECO_BASE ?= $(TILE_LAYOUT)
ECO_NAME ?= eco
ECO_PREFIX ?= eco_
ECO_CONFIG ?= signoff/link_tile_eco.toml
ECO_TILE_SYNTH := $(ECO_LAYOUT)/synth
FROZEN_FILES := 9_finish.odb link_tile.v link_tile.lef scan_chains.txt
ECO_LIBERTY := $(foreach vt,RVT LVT SLVT,$(foreach family,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib, \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family))) $(KIT_BUILD)/fakeram_256x128.lib $(KIT_BUILD)/fakeregfile_32x46.lib
eco_cones = $(PYTHON) scripts/eco_cones.py --top link_tile --liberty $(ECO_LIBERTY) --prefix $(ECO_PREFIX)
eco_env = $(tile_env) LAYOUT_DIR=$(abspath $(ECO_LAYOUT)) FROZEN_LAYOUT=$(abspath $(ECO_BASE)) \
	ECO_EDITS=$(abspath $(ECO_LAYOUT)/edits.tcl) ECO_PREFIX=$(ECO_PREFIX)

# Stamp the frozen layout by content, with no rule that could rebuild it
$(ECO_LAYOUT)/frozen.sha: FORCE
	@scripts/stamp.sh $@ $(addprefix $(ECO_BASE)/,$(FROZEN_FILES)) \
		|| { echo "eco: FAIL: the layout in $(ECO_BASE) is incomplete; build it first"; exit 1; }

# Synthesize the patched tile with the frozen tile's script and constraints
$(ECO_TILE_SYNTH)/link_tile.v: $(ECO_SOURCES)/link_tile.f tools/synth.tcl constraints/link_tile_func.sdc | kit
	$(call synthesize,link_tile,$(ECO_TILE_SYNTH),$(ECO_SOURCES)/link_tile.f,constraints/link_tile_func.sdc,)

# Find the changed cones: structure first, then the points that differ in function
$(ECO_LAYOUT)/points/points.txt: $(ECO_TILE_SYNTH)/link_tile.v $(ECO_LAYOUT)/frozen.sha scripts/eco_cones.py $(ECO_POINTS_SCRIPT)
	$(eco_cones) --frozen $(ECO_BASE)/link_tile.v --patched $(ECO_TILE_SYNTH)/link_tile.v \
		--placeholders $(ECO_LAYOUT)/points_frozen.v $(ECO_LAYOUT)/points_patched.v
	$(ECO_POINTS) link_tile $(ECO_LAYOUT)/points_frozen.v $(ECO_LAYOUT)/points_patched.v $(ECO_LAYOUT)/points

$(ECO_LAYOUT)/edits.tcl: $(ECO_LAYOUT)/points/points.txt
	$(eco_cones) --frozen $(ECO_BASE)/link_tile.v --patched $(ECO_TILE_SYNTH)/link_tile.v \
		--points $< --edits $@ --report $(ECO_LAYOUT)/cones.txt > $(ECO_LAYOUT)/cones.log 2>&1 \
		|| { tail -20 $(ECO_LAYOUT)/cones.log; rm -f $@; exit 1; }
	@grep "^eco_cones:" $(ECO_LAYOUT)/cones.log

# Edit, place, route and time the frozen layout, then merge its GDS
$(ECO_LAYOUT)/9_finish.odb: $(ECO_LAYOUT)/edits.tcl flow/link_tile/eco.tcl flow/merge_gds.py $(tile_settings)
	$(call run_stage,$(eco_env),$(ECO_LAYOUT),link_tile,eco,eco)
	@grep "^eco: cells added\|^eco: lane-input cones" $(ECO_LAYOUT)/eco.log
	@grep -q "^eco: 0 slew, capacitance or fanout violations" $(ECO_LAYOUT)/eco.log || { \
		grep "VIOLATED" $(ECO_LAYOUT)/9_electrical.rpt | head -5; \
		echo "eco: FAIL: electrical violations in $(ECO_LAYOUT)/9_electrical.rpt"; rm -f $@; exit 1; }
	REPLAY_RAM_LEF=$(abspath $(REPLAY_RAM_LEF)) $(KLAYOUT) -zz -r flow/merge_gds.py -rd def=$(ECO_LAYOUT)/9_finish.def \
		-rd out=$(ECO_LAYOUT)/link_tile.gds -rd platform=$(PLATFORM_DIR) \
		> $(ECO_LAYOUT)/9_gds.log 2>&1 || (tail -20 $(ECO_LAYOUT)/9_gds.log; exit 1)
	@grep -q "^merge_gds: wrote" $(ECO_LAYOUT)/9_gds.log || (tail -5 $(ECO_LAYOUT)/9_gds.log; \
		echo "FAIL: no GDS written"; rm -f $@; exit 1)

# The lane-input check of the stage, seen to fail: a least distance of 100 um
.PHONY: eco-lane-check-broken
eco-lane-check-broken: $(ECO_LAYOUT)/9_finish.odb
	@mkdir -p $(ECO_LAYOUT)/broken
	@if $(eco_env) LAYOUT_DIR=$(abspath $(ECO_LAYOUT)/broken) ECO_LANE_DISTANCE=100 $(PNR) flow/link_tile/eco.tcl \
		> $(ECO_LAYOUT)/broken/eco.log 2>&1; then \
		echo "FAIL: the ECO stage passed new cells within 100 um of a gearbox input register"; exit 1; fi
	@grep -q "eco: a new cell stands [0-9.]* um from a gearbox input register" $(ECO_LAYOUT)/broken/eco.log \
		|| { tail -5 $(ECO_LAYOUT)/broken/eco.log; echo "FAIL: the stage stopped for another reason"; exit 1; }
	@echo "PASS: the ECO stage refused new cells within 100 um of a gearbox input register"

# Prove the edited netlist equal to the patched netlist, register by register
$(ECO_LAYOUT)/equiv/points.txt: $(ECO_LAYOUT)/9_finish.odb
	$(eco_cones) --frozen $(ECO_LAYOUT)/link_tile.v --patched $(ECO_TILE_SYNTH)/link_tile.v \
		--placeholders $(ECO_LAYOUT)/equiv_layout.v $(ECO_LAYOUT)/equiv_patched.v
	$(ECO_POINTS) link_tile $(ECO_LAYOUT)/equiv_layout.v $(ECO_LAYOUT)/equiv_patched.v $(ECO_LAYOUT)/equiv
	@if [ -s $@ ]; then echo "eco: FAIL: the edited layout differs from the patched netlist:"; head $@; exit 1; fi
	@echo "eco: PASS the edited layout equals the patched netlist"

eco-equiv: $(ECO_LAYOUT)/equiv/points.txt

# The same proof on the frozen layout, which lacks the change
eco-equiv-broken: $(ECO_LAYOUT)/points/points.txt
	@if [ ! -s $< ]; then echo "FAIL: the frozen layout was found equal to the patched netlist"; exit 1; fi
	@echo "PASS: the proof found $$(wc -l < $<) points of the frozen layout different from the patched netlist"

# Prove the edited layout equal to the patched RTL, as CI proves the placed tile
# ECO_RTL_NETLIST names the netlist proven against the RTL: the edited layout's,
# or the patched synthesis, which the rule above proves equal to the edited
# layout register by register.
ECO_RTL_NETLIST ?= $(ECO_LAYOUT)/link_tile.v
$(ECO_LAYOUT)/equiv_rtl/passed: $(ECO_LAYOUT)/9_finish.odb $(ECO_LAYOUT)/equiv/points.txt $(ECO_SOURCES)/link_tile.f
	rm -f $@
	KIT_BUILD=$(KIT_BUILD) THREADS=$(THREADS) tools/equiv.sh link_tile $(ECO_SOURCES)/link_tile.f \
		$(ECO_RTL_NETLIST) $(ECO_TILE_SYNTH)/stages $(ECO_LAYOUT)/equiv_rtl
	touch $@

eco-equiv-rtl: $(ECO_LAYOUT)/equiv_rtl/passed

layout-tile-eco: $(ECO_LAYOUT)/9_finish.odb $(ECO_LAYOUT)/equiv/points.txt $(ECO_LAYOUT)/equiv_rtl/passed

# Rewrite the except list of the ECO tile's frozen table from the edit list
.PHONY: eco-except
eco-except: $(ECO_LAYOUT)/edits.tcl
	$(PYTHON) scripts/eco_except.py --prefix $(ECO_PREFIX) $< $(ECO_CONFIG)

# Hand-off views, one session for each corner
$(ECO_LAYOUT)/link_tile_%.lib: $(ECO_LAYOUT)/9_finish.odb flow/link_tile/views.tcl $(tile_settings)
	$(call run_stage,$(eco_env) VIEW_CORNER=$*,$(ECO_LAYOUT),link_tile,views_$*,views)

$(ECO_LAYOUT)/link_tile.lef: $(ECO_LAYOUT)/link_tile_slow.lib
$(ECO_LAYOUT)/scan_chains.txt $(ECO_LAYOUT)/link_tile.gds: $(ECO_LAYOUT)/9_finish.odb ;

# The abstract must equal the frozen one, so that the top takes the tile unchanged
eco-lef-check: $(ECO_LAYOUT)/link_tile.lef
	cmp $(TILE_LAYOUT)/link_tile.lef $(ECO_LAYOUT)/link_tile.lef
	@echo "eco: PASS the abstract equals the frozen one"

eco-lef-check-broken: $(ECO_LAYOUT)/link_tile.lef
	sed -e '0,/^ *PIN /s/^\( *PIN \).*/\1no_such_pin/' $(ECO_LAYOUT)/link_tile.lef > $(ECO_LAYOUT)/broken.lef
	@if cmp -s $(TILE_LAYOUT)/link_tile.lef $(ECO_LAYOUT)/broken.lef; then \
		echo "FAIL: the abstract comparison passed a changed abstract"; exit 1; \
	fi
	@echo "PASS: the abstract comparison failed a changed abstract"

views-tile-eco: $(ECO_LAYOUT)/link_tile_slow.lib $(ECO_LAYOUT)/link_tile_fast.lib $(ECO_LAYOUT)/link_tile_typical.lib \
	$(ECO_LAYOUT)/link_tile.lef eco-lef-check

# The subsystem with the ECO tile in all eight places
# The top's layout is the frozen one: its DEF, netlist and wires are copied
# unchanged, and only its GDS is merged again with the ECO tile's GDS. The
# abstract check above keeps the tile's pins and outline as the top saw them.
# The chain list takes each tile chain from the ECO tile, whose new registers
# joined its chains; the top's scan wiring stays as it was.
.PHONY: layout-top-eco
TOP_ECO ?= $(BUILD)/link_subsystem/eco
TOP_ECO_COPIES := 7_finish.odb 7_finish.def link_subsystem.v link_subsystem.spef

$(TOP_ECO)/link_subsystem.gds: $(SUBSYSTEM_LAYOUT)/7_finish.odb $(ECO_LAYOUT)/link_tile.gds $(ECO_LAYOUT)/link_tile.lef \
		$(ECO_LAYOUT)/scan_chains.txt flow/merge_gds.py scripts/eco_top_chains.py | eco-lef-check
	@mkdir -p $(TOP_ECO)
	cd $(SUBSYSTEM_LAYOUT) && cp $(TOP_ECO_COPIES) $(abspath $(TOP_ECO))/
	$(PYTHON) scripts/eco_top_chains.py $(SUBSYSTEM_LAYOUT)/scan_chains.txt $(TILE_LAYOUT)/scan_chains.txt \
		$(ECO_LAYOUT)/scan_chains.txt $(TOP_ECO)/scan_chains.txt
	REPLAY_RAM_LEF=$(abspath $(REPLAY_RAM_LEF)) BLOCK_LEFS=$(abspath $(ECO_LAYOUT)/link_tile.lef) \
		$(KLAYOUT) -zz -r flow/merge_gds.py -rd def=$(SUBSYSTEM_LAYOUT)/7_finish.def \
		-rd out=$@ -rd platform=$(PLATFORM_DIR) -rd blocks="$(abspath $(ECO_LAYOUT)/link_tile.gds)" \
		> $(TOP_ECO)/7_gds.log 2>&1 || (tail -20 $(TOP_ECO)/7_gds.log; rm -f $@; exit 1)
	@grep -q "^merge_gds: wrote" $(TOP_ECO)/7_gds.log || (tail -5 $(TOP_ECO)/7_gds.log; \
		echo "FAIL: no GDS written"; rm -f $@; exit 1)
	@cd $(SUBSYSTEM_LAYOUT) && for file in $(TOP_ECO_COPIES); do \
		cmp -s $$file $(abspath $(TOP_ECO))/$$file || { echo "FAIL: the copy of $$file differs"; exit 1; }; done
	@echo "layout-top-eco: the frozen top with the ECO tile's GDS in $(TOP_ECO)"

layout-top-eco: $(TOP_ECO)/link_subsystem.gds

# The chain list's own check, seen to fail: a frozen tile list that is the ECO tile's
.PHONY: eco-top-chains-broken
eco-top-chains-broken: $(TOP_ECO)/link_subsystem.gds
	@if $(PYTHON) scripts/eco_top_chains.py $(SUBSYSTEM_LAYOUT)/scan_chains.txt $(ECO_LAYOUT)/scan_chains.txt \
		$(ECO_LAYOUT)/scan_chains.txt $(TOP_ECO)/broken_chains.txt > $(TOP_ECO)/broken_chains.log 2>&1; then \
		echo "FAIL: the chain list took tile sections that differ from the frozen tile's chains"; exit 1; fi
	@grep -q "^eco_top_chains: FAIL: top chain [0-9]* is not chain [0-9]* of the frozen tile" $(TOP_ECO)/broken_chains.log \
		|| { cat $(TOP_ECO)/broken_chains.log; echo "FAIL: the chain list failed for another reason"; exit 1; }
	@echo "PASS: the chain list refused a top list whose tile sections differ from the named frozen tile's"

# Own checks on the ECO'd levels
# The same checks as on the frozen levels, on the ECO tile's netlist, wires and
# chains and on the subsystem that holds it, with reports under reports/eco.
# Each check's broken twin runs on the frozen levels.
.PHONY: flat-timing-eco scan-shift-eco scan-shift-top-eco xprop-eco top-drop-eco own-checks-eco
ECO_REPORTS := $(BUILD)/reports/$(ECO_NAME)
eco_checks = $(MAKE) --no-print-directory TILE_FINAL=$(ECO_LAYOUT) SCAN_BUILD=$(BUILD)/scan/$(ECO_NAME) \
	XPROP_BUILD=$(BUILD)/xprop/$(ECO_NAME) SUMMARIES=$(ECO_REPORTS) REPORTS=$(ECO_REPORTS)

flat-timing-eco: $(TOP_ECO)/link_subsystem.gds
	$(eco_checks) TOP_FINAL_NETLIST=$(TOP_ECO)/link_subsystem.v TOP_FINAL_SPEF=$(TOP_ECO)/link_subsystem.spef \
		TOP_FINAL_DB=$(TOP_ECO)/7_finish.def flat-timing

scan-shift-eco: $(ECO_LAYOUT)/9_finish.odb
	$(eco_checks) scan-shift

scan-shift-top-eco: $(TOP_ECO)/link_subsystem.gds
	$(eco_checks) SCAN_TOP_NETLIST=$(TOP_ECO)/link_subsystem.v SCAN_TOP_CHAINS=$(TOP_ECO)/scan_chains.txt scan-shift-top

# The four-state check on the patched RTL and on the ECO tile's netlist
xprop-eco: $(ECO_LAYOUT)/9_finish.odb
	python3 scripts/xprop.py --rtl $(ECO_SOURCES) --out $(BUILD)/xprop/$(ECO_NAME)/rtl --summary $(ECO_REPORTS)/xprop_rtl.txt; \
	status=$$?; cat $(ECO_REPORTS)/xprop_rtl.txt 2>/dev/null; exit $$status
	$(eco_checks) XPROP_NETLIST=$(ECO_LAYOUT)/link_tile.v xprop-netlist

# The own drop estimate of the subsystem with the ECO tile, from both ECO runs
top-drop-eco: $(TOP_ECO)/link_subsystem.gds
	$(eco_checks) TOP_DROP_DEF=$(TOP_ECO)/7_finish.def TILE_SIGNOFF_RUN=$(BUILD)/signoff/link_tile_$(ECO_NAME) \
		TOP_SIGNOFF_RUN=$(BUILD)/signoff/link_subsystem_$(ECO_NAME) top-drop

# The same estimate seen to fail, on the subsystem with the ECO tile
.PHONY: top-drop-eco-broken
top-drop-eco-broken: $(TOP_ECO)/link_subsystem.gds
	$(eco_checks) TOP_DROP_DEF=$(TOP_ECO)/7_finish.def TILE_SIGNOFF_RUN=$(BUILD)/signoff/link_tile_$(ECO_NAME) \
		TOP_SIGNOFF_RUN=$(BUILD)/signoff/link_subsystem_$(ECO_NAME) top-drop-broken

own-checks-eco: flat-timing-eco scan-shift-eco scan-shift-top-eco xprop-eco

# The InitFC spacing ECO on the elastic-buffer ECO's routed tile
# The same rules run again with the second ECO's sources, prefix and folders,
# with the first ECO's layout as the one that is edited. Every level of the
# first ECO is brought up to date before, and none of its files is rewritten.
.PHONY: layout-tile-eco2 views-tile-eco2 layout-top-eco2 own-checks-eco2 eco2-checks-broken top-drop-eco2 top-drop-eco2-broken
ECO2_LAYOUT := $(BUILD)/link_tile/eco2
TOP_ECO2 := $(BUILD)/link_subsystem/eco2
# The edited layout's netlist is proven against the RTL in two steps. Proven
# directly, the check found no relation between the registers in 1,500 s, with
# the hints of either ECO's synthesis; the edited layout equals the patched
# synthesis register by register, and that synthesis equals the RTL.
eco2_make = $(MAKE) --no-print-directory ECO_SOURCES=$(ECO2_SRC) ECO_LAYOUT=$(ECO2_LAYOUT) ECO_BASE=$(ECO_LAYOUT) \
	ECO_NAME=eco2 ECO_PREFIX=eco2_ ECO_CONFIG=signoff/link_tile_eco2.toml TOP_ECO=$(TOP_ECO2) \
	ECO_RTL_NETLIST=$(ECO2_LAYOUT)/synth/link_tile.v

layout-tile-eco2: eco2-src
	$(MAKE) --no-print-directory layout-tile-eco views-tile-eco
	$(eco2_make) layout-tile-eco

views-tile-eco2: layout-tile-eco2
	$(eco2_make) views-tile-eco

layout-top-eco2: views-tile-eco2
	$(MAKE) --no-print-directory layout-top
	$(eco2_make) layout-top-eco

own-checks-eco2: layout-top-eco2
	$(eco2_make) flat-timing-eco scan-shift-eco scan-shift-top-eco xprop-eco

eco2-checks-broken: layout-top-eco2
	$(eco2_make) eco-equiv-broken eco-lef-check-broken eco-lane-check-broken eco-top-chains-broken

top-drop-eco2: layout-top-eco2
	$(eco2_make) top-drop-eco

top-drop-eco2-broken: layout-top-eco2
	$(eco2_make) top-drop-eco-broken

.PHONY: eco2-except
eco2-except: layout-tile-eco2
	$(eco2_make) eco-except

# Picture of the second ECO's new cells on the first ECO's tile
# The drawing needs a Python with the klayout module.
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
.PHONY: eco2-picture
eco2-picture: layout-tile-eco2
	$(KLAYOUT_PYTHON) scripts/eco_picture.py $(ECO_LAYOUT)/9_finish.def $(ECO2_LAYOUT)/9_finish.def \
		$(ECO2_LAYOUT)/link_tile_eco2.png --lef $(REPLAY_RAM_LEF)
