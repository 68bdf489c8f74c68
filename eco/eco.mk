# Elastic-buffer ECO
# The frozen rtl/, tb/ and tests/ stay as they are. The ECO's sources are a copy
# with the patches of eco/ applied, under build/eco/src.

.PHONY: eco-src eco-edit eco-patches eco-synth test-eco

ECO_SRC := $(BUILD)/eco/src
ECO_EDIT := $(BUILD)/eco/edit
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_FROZEN := $(shell find rtl tb tests -type f 2>/dev/null)

eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_PATCHES) $(ECO_FROZEN) eco/eco.mk
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb tests $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
		echo "eco: applying $$patch"; \
		patch -d $(ECO_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch \
			|| { echo "eco: FAIL: $$patch does not apply to the frozen sources"; exit 1; }; \
	done
	@if find $(ECO_SRC) -name '*.rej' -o -name '*.orig' | grep -q .; then \
		echo "eco: FAIL: rejected hunks in $(ECO_SRC)"; exit 1; \
	fi
	touch $@

# The InitFC spacing ECO: its patch applies after both elastic-buffer patches,
# to a copy of its own under build/eco2/src, so that the earlier tiles still build
ECO2_SRC := $(BUILD)/eco2/src
ECO2_PATCHES := $(ECO_PATCHES) eco/initfc.patch

.PHONY: eco2-src
eco2-src: $(ECO2_SRC)/applied

$(ECO2_SRC)/applied: $(ECO2_PATCHES) $(ECO_FROZEN) eco/eco.mk
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb tests $(ECO2_SRC)/
	@for patch in $(ECO2_PATCHES); do \
		echo "eco2: applying $$patch"; \
		patch -d $(ECO2_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch \
			|| { echo "eco2: FAIL: $$patch does not apply after the patches before it"; exit 1; }; \
	done
	@if find $(ECO2_SRC) -name '*.rej' -o -name '*.orig' | grep -q .; then \
		echo "eco2: FAIL: rejected hunks in $(ECO2_SRC)"; exit 1; \
	fi
	touch $@

$(ECO2_SRC)/link_tile.f: $(ECO2_SRC)/applied
	sed -e 's#^rtl/#$(ECO2_SRC)/rtl/#' rtl/link_tile.f > $@

# Synthesis of the patched tile, for its size and slack against the frozen netlist
ECO_SYNTH := $(BUILD)/eco/synth

$(ECO_SRC)/link_tile.f: $(ECO_SRC)/applied
	sed -e 's#^rtl/#$(ECO_SRC)/rtl/#' rtl/link_tile.f > $@

eco-synth: $(ECO_SRC)/link_tile.f | kit
	$(call synthesize,link_tile,$(ECO_SYNTH),$(ECO_SRC)/link_tile.f,constraints/link_tile_func.sdc,)

# A frozen copy (a) and a patched copy (b) to edit; eco-patches writes the patches back
eco-edit: eco-src
	rm -rf $(ECO_EDIT)
	mkdir -p $(ECO_EDIT)/a $(ECO_EDIT)/b
	cp -r rtl tb tests $(ECO_EDIT)/a/
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/tests $(ECO_EDIT)/b/

eco-patches:
	@test -d $(ECO_EDIT)/b || { echo "eco: FAIL: no $(ECO_EDIT); run make eco-edit first"; exit 1; }
	for tree in rtl tb; do \
		(cd $(ECO_EDIT) && diff -ruN a/$$tree b/$$tree) | sed -E 's/^((---|\+\+\+) [^\t]+)\t.*/\1/' > eco/$$tree.patch; \
		test $${PIPESTATUS[0]} -le 1 || exit 1; \
	done

# Sign-off's checks of the patched sources and bench, with coverage and mutants drawn at the top
test-eco: kit eco-src
	signoff run signoff/link_subsystem_eco.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/eco.bench -j $(THREADS)
