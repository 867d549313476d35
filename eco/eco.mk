# ECO 1 (release 1.1): a hold delay on the scan_en trunk, on the routed database of release 1.0

# The patches of eco/ go onto a copy of the scripts, constraints and tests, and
# every stage after the ECO runs from that copy with the ECO's own build folder.
ECO_DIR := $(B)/eco
ECO_SOURCE := $(ECO_DIR)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPY := Makefile ci.mk design.json constraints flow checks scripts macros rtl tb tests tools eco grades
ECO_SIGNOFF_CONFIG := signoff/$(DESIGN)_eco.toml
ECO_SIGNOFF_OUT ?= $(B)/signoff_eco
ECO_RELEASE_OUT ?= $(B)/signoff_eco_release

.PHONY: eco eco-source eco-start eco-route-checks eco-gds eco-views eco-views-check eco-own-checks eco-equiv eco-capture-timed eco-early

# The copy is replaced only when its content changes, so that a sign-off
# reading it is never left without its constraints.
eco-source:
	@rm -rf $(ECO_SOURCE).new
	@mkdir -p $(ECO_SOURCE).new
	@cp -r $(ECO_COPY) $(ECO_SOURCE).new/
	@for patch in $(ECO_PATCHES); do \
		patch -p1 -s --no-backup-if-mismatch -d $(ECO_SOURCE).new < $$patch || { echo "ECO: $$patch does not apply"; exit 1; }; \
	done
	@if diff -r -q $(ECO_SOURCE).new $(ECO_SOURCE) > /dev/null 2>&1; then \
		rm -rf $(ECO_SOURCE).new; \
	else \
		rm -rf $(ECO_SOURCE) && mv $(ECO_SOURCE).new $(ECO_SOURCE); \
		echo "ECO: $(words $(ECO_PATCHES)) patches applied to a copy in $(ECO_SOURCE)"; \
	fi

$(B)/stamps/eco.inputs: $(B)/final/$(DESIGN).odb FORCE
	@$(MAKE) --no-print-directory eco-source
	$(call stamp,$@,$(B)/final/$(DESIGN).odb eco/scan_en_delay.tcl $(ECO_SOURCE)/constraints/shift.sdc $(LAYOUT_COMMON))

$(ECO_DIR)/final/$(DESIGN).def: $(B)/stamps/eco.inputs
	@mkdir -p $(LOGS)
	@echo "ECO 1, log in $(LOGS)/eco.log"
	@ECO_SOURCE=$(ECO_SOURCE) $(call run_layout,eco/scan_en_delay.tcl) > $(LOGS)/eco.log 2>&1 || { tail -20 $(LOGS)/eco.log; exit 1; }
	@grep '^eco:' $(LOGS)/eco.log
$(ECO_DIR)/final/$(DESIGN).odb $(ECO_DIR)/final/$(DESIGN).v: $(ECO_DIR)/final/$(DESIGN).def
	@test -f $@

eco: $(ECO_DIR)/final/$(DESIGN).def

# Stages after the ECO run in the copy, on the ECO's folder. The floorplan and
# the synthesized netlist are those of release 1.0, and the ECO's layout is
# never remade there.
ECO_BUILD = $(shell mkdir -p $(ECO_DIR) && cd $(ECO_DIR) && pwd -P)
ECO_MAKE = $(MAKE) --no-print-directory -C $(ECO_SOURCE) BUILD_DIR=$(ECO_BUILD) \
	-o $(ECO_BUILD)/final/$(DESIGN).def -o $(ECO_BUILD)/synth/$(DESIGN).v \
	CLOCK_DB=$(ECO_BUILD)/start/cts.odb RESET_NETLIST=$(ECO_BUILD)/synth/$(DESIGN).v

eco-start: eco
	@mkdir -p $(ECO_DIR)/floorplan $(ECO_DIR)/synth $(ECO_DIR)/start $(ECO_DIR)/logs
	@cp $(B)/floorplan/$(DESIGN).def $(ECO_DIR)/floorplan/$(DESIGN).def
	@cp $(B)/synth/$(DESIGN).v $(ECO_DIR)/synth/$(DESIGN).v
	@cp $(B)/cts/$(DESIGN).odb $(ECO_DIR)/start/cts.odb

eco-route-checks: eco-start
	$(ECO_MAKE) route_checks

eco-gds: eco-start
	$(ECO_MAKE) gds

eco-views: eco-start
	$(ECO_MAKE) views

eco-views-check: eco-start
	$(ECO_MAKE) views-check

eco-own-checks: eco-start
	$(ECO_MAKE) own-checks

eco-equiv: eco-start
	$(ECO_MAKE) equiv

# Scan capture with the routed delays of one corner (CAPTURE_CORNER)
eco-capture-timed: eco-start
	$(ECO_MAKE) scan-capture-timed

# Constraints and taps of the ECO's layout against the locked limits
eco-early: eco
	signoff run $(ECO_SIGNOFF_CONFIG) --early $(ECO_DIR)/final/$(DESIGN).def
