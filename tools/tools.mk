# Tool commands
# Every command line of the synthesis, layout, simulation and equivalence
# tools is kept here, so that the rest of the flow names only these variables.

THREADS ?= 4

SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
PNR = laypnr -no_splash -exit -threads $(THREADS)
PNR_LOGGED = laypnr -no_splash -exit -threads $(THREADS) -log
SIM = poppy

# Router tuning and router-only steps, sourced by the subsystem's layout stages
LAYOUT_HOOK := tools/layout_hook.tcl
EQUIV = eqcheck

# synthesize TOP,OUT_DIR,FILE_LIST,SDC,BLACKBOXES
# A release's own script can stand in for SYNTH_SCRIPT, as a target-specific value.
SYNTH_SCRIPT ?= tools/synth.tcl

define synthesize
	mkdir -p $(2)
	THREADS=$(THREADS) KIT_BUILD=$(abspath $(KIT_BUILD)) EXTRA_LIBS="$(6)" gatesyn $(SYNTH_SCRIPT) $(1) $(2) $(3) $(4) $(5) > $(2)/synth.log 2>&1 || (tail -40 $(2)/synth.log; exit 1)
	grep -E "^(wns|tns)" $(2)/wns.rpt || true
endef

# Compare points that differ between two netlists, register by register
ECO_POINTS_SCRIPT := tools/eco_points.sh
ECO_POINTS = FLOW_HOME=$(FLOW_HOME) KIT_BUILD=$(abspath $(KIT_BUILD)) THREADS=$(THREADS) $(ECO_POINTS_SCRIPT)
