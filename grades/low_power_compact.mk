# Compact derivative of the low-power 1.41 GHz part (release 1.5), built in its
# own copy of the project: release 1.3's clock-gated RTL, period, port budgets
# and flow settings in a 2:1 outline sized for 70% utilization

GRADE_CONFIG := signoff/$(DESIGN)_low_power_compact.toml

# The shift mode must time scan_en as release 1.1 does.
ifneq ($(shell grep -c 'set_case_analysis 1 \[get_ports scan_en\]' constraints/shift.sdc),0)
$(error the derivative needs release 1.1's shift constraints: run make route-compact or signoff-compact from the project's root)
endif

# Period and port budgets of the 1.41 GHz part, from the derivative's sign-off configuration
GRADE_SDC_VARS := $(shell python3 scripts/mode_vars.py $(GRADE_CONFIG) func)
ifeq ($(GRADE_SDC_VARS),)
$(error no period and port budgets in $(GRADE_CONFIG))
endif
GRADE_PERIOD_NS := $(shell echo $(GRADE_SDC_VARS) | tr ' ' '\n' | sed -n 's/^CLOCK_PERIOD_PS=//p' | awk '{ print $$1 / 1000 }')

# Flow settings: release 1.3's (FLOW_SHIFT_SDC, FLOW_MACRO_LANES), and the
# outline of 248.40 x 124.20 um (FLOW_DIE_HEIGHT), sized for 70% of the cells and
# macros at its first synthesis (FLOW_CORE_UTILIZATION, which the floorplan check
# holds it to), from which the floorplan derives the macro rows, pins, M7 bands
# and grid.
GRADE_FLOW_VARS := FLOW_SHIFT_SDC=constraints/shift.sdc FLOW_MACRO_LANES=1 FLOW_CORE_UTILIZATION=0.70 FLOW_DIE_HEIGHT=124.20

GRADE_SETTINGS := $(GRADE_SDC_VARS) $(GRADE_FLOW_VARS)
$(foreach setting,$(GRADE_SETTINGS),$(eval export $(setting)))
GRADE_INPUTS := constraints/shift.sdc

CHECK_PERIOD_NS := $(GRADE_PERIOD_NS)

grade-inputs:
