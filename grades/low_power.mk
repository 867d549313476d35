# Low-power revision of the 1.41 GHz part, built in its own copy of the project

GRADE_CONFIG := signoff/$(DESIGN)_low_power.toml

# The shift mode must time scan_en as release 1.1 does.
ifneq ($(shell grep -c 'set_case_analysis 1 \[get_ports scan_en\]' constraints/shift.sdc),0)
$(error the revision needs release 1.1's shift constraints: run make route-low-power or signoff-low-power from the project's root)
endif

# Period and port budgets of the 1.41 GHz part, from the revision's sign-off configuration
GRADE_SDC_VARS := $(shell python3 scripts/mode_vars.py $(GRADE_CONFIG) func)
ifeq ($(GRADE_SDC_VARS),)
$(error no period and port budgets in $(GRADE_CONFIG))
endif
GRADE_PERIOD_NS := $(shell echo $(GRADE_SDC_VARS) | tr ' ' '\n' | sed -n 's/^CLOCK_PERIOD_PS=//p' | awk '{ print $$1 / 1000 }')

# Flow settings
# FLOW_SHIFT_SDC: repairs time the shift mode too, with scan_en timed, so that
# the layout gives scan_en its hold margin with no ECO, as in the 1.6 GHz grade.
# FLOW_MACRO_LANES: global route keeps every M6 track over the SRAMs and the M2
# tracks outside the rows, where the margins alone overflowed.
GRADE_FLOW_VARS := FLOW_SHIFT_SDC=constraints/shift.sdc FLOW_MACRO_LANES=1

GRADE_SETTINGS := $(GRADE_SDC_VARS) $(GRADE_FLOW_VARS)
$(foreach setting,$(GRADE_SETTINGS),$(eval export $(setting)))
GRADE_INPUTS := constraints/shift.sdc

CHECK_PERIOD_NS := $(GRADE_PERIOD_NS)

grade-inputs:
