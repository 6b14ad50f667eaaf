# EQUIVALENCE
# eqcheck proves the placed netlist equal to the RTL in functional mode, in
# $(BUILD)/equiv. It took half a minute on the first full placement.
EQUIV_WALL_S ?= 1200
export EQUIV_WALL_S

.PHONY: equiv equiv-final

equiv: $(BUILD)/equiv/proved.txt

# The final netlist too, so that every compare point of the routed block,
# the CRC registers' among them, has a proof against the RTL
equiv-final: $(BUILD)/equiv_final/proved.txt

$(BUILD)/equiv/proved.txt: $(BUILD)/place/rxe.odb $(BUILD)/synth/rxe.v $(RTL_FILES) design.json tools/equiv.tcl tools/equiv.mk
	tclsh tools/equiv.tcl

$(BUILD)/equiv_final/proved.txt: $(BUILD)/final/rxe.gds $(BUILD)/synth/rxe.v $(RTL_FILES) design.json tools/equiv.tcl tools/equiv.mk
	EQUIV_STAGE=final tclsh tools/equiv.tcl
