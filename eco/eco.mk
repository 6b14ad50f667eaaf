# METAL REVISION 1
# The ECO on release 1.1, built in $(ECO_BUILD) from the released layout in
# $(BUILD): the patched tree and its netlist, the comparison with the base
# netlist, the route of the changed nets, the spliced layout with the
# revision edit, its GDS and fill, and its views.
ECO_BUILD = $(BUILD)/rev1
ECO_PATCH = eco/rev1.patch
ECO_TREE = $(ECO_BUILD)/tree
ECO_RTL = $(addprefix $(ECO_TREE)/,$(RTL_FILES))
ECO_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Routing layers of the changed nets, and the margin round the used spares
# within which other nets may make way
ECO_LAYERS = Metal2-Metal3
ECO_MARGIN = 3.0

# Distance round the used spares within which the cut layer above the ECO's
# layers is obstructed, so that new wires keep off the upper wiring of the
# nets that they join
ECO_CUT_REACH = 20.0

# The masks that the ECO changes, and their fill. The GDS comparison fails
# on a difference on any other layer.
ECO_MASKS = Via1,Metal2,Via2,Metal3
ECO_FILL_LAYERS = 10/22 30/22

ECO_SETTINGS = ECO_LAYERS=$(ECO_LAYERS) ECO_MARGIN=$(ECO_MARGIN) ECO_CUT_REACH=$(ECO_CUT_REACH)
ECO_ENV = BUILD_DIR=$(abspath $(ECO_BUILD)) ECO_BUILD=$(abspath $(ECO_BUILD)) $(ECO_SETTINGS)
ECO_BASE_ENV = BUILD_DIR=$(abspath $(BUILD)) ECO_BUILD=$(abspath $(ECO_BUILD)) $(ECO_SETTINGS)
ECO_VIEW_FILES = $(addprefix $(ECO_BUILD)/views/,rxe.gds rxe.lef rxe.v rxe_func.sdc rxe_shift.sdc rxe_spares.csv rxe_digest.txt) \
	$(foreach corner,$(VIEW_CORNERS),$(ECO_BUILD)/views/rxe_$(corner).spef) \
	$(foreach model,$(VIEW_MODELS),$(ECO_BUILD)/views/rxe_$(model).lib)
ECO_RELEASED_VIEWS = rxe.lef $(foreach model,$(VIEW_MODELS),rxe_$(model).lib) rxe_spares.csv rxe_digest.txt

.PHONY: rev1 rev1-picture rev1-bench-on-base rev1-tree rev1-synth rev1-views rev1-release-views rev1-own-checks rev1-check-masks rev1-check-digest \
	rev1-check-floorplan rev1-check-revision rev1-check-density rev1-check-view-correlation rev1-scan-shift \
	rev1-equiv rev1-equiv-synth rev1-fourstate

rev1: $(ECO_VIEW_FILES)
rev1-tree: $(ECO_BUILD)/design.json
rev1-synth: $(ECO_BUILD)/synth/rxe.v

$(eval $(call stamp,rev1/patch,$(ECO_PATCH) $(RTL_FILES) $(wildcard tb/*.sv model/*.sv) design.json))
$(eval $(call stamp,rev1/route,eco/rev1.tcl flow/settings.tcl $(ECO_BUILD)/compare.txt $(ECO_BUILD)/nets.tcl $(BUILD)/final/rxe.def,$(ECO_SETTINGS)))
$(eval $(call stamp,rev1/eco,eco/rev1_final.tcl eco/revision_bit.tcl eco/splice.py $(ECO_BUILD)/route/rxe.def $(BUILD)/final/rxe.def))
$(eval $(call stamp,rev1/gds,flow/stream.py $(BUILD)/tech/layout.json $(ECO_BUILD)/eco/rxe.def))
$(eval $(call stamp,rev1/final,flow/fill.py flow/grid_check.py eco/fill_layers.py $(ECO_BUILD)/gds/rxe.gds $(BUILD)/final/rxe.gds,$(ECO_FILL_LAYERS)))

# The release's final DEF and netlist come with its filled GDS, and the ECO
# stage's DEF and netlist with its database.
$(BUILD)/final/rxe.def $(BUILD)/final/rxe.v: $(BUILD)/final/rxe.gds ;
$(ECO_BUILD)/eco/rxe.def $(ECO_BUILD)/eco/rxe.v: $(ECO_BUILD)/eco/rxe.odb ;

# PATCHED TREE
# The RTL, bench and model of the release with the ECO's patch, and a design
# description that names them, for the ECO's sign-off
$(ECO_BUILD)/design.json: $(ECO_BUILD)/patch/inputs.md5
	rm -rf $(ECO_TREE).new
	mkdir -p $(ECO_TREE).new
	cp -r rtl tb model design.json $(ECO_TREE).new/
	patch -p1 -s -d $(ECO_TREE).new < $(ECO_PATCH)
	rm -rf $(ECO_TREE)
	mv $(ECO_TREE).new $(ECO_TREE)
	python3 eco/design.py $(ECO_TREE)/design.json $(ECO_TREE) $@

# The patched bench on the release's RTL and netlists, which must fail on
# the order of management frames and on the REVISION read
rev1-bench-on-base: $(ECO_BUILD)/design.json $(BUILD)/final/rxe.gds
	python3 eco/design.py $(ECO_TREE)/design.json $(ECO_TREE) $(ECO_BUILD)/bench_on_base.json bench
	sed 's|^design = .*|design = "$(ECO_BUILD)/bench_on_base.json"|' signoff/rxe.toml > $(ECO_BUILD)/bench_on_base.toml
	signoff run $(ECO_BUILD)/bench_on_base.toml --only bench,gatesim -j $(THREADS) --out $(ECO_BUILD)/bench_on_base -v

# The patched RTL, synthesized with the release's script in a build folder of
# its own
$(ECO_BUILD)/synth/rxe.v: $(ECO_BUILD)/design.json FORCE
	@$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL)" synth

# COMPARISON
# The registers whose next state the patch changes, and the base nets that
# the fix reuses, both found on the released netlist
$(ECO_BUILD)/compare.txt: $(ECO_BUILD)/synth/rxe.v $(BUILD)/final/rxe.v eco/compare.py eco/netlist.py
	cd eco && python3 compare.py $(ECO_LIBERTY) $(abspath $(BUILD)/final/rxe.v) $(abspath $(BUILD)/synth/registers.tsv) \
		$(abspath $(ECO_BUILD)/synth/rxe.v) $(abspath $(ECO_BUILD)/synth/registers.tsv) $(abspath $@)

$(ECO_BUILD)/nets.tcl: $(BUILD)/final/rxe.v eco/rev1_nets.py eco/netlist.py
	cd eco && python3 rev1_nets.py $(ECO_LIBERTY) $(abspath $(BUILD)/final/rxe.v) $(abspath $(BUILD)/synth/registers.tsv) $(abspath $@)

# LAYOUT
# Spares mapped and routed on the released layout, the route spliced into
# the released DEF, and the revision edit on the result
$(ECO_BUILD)/route/rxe.def: $(ECO_BUILD)/route/inputs.md5
	$(ECO_BASE_ENV) $(LAYOUT) -log $(ECO_BUILD)/route/route.log eco/rev1.tcl > /dev/null || { tail -n 30 $(ECO_BUILD)/route/route.log; exit 1; }
	@grep '^eco:' $(ECO_BUILD)/route/route.log

# The release's floorplan and placement folders stand in the ECO's build, for
# the pin order and the chain list that the views and checks read.
$(ECO_BUILD)/eco/rxe.odb: $(ECO_BUILD)/eco/inputs.md5
	@mkdir -p $(ECO_BUILD)/splice
	ln -sfn ../floorplan $(ECO_BUILD)/floorplan
	ln -sfn ../place $(ECO_BUILD)/place
	python3 eco/splice.py $(BUILD)/final/rxe.def $(ECO_BUILD)/route/rxe.def $(ECO_BUILD)/route/changed_nets.txt $(ECO_BUILD)/splice/rxe.def
	$(ECO_ENV) $(LAYOUT) -log $(ECO_BUILD)/eco/eco.log eco/rev1_final.tcl > /dev/null || { tail -n 30 $(ECO_BUILD)/eco/eco.log; exit 1; }
	@grep '^eco:\|^revision' $(ECO_BUILD)/eco/eco.log

# GDS AND FILL
# The flow's stream and fill on the ECO's layout. The new fill stands only on
# the metal layers that the ECO changes; every other layer takes the
# release's fill.
$(ECO_BUILD)/gds/rxe.gds: $(ECO_BUILD)/gds/inputs.md5
	$(KLAYOUT) -r flow/stream.py -rd build=$(abspath $(ECO_BUILD)) -rd stage=eco -rd output=$(abspath $@) > $(@D)/stream.log 2>&1 || { tail -n 30 $(@D)/stream.log; exit 1; }

$(ECO_BUILD)/final/rxe.gds: $(ECO_BUILD)/final/inputs.md5
	$(KLAYOUT) -r flow/fill.py -rd build=$(abspath $(ECO_BUILD)) -rd input=$(abspath $(ECO_BUILD)/gds/rxe.gds) \
		-rd output=$(abspath $(ECO_BUILD)/final/filled.gds) > $(ECO_BUILD)/final/fill.log 2>&1 || { tail -n 30 $(ECO_BUILD)/final/fill.log; exit 1; }
	$(KLAYOUT) -r eco/fill_layers.py -rd filled=$(abspath $(ECO_BUILD)/final/filled.gds) -rd base=$(abspath $(BUILD)/final/rxe.gds) \
		-rd layers="$(ECO_FILL_LAYERS)" -rd output=$(abspath $(ECO_BUILD)/final/composed.gds) > $(ECO_BUILD)/final/layers.log 2>&1 || { tail -n 30 $(ECO_BUILD)/final/layers.log; exit 1; }
	$(KLAYOUT) -r flow/grid_check.py -rd build=$(abspath $(ECO_BUILD)) -rd input=$(abspath $(ECO_BUILD)/final/composed.gds) > $(ECO_BUILD)/final/grid.log 2>&1 || { tail -n 30 $(ECO_BUILD)/final/grid.log; exit 1; }
	@cat $(ECO_BUILD)/final/layers.log $(ECO_BUILD)/final/grid.log | grep -E '^(fill|grid):'
	for file in $(notdir $(FINAL_FILES)); do cp $(ECO_BUILD)/eco/$$file $(ECO_BUILD)/final/$$file; done
	rm $(ECO_BUILD)/final/filled.gds
	mv $(ECO_BUILD)/final/composed.gds $@

# VIEWS
$(ECO_BUILD)/views/rxe_func_%.lib $(ECO_BUILD)/views/rxe_%.spef &: $(ECO_BUILD)/final/rxe.gds flow/views.tcl
	@mkdir -p $(@D)
	VIEW=func_$* $(ECO_ENV) $(LAYOUT) -log $(@D)/views_func_$*.log flow/views.tcl > /dev/null || { tail -n 30 $(@D)/views_func_$*.log; exit 1; }

$(ECO_BUILD)/views/rxe_shift_%.lib: $(ECO_BUILD)/views/rxe_%.spef
	VIEW=shift_$* $(ECO_ENV) $(LAYOUT) -log $(@D)/views_shift_$*.log flow/views.tcl > /dev/null || { tail -n 30 $(@D)/views_shift_$*.log; exit 1; }

$(ECO_BUILD)/views/rxe.lef $(ECO_BUILD)/views/rxe.v &: $(ECO_BUILD)/final/rxe.gds flow/views.tcl
	@mkdir -p $(@D)
	VIEW=abstract $(ECO_ENV) $(LAYOUT) -log $(@D)/views_abstract.log flow/views.tcl > /dev/null || { tail -n 30 $(@D)/views_abstract.log; exit 1; }

$(ECO_BUILD)/views/rxe_%.sdc: $(ECO_BUILD)/views/rxe_slow.spef
	VIEW=sdc_$* $(ECO_ENV) $(LAYOUT) -log $(@D)/views_sdc_$*.log flow/views.tcl > /dev/null || { tail -n 30 $(@D)/views_sdc_$*.log; exit 1; }

# The spare list with the used spares marked, and the digest of what the ECO
# keeps, which the same script writes from the release for comparison
$(ECO_BUILD)/views/rxe_spares.csv: $(ECO_BUILD)/final/rxe.gds eco/spare_list.py
	@mkdir -p $(@D)
	python3 eco/spare_list.py $(ECO_BUILD)/final/rxe.def $(ECO_BUILD)/route/spares.txt $@

$(ECO_BUILD)/views/rxe_digest.txt: $(ECO_BUILD)/final/rxe.gds $(BUILD)/final/rxe.gds eco/digest.py
	@mkdir -p $(@D)
	$(KLAYOUT) -r eco/digest.py -rd def=$(abspath $(BUILD)/final/rxe.def) -rd gds=$(abspath $(BUILD)/final/rxe.gds) \
		-rd masks=$(ECO_MASKS) -rd output=$(abspath $(ECO_BUILD)/views/base_digest.txt) > $(@D)/digest.log 2>&1 || { cat $(@D)/digest.log; exit 1; }
	$(KLAYOUT) -r eco/digest.py -rd def=$(abspath $(ECO_BUILD)/final/rxe.def) -rd gds=$(abspath $(ECO_BUILD)/final/rxe.gds) \
		-rd masks=$(ECO_MASKS) -rd output=$(abspath $@) >> $(@D)/digest.log 2>&1 || { cat $(@D)/digest.log; exit 1; }
	cmp $(ECO_BUILD)/views/base_digest.txt $@ || { echo "the ECO's digest differs from the release's"; rm $@; exit 1; }

$(ECO_BUILD)/views/rxe.gds: $(ECO_BUILD)/final/rxe.gds
	@mkdir -p $(@D)
	cp $< $@

rev1-release-views: $(addprefix $(ECO_BUILD)/views/,$(ECO_RELEASED_VIEWS))
	@mkdir -p views/rev1
	cp $^ views/rev1/

# A small picture of the ECO's block for the README
rev1-picture: $(ECO_BUILD)/final/rxe.png

$(ECO_BUILD)/final/rxe.png: $(ECO_BUILD)/final/rxe.gds
	PICTURE_WIDTH=$(PICTURE_WIDTH) $(call picture,$(ECO_BUILD)/final/rxe.def,$@)

# OWN CHECKS OF THE ECO
# $(call eco_check,SCRIPT,NAME,STAGE,VARIABLES): a layout check of checks/ on
# the ECO's build, which fails without its verdict line
define eco_check
@rm -f $(ECO_BUILD)/checks/$(2).rpt
@$(4) BUILD_DIR=$(abspath $(ECO_BUILD)) CHECK_STAGE=$(3) $(CHECKER) -log $(ECO_BUILD)/checks/$(2).log $(1) > /dev/null; status=$$?; \
if grep -q '^CHECK $(2) ' $(ECO_BUILD)/checks/$(2).rpt 2> /dev/null; then \
	cat $(ECO_BUILD)/checks/$(2).rpt; \
else \
	tail -n 20 $(ECO_BUILD)/checks/$(2).log; \
	echo "CHECK $(2) FAIL: the check stopped, see $(ECO_BUILD)/checks/$(2).log"; \
	status=1; \
fi; \
exit $$status
endef

rev1-own-checks: rev1-check-masks rev1-check-floorplan rev1-check-revision rev1-check-density rev1-check-view-correlation \
	rev1-scan-shift rev1-equiv rev1-equiv-synth rev1-fourstate

# The ECO's GDS against the release's, layer by layer, fill included
rev1-check-masks: $(ECO_BUILD)/final/rxe.gds $(BUILD)/final/rxe.gds
	@mkdir -p $(ECO_BUILD)/checks
	$(KLAYOUT) -r checks/gds_compare.py -rd base=$(abspath $(BUILD)/final/rxe.gds) -rd new=$(abspath $(ECO_BUILD)/final/rxe.gds) \
		-rd layers=$(ECO_MASKS) -rd map=$$(python3 -c 'import json; print(json.load(open("$(BUILD)/tech/layout.json"))["layer_map"])') \
		-rd report=$(abspath $(ECO_BUILD)/checks/masks.rpt) > $(ECO_BUILD)/checks/masks.log 2>&1; status=$$?; \
	cat $(ECO_BUILD)/checks/masks.rpt 2> /dev/null || tail -n 20 $(ECO_BUILD)/checks/masks.log; exit $$status

# The floorplan check on the ECO's final layout, with its spare list. The
# pin and chain lists of the release stand beside it, since the ECO changes
# neither.
rev1-check-floorplan: $(ECO_BUILD)/final/rxe.gds $(ECO_BUILD)/views/rxe_spares.csv
	@mkdir -p $(ECO_BUILD)/checks
	$(call eco_check,checks/floorplan.tcl,floorplan_final,final,SPARE_LIST=$(abspath $(ECO_BUILD)/views/rxe_spares.csv))

rev1-check-revision: $(ECO_BUILD)/final/rxe.gds
	@mkdir -p $(ECO_BUILD)/checks
	@klayout -b -r checks/revision_edits.py -rd gds=$(abspath $(ECO_BUILD)/final/rxe.gds) -rd def=$(abspath $(ECO_BUILD)/final/rxe.def) \
		-rd code=0x01 > $(ECO_BUILD)/checks/revision.rpt 2>&1; status=$$?; cat $(ECO_BUILD)/checks/revision.rpt; exit $$status

rev1-check-density: $(ECO_BUILD)/final/rxe.gds
	@mkdir -p $(ECO_BUILD)/checks
	$(or $(PYTHON_EXE),python3) checks/density.py $(abspath $<) $(ECO_BUILD)/checks/density $(THREADS)

rev1-check-view-correlation: $(ECO_VIEW_FILES)
	@mkdir -p $(ECO_BUILD)/checks
	$(call eco_check,checks/view_correlation.tcl,view_correlation,final,)

# The release's chains, unchanged by the ECO, shifted through its final netlist
rev1-scan-shift: $(ECO_BUILD)/scan_shift/passed.txt

rev1-equiv: $(ECO_BUILD)/final/rxe.gds
	EQUIV_STAGE=final $(ECO_ENV) RTL_FILES="$(ECO_RTL)" tclsh tools/equiv.tcl

rev1-equiv-synth: $(ECO_BUILD)/synth/rxe.v
	EQUIV_STAGE=synth $(ECO_ENV) RTL_FILES="$(ECO_RTL)" tclsh tools/equiv.tcl

rev1-fourstate: $(ECO_BUILD)/design.json
	FOURSTATE_WORK=$(abspath $(ECO_BUILD))/fourstate tools/fourstate.sh $(abspath $(ECO_TREE))/rtl $(abspath $(ECO_TREE))
