# Variants of the 1.41 GHz part, each built in its own copy of the project

.PHONY: grade-inputs grade-source-1600 route-1600 gds-1600 views-1600 views-check-1600 own-checks-1600 equiv-1600 \
	early-1600 ci-flow-1600 signoff-1600 release-1600 layout_picture-1600 capture-timed-1600 \
	source-low-power route-low-power gds-low-power views-low-power views-check-low-power own-checks-low-power \
	equiv-low-power early-low-power ci-flow-low-power signoff-low-power release-low-power layout_picture-low-power \
	capture-timed-low-power source-1600-low-power route-1600-low-power gds-1600-low-power views-1600-low-power \
	views-check-1600-low-power own-checks-1600-low-power equiv-1600-low-power early-1600-low-power ci-flow-1600-low-power \
	signoff-1600-low-power release-1600-low-power layout_picture-1600-low-power capture-timed-1600-low-power \
	lockstep-1600-low-power gates-open-1600-low-power gate-pulse-1600-low-power \
	source-compact place-compact global-route-compact route-compact gds-compact views-compact views-check-compact \
	own-checks-compact equiv-compact early-compact ci-flow-compact signoff-compact release-compact layout_picture-compact \
	capture-timed-compact lockstep-compact gates-open-compact gate-pulse-compact

ifeq ($(GRADE),)
G1600_DIR := $(B)/g1600
G1600_SOURCE := $(G1600_DIR)/source
G1600_CONFIG := signoff/$(DESIGN)_1600.toml
G1600_SIGNOFF_OUT ?= $(B)/signoff_1600
G1600_RELEASE_OUT ?= $(B)/signoff_1600_release
G1600_BUILD = $(shell mkdir -p $(G1600_DIR) && cd $(G1600_DIR) && pwd -P)
G1600_MAKE = $(MAKE) --no-print-directory -C $(G1600_SOURCE) GRADE=1600 BUILD_DIR=$(G1600_BUILD)

# A variant's copy: the project with release 1.1's patches and its own, then
# replaced only when its content changes
# $(call variant_source,folder,patches,name)
define variant_source
	@rm -rf $(1).new
	@mkdir -p $(1).new
	@cp -r $(ECO_COPY) signoff $(1).new/
	@for patch in $(2); do \
		patch -p1 -s --no-backup-if-mismatch -d $(1).new < $$patch || { echo "$(3): $$patch does not apply"; exit 1; }; \
	done
	@if diff -r -q $(1).new $(1) > /dev/null 2>&1; then \
		rm -rf $(1).new; \
	else \
		rm -rf $(1) && mv $(1).new $(1); \
		echo "$(3): $(words $(2)) patches applied to a copy in $(1)"; \
	fi
endef

grade-source-1600:
	$(call variant_source,$(G1600_SOURCE),$(ECO_PATCHES),grade 1600)

route-1600: grade-source-1600
	$(G1600_MAKE) grade-inputs route route_checks

gds-1600 views-1600 views-check-1600 own-checks-1600 equiv-1600: %-1600: route-1600
	$(G1600_MAKE) $*

# Routed picture of the grade for the README
layout_picture-1600: route-1600
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(G1600_DIR)/final/$(DESIGN).def PICTURE_PNG=doc/figures/layout_1600.png \
		openroad -exit flow/layout_picture.tcl > $(LOGS)/layout_picture_1600.log 2>&1 || { tail -20 $(LOGS)/layout_picture_1600.log; exit 1; }

# Constraints and taps of the grade's routed layout against its limits
early-1600: route-1600
	signoff run $(G1600_CONFIG) --early $(G1600_DIR)/final/$(DESIGN).def

# The grade's flow at full size through detailed routing, its early sign-off,
# the layout checks with the shift mode's slack, judged against the misses
# that signoff/pending lists, and equivalence of its netlist with the RTL
ci-flow-1600: early-1600
	python3 scripts/check_layout.py --floorplan $(G1600_DIR)/floorplan/$(DESIGN).def --placed $(G1600_DIR)/place/$(DESIGN).def \
		--flow flow --routed $(G1600_DIR)/reports/route_checks.txt --pending signoff/pending --design $(DESIGN)_1600 --shift
	@$(G1600_MAKE) equiv || { grep -q '^$(DESIGN)_1600:equiv-rtl[[:space:]]' signoff/pending && \
		echo "equivalence with the RTL is open, as signoff/pending lists under $(DESIGN)_1600:equiv-rtl"; }

# The grade from a clean checkout: the routed 1.1 database first, which the
# grade's [frozen] table compares, then the grade through routing, GDS, the
# hand-off views and their check, the whole sign-off of the grade's
# configuration, and the own checks and equivalence on the grade's netlist.
# Once the layout and views are built, every check runs even when one before
# it fails, and the target fails unless all of them pass.
signoff-1600:
	$(MAKE) route eco
	$(MAKE) route-1600
	$(G1600_MAKE) gds views views-check
	@mkdir -p $(LOGS)
	@status=0; \
	signoff run $(G1600_CONFIG) -j $(SIGNOFF_JOBS) --out $(G1600_SIGNOFF_OUT) > $(LOGS)/signoff_1600.log 2>&1; \
	tail -n 3 $(LOGS)/signoff_1600.log; \
	tail -n 1 $(LOGS)/signoff_1600.log | grep -q '^SIGNOFF PASS' || { echo "sign-off: not passed, log in $(LOGS)/signoff_1600.log"; status=1; }; \
	$(G1600_MAKE) own-checks || status=1; \
	$(G1600_MAKE) equiv || status=1; \
	if [ $$status -eq 0 ]; then echo "make signoff-1600: PASS"; else echo "make signoff-1600: FAIL"; fi; \
	exit $$status

# The release bars, on the grade's build that make signoff-1600 made
release-1600:
	signoff run $(G1600_CONFIG) --release -j $(SIGNOFF_JOBS) --out $(G1600_RELEASE_OUT)

# Scan capture with the routed delays at SS and FF, on the views that make
# signoff-1600 built
capture-timed-1600:
	$(G1600_MAKE) scan-capture-timed CAPTURE_CORNER=SS
	$(G1600_MAKE) scan-capture-timed CAPTURE_CORNER=FF

# Low-power revision
# The revision's RTL comes from patches (low_power/*.patch) on its copy, after
# release 1.1's, and its design file names the copy's RTL.
LP_DIR := $(B)/low_power
LP_SOURCE := $(LP_DIR)/source
LP_PATCHES := $(ECO_PATCHES) $(sort $(wildcard low_power/*.patch))
LP_CONFIG := signoff/$(DESIGN)_low_power.toml
LP_PERIOD_NS = $(shell python3 scripts/mode_vars.py $(LP_CONFIG) func | tr ' ' '\n' | sed -n 's/^CLOCK_PERIOD_PS=//p' | awk '{ print $$1 / 1000 }')
LP_SIGNOFF_OUT ?= $(B)/signoff_low_power
LP_RELEASE_OUT ?= $(B)/signoff_low_power_release
LP_BUILD = $(shell mkdir -p $(LP_DIR) && cd $(LP_DIR) && pwd -P)
LP_MAKE = $(MAKE) --no-print-directory -C $(LP_SOURCE) GRADE=low_power BUILD_DIR=$(LP_BUILD)

source-low-power:
	$(call variant_source,$(LP_SOURCE),$(LP_PATCHES),low-power revision)
	@python3 scripts/grade_design.py --design $(LP_SOURCE)/design.json --period-ns $(LP_PERIOD_NS) \
		--rtl-root $(LP_SOURCE) --out $(LP_DIR)/design.json

route-low-power: source-low-power
	$(LP_MAKE) route route_checks

gds-low-power views-low-power views-check-low-power own-checks-low-power equiv-low-power: %-low-power: route-low-power
	$(LP_MAKE) $*

layout_picture-low-power: route-low-power
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LP_DIR)/final/$(DESIGN).def PICTURE_PNG=doc/figures/layout_low_power.png \
		openroad -exit flow/layout_picture.tcl > $(LOGS)/layout_picture_low_power.log 2>&1 || { tail -20 $(LOGS)/layout_picture_low_power.log; exit 1; }

early-low-power: route-low-power
	signoff run $(LP_CONFIG) --early $(LP_DIR)/final/$(DESIGN).def

ci-flow-low-power: early-low-power
	python3 scripts/check_layout.py --floorplan $(LP_DIR)/floorplan/$(DESIGN).def --placed $(LP_DIR)/place/$(DESIGN).def \
		--flow flow --routed $(LP_DIR)/reports/route_checks.txt --pending signoff/pending --design $(DESIGN)_low_power --shift
	@$(LP_MAKE) equiv || { grep -q '^$(DESIGN)_low_power:equiv-rtl[[:space:]]' signoff/pending && \
		echo "equivalence with the RTL is open, as signoff/pending lists under $(DESIGN)_low_power:equiv-rtl"; }

# The revision from a clean checkout: release 1.1's database first, which the
# [frozen] table compares, then the revision through routing, GDS, the hand-off
# views and their check, the whole sign-off, the own checks with the lockstep
# against release 1.1, the bench with the gates held open and the gate pulse
# check, and equivalence.
signoff-low-power:
	$(MAKE) route eco
	$(MAKE) route-low-power
	$(LP_MAKE) gds views views-check
	@mkdir -p $(LOGS)
	@status=0; \
	signoff run $(LP_CONFIG) -j $(SIGNOFF_JOBS) --out $(LP_SIGNOFF_OUT) > $(LOGS)/signoff_low_power.log 2>&1; \
	tail -n 3 $(LOGS)/signoff_low_power.log; \
	tail -n 1 $(LOGS)/signoff_low_power.log | grep -q '^SIGNOFF PASS' || { echo "sign-off: not passed, log in $(LOGS)/signoff_low_power.log"; status=1; }; \
	$(LP_MAKE) own-checks || status=1; \
	$(MAKE) lockstep-low-power gates-open-low-power gate-pulse-low-power || status=1; \
	$(LP_MAKE) equiv || status=1; \
	if [ $$status -eq 0 ]; then echo "make signoff-low-power: PASS"; else echo "make signoff-low-power: FAIL"; fi; \
	exit $$status

release-low-power:
	signoff run $(LP_CONFIG) --release -j $(SIGNOFF_JOBS) --out $(LP_RELEASE_OUT)

capture-timed-low-power:
	$(LP_MAKE) scan-capture-timed CAPTURE_CORNER=SS
	$(LP_MAKE) scan-capture-timed CAPTURE_CORNER=FF

# Low-power revision of the 1.6 GHz grade (release 1.4)
# Release 1.3's RTL copy (release 1.1's patches, then low_power/*.patch) with
# the grade's period and settings (grades/1600_low_power.mk), in its own copy
# and build folder.
LP16_DIR := $(B)/lp1600
LP16_SOURCE := $(LP16_DIR)/source
LP16_PATCHES := $(LP_PATCHES)
LP16_CONFIG := signoff/$(DESIGN)_1600_low_power.toml
LP16_PERIOD_NS = $(shell python3 scripts/mode_vars.py $(LP16_CONFIG) func | tr ' ' '\n' | sed -n 's/^CLOCK_PERIOD_PS=//p' | awk '{ print $$1 / 1000 }')
LP16_SIGNOFF_OUT ?= $(B)/signoff_1600_low_power
LP16_RELEASE_OUT ?= $(B)/signoff_1600_low_power_release
LP16_BUILD = $(shell mkdir -p $(LP16_DIR) && cd $(LP16_DIR) && pwd -P)
LP16_MAKE = $(MAKE) --no-print-directory -C $(LP16_SOURCE) GRADE=1600_low_power BUILD_DIR=$(LP16_BUILD)

source-1600-low-power:
	$(call variant_source,$(LP16_SOURCE),$(LP16_PATCHES),low-power revision of the grade)
	@python3 scripts/grade_design.py --design $(LP16_SOURCE)/design.json --period-ns $(LP16_PERIOD_NS) \
		--rtl-root $(LP16_SOURCE) --out $(LP16_DIR)/design.json

route-1600-low-power: source-1600-low-power
	$(LP16_MAKE) route route_checks

gds-1600-low-power views-1600-low-power views-check-1600-low-power own-checks-1600-low-power equiv-1600-low-power: %-1600-low-power: route-1600-low-power
	$(LP16_MAKE) $*

# The lockstep against release 1.1 and the bench with the gates held open, as
# for release 1.3, on this revision's copy and period, with their own folders
lockstep-1600-low-power gates-open-1600-low-power gate-pulse-1600-low-power: %-1600-low-power:
	$(MAKE) --no-print-directory $*-low-power LP_DIR=$(LP16_DIR) LP_CONFIG=$(LP16_CONFIG) LP_PATCHES="$(LP16_PATCHES)" \
		CHECKS_DIR=$(LP16_DIR)/checks

layout_picture-1600-low-power: route-1600-low-power
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LP16_DIR)/final/$(DESIGN).def PICTURE_PNG=doc/figures/layout_1600_low_power.png \
		openroad -exit flow/layout_picture.tcl > $(LOGS)/layout_picture_1600_low_power.log 2>&1 || { tail -20 $(LOGS)/layout_picture_1600_low_power.log; exit 1; }

early-1600-low-power: route-1600-low-power
	signoff run $(LP16_CONFIG) --early $(LP16_DIR)/final/$(DESIGN).def

ci-flow-1600-low-power: early-1600-low-power
	python3 scripts/check_layout.py --floorplan $(LP16_DIR)/floorplan/$(DESIGN).def --placed $(LP16_DIR)/place/$(DESIGN).def \
		--flow flow --routed $(LP16_DIR)/reports/route_checks.txt --pending signoff/pending --design $(DESIGN)_1600_low_power --shift
	@$(LP16_MAKE) equiv || { grep -q '^$(DESIGN)_1600_low_power:equiv-rtl[[:space:]]' signoff/pending && \
		echo "equivalence with the RTL is open, as signoff/pending lists under $(DESIGN)_1600_low_power:equiv-rtl"; }

# The revision from a clean checkout: release 1.1's database first, which the
# [frozen] table compares, then the revision through routing, GDS, the hand-off
# views and their check, the whole sign-off, the own checks with the lockstep
# against release 1.1, the bench with the gates held open and the gate pulse
# check, and equivalence.
signoff-1600-low-power:
	$(MAKE) route eco
	$(MAKE) route-1600-low-power
	$(LP16_MAKE) gds views views-check
	@mkdir -p $(LOGS)
	@status=0; \
	signoff run $(LP16_CONFIG) -j $(SIGNOFF_JOBS) --out $(LP16_SIGNOFF_OUT) > $(LOGS)/signoff_1600_low_power.log 2>&1; \
	tail -n 3 $(LOGS)/signoff_1600_low_power.log; \
	tail -n 1 $(LOGS)/signoff_1600_low_power.log | grep -q '^SIGNOFF PASS' || { echo "sign-off: not passed, log in $(LOGS)/signoff_1600_low_power.log"; status=1; }; \
	$(LP16_MAKE) own-checks || status=1; \
	$(MAKE) lockstep-1600-low-power gates-open-1600-low-power gate-pulse-1600-low-power || status=1; \
	$(LP16_MAKE) equiv || status=1; \
	if [ $$status -eq 0 ]; then echo "make signoff-1600-low-power: PASS"; else echo "make signoff-1600-low-power: FAIL"; fi; \
	exit $$status

release-1600-low-power:
	signoff run $(LP16_CONFIG) --release -j $(SIGNOFF_JOBS) --out $(LP16_RELEASE_OUT)

capture-timed-1600-low-power:
	$(LP16_MAKE) scan-capture-timed CAPTURE_CORNER=SS
	$(LP16_MAKE) scan-capture-timed CAPTURE_CORNER=FF

# Compact derivative of the low-power 1.41 GHz part (release 1.5)
# Release 1.3's RTL copy (release 1.1's patches, then low_power/*.patch) with
# release 1.3's period and settings in a 2:1 outline sized for 70% utilization
# (grades/low_power_compact.mk), in its own copy and build folder.
LPC_DIR := $(B)/compact
LPC_SOURCE := $(LPC_DIR)/source
LPC_PATCHES := $(LP_PATCHES)
LPC_CONFIG := signoff/$(DESIGN)_low_power_compact.toml
LPC_PERIOD_NS = $(shell python3 scripts/mode_vars.py $(LPC_CONFIG) func | tr ' ' '\n' | sed -n 's/^CLOCK_PERIOD_PS=//p' | awk '{ print $$1 / 1000 }')
LPC_SIGNOFF_OUT ?= $(B)/signoff_compact
LPC_RELEASE_OUT ?= $(B)/signoff_compact_release
LPC_BUILD = $(shell mkdir -p $(LPC_DIR) && cd $(LPC_DIR) && pwd -P)
LPC_MAKE = $(MAKE) --no-print-directory -C $(LPC_SOURCE) GRADE=low_power_compact BUILD_DIR=$(LPC_BUILD)

source-compact:
	$(call variant_source,$(LPC_SOURCE),$(LPC_PATCHES),compact derivative)
	@python3 scripts/grade_design.py --design $(LPC_SOURCE)/design.json --period-ns $(LPC_PERIOD_NS) \
		--rtl-root $(LPC_SOURCE) --out $(LPC_DIR)/design.json

# The stages before detailed routing, for judging a floorplan
place-compact: source-compact
	$(LPC_MAKE) place
global-route-compact: source-compact
	$(LPC_MAKE) global_route

route-compact: source-compact
	$(LPC_MAKE) route route_checks

gds-compact views-compact views-check-compact own-checks-compact equiv-compact: %-compact: route-compact
	$(LPC_MAKE) $*

# The lockstep against release 1.1, the bench with the gates held open and the
# gate pulse check, as for release 1.3, on the derivative's copy, with their
# own folders
lockstep-compact gates-open-compact gate-pulse-compact: %-compact:
	$(MAKE) --no-print-directory $*-low-power LP_DIR=$(LPC_DIR) LP_CONFIG=$(LPC_CONFIG) LP_PATCHES="$(LPC_PATCHES)" \
		CHECKS_DIR=$(LPC_DIR)/checks

layout_picture-compact: route-compact
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LPC_DIR)/final/$(DESIGN).def PICTURE_PNG=doc/figures/layout_compact.png \
		openroad -exit flow/layout_picture.tcl > $(LOGS)/layout_picture_compact.log 2>&1 || { tail -20 $(LOGS)/layout_picture_compact.log; exit 1; }

early-compact: route-compact
	signoff run $(LPC_CONFIG) --early $(LPC_DIR)/final/$(DESIGN).def

ci-flow-compact: early-compact
	python3 scripts/check_layout.py --floorplan $(LPC_DIR)/floorplan/$(DESIGN).def --placed $(LPC_DIR)/place/$(DESIGN).def \
		--flow flow --routed $(LPC_DIR)/reports/route_checks.txt --pending signoff/pending --design $(DESIGN)_low_power_compact --shift \
		--utilization 70
	@$(LPC_MAKE) equiv || { grep -q '^$(DESIGN)_low_power_compact:equiv-rtl[[:space:]]' signoff/pending && \
		echo "equivalence with the RTL is open, as signoff/pending lists under $(DESIGN)_low_power_compact:equiv-rtl"; }

# The derivative from a clean checkout: release 1.1's database first, which the
# [frozen] table compares, then the derivative through routing, GDS, the
# hand-off views and their check, the whole sign-off, the own checks with the
# lockstep against release 1.1, the bench with the gates held open and the gate
# pulse check, and equivalence.
signoff-compact:
	$(MAKE) route eco
	$(MAKE) route-compact
	$(LPC_MAKE) gds views views-check
	@mkdir -p $(LOGS)
	@status=0; \
	signoff run $(LPC_CONFIG) -j $(SIGNOFF_JOBS) --out $(LPC_SIGNOFF_OUT) > $(LOGS)/signoff_compact.log 2>&1; \
	tail -n 3 $(LOGS)/signoff_compact.log; \
	tail -n 1 $(LOGS)/signoff_compact.log | grep -q '^SIGNOFF PASS' || { echo "sign-off: not passed, log in $(LOGS)/signoff_compact.log"; status=1; }; \
	$(LPC_MAKE) own-checks || status=1; \
	$(MAKE) lockstep-compact gates-open-compact gate-pulse-compact || status=1; \
	$(LPC_MAKE) equiv || status=1; \
	if [ $$status -eq 0 ]; then echo "make signoff-compact: PASS"; else echo "make signoff-compact: FAIL"; fi; \
	exit $$status

release-compact:
	signoff run $(LPC_CONFIG) --release -j $(SIGNOFF_JOBS) --out $(LPC_RELEASE_OUT)

capture-timed-compact:
	$(LPC_MAKE) scan-capture-timed CAPTURE_CORNER=SS
	$(LPC_MAKE) scan-capture-timed CAPTURE_CORNER=FF
endif
