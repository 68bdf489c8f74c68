# Hand-off views of both levels

.PHONY: views views-eco views-top

VIEWS_DIR ?= $(BUILD)/views
VIEW_CORNERS := slow typical fast
TILE_ECO ?= $(BUILD)/link_tile/eco

# view_names CELL
view_names = $(1).gds $(1).lef $(1).v $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib) \
	$(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).spef) $(1)_func.sdc $(1)_shift.sdc

# view_pairs SET,CELL,LAYOUT_DIR gives SET/NAME=SOURCE for the manifest
view_pairs = $(foreach name,$(call view_names,$(2)),$(1)/$(name)=$(if $(filter %.sdc,$(name)),constraints,$(3))/$(name))

TILE_HANDOFF := $(addprefix $(VIEWS_DIR)/link_tile/,$(call view_names,link_tile))
SUBSYSTEM_HANDOFF := $(addprefix $(VIEWS_DIR)/link_subsystem/,$(call view_names,link_subsystem))
ECO_HANDOFF := $(addprefix $(VIEWS_DIR)/link_tile_eco/,$(call view_names,link_tile))
SUBSYSTEM_ECO_HANDOFF := $(addprefix $(VIEWS_DIR)/link_subsystem_eco/,$(call view_names,link_subsystem))
HANDOFF_PAIRS := $(call view_pairs,link_tile,link_tile,$(TILE_LAYOUT)) \
	$(call view_pairs,link_subsystem,link_subsystem,$(SUBSYSTEM_LAYOUT))

# The ECO set joins once the ECO stage has finished a database, and must then be whole
ECO_INPUTS := $(addprefix $(TILE_ECO)/,9_finish.odb link_tile.gds link_tile.lef link_tile.v \
	$(foreach corner,$(VIEW_CORNERS),link_tile_$(corner).lib))
ECO_MISSING := $(filter-out $(wildcard $(ECO_INPUTS)),$(ECO_INPUTS))
ifeq ($(ECO_MISSING),)
VIEW_SETS_ECO := $(ECO_HANDOFF)
HANDOFF_PAIRS += $(call view_pairs,link_tile_eco,link_tile,$(TILE_ECO))
endif

# The subsystem with the ECO tile joins once make layout-top-eco has merged its GDS
ifeq ($(ECO_MISSING),)
ifneq ($(wildcard $(TOP_ECO)/link_subsystem.gds),)
VIEW_SETS_ECO += $(SUBSYSTEM_ECO_HANDOFF)
HANDOFF_PAIRS += $(call view_pairs,link_subsystem_eco,link_subsystem,$(TOP_ECO))
endif
endif
ifneq ($(wildcard $(TILE_ECO)/9_finish.odb),)
views: views-eco
endif

VIEW_FILES := $(TILE_HANDOFF) $(SUBSYSTEM_HANDOFF) $(VIEW_SETS_ECO)
views: $(VIEW_FILES) $(VIEWS_DIR)/README
	@echo "views: $(words $(VIEW_FILES)) files and README in $(VIEWS_DIR)"

# Files that the finish stages write beside their database
$(TILE_LAYOUT)/link_tile.gds $(TILE_LAYOUT)/link_tile.v: $(TILE_LAYOUT)/9_finish.odb ;
$(SUBSYSTEM_LAYOUT)/link_subsystem.gds $(SUBSYSTEM_LAYOUT)/link_subsystem.v \
	$(SUBSYSTEM_LAYOUT)/link_subsystem.spef: $(SUBSYSTEM_LAYOUT)/7_finish.odb ;

# Subsystem sessions read the tile's views at every corner
top_views_env = $(top_env) BLOCK_LIBS_TYPICAL=$(abspath $(TILE_VIEWS)/link_tile_typical.lib)

# Subsystem timing models, one session for each corner, on the tile's view of that corner
$(SUBSYSTEM_LAYOUT)/link_subsystem_%.lib: $(SUBSYSTEM_LAYOUT)/7_finish.odb $(SUBSYSTEM_LAYOUT)/link_subsystem.spef \
		$(TILE_VIEWS)/link_tile_%.lib flow/link_subsystem/views.tcl $(top_settings)
	$(call run_stage,$(top_views_env) VIEW_CORNER=$*,$(SUBSYSTEM_LAYOUT),link_subsystem,views_$*,views)

$(SUBSYSTEM_LAYOUT)/link_subsystem.lef: $(SUBSYSTEM_LAYOUT)/link_subsystem_slow.lib ;

views-top: $(foreach corner,$(VIEW_CORNERS),$(SUBSYSTEM_LAYOUT)/link_subsystem_$(corner).lib) \
	$(SUBSYSTEM_LAYOUT)/link_subsystem.lef

# extract_corner ENV,LAYOUT_DIR,DATABASE,CORNER,SPEF
define extract_corner
	$(1) VIEW_CORNER=$(4) STAGE_DB=$(abspath $(3)) SPEF_FILE=$(abspath $(5)) $(PNR) flow/parasitics.tcl \
		> $(2)/parasitics_$(4).log 2>&1 || (tail -20 $(2)/parasitics_$(4).log; exit 1)
	@grep "^parasitics: wrote" $(2)/parasitics_$(4).log
endef

# SPEF of each corner, one extraction a session
$(TILE_LAYOUT)/link_tile_%.spef: $(TILE_LAYOUT)/9_finish.odb flow/parasitics.tcl $(tile_settings)
	$(call extract_corner,$(tile_env),$(TILE_LAYOUT),$<,$*,$@)

$(SUBSYSTEM_LAYOUT)/link_subsystem_%.spef: $(SUBSYSTEM_LAYOUT)/7_finish.odb $(TILE_VIEWS)/link_tile.lef $(TILE_VIEWS)/link_tile_%.lib \
		flow/parasitics.tcl $(top_settings)
	$(call extract_corner,$(top_views_env),$(SUBSYSTEM_LAYOUT),$<,$*,$@)

$(TILE_ECO)/link_tile_%.spef: $(TILE_ECO)/9_finish.odb flow/parasitics.tcl $(tile_settings)
	$(call extract_corner,$(tile_env) LAYOUT_DIR=$(abspath $(TILE_ECO)),$(TILE_ECO),$<,$*,$@)

# The subsystem with the ECO tile: the frozen top's database, timed and
# extracted with the ECO tile's views
top_eco_views_env = $(top_env) LAYOUT_DIR=$(abspath $(TOP_ECO)) BLOCK_LEFS=$(abspath $(TILE_ECO)/link_tile.lef) \
	BLOCK_LIBS_SLOW=$(abspath $(TILE_ECO)/link_tile_slow.lib) BLOCK_LIBS_FAST=$(abspath $(TILE_ECO)/link_tile_fast.lib) \
	BLOCK_LIBS_TYPICAL=$(abspath $(TILE_ECO)/link_tile_typical.lib)

$(TOP_ECO)/link_subsystem_%.lib: $(TOP_ECO)/link_subsystem.gds $(TILE_ECO)/link_tile_%.lib \
		flow/link_subsystem/views.tcl $(top_settings)
	$(call run_stage,$(top_eco_views_env) VIEW_CORNER=$*,$(TOP_ECO),link_subsystem,views_$*,views)

$(TOP_ECO)/link_subsystem.lef: $(TOP_ECO)/link_subsystem_slow.lib ;

$(TOP_ECO)/link_subsystem_%.spef: $(TOP_ECO)/link_subsystem.gds $(TILE_ECO)/link_tile_%.lib flow/parasitics.tcl $(top_settings)
	$(call extract_corner,$(top_eco_views_env),$(TOP_ECO),$(TOP_ECO)/7_finish.odb,$*,$@)

# The subsystem's abstract must not change with the ECO tile
$(VIEWS_DIR)/link_subsystem_eco/link_subsystem.lef: $(TOP_ECO)/link_subsystem.lef $(SUBSYSTEM_LAYOUT)/link_subsystem.lef
	cmp $(SUBSYSTEM_LAYOUT)/link_subsystem.lef $<
	@mkdir -p $(@D)
	cp $< $@

# Keep the SPEF and Liberty files beside their databases, where make would delete them as intermediates
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(TILE_LAYOUT)/link_tile_$(corner).spef \
	$(SUBSYSTEM_LAYOUT)/link_subsystem_$(corner).spef $(TILE_ECO)/link_tile_$(corner).spef \
	$(TOP_ECO)/link_subsystem_$(corner).spef $(TOP_ECO)/link_subsystem_$(corner).lib)

# Copies into the hand-off folder
$(VIEWS_DIR)/link_tile/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/link_subsystem/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/link_tile_eco/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/link_subsystem_eco/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/link_tile/%: $(TILE_LAYOUT)/%
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/link_subsystem/%: $(SUBSYSTEM_LAYOUT)/%
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/link_tile_eco/%: $(TILE_ECO)/%
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/link_subsystem_eco/%: $(TOP_ECO)/%
	@mkdir -p $(@D)
	cp $< $@

# Manifest of every file, its source and checksum, rewritten also when the list changes
# A set whose sources are gone is removed.
$(VIEWS_DIR)/.sources: FORCE
	@mkdir -p $(@D)
	$(if $(VIEW_SETS_ECO),,@rm -rf $(VIEWS_DIR)/link_tile_eco)
	$(if $(filter $(SUBSYSTEM_ECO_HANDOFF),$(VIEW_SETS_ECO)),,@rm -rf $(VIEWS_DIR)/link_subsystem_eco)
	@printf '%s\n' $(HANDOFF_PAIRS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(VIEWS_DIR)/README: $(VIEW_FILES) $(VIEWS_DIR)/.sources scripts/views_readme.py
	rm -f $@
	$(PYTHON) scripts/views_readme.py $(VIEWS_DIR) $(HANDOFF_PAIRS)

# The ECO set alone, which fails unless the ECO stage has written its files
ifeq ($(ECO_MISSING),)
views-eco: $(VIEW_SETS_ECO) $(VIEWS_DIR)/README
	@echo "views-eco: $(words $(VIEW_SETS_ECO)) files in $(VIEWS_DIR)/link_tile_eco and, once made, link_subsystem_eco"
else
views-eco:
	@echo "views-eco: FAIL, the tile ECO stage has not written:"
	@for file in $(ECO_MISSING); do echo "    $$file"; done
	@exit 1
endif
