# gateway_ldpc: synthesis, layout, GDS, hand-off views and equivalence

include tools/tools.mk
include tools/equiv.mk
include checks/checks.mk
include ci.mk

DESIGN := gateway_ldpc

# Variants
# GRADE=1600 builds the 1.6 GHz grade and GRADE=low_power the low-power
# revision from the same scripts, each with its period, port budgets and flow
# settings (grades/GRADE.mk), in its own copy and build folder.
GRADE ?=
ifneq ($(GRADE),)
include grades/$(GRADE).mk
endif
GRADE_SETTINGS ?=
GRADE_INPUTS ?=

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
.PHONY: signoff release signoff-1.0 release-1.0 timing-classes congestion-map utilization spans all synth floorplan scan power place report check early picture cts global_route route route_checks gds views views-check equiv layout_picture ci-flow clean FORCE
all: report check

# Content stamps
# A stamp is rewritten only when the hash of its inputs changes, and each stage
# depends on its stamp alone, so it reruns on new content and never on a new
# date. The previous stage's checkpoint is among the inputs, and a grade's
# settings are part of every stamp.
# $(call stamp,stamp file,input files,extra text)
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) && echo '$(strip $(3) $(GRADE_SETTINGS))'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); fi
endef

# Synthesis
$(B)/stamps/synth.inputs: $(GRADE_INPUTS) FORCE
	$(call stamp,$@,$(FILE_LIST) $(RTL_SOURCES) $(RTL_HEADERS) constraints/func.sdc $(TOOL_SCRIPTS),$(shell $(SYNTH_TOOL) --version))

$(B)/synth/$(DESIGN).v: $(B)/stamps/synth.inputs
	@mkdir -p $(B)/synth $(LOGS)
	@echo "synthesis of $(FILE_LIST), log in $(LOGS)/synth.log"
	@$(call run_synthesis,$(FILE_LIST),constraints/func.sdc,$@,$(B)/synth) > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; exit 1; }

synth: $(B)/synth/$(DESIGN).v

# Layout stages, each from the checkpoint of the one before
LAYOUT_COMMON = flow/views.tcl constraints/func.sdc tools/tools.mk $(GRADE_INPUTS)
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift

$(B)/stamps/floorplan.inputs: $(B)/synth/$(DESIGN).v FORCE
	$(call stamp,$@,$(B)/synth/$(DESIGN).v flow/floorplan.tcl $(LAYOUT_COMMON),$(shell $(LAYOUT_TOOL) --version))
$(B)/stamps/scan.inputs: $(B)/floorplan/$(DESIGN).odb FORCE
	$(call stamp,$@,$(B)/floorplan/$(DESIGN).odb flow/scan_swap.tcl $(LAYOUT_COMMON))
$(B)/stamps/power.inputs: $(B)/scan/$(DESIGN).odb FORCE
	$(call stamp,$@,$(B)/scan/$(DESIGN).odb flow/power.tcl $(LAYOUT_COMMON))
$(B)/stamps/place.inputs: $(B)/power/$(DESIGN).odb FORCE
	$(call stamp,$@,$(B)/power/$(DESIGN).odb flow/place.tcl flow/register_clone.tcl flow/scan_stitch.tcl $(LAYOUT_COMMON))
$(B)/stamps/cts.inputs: $(B)/place/$(DESIGN).odb FORCE
	$(call stamp,$@,$(B)/place/$(DESIGN).odb flow/cts.tcl flow/scan_restitch.tcl $(LAYOUT_COMMON))
$(B)/stamps/global_route.inputs: $(B)/cts/$(DESIGN).odb FORCE
	$(call stamp,$@,$(B)/cts/$(DESIGN).odb flow/global_route.tcl $(LAYOUT_COMMON))
$(B)/stamps/route.inputs: $(B)/global_route/$(DESIGN).odb FORCE
	$(call stamp,$@,$(B)/global_route/$(DESIGN).odb flow/detail_route.tcl $(LAYOUT_COMMON))
$(B)/stamps/gds.inputs: $(B)/final/$(DESIGN).def FORCE
	$(call stamp,$@,$(B)/final/$(DESIGN).def flow/gds.py,$(shell klayout -v))
$(B)/stamps/views.inputs: $(B)/final/$(DESIGN).odb FORCE
	$(call stamp,$@,$(B)/final/$(DESIGN).odb flow/write_views.tcl $(LAYOUT_COMMON))
$(VIEW_MODES:%=$(B)/stamps/sdc_%.inputs): $(B)/stamps/sdc_%.inputs: $(B)/stamps/views.inputs $(foreach corner,$(VIEW_CORNERS),$(B)/reports/clock_latency_$(corner).txt) FORCE
	$(call stamp,$@,$(B)/stamps/views.inputs $(foreach corner,$(VIEW_CORNERS),$(B)/reports/clock_latency_$(corner).txt) constraints/$*.sdc flow/write_sdc.tcl)
$(B)/stamps/route_checks.inputs: $(B)/final/$(DESIGN).odb FORCE
	$(call stamp,$@,$(B)/final/$(DESIGN).odb $(B)/reports/route_drc.rpt flow/route_checks.tcl $(LAYOUT_COMMON))
$(B)/stamps/equiv.inputs: $(B)/final/$(DESIGN).v FORCE
	$(call stamp,$@,$(B)/final/$(DESIGN).v $(B)/synth/$(DESIGN).v $(FILE_LIST) $(RTL_SOURCES) $(RTL_HEADERS) $(EQUIV_TOOL_SCRIPTS))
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

$(B)/cts/$(DESIGN).odb: $(B)/stamps/cts.inputs
	@echo "clock tree, log in $(LOGS)/cts.log"
	@$(call run_layout,flow/cts.tcl) > $(LOGS)/cts.log 2>&1 || { tail -20 $(LOGS)/cts.log; exit 1; }

$(B)/global_route/$(DESIGN).odb: $(B)/stamps/global_route.inputs
	@mkdir -p $(B)/global_route
	@echo "global route, log in $(LOGS)/global_route.log"
	@$(call run_layout,flow/global_route.tcl) > $(LOGS)/global_route.log 2>&1 || { tail -20 $(LOGS)/global_route.log; exit 1; }

# The final DEF, database and netlist come out of one session.
$(B)/final/$(DESIGN).def: $(B)/stamps/route.inputs
	@echo "detailed route, log in $(LOGS)/route.log"
	@$(call run_layout,flow/detail_route.tcl) > $(LOGS)/route.log 2>&1 || { tail -20 $(LOGS)/route.log; exit 1; }
$(B)/final/$(DESIGN).odb $(B)/final/$(DESIGN).v: $(B)/final/$(DESIGN).def
	@test -f $@

# GDS, merged in KLayout from the final DEF and the kit's cell layouts
$(B)/final/$(DESIGN).gds: $(B)/stamps/gds.inputs
	@echo "GDS, log in $(LOGS)/gds.log"
	@python3 flow/gds.py --def $(B)/final/$(DESIGN).def --out $@ > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }

# Hand-off views, one session a corner
VIEWS := $(foreach corner,$(VIEW_CORNERS),$(B)/views/$(DESIGN)_$(corner).lib $(B)/views/$(DESIGN)_$(corner).spef) \
	$(B)/views/$(DESIGN).lef $(B)/views/$(DESIGN).v $(B)/views/$(DESIGN).gds $(foreach mode,$(VIEW_MODES),$(B)/views/$(mode).sdc)

$(B)/views/$(DESIGN)_%.lib: $(B)/stamps/views.inputs
	@mkdir -p $(B)/views $(LOGS)
	@echo "views at $*, log in $(LOGS)/views_$*.log"
	@VIEW_CORNER=$(shell echo $* | tr a-z A-Z) $(call run_layout,flow/write_views.tcl) > $(LOGS)/views_$*.log 2>&1 || { tail -20 $(LOGS)/views_$*.log; exit 1; }
$(B)/views/$(DESIGN)_%.spef $(B)/reports/clock_latency_%.txt: $(B)/views/$(DESIGN)_%.lib
	@test -f $@
$(B)/views/$(DESIGN).lef $(B)/views/$(DESIGN).v: $(B)/views/$(DESIGN)_ss.lib
	@test -f $@
$(B)/views/$(DESIGN).gds: $(B)/final/$(DESIGN).gds
	cp $< $@

# Constraints of each mode with the port budgets as plain numbers, resolved at
# SS once every corner has given its clock latency
$(B)/views/%.sdc: $(B)/stamps/sdc_%.inputs
	@echo "standalone $*.sdc, log in $(LOGS)/views_$*.log"
	@VIEW_MODE=$* $(call run_layout,flow/write_sdc.tcl) > $(LOGS)/views_$*.log 2>&1 || { tail -20 $(LOGS)/views_$*.log; exit 1; }

# Timing models against the extracted layout at each corner, the hand-off SDC
# of each mode against the mode's own constraints at SS, then the abstract's M7
# bands. MODEL_EDIT names a script that filters a copy of each model first, and
# SDC_EDIT a sed script for a copy of each SDC. A grade's period and budgets
# are left out of the check's environment, so that each SDC is read as the top
# will read it.
MODEL_CHECK_UNSET = $(foreach setting,$(GRADE_SDC_VARS),$(firstword $(subst =, ,$(setting))))
MODEL_EDIT ?=
SDC_EDIT ?=
ABSTRACT_LEF ?= $(B)/views/$(DESIGN).lef
MODEL_CHECK_DIR = $(B)/views_check
MODEL_CHECK_RUNS = $(foreach corner,$(VIEW_CORNERS),$(corner)-layout-func $(corner)-model-func) ss-layout-shift
views-check: $(VIEWS)
	@rm -rf $(MODEL_CHECK_DIR)
	@mkdir -p $(MODEL_CHECK_DIR) $(LOGS)
	@for corner in $(if $(MODEL_EDIT),$(VIEW_CORNERS)); do \
		python3 $(MODEL_EDIT) < $(B)/views/$(DESIGN)_$$corner.lib > $(MODEL_CHECK_DIR)/$(DESIGN)_$$corner.lib \
			|| { echo "views check: FAIL, $(MODEL_EDIT) wrote no model"; exit 1; }; \
	done
	@for mode in $(if $(SDC_EDIT),$(VIEW_MODES)); do \
		sed -f $(SDC_EDIT) $(B)/views/$$mode.sdc > $(MODEL_CHECK_DIR)/$$mode.sdc || { echo "views check: FAIL, $(SDC_EDIT) wrote no SDC"; exit 1; }; \
	done
	@unset $(MODEL_CHECK_UNSET); failed=0; for run in $(MODEL_CHECK_RUNS); do \
		set -- $$(echo $$run | tr - ' '); \
		log=$(LOGS)/views_check_$$run.log; \
		CHECK_CORNER=$$1 CHECK_SIDE=$$2 CHECK_MODE=$$3 CHECK_DIR=$(MODEL_CHECK_DIR) \
			CHECK_MODEL=$(if $(MODEL_EDIT),$(MODEL_CHECK_DIR),$(B)/views)/$(DESIGN)_$$1.lib \
			CHECK_SDC=$(if $(SDC_EDIT),$(MODEL_CHECK_DIR),$(B)/views)/$$3.sdc \
			$(call run_layout,flow/check_models.tcl) > $$log 2>&1 || failed=1; \
		grep -q '^models:' $$log && sed -n '/^models:/,$$p' $$log || tail -5 $$log; \
	done; \
	python3 scripts/check_layout.py --floorplan $(B)/floorplan/$(DESIGN).def --lef $(ABSTRACT_LEF) || failed=1; \
	if [ $$failed -eq 0 ]; then echo "views check: PASS"; else echo "views check: FAIL"; fi; \
	exit $$failed

# Checks of the routed layout, and the slack on extracted wires
$(B)/reports/route_checks.txt: $(B)/stamps/route_checks.inputs
	@echo "route checks, log in $(LOGS)/route_checks.log"
	@$(call run_layout,flow/route_checks.tcl) > $(LOGS)/route_checks.log 2>&1 || { tail -20 $(LOGS)/route_checks.log; exit 1; }

# Equivalence of the routed netlist with the RTL
EQUIV_BUDGET_S ?= 1800
$(B)/equiv/passed: $(B)/stamps/equiv.inputs
	@rm -f $@
	@echo "equivalence of $(B)/final/$(DESIGN).v with the RTL, log in $(LOGS)/equiv.log"
	@$(call run_equivalence,$(B)/final/$(DESIGN).v,$(B)/equiv,$(EQUIV_BUDGET_S)) > $(LOGS)/equiv.log 2>&1 || { tail -8 $(LOGS)/equiv.log; exit 1; }
	@tail -1 $(LOGS)/equiv.log
	@touch $@

# Endpoints that miss, grouped by path class, at SS, TT and FF, with the
# clock group of every register at SS (flow/clock_groups.tcl): the final
# database on its extracted wires, or CLASSES_DB with the SPEF files of
# CLASSES_SPEF_DIR (SS.spef, TT.spef, FF.spef), under CLASSES_SDC. With
# CLASSES_ESTIMATE=global_route, the global-routed database on its estimates.
CLASSES_DB ?= $(B)/final/$(DESIGN).odb
CLASSES_SPEF_DIR ?=
CLASSES_ESTIMATE ?=
CLASSES_SDC ?= constraints/func.sdc
CLASSES_OUT ?= $(B)/reports/classes
CLASSES_BELOW ?= 0
timing-classes:
	@rm -rf $(CLASSES_OUT)
	@mkdir -p $(CLASSES_OUT)
	@for corner in SS TT FF; do \
		ENDS_DB=$(CLASSES_DB) ENDS_SPEF=$(or $(CLASSES_ESTIMATE),$(if $(CLASSES_SPEF_DIR),$(CLASSES_SPEF_DIR)/$$corner.spef)) ENDS_CORNER=$$corner \
			ENDS_SDC=$(CLASSES_SDC) ENDS_OUT=$(CLASSES_OUT) ENDS_BELOW=$(CLASSES_BELOW) ENDS_BREAKDOWN=$(PATH_BREAKDOWN) \
			$(call run_layout,flow/timing_ends.tcl) > $(CLASSES_OUT)/ends_$$corner.log 2>&1 \
			|| { tail -5 $(CLASSES_OUT)/ends_$$corner.log; echo "timing classes: FAIL at $$corner"; exit 1; }; \
		grep '^ends:' $(CLASSES_OUT)/ends_$$corner.log; \
	done
	@GROUPS_DB=$(CLASSES_DB) GROUPS_SPEF=$(or $(CLASSES_ESTIMATE),$(if $(CLASSES_SPEF_DIR),$(CLASSES_SPEF_DIR)/SS.spef)) GROUPS_CORNER=SS \
		GROUPS_OUT=$(CLASSES_OUT) $(call run_layout,flow/clock_groups.tcl) > $(CLASSES_OUT)/groups.log 2>&1 \
		|| { tail -5 $(CLASSES_OUT)/groups.log; echo "timing classes: FAIL, no clock groups"; exit 1; }
	@python3 scripts/timing_classes.py $(CLASSES_OUT) --breakdown --below $(CLASSES_BELOW) \
		--groups $(CLASSES_OUT)/sinks_ss.tsv > $(CLASSES_OUT)/classes.txt; \
		status=$$?; cat $(CLASSES_OUT)/classes.txt; exit $$status

# Congestion map of the global route: the router's segments in the
# global-routed database against each layer's tracks, by region of the
# floorplan, with a picture
CONGESTION_PNG ?= $(B)/reports/congestion.png
congestion-map: $(B)/global_route/$(DESIGN).odb
	@mkdir -p $(B)/reports $(LOGS)
	@SEGMENTS_DB=$< SEGMENTS_OUT=$(B)/reports/global_route_segments.txt $(call run_layout,flow/route_segments.tcl) \
		> $(LOGS)/route_segments.log 2>&1 || { tail -5 $(LOGS)/route_segments.log; echo "congestion map: FAIL, no segments"; exit 1; }
	python3 scripts/congestion_map.py --segments $(B)/reports/global_route_segments.txt \
		--floorplan $(B)/floorplan/$(DESIGN).def --png $(CONGESTION_PNG)

# Long routes of the routed database: macro output buses, LLR input, slip node
spans: $(B)/final/$(DESIGN).odb
	@SPANS_DB=$< $(call run_layout,flow/spans.tcl) > $(LOGS)/spans.log 2>&1 || { tail -5 $(LOGS)/spans.log; exit 1; }
	@grep '^spans:' $(LOGS)/spans.log

# Utilization of the core at the floorplan, after placement and after routing
utilization: $(B)/final/$(DESIGN).def
	python3 scripts/utilization.py floorplan=$(B)/floorplan/$(DESIGN).def place=$(B)/place/$(DESIGN).def \
		final=$(B)/final/$(DESIGN).def

$(B)/reports/place_summary.txt: $(B)/stamps/report.inputs
	@mkdir -p $(B)/reports
	@echo "report, log in $(LOGS)/report.log"
	@$(call run_layout,flow/report.tcl) > $(LOGS)/report.log 2>&1 || { tail -20 $(LOGS)/report.log; exit 1; }

floorplan: $(B)/floorplan/$(DESIGN).odb
scan: $(B)/scan/$(DESIGN).odb
power: $(B)/power/$(DESIGN).odb
place: $(B)/place/$(DESIGN).odb
report: $(B)/reports/place_summary.txt
cts: $(B)/cts/$(DESIGN).odb
global_route: $(B)/global_route/$(DESIGN).odb
route: $(B)/final/$(DESIGN).def
gds: $(B)/final/$(DESIGN).gds
views: $(VIEWS)
equiv: $(B)/equiv/passed
route_checks: $(B)/reports/route_checks.txt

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

# Routed picture for the README
layout_picture: $(B)/final/$(DESIGN).def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(B)/final/$(DESIGN).def PICTURE_PNG=doc/figures/layout.png \
		openroad -exit flow/layout_picture.tcl > $(LOGS)/layout_picture.log 2>&1 || { tail -20 $(LOGS)/layout_picture.log; exit 1; }

# The flow at full size through detailed routing, then ECO 1 on its database,
# each judged against the misses that signoff/pending lists, then equivalence
# of both netlists. An open proof passes only while signoff/pending lists it
# under equiv-rtl.
ci-flow:
	$(MAKE) route route_checks early
	python3 scripts/check_layout.py --floorplan $(B)/floorplan/$(DESIGN).def --placed $(B)/place/$(DESIGN).def --flow flow \
		--routed $(B)/reports/route_checks.txt --pending signoff/pending
	$(MAKE) eco-route-checks eco-early
	python3 scripts/check_layout.py --floorplan $(B)/floorplan/$(DESIGN).def --placed $(ECO_DIR)/final/$(DESIGN).def --flow flow \
		--routed $(ECO_DIR)/reports/route_checks.txt --pending signoff/pending
	@$(MAKE) equiv || { grep -q '^equiv-rtl[[:space:]]' signoff/pending && \
		echo "equivalence with the RTL is open, as signoff/pending lists under equiv-rtl"; }
	@$(MAKE) eco-equiv || { grep -q '^equiv-rtl[[:space:]]' signoff/pending && \
		echo "equivalence with the RTL is open, as signoff/pending lists under equiv-rtl"; }

# Sign-off
# Release 1.1 is release 1.0 with ECO 1 on its routed database. Every stage of
# release 1.0 through routing, the ECO, then GDS, the hand-off views and their
# check from the ECO's database, the whole sign-off of the ECO's configuration,
# and the project's own checks and equivalence on the ECO's netlist. The
# sign-off reads build/, so it runs with the default BUILD_DIR. Once the layout
# and views are built, every check runs even when one before it fails, and the
# target fails unless all of them pass.
SIGNOFF_JOBS ?= 4
SIGNOFF_OUT ?= $(B)/signoff_full
RELEASE_OUT ?= $(B)/signoff_release

signoff:
	$(MAKE) route route_checks eco eco-route-checks eco-gds eco-views eco-views-check
	@mkdir -p $(LOGS)
	@status=0; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF_OUT) > $(LOGS)/signoff_eco.log 2>&1; \
	tail -n 3 $(LOGS)/signoff_eco.log; \
	tail -n 1 $(LOGS)/signoff_eco.log | grep -q '^SIGNOFF PASS' || { echo "sign-off: not passed, log in $(LOGS)/signoff_eco.log"; status=1; }; \
	$(MAKE) eco-own-checks || status=1; \
	$(MAKE) eco-equiv || status=1; \
	if [ $$status -eq 0 ]; then echo "make signoff: PASS"; else echo "make signoff: FAIL"; fi; \
	exit $$status

# The release bars, on the database that make signoff built
release:
	signoff run $(ECO_SIGNOFF_CONFIG) --release -j $(SIGNOFF_JOBS) --out $(ECO_RELEASE_OUT)

# Release 1.0 alone, on the same build
signoff-1.0:
	$(MAKE) route route_checks gds views views-check
	@mkdir -p $(LOGS)
	@status=0; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) > $(LOGS)/signoff.log 2>&1; \
	tail -n 3 $(LOGS)/signoff.log; \
	tail -n 1 $(LOGS)/signoff.log | grep -q '^SIGNOFF PASS' || { echo "sign-off: not passed, log in $(LOGS)/signoff.log"; status=1; }; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) equiv || status=1; \
	if [ $$status -eq 0 ]; then echo "make signoff-1.0: PASS"; else echo "make signoff-1.0: FAIL"; fi; \
	exit $$status

release-1.0:
	signoff run signoff/$(DESIGN).toml --release -j $(SIGNOFF_JOBS) --out $(RELEASE_OUT)

clean:
	rm -rf $(B)

include eco/eco.mk
include grades/grades.mk
