# Ballater-PLT link subsystem

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: all kit lint synth synth-tile synth-top test test-bench test-bench-tile test-bench-top test-placed check-placed check-placed-broken equiv equiv-broken early

BUILD := build
KIT_BUILD := $(BUILD)/kit
KIT := $(FLOW_HOME)/platforms/asap7
THREADS ?= 4

include tools/tools.mk
include flow/layout.mk
include flow/views.mk
include flow/spares.mk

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

# Checks of the placed tile, one session for each mode
PLACED_TILE := $(TILE_LAYOUT)/6_scan_stitch
check-placed: $(PLACED_TILE).odb scripts/check_placed.tcl
	for mode in func shift; do \
		$(tile_env) STAGE_DB=$(abspath $(PLACED_TILE).def) CHECK_SDC_FILES=$(abspath constraints/link_tile_$$mode.sdc) \
			$(PNR) scripts/check_placed.tcl > $(TILE_LAYOUT)/check_placed_$$mode.log 2>&1 \
			|| { grep "check_placed:" $(TILE_LAYOUT)/check_placed_$$mode.log; exit 1; }; \
		grep "check_placed: PASS" $(TILE_LAYOUT)/check_placed_$$mode.log; \
	done

# The same check on a broken copy: a macro moved off the die, supplies cut, a
# port delay gone, and the reset ports' maximum delay gone, which must leave the
# reset synchronizers' first stages unconstrained
check-placed-broken: $(PLACED_TILE).odb scripts/check_placed.tcl
	sed -E -e '0,/fakeregfile_32x46 \+ FIXED \( [0-9]+ [0-9]+ \)/s//fakeregfile_32x46 + FIXED ( 9000000 9000000 )/' \
		-e 's/\( \* VDD \)//g' $(PLACED_TILE).def > $(TILE_LAYOUT)/broken_placed.def
	grep -v -e "lane\*_tx_data" -e "^set_max_delay .*-from \$$reset_ports" constraints/link_tile_func.sdc \
		| sed 's/rx_tlp_ready credit_release/rx_tlp_ready no_such_port credit_release/' > $(TILE_LAYOUT)/broken_func.sdc
	@if $(tile_env) STAGE_DB=$(abspath $(TILE_LAYOUT)/broken_placed.def) CHECK_SDC_FILES=$(abspath $(TILE_LAYOUT)/broken_func.sdc) \
		$(PNR) scripts/check_placed.tcl > $(TILE_LAYOUT)/check_placed_broken.log 2>&1; then \
		echo "FAIL: the placed check passed a broken design"; exit 1; \
	fi
	@for expected in "match nothing" "unconstrained endpoints" "outside the die" "supply pins unconnected"; do \
		grep -q "check_placed: FAIL.*$$expected" $(TILE_LAYOUT)/check_placed_broken.log \
			|| { echo "FAIL: the placed check missed: $$expected"; exit 1; }; \
	done
	@grep -q "check_placed: unconstrained: u_reset_sync_ring" $(TILE_LAYOUT)/check_placed_broken.log \
		|| { echo "FAIL: the placed check passed a reset synchronizer without the reset ports' maximum delay"; exit 1; }
	@echo "PASS: the placed check failed the broken design on all four counts and on the unbounded reset synchronizer"

# Equivalence of the placed tile's netlist with the RTL
TILE_EQUIV := $(BUILD)/link_tile/equiv
$(TILE_EQUIV)/placed.v: $(PLACED_TILE).odb scripts/write_netlist.tcl
	mkdir -p $(TILE_EQUIV)
	$(tile_env) STAGE_DB=$(abspath $(PLACED_TILE).odb) NETLIST_OUT=$(abspath $@) $(PNR) scripts/write_netlist.tcl > $(TILE_EQUIV)/write_netlist.log 2>&1

equiv: $(TILE_EQUIV)/placed.v
	KIT_BUILD=$(KIT_BUILD) THREADS=$(THREADS) tools/equiv.sh link_tile rtl/link_tile.f $(TILE_EQUIV)/placed.v $(TILE_SYNTH)/stages $(TILE_EQUIV)/run

# The same proof against a netlist with one gate's inputs swapped for a constant
equiv-broken: $(TILE_EQUIV)/placed.v
	python3 scripts/break_netlist.py $(TILE_EQUIV)/placed.v $(TILE_EQUIV)/broken.v
	@if KIT_BUILD=$(KIT_BUILD) THREADS=$(THREADS) EQUIV_WALL_S=300 tools/equiv.sh link_tile rtl/link_tile.f $(TILE_EQUIV)/broken.v $(TILE_SYNTH)/stages $(TILE_EQUIV)/broken_run; then \
		echo "FAIL: the equivalence check passed a broken netlist"; exit 1; \
	fi
	@echo "PASS: the equivalence check failed the broken netlist"

# Sign-off's own checks of sources and bench, and of constraints before routing
# Mutants are drawn at the top, over every module of both levels; the tile's
# own draw runs with its whole sign-off.
test-bench: test-bench-tile test-bench-top

test-bench-tile: kit
	signoff run signoff/link_tile.toml --only lock,design,bench,coverage --out $(BUILD)/ci/link_tile.bench -j $(THREADS)

test-bench-top: kit
	signoff run signoff/link_subsystem.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/link_subsystem.bench -j $(THREADS)

early: $(PLACED_TILE).odb $(TOP_SYNTH)/link_subsystem.v
	signoff run signoff/link_tile.toml --early $(PLACED_TILE).def --out $(BUILD)/ci/link_tile.early -j $(THREADS)
	signoff run signoff/link_subsystem.toml --early $(TOP_SYNTH)/link_subsystem.v --out $(BUILD)/ci/link_subsystem.early -j $(THREADS)

test-placed: check-placed check-placed-broken floorplan-check floorplan-check-broken

# Sign-off of both levels from a clean build, and the own checks on each.
# The thread count is fixed, so that a rerun repeats every layout and figure.
# The sign-off runs share SIGNOFF_CORES, whose count changes no figure.
# SIGNOFF_RELEASE=release adds a run with the release bars for every level.
SIGNOFF_THREADS := 8
SIGNOFF_CORES ?= 8
SIGNOFF_RELEASE ?=
.PHONY: signoff
signoff:
	scripts/signoff_all.sh $(SIGNOFF_THREADS) $(BUILD)/signoff_all $(SIGNOFF_CORES) $(SIGNOFF_RELEASE)

# Continuous integration
test: test-bench test-placed equiv equiv-broken early top-drop-test unit

include model/model.mk
include tests/tests.mk
include tests/fold.mk
include tests/pins.mk
include tests/unit/unit.mk
include reports/reports.mk
