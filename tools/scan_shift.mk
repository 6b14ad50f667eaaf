# SCAN SHIFT SIMULATION
# poppy runs tests/scan_shift_tb.sv on the stitched netlist of the place
# stage with the kit's cell and SRAM models, in $(BUILD)/scan_shift. Every
# chain must pass, and the log must say so for each chain in the chain file.
KIT_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_SHIFT_MODELS = \
	$(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v

.PHONY: scan-shift

# $(call scan_shift,FOLDER,NETLIST,CHAINS): the shift test of every chain in
# CHAINS through NETLIST
define scan_shift
@rm -rf $(1)
@mkdir -p $(1)
awk '$$2 != "scan_lockup" {length_of[$$1]++} END {for (chain in length_of) print "+chain" chain "=" length_of[chain]}' \
	$(3) > $(1)/lengths.f
poppy sim -DFUNCTIONAL -nospecify --threads $(THREADS) --build-threads $(THREADS) --seed 1 --top scan_shift_tb \
	$(SCAN_SHIFT_MODELS) $(2) tests/scan_shift_tb.sv -f $(1)/lengths.f \
	> $(1)/sim.log 2>&1 || { tail -n 30 $(1)/sim.log; exit 1; }
@grep '^chain ' $(1)/sim.log
@chains=$$(wc -l < $(1)/lengths.f); passed=$$(grep -c 'bits out after exactly' $(1)/sim.log); \
test $$chains -gt 0 -a $$passed -eq $$chains || { echo "scan-shift: $$passed of $$chains chains passed"; exit 1; }
@cp $(1)/sim.log $(1)/passed.txt
endef

scan-shift: $(BUILD)/scan_shift/passed.txt

# The lockup latch stands in the chain file but adds no shift cycle.
$(BUILD)/scan_shift/passed.txt: $(BUILD)/place/rxe.odb tests/scan_shift_tb.sv tools/scan_shift.mk
	@rm -rf $(@D)
	@mkdir -p $(@D)
	awk '$$2 != "scan_lockup" {length_of[$$1]++} END {for (chain in length_of) print "+chain" chain "=" length_of[chain]}' \
		$(BUILD)/place/scan_chains.txt > $(@D)/lengths.f
	poppy sim -DFUNCTIONAL -nospecify --threads $(THREADS) --build-threads $(THREADS) --seed 1 --top scan_shift_tb \
		$(SCAN_SHIFT_MODELS) $(BUILD)/place/rxe.v tests/scan_shift_tb.sv -f $(@D)/lengths.f \
		> $(@D)/sim.log 2>&1 || { tail -n 30 $(@D)/sim.log; exit 1; }
	@grep '^chain ' $(@D)/sim.log
	@chains=$$(wc -l < $(@D)/lengths.f); passed=$$(grep -c 'bits out after exactly' $(@D)/sim.log); \
	test $$chains -gt 0 -a $$passed -eq $$chains || { echo "scan-shift: $$passed of $$chains chains passed"; exit 1; }
	@cp $(@D)/sim.log $@

# Metal revision 1 keeps the release's chains: its final netlist shifts them.
$(ECO_BUILD)/scan_shift/passed.txt: $(ECO_BUILD)/final/rxe.gds $(BUILD)/place/scan_chains.txt tests/scan_shift_tb.sv tools/scan_shift.mk
	$(call scan_shift,$(ECO_BUILD)/scan_shift,$(ECO_BUILD)/final/rxe.v,$(BUILD)/place/scan_chains.txt)
