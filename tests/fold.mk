# Fold check of the revision against release 1.1
# Release 1.1's tile is rebuilt from its tag with its three ECO patches. Its
# rtl/ and tb/ must equal those of the fold commit byte for byte, and its
# synthesized tile must equal the fold commit's, synthesized with the same
# script, register by register. Later commits may change rtl/, so the fold
# commit's tree is taken from git.

.PHONY: fold-check fold-check-broken fold-compare fold-equiv

FOLD := $(BUILD)/fold
FOLD_TAG := v1.1
FOLD_ARCHIVE := $(FOLD)/$(FOLD_TAG)
FOLD_SOURCES := $(FOLD)/eco2/src
FOLD_LIST := $(FOLD)/link_tile.f
FOLD_SYNTH := $(FOLD)/release/synth
FOLD_SDC := $(FOLD_ARCHIVE)/constraints/link_tile_func.sdc
FOLD_COMMIT := 634b7443589e7281bafcbcc2f8a376d2fb3f68ac
FOLD_TREE := $(FOLD)/fold-commit

# Tag archive and patched sources, written again on every run
$(FOLD_SOURCES)/applied: FORCE
	scripts/fold_check.sh sources $(FOLD_TAG) $(FOLD_ARCHIVE) $(FOLD_SOURCES)
	touch $@

$(FOLD_LIST): $(FOLD_SOURCES)/applied
	sed -e 's#^rtl/#$(FOLD_SOURCES)/rtl/#' $(FOLD_SOURCES)/rtl/link_tile.f > $@

# The fold commit's rtl/ and tb/, written again on every run
$(FOLD_TREE)/written: FORCE
	scripts/fold_check.sh tree $(FOLD_COMMIT) $(FOLD_TREE)
	touch $@

fold-compare: $(FOLD_SOURCES)/applied $(FOLD_TREE)/written
	scripts/fold_check.sh compare $(FOLD_SOURCES) $(FOLD_TREE)

# Synthesis of the release's tile with its own script and constraints
$(FOLD_SYNTH)/inputs.sha: $(FOLD_LIST)
	@scripts/stamp.sh $@ $(FOLD_LIST) $$(sed -e 's/#.*//' $(FOLD_LIST)) $(FOLD_SDC) $(FOLD_ARCHIVE)/tools/synth.tcl tools/tools.mk

$(FOLD_SYNTH)/link_tile.v: SYNTH_SCRIPT := $(FOLD_ARCHIVE)/tools/synth.tcl
$(FOLD_SYNTH)/link_tile.v: $(FOLD_SYNTH)/inputs.sha | kit
	$(call synthesize,link_tile,$(FOLD_SYNTH),$(FOLD_LIST),$(FOLD_SDC),)

# Synthesis of the fold commit's rtl/ with the same script and constraints, so
# that the comparison judges the fold alone; revision B's own synthesis, with
# clock gating, is proved against the RTL by make equiv and sign-off
FOLD_OURS := $(FOLD)/ours/synth
FOLD_OURS_LIST := $(FOLD)/fold-commit.f

$(FOLD_OURS_LIST): $(FOLD_TREE)/written
	sed -e 's#^rtl/#$(FOLD_TREE)/rtl/#' $(FOLD_TREE)/rtl/link_tile.f > $@

$(FOLD_OURS)/inputs.sha: $(FOLD_OURS_LIST)
	@scripts/stamp.sh $@ $(FOLD_OURS_LIST) $$(sed -e 's/#.*//' $(FOLD_OURS_LIST)) $(FOLD_SDC) $(FOLD_ARCHIVE)/tools/synth.tcl tools/tools.mk

$(FOLD_OURS)/link_tile.v: SYNTH_SCRIPT := $(FOLD_ARCHIVE)/tools/synth.tcl
$(FOLD_OURS)/link_tile.v: $(FOLD_OURS)/inputs.sha $(FOLD_SOURCES)/applied | kit
	$(call synthesize,link_tile,$(FOLD_OURS),$(FOLD_OURS_LIST),$(FOLD_SDC),)

# Equivalence of the two synthesized tiles, register by register
FOLD_POINTS := $(FOLD)/points

fold-equiv: $(FOLD_SYNTH)/link_tile.v $(FOLD_OURS)/link_tile.v
	rm -rf $(FOLD_POINTS)
	$(ECO_POINTS) link_tile $(FOLD_SYNTH)/link_tile.v $(FOLD_OURS)/link_tile.v $(FOLD_POINTS)
	@test -f $(FOLD_POINTS)/points.txt || { echo "fold: FAIL no list of points in $(FOLD_POINTS)"; exit 1; }
	@if [ -s $(FOLD_POINTS)/points.txt ]; then \
		head -20 $(FOLD_POINTS)/points.txt; \
		echo "fold: FAIL $$(wc -l < $(FOLD_POINTS)/points.txt) points differ between release 1.1's tile and ours"; exit 1; \
	fi
	@echo "fold: PASS the synthesized tiles of release 1.1 and of the fold commit's rtl/ are equal at every point"

fold-check: fold-compare fold-equiv

# The same checks on a copy of the fold commit's rtl/ with the highest legal
# DROP raised to 15, and on its netlist with link_dl_up tied to 1
FOLD_BROKEN := $(FOLD)/broken

fold-check-broken: $(FOLD_SOURCES)/applied $(FOLD_TREE)/written $(FOLD_SYNTH)/link_tile.v $(FOLD_OURS)/link_tile.v
	rm -rf $(FOLD_BROKEN)
	mkdir -p $(FOLD_BROKEN)
	cp -r $(FOLD_TREE)/rtl $(FOLD_TREE)/tb $(FOLD_BROKEN)/
	sed -i -e 's/\(EB_DROP_WATERMARK_MAX = 5.d\)14/\115/' $(FOLD_BROKEN)/rtl/link_pkg.sv
	@if cmp -s $(FOLD_TREE)/rtl/link_pkg.sv $(FOLD_BROKEN)/rtl/link_pkg.sv; then echo "fold: FAIL the broken copy was not altered"; exit 1; fi
	@if scripts/fold_check.sh compare $(FOLD_SOURCES) $(FOLD_BROKEN) > $(FOLD_BROKEN)/compare.log 2>&1; then \
		cat $(FOLD_BROKEN)/compare.log; echo "fold: FAIL the byte compare passed an altered copy"; exit 1; \
	fi
	@cat $(FOLD_BROKEN)/compare.log
	@test "$$(grep -c ' differ$$' $(FOLD_BROKEN)/compare.log)" = 1 && grep -q "rtl/link_pkg.sv .* differ$$" $(FOLD_BROKEN)/compare.log \
		|| { echo "fold: FAIL the byte compare did not name link_pkg.sv alone"; exit 1; }
	@echo "PASS: the byte compare failed the altered copy and named link_pkg.sv alone"
	python3 scripts/break_netlist.py $(FOLD_OURS)/link_tile.v $(FOLD_BROKEN)/link_tile.v
	$(ECO_POINTS) link_tile $(FOLD_SYNTH)/link_tile.v $(FOLD_BROKEN)/link_tile.v $(FOLD_BROKEN)/points \
		|| { echo "fold: FAIL the equivalence run on the broken netlist gave no list of points"; exit 1; }
	@cat $(FOLD_BROKEN)/points/points.txt
	@grep -q "^differ .*link_dl_up" $(FOLD_BROKEN)/points/points.txt \
		|| { echo "fold: FAIL the equivalence run did not find link_dl_up different"; exit 1; }
	@echo "PASS: the equivalence run found $$(wc -l < $(FOLD_BROKEN)/points/points.txt) points different in the broken netlist, link_dl_up among them"
