# The release is built at 8 threads, and the layout repeats exactly only at
# the thread count that built it.
THREADS ?= 8
# The layout is built and closed at the 140 MHz grade's core period; sign-off
# judges it at 120 MHz and at 140 MHz, each configuration setting the period
# for its modes.
CORE_PERIOD ?= 7.143
BUILD ?= build
SYNTH_EFFORT ?= medium
CORE_SIZE ?=
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC ?= constraints/rxe_func.sdc
SDC_SHIFT ?= constraints/rxe_shift.sdc
PICTURE_WIDTH ?= 480

export BUILD_DIR := $(abspath $(BUILD))
export THREADS SYNTH_EFFORT CORE_SIZE RTL_FILES SDC_FUNC SDC_SHIFT CORE_PERIOD

include tools/tools.mk

CORNERS = slow fast
FINAL_FILES = $(addprefix $(BUILD)/final/rxe.,odb def v)
VIEW_CORNERS = slow typical fast
VIEW_MODELS = $(addprefix func_,$(VIEW_CORNERS)) $(addprefix shift_,$(CORNERS))
VIEW_FILES = $(addprefix $(BUILD)/views/,rxe.gds rxe.lef rxe.v rxe_func.sdc rxe_shift.sdc rxe_spares.csv rxe_base_layers.txt) \
	$(foreach corner,$(VIEW_CORNERS),$(BUILD)/views/rxe_$(corner).spef) \
	$(foreach model,$(VIEW_MODELS),$(BUILD)/views/rxe_$(model).lib)
RELEASED_VIEWS = rxe.lef $(foreach model,$(VIEW_MODELS),rxe_$(model).lib) rxe_spares.csv rxe_base_layers.txt

.PHONY: all synth floorplan scan pdn place pictures cts route eco gds fill views release-views pin-list picture region-pictures signoff own-checks fourstate clean FORCE
.DELETE_ON_ERROR:

all: views

synth: $(BUILD)/synth/rxe.v
floorplan: $(BUILD)/floorplan/rxe.odb
scan: $(BUILD)/scan/rxe.odb
pdn: $(BUILD)/pdn/rxe.odb
place: $(BUILD)/place/rxe.odb
cts: $(BUILD)/cts/rxe.odb
route: $(BUILD)/route/rxe.odb
eco: $(BUILD)/eco/rxe.odb
gds: $(BUILD)/gds/rxe.gds
fill: $(BUILD)/final/rxe.gds
views: $(VIEW_FILES)
pictures: $(BUILD)/floorplan/rxe.png $(BUILD)/place/rxe.png
picture: $(BUILD)/final/rxe.png

# SIGN-OFF
# The sign-off command, then the project's own checks; every one runs, and the
# target fails if any of them failed. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv.
SIGNOFF_FLAGS ?=
# One layout, signed off at the specification's 120 MHz (signoff/rxe.toml)
# and at the 140 MHz grade (signoff/rxe_140.toml). The two runs go side by
# side, since most of each is a single-threaded DRC deck, and each prints
# its log when it ends.
# RELEASE_FLAGS=--release makes both a release run, which allows nothing open.
SIGNOFF_THREADS = $(shell echo $$(( ($(THREADS) + 1) / 2 )))
RELEASE_FLAGS ?=

signoff: all picture region-pictures
	@status=0; mkdir -p $(BUILD)/signoff; \
	signoff run signoff/rxe.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) $(RELEASE_FLAGS) > $(BUILD)/signoff/rxe.log 2>&1 & main=$$!; \
	signoff run signoff/rxe_140.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) $(RELEASE_FLAGS) > $(BUILD)/signoff/rxe_140.log 2>&1 & grade=$$!; \
	wait $$main || status=1; \
	wait $$grade || status=1; \
	cat $(BUILD)/signoff/rxe.log $(BUILD)/signoff/rxe_140.log; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	exit $$status

own-checks: checks check-floorplan-final check-density check-revision-drc scan-shift reset-abort equiv equiv-final fourstate \
	fourstate-final

fourstate:
	tools/fourstate.sh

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

TECH_FILES = $(addprefix $(BUILD)/tech/,kit.tcl layout.json tracks.tcl dont_use_synthesis.txt dont_use_repair.txt)
LAYOUT_COMMON = flow/settings.tcl $(BUILD)/tech/kit.tcl

$(eval $(call stamp,tech,flow/tech.py,$(PDK_ROOT)))
$(eval $(call stamp,synth,tools/synth.tcl $(RTL_FILES) $(SDC_FUNC) $(TECH_FILES),$(SYNTH_EFFORT) $(CORE_PERIOD)))
$(eval $(call stamp,floorplan,flow/floorplan.tcl $(LAYOUT_COMMON) $(BUILD)/tech/tracks.tcl $(BUILD)/synth/rxe.v,$(CORE_SIZE)))
$(eval $(call stamp,scan,flow/scan.tcl $(LAYOUT_COMMON) $(BUILD)/floorplan/rxe.odb))
$(eval $(call stamp,pdn,flow/pdn.tcl flow/revision.tcl $(LAYOUT_COMMON) $(BUILD)/scan/rxe.odb))
$(eval $(call stamp,place,flow/place.tcl flow/check.tcl $(LAYOUT_COMMON) $(SDC_FUNC) $(SDC_SHIFT) $(BUILD)/pdn/rxe.odb $(BUILD)/tech/dont_use_repair.txt,$(CORE_PERIOD)))
$(eval $(call stamp,cts,flow/cts.tcl $(LAYOUT_COMMON) $(SDC_FUNC) $(BUILD)/place/rxe.odb $(BUILD)/tech/dont_use_repair.txt,$(CORE_PERIOD)))
$(eval $(call stamp,route,flow/route.tcl $(LAYOUT_COMMON) $(SDC_FUNC) $(BUILD)/cts/rxe.odb,$(CORE_PERIOD)))
$(eval $(call stamp,eco,flow/eco.tcl flow/revision_wires.tcl $(LAYOUT_COMMON) $(SDC_FUNC) $(SDC_SHIFT) $(BUILD)/route/rxe.odb,$(CORE_PERIOD)))
$(eval $(call stamp,gds,flow/stream.py $(BUILD)/tech/layout.json $(BUILD)/eco/rxe.odb))
$(eval $(call stamp,final,flow/fill.py flow/grid_check.py $(BUILD)/tech/layout.json $(BUILD)/gds/rxe.gds $(BUILD)/eco/rxe.odb))
$(eval $(call stamp,views,flow/views.tcl flow/base_layers.tcl $(LAYOUT_COMMON) $(SDC_FUNC) $(SDC_SHIFT) $(BUILD)/final/rxe.gds,$(CORE_PERIOD)))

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

# CLOCK TREE, ROUTING AND ECO
$(BUILD)/cts/rxe.odb: $(BUILD)/cts/inputs.md5
	$(call layout,cts,flow/cts.tcl,cts.log)
	@cat $(BUILD)/cts/summary.txt $(BUILD)/cts/sram_clocks.txt

$(BUILD)/route/rxe.odb: $(BUILD)/route/inputs.md5
	$(call layout,route,flow/route.tcl,route.log)
	@cat $(BUILD)/route/summary.txt

# The ECO stage passes the routed files on unchanged when nothing is to mend.
$(BUILD)/eco/rxe.odb: $(BUILD)/eco/inputs.md5
	ECO_MODE=func $(call layout,eco,flow/eco.tcl,eco.log)
	ECO_MODE=shift $(call layout,eco,flow/eco.tcl,eco_shift.log)
	$(call layout,eco,flow/revision_wires.tcl,revision_wires.log)
	@grep '^revision:' $(BUILD)/eco/revision_wires.log
	@cat $(BUILD)/eco/summary.txt

# GDS, FILL AND THE FINAL DATABASE
$(BUILD)/gds/rxe.gds: $(BUILD)/gds/inputs.md5
	$(call klayout,gds,flow/stream.py,stream.log,build=$(BUILD_DIR) stage=eco output=$(abspath $@))

# The fill lands on the manufacturing grid, which the check confirms before
# the GDS is taken as final.
$(BUILD)/final/rxe.gds: $(BUILD)/final/inputs.md5
	$(call klayout,final,flow/fill.py,fill.log,build=$(BUILD_DIR) input=$(abspath $(BUILD)/gds/rxe.gds) output=$(abspath $(BUILD)/final/filled.gds))
	$(call klayout,final,flow/grid_check.py,grid.log,build=$(BUILD_DIR) input=$(abspath $(BUILD)/final/filled.gds))
	@cat $(BUILD)/final/fill.log $(BUILD)/final/grid.log | grep -E '^(fill|grid):'
	for file in $(notdir $(FINAL_FILES)); do cp $(BUILD)/eco/$$file $(BUILD)/final/$$file; done
	mv $(BUILD)/final/filled.gds $@

# VIEWS
# One session for each view. The functional model of a corner extracts that
# corner's SPEF, which the shift model of the corner reads.
$(BUILD)/views/rxe_func_%.lib $(BUILD)/views/rxe_%.spef &: $(BUILD)/views/inputs.md5
	VIEW=func_$* $(call layout,views,flow/views.tcl,views_func_$*.log)

$(BUILD)/views/rxe_shift_%.lib: $(BUILD)/views/rxe_%.spef $(BUILD)/views/inputs.md5
	VIEW=shift_$* $(call layout,views,flow/views.tcl,views_shift_$*.log)

$(BUILD)/views/rxe.lef $(BUILD)/views/rxe.v &: $(BUILD)/views/inputs.md5
	VIEW=abstract $(call layout,views,flow/views.tcl,views_abstract.log)
	@grep '^abstract:' $(BUILD)/views/views_abstract.log

$(BUILD)/views/rxe_%.sdc: $(BUILD)/views/rxe_slow.spef $(BUILD)/views/inputs.md5
	VIEW=sdc_$* $(call layout,views,flow/views.tcl,views_sdc_$*.log)

# The spare list and the digest of the base layers, from the final database
$(BUILD)/views/rxe_spares.csv $(BUILD)/views/rxe_base_layers.txt &: $(BUILD)/views/inputs.md5
	$(call layout,views,flow/base_layers.tcl,base_layers.log)
	@grep '^base layers:' $(BUILD)/views/base_layers.log

$(BUILD)/views/rxe.gds: $(BUILD)/final/rxe.gds $(BUILD)/views/inputs.md5
	cp $< $@

# The abstract and the timing models are committed in views/, where the
# project's sign-off compares them with those of the last build.
release-views: $(addprefix $(BUILD)/views/,$(RELEASED_VIEWS))
	@mkdir -p views
	cp $^ views/

# The placed pins of the frozen outline, against which the floorplan check
# holds every later placement
pin-list: $(BUILD)/place/rxe.odb
	@mkdir -p $(BUILD)/views
	PIN_LIST=$(abspath views/rxe_pins.csv) $(VIEWER) -log $(BUILD)/views/pin_list.log flow/pin_list.tcl > /dev/null
	@wc -l views/rxe_pins.csv

# PICTURES
$(BUILD)/%/rxe.png: $(BUILD)/%/rxe.odb
	$(call picture,$(BUILD)/$*/rxe.def,$@)

# A small picture of the routed block for the README
$(BUILD)/final/rxe.png: $(BUILD)/final/rxe.gds
	PICTURE_WIDTH=$(PICTURE_WIDTH) $(call picture,$(BUILD)/final/rxe.def,$@)

# Pictures of regions that a run record is about, such as the revision block
REGION_revision = u_cfg.u_revision*
MARGIN_revision = 15
region-pictures: $(BUILD)/final/rxe_revision.png

$(BUILD)/final/rxe_%.png: $(BUILD)/final/rxe.gds
	PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_CELLS='$(REGION_$*)' PICTURE_MARGIN=$(MARGIN_$*) \
		$(call picture,$(BUILD)/final/rxe.def,$@)

clean:
	rm -rf $(addprefix $(BUILD)/,tech synth floorplan scan pdn place cts route eco gds final views)

include checks/checks.mk
include tools/equiv.mk tools/scan_shift.mk tools/reset_abort.mk tools/fourstate.mk model/model.mk tests/formal/formal.mk tests/bench.mk ci.mk
