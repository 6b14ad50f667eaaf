# LAYOUT CHECKS
# Each check reads a stage's DEF, prints a table and a last line
# "CHECK NAME PASS" or "CHECK NAME FAIL: reason", and keeps its report and
# log in $(BUILD)/checks.
CHECKER = openroad -no_splash -exit
ROUTED_STAGE ?= route

.PHONY: checks check-floorplan check-floorplan-final check-rc-correlation check-wns-prediction \
	check-clock-tree check-clock-tree-routed check-capture check-sram-hold check-density check-view-correlation \
	check-revision record-sram-corner check-key-store-clear check-key-store-clear-synth check-key-store-clear-final

checks: check-floorplan check-clock-tree check-rc-correlation check-wns-prediction check-clock-tree-routed \
	check-floorplan-final check-capture check-sram-hold check-view-correlation check-revision check-key-store-clear

# $(call check,SCRIPT,NAME,STAGE): a check that ends without its verdict
# line fails with the end of its log.
define check
@mkdir -p $(BUILD)/checks
@rm -f $(BUILD)/checks/$(2).rpt
@CHECK_STAGE=$(3) $(CHECKER) -log $(BUILD)/checks/$(2).log $(1) > /dev/null; status=$$?; \
if grep -q '^CHECK $(2) ' $(BUILD)/checks/$(2).rpt 2> /dev/null; then \
	cat $(BUILD)/checks/$(2).rpt; \
else \
	tail -n 20 $(BUILD)/checks/$(2).log; \
	echo "CHECK $(2) FAIL: the check stopped, see $(BUILD)/checks/$(2).log"; \
	status=1; \
fi; \
exit $$status
endef

# Floorplan, pins, keep-outs and scan chains of the placed and final layouts
check-floorplan: $(BUILD)/place/rxe.odb
	$(call check,checks/floorplan.tcl,floorplan_place,place)

# The final DEF comes with the filled GDS.
check-floorplan-final: $(BUILD)/final/rxe.gds
	$(call check,checks/floorplan.tcl,floorplan_final,final)

# SRAM read data into their capture registers, on the final layout
check-capture: $(BUILD)/final/rxe.gds
	$(call check,checks/capture.tcl,capture_final,final)

# Hold into every SRAM input by group at both corners on the final layout,
# with the routed layout's figures beside them
check-sram-hold: $(BUILD)/final/rxe.gds $(BUILD)/route/rxe.odb
	$(call check,checks/sram_hold.tcl,sram_hold_final,final)

# No set or clear reaches an input of the key store through logic, in the
# synthesized and the final netlist. CHECK_NETLIST=FILE judges FILE instead.
check-key-store-clear: check-key-store-clear-synth check-key-store-clear-final

check-key-store-clear-synth: $(or $(CHECK_NETLIST),$(BUILD)/synth/rxe.v)
	$(call check,checks/key_store_clear.tcl,key_store_clear_synth,synth)

check-key-store-clear-final: $(or $(CHECK_NETLIST),$(BUILD)/final/rxe.gds)
	$(call check,checks/key_store_clear.tcl,key_store_clear_final,final)

# $(call record,SCRIPT,NAME,STAGE): a record judges nothing, but one that ends
# without its last line fails as a check does.
define record
@mkdir -p $(BUILD)/checks
@rm -f $(BUILD)/checks/$(2).rpt
@CHECK_STAGE=$(3) $(CHECKER) -log $(BUILD)/checks/$(2).log $(1) > /dev/null; status=$$?; \
if grep -q '^RECORD $(2) ' $(BUILD)/checks/$(2).rpt 2> /dev/null; then \
	cat $(BUILD)/checks/$(2).rpt; \
else \
	tail -n 20 $(BUILD)/checks/$(2).log; \
	echo "RECORD $(2) FAIL: the record stopped, see $(BUILD)/checks/$(2).log"; \
	status=1; \
fi; \
exit $$status
endef

# SRAM reads on the final layout at both core periods, as laid out, at the
# capture check's limits and at the SRAM Liberty table's largest clock slew
# and read data load
record-sram-corner: $(BUILD)/final/rxe.gds
	$(call record,checks/sram_corner.tcl,sram_corner_final,final)

# Metal density of the filled GDS by the kit's density rules, which the
# sign-off run leaves out
check-density: $(BUILD)/final/rxe.gds
	@mkdir -p $(BUILD)/checks
	$(or $(PYTHON_EXE),python3) checks/density.py $(abspath $(BUILD)/final/rxe.gds) $(BUILD)/checks/density $(THREADS)

# Every bit of the revision code inverts with an edit of any one of Metal1
# to Metal5 and Via1 to Via4, traced on the final layout
check-revision: $(BUILD)/final/rxe.gds
	@mkdir -p $(BUILD)/checks
	@klayout -b -r checks/revision_edits.py -rd gds=$(abspath $(BUILD)/final/rxe.gds) \
		-rd def=$(abspath $(BUILD)/final/rxe.def) > $(BUILD)/checks/revision.rpt 2>&1; status=$$?; \
	cat $(BUILD)/checks/revision.rpt; exit $$status

# The kit's DRC deck, without its density rules, on a window round the
# revision block of the final layout, unedited and with each layer's edit
.PHONY: check-revision-drc
check-revision-drc: $(BUILD)/final/rxe.gds
	@mkdir -p $(BUILD)/checks
	@rm -f $(BUILD)/checks/revision_drc.rpt
	@$(or $(PYTHON_EXE),python3) checks/revision_drc.py $(abspath $(BUILD)/final/rxe.gds) $(abspath $(BUILD)/final/rxe.def) \
		$(abspath $(BUILD)/checks/revision_drc) $(THREADS) > $(BUILD)/checks/revision_drc.log 2>&1; status=$$?; \
	if grep -q '^CHECK revision_drc ' $(BUILD)/checks/revision_drc.rpt 2> /dev/null; then \
		cat $(BUILD)/checks/revision_drc.rpt; \
	else \
		tail -n 20 $(BUILD)/checks/revision_drc.log; \
		echo "CHECK revision_drc FAIL: the check stopped, see $(BUILD)/checks/revision_drc.log"; \
		status=1; \
	fi; \
	exit $$status

# Wire R and C before extraction against extraction, on the routed layout
check-rc-correlation: $(BUILD)/$(ROUTED_STAGE)/rxe.odb
	$(call check,checks/rc_correlation.tcl,rc_correlation,$(ROUTED_STAGE))

# Slack predicted at place, cts and global route against the routed slack,
# and each stage's setup margin against its optimism on the paths that later
# stages left unchanged. CHECK_SETTINGS='FILE ...' sources each FILE after
# the flow's settings in every session, for a build made with other settings
# or to judge other margins.
check-wns-prediction: $(BUILD)/place/rxe.odb $(BUILD)/cts/rxe.odb $(BUILD)/$(ROUTED_STAGE)/rxe.odb
	$(call check,checks/wns_prediction.tcl,wns_prediction,$(ROUTED_STAGE))

# Skew, insertion delay and SRAM clock lead, estimated after the tree and
# extracted once routed
check-clock-tree: $(BUILD)/cts/rxe.odb
	$(call check,checks/clock_tree.tcl,clock_tree_cts,cts)

check-clock-tree-routed: $(BUILD)/$(ROUTED_STAGE)/rxe.odb
	$(call check,checks/clock_tree.tcl,clock_tree_$(ROUTED_STAGE),$(ROUTED_STAGE))

# Each timing model against the netlist and SPEF of its corner, timed with
# the constraints the model was written from; the abstract read back.
# VIEW_MODELS_DIR=DIR takes the models from DIR instead.
check-view-correlation: $(VIEW_FILES)
	$(call check,checks/view_correlation.tcl,view_correlation,final)
