# Pin tables
# The tile must keep release 1.1's outline, pins, layers, shapes and pin order,
# and the subsystem its outline, ports and pin positions. The tables under
# signoff/pins are written from run release-1.1 by make pin-tables.

.PHONY: pin-check pin-check-top pin-check-broken pin-tables

PIN_TABLES := signoff/pins
PIN_BUILD := $(BUILD)/pins
PIN_TILE_LEF ?= $(TILE_LAYOUT)/link_tile.lef
PIN_TOP_DEF ?= $(SUBSYSTEM_LAYOUT)/7_finish.def

pin-check:
	python3 scripts/pin_table.py $(PIN_TILE_LEF) $(PIN_TABLES)/link_tile.pins --check

pin-check-top:
	python3 scripts/pin_table.py $(PIN_TOP_DEF) $(PIN_TABLES)/link_subsystem.pins --check

# The same checks on a tile copy with core_rst_n moved 0.5 um along its edge,
# and on a top copy with the port core_rst_n renamed
pin-check-broken:
	@mkdir -p $(PIN_BUILD)
	awk '/^  PIN core_rst_n$$/ { inside = 1 } inside && $$1 == "RECT" { $$3 += 0.5; $$5 += 0.5 } /^  END core_rst_n$$/ { inside = 0 } { print }' \
		$(PIN_TILE_LEF) > $(PIN_BUILD)/moved.lef
	@if cmp -s $(PIN_TILE_LEF) $(PIN_BUILD)/moved.lef; then echo "pin-check-broken: FAIL the tile copy was not altered"; exit 1; fi
	@if python3 scripts/pin_table.py $(PIN_BUILD)/moved.lef $(PIN_TABLES)/link_tile.pins --check > $(PIN_BUILD)/moved.log 2>&1; then \
		cat $(PIN_BUILD)/moved.log; echo "pin-check-broken: FAIL the tile check passed a moved pin"; exit 1; \
	fi
	@cat $(PIN_BUILD)/moved.log
	@grep -q "FAIL 1 pins differ: core_rst_n$$" $(PIN_BUILD)/moved.log \
		|| { echo "pin-check-broken: FAIL the tile check did not name core_rst_n alone"; exit 1; }
	@echo "PASS: the tile check failed the moved pin and named it alone"
	sed -e 's/^    - core_rst_n + NET core_rst_n /    - core_reset_n + NET core_rst_n /' $(PIN_TOP_DEF) > $(PIN_BUILD)/renamed.def
	@if cmp -s $(PIN_TOP_DEF) $(PIN_BUILD)/renamed.def; then echo "pin-check-broken: FAIL the top copy was not altered"; exit 1; fi
	@if python3 scripts/pin_table.py $(PIN_BUILD)/renamed.def $(PIN_TABLES)/link_subsystem.pins --check > $(PIN_BUILD)/renamed.log 2>&1; then \
		cat $(PIN_BUILD)/renamed.log; echo "pin-check-broken: FAIL the top check passed a renamed port"; exit 1; \
	fi
	@cat $(PIN_BUILD)/renamed.log
	@grep -q "pin core_rst_n missing" $(PIN_BUILD)/renamed.log && grep -q "pin core_reset_n not in the table" $(PIN_BUILD)/renamed.log \
		&& grep -q "FAIL 2 pins differ" $(PIN_BUILD)/renamed.log \
		|| { echo "pin-check-broken: FAIL the top check did not name the renamed port"; exit 1; }
	@echo "PASS: the top check failed the renamed port and named both names"

# Tables from the layouts of run release-1.1, whose build folder you name
PIN_RELEASE_BUILD ?=
PIN_RELEASE := release 1.1 (tag v1.1), run release-1.1

pin-tables:
	@test -n "$(PIN_RELEASE_BUILD)" || { echo "pin-tables: FAIL set PIN_RELEASE_BUILD to the build folder of run release-1.1"; exit 1; }
	python3 scripts/pin_table.py $(PIN_RELEASE_BUILD)/link_tile/eco2/link_tile.lef $(PIN_TABLES)/link_tile.pins \
		--source "link_tile.lef of the tile with both ECOs, $(PIN_RELEASE)"
	python3 scripts/pin_table.py $(PIN_RELEASE_BUILD)/link_subsystem/eco2/7_finish.def $(PIN_TABLES)/link_subsystem.pins \
		--source "7_finish.def of the subsystem with both ECOs, $(PIN_RELEASE)"
