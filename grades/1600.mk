# Speed grade 1600: the same engine, RTL, outline, pins and memories at 1.6 GHz
# (625 ps at SS). make runs this with GRADE=1600 in the grade's copy of the
# project (grades/grades.mk), which carries release 1.1's patches.

GRADE_CONFIG := signoff/$(DESIGN)_1600.toml

# The shift mode must time scan_en as release 1.1 does.
ifneq ($(shell grep -c 'set_case_analysis 1 \[get_ports scan_en\]' constraints/shift.sdc),0)
$(error the grade needs release 1.1's shift constraints: run make route-1600 or signoff-1600 from the project's root)
endif

# Period and port budgets: the vars of the func mode in the grade's sign-off
# configuration, which the constraints read as environment variables
GRADE_SDC_VARS := $(shell python3 scripts/mode_vars.py $(GRADE_CONFIG) func)
ifeq ($(GRADE_SDC_VARS),)
$(error no period and port budgets in $(GRADE_CONFIG))
endif
GRADE_PERIOD_NS := $(shell echo $(GRADE_SDC_VARS) | tr ' ' '\n' | sed -n 's/^CLOCK_PERIOD_PS=//p' | awk '{ print $$1 / 1000 }')

# Flow settings
# FLOW_SHIFT_SDC: repairs time the shift mode too, with scan_en timed, so that
# the layout gives scan_en its hold margin itself.
# SYNTH_EFFORT: synthesis maps the logic-bound slip cones harder.
# FLOW_SETUP_MARGIN_PS: setup repair before detailed routing aims this far
# above zero, for what detailed routing takes.
# FLOW_REGISTER_SINKS: register copies leave room for one more sink, which a
# repair after the clock tree gave a write-back scheduler register.
GRADE_FLOW_VARS := FLOW_SHIFT_SDC=constraints/shift.sdc SYNTH_EFFORT=high FLOW_SETUP_MARGIN_PS=10 FLOW_REGISTER_SINKS=30

GRADE_SETTINGS := $(GRADE_SDC_VARS) $(GRADE_FLOW_VARS)
$(foreach setting,$(GRADE_SETTINGS),$(eval export $(setting)))
# Files that the settings name, whose content every stage's stamp takes
GRADE_INPUTS := constraints/shift.sdc

# The own checks' core bench runs at the grade's period.
CHECK_PERIOD_NS := $(GRADE_PERIOD_NS)

# The grade's design file, design.json with the grade's period, which its
# sign-off configuration names
$(BUILD_DIR)/design.json: design.json scripts/grade_design.py FORCE
	@mkdir -p $(dir $@)
	@python3 scripts/grade_design.py --design design.json --period-ns $(GRADE_PERIOD_NS) --out $@

grade-inputs: $(BUILD_DIR)/design.json
