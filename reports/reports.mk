# Reports over both levels
# Each runs on the final netlists, wires and databases of the tile and the top,
# and fails when one of them is missing.

.PHONY: flat-timing flat-timing-broken vt-mix vt-mix-tile vt-mix-top vt-mix-broken \
	clock-report clock-report-tile clock-report-top clock-report-broken top-drop top-drop-broken top-drop-test \
	power-causes power-causes-broken
	clock-report clock-report-tile clock-report-top clock-report-broken clock-skew-tile clock-skew-tile-broken top-drop top-drop-broken top-drop-test

REPORTS := $(BUILD)/reports
REPORT_THREADS ?= 2

# Finished tile, by default the one whose views the top was built with
TILE_FINAL ?= $(TILE_VIEWS)
TILE_FINAL_NETLIST ?= $(TILE_FINAL)/link_tile.v
TILE_FINAL_SPEF ?= $(TILE_FINAL)/link_tile.spef
TILE_FINAL_DB ?= $(TILE_FINAL)/9_finish.def
TILE_PLACED_DB ?= $(TILE_FINAL)/6_scan_stitch.def

# Finished top
TOP_FINAL_NETLIST ?= $(SUBSYSTEM_LAYOUT)/link_subsystem.v
TOP_FINAL_SPEF ?= $(SUBSYSTEM_LAYOUT)/link_subsystem.spef
TOP_FINAL_DB ?= $(SUBSYSTEM_LAYOUT)/7_finish.def
TILE_INSTANCES := u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7

# verdicts NAME,DIR,SESSIONS: print each session's verdict and fail unless all passed
define verdicts
	@failed=0; for session in $(3); do \
		grep -h "^$(subst -,_,$(1)): \(PASS\|FAIL\)" $(2)/$$session.log \
			|| echo "$(subst -,_,$(1)): FAIL $$session: no verdict in $(2)/$$session.log"; \
		grep -q "^$(subst -,_,$(1)): PASS" $(2)/$$session.log || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -eq 0 ]; then echo "$(1): PASS $(words $(3)) sessions, reports in $(2)"; \
	else echo "$(1): FAIL $$failed of $(words $(3)) sessions, reports in $(2)"; exit 1; fi
endef

# Flat timing, one session for each mode and corner, all four at once
FLAT_SESSIONS := func_slow func_fast shift_slow shift_fast
flat_env = PLATFORM_DIR=$(PLATFORM_DIR) KIT_BUILD=$(abspath $(KIT_BUILD)) FLAT_TOP=link_subsystem \
	TOP_NETLIST=$(abspath $(TOP_FINAL_NETLIST)) TOP_SPEF=$(abspath $(TOP_FINAL_SPEF)) TOP_DEF=$(abspath $(TOP_FINAL_DB)) \
	TILE_NETLIST=$(abspath $(TILE_FINAL_NETLIST)) TILE_SPEF=$(abspath $(TILE_FINAL_SPEF)) TILE_INSTANCES="$(TILE_INSTANCES)"

# flat_sessions DIR,SESSIONS,EXTRA_ENV: start every session, wait for all, print the table
define flat_sessions
	@mkdir -p $(1)
	@rm -f $(1)/*.rpt $(1)/*.log
	@for session in $(2); do \
		mode=$${session%_*}; corner=$${session#*_}; \
		echo "flat-timing: $$mode at $$corner, log $(1)/$$session.log"; \
		$(flat_env) FLAT_MODE=$$mode FLAT_CORNER=$$corner \
			FLAT_SDC=$$([ $$mode = func ] && echo $(abspath $(SUBSYSTEM_SDC)) || echo $(abspath $(SUBSYSTEM_SHIFT_SDC))) \
			FLAT_REPORT=$(abspath $(1))/$$session.rpt $(3) \
			$(PNR) scripts/flat_timing.tcl > $(1)/$$session.log 2>&1 & \
	done; wait
	@printf "%-8s %-6s %10s %12s %10s %12s\n" Mode Corner "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS"
	@for session in $(2); do grep -h -E "^(func|shift) +(slow|fast) " $(1)/$$session.rpt 2>/dev/null || true; done
endef

flat-timing: private THREADS = $(REPORT_THREADS)
flat-timing: kit
	$(call flat_sessions,$(REPORTS)/flat,$(FLAT_SESSIONS),)
	@grep -h "and its stations" $(foreach session,$(FLAT_SESSIONS),$(REPORTS)/flat/$(session).log) || true
	@{ echo "Flat timing of link_subsystem with $(words $(TILE_INSTANCES)) tiles (ps)"; \
		echo "Tile: $(TILE_FINAL_NETLIST)"; \
		echo "Top: $(TOP_FINAL_NETLIST)"; \
		printf "%-8s %-6s %10s %12s %10s %12s %8s %7s\n" Mode Corner "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS" "Budgets" "Resets"; \
		for session in $(FLAT_SESSIONS); do \
			row=$$(grep -h -E "^(func|shift) +(slow|fast) " $(REPORTS)/flat/$$session.rpt 2>/dev/null | head -1); \
			budgets=$$(sed -n 's/^flat_timing: port budgets: \([0-9]*\) .*/\1/p' $(REPORTS)/flat/$$session.log); \
			resets=$$(sed -n 's/^flat_timing: reset spread: \([0-9]*\) .*/\1/p' $(REPORTS)/flat/$$session.log); \
			if [ -n "$$row" ]; then printf "%s %8s %7s\n" "$$row" "$${budgets:--}" "$${resets:--}"; \
			else echo "$$session: no result"; fi; \
		done; \
		echo "Budgets and Resets count the tile groups and reset pins outside their share."; \
		grep -h "func slow: u_tile[37] and its stations" $(REPORTS)/flat/func_slow.log | sed 's/^flat_timing: //; s/ ([0-9]* s)$$//'; \
		grep -h "^flat_timing: \(PASS\|FAIL\)" $(foreach session,$(FLAT_SESSIONS),$(REPORTS)/flat/$(session).log) \
			| sed 's/ (\/.*)$$//; s/^flat_timing: //'; \
	} > $(REPORTS)/flat_timing.txt
	@echo "flat-timing: excerpt in $(REPORTS)/flat_timing.txt"
	$(call verdicts,flat-timing,$(REPORTS)/flat,$(FLAT_SESSIONS))

# The same run, seen to fail: every tile wire thirty times its capacitance at
# the slow corner, which must fail setup and the reset spread, a top SPEF
# without nets at the fast corner, and no top SPEF
FLAT_BROKEN := $(REPORTS)/flat_broken
flat-timing-broken: private THREADS = $(REPORT_THREADS)
flat-timing-broken: kit
	@mkdir -p $(FLAT_BROKEN)
	awk '/^\*CAP/ {in_cap = 1; print; next} /^\*(RES|END|CONN|D_NET)/ {in_cap = 0} in_cap && NF >= 3 {$$NF = $$NF * 30} {print}' \
		$(TILE_FINAL_SPEF) > $(FLAT_BROKEN)/link_tile_heavy.spef
	awk '/^\*(NAME_MAP|PORTS|D_NET)/ {exit} {print}' $(TOP_FINAL_SPEF) > $(FLAT_BROKEN)/link_subsystem_header.spef
	printf '*PORTS\ncore_rst_n I\n\n*D_NET core_rst_n 0.0001\n*CONN\n*P core_rst_n I\n*CAP\n1 core_rst_n 0.0001\n*END\n' \
		>> $(FLAT_BROKEN)/link_subsystem_header.spef
	$(call flat_sessions,$(FLAT_BROKEN)/heavy,func_slow,TILE_SPEF=$(abspath $(FLAT_BROKEN)/link_tile_heavy.spef))
	$(call flat_sessions,$(FLAT_BROKEN)/bare,func_fast,TOP_SPEF=$(abspath $(FLAT_BROKEN)/link_subsystem_header.spef))
	$(call flat_sessions,$(FLAT_BROKEN)/missing,shift_fast,TOP_SPEF=$(abspath $(FLAT_BROKEN)/no_such.spef))
	@grep -q "^flat_timing: FAIL func slow: setup WNS -" $(FLAT_BROKEN)/heavy/func_slow.log \
		|| { echo "flat-timing-broken: FAIL heavy tile wires did not fail setup"; exit 1; }
	@grep -q "^flat_timing: reset spread: [1-9][0-9]* resets over" $(FLAT_BROKEN)/heavy/func_slow.log \
		|| { echo "flat-timing-broken: FAIL heavy tile wires kept every reset within its share"; exit 1; }
	@grep -q "^flat_timing: FAIL func fast: .*[1-9][0-9]* loaded drivers without wires" $(FLAT_BROKEN)/bare/func_fast.log \
		|| { echo "flat-timing-broken: FAIL a top SPEF without nets was not failed"; exit 1; }
	@grep -q "^flat_timing: FAIL shift fast: cannot run" $(FLAT_BROKEN)/missing/shift_fast.log \
		|| { echo "flat-timing-broken: FAIL a missing top SPEF did not stop the run"; exit 1; }
	@echo "flat-timing-broken: PASS flat timing failed heavy tile wires (setup and reset spread), a top without wires and a missing top SPEF"

# Vt mix of each level's final netlist; the top also as the flat total with its tiles
vt-mix: vt-mix-tile vt-mix-top
	@cat $(REPORTS)/vt_mix_tile.txt $(REPORTS)/vt_mix_top.txt > $(REPORTS)/vt_mix.txt
	@echo "vt-mix: excerpt in $(REPORTS)/vt_mix.txt"

vt-mix-tile:
	@mkdir -p $(REPORTS)
	@$(PYTHON) scripts/vt_mix.py $(TILE_FINAL_NETLIST) --top link_tile > $(REPORTS)/vt_mix_tile.txt; \
	status=$$?; cat $(REPORTS)/vt_mix_tile.txt; exit $$status

vt-mix-top:
	@mkdir -p $(REPORTS)
	@$(PYTHON) scripts/vt_mix.py $(TOP_FINAL_NETLIST) --top link_subsystem \
		--block-netlist $(TILE_FINAL_NETLIST) --block link_tile > $(REPORTS)/vt_mix_top.txt; \
	status=$$?; cat $(REPORTS)/vt_mix_top.txt; exit $$status

# The same count, seen to fail: a tile whose every cell is SLVT, and a netlist without the module
vt-mix-broken:
	@mkdir -p $(REPORTS)/vt_broken
	sed -E 's/_ASAP7_75t_(R|L) /_ASAP7_75t_SL /' $(TILE_FINAL_NETLIST) > $(REPORTS)/vt_broken/link_tile_slvt.v
	echo "// no module" > $(REPORTS)/vt_broken/empty.v
	@if $(PYTHON) scripts/vt_mix.py $(REPORTS)/vt_broken/link_tile_slvt.v --top link_tile > $(REPORTS)/vt_broken/slvt.txt; then \
		cat $(REPORTS)/vt_broken/slvt.txt; echo "vt-mix-broken: FAIL an all-SLVT tile passed"; exit 1; fi
	@grep "^vt_mix: FAIL" $(REPORTS)/vt_broken/slvt.txt
	@if $(PYTHON) scripts/vt_mix.py $(REPORTS)/vt_broken/empty.v --top link_tile > $(REPORTS)/vt_broken/empty.txt; then \
		cat $(REPORTS)/vt_broken/empty.txt; echo "vt-mix-broken: FAIL a netlist without the module passed"; exit 1; fi
	@grep "^vt_mix: FAIL" $(REPORTS)/vt_broken/empty.txt
	@echo "vt-mix-broken: PASS the Vt count failed an all-SLVT tile and a netlist without the module"

# Clock trees of each routed level at both corners, the two corners side by side
CLOCK_REPORTS := $(REPORTS)/clock
clock_env_link_tile = $(tile_env) STAGE_DB=$(abspath $(TILE_FINAL_DB)) STAGE_SPEF=$(abspath $(TILE_FINAL_SPEF))
clock_env_link_subsystem = $(top_env) STAGE_DB=$(abspath $(TOP_FINAL_DB)) STAGE_SPEF=$(abspath $(TOP_FINAL_SPEF))

# clock_sessions LEVEL: run both corners of one level and print its table
define clock_sessions
	@mkdir -p $(CLOCK_REPORTS)
	@rm -f $(CLOCK_REPORTS)/$(1)_*.txt $(CLOCK_REPORTS)/$(1)_*.log
	@for corner in slow fast; do \
		echo "clock-report: $(1) at $$corner, log $(CLOCK_REPORTS)/$(1)_$$corner.log"; \
		$(clock_env_$(1)) CLOCK_CORNER=$$corner CLOCK_TABLE=$(abspath $(CLOCK_REPORTS))/$(1)_$$corner.txt \
			$(PNR) scripts/clock_report.tcl > $(CLOCK_REPORTS)/$(1)_$$corner.log 2>&1 & \
	done; wait
	@{ echo "clock-report: latency in ps from the clock port to each register's clock pin"; \
		printf "%-15s %-20s %-6s %9s %8s %8s %8s %8s\n" Level Clock Corner Registers Min Mean Max Skew; \
		cat $(CLOCK_REPORTS)/$(1)_slow.txt $(CLOCK_REPORTS)/$(1)_fast.txt 2>/dev/null; \
		grep -h "^clock_report: \(PASS\|FAIL\) " $(CLOCK_REPORTS)/$(1)_slow.log $(CLOCK_REPORTS)/$(1)_fast.log; \
	} > $(REPORTS)/clock_report_$(1).txt; cat $(REPORTS)/clock_report_$(1).txt
	$(call verdicts,clock-report,$(CLOCK_REPORTS),$(1)_slow $(1)_fast)
endef

clock-report: clock-report-tile clock-report-top

clock-report-tile: private THREADS = $(REPORT_THREADS)
clock-report-tile: kit
	$(call clock_sessions,link_tile)

clock-report-top: private THREADS = $(REPORT_THREADS)
clock-report-top: kit
	$(call clock_sessions,link_subsystem)

# The same report, seen to fail: the tile's placed database, before its tree
clock-report-broken: private THREADS = $(REPORT_THREADS)
clock-report-broken: kit
	@mkdir -p $(REPORTS)/clock_broken
	@if $(tile_env) STAGE_DB=$(abspath $(TILE_PLACED_DB)) STAGE_SPEF=$(abspath $(TILE_FINAL_SPEF)) \
		CLOCK_CORNER=slow CLOCK_TABLE=$(abspath $(REPORTS)/clock_broken)/link_tile_slow.txt \
		$(PNR) scripts/clock_report.tcl > $(REPORTS)/clock_broken/link_tile_slow.log 2>&1; then \
		echo "clock-report-broken: FAIL the clock report passed a tile without a tree"; exit 1; fi
	@grep "^clock_report: FAIL link_tile slow: [1-9][0-9]* clocks without a tree" $(REPORTS)/clock_broken/link_tile_slow.log \
		|| { echo "clock-report-broken: FAIL the clock report failed for another reason"; tail -3 $(REPORTS)/clock_broken/link_tile_slow.log; exit 1; }
	@echo "clock-report-broken: PASS the clock report failed the placed tile, which has no tree"

# Register clock skew and hold cells of the routed tile against the revision's
# targets, at the slow corner
TILE_SLOW_SPEF ?= $(TILE_FINAL)/link_tile_slow.spef
skew_env = $(tile_env) STAGE_SPEF=$(abspath $(TILE_SLOW_SPEF))

clock-skew-tile: private THREADS = $(REPORT_THREADS)
clock-skew-tile: kit
	@mkdir -p $(REPORTS)
	@$(skew_env) STAGE_DB=$(abspath $(TILE_FINAL_DB)) $(PNR) scripts/clock_skew_report.tcl \
		> $(REPORTS)/clock_skew_tile.log 2>&1; status=$$?; \
		grep "^clock_skew_report:" $(REPORTS)/clock_skew_tile.log | tee $(REPORTS)/clock_skew_tile.txt; exit $$status

# The same report, seen to fail: the routed tile against a 1 ps limit, and the
# placed tile, which has no tree
clock-skew-tile-broken: private THREADS = $(REPORT_THREADS)
clock-skew-tile-broken: kit
	@mkdir -p $(REPORTS)/clock_skew_broken
	@if $(skew_env) STAGE_DB=$(abspath $(TILE_FINAL_DB)) SKEW_LIMIT=1 HOLD_CELL_LIMIT=1000000 $(PNR) scripts/clock_skew_report.tcl \
		> $(REPORTS)/clock_skew_broken/limit.log 2>&1; then \
		echo "clock-skew-tile-broken: FAIL the report passed a 1 ps limit"; exit 1; fi
	@grep "^clock_skew_report: FAIL core_clk spreads .* over 1.0 ps" $(REPORTS)/clock_skew_broken/limit.log \
		|| { echo "clock-skew-tile-broken: FAIL the report failed the 1 ps limit for another reason"; \
		tail -3 $(REPORTS)/clock_skew_broken/limit.log; exit 1; }
	@if $(skew_env) STAGE_DB=$(abspath $(TILE_PLACED_DB)) $(PNR) scripts/clock_skew_report.tcl \
		> $(REPORTS)/clock_skew_broken/placed.log 2>&1; then \
		echo "clock-skew-tile-broken: FAIL the report passed the placed tile"; exit 1; fi
	@grep "^clock_skew_report: FAIL core_clk has no tree" $(REPORTS)/clock_skew_broken/placed.log \
		|| { echo "clock-skew-tile-broken: FAIL the report failed the placed tile for another reason"; \
		tail -3 $(REPORTS)/clock_skew_broken/placed.log; exit 1; }
	@echo "clock-skew-tile-broken: PASS the report failed a 1 ps limit and a tile without a tree"

# Static drop of the top grid, each tile's current drawn where its own drop run
# saw it enter the tile's supply pins
TOP_DROP_DEF ?= $(TOP_FINAL_DB)
TOP_DROP_TILE_LEF ?= $(TILE_FINAL)/link_tile.lef
TILE_SIGNOFF_RUN ?= $(BUILD)/signoff/link_tile
TOP_SIGNOFF_RUN ?= $(BUILD)/signoff/link_subsystem
TOP_DROP := $(REPORTS)/top_drop
top_drop = OMP_NUM_THREADS=$(REPORT_THREADS) OPENBLAS_NUM_THREADS=$(REPORT_THREADS) $(PYTHON) scripts/top_drop.py \
	--def $(TOP_DROP_DEF) --tile-lef $(TOP_DROP_TILE_LEF) --tile-run $(TILE_SIGNOFF_RUN) --top-run $(TOP_SIGNOFF_RUN) \
	--power signoff/link_subsystem.power.toml --platform $(PLATFORM_DIR)

top-drop:
	@mkdir -p $(REPORTS)
	@set -o pipefail; $(top_drop) | tee $(REPORTS)/top_drop.txt

# The same estimate, seen to fail: every load four times its current, the grid
# without M8, and a tile run without its current files
top-drop-broken:
	@mkdir -p $(TOP_DROP)/no_currents
	cp $(TILE_SIGNOFF_RUN)/report.json $(TOP_DROP)/no_currents/
	@if $(top_drop) --scale-current 4 > $(TOP_DROP)/heavy.txt; then \
		cat $(TOP_DROP)/heavy.txt; echo "top-drop-broken: FAIL four times the current passed"; exit 1; fi
	@grep "^top_drop: V[DS]*: miss: top grid" $(TOP_DROP)/heavy.txt \
		|| { tail -3 $(TOP_DROP)/heavy.txt; echo "top-drop-broken: FAIL four times the current failed for another reason"; exit 1; }
	@if $(top_drop) --drop-layer M8 > $(TOP_DROP)/no_m8.txt; then \
		cat $(TOP_DROP)/no_m8.txt; echo "top-drop-broken: FAIL the grid without M8 passed"; exit 1; fi
	@grep "^top_drop: FAIL cannot run: .* no source reaches" $(TOP_DROP)/no_m8.txt \
		|| { tail -3 $(TOP_DROP)/no_m8.txt; echo "top-drop-broken: FAIL the grid without M8 failed for another reason"; exit 1; }
	@if $(top_drop) --tile-run $(TOP_DROP)/no_currents > $(TOP_DROP)/no_currents.txt; then \
		cat $(TOP_DROP)/no_currents.txt; echo "top-drop-broken: FAIL a tile run without current files passed"; exit 1; fi
	@grep "^top_drop: FAIL cannot run: tile current file .* is missing" $(TOP_DROP)/no_currents.txt \
		|| { tail -3 $(TOP_DROP)/no_currents.txt; echo "top-drop-broken: FAIL a tile run without current files failed for another reason"; exit 1; }
	@echo "top-drop-broken: PASS the estimate failed four times the current, the grid without M8 and a tile run without current files"

# Hand-worked cases of the solver
top-drop-test:
	@$(PYTHON) tests/drop/top_drop_test.py

# Power by group and unit, and the enable registers a clock gate could hold,
# from the sign-off runs of the tile and subsystem with both ECOs in the build
# folder POWER_BUILD (by default this one)
POWER_BUILD ?= $(BUILD)
POWER_RUN ?= $(notdir $(abspath $(POWER_BUILD)))
POWER_TILE_RUN := $(POWER_BUILD)/signoff/link_tile_eco2
POWER_TOP_RUN := $(POWER_BUILD)/signoff/link_subsystem_eco2
POWER_REPORTS := $(REPORTS)/power
power_tile = $(PYTHON) scripts/power_by_unit.py --netlist $(POWER_BUILD)/link_tile/eco2/link_tile.v --top link_tile \
	--limits signoff/link_tile.limits.toml --run $(POWER_RUN)
power_top = $(PYTHON) scripts/power_by_unit.py --run-dir $(POWER_TOP_RUN) \
	--netlist $(POWER_BUILD)/link_subsystem/eco2/link_subsystem.v --top link_subsystem \
	--block link_tile=$(POWER_TILE_RUN)/report.json --run $(POWER_RUN) \
	--unit 'u_tile*=tiles' --unit 'u_*_station*=spine stations' --unit 'u_band_port*=band port registers' \
	--unit 'u_ring_root=ring root' --unit 'u_*=the rest'
enable_activity = $(PYTHON) scripts/enable_activity.py --netlist $(POWER_BUILD)/link_tile/eco2/link_tile.v \
	--top link_tile --run $(POWER_RUN)

power-causes:
	@mkdir -p $(POWER_REPORTS)
	$(power_tile) --run-dir $(POWER_TILE_RUN) --out $(POWER_REPORTS)/tile_power.rst > $(POWER_REPORTS)/tile_power.log
	$(power_top) --out $(POWER_REPORTS)/top_power.rst > $(POWER_REPORTS)/top_power.log
	$(enable_activity) --run-dir $(POWER_TILE_RUN) --out $(POWER_REPORTS)/enable_groups.rst \
		--csv $(POWER_REPORTS)/enable_groups.csv > $(POWER_REPORTS)/enable_groups.log
	@grep -h "^\(power_by_unit\|enable_activity\): PASS" $(POWER_REPORTS)/*.log
	@echo "power-causes: PASS tables in $(POWER_REPORTS)"

# The same reports, seen to fail: a tile table with every other instance left
# out, which no longer adds up to the report, and a run without its activity
POWER_BROKEN := $(POWER_REPORTS)/broken
power-causes-broken:
	@mkdir -p $(POWER_BROKEN)/half/power $(POWER_BROKEN)/quiet/power
	cp $(POWER_TILE_RUN)/report.json $(POWER_TILE_RUN)/power/*.lib $(POWER_BROKEN)/half/power/
	mv $(POWER_BROKEN)/half/power/report.json $(POWER_BROKEN)/half/
	awk 'NR == 1 || NR % 2 == 0' $(POWER_TILE_RUN)/power/instances.tsv > $(POWER_BROKEN)/half/power/instances.tsv
	cp $(POWER_TILE_RUN)/power/instances.tsv $(POWER_TILE_RUN)/power/*.lib $(POWER_BROKEN)/quiet/power/
	@if $(power_tile) --run-dir $(POWER_BROKEN)/half --out $(POWER_BROKEN)/half.rst > $(POWER_BROKEN)/half.log; then \
		echo "power-causes-broken: FAIL half the instances passed"; exit 1; fi
	@grep "^power_by_unit: FAIL total" $(POWER_BROKEN)/half.log \
		|| { tail -3 $(POWER_BROKEN)/half.log; echo "power-causes-broken: FAIL half the instances failed for another reason"; exit 1; }
	@if $(enable_activity) --run-dir $(POWER_BROKEN)/quiet --out $(POWER_BROKEN)/quiet.rst --csv $(POWER_BROKEN)/quiet.csv \
		> $(POWER_BROKEN)/quiet.log; then echo "power-causes-broken: FAIL a run without activity passed"; exit 1; fi
	@grep "^enable_activity: FAIL cannot run: .*activity.tcl is missing" $(POWER_BROKEN)/quiet.log \
		|| { tail -3 $(POWER_BROKEN)/quiet.log; echo "power-causes-broken: FAIL a run without activity failed for another reason"; exit 1; }
	@echo "power-causes-broken: PASS the tables failed half an instance table and a run without activity"

# Hold cells by cause, on a finished release build folder
# Each level is read at FF and at SS in sessions of their own, with sign-off's
# wires, then flat at FF beside the top with the tile's views.
.PHONY: hold-causes hold-causes-broken
HOLD_BUILD ?= $(BUILD)
HOLD_RUN ?= release-1.1
HOLD_TILE ?= $(HOLD_BUILD)/link_tile/eco2
HOLD_TILE_STAGES ?= $(HOLD_BUILD)/link_tile/layout
HOLD_TOP ?= $(HOLD_BUILD)/link_subsystem/eco2
HOLD_TOP_STAGES ?= $(HOLD_BUILD)/link_subsystem/layout
HOLD_TILE_SIGNOFF ?= $(HOLD_BUILD)/signoff/link_tile_eco2
HOLD_TOP_SIGNOFF ?= $(HOLD_BUILD)/signoff/link_subsystem_eco2
HOLD_REPORTS := $(REPORTS)/hold
hold_kit = FLOW_DIR=$(abspath flow) PLATFORM_DIR=$(PLATFORM_DIR) KIT_BUILD=$(abspath $(KIT_BUILD)) \
	REPLAY_RAM_LEF=$(abspath $(REPLAY_RAM_LEF)) LAYOUT_DIR=$(abspath $(HOLD_REPORTS))/scratch THREADS=$(REPORT_THREADS)
hold_env_link_tile = $(hold_kit) LEVEL=link_tile SDC_FILE=$(abspath constraints/link_tile_func.sdc) \
	STAGE_DB=$(abspath $(HOLD_TILE))/9_finish.def
hold_env_link_subsystem = $(hold_kit) LEVEL=link_subsystem SDC_FILE=$(abspath $(SUBSYSTEM_SDC)) \
	STAGE_DB=$(abspath $(HOLD_TOP))/7_finish.def BLOCK_LEFS=$(abspath $(HOLD_TILE))/link_tile.lef \
	BLOCK_LIBS_FAST=$(abspath $(HOLD_TILE))/link_tile_fast.lib BLOCK_LIBS_SLOW=$(abspath $(HOLD_TILE))/link_tile_slow.lib \
	HOLD_EXTRA_TO='u_tile*/*' HOLD_EXTRA_THROUGH='u_tile*/*'
hold_spef_link_tile = $(abspath $(HOLD_TILE_SIGNOFF))/parasitics
hold_spef_link_subsystem = $(abspath $(HOLD_TOP_SIGNOFF))/parasitics

hold-causes: private THREADS = $(REPORT_THREADS)
hold-causes: kit $(REPLAY_RAM_LEF)
	@mkdir -p $(HOLD_REPORTS)
	@for level in link_tile link_subsystem; do for corner in fast slow; do \
		code=$$([ $$corner = fast ] && echo FF || echo SS); \
		echo "hold-causes: $$level at $$corner, log $(HOLD_REPORTS)/$${level}_$$corner.log"; \
		if [ $$level = link_tile ]; then \
			$(hold_env_link_tile) STAGE_SPEF=$(hold_spef_link_tile)/$$code.spef HOLD_CORNER=$$corner \
				HOLD_OUT=$(abspath $(HOLD_REPORTS))/$${level}_$$corner $(PNR) scripts/hold_classes.tcl \
				> $(HOLD_REPORTS)/$${level}_$$corner.log 2>&1 & \
		else \
			$(hold_env_link_subsystem) STAGE_SPEF=$(hold_spef_link_subsystem)/$$code.spef HOLD_CORNER=$$corner \
				HOLD_OUT=$(abspath $(HOLD_REPORTS))/$${level}_$$corner $(PNR) scripts/hold_classes.tcl \
				> $(HOLD_REPORTS)/$${level}_$$corner.log 2>&1 & \
		fi; \
	done; wait; done
	@echo "hold-causes: flat at fast, log $(HOLD_REPORTS)/flat_fast.log"
	@PLATFORM_DIR=$(PLATFORM_DIR) KIT_BUILD=$(abspath $(KIT_BUILD)) THREADS=$(REPORT_THREADS) \
		TOP_NETLIST=$(abspath $(HOLD_TOP))/link_subsystem.v TOP_SPEF=$(hold_spef_link_subsystem)/FF.spef \
		TILE_NETLIST=$(abspath $(HOLD_TILE))/link_tile.v TILE_SPEF=$(hold_spef_link_tile)/FF.spef \
		SDC_FILE=$(abspath $(SUBSYSTEM_SDC)) HOLD_CORNER=fast HOLD_OUT=$(abspath $(HOLD_REPORTS))/flat_fast \
		TILE_INSTANCES="$(TILE_INSTANCES)" $(PNR) scripts/hold_views.tcl > $(HOLD_REPORTS)/flat_fast.log 2>&1 || true
	@failed=0; for log in link_tile_fast link_tile_slow link_subsystem_fast link_subsystem_slow flat_fast; do \
		grep -h "^hold_\(classes\|views\): \(PASS\|FAIL\)" $(HOLD_REPORTS)/$$log.log \
			|| echo "hold-causes: FAIL no verdict in $(HOLD_REPORTS)/$$log.log"; \
		grep -q "^hold_\(classes\|views\): PASS" $(HOLD_REPORTS)/$$log.log || failed=1; \
	done; [ $$failed -eq 0 ]
	$(PYTHON) scripts/hold_classes.py --run $(HOLD_RUN) --level link_tile --fast $(HOLD_REPORTS)/link_tile_fast \
		--slow $(HOLD_REPORTS)/link_tile_slow --stages $(foreach stage,5_place 6_scan_stitch 7_cts 8_route,$(HOLD_TILE_STAGES)/$(stage).def) \
		> $(HOLD_REPORTS)/hold_classes_link_tile.txt
	$(PYTHON) scripts/hold_classes.py --run $(HOLD_RUN) --level link_subsystem --fast $(HOLD_REPORTS)/link_subsystem_fast \
		--slow $(HOLD_REPORTS)/link_subsystem_slow --stages $(foreach stage,4_place 5_cts 6_global_route 6_route,$(HOLD_TOP_STAGES)/$(stage).def) \
		> $(HOLD_REPORTS)/hold_classes_link_subsystem.txt
	$(PYTHON) scripts/hold_views.py --run $(HOLD_RUN) --views $(HOLD_REPORTS)/link_subsystem_fast --flat $(HOLD_REPORTS)/flat_fast \
		--tile $(HOLD_REPORTS)/link_tile_fast --fast-lib $(HOLD_TILE)/link_tile_fast.lib --slow-lib $(HOLD_TILE)/link_tile_slow.lib \
		> $(HOLD_REPORTS)/hold_views.txt
	@tail -n 1 $(HOLD_REPORTS)/hold_classes_link_tile.txt $(HOLD_REPORTS)/hold_classes_link_subsystem.txt $(HOLD_REPORTS)/hold_views.txt
	@echo "hold-causes: PASS tables in $(HOLD_REPORTS)"

# The same reading, seen to fail: a session without the tile's wires, and a
# session folder whose netlist holds no hold cell
hold-causes-broken: private THREADS = $(REPORT_THREADS)
hold-causes-broken: kit $(REPLAY_RAM_LEF)
	@mkdir -p $(HOLD_REPORTS)/broken/empty
	@if $(hold_env_link_tile) STAGE_SPEF=$(abspath $(HOLD_REPORTS))/broken/no_such.spef HOLD_CORNER=fast \
		HOLD_OUT=$(abspath $(HOLD_REPORTS))/broken/session $(PNR) scripts/hold_classes.tcl > $(HOLD_REPORTS)/broken/no_spef.log 2>&1; then \
		echo "hold-causes-broken: FAIL a session without wires passed"; exit 1; fi
	@grep -q "^hold_classes: FAIL link_tile fast: cannot run: no file" $(HOLD_REPORTS)/broken/no_spef.log \
		|| { tail -3 $(HOLD_REPORTS)/broken/no_spef.log; echo "hold-causes-broken: FAIL a session without wires failed for another reason"; exit 1; }
	@printf 'name\tmaster\tx\ty\tinput_net\toutput_net\nu_a\tBUFx2_ASAP7_75t_R\t0\t0\tn1\tn2\n' > $(HOLD_REPORTS)/broken/empty/cells.tsv
	@printf 'net\tdriver\tloads\nn1\t\tu_a/A:BUFx2_ASAP7_75t_R\n' > $(HOLD_REPORTS)/broken/empty/nets.tsv
	@echo '{"checks": []}' > $(HOLD_REPORTS)/broken/empty/hold_paths.json
	@if $(PYTHON) scripts/hold_classes.py --level link_tile --fast $(HOLD_REPORTS)/broken/empty --slow $(HOLD_REPORTS)/broken/empty \
		> $(HOLD_REPORTS)/broken/empty.txt; then echo "hold-causes-broken: FAIL a netlist without hold cells passed"; exit 1; fi
	@grep -q "^hold_classes: FAIL cannot run: .*no hold cells" $(HOLD_REPORTS)/broken/empty.txt \
		|| { cat $(HOLD_REPORTS)/broken/empty.txt; echo "hold-causes-broken: FAIL a netlist without hold cells failed for another reason"; exit 1; }
	@echo "hold-causes-broken: PASS the reading failed a session without wires and a netlist without hold cells"

# Revision B's targets that sign-off gives no figure for: hold cells at both
# levels, the tile's core-clock skew from its clock skew report, the global
# route's overflow at both levels and the placed cells over both levels
.PHONY: revision-report revision-report-broken
revision_report = $(PYTHON) scripts/revision_report.py --tile-def $(TILE_FINAL_DB) --top-def $(TOP_FINAL_DB) \
	--tile-route-log $(TILE_FINAL)/8_route.log --top-route-log $(SUBSYSTEM_LAYOUT)/6_global_route.log

# The clock skew report fails above its own limits, so its status is left to
# this report, which fails when the report could not be written
revision-report: kit
	@rm -f $(REPORTS)/clock_skew_tile.txt
	-@$(MAKE) --no-print-directory clock-skew-tile
	@set -o pipefail; $(revision_report) --skew $(REPORTS)/clock_skew_tile.txt | tee $(REPORTS)/revision_report.txt

# The same report, seen to fail: a route log without its summary line, a clock
# report without the core clock, and the hold-cell target set to one cell with
# no open items listed
REVISION_BROKEN := $(REPORTS)/revision_broken
revision-report-broken: kit
	@mkdir -p $(REVISION_BROKEN)
	@test -s $(REPORTS)/clock_skew_tile.txt || { echo "revision-report-broken: FAIL run make revision-report first"; exit 1; }
	grep -v "^summary: 8_global_route" $(TILE_FINAL)/8_route.log > $(REVISION_BROKEN)/8_route.log
	grep -v "core_clk" $(REPORTS)/clock_skew_tile.txt > $(REVISION_BROKEN)/clock_skew_tile.txt
	@if $(PYTHON) scripts/revision_report.py --tile-def $(TILE_FINAL_DB) --top-def $(TOP_FINAL_DB) \
		--tile-route-log $(REVISION_BROKEN)/8_route.log --top-route-log $(SUBSYSTEM_LAYOUT)/6_global_route.log \
		--skew $(REPORTS)/clock_skew_tile.txt > $(REVISION_BROKEN)/no_summary.txt; then \
		echo "revision-report-broken: FAIL a route log without its summary passed"; exit 1; fi
	@grep -q "FAIL cannot run: .* no summary line of 8_global_route" $(REVISION_BROKEN)/no_summary.txt \
		|| { tail -2 $(REVISION_BROKEN)/no_summary.txt; echo "revision-report-broken: FAIL the missing summary failed for another reason"; exit 1; }
	@if $(revision_report) --skew $(REVISION_BROKEN)/clock_skew_tile.txt > $(REVISION_BROKEN)/no_clock.txt; then \
		echo "revision-report-broken: FAIL a clock report without the core clock passed"; exit 1; fi
	@grep -q "FAIL cannot run: .* no core_clk line" $(REVISION_BROKEN)/no_clock.txt \
		|| { tail -2 $(REVISION_BROKEN)/no_clock.txt; echo "revision-report-broken: FAIL the missing clock failed for another reason"; exit 1; }
	@: > $(REVISION_BROKEN)/no_pending
	@if $(revision_report) --skew $(REPORTS)/clock_skew_tile.txt --tile-hold-max 1 --pending $(REVISION_BROKEN)/no_pending \
		> $(REVISION_BROKEN)/one_cell.txt; then \
		echo "revision-report-broken: FAIL a limit of one hold cell passed"; exit 1; fi
	@grep -q "^revision_report: miss hold cells, tile" $(REVISION_BROKEN)/one_cell.txt \
		|| { tail -2 $(REVISION_BROKEN)/one_cell.txt; echo "revision-report-broken: FAIL the one-cell limit failed for another reason"; exit 1; }
	@echo "revision-report-broken: PASS the report failed a route log without its summary, a clock report without the core clock and a one-cell hold limit"
