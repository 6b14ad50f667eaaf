# PROTOCOL MODELS
# Each Murphi model becomes a checker in $(BUILD)/model, which must end with
# no error and no deadlock within five minutes.
MODEL_SOURCES = $(wildcard model/*.m)
MODEL_TIME_LIMIT_S = 300

.PHONY: model

model: $(patsubst model/%.m,$(BUILD)/model/%.log,$(MODEL_SOURCES))
	@test -n "$(MODEL_SOURCES)" || { echo "model: no Murphi model in model/"; exit 1; }

$(BUILD)/model/%.log: model/%.m model/model.mk
	@mkdir -p $(@D)
	rumur --threads $(THREADS) --output $(BUILD)/model/$*.c $<
	cc -O2 -mcx16 -o $(BUILD)/model/$* $(BUILD)/model/$*.c -lpthread
	timeout $(MODEL_TIME_LIMIT_S) $(BUILD)/model/$* > $(BUILD)/model/$*.out 2>&1; \
	status=$$?; \
	tail -n 12 $(BUILD)/model/$*.out; \
	if [ $$status -eq 124 ]; then echo; echo "model $*: no result within $(MODEL_TIME_LIMIT_S) s"; exit 1; fi; \
	[ $$status -eq 0 ] && grep -q '^\s*No error found' $(BUILD)/model/$*.out
	@cp $(BUILD)/model/$*.out $@
