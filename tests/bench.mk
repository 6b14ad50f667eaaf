# BENCH RUNS OUTSIDE SIGN-OFF
# bench-seeds runs every run of the bench at each of BENCH_SEEDS and at both
# core periods on the RTL. bench-fail builds the bench on copies of the RTL
# with the patches of BENCH_FAIL_CASES (patch:run) and fails unless the run
# fails at both periods; the late FIFO write must also read 21 at every phase.
BENCH_DIR = $(BUILD)/bench
BENCH_PERIODS = 8.333 7.143
BENCH_SEEDS ?= $(shell seq 1 20)
BENCH_TESTS ?= $(shell python3 -c 'import json; print(" ".join(run.split()[0].split("=")[1] for run in json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_FAIL_CASES = reset_abort_no_abort:reset_core reset_abort_fourth_beat:reset_core \
	bench_abort_no_reset:reset_core bench_abort_after_reset:reset_core bench_latency_late_write:latency \
	bench_management_wait:loss key_write_cut_reset:reset_core
BENCH_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_MODELS = \
	$(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	$(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
BENCH_SOURCES = model/rxe_model_pkg.sv tb/rxe_tb.sv
BENCH_JOBS = $(THREADS)

.PHONY: bench-seeds bench-fail

# $(call bench_build,FOLDER,RTL): the bench as sign-off builds it, in FOLDER/obj
define bench_build
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	-Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	--top-module rxe_tb -o bench --Mdir $(1)/obj -j $(BENCH_JOBS) -Imodel -Itb \
	$(BENCH_MODELS) $(2) $(BENCH_SOURCES) > $(1)/build.log 2>&1 || { tail -n 20 $(1)/build.log; exit 1; }
endef

BENCH_SEEDS_DIR ?= $(BENCH_DIR)/seeds

bench-seeds:
	@rm -rf $(BENCH_SEEDS_DIR)
	@mkdir -p $(BENCH_SEEDS_DIR)
	$(call bench_build,$(BENCH_SEEDS_DIR),$(RTL_FILES))
	tests/bench_runs.sh $(BENCH_SEEDS_DIR)/obj/bench $(BENCH_SEEDS_DIR) "$(BENCH_TESTS)" "$(BENCH_SEEDS)" \
		"$(BENCH_PERIODS)" $(BENCH_JOBS)

bench-fail: $(foreach case,$(BENCH_FAIL_CASES),$(BENCH_DIR)/fail/$(word 1,$(subst :, ,$(case)))/failed.txt)

# the run named after the colon, at seed 1, must fail at both periods
$(BENCH_DIR)/fail/%/failed.txt: tests/cases/%.patch $(RTL_FILES) $(BENCH_SOURCES) tests/bench.mk tests/bench_runs.sh
	@rm -rf $(@D)
	@mkdir -p $(@D)
	cp --parents $(RTL_FILES) $(@D)/
	patch -s -p1 -d $(@D) < $<
	$(call bench_build,$(@D),$(addprefix $(@D)/,$(RTL_FILES)))
	! tests/bench_runs.sh $(@D)/obj/bench $(@D) \
		$(word 2,$(subst :, ,$(filter $*:%,$(BENCH_FAIL_CASES)))) 1 "$(BENCH_PERIODS)" $(BENCH_JOBS) > $(@D)/runs.log
	cat $(@D)/runs.log
	test $$(grep -c " fail status [0-9]* ERROR" $(@D)/summary.txt) -eq $(words $(BENCH_PERIODS))
	@if [ $(word 2,$(subst :, ,$(filter $*:%,$(BENCH_FAIL_CASES)))) = latency ]; then \
		for log in $(@D)/logs/latency.*.log; do \
			grep "^latency: channel" $$log | grep -o "FIFO write at core edge [0-9]*" | sort | uniq -c; \
			test $$(grep -c "^latency: channel.*FIFO write at core edge 21$$" $$log) -eq 30 || exit 1; \
			test $$(grep -c "^latency: channel.*FIFO write at core edge" $$log) -eq 30 || exit 1; \
			grep -x "FIGURE latency_cycles 21" $$log || exit 1; \
		done; \
	fi
	cp $(@D)/summary.txt $@
