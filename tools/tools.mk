# TOOL COMMANDS
SYNTHESIS = gatesyn
LAYOUT = laypnr -no_splash -exit -threads $(THREADS)
VIEWER = openroad -no_splash -exit
KLAYOUT = klayout -b

# INVOCATION
# $(call synthesize): the netlist of $(BUILD)/synth from tools/synth.tcl
define synthesize
$(SYNTHESIS) tools/synth.tcl > $(BUILD)/synth/synth.log 2>&1 || { tail -n 30 $(BUILD)/synth/synth.log; exit 1; }
grep -E '^(Warning|Note: \[FLOW-040\])' $(BUILD)/synth/synth.log || true
endef

# $(call layout,STAGE,SCRIPT,LOG): one layout script, logged as LOG in the stage's folder
define layout
$(LAYOUT) -log $(BUILD)/$(1)/$(3) $(2) > /dev/null || { tail -n 30 $(BUILD)/$(1)/$(3); exit 1; }
endef

# $(call klayout,STAGE,SCRIPT,LOG,VARIABLES): a KLayout script in batch mode,
# given NAME=VALUE variables and logged as LOG in the stage's folder
define klayout
$(KLAYOUT) -r $(2) $(foreach variable,$(4),-rd $(variable)) > $(BUILD)/$(1)/$(3) 2>&1 || { tail -n 30 $(BUILD)/$(1)/$(3); exit 1; }
endef

# $(call picture,DEF,PNG): a picture of a layout
define picture
QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_PNG=$(2) $(VIEWER) flow/picture.tcl > $(dir $(2))picture.log 2>&1
endef
