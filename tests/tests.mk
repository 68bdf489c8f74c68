# Scan shift and four-state reset checks
# Each check has a broken twin that plants one fault and must see the check fail.

.PHONY: scan-shift scan-shift-broken scan-shift-top scan-shift-top-broken xprop xprop-rtl xprop-netlist xprop-broken test-verif

SCAN_BUILD := $(BUILD)/scan
XPROP_BUILD := $(BUILD)/xprop

# Short excerpts of each passing or failing run, for the text summaries of reports/
SUMMARIES := $(BUILD)/reports

# Finished tile, by default the one whose views the top was built with
TILE_FINAL ?= $(TILE_VIEWS)

# Routed tile netlist and its chain list
SCAN_TILE_NETLIST ?= $(TILE_FINAL)/link_tile.v
SCAN_TILE_CHAINS ?= $(TILE_FINAL)/scan_chains.txt

# Chain of the broken copy whose middle link is swapped
SCAN_BROKEN_CHAIN ?= 5

scan-shift:
	python3 scripts/scan_shift.py link_tile --netlist $(SCAN_TILE_NETLIST) --chains $(SCAN_TILE_CHAINS) \
		--out $(SCAN_BUILD)/link_tile --summary $(SUMMARIES)/scan_shift_tile.txt; \
	status=$$?; cat $(SUMMARIES)/scan_shift_tile.txt 2>/dev/null; exit $$status

# The same check on a netlist with a swapped link, and on a chain list that names a flop the netlist lacks
scan-shift-broken:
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
	@# Rename the last flop of the list, as a list from another layout would name it
	awk '{ line[NR] = $$0 } /^ / { last = NR } END { for (n = 1; n <= NR; n++) print (n == last ? "    no_such_flop" : line[n]) }' \
		$(SCAN_TILE_CHAINS) > $(SCAN_BUILD)/stale_chains.txt
	@if python3 scripts/scan_shift.py link_tile --netlist $(SCAN_TILE_NETLIST) --chains $(SCAN_BUILD)/stale_chains.txt \
		--out $(SCAN_BUILD)/link_tile_stale > $(SCAN_BUILD)/link_tile_stale.log 2>&1; then \
		echo "FAIL: the scan shift check passed a chain list with a flop the netlist lacks"; exit 1; \
	fi
	@grep -q "scan_shift: FAIL: 1 of [0-9]* flops .* are not scan flops" $(SCAN_BUILD)/link_tile_stale.log \
		|| { tail -3 $(SCAN_BUILD)/link_tile_stale.log; echo "FAIL: the stale chain list failed for another reason"; exit 1; }
	@echo "PASS: the scan shift check refused a chain list that names a flop the netlist lacks"

# Top level, once its layout exists: the final netlist with the finished tile's
# netlist for each tile. Tile P chain C is top chain 17 P + C, and the top's list
# must repeat the tile's chains as the tile's own list has them.
SCAN_TOP_NETLIST ?= $(SUBSYSTEM_LAYOUT)/link_subsystem.v
SCAN_TOP_CHAINS ?= $(SUBSYSTEM_LAYOUT)/scan_chains.txt
SCAN_TOP_TILE_NETLIST ?= $(TILE_FINAL)/link_tile.v
SCAN_TOP_TILE_CHAINS ?= $(TILE_FINAL)/scan_chains.txt
scan_top = python3 scripts/scan_shift.py link_subsystem --netlist $(SCAN_TOP_NETLIST) \
	--netlist $(SCAN_TOP_TILE_NETLIST) --chains $(SCAN_TOP_CHAINS) --block-chains $(SCAN_TOP_TILE_CHAINS)

scan-shift-top:
	$(scan_top) --out $(SCAN_BUILD)/link_subsystem --summary $(SUMMARIES)/scan_shift_top.txt; \
	status=$$?; cat $(SUMMARIES)/scan_shift_top.txt 2>/dev/null; exit $$status

# The same check with a link swapped in one spine chain and in one chain of the
# tile's netlist, which breaks that chain in all eight tiles and nothing else
SCAN_TOP_BROKEN_SPINE_CHAIN ?= 140
SCAN_TOP_BROKEN_TILE_CHAIN ?= 5
scan_top_broken_chains = $(SCAN_TOP_BROKEN_SPINE_CHAIN) \
	$(foreach port,0 1 2 3 4 5 6 7,$(shell echo $$((17 * $(port) + $(SCAN_TOP_BROKEN_TILE_CHAIN)))))

scan-shift-top-broken:
	@mkdir -p $(SCAN_BUILD)
	@if $(scan_top) --out $(SCAN_BUILD)/link_subsystem_broken --swap-link $(SCAN_TOP_BROKEN_SPINE_CHAIN) \
		--swap-link $(SCAN_TOP_BROKEN_TILE_CHAIN) > $(SCAN_BUILD)/link_subsystem_broken.log 2>&1; then \
		echo "FAIL: the top scan shift check passed netlists with swapped links"; exit 1; \
	fi
	@test "$$(grep -c "broken copy" $(SCAN_BUILD)/link_subsystem_broken.log)" = 2 \
		|| { tail -5 $(SCAN_BUILD)/link_subsystem_broken.log; echo "FAIL: the broken netlists were not made"; exit 1; }
	@failed="$$(sed -n 's/^scan_shift: chain \([0-9]*\) length [0-9]* FAIL.*/\1/p' $(SCAN_BUILD)/link_subsystem_broken.log | tr '\n' ' ')"; \
	echo "scan-shift-top-broken: failed chains $$failed"; \
	if [ "$$(echo $$failed | tr ' ' '\n' | sort -n | tr '\n' ' ')" != "$$(echo $(scan_top_broken_chains) | tr ' ' '\n' | sort -n | tr '\n' ' ')" ]; then \
		echo "FAIL: expected chains $(strip $(scan_top_broken_chains)) to fail, and only those"; exit 1; \
	fi
	@echo "PASS: the top scan shift check failed spine chain $(SCAN_TOP_BROKEN_SPINE_CHAIN) and tile chain $(SCAN_TOP_BROKEN_TILE_CHAIN) in every tile, and nothing else"

# Four-state reset check on the RTL and on the routed tile
XPROP_NETLIST ?= $(TILE_FINAL)/link_tile.v

xprop-rtl:
	python3 scripts/xprop.py --rtl . --out $(XPROP_BUILD)/rtl --summary $(SUMMARIES)/xprop_rtl.txt; \
	status=$$?; cat $(SUMMARIES)/xprop_rtl.txt 2>/dev/null; exit $$status

xprop-netlist:
	python3 scripts/xprop.py --netlist $(XPROP_NETLIST) --out $(XPROP_BUILD)/netlist --summary $(SUMMARIES)/xprop_netlist.txt; \
	status=$$?; cat $(SUMMARIES)/xprop_netlist.txt 2>/dev/null; exit $$status

xprop: xprop-rtl xprop-netlist

# broken_rtl NAME,PATCH,FILE,REMOVED_LINE: copy the RTL and apply one patch that must change that line alone
define broken_rtl
	rm -rf $(XPROP_BUILD)/$(1)_sources
	mkdir -p $(XPROP_BUILD)/$(1)_sources
	cp -r rtl $(XPROP_BUILD)/$(1)_sources/
	patch -p1 -b -d $(XPROP_BUILD)/$(1)_sources < $(2) \
		|| { echo "FAIL: $(2) no longer applies to $(3)"; exit 1; }
	@broken=$(XPROP_BUILD)/$(1)_sources/$(3); \
	if [ "$$(diff $$broken.orig $$broken | grep -c '^<')" != 1 ] || [ "$$(diff $$broken.orig $$broken | grep -c '^>')" -gt 1 ] \
		|| ! diff $$broken.orig $$broken | grep -q "^<  *$(4)$$"; then \
		echo "FAIL: $(2) changed more than one line of $(3)"; exit 1; \
	fi
	rm $(XPROP_BUILD)/$(1)_sources/$(3).orig
endef

# Line of the lane 1 reset synchronizer that the second broken copy changes
lane1_reset_sync := reset_sync u_reset_sync_lane1 (

# The same check on two broken copies of the RTL. In the first, the receive
# bus's output-full flag has no reset, which every start mode must find. In the
# second, lane 1's reset synchronizer asserts only at a lane clock edge. When
# the lane clocks start at the release, lane 1's clock first rises after
# rx_rst_n is high, so that lane never takes its reset and that start must fail.
# The running start and the start with the lane clocks stopped clock the lanes
# under reset and must pass.
# No one-line fault is known that both starts with the lane clocks stopped find
# and the running start does not. The receive front end holds every lane in
# resynchronization outside L0, which clears what its read halves took from
# unclocked lanes before the link comes up, so a receive reset split from the
# core reset no longer leaves an output unknown.
xprop-broken:
	$(call broken_rtl,broken,tests/xprop/remove_reset.patch,rtl/rx_tlp_output.sv,output_full <= 1'b0;)
	@if python3 scripts/xprop.py --rtl $(XPROP_BUILD)/broken_sources --out $(XPROP_BUILD)/broken \
		> $(XPROP_BUILD)/broken.log 2>&1; then \
		echo "FAIL: the four-state check passed RTL with a reset removed"; exit 1; \
	fi
	@for mode in running lanes_stopped lanes_with_release; do \
		grep -q "xprop: FAIL rx_tlp_valid unknown" $(XPROP_BUILD)/broken/xprop_$$mode.log \
			|| { echo "FAIL: the four-state check missed the unknown rx_tlp_valid ($$mode)"; exit 1; }; \
	done
	@echo "PASS: the four-state check found rx_tlp_valid unknown in every start mode of the broken RTL"
	$(call broken_rtl,clocked_lane_reset,tests/xprop/clocked_lane_reset.patch,rtl/link_tile.sv,$(lane1_reset_sync))
	@if python3 scripts/xprop.py --rtl $(XPROP_BUILD)/clocked_lane_reset_sources --out $(XPROP_BUILD)/clocked_lane_reset \
		> $(XPROP_BUILD)/clocked_lane_reset.log 2>&1; then \
		echo "FAIL: the four-state check passed RTL whose lane 1 reset asserts only at a lane clock edge"; exit 1; \
	fi
	@for mode in running lanes_stopped; do \
		grep -q "^xprop: $$mode: PASS" $(XPROP_BUILD)/clocked_lane_reset.log \
			|| { echo "FAIL: the $$mode start failed the clocked lane reset, which clocks the lanes under reset"; exit 1; }; \
	done
	@grep -q "^xprop: lanes_with_release: FAIL" $(XPROP_BUILD)/clocked_lane_reset.log \
		|| { echo "FAIL: the four-state check missed the clocked lane reset (lanes_with_release)"; exit 1; }
	@grep "^xprop: lanes_with_release: " $(XPROP_BUILD)/clocked_lane_reset.log | grep -v "simulating" | head -4
	@echo "PASS: the start with the lane clocks started at the release failed the clocked lane reset, and the other two did not"

test-verif: scan-shift scan-shift-broken xprop xprop-broken
