# Speed grades, from the project's root
# A grade is built in its own folder from a copy of the project with release
# 1.1's patches (eco/*.patch: scan_en timed in the shift mode, shift-mode
# views, the scan capture test), so that it is release 1.1's design and checks
# at its own period and settings (grades/GRADE.mk). The ECO stage itself is not
# run: the grade's flow repairs the shift mode's hold.
#
#   make route-1600       through detailed routing and the route checks
#   make signoff-1600     GDS, views and their check, the whole sign-off of
#                         signoff/gateway_ldpc_1600.toml, own checks, equivalence
#   make release-1600     the release bars on that build

.PHONY: grade-inputs grade-source-1600 route-1600 gds-1600 views-1600 views-check-1600 own-checks-1600 equiv-1600 \
	early-1600 ci-flow-1600 signoff-1600 release-1600 layout_picture-1600

ifeq ($(GRADE),)
G1600_DIR := $(B)/g1600
G1600_SOURCE := $(G1600_DIR)/source
G1600_COPY := $(ECO_COPY) signoff
G1600_CONFIG := signoff/$(DESIGN)_1600.toml
G1600_SIGNOFF_OUT ?= $(B)/signoff_1600
G1600_RELEASE_OUT ?= $(B)/signoff_1600_release
G1600_BUILD = $(shell mkdir -p $(G1600_DIR) && cd $(G1600_DIR) && pwd -P)
G1600_MAKE = $(MAKE) --no-print-directory -C $(G1600_SOURCE) GRADE=1600 BUILD_DIR=$(G1600_BUILD)

# The copy is replaced only when its content changes.
grade-source-1600:
	@rm -rf $(G1600_SOURCE).new
	@mkdir -p $(G1600_SOURCE).new
	@cp -r $(G1600_COPY) $(G1600_SOURCE).new/
	@for patch in $(ECO_PATCHES); do \
		patch -p1 -s -d $(G1600_SOURCE).new < $$patch || { echo "grade 1600: $$patch does not apply"; exit 1; }; \
	done
	@if diff -r -q $(G1600_SOURCE).new $(G1600_SOURCE) > /dev/null 2>&1; then \
		rm -rf $(G1600_SOURCE).new; \
	else \
		rm -rf $(G1600_SOURCE) && mv $(G1600_SOURCE).new $(G1600_SOURCE); \
		echo "grade 1600: $(words $(ECO_PATCHES)) patches applied to a copy in $(G1600_SOURCE)"; \
	fi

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
endif
