# Lockstep of the low-power revision with release 1.1 in every run of the testbench

# Both RTL copies go into one bench under their own module prefixes. The
# revision drives the ports, and every output is compared with release 1.1's
# at every edge. LOCKSTEP_EDIT names a sed script for the revision's copy.
LOCKSTEP_DIR = $(CHECKS_DIR)/lockstep
LOCKSTEP_EDIT ?=
LOCKSTEP_TIMEOUT_S ?= 300
LOCKSTEP_FILES = -I$(LOCKSTEP_DIR)/reference -I$(LOCKSTEP_DIR)/revision \
	-f $(LOCKSTEP_DIR)/reference/files.f -f $(LOCKSTEP_DIR)/revision/files.f \
	tb/cells/ICGx2_ASAP7_75t_L.v $(MACRO_MODELS) checks/lockstep.sv tb/gateway_ldpc_tb.sv

.PHONY: lockstep-low-power

lockstep-low-power: source-low-power
	@rm -rf $(LOCKSTEP_DIR) && mkdir -p $(LOCKSTEP_DIR)
	@test -f $(LP_SOURCE)/rtl/files.f && test -f $(LP_DIR)/design.json \
		|| { echo "lockstep: FAIL, no revision in $(LP_SOURCE)"; exit 1; }
	@cp -r $(LP_SOURCE)/rtl $(LOCKSTEP_DIR)/revision_rtl
	@if [ -n "$(LOCKSTEP_EDIT)" ]; then \
		sed -i -f $(LOCKSTEP_EDIT) $(LOCKSTEP_DIR)/revision_rtl/*.v || { echo "lockstep: FAIL, cannot apply $(LOCKSTEP_EDIT)"; exit 1; }; \
		if diff -r -q $(LP_SOURCE)/rtl $(LOCKSTEP_DIR)/revision_rtl > /dev/null; then \
			echo "lockstep: FAIL, $(LOCKSTEP_EDIT) changes nothing in the revision"; exit 1; \
		fi; \
	fi
	@sh checks/prefix_rtl.sh rtl reference_ $(LOCKSTEP_DIR)/reference \
		&& sh checks/prefix_rtl.sh $(LOCKSTEP_DIR)/revision_rtl revision_ $(LOCKSTEP_DIR)/revision \
		|| { echo "lockstep: FAIL, cannot prefix the RTL copies"; exit 1; }
	@echo "lockstep: release 1.1 from rtl, revision from $(LP_SOURCE)/rtl$(if $(LOCKSTEP_EDIT), edited by $(LOCKSTEP_EDIT))"
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(LP_DIR)/design.json \
		> $(LOCKSTEP_DIR)/runs.txt || { echo "lockstep: FAIL, no bench runs in $(LP_DIR)/design.json"; exit 1; }
	@run=0; \
	while read -r plusargs; do \
		run=$$((run + 1)); log=$(LOCKSTEP_DIR)/run$$run.log; \
		timeout $(LOCKSTEP_TIMEOUT_S) $(call run_simulation,$(CHECK_THREADS),gateway_ldpc_tb,$(LOCKSTEP_FILES) $$plusargs +period_ns=$(LP_PERIOD_NS)) \
			< /dev/null > $$log 2>&1 || echo "simulator exit $$? on $$plusargs" >> $$log; \
	done < $(LOCKSTEP_DIR)/runs.txt; \
	python3 checks/lockstep.py $(LOCKSTEP_DIR)/runs.txt $(LOCKSTEP_DIR)
