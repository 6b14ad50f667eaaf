THREADS ?= 4
BUILD ?= build
SYNTH_EFFORT ?= medium
CORE_SIZE ?=
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC ?= constraints/rxe_func.sdc
SDC_SHIFT ?= constraints/rxe_shift.sdc

export BUILD_DIR := $(abspath $(BUILD))
export THREADS SYNTH_EFFORT CORE_SIZE RTL_FILES SDC_FUNC SDC_SHIFT

include tools/tools.mk

.PHONY: synth floorplan scan pdn place pictures cts route eco fill gds signoff clean FORCE
.DELETE_ON_ERROR:

synth: $(BUILD)/synth/rxe.v
floorplan: $(BUILD)/floorplan/rxe.odb
scan: $(BUILD)/scan/rxe.odb
pdn: $(BUILD)/pdn/rxe.odb
place: $(BUILD)/place/rxe.odb
pictures: $(BUILD)/floorplan/rxe.png $(BUILD)/place/rxe.png

cts route eco fill gds signoff:
	@echo "$@: this stage is not in the flow yet"
	@exit 1

# INPUT STAMPS
# A stage runs again when the content of its inputs or settings changes. The
# stamp holds their checksums and is rewritten only when these differ.
# $(call stamp,STAGE,FILES,SETTINGS)
define stamp
$(BUILD)/$(1)/inputs.md5: $(2) FORCE
	@mkdir -p $$(@D)
	@{ md5sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

TECH_FILES = $(addprefix $(BUILD)/tech/,kit.tcl tracks.tcl dont_use_synthesis.txt dont_use_repair.txt)
LAYOUT_COMMON = flow/settings.tcl $(BUILD)/tech/kit.tcl

$(eval $(call stamp,tech,flow/tech.py,$(PDK_ROOT)))
$(eval $(call stamp,synth,tools/synth.tcl $(RTL_FILES) $(SDC_FUNC) $(TECH_FILES),$(SYNTH_EFFORT)))
$(eval $(call stamp,floorplan,flow/floorplan.tcl $(LAYOUT_COMMON) $(BUILD)/tech/tracks.tcl $(BUILD)/synth/rxe.v,$(CORE_SIZE)))
$(eval $(call stamp,scan,flow/scan.tcl $(LAYOUT_COMMON) $(BUILD)/floorplan/rxe.odb))
$(eval $(call stamp,pdn,flow/pdn.tcl $(LAYOUT_COMMON) $(BUILD)/scan/rxe.odb))
$(eval $(call stamp,place,flow/place.tcl flow/check.tcl $(LAYOUT_COMMON) $(SDC_FUNC) $(SDC_SHIFT) $(BUILD)/pdn/rxe.odb $(BUILD)/tech/dont_use_repair.txt))

# TECHNOLOGY
$(TECH_FILES) &: $(BUILD)/tech/inputs.md5
	python3 flow/tech.py $(BUILD)/tech

# SYNTHESIS
$(BUILD)/synth/rxe.v: $(BUILD)/synth/inputs.md5
	$(call synthesize)

# LAYOUT
$(BUILD)/floorplan/rxe.odb: $(BUILD)/floorplan/inputs.md5
	$(call layout,floorplan,flow/floorplan.tcl,floorplan.log)

$(BUILD)/scan/rxe.odb: $(BUILD)/scan/inputs.md5
	$(call layout,scan,flow/scan.tcl,scan.log)

$(BUILD)/pdn/rxe.odb: $(BUILD)/pdn/inputs.md5
	$(call layout,pdn,flow/pdn.tcl,pdn.log)

# The placed database stands only once both modes' constraints pass on it.
$(BUILD)/place/rxe.odb: $(BUILD)/place/inputs.md5
	$(call layout,place,flow/place.tcl,place.log)
	CHECK_STAGE=place CHECK_MODE=func $(call layout,place,flow/check.tcl,check_func.log)
	CHECK_STAGE=place CHECK_MODE=shift $(call layout,place,flow/check.tcl,check_shift.log)
	@cat $(BUILD)/place/summary.txt $(BUILD)/place/check_func.rpt $(BUILD)/place/check_shift.rpt

# PICTURES
$(BUILD)/%/rxe.png: $(BUILD)/%/rxe.odb
	$(call picture,$(BUILD)/$*/rxe.def,$@)

clean:
	rm -rf $(addprefix $(BUILD)/,tech synth floorplan scan pdn place)
