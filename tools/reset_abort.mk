# CORE RESET ABORT TEST
# poppy runs tests/reset_abort_tb.sv on the RTL at both core periods, side by
# side with one thread each, in $(BUILD)/reset_abort. A period passes only
# when its run exits 0 within the time limit and its last line is
# RESET ABORT PASS. reset-abort-fail runs the test on a copy of the RTL with
# each patch tests/cases/reset_abort_*.patch, and fails unless every period
# of every copy ends with RESET ABORT FAIL.
RESET_ABORT = $(BUILD)/reset_abort
RESET_ABORT_PERIODS = 8.333 7.143
RESET_ABORT_LIMIT_S = 600
RESET_ABORT_CASES = $(wildcard tests/cases/reset_abort_*.patch)
RESET_ABORT_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
RESET_ABORT_MODELS = \
	$(RESET_ABORT_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(RESET_ABORT_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(RESET_ABORT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(RESET_ABORT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(RESET_ABORT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(RESET_ABORT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v

# Registers start at 0. The ring ports shift their done marks by index
# registers that have no reset, and in four states the marks stay unknown
# until the first core reset, which fails the reorder unit's assertion.
RESET_ABORT_SIM = poppy sim -DFUNCTIONAL -nospecify --x-initial 0 --threads 1 --build-threads 1 --seed 1 \
	--top reset_abort_tb

.PHONY: reset-abort reset-abort-fail

# $(call reset_abort,FOLDER,RTL): the test at each period on RTL, with
# FOLDER/PERIOD.log and FOLDER/PERIOD.status
define reset_abort
@for period in $(RESET_ABORT_PERIODS); do \
	{ timeout $(RESET_ABORT_LIMIT_S) $(RESET_ABORT_SIM) --cache $(1)/cache_$$period $(RESET_ABORT_MODELS) $(2) \
		model/rxe_model_pkg.sv tests/reset_abort_tb.sv +period_ns=$$period > $(1)/$$period.log 2>&1; \
	  echo $$? > $(1)/$$period.status; } & \
done; wait
endef

# $(call reset_abort_verdict,FOLDER,VERDICT,STATUS_TEST): every period ended
# with VERDICT and an exit status that passes test STATUS_TEST
define reset_abort_verdict
@failed=0; for period in $(RESET_ABORT_PERIODS); do \
	log=$(1)/$$period.log; status=$$(cat $(1)/$$period.status 2>/dev/null || echo none); \
	last=$$(grep -v '^[[:space:]]*$$' $$log | tail -n 1); \
	grep -E '^(core period|mode|OPEN|HELD) |^[0-9]+ cases in ' $$log; grep '^ERROR' $$log | head -n 5; \
	echo "reset-abort: $$period ns: exit status $$status, last line '$$last'"; \
	test "$$last" = "$(2)" && test "$$status" $(3) || failed=1; \
done; test $$failed -eq 0
endef

reset-abort: $(RESET_ABORT)/passed.txt

$(RESET_ABORT)/passed.txt: $(RTL_FILES) model/rxe_model_pkg.sv tests/reset_abort_tb.sv tools/reset_abort.mk
	@mkdir -p $(@D)
	@rm -f $@ $(@D)/*.log $(@D)/*.status
	$(call reset_abort,$(@D),$(RTL_FILES))
	$(call reset_abort_verdict,$(@D),RESET ABORT PASS,= 0)
	@cat $(foreach period,$(RESET_ABORT_PERIODS),$(@D)/$(period).log) > $@

reset-abort-fail: $(patsubst tests/cases/%.patch,$(RESET_ABORT)/%/failed.txt,$(RESET_ABORT_CASES))

$(RESET_ABORT)/%/failed.txt: tests/cases/%.patch $(RTL_FILES) model/rxe_model_pkg.sv tests/reset_abort_tb.sv tools/reset_abort.mk
	@rm -rf $(@D)
	@mkdir -p $(@D)
	cp --parents $(RTL_FILES) $(@D)/
	patch -s -p1 -d $(@D) < $<
	$(call reset_abort,$(@D),$(addprefix $(@D)/,$(RTL_FILES)))
	$(call reset_abort_verdict,$(@D),RESET ABORT FAIL,!= 0)
	@cat $(foreach period,$(RESET_ABORT_PERIODS),$(@D)/$(period).log) > $@
