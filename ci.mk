# CONTINUOUS INTEGRATION
# make ci runs each step in turn and records it in $(BUILD)/ci. A step that
# fails leaves the independent steps running, and the steps that need the
# placed design count as failed without running. The last line counts the
# steps that passed and failed.
CI_THREADS = 8
# Mutants joined the function checks with the first landing whose bench
# passed, and coverage at RTL freeze.
CI_FUNCTION_CHECKS = lock,design,bench,coverage,mutants
CI_STEPS = function function-140 place equiv early check-floorplan scan-shift
CI_LOG = $(BUILD)/ci/steps.txt

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

ci:
	@rm -rf $(BUILD)/ci
	@mkdir -p $(BUILD)/ci
	@touch $(CI_LOG)
	@$(MAKE) --no-print-directory -k THREADS=$(CI_THREADS) $(addprefix ci-,$(CI_STEPS)) || true
	@for step in $(CI_STEPS); do \
		grep -q "^$$step " $(CI_LOG) || printf '%-15s %-8s\n' $$step "not run" >> $(CI_LOG); \
	done
	@echo
	@printf '%-15s %-8s %s\n' step result seconds
	@cat $(CI_LOG)
	@passed=$$(grep -c ' passed ' $(CI_LOG)); \
	failed=$$(( $(words $(CI_STEPS)) - passed )); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# $(call ci_step,STEP,COMMAND): one step, its result and its time in seconds
define ci_step
@echo "== $(1)"
@start=$$(date +%s); \
if $(2); then result=passed; else result=failed; fi; \
printf '%-15s %-8s %7d\n' $(1) $$result $$(( $$(date +%s) - start )) >> $(CI_LOG); \
test $$result = passed
endef

ci-function:
	$(call ci_step,function,signoff run signoff/rxe.toml --only $(CI_FUNCTION_CHECKS) -j $(THREADS) --out $(BUILD)/signoff/ci-function)

# The same function checks at the 140 MHz grade's core period
ci-function-140:
	$(call ci_step,function-140,signoff run signoff/rxe_140.toml --only $(CI_FUNCTION_CHECKS) -j $(THREADS) --out $(BUILD)/signoff/ci-function-140)

ci-place:
	$(call ci_step,place,$(MAKE) --no-print-directory place)

ci-equiv: ci-place
	$(call ci_step,equiv,$(MAKE) --no-print-directory equiv)

# PARTIAL is the best verdict of an early run, and exits 0.
ci-early: ci-place
	$(call ci_step,early,signoff run signoff/rxe.toml --early $(BUILD)/place/rxe.def -j $(THREADS) --out $(BUILD)/signoff/ci-early)

ci-check-floorplan: ci-place
	$(call ci_step,check-floorplan,$(MAKE) --no-print-directory check-floorplan)

ci-scan-shift: ci-place
	$(call ci_step,scan-shift,$(MAKE) --no-print-directory scan-shift)
