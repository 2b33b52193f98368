MODEL_DIR := model/murphi
OUT       := build/line/murphi
CFLAGS    := -O2 -mcx16 -pthread

MUTANTS := keep_state repeat_snapshot relay_on_accept

.PHONY: model mutants

model: $(OUT)/rate_change mutants
	$(OUT)/rate_change > $(OUT)/rate_change.log 2>&1 || (tail -40 $(OUT)/rate_change.log; exit 1)
	grep -q "No error found" $(OUT)/rate_change.log
	tail -4 $(OUT)/rate_change.log

$(OUT)/rate_change: $(MODEL_DIR)/rate_change.m
	mkdir -p $(OUT)
	rumur --output $(OUT)/rate_change.c $<
	cc $(CFLAGS) -o $@ $(OUT)/rate_change.c

# MUTANTS
# Each mutant drops one design choice and must produce a counterexample.

$(OUT)/keep_state.m: $(MODEL_DIR)/rate_change.m
	mkdir -p $(OUT)
	sed -e 's/^  KEEP_STATE: true;/  KEEP_STATE: false;/' \
	    -e 's/^  SNAPSHOT: true;/  SNAPSHOT: false;/' $< > $@

$(OUT)/repeat_snapshot.m: $(MODEL_DIR)/rate_change.m
	mkdir -p $(OUT)
	sed -e 's/^  REPEAT: true;/  REPEAT: false;/' \
	    -e 's/^  SNAPSHOT: true;/  SNAPSHOT: false;/' $< > $@

$(OUT)/relay_on_accept.m: $(MODEL_DIR)/rate_change.m
	mkdir -p $(OUT)
	sed -e 's/^  RELAY_ON_ACCEPT: true;/  RELAY_ON_ACCEPT: false;/' $< > $@

$(OUT)/%: $(OUT)/%.m
	rumur --output $@.c $<
	cc $(CFLAGS) -o $@ $@.c

mutants: $(addprefix $(OUT)/,$(MUTANTS))
	for m in $(MUTANTS); do \
	  $(OUT)/$$m > $(OUT)/$$m.log 2>&1; \
	  grep -q "error(s) found" $(OUT)/$$m.log || { echo "mutant $$m not caught"; exit 1; }; \
	  echo "mutant $$m: $$(grep -A2 'error trace for' $(OUT)/$$m.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	done
