# Murphi model checks

BUILD := ../../build/murphi
RUMUR := rumur
RUMUR_FLAGS := --threads 4 --deadlock-detection stuck
CC := cc
CFLAGS := -O2 -mcx16
TIME_LIMIT := 300

PASSING := bank_pipeline bank_pipeline_every_start flag_table
FAILING := bank_zero_candidate bank_fourth_forward \
           flag_forward flag_mask_from_lookup flag_clear_keeps_sets
CHECKS := $(PASSING) $(FAILING)

# Source and constant edits of each check
bank_pipeline_SOURCE := bank_pipeline.m
bank_pipeline_EDIT := -e ''
bank_pipeline_every_start_SOURCE := bank_pipeline.m
bank_pipeline_every_start_EDIT := -e 's/^  START_CODES: 1;/  START_CODES: 64;/' \
                                  -e 's/^  OPERATION_LIMIT: 5;/  OPERATION_LIMIT: 2;/'
bank_zero_candidate_SOURCE := bank_pipeline.m
bank_zero_candidate_EDIT := -e 's/^  ZERO_CANDIDATE_BROKEN: false;/  ZERO_CANDIDATE_BROKEN: true;/'
bank_fourth_forward_SOURCE := bank_pipeline.m
bank_fourth_forward_EDIT := -e 's/^  FOURTH_FORWARD_BROKEN: false;/  FOURTH_FORWARD_BROKEN: true;/'
flag_table_SOURCE := flag_table.m
flag_table_EDIT := -e ''
flag_forward_SOURCE := flag_table.m
flag_forward_EDIT := -e 's/^  FORWARD_BROKEN: false;/  FORWARD_BROKEN: true;/'
flag_mask_from_lookup_SOURCE := flag_table.m
flag_mask_from_lookup_EDIT := -e 's/^  MASK_FROM_LOOKUP_BROKEN: false;/  MASK_FROM_LOOKUP_BROKEN: true;/'
flag_clear_keeps_sets_SOURCE := flag_table.m
flag_clear_keeps_sets_EDIT := -e 's/^  CLEAR_KEEPS_SETS_BROKEN: false;/  CLEAR_KEEPS_SETS_BROKEN: true;/'

.PHONY: all clean $(CHECKS)
.SECONDARY:
.SECONDEXPANSION:

all: $(CHECKS)
	@echo "== summary"
	@status=0; \
	for check in $(PASSING); do \
	  if [ "$$(cat $(BUILD)/$$check.rc)" = 0 ] && grep -q 'No error found' $(BUILD)/$$check.log; then \
	    echo "PASS  $$check: no error, as expected ($$(grep -o '[0-9]* states' $(BUILD)/$$check.log | tail -1))"; \
	  else \
	    echo "WRONG $$check: expected no error, exit $$(cat $(BUILD)/$$check.rc)"; status=1; \
	  fi; \
	done; \
	for check in $(FAILING); do \
	  rc=$$(cat $(BUILD)/$$check.rc); \
	  if [ "$$rc" != 0 ] && [ "$$rc" != 124 ] && grep -q 'error trace' $(BUILD)/$$check.log; then \
	    echo "PASS  $$check: counterexample found, as expected"; \
	  else \
	    echo "WRONG $$check: expected a counterexample, exit $$rc"; status=1; \
	  fi; \
	done; \
	exit $$status

$(BUILD):
	mkdir -p $@

# Apply the constant edits and check that each one took
$(BUILD)/%.m: $$($$*_SOURCE) Makefile | $(BUILD)
	sed $($*_EDIT) $< > $@
	@if [ "$($*_EDIT)" != "-e ''" ] && cmp -s $< $@; then \
	  echo "$*: constant edit did not apply"; rm -f $@; exit 1; fi

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# Run each verifier, keeping its exit code for the summary
$(CHECKS): %: $(BUILD)/%.verifier
	@echo "== $@ (limit $(TIME_LIMIT) s)"
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $(BUILD)/$@.log 2>&1; echo $$? > $(BUILD)/$@.rc; \
	echo "$@: exit $$(cat $(BUILD)/$@.rc) after $$(( $$(date +%s) - start )) s"; \
	grep -E 'states, .* rules fired|failed' $(BUILD)/$@.log | sed 's/^[[:space:]]*/  /'
	@case $@ in bank_*) \
	  if grep -q 'error trace' $(BUILD)/$@.log; then \
	    python3 trace_slots.py $(BUILD)/$@.log > $(BUILD)/$@.slots; \
	    sed 's/^/  /' $(BUILD)/$@.slots; fi;; esac

clean:
	rm -rf $(BUILD)
