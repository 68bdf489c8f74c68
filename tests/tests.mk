# Scan shift and four-state reset checks
# Each check has a broken twin that plants one fault and must see the check fail.

.PHONY: scan-shift scan-shift-broken scan-shift-top xprop xprop-rtl xprop-netlist xprop-broken test-verif

SCAN_BUILD := $(BUILD)/scan
XPROP_BUILD := $(BUILD)/xprop

# Stitched placed tile netlist and its chain list
SCAN_TILE_NETLIST ?= $(TILE_EQUIV)/placed.v
SCAN_TILE_CHAINS ?= $(TILE_LAYOUT)/scan_chains.txt

# Chain of the broken copy whose middle link is swapped
SCAN_BROKEN_CHAIN ?= 5

scan-shift: $(SCAN_TILE_NETLIST)
	python3 scripts/scan_shift.py link_tile --netlist $(SCAN_TILE_NETLIST) --chains $(SCAN_TILE_CHAINS) \
		--out $(SCAN_BUILD)/link_tile

scan-shift-broken: $(SCAN_TILE_NETLIST)
	@mkdir -p $(SCAN_BUILD)
	@if python3 scripts/scan_shift.py link_tile --netlist $(SCAN_TILE_NETLIST) --chains $(SCAN_TILE_CHAINS) \
		--out $(SCAN_BUILD)/link_tile_broken --swap-link $(SCAN_BROKEN_CHAIN) > $(SCAN_BUILD)/link_tile_broken.log 2>&1; then \
		echo "FAIL: the scan shift check passed a netlist with a swapped link"; exit 1; \
	fi
	@grep -q "broken copy" $(SCAN_BUILD)/link_tile_broken.log \
		|| { tail -5 $(SCAN_BUILD)/link_tile_broken.log; echo "FAIL: the broken netlist was not made"; exit 1; }
	@grep -q "scan_shift: chain $(SCAN_BROKEN_CHAIN) length [0-9]* FAIL" $(SCAN_BUILD)/link_tile_broken.log \
		|| { echo "FAIL: the scan shift check missed the swapped link in chain $(SCAN_BROKEN_CHAIN)"; exit 1; }
	@if grep "scan_shift: chain [0-9]* length [0-9]* FAIL" $(SCAN_BUILD)/link_tile_broken.log \
		| grep -v "chain $(SCAN_BROKEN_CHAIN) "; then \
		echo "FAIL: chains without a fault failed as well"; exit 1; \
	fi
	@echo "PASS: the scan shift check failed chain $(SCAN_BROKEN_CHAIN) of the broken netlist, and only that chain"

# Top level, once its layout exists: the netlist of a top stage, written afresh on
# every run, with the finished tile's netlist for each tile. Tile P chain C is top
# chain (tile chain count) * P + C; the top's own list gives the spine's chains.
SCAN_TOP_STAGE ?= $(SUBSYSTEM_LAYOUT)/4_place
SCAN_TOP_CHAINS ?= $(SUBSYSTEM_LAYOUT)/scan_chains.txt
SCAN_TOP_TILE_NETLIST ?= $(TILE_VIEWS)/link_tile.v
SCAN_TOP_TILE_CHAINS ?= $(TILE_VIEWS)/scan_chains.txt

scan-shift-top:
	@test -f $(SCAN_TOP_STAGE).odb || { echo "FAIL: no top layout $(SCAN_TOP_STAGE).odb"; exit 1; }
	mkdir -p $(SCAN_BUILD)/link_subsystem
	$(top_env) STAGE_DB=$(abspath $(SCAN_TOP_STAGE).odb) NETLIST_OUT=$(abspath $(SCAN_BUILD)/link_subsystem/top.v) \
		$(PNR) scripts/write_netlist.tcl > $(SCAN_BUILD)/link_subsystem/write_netlist.log 2>&1 \
		|| { tail -20 $(SCAN_BUILD)/link_subsystem/write_netlist.log; exit 1; }
	python3 scripts/scan_shift.py link_subsystem --netlist $(SCAN_BUILD)/link_subsystem/top.v \
		--netlist $(SCAN_TOP_TILE_NETLIST) --chains $(SCAN_TOP_CHAINS) --block-chains $(SCAN_TOP_TILE_CHAINS) \
		--out $(SCAN_BUILD)/link_subsystem

# Four-state reset check on the RTL and on the synthesized tile
XPROP_NETLIST ?= $(TILE_SYNTH)/link_tile.v

xprop-rtl:
	python3 scripts/xprop.py --rtl . --out $(XPROP_BUILD)/rtl

xprop-netlist: $(XPROP_NETLIST)
	python3 scripts/xprop.py --netlist $(XPROP_NETLIST) --out $(XPROP_BUILD)/netlist

xprop: xprop-rtl xprop-netlist

# The same check on a copy of the RTL in which the receive bus's output-full flag has no reset
xprop-broken:
	rm -rf $(XPROP_BUILD)/broken_sources
	mkdir -p $(XPROP_BUILD)/broken_sources
	cp -r rtl $(XPROP_BUILD)/broken_sources/
	patch -p1 -b -d $(XPROP_BUILD)/broken_sources < tests/xprop/remove_reset.patch \
		|| { echo "FAIL: the reset patch no longer applies to rtl/rx_tlp_output.sv"; exit 1; }
	@# Check that the patch, which may have applied with an offset, removed that one reset and nothing else
	@broken=$(XPROP_BUILD)/broken_sources/rtl/rx_tlp_output.sv; \
	if [ "$$(diff $$broken.orig $$broken | grep -c '^[<>]')" != 1 ] \
		|| ! diff $$broken.orig $$broken | grep -q "^<  *output_full <= 1'b0;$$"; then \
		echo "FAIL: the reset patch changed more than the reset of output_full"; exit 1; \
	fi
	rm $(XPROP_BUILD)/broken_sources/rtl/rx_tlp_output.sv.orig
	@if python3 scripts/xprop.py --rtl $(XPROP_BUILD)/broken_sources --out $(XPROP_BUILD)/broken \
		> $(XPROP_BUILD)/broken.log 2>&1; then \
		echo "FAIL: the four-state check passed RTL with a reset removed"; exit 1; \
	fi
	@for mode in running lanes_stopped lanes_with_release; do \
		grep -q "xprop: FAIL rx_tlp_valid unknown" $(XPROP_BUILD)/broken/xprop_$$mode.log \
			|| { echo "FAIL: the four-state check missed the unknown rx_tlp_valid ($$mode)"; exit 1; }; \
	done
	@echo "PASS: the four-state check found rx_tlp_valid unknown in every start mode of the broken RTL"

test-verif: scan-shift scan-shift-broken xprop xprop-broken
