# Low-power revision of the 1.6 GHz grade (release 1.4), built in its own copy
# of the project: release 1.3's clock-gated RTL with the grade's period, port
# budgets and flow settings

GRADE_CONFIG := signoff/$(DESIGN)_1600_low_power.toml

# The shift mode must time scan_en as release 1.1 does.
ifneq ($(shell grep -c 'set_case_analysis 1 \[get_ports scan_en\]' constraints/shift.sdc),0)
$(error the revision needs release 1.1's shift constraints: run make route-1600-low-power or signoff-1600-low-power from the project's root)
endif

# Period and port budgets of the 1.6 GHz grade, from the revision's sign-off configuration
GRADE_SDC_VARS := $(shell python3 scripts/mode_vars.py $(GRADE_CONFIG) func)
ifeq ($(GRADE_SDC_VARS),)
$(error no period and port budgets in $(GRADE_CONFIG))
endif
GRADE_PERIOD_NS := $(shell echo $(GRADE_SDC_VARS) | tr ' ' '\n' | sed -n 's/^CLOCK_PERIOD_PS=//p' | awk '{ print $$1 / 1000 }')

# Flow settings: the grade's (FLOW_SHIFT_SDC with the scan_en port buffer,
# SYNTH_EFFORT, FLOW_SETUP_MARGIN_PS) and release 1.3's (FLOW_MACRO_LANES).
# FLOW_REGISTER_SINKS: register copies leave room for one more sink, which a
# repair after the clock tree gave a lane register in the first layout.
GRADE_FLOW_VARS := FLOW_SHIFT_SDC=constraints/shift.sdc SYNTH_EFFORT=high FLOW_SETUP_MARGIN_PS=10 FLOW_MACRO_LANES=1 FLOW_REGISTER_SINKS=30

GRADE_SETTINGS := $(GRADE_SDC_VARS) $(GRADE_FLOW_VARS)
$(foreach setting,$(GRADE_SETTINGS),$(eval export $(setting)))
GRADE_INPUTS := constraints/shift.sdc

CHECK_PERIOD_NS := $(GRADE_PERIOD_NS)

grade-inputs:
