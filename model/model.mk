# Protocol models
#
# The checker generator is Debian's rumur package (apt-get install rumur).
# Each model must finish within MODEL_TIME_LIMIT seconds, and a model that
# times out or cannot be built fails the target.

RUMUR ?= rumur
MODEL_CC ?= gcc
MODEL_CFLAGS ?= -std=c11 -O2 -mcx16
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
MODEL_BUILD ?= build/model
MODEL_NAMES := acknak_link replay_pipeline
MODEL_RUMUR_FLAGS := --quiet --deadlock-detection stuck --threads $(MODEL_THREADS)

# Each mutant breaks one rule that the models rely on and must fail
MODEL_MUTANTS_acknak_link := \
  's/^        replay_pointer := replay_head;$$//' \
  's/^  !replaying & replay_fill > 0$$/  false/' \
  's/\.seq := seq_add(next_rcv_seq, SEQ_MOD - 1);/.seq := next_rcv_seq;/'
MODEL_MUTANTS_replay_pipeline := \
  's/^  READ_WAITS_FOR_WRITE: true;/  READ_WAITS_FOR_WRITE: false;/' \
  's/^  SKIP_PURGED_ENTRIES: true;/  SKIP_PURGED_ENTRIES: false;/' \
  's/^  REPLAY_AT_TLP_BOUNDARY: true;/  REPLAY_AT_TLP_BOUNDARY: false;/' \
  's/^  DROP_LINES_AT_REPLAY_START: true;/  DROP_LINES_AT_REPLAY_START: false;/' \
  's/^  NO_SOP_DURING_REPLAY: true;/  NO_SOP_DURING_REPLAY: false;/' \
  's/^  STALE_AT_TAIL_BY_LINE: true;/  STALE_AT_TAIL_BY_LINE: false;/'

.PHONY: model model-mutants

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

$(MODEL_BUILD)/%.c: model/%.m
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found, install the rumur package"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) $(MODEL_RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.checker: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# Run a checker and keep its report; no error, no time-out
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.checker
	@echo "model: checking $*"
	@start=$$(date +%s); \
	timeout $(MODEL_TIME_LIMIT) ./$< > $@.run 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -E 'cover|states,' $@.run; \
	echo "model: $* exit $$status after $$((end - start)) s"; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $@.run; then \
	  grep -m 3 -E 'failed|deadlock|liveness|error' $@.run; \
	  echo "model: $* FAILED"; exit 1; \
	fi; \
	mv $@.run $@; echo "model: $* passed"

# Check that every mutant of each model fails
model-mutants:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found, install the rumur package"; exit 1; }
	@mkdir -p $(MODEL_BUILD)/mutants
	@failed=0; \
	for name in $(MODEL_NAMES); do \
	  case $$name in \
	    acknak_link) set -- $(MODEL_MUTANTS_acknak_link) ;; \
	    replay_pipeline) set -- $(MODEL_MUTANTS_replay_pipeline) ;; \
	  esac; \
	  number=0; \
	  for edit in "$$@"; do \
	    number=$$((number + 1)); \
	    mutant=$(MODEL_BUILD)/mutants/$${name}_$$number; \
	    sed "$$edit" model/$$name.m > $$mutant.m; \
	    if cmp -s $$mutant.m model/$$name.m; then \
	      echo "model: $$name mutant $$number did not apply"; failed=1; continue; \
	    fi; \
	    $(RUMUR) $(MODEL_RUMUR_FLAGS) --output $$mutant.c $$mutant.m && \
	    $(MODEL_CC) $(MODEL_CFLAGS) -o $$mutant $$mutant.c -lpthread || { failed=1; continue; }; \
	    timeout $(MODEL_TIME_LIMIT) $$mutant > $$mutant.log 2>&1; status=$$?; \
	    if [ $$status -eq 0 ] || [ $$status -eq 124 ]; then \
	      echo "model: $$name mutant $$number ($$edit) was not caught"; failed=1; \
	    else \
	      echo "model: $$name mutant $$number caught: $$(grep -m 1 -E 'failed|deadlock|liveness|out-of-range|undefined' $$mutant.log | sed 's/^[[:space:]]*//')"; \
	    fi; \
	  done; \
	done; \
	exit $$failed
