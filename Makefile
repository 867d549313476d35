# gateway_ldpc: synthesis and layout through placement

include tools/tools.mk
include checks/checks.mk
include ci.mk

DESIGN := gateway_ldpc
FILE_LIST ?= rtl/files.f
BUILD_DIR ?= build
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
export BUILD_DIR THREADS FLOW_HOME

B := $(BUILD_DIR)
LOGS := $(B)/logs
RTL_SOURCES = $(shell sed -e 's,//.*,,' -e 's,\#.*,,' $(FILE_LIST) 2>/dev/null | tr -s ' \t' '\n' | grep -v -e '^[-+]' -e '^$$')
RTL_HEADERS = $(wildcard $(dir $(FILE_LIST))*.vh $(dir $(FILE_LIST))*.svh)

.DELETE_ON_ERROR:
.PHONY: all synth floorplan scan power place report check early picture clean FORCE
all: report check

# Content stamps
# A stamp is rewritten only when the hash of its inputs changes, and each stage
# depends on its stamp alone, so it reruns on new content and never on a new
# date. The previous stage's checkpoint is among the inputs.
# $(call stamp,stamp file,input files,extra text)
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) && echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); fi
endef

# Synthesis
$(B)/stamps/synth.inputs: FORCE
	$(call stamp,$@,$(FILE_LIST) $(RTL_SOURCES) $(RTL_HEADERS) constraints/func.sdc $(TOOL_SCRIPTS),$(shell $(SYNTH_TOOL) --version))

$(B)/synth/$(DESIGN).v: $(B)/stamps/synth.inputs
	@mkdir -p $(B)/synth $(LOGS)
	@echo "synthesis of $(FILE_LIST), log in $(LOGS)/synth.log"
	@$(call run_synthesis,$(FILE_LIST),constraints/func.sdc,$@,$(B)/synth) > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; exit 1; }

synth: $(B)/synth/$(DESIGN).v

# Layout stages, each from the checkpoint of the one before
LAYOUT_COMMON = flow/views.tcl constraints/func.sdc tools/tools.mk

$(B)/stamps/floorplan.inputs: $(B)/synth/$(DESIGN).v FORCE
	$(call stamp,$@,$(B)/synth/$(DESIGN).v flow/floorplan.tcl $(LAYOUT_COMMON),$(shell $(LAYOUT_TOOL) --version))
$(B)/stamps/scan.inputs: $(B)/floorplan/$(DESIGN).odb FORCE
	$(call stamp,$@,$(B)/floorplan/$(DESIGN).odb flow/scan_swap.tcl $(LAYOUT_COMMON))
$(B)/stamps/power.inputs: $(B)/scan/$(DESIGN).odb FORCE
	$(call stamp,$@,$(B)/scan/$(DESIGN).odb flow/power.tcl $(LAYOUT_COMMON))
$(B)/stamps/place.inputs: $(B)/power/$(DESIGN).odb FORCE
	$(call stamp,$@,$(B)/power/$(DESIGN).odb flow/place.tcl flow/register_clone.tcl flow/scan_stitch.tcl $(LAYOUT_COMMON))
$(B)/stamps/report.inputs: $(B)/place/$(DESIGN).odb FORCE
	$(call stamp,$@,$(B)/place/$(DESIGN).odb flow/report.tcl $(LAYOUT_COMMON))

$(B)/floorplan/$(DESIGN).odb: $(B)/stamps/floorplan.inputs
	@mkdir -p $(LOGS)
	@echo "floorplan, log in $(LOGS)/floorplan.log"
	@$(call run_layout,flow/floorplan.tcl) > $(LOGS)/floorplan.log 2>&1 || { tail -20 $(LOGS)/floorplan.log; exit 1; }

$(B)/scan/$(DESIGN).odb: $(B)/stamps/scan.inputs
	@echo "scan, log in $(LOGS)/scan.log"
	@$(call run_layout,flow/scan_swap.tcl) > $(LOGS)/scan.log 2>&1 || { tail -20 $(LOGS)/scan.log; exit 1; }

$(B)/power/$(DESIGN).odb: $(B)/stamps/power.inputs
	@echo "power, log in $(LOGS)/power.log"
	@$(call run_layout,flow/power.tcl) > $(LOGS)/power.log 2>&1 || { tail -20 $(LOGS)/power.log; exit 1; }

$(B)/place/$(DESIGN).odb: $(B)/stamps/place.inputs
	@echo "place, log in $(LOGS)/place.log"
	@$(call run_layout,flow/place.tcl) > $(LOGS)/place.log 2>&1 || { tail -20 $(LOGS)/place.log; exit 1; }

$(B)/reports/place_summary.txt: $(B)/stamps/report.inputs
	@mkdir -p $(B)/reports
	@echo "report, log in $(LOGS)/report.log"
	@$(call run_layout,flow/report.tcl) > $(LOGS)/report.log 2>&1 || { tail -20 $(LOGS)/report.log; exit 1; }

floorplan: $(B)/floorplan/$(DESIGN).odb
scan: $(B)/scan/$(DESIGN).odb
power: $(B)/power/$(DESIGN).odb
place: $(B)/place/$(DESIGN).odb
report: $(B)/reports/place_summary.txt

# Own check of the floorplan and scan targets on the placed DEF
check: $(B)/place/$(DESIGN).odb
	python3 scripts/check_layout.py --floorplan $(B)/floorplan/$(DESIGN).def --placed $(B)/place/$(DESIGN).def --flow flow

# Constraints and taps of the placed layout against the locked limits
early: $(B)/place/$(DESIGN).odb
	signoff run signoff/$(DESIGN).toml --early $(B)/place/$(DESIGN).def

# Placement picture for the documents
picture: $(B)/place/$(DESIGN).odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(B)/place/$(DESIGN).def PICTURE_PNG=doc/figures/placement.png \
		openroad -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1 || { tail -20 $(LOGS)/picture.log; exit 1; }

clean:
	rm -rf $(B)
