# Spare cell checks and the metal-only trial
.PHONY: spare-check spare-check-broken spare-check-top spare-trial spare-trial-broken

SPARE_TRIAL := $(TILE_LAYOUT)/spare_trial
SPARE_GATE ?=

# Spare cells of the finished tile and top, and the tile check seen to fail on a
# copy with one gate free, one input untied and one gate inside the keep-out
spare-check: $(TILE_LAYOUT)/9_finish.odb scripts/check_spares.tcl flow/spares.tcl
	$(tile_env) STAGE_DB=$(abspath $<) $(PNR) scripts/check_spares.tcl > $(TILE_LAYOUT)/check_spares.log 2>&1 \
		|| { grep -E "spares:|check_spares:" $(TILE_LAYOUT)/check_spares.log; exit 1; }
	@grep -E "spares:|check_spares:" $(TILE_LAYOUT)/check_spares.log

spare-check-broken: $(TILE_LAYOUT)/9_finish.odb scripts/check_spares.tcl scripts/break_spares.tcl flow/spares.tcl
	$(tile_env) STAGE_DB=$(abspath $<) BROKEN_DB=$(abspath $(TILE_LAYOUT)/broken_spares.odb) \
		$(PNR) scripts/break_spares.tcl > $(TILE_LAYOUT)/break_spares.log 2>&1 || { tail -5 $(TILE_LAYOUT)/break_spares.log; exit 1; }
	@if $(tile_env) STAGE_DB=$(abspath $(TILE_LAYOUT)/broken_spares.odb) $(PNR) scripts/check_spares.tcl \
		> $(TILE_LAYOUT)/check_spares_broken.log 2>&1; then \
		echo "FAIL: the spare check passed a broken layout"; exit 1; \
	fi
	@for expected in "not dont_touch" "input A not tied" "FAIL keep-out"; do \
		grep -q "spares: .*$$expected" $(TILE_LAYOUT)/check_spares_broken.log \
			|| { echo "FAIL: the spare check missed: $$expected"; exit 1; }; \
	done
	@rm -f $(TILE_LAYOUT)/broken_spares.odb
	@echo "PASS: the spare check failed the broken layout on all three counts"

spare-check-top: $(SUBSYSTEM_LAYOUT)/7_finish.odb scripts/check_spares.tcl flow/spares.tcl
	$(top_env) STAGE_DB=$(abspath $<) $(PNR) scripts/check_spares.tcl > $(SUBSYSTEM_LAYOUT)/check_spares.log 2>&1 \
		|| { grep -E "spares:|check_spares:" $(SUBSYSTEM_LAYOUT)/check_spares.log; exit 1; }
	@grep -E "spares:|check_spares:" $(SUBSYSTEM_LAYOUT)/check_spares.log

# Metal-only trial on a scratch copy of the routed tile, which is removed after;
# the routed tile's own database must be unchanged
spare-trial: $(TILE_LAYOUT)/9_finish.odb scripts/spare_trial.tcl flow/spares.tcl
	mkdir -p $(SPARE_TRIAL)
	cp $< $(SPARE_TRIAL)/trial.odb
	sha256sum $< > $(SPARE_TRIAL)/routed.sha
	$(tile_env) LAYOUT_DIR=$(abspath $(SPARE_TRIAL)) TRIAL_DB=$(abspath $(SPARE_TRIAL)/trial.odb) SPARE_GATE=$(SPARE_GATE) \
		$(PNR) scripts/spare_trial.tcl > $(SPARE_TRIAL)/trial.log 2>&1; status=$$?; \
		rm -f $(SPARE_TRIAL)/trial.odb; \
		grep "spare_trial:" $(SPARE_TRIAL)/trial.log; \
		sha256sum -c --quiet $(SPARE_TRIAL)/routed.sha || { echo "FAIL: the routed tile changed"; exit 1; }; \
		exit $$status

spare-trial-broken: $(TILE_LAYOUT)/9_finish.odb scripts/spare_trial.tcl
	@if $(MAKE) --no-print-directory spare-trial SPARE_GATE=spare_0_nand2_9 SPARE_TRIAL=$(SPARE_TRIAL)_broken; then \
		echo "FAIL: the trial passed on a spare that does not exist"; exit 1; \
	fi
	@grep -q "spare_trial: FAIL: no instance spare_0_nand2_9" $(SPARE_TRIAL)_broken/trial.log \
		|| { echo "FAIL: the trial failed for another reason"; exit 1; }
	@echo "PASS: the trial failed on a spare that does not exist"
