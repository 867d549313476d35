# Landing checks of the model, the function and the flows

SIGNOFF_CONFIG = signoff/$(DESIGN).toml
CI_OUT = $(BUILD_DIR)/ci

.PHONY: ci model-check function-check one-slip one-slip-low-power

# Matrix checks and the generated ROMs and vectors against a fresh copy
model-check:
	@mkdir -p $(CI_OUT)/roms $(CI_OUT)/cases
	python3 -m model.matrix > $(CI_OUT)/matrix.txt
	@python3 -m model.matrix --check tests/cases/checks/matrix_half_turn_twins.txt > $(CI_OUT)/matrix_twins.txt; \
		status=$$?; cat $(CI_OUT)/matrix_twins.txt; \
		if [ $$status -eq 0 ] || ! grep -q 'half turns of columns \[(20, 22)\] have the same syndrome' $(CI_OUT)/matrix_twins.txt; then \
			echo "model-check: the matrix checks did not reject the table with twin half turns"; exit 1; fi
	python3 -m model.matrix --write-rtl --rtl-dir $(CI_OUT)/roms > /dev/null
	for file in $(CI_OUT)/roms/*.v; do cmp $$file rtl/$$(basename $$file) || exit 1; done
	python3 -m model.vectors --directory $(CI_OUT)/cases > /dev/null
	for file in $(CI_OUT)/cases/*.hex; do cmp $$file tests/cases/$$(basename $$file) || exit 1; done

function-check:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/signoff_function
	$(MAKE) source-low-power
	signoff run signoff/$(DESIGN)_low_power.toml --only design,bench,coverage,mutants --out $(CI_OUT)/signoff_function_low_power

# Noiseless codewords with one slipped column, on an RTL copy
ONE_SLIP_DIR = $(CI_OUT)/one_slip

one_slip_run = mkdir -p $(ONE_SLIP_DIR)/$(2) && sed 's\#^rtl/\#$(abspath $(1))/\#' rtl/files.f > $(ONE_SLIP_DIR)/$(2)/files.f && \
	cd $(ONE_SLIP_DIR)/$(2) && \
	$(call run_simulation,$(CHECK_THREADS),gateway_ldpc_tb,-I$(abspath $(1)) -f files.f $(CURDIR)/tb/cells/ICGx2_ASAP7_75t_L.v \
		$(addprefix $(CURDIR)/,$(MACRO_MODELS)) $(CURDIR)/tb/gateway_ldpc_tb.sv +cases=$(CURDIR)/tests/cases +test=one_slip) \
		< /dev/null > sim.log 2>&1; \
	python3 $(CURDIR)/scripts/one_slip_verdict.py $(2) sim.log

one-slip:
	@$(call one_slip_run,rtl,release_1_1)

one-slip-low-power: source-low-power
	@$(call one_slip_run,$(LP_SOURCE)/rtl,low_power)

# The flows of the 1.41 GHz part with ECO 1, of the 1.6 GHz grade, of the two
# low-power revisions and of the compact derivative run side by side, each in
# its own build folder, and each one's output is printed when it ends. The
# derivative's RTL copy is release 1.3's, which the lines above check.
ci:
	$(MAKE) model-check
	$(MAKE) function-check
	$(MAKE) one-slip one-slip-low-power
	$(MAKE) lockstep-low-power gates-open-low-power gate-pulse-low-power
	$(MAKE) lockstep-1600-low-power gates-open-1600-low-power gate-pulse-1600-low-power
	$(MAKE) -j 5 --output-sync=recurse ci-flow ci-flow-1600 ci-flow-low-power ci-flow-1600-low-power ci-flow-compact
	$(MAKE) own-checks
