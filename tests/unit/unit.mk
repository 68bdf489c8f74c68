# Unit testbenches
# Each bench is compiled with the whole RTL, the RAM and clock-gate models and
# the reference model, and run in the simulator from one seed. A bench passes
# when the simulator ends cleanly and the bench prints PASS and no FAIL line.

.PHONY: unit

UNIT_BUILD := $(BUILD)/unit
UNIT_BENCHES := $(basename $(notdir $(wildcard tests/unit/*_tb.sv)))
UNIT_SEED ?= 1

$(UNIT_BUILD)/%.f: tests/unit/%.sv rtl/link_subsystem.f
	@mkdir -p $(UNIT_BUILD)
	@sed -e 's/#.*//' -e '/^ *$$/d' rtl/link_subsystem.f > $@
	@ls rtl/models/*.sv >> $@
	@echo tb/link_model_pkg.sv >> $@
	@echo $< >> $@

unit: $(addprefix $(UNIT_BUILD)/,$(addsuffix .f,$(UNIT_BENCHES)))
	@failed=""; \
	for bench in $(UNIT_BENCHES); do \
		echo "unit: $$bench"; \
		if THREADS=$(THREADS) tools/sim.sh $(UNIT_BUILD)/$$bench.f $$bench $(UNIT_SEED) $(UNIT_BUILD)/$$bench.log \
			&& grep -q "^PASS$$" $(UNIT_BUILD)/$$bench.log && ! grep -q "^ *FAIL" $(UNIT_BUILD)/$$bench.log; then \
			echo "unit: $$bench PASS"; \
		else \
			tail -5 $(UNIT_BUILD)/$$bench.log; echo "unit: $$bench FAIL, log $(UNIT_BUILD)/$$bench.log"; failed="$$failed $$bench"; \
		fi; \
	done; \
	if [ -n "$$failed" ]; then echo "unit: FAIL$$failed"; exit 1; fi; \
	echo "unit: PASS all $(words $(UNIT_BENCHES)) benches"
