# PROTOCOL MODELS
# Each Murphi model becomes a checker in $(BUILD)/model, which must end with
# no error and no deadlock within five minutes. The thread count is pinned,
# since the checkers' times are quoted at it.
MODEL_SOURCES = $(wildcard model/*.m)
MODEL_TIME_LIMIT_S = 300
MODEL_THREADS = 4

.PHONY: model model-mutants

model: $(patsubst model/%.m,$(BUILD)/model/%.log,$(MODEL_SOURCES))
	@test -n "$(MODEL_SOURCES)" || { echo "model: no Murphi model in model/"; exit 1; }

$(BUILD)/model/%.log: model/%.m model/model.mk
	@mkdir -p $(@D)
	rumur --threads $(MODEL_THREADS) --output $(BUILD)/model/$*.c $<
	cc -O2 -mcx16 -o $(BUILD)/model/$* $(BUILD)/model/$*.c -lpthread
	timeout $(MODEL_TIME_LIMIT_S) $(BUILD)/model/$* > $(BUILD)/model/$*.out 2>&1; \
	status=$$?; \
	tail -n 12 $(BUILD)/model/$*.out; \
	if [ $$status -eq 124 ]; then echo; echo "model $*: no result within $(MODEL_TIME_LIMIT_S) s"; exit 1; fi; \
	[ $$status -eq 0 ] && grep -q '^\s*No error found' $(BUILD)/model/$*.out
	@cp $(BUILD)/model/$*.out $@

# MODEL MUTANTS
# Each mutant drops one rule that the RTL relies on; its checker must report
# an error. A checker that ends clean, times out or does not build fails.
#   messages: a frame taken by the realigner no longer counts as waiting for
#             release in the timeout pause
#   pipeline: the release slot's ring entry may be reclaimed before its
#             write-back
MUTANT_DIR = $(BUILD)/model/mutants

model-mutants:
	@rm -rf $(MUTANT_DIR) && mkdir -p $(MUTANT_DIR)
	sed 's/^  return downstream.count > 0$$/  return false/' model/reorder_messages.m > $(MUTANT_DIR)/messages.m
	sed '/^                      & !(old_slot.valid & old_slot.channel = d & old_slot.index = old_channel\[d\].oldest);$$/d; s/^\(      reclaim_now\[d\] := .*\.oldest\]\)$$/\1;/' \
	  model/reorder_pipeline.m > $(MUTANT_DIR)/pipeline.m
	@for m in messages pipeline; do \
	  if cmp -s $(MUTANT_DIR)/$$m.m model/reorder_$$m.m; then echo "model mutant $$m: the edit matched nothing"; exit 1; fi; \
	  rumur --threads $(MODEL_THREADS) --output $(MUTANT_DIR)/$$m.c $(MUTANT_DIR)/$$m.m > $(MUTANT_DIR)/$$m.rumur.log 2>&1 \
	    && cc -O2 -mcx16 -o $(MUTANT_DIR)/$$m $(MUTANT_DIR)/$$m.c -lpthread \
	    || { echo "model mutant $$m: does not build"; exit 1; }; \
	  timeout $(MODEL_TIME_LIMIT_S) $(MUTANT_DIR)/$$m > $(MUTANT_DIR)/$$m.out 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 1 ] && grep -q 'error(s) found' $(MUTANT_DIR)/$$m.out; then \
	    echo "model mutant $$m: caught, $$(grep -m1 -E 'Assertion failed|invariant .* failed|deadlock' $(MUTANT_DIR)/$$m.out)"; \
	  else echo "model mutant $$m: not caught (exit $$status)"; exit 1; fi; \
	done
