# The testbench on the low-power revision with its clock gates held open at random

# GATES_OPEN_EDIT names a sed script for a copy of the revision's RTL.
GATES_OPEN_DIR = $(CHECKS_DIR)/gates_open
GATES_OPEN_EDIT ?=
GATES_OPEN_TIMEOUT_S ?= 300
GATES_OPEN_FILES = -I$(GATES_OPEN_DIR)/rtl -f $(GATES_OPEN_DIR)/files.f tb/cells/ICGx2_ASAP7_75t_L.v $(MACRO_MODELS) \
	tb/gateway_ldpc_tb.sv checks/gates_open_tb.sv

.PHONY: gates-open-low-power

gates-open-low-power: source-low-power
	@rm -rf $(GATES_OPEN_DIR) && mkdir -p $(GATES_OPEN_DIR)
	@test -f $(LP_SOURCE)/rtl/files.f && test -f $(LP_DIR)/design.json \
		|| { echo "gates open: FAIL, no revision in $(LP_SOURCE)"; exit 1; }
	@cp -r $(LP_SOURCE)/rtl $(GATES_OPEN_DIR)/rtl
	@if [ -n "$(GATES_OPEN_EDIT)" ]; then \
		sed -i -f $(GATES_OPEN_EDIT) $(GATES_OPEN_DIR)/rtl/*.v || { echo "gates open: FAIL, cannot apply $(GATES_OPEN_EDIT)"; exit 1; }; \
		if diff -r -q $(LP_SOURCE)/rtl $(GATES_OPEN_DIR)/rtl > /dev/null; then \
			echo "gates open: FAIL, $(GATES_OPEN_EDIT) changes nothing in the revision"; exit 1; \
		fi; \
		echo "gates open: revision edited by $(GATES_OPEN_EDIT)"; \
	fi
	@sed 's#^rtl/#$(GATES_OPEN_DIR)/rtl/#' $(LP_SOURCE)/rtl/files.f > $(GATES_OPEN_DIR)/files.f
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(LP_DIR)/design.json \
		> $(GATES_OPEN_DIR)/runs.txt || { echo "gates open: FAIL, no bench runs in $(LP_DIR)/design.json"; exit 1; }
	@run=0; failed=0; \
	while read -r plusargs; do \
		run=$$((run + 1)); log=$(GATES_OPEN_DIR)/run$$run.log; \
		timeout $(GATES_OPEN_TIMEOUT_S) $(call run_simulation,$(CHECK_THREADS),gateway_ldpc_gates_open_tb,$(GATES_OPEN_FILES) $$plusargs +period_ns=$(LP_PERIOD_NS)) \
			< /dev/null > $$log 2>&1; status=$$?; \
		verdicts=$$(grep '^BENCH ' $$log | head -n 2 | tr '\n' ' '); \
		opened=$$(sed -n 's/^gates open: //p' $$log); \
		if [ $$status -eq 0 ] && [ "$$(grep -c '^BENCH ' $$log)" -eq 1 ] && grep -q '^BENCH PASS' $$log && [ -n "$$opened" ]; then \
			echo "gates open: run $$run ($$plusargs) PASS, $$opened"; \
		else \
			echo "gates open: run $$run ($$plusargs) FAIL, simulator exit $$status, $${verdicts:-no bench verdict}"; failed=$$((failed + 1)); \
		fi; \
	done < $(GATES_OPEN_DIR)/runs.txt; \
	if [ $$failed -eq 0 ] && [ $$run -gt 0 ]; then echo "gates open: PASS, $$run runs"; \
	else echo "gates open: FAIL, $$failed of $$run runs failed"; exit 1; fi
