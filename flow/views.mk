# Hand-off views of both levels

.PHONY: views views-top

VIEWS_DIR ?= $(BUILD)/views
VIEW_CORNERS := slow typical fast

# view_names CELL
view_names = $(1).gds $(1).lef $(1).v $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib) \
	$(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).spef) $(1)_func.sdc $(1)_shift.sdc

# view_pairs SET,CELL,LAYOUT_DIR gives SET/NAME=SOURCE for the manifest
view_pairs = $(foreach name,$(call view_names,$(2)),$(1)/$(name)=$(if $(filter %.sdc,$(name)),constraints,$(3))/$(name))

TILE_HANDOFF := $(addprefix $(VIEWS_DIR)/link_tile/,$(call view_names,link_tile))
SUBSYSTEM_HANDOFF := $(addprefix $(VIEWS_DIR)/link_subsystem/,$(call view_names,link_subsystem))
HANDOFF_PAIRS := $(call view_pairs,link_tile,link_tile,$(TILE_LAYOUT)) \
	$(call view_pairs,link_subsystem,link_subsystem,$(SUBSYSTEM_LAYOUT))

VIEW_FILES := $(TILE_HANDOFF) $(SUBSYSTEM_HANDOFF)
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

# Keep the SPEF and Liberty files beside their databases, where make would delete them as intermediates
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(TILE_LAYOUT)/link_tile_$(corner).spef \
	$(SUBSYSTEM_LAYOUT)/link_subsystem_$(corner).spef)

# Copies into the hand-off folder
$(VIEWS_DIR)/link_tile/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/link_subsystem/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/link_tile/%: $(TILE_LAYOUT)/%
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/link_subsystem/%: $(SUBSYSTEM_LAYOUT)/%
	@mkdir -p $(@D)
	cp $< $@

# Manifest of every file, its source and checksum, rewritten also when the list changes
$(VIEWS_DIR)/.sources: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(HANDOFF_PAIRS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(VIEWS_DIR)/README: $(VIEW_FILES) $(VIEWS_DIR)/.sources scripts/views_readme.py
	rm -f $@
	$(PYTHON) scripts/views_readme.py $(VIEWS_DIR) $(HANDOFF_PAIRS)

# Timing views of each corner from a session of their own
# With several corners loaded, a fast view can get the slow corner's delays and
# hide hold misses at the level above; every delay arc must rise from the fast
# to the typical to the slow view. The broken twin hands the slow view in as
# the fast one, and the check must fail every arc.
.PHONY: view-corners view-corners-broken
view_libs = $(foreach corner,fast typical slow,$(1)_$(corner).lib)

view-corners: $(call view_libs,$(TILE_LAYOUT)/link_tile) $(call view_libs,$(SUBSYSTEM_LAYOUT)/link_subsystem)
	$(PYTHON) scripts/view_corners.py $(call view_libs,$(TILE_LAYOUT)/link_tile)
	$(PYTHON) scripts/view_corners.py $(call view_libs,$(SUBSYSTEM_LAYOUT)/link_subsystem)

view-corners-broken: $(call view_libs,$(TILE_LAYOUT)/link_tile)
	@mkdir -p $(BUILD)/reports
	@if $(PYTHON) scripts/view_corners.py $(TILE_LAYOUT)/link_tile_slow.lib $(TILE_LAYOUT)/link_tile_typical.lib \
			$(TILE_LAYOUT)/link_tile_slow.lib > $(BUILD)/reports/view_corners_broken.log 2>&1; then \
		cat $(BUILD)/reports/view_corners_broken.log; echo "view-corners-broken: FAIL the check passed a slow view in place of the fast one"; exit 1; \
	fi
	@tail -1 $(BUILD)/reports/view_corners_broken.log
	@grep -q "FAIL \([0-9]*\) of \1 delay arcs are not ordered" $(BUILD)/reports/view_corners_broken.log \
		|| { echo "view-corners-broken: FAIL the check did not fail every arc"; exit 1; }
	@echo "PASS: the check failed every arc of a slow view handed in as the fast one"
