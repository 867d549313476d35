# Own checks of the design: scan shift, reset state and the targets that sign-off does not measure

CHECKS_DIR ?= $(BUILD_DIR)/checks
CHECK_THREADS ?= 4
run_check_script = THREADS=$(CHECK_THREADS) $(call run_layout,$(1))

# Cell models come from the slow-corner Liberty of every threshold, and the
# macros from the project's own models.
CHECK_LIBERTY = $(foreach vt,LVT SLVT RVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*))
MACRO_MASTERS = fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x256
MACRO_MODELS = $(foreach master,$(MACRO_MASTERS),macros/$(master).v)

# Latest layout
LATEST_DB = $(firstword $(wildcard $(BUILD_DIR)/final/gateway_ldpc.odb $(BUILD_DIR)/global_route/gateway_ldpc.odb \
	$(BUILD_DIR)/cts/gateway_ldpc.odb) $(BUILD_DIR)/place/gateway_ldpc.odb)
LAYOUT_DEF ?= $(firstword $(wildcard $(BUILD_DIR)/final/gateway_ldpc.def) $(BUILD_DIR)/place/gateway_ldpc.def)
FLOORPLAN_DEF ?= $(BUILD_DIR)/floorplan/gateway_ldpc.def

# Scan shift
# The final netlist once routing has written it, else a netlist of the latest
# database. SCAN_EDIT names a sed script that is applied to a copy first.
SCAN_NETLIST ?= $(wildcard $(BUILD_DIR)/final/gateway_ldpc.v)
SCAN_DB ?= $(LATEST_DB)
SCAN_EDIT ?=

# Reset state, on the synthesized netlist
RESET_NETLIST ?= $(BUILD_DIR)/synth/gateway_ldpc.v
RESET_EDIT ?=
RESET_VECTORS ?= tests/cases/clean

# Clock tree
# Skew and insertion targets of the specification, at the slow corner
CLOCK_DB ?= $(firstword $(wildcard $(BUILD_DIR)/cts/gateway_ldpc.odb) $(BUILD_DIR)/place/gateway_ldpc.odb)
CLOCK_TREE_REQUIRED ?= $(if $(findstring /place/,$(CLOCK_DB)),0,1)
CLOCK_SDC ?= constraints/func.sdc
CLOCK_SKEW_LIMIT_PS ?= 30
CLOCK_LATENCY_LIMIT_PS ?= 355

# Layer latency, from a bench log, or else from the core-level bench, which repeats
# every run of design.json and watches the macros. CORE_EDIT names a sed script that
# is applied to a copy of the RTL first.
BENCH_LOG ?=
CHECK_PERIOD_NS ?= 0.709
CORE_EDIT ?=
CORE_DIR = $(CHECKS_DIR)/core
CORE_RTL = $(if $(CORE_EDIT),$(CORE_DIR)/rtl,rtl)
CORE_FILES = -I$(CORE_RTL) -f $(CORE_DIR)/files.f tb/cells/ICGx2_ASAP7_75t_L.v $(MACRO_MODELS) \
	tb/gateway_ldpc_tb.sv tb/core/gateway_ldpc_core_tb.sv

OWN_CHECKS = scan-shift reset-state vt-mix register-fanout clock-tree layer-latency floorplan-targets

.PHONY: own-checks targets $(OWN_CHECKS)

own-checks:
	@mkdir -p $(CHECKS_DIR)
	@MAKE="$(MAKE)" CHECKS_DIR="$(CHECKS_DIR)" sh checks/own_checks.sh $(OWN_CHECKS)

targets: vt-mix register-fanout clock-tree layer-latency floorplan-targets

include checks/lockstep.mk
include checks/gates_open.mk
include checks/gate_pulse.mk

scan-shift:
	@mkdir -p $(CHECKS_DIR)/scan
	@if [ -n "$(SCAN_NETLIST)" ]; then \
		cp $(SCAN_NETLIST) $(CHECKS_DIR)/scan/gateway_ldpc.v; \
	else \
		CHECK_DB=$(SCAN_DB) CHECK_NETLIST=$(CHECKS_DIR)/scan/gateway_ldpc.v $(call run_check_script,checks/write_netlist.tcl) \
			> $(CHECKS_DIR)/scan/netlist.log 2>&1 || { tail -5 $(CHECKS_DIR)/scan/netlist.log; echo "scan shift: FAIL, no netlist from $(SCAN_DB)"; exit 1; }; \
	fi
	@echo "scan shift: netlist of $(or $(SCAN_NETLIST),$(SCAN_DB))$(if $(SCAN_EDIT), edited by $(SCAN_EDIT))"
	@$(if $(SCAN_EDIT),sed -i -f $(SCAN_EDIT) $(CHECKS_DIR)/scan/gateway_ldpc.v)
	@python3 checks/scan_chains.py $(CHECKS_DIR)/scan/gateway_ldpc.v --plusargs $(CHECKS_DIR)/scan/chains.f \
		|| { echo "scan shift: FAIL, the chains do not trace from scan_in to scan_out"; exit 1; }
	@python3 checks/cell_models.py --netlist $(CHECKS_DIR)/scan/gateway_ldpc.v --liberty $(CHECK_LIBERTY) \
		--skip $(MACRO_MASTERS) --out $(CHECKS_DIR)/scan/cells.v > /dev/null \
		|| { echo "scan shift: FAIL, no cell models"; exit 1; }
	@$(call run_simulation,$(CHECK_THREADS),scan_shift_tb,checks/scan_shift_tb.sv $(CHECKS_DIR)/scan/gateway_ldpc.v $(CHECKS_DIR)/scan/cells.v $(MACRO_MODELS),$(CHECKS_DIR)/scan/chains.f) \
		> $(CHECKS_DIR)/scan/sim.log 2>&1; \
		status=$$?; grep '^scan shift:' $(CHECKS_DIR)/scan/sim.log; \
		case "$$status:$$(grep -E '^scan shift: (PASS|FAIL),' $(CHECKS_DIR)/scan/sim.log | tail -n 1)" in \
			"0:scan shift: PASS"*) ;; \
			[1-9]*:"scan shift: FAIL"*) exit 1 ;; \
			*) echo "scan shift: FAIL, simulator exit $$status, log in $(CHECKS_DIR)/scan/sim.log"; exit 1 ;; \
		esac

reset-state:
	@mkdir -p $(CHECKS_DIR)/reset
	@test -f $(RESET_NETLIST) || { echo "reset state: FAIL, no netlist $(RESET_NETLIST)"; exit 1; }
	@echo "reset state: netlist $(RESET_NETLIST)$(if $(RESET_EDIT), edited by $(RESET_EDIT))"
	@$(if $(RESET_EDIT),sed -f $(RESET_EDIT) $(RESET_NETLIST),cat $(RESET_NETLIST)) > $(CHECKS_DIR)/reset/gateway_ldpc.v
	@python3 checks/cell_models.py --netlist $(CHECKS_DIR)/reset/gateway_ldpc.v --liberty $(CHECK_LIBERTY) \
		--skip $(MACRO_MASTERS) --out $(CHECKS_DIR)/reset/cells.v > /dev/null \
		|| { echo "reset state: FAIL, no cell models"; exit 1; }
	@$(call run_simulation,$(CHECK_THREADS),reset_state_tb,checks/reset_state_tb.sv $(CHECKS_DIR)/reset/gateway_ldpc.v $(CHECKS_DIR)/reset/cells.v $(MACRO_MODELS) +vectors=$(RESET_VECTORS)) \
		> $(CHECKS_DIR)/reset/sim.log 2>&1; \
		status=$$?; grep '^reset state:' $(CHECKS_DIR)/reset/sim.log; \
		case "$$status:$$(grep -E '^reset state: (PASS|FAIL),' $(CHECKS_DIR)/reset/sim.log | tail -n 1)" in \
			"0:reset state: PASS"*) ;; \
			[1-9]*:"reset state: FAIL"*) exit 1 ;; \
			*) echo "reset state: FAIL, simulator exit $$status, log in $(CHECKS_DIR)/reset/sim.log"; exit 1 ;; \
		esac

vt-mix:
	@mkdir -p $(CHECKS_DIR)
	@LAYOUT_DEF=$(LAYOUT_DEF) $(call run_check_script,checks/vt_mix.tcl) > $(CHECKS_DIR)/vt_mix.log 2>&1; \
		status=$$?; grep '^vt mix:' $(CHECKS_DIR)/vt_mix.log || tail -5 $(CHECKS_DIR)/vt_mix.log; exit $$status

register-fanout:
	@mkdir -p $(CHECKS_DIR)
	@LAYOUT_DEF=$(LAYOUT_DEF) $(call run_check_script,checks/register_fanout.tcl) > $(CHECKS_DIR)/register_fanout.log 2>&1; \
		status=$$?; grep '^register fanout:' $(CHECKS_DIR)/register_fanout.log || tail -5 $(CHECKS_DIR)/register_fanout.log; exit $$status

clock-tree:
	@mkdir -p $(CHECKS_DIR)
	@CLOCK_DB=$(CLOCK_DB) CLOCK_SDC=$(CLOCK_SDC) CLOCK_TREE_REQUIRED=$(CLOCK_TREE_REQUIRED) \
		CLOCK_SKEW_LIMIT_PS=$(CLOCK_SKEW_LIMIT_PS) CLOCK_LATENCY_LIMIT_PS=$(CLOCK_LATENCY_LIMIT_PS) \
		$(call run_check_script,checks/clock_tree.tcl) > $(CHECKS_DIR)/clock_tree.log 2>&1; \
		status=$$?; grep '^clock tree:' $(CHECKS_DIR)/clock_tree.log || tail -5 $(CHECKS_DIR)/clock_tree.log; exit $$status

layer-latency:
	@mkdir -p $(CORE_DIR)
	@if [ -n "$(BENCH_LOG)" ]; then \
		python3 checks/layer_latency.py $(BENCH_LOG); \
		exit $$?; \
	fi; \
	if [ -n "$(CORE_EDIT)" ]; then \
		rm -rf $(CORE_RTL) && cp -r rtl $(CORE_RTL) && sed -i -f $(CORE_EDIT) $(CORE_RTL)/*.v \
			|| { echo "layer latency: FAIL, cannot apply $(CORE_EDIT)"; exit 1; }; \
		echo "layer latency: RTL edited by $(CORE_EDIT)"; \
	fi; \
	sed 's#^rtl/#$(CORE_RTL)/#' rtl/files.f > $(CORE_DIR)/files.f; \
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(CORE_DIR)/runs.txt \
		|| { echo "layer latency: FAIL, no bench runs in design.json"; exit 1; }; \
	logs=""; run=0; \
	while read -r plusargs; do \
		run=$$((run + 1)); log=$(CORE_DIR)/run$$run.log; logs="$$logs $$log"; \
		$(call run_simulation,$(CHECK_THREADS),gateway_ldpc_core_tb,$(CORE_FILES) $$plusargs +period_ns=$(CHECK_PERIOD_NS)) < /dev/null > $$log 2>&1 \
			|| echo "simulator exit $$? on $$plusargs" >> $$log; \
	done < $(CORE_DIR)/runs.txt; \
	python3 checks/layer_latency.py $$logs

floorplan-targets:
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/check_layout.py --floorplan $(FLOORPLAN_DEF) --placed $(LAYOUT_DEF) --flow flow \
		> $(CHECKS_DIR)/floorplan_targets.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL) ' $(CHECKS_DIR)/floorplan_targets.log; \
		passed=$$(grep -c '^PASS ' $(CHECKS_DIR)/floorplan_targets.log); failed=$$(grep -c '^FAIL ' $(CHECKS_DIR)/floorplan_targets.log); \
		if [ $$status -eq 0 ] && [ $$failed -eq 0 ] && [ $$passed -gt 0 ]; then \
			echo "floorplan targets: PASS, $$passed items of scripts/check_layout.py on $(LAYOUT_DEF)"; \
		else \
			grep -q '^layout check:' $(CHECKS_DIR)/floorplan_targets.log || tail -n 5 $(CHECKS_DIR)/floorplan_targets.log; \
			echo "floorplan targets: FAIL, $$failed of $$((passed + failed)) items of scripts/check_layout.py, exit $$status, on $(LAYOUT_DEF)"; exit 1; \
		fi
