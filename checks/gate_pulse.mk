# Every clock gate's pulses on the low-power revision, against its enable and scan_en

# GATE_PULSE_EDIT names a sed script for a copy of the revision's RTL.
GATE_PULSE_DIR = $(CHECKS_DIR)/gate_pulse
GATE_PULSE_EDIT ?=
GATE_PULSE_TIMEOUT_S ?= 300
GATE_PULSE_FILES = -I$(GATE_PULSE_DIR)/rtl -f $(GATE_PULSE_DIR)/files.f tb/cells/ICGx2_ASAP7_75t_L.v $(MACRO_MODELS) \
	tb/gateway_ldpc_tb.sv checks/gate_pulse_tb.sv

# Runs of the revision's sign-off configuration
GATE_PULSE_RUNS = +test=workload

.PHONY: gate-pulse-low-power

gate-pulse-low-power: source-low-power
	@rm -rf $(GATE_PULSE_DIR) && mkdir -p $(GATE_PULSE_DIR)
	@test -f $(LP_SOURCE)/rtl/files.f || { echo "gate pulse: FAIL, no revision in $(LP_SOURCE)"; exit 1; }
	@cp -r $(LP_SOURCE)/rtl $(GATE_PULSE_DIR)/rtl
	@if [ -n "$(GATE_PULSE_EDIT)" ]; then \
		sed -i -f $(GATE_PULSE_EDIT) $(GATE_PULSE_DIR)/rtl/*.v || { echo "gate pulse: FAIL, cannot apply $(GATE_PULSE_EDIT)"; exit 1; }; \
		if diff -r -q $(LP_SOURCE)/rtl $(GATE_PULSE_DIR)/rtl > /dev/null; then \
			echo "gate pulse: FAIL, $(GATE_PULSE_EDIT) changes nothing in the revision"; exit 1; \
		fi; \
		echo "gate pulse: revision edited by $(GATE_PULSE_EDIT)"; \
	fi
	@sed 's#^rtl/#$(GATE_PULSE_DIR)/rtl/#' $(LP_SOURCE)/rtl/files.f > $(GATE_PULSE_DIR)/files.f
	@log=$(GATE_PULSE_DIR)/run.log; \
	timeout $(GATE_PULSE_TIMEOUT_S) $(call run_simulation,$(CHECK_THREADS),gateway_ldpc_gate_pulse_tb,$(GATE_PULSE_FILES) $(GATE_PULSE_RUNS) +period_ns=$(LP_PERIOD_NS)) \
		< /dev/null > $$log 2>&1; status=$$?; \
	summary=$$(sed -n 's/^gate pulse: \([0-9]* gates seen\)/\1/p' $$log | tail -n 1); \
	grep '^BENCH FAIL: .*gate' $$log | head -n 5; \
	if [ $$status -eq 0 ] && [ -n "$$summary" ] && ! grep -q '^BENCH FAIL' $$log && [ "$$(grep '^BENCH ' $$log | tail -n 1)" = "BENCH PASS" ]; then \
		echo "gate pulse: PASS, $(GATE_PULSE_RUNS), $$summary"; \
	else \
		echo "gate pulse: FAIL, $(GATE_PULSE_RUNS), simulator exit $$status, $${summary:-no summary}, $$(grep -c '^BENCH FAIL' $$log) failures, log in $$log"; exit 1; \
	fi
