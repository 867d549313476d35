--- a/checks/checks.mk
+++ b/checks/checks.mk
@@ -46,7 +46,7 @@
 CORE_FILES = -I$(CORE_RTL) -f $(CORE_DIR)/files.f tb/cells/ICGx2_ASAP7_75t_L.v $(MACRO_MODELS) \
 	tb/gateway_ldpc_tb.sv tb/core/gateway_ldpc_core_tb.sv
 
-OWN_CHECKS = scan-shift reset-state vt-mix register-fanout clock-tree layer-latency floorplan-targets
+OWN_CHECKS = scan-shift scan-capture reset-state vt-mix register-fanout clock-tree layer-latency floorplan-targets
 
 .PHONY: own-checks targets $(OWN_CHECKS)
 
@@ -148,3 +148,5 @@
 			grep -q '^layout check:' $(CHECKS_DIR)/floorplan_targets.log || tail -n 5 $(CHECKS_DIR)/floorplan_targets.log; \
 			echo "floorplan targets: FAIL, $$failed of $$((passed + failed)) items of scripts/check_layout.py, exit $$status, on $(LAYOUT_DEF)"; exit 1; \
 		fi
+
+include checks/capture.mk
--- a/checks/README.rst
+++ b/checks/README.rst
@@ -2,7 +2,8 @@
 ==========
 
 These checks cover what sign-off does not measure. They shift a pattern through
-every scan chain of the layout's netlist, reset the synthesized netlist from an
+every scan chain of the layout's netlist, capture functional values into every
+scan flop and compare them with the RTL, reset the synthesized netlist from an
 unknown state in the four-state simulator, and hold the layout to the targets
 of the specification for threshold mix, register fanout, clock tree, layer
 latency and floorplan. Each check is a make target (``checks/checks.mk``) whose
@@ -24,6 +25,9 @@
 =================  ====================================================  ===================================================
 scan-shift         ``build/final/gateway_ldpc.v``, or else a netlist     every bit reaches ``scan_out`` after its chain's
                    written from the latest database (``SCAN_DB``)        length, in all 16 chains
+scan-capture       ``CAPTURE_NETLIST``, the final netlist                every scan flop unloads the value that the RTL
+                                                                         gives from the same state, and every clock gate
+                                                                         is open at one capture edge and closed at another
 reset-state        ``build/synth/gateway_ldpc.v``                        no control output is unknown after reset, and
                                                                          ``in_ready`` rises within 8 cycles
 vt-mix             ``LAYOUT_DEF``: the final DEF, or else the placed     SLVT is at most 32% of the cells
@@ -60,6 +64,54 @@
 entered that many cycles before. Registers start unknown, so a flop that does
 not shift shows as a wrong bit.
 
+Scan capture
+------------
+
+The capture test (``checks/capture.mk``) loads a random state into every scan
+flop, lowers ``scan_en`` for two or three functional edges and unloads the
+chains while the next pattern loads. ``checks/scan_capture.py`` traces the
+chains in order, so it knows which scan input bit lands in which flop and with
+what polarity, and maps each flop to its RTL register by its instance name
+(``\u_slip.llr_pipe[571]$_DFF_P_`` holds ``u_slip.llr_pipe[571]``). A
+placement clone (``..._clone2``) gets the same value as its original.
+
+The reference is the RTL in the simulator (``checks/scan_capture_reference_tb.sv``),
+with the clock gate of ``tb/cells`` and the macros' own models. For each pattern
+it is reset, the same state is deposited into its registers, and it is clocked
+the same number of edges with the same port inputs. The shift reads and writes
+the SRAMs, so both benches deposit the same words and read data into every
+macro at the moment ``scan_en`` falls. The port inputs are random, ``rst_n``
+included, which is low at about one capture edge in ten.
+
+A few RTL registers have no flop in the netlist. Synthesis dropped 16 read-data
+bits of the slip belief memory and 4 select copies that nothing reads. It also
+dropped the lowest bit of ``d02`` and ``d13`` in the marginalizers' difference
+copies (16 bits), because they are only compared as ``2a <= d``, where that bit
+cannot change the result. None of these has a reset, and an unknown lowest bit
+still makes the RTL compare unknown. The reference therefore deposits the
+pattern's state once before its reset as well, so that these registers hold
+known values when the capture starts. Without that, the first pattern had 152
+unknown reference bits in ``plus_state`` and ``minus_state``.
+
+Inputs change 1.0 ns after a rising edge, as from a tester register on the
+shift clock (``CAPTURE_INPUT_DELAY_NS``), and ``scan_out`` is strobed 0.2 ns
+before the next edge. Each gate's output is sampled in the high phase of every
+capture edge. The test fails on any mismatch, on an X in the netlist where the
+reference is known, on more than ``CAPTURE_UNKNOWN_LIMIT`` (100) unknown
+reference bits, if any scan flop is never compared, or if any clock gate is
+never open or never closed. There are 16 patterns (``CAPTURE_PATTERNS``) from
+seed 1 (``CAPTURE_SEED``), and the run takes about 30 s.
+
+``make scan-capture-timed`` runs the same test with the routed delays. The
+router's timer writes an SDF of the routed database at one corner
+(``CAPTURE_CORNER``, SS by default, with ``CAPTURE_DB`` and ``CAPTURE_SPEF``),
+and the cells are the kit's RVT Verilog models with their timing checks,
+renamed at run time to the LVT and SLVT cells of the netlist. The test pins,
+``scan_en`` included, then change at each edge of the shift budget after the
+mean clock arrival at the scan flops (``CAPTURE_BUDGET_NS``, 0 and 1.6 ns), for
+two patterns each. A timing violation turns its flop unknown, and the run
+fails on any violation as well as on any mismatch. It takes about ten minutes.
+
 Reset state
 -----------
 
@@ -115,6 +167,11 @@
 =================  ===========================================================================  ============================================================
 scan-shift         ``make scan-shift SCAN_EDIT=tests/cases/checks/scan_enable_cut.sed``         chain 3 lost 858 of 1,686 bits, the first at ``scan_out[3]``
                                                                                                 after 1,672 shifts
+scan-capture       ``make scan-capture``                                                        72 mismatches at 49 flops, ``read_address_q[0]`` of delay
+                   ``CAPTURE_EDIT=tests/cases/checks/scan_enable_tied.sed``                     line 0 and the read data behind it
+timed capture      ``make scan-capture-timed CAPTURE_BUDGET_NS=0``                              3 hold violations at ``u_slip.llr_pipe[571]``, 3 ps
+                   on release 1.0: ``CAPTURE_DB``, ``CAPTURE_NETLIST``                          short, and 2 mismatches, at SS
+                   and ``CAPTURE_SPEF`` of ``build/final``
 reset-state        ``make reset-state RESET_EDIT=tests/cases/checks/reset_pin_cut.sed``         ``in_ready`` and ``out_valid`` unknown during reset, and
                                                                                                 ``in_ready`` not 1 within 8 edges
 vt-mix             ``make vt-mix LAYOUT_DEF=tests/cases/checks/targets_bad.def``                94.29% SLVT (33 of 35 cells)
@@ -141,7 +198,10 @@
 Not checked
 -----------
 
-- Capture. The scan check shifts only, with ``scan_en`` held at 1.
+- Capture timing beyond the timed run. The timed capture runs two patterns at
+  each budget edge and only at the corner it is given. Its cell models are the
+  RVT cells', and the simulator relaxes some negative timing-check limits that
+  share a delayed net, so sign-off's timing stays the measure of the margins.
 - Reset in mid-traffic and random start states. The testbench and sign-off's
   gate simulation cover those.
 - Skew after routing. The clock tree is judged on the clock-tree database with
--- /dev/null
+++ b/checks/capture.mk
@@ -0,0 +1,108 @@
+# Scan capture against the RTL
+
+# The final netlist. CAPTURE_EDIT names a sed script that is applied to a copy,
+# and CAPTURE_SOURCE the folder that holds the test's scripts and benches.
+CAPTURE_NETLIST ?= $(BUILD_DIR)/final/gateway_ldpc.v
+CAPTURE_EDIT ?=
+CAPTURE_SOURCE ?= checks
+CAPTURE_DIR = $(CHECKS_DIR)/capture
+CAPTURE_PATTERNS ?= 16
+CAPTURE_SEED ?= 1
+CAPTURE_INPUT_DELAY_NS ?= 1.0
+CAPTURE_UNKNOWN_LIMIT ?= 100
+CAPTURE_TIMEOUT_S ?= 900
+
+CAPTURE_NETLIST_FILES = $(CAPTURE_SOURCE)/scan_capture_tb.sv $(CAPTURE_DIR)/gateway_ldpc.v $(CAPTURE_DIR)/cells.v \
+	$(MACRO_MODELS) -I$(CAPTURE_DIR) +work=$(abspath $(CAPTURE_DIR)) +input_delay_ns=$(CAPTURE_INPUT_DELAY_NS)
+CAPTURE_REFERENCE_FILES = $(CAPTURE_SOURCE)/scan_capture_reference_tb.sv -Irtl -f rtl/files.f tb/cells/ICGx2_ASAP7_75t_L.v \
+	$(MACRO_MODELS) -I$(CAPTURE_DIR) +work=$(abspath $(CAPTURE_DIR)) +input_delay_ns=$(CAPTURE_INPUT_DELAY_NS)
+
+.PHONY: scan-capture
+
+scan-capture:
+	@rm -rf $(CAPTURE_DIR) && mkdir -p $(CAPTURE_DIR)
+	@test -f $(CAPTURE_NETLIST) || { echo "scan capture: FAIL, no netlist $(CAPTURE_NETLIST)"; exit 1; }
+	@echo "scan capture: netlist $(CAPTURE_NETLIST)$(if $(CAPTURE_EDIT), edited by $(CAPTURE_EDIT))"
+	@$(if $(CAPTURE_EDIT),sed -f $(CAPTURE_EDIT),cat) $(CAPTURE_NETLIST) > $(CAPTURE_DIR)/gateway_ldpc.v \
+		|| { echo "scan capture: FAIL, cannot copy the netlist"; exit 1; }
+	@python3 $(CAPTURE_SOURCE)/scan_capture.py prepare --netlist $(CAPTURE_DIR)/gateway_ldpc.v --work $(CAPTURE_DIR) \
+		--patterns $(CAPTURE_PATTERNS) --seed $(CAPTURE_SEED) || { echo "scan capture: FAIL, no patterns for this netlist"; exit 1; }
+	@python3 checks/cell_models.py --netlist $(CAPTURE_DIR)/gateway_ldpc.v --liberty $(CHECK_LIBERTY) \
+		--skip $(MACRO_MASTERS) --out $(CAPTURE_DIR)/cells.v > /dev/null \
+		|| { echo "scan capture: FAIL, no cell models"; exit 1; }
+	@timeout $(CAPTURE_TIMEOUT_S) $(call run_simulation,$(CHECK_THREADS),scan_capture_tb,$(CAPTURE_NETLIST_FILES)) \
+		< /dev/null > $(CAPTURE_DIR)/netlist.log 2>&1; \
+		status=$$?; grep -q '^scan capture: netlist run done' $(CAPTURE_DIR)/netlist.log && [ $$status -eq 0 ] \
+		|| { tail -n 5 $(CAPTURE_DIR)/netlist.log; echo "scan capture: FAIL, netlist simulation exit $$status, log in $(CAPTURE_DIR)/netlist.log"; exit 1; }
+	@timeout $(CAPTURE_TIMEOUT_S) $(call run_simulation,$(CHECK_THREADS),scan_capture_reference_tb,$(CAPTURE_REFERENCE_FILES)) \
+		< /dev/null > $(CAPTURE_DIR)/reference.log 2>&1; \
+		status=$$?; grep -q '^scan capture: reference run done' $(CAPTURE_DIR)/reference.log && [ $$status -eq 0 ] \
+		|| { tail -n 5 $(CAPTURE_DIR)/reference.log; echo "scan capture: FAIL, RTL simulation exit $$status, log in $(CAPTURE_DIR)/reference.log"; exit 1; }
+	@python3 $(CAPTURE_SOURCE)/scan_capture.py judge --work $(CAPTURE_DIR) --unknown-limit $(CAPTURE_UNKNOWN_LIMIT) \
+		> $(CAPTURE_DIR)/judge.log 2>&1; \
+		status=$$?; cat $(CAPTURE_DIR)/judge.log; \
+		case "$$status:$$(grep -E '^scan capture: (PASS|FAIL),' $(CAPTURE_DIR)/judge.log | tail -n 1)" in \
+			"0:scan capture: PASS"*) ;; \
+			[1-9]*:"scan capture: FAIL"*) exit 1 ;; \
+			*) echo "scan capture: FAIL, judgement exit $$status, log in $(CAPTURE_DIR)/judge.log"; exit 1 ;; \
+		esac
+
+# Capture with the routed delays
+# The router's timer writes an SDF of the routed database at one corner, and a
+# run-time copy of the kit's RVT cell models, renamed to the thresholds in use,
+# carries its delays and timing checks. The test pins then change at each edge
+# of the shift budget after the mean clock arrival at the scan flops, and a
+# timing violation turns a flop unknown, which the comparison fails.
+CAPTURE_DB ?= $(BUILD_DIR)/final/gateway_ldpc.odb
+CAPTURE_CORNER ?= SS
+CAPTURE_SPEF ?= $(BUILD_DIR)/views/gateway_ldpc_$(shell echo $(CAPTURE_CORNER) | tr A-Z a-z).spef
+CAPTURE_BUDGET_NS ?= 0 1.6
+CAPTURE_TIMED_PATTERNS ?= 2
+CAPTURE_TIMED_DIR = $(CHECKS_DIR)/capture_timed_$(CAPTURE_CORNER)
+KIT_VERILOG = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
+MACRO_MODULES = $(subst $(space),$(comma),$(MACRO_MASTERS))
+space := $(subst ,, )
+comma := ,
+
+include tools/timed_sim.mk
+
+.PHONY: scan-capture-timed
+
+scan-capture-timed:
+	@rm -rf $(CAPTURE_TIMED_DIR) && mkdir -p $(CAPTURE_TIMED_DIR)
+	@for file in $(CAPTURE_NETLIST) $(CAPTURE_DB) $(CAPTURE_SPEF); do \
+		test -f $$file || { echo "scan capture timed: FAIL, no $$file"; exit 1; }; \
+	done
+	@CAPTURE_CORNER=$(CAPTURE_CORNER) CAPTURE_DB=$(CAPTURE_DB) CAPTURE_SPEF=$(CAPTURE_SPEF) \
+		CAPTURE_SDF=$(CAPTURE_TIMED_DIR)/routed.sdf CAPTURE_ARRIVAL=$(CAPTURE_TIMED_DIR)/clock_arrival_ns.txt \
+		$(call run_check_script,$(CAPTURE_SOURCE)/capture_sdf.tcl) > $(CAPTURE_TIMED_DIR)/sdf.log 2>&1 \
+		|| { tail -n 5 $(CAPTURE_TIMED_DIR)/sdf.log; echo "scan capture timed: FAIL, no SDF"; exit 1; }
+	@grep '^capture timing:' $(CAPTURE_TIMED_DIR)/sdf.log
+	@for vt in L SL; do \
+		sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e 's,timescale 1ns/10ps,timescale 1ns/1ps,' $(KIT_VERILOG)/asap7sc7p5t_*_RVT_*.v; \
+	done > $(CAPTURE_TIMED_DIR)/kit_cells.v
+	@failed=0; for budget in $(CAPTURE_BUDGET_NS); do \
+		delay=$$(python3 -c "print(round($$(cat $(CAPTURE_TIMED_DIR)/clock_arrival_ns.txt) + $$budget, 4))"); \
+		work=$(abspath $(CAPTURE_TIMED_DIR))/budget_$$budget; mkdir -p $$work; \
+		python3 $(CAPTURE_SOURCE)/scan_capture.py prepare --netlist $(CAPTURE_NETLIST) --work $$work \
+			--patterns $(CAPTURE_TIMED_PATTERNS) --seed $(CAPTURE_SEED) > $$work/prepare.log 2>&1 || { echo "scan capture timed: FAIL, no patterns"; exit 1; }; \
+		timeout $(CAPTURE_TIMEOUT_S) $(call run_timed_simulation,$(CHECK_THREADS),scan_capture_tb,$(CAPTURE_SOURCE)/scan_capture_tb.sv \
+			$(CAPTURE_NETLIST) $(CAPTURE_TIMED_DIR)/kit_cells.v $(MACRO_MODELS) -I$$work +work=$$work +input_delay_ns=$$delay,$(CAPTURE_TIMED_DIR)/routed.sdf,scan_capture_tb.dut,$(MACRO_MODULES),$$work/timing_checks.txt) \
+			< /dev/null > $$work/netlist.log 2>&1; status=$$?; \
+		grep -q '^scan capture: netlist run done' $$work/netlist.log && [ $$status -eq 0 ] \
+			|| { tail -n 5 $$work/netlist.log; echo "scan capture timed: FAIL, netlist simulation exit $$status at $$budget ns"; failed=1; continue; }; \
+		timeout $(CAPTURE_TIMEOUT_S) $(call run_simulation,$(CHECK_THREADS),scan_capture_reference_tb,$(CAPTURE_SOURCE)/scan_capture_reference_tb.sv \
+			-Irtl -f rtl/files.f tb/cells/ICGx2_ASAP7_75t_L.v $(MACRO_MODELS) -I$$work +work=$$work +input_delay_ns=$$delay) \
+			< /dev/null > $$work/reference.log 2>&1; status=$$?; \
+		grep -q '^scan capture: reference run done' $$work/reference.log && [ $$status -eq 0 ] \
+			|| { tail -n 5 $$work/reference.log; echo "scan capture timed: FAIL, RTL simulation exit $$status at $$budget ns"; failed=1; continue; }; \
+		python3 $(CAPTURE_SOURCE)/scan_capture.py judge --work $$work --unknown-limit $(CAPTURE_UNKNOWN_LIMIT) > $$work/judge.log 2>&1; status=$$?; \
+		test -f $$work/timing_checks.txt || { echo "scan capture timed: FAIL, no timing check report at $$budget ns"; failed=1; continue; }; \
+		violations=$$(( $$(wc -l < $$work/timing_checks.txt) - 1 )); \
+		verdict=$$(grep -E '^scan capture: (PASS|FAIL),' $$work/judge.log | tail -n 1); \
+		echo "scan capture timed: $(CAPTURE_CORNER), pins $$budget ns after the clock ($$delay ns after the port edge), $$violations timing violations, $${verdict#scan capture: }"; \
+		[ $$violations -eq 0 ] || { head -n 4 $$work/timing_checks.txt; failed=1; }; \
+		case "$$status:$$verdict" in "0:scan capture: PASS"*) ;; *) failed=1 ;; esac; \
+	done; \
+	if [ $$failed -eq 0 ]; then echo "scan capture timed: PASS, $(CAPTURE_CORNER) at $(CAPTURE_BUDGET_NS) ns"; \
+	else echo "scan capture timed: FAIL, $(CAPTURE_CORNER) at $(CAPTURE_BUDGET_NS) ns"; exit 1; fi
--- /dev/null
+++ b/checks/capture_sdf.tcl
@@ -0,0 +1,44 @@
+# SDF of the routed database at one corner, and the mean clock arrival at its scan flops
+
+source flow/views.tcl
+
+set corner $::env(CAPTURE_CORNER)
+read_physical_views
+foreach file [corner_libraries $corner] {
+    read_liberty $file
+}
+read_db $::env(CAPTURE_DB)
+read_spef $::env(CAPTURE_SPEF)
+create_clock -name clk -period 4000 [get_ports clk]
+set_propagated_clock [all_clocks]
+set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
+set_load 10 [all_outputs]
+set_input_delay 0 -clock clk [all_inputs -no_clocks]
+
+# Clock at the scan flops
+set total 0.0
+set count 0
+foreach pin [all_registers -clock_pins] {
+    if {![string match SDF* [get_property [get_property $pin instance] ref_name]]} continue
+    set total [expr {$total + [get_property $pin arrival_max_rise]}]
+    incr count
+}
+if {$count == 0} {
+    error "no scan flop has a clock"
+}
+set mean [expr {$total / $count}]
+
+# scan_en at the scan-enable pins
+set early {}
+set late {}
+foreach pin [get_pins -hierarchical */SE] {
+    lappend early [get_property $pin arrival_min_fall] [get_property $pin arrival_min_rise]
+    lappend late [get_property $pin arrival_max_fall] [get_property $pin arrival_max_rise]
+}
+puts [format "capture timing: %s, clock at %d scan flops %.1f ps on average, scan_en at %d enable pins %.1f to %.1f ps after the port" \
+    $corner $count $mean [expr {[llength $early] / 2}] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
+set handle [open $::env(CAPTURE_ARRIVAL) w]
+puts $handle [format %.4f [expr {$mean / 1000.0}]]
+close $handle
+
+write_sdf -divider . -digits 4 $::env(CAPTURE_SDF)
--- /dev/null
+++ b/checks/scan_capture.py
@@ -0,0 +1,437 @@
+#!/usr/bin/env python3
+"""Prepares the scan capture test of a gate netlist against the RTL and judges its result."""
+
+import argparse
+import os
+import random
+import re
+import sys
+
+STATEMENT = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\)\s*;", re.M | re.S)
+CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
+KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
+SCAN_FLOP = re.compile(r"^SDF")
+PLAIN_STORAGE = re.compile(r"^(DFF|DHL|DLL|ICG)")
+REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
+INVERTER = re.compile(r"^(INV|CKINV)")
+CLOCK_GATE = re.compile(r"^ICG")
+CLONE = re.compile(r"_clone\d+$")
+CELL_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
+REGISTER_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_]*(\[\d+\])*(\.[A-Za-z_][A-Za-z0-9_]*(\[\d+\])*)*$")
+CHAINS = 16
+
+# Memory macros: master, words, word width and the names of their storage and read data
+MACROS = {
+    "fakeregfile_64x64": (64, 64, "memory", "rdata_out"),
+    "fakeregfile_128x64": (128, 64, "memory", "rdata_out"),
+    "fakeram7_64x256": (64, 256, "memory", "rd_out"),
+}
+
+# Port inputs of one capture edge, packed from the top bit down
+PORTS = [("rst_n", 1), ("in_valid", 1), ("in_type", 2), ("in_data", 256), ("out_ready", 1)]
+PORT_BITS = sum(width for _, width in PORTS)
+
+
+class Problem(Exception):
+    pass
+
+
+def fail(message):
+    raise Problem(message)
+
+
+def read_netlist(path):
+    with open(path) as handle:
+        text = handle.read()
+    instances = {}
+    for match in STATEMENT.finditer(text):
+        master, name, body = match.groups()
+        if master in KEYWORDS:
+            continue
+        instances[name.strip()] = (master, {pin: net.strip() for pin, net in CONNECTION.findall(body)})
+    return instances
+
+
+def loads_of(instances, wanted):
+    """Net to (instance, pin) for the input pins that wanted(master, pin) accepts."""
+    loads = {}
+    for name, (master, pins) in instances.items():
+        for pin, net in pins.items():
+            if wanted(master, pin):
+                loads.setdefault(net, []).append((name, pin))
+    return loads
+
+
+def trace_chains(instances):
+    """Each chain as (tail, [(flop, parity from scan_in to its state)], parity from scan_in to scan_out)."""
+    loads = loads_of(instances, lambda master, pin: (SCAN_FLOP.match(master) and pin == "SI")
+                     or (REPEATER.match(master) and pin == "A"))
+
+    def next_stop(net, head, count):
+        stops, todo, seen = [], [(net, 0)], set()
+        while todo:
+            current, inversions = todo.pop()
+            if current in seen:
+                continue
+            seen.add(current)
+            port = re.match(r"^scan_out\[(\d+)\]$", current)
+            if port:
+                stops.append(("port", int(port.group(1)), inversions))
+            for name, pin in loads.get(current, []):
+                master, pins = instances[name]
+                if pin == "SI":
+                    stops.append(("flop", name, inversions))
+                elif pins.get("Y"):
+                    todo.append((pins["Y"], inversions + (1 if INVERTER.match(master) else 0)))
+        if len(stops) != 1:
+            fail("scan_in[%d] reaches %d scan inputs or outputs after %d flops" % (head, len(stops), count))
+        return stops[0]
+
+    chains, on_chain = [], set()
+    for head in range(CHAINS):
+        net, parity, flops = "scan_in[%d]" % head, 0, []
+        while True:
+            kind, target, inversions = next_stop(net, head, len(flops))
+            parity ^= inversions & 1
+            if kind == "port":
+                chains.append((target, flops, parity))
+                break
+            if target in on_chain:
+                fail("scan_in[%d] meets %s a second time" % (head, target))
+            on_chain.add(target)
+            flops.append((target, parity))
+            parity ^= 1
+            net = instances[target][1].get("QN")
+            if not net:
+                fail("scan_in[%d] stops at %s, whose QN is open" % (head, target))
+    off_chain = [name for name, (master, _) in instances.items() if SCAN_FLOP.match(master) and name not in on_chain]
+    if off_chain:
+        fail("%d scan flops are off the chains, the first %s" % (len(off_chain), off_chain[0]))
+    plain = [name for name, (master, _) in instances.items() if PLAIN_STORAGE.match(master) and not CLOCK_GATE.match(master)]
+    if plain:
+        fail("%d registers without scan, the first %s" % (len(plain), plain[0]))
+    return chains
+
+
+def register_of(flop):
+    """RTL register bit of a scan flop, from its instance name."""
+    name = flop.lstrip("\\")
+    while CLONE.search(name):
+        name = CLONE.sub("", name)
+    name = CELL_SUFFIX.sub("", name)
+    if not REGISTER_NAME.match(name):
+        fail("flop %s does not name an RTL register" % flop)
+    return name
+
+
+def clock_gates(instances):
+    """Each clock gate's instance with the scan flops that its output clocks, through repeaters."""
+    loads = loads_of(instances, lambda master, pin: (SCAN_FLOP.match(master) and pin == "CLK")
+                     or (REPEATER.match(master) and pin == "A"))
+    gates = {}
+    for name, (master, pins) in sorted(instances.items()):
+        if not CLOCK_GATE.match(master):
+            continue
+        if not name.endswith("u_clock_gate"):
+            fail("clock gate %s is not a wrapper's u_clock_gate" % name)
+        flops, todo, seen = [], [pins.get("GCLK")], set()
+        while todo:
+            net = todo.pop()
+            if net is None or net in seen:
+                continue
+            seen.add(net)
+            for load, pin in loads.get(net, []):
+                if pin == "CLK":
+                    flops.append(load)
+                else:
+                    todo.append(instances[load][1].get("Y"))
+        gates[name.lstrip("\\")] = flops
+    if not gates:
+        fail("the netlist has no clock gate")
+    return gates
+
+
+def escaped(name):
+    return "\\%s " % name
+
+
+def write_lines(path, lines):
+    with open(path, "w") as handle:
+        handle.write("\n".join(lines) + "\n")
+
+
+def prepare(args):
+    instances = read_netlist(args.netlist)
+    chains = trace_chains(instances)
+    macros = sorted((name.lstrip("\\"), master) for name, (master, _) in instances.items() if master in MACROS)
+    if not macros:
+        fail("the netlist has no memory macro")
+    gates = clock_gates(instances)
+
+    # Registers and their flops
+    flop_register = {}
+    for _, flops, _ in chains:
+        for flop, _ in flops:
+            flop_register[flop] = register_of(flop)
+    registers = sorted(set(flop_register.values()))
+    index = {register: position for position, register in enumerate(registers)}
+    longest = max(len(flops) for _, flops, _ in chains)
+    words = (len(registers) + 31) // 32
+
+    os.makedirs(args.work, exist_ok=True)
+
+    # Chain map for the judgement: chain, position, parity from the flop's state to scan_out, flop, register
+    chain_map = []
+    for head, (_, flops, parity) in enumerate(chains):
+        for position, (flop, into) in enumerate(flops):
+            chain_map.append("%d %d %d %s %s" % (head, position, into ^ parity, flop, flop_register[flop]))
+    write_lines(os.path.join(args.work, "chain_map.txt"), chain_map)
+    write_lines(os.path.join(args.work, "registers.txt"), registers)
+    write_lines(os.path.join(args.work, "gates.txt"), ["%s %d" % (gate, len(flops)) for gate, flops in gates.items()])
+
+    # Patterns
+    patterns = []
+    for number in range(args.patterns):
+        seed = args.seed + number
+        generator = random.Random(seed)
+        state = [generator.getrandbits(1) for _ in registers]
+        edges = args.edges + number % 2
+        ports = []
+        for _ in range(edges):
+            value = 0
+            for port, width in PORTS:
+                bits = generator.getrandbits(width)
+                if port == "rst_n":
+                    bits = 0 if generator.random() < args.reset_share else 1
+                value = (value << width) | bits
+            ports.append(value)
+        folder = os.path.join(args.work, "pattern%d" % number)
+        os.makedirs(folder, exist_ok=True)
+
+        # Shift stream: the flop at a position holds the bit that entered longest - 1 - position shifts
+        # before the last, inverted by its parity from scan_in.
+        stream = [0] * longest
+        for head, (_, flops, _) in enumerate(chains):
+            for position, (flop, into) in enumerate(flops):
+                bit = state[index[flop_register[flop]]] ^ into
+                stream[longest - 1 - position] |= bit << head
+        write_lines(os.path.join(folder, "scan_in.hex"), ["%04x" % value for value in stream])
+        write_lines(os.path.join(folder, "ports.hex"), ["%066x" % value for value in ports])
+        write_lines(os.path.join(folder, "state.hex"),
+                    ["%08x" % sum(state[word * 32 + bit] << bit for bit in range(32) if word * 32 + bit < len(state))
+                     for word in range(words)])
+        for number_macro, (macro, master) in enumerate(macros):
+            depth, width, _, _ = MACROS[master]
+            image = [generator.getrandbits(width) for _ in range(depth + 1)]
+            write_lines(os.path.join(folder, "macro%d.hex" % number_macro), ["%x" % word for word in image])
+        patterns.append((seed, edges))
+    write_lines(os.path.join(args.work, "patterns.txt"), ["%d %d %d" % (number, seed, edges)
+                                                           for number, (seed, edges) in enumerate(patterns)])
+
+    # Netlist bench: chain lengths, gate probes, memory deposits
+    lines = ["localparam integer PATTERNS = %d;" % len(patterns),
+             "localparam integer LONGEST = %d;" % longest,
+             "localparam integer GATES = %d;" % len(gates),
+             "localparam integer MAX_EDGES = %d;" % max(edges for _, edges in patterns),
+             "localparam integer PORT_BITS = %d;" % PORT_BITS,
+             "integer chain_length [0:%d] = '{%s};" % (CHAINS - 1, ", ".join(str(len(f)) for _, f, _ in chains)),
+             "integer chain_tail [0:%d] = '{%s};" % (CHAINS - 1, ", ".join(str(t) for t, _, _ in chains)),
+             "integer pattern_edges [0:%d] = '{%s};" % (len(patterns) - 1, ", ".join(str(e) for _, e in patterns)),
+             "wire [GATES-1:0] gate_clock = {%s};" % ", ".join("dut.%s.GCLK" % escaped(gate) for gate in reversed(list(gates))),
+             ""]
+    lines += macro_task("dut", macros, escaped)
+    write_lines(os.path.join(args.work, "capture_netlist.svh"), lines)
+
+    # Reference bench: register deposits and samples
+    lines = ["localparam integer PATTERNS = %d;" % len(patterns),
+             "localparam integer REGISTERS = %d;" % len(registers),
+             "localparam integer STATE_WORDS = %d;" % words,
+             "localparam integer MAX_EDGES = %d;" % max(edges for _, edges in patterns),
+             "localparam integer PORT_BITS = %d;" % PORT_BITS,
+             "integer pattern_edges [0:%d] = '{%s};" % (len(patterns) - 1, ", ".join(str(e) for _, e in patterns)),
+             "reg [31:0] state [0:STATE_WORDS-1];",
+             "reg [0:REGISTERS-1] result;",
+             "",
+             "task automatic deposit_registers;"]
+    lines += ["    reference.%s = state[%d][%d];" % (register, position // 32, position % 32)
+              for position, register in enumerate(registers)]
+    lines += ["endtask", "", "task automatic sample_registers;"]
+    lines += ["    result[%d] = reference.%s;" % (position, register) for position, register in enumerate(registers)]
+    lines += ["endtask", ""]
+    lines += macro_task("reference", macros, lambda name: name)
+    write_lines(os.path.join(args.work, "capture_reference.svh"), lines)
+
+    print("scan capture: %d chains of %d to %d flops, %d scan flops for %d RTL register bits, %d clock gates, "
+          "%d memory macros, %d patterns" % (len(chains), min(len(f) for _, f, _ in chains), longest,
+                                             len(flop_register), len(registers), len(gates), len(macros), len(patterns)))
+    return 0
+
+
+def macro_task(top, macros, spell):
+    """Task that loads every macro's words and read data from a pattern's images."""
+    lines = ["task automatic deposit_macros(input string folder);"]
+    for master in sorted(MACROS):
+        depth, width, _, _ = MACROS[master]
+        lines.append("    reg [%d:0] image_%s [0:%d];" % (width - 1, master, depth))
+    for number, (macro, master) in enumerate(macros):
+        depth, width, storage, read_data = MACROS[master]
+        path = "%s.%s" % (top, spell(macro))
+        lines += ["    $readmemh({folder, \"/macro%d.hex\"}, image_%s);" % (number, master),
+                  "    for (int word = 0; word < %d; word++) %s.%s[word] = image_%s[word];" % (depth, path, storage, master),
+                  "    %s.%s = image_%s[%d];" % (path, read_data, master, depth)]
+    lines.append("endtask")
+    return lines
+
+
+def read_result(path, width):
+    """Pattern number to its line of bits, from lines of 'number bits'."""
+    results = {}
+    with open(path) as handle:
+        for line in handle:
+            words = line.split()
+            if len(words) != 2 or not words[0].isdigit():
+                fail("unparsed line in %s: %s" % (path, line.strip()[:80]))
+            if len(words[1]) != width:
+                fail("line of %d bits in %s where %d were expected" % (len(words[1]), path, width))
+            results[int(words[0])] = words[1]
+    return results
+
+
+def judge(args):
+    work = args.work
+    for name in ("chain_map.txt", "registers.txt", "gates.txt", "patterns.txt", args.unload, args.reference, args.gate_log):
+        if not os.path.exists(os.path.join(work, name)):
+            fail("no %s in %s" % (name, work))
+    with open(os.path.join(work, "registers.txt")) as handle:
+        registers = handle.read().split()
+    index = {register: position for position, register in enumerate(registers)}
+    chain_map = []
+    with open(os.path.join(work, "chain_map.txt")) as handle:
+        for line in handle:
+            head, position, parity, flop, register = line.split()
+            chain_map.append((int(head), int(position), int(parity), flop, index[register]))
+    lengths = [0] * CHAINS
+    for head, position, _, _, _ in chain_map:
+        lengths[head] = max(lengths[head], position + 1)
+    with open(os.path.join(work, "patterns.txt")) as handle:
+        patterns = [tuple(int(word) for word in line.split()) for line in handle if line.strip()]
+    gates = []
+    with open(os.path.join(work, "gates.txt")) as handle:
+        for line in handle:
+            gate, flops = line.split()
+            gates.append((gate, int(flops)))
+
+    longest = max(lengths)
+    unloads = {}
+    with open(os.path.join(work, args.unload)) as handle:
+        for line in handle:
+            words = line.split()
+            if len(words) != 3 or not words[0].isdigit() or not words[1].isdigit() or len(words[2]) != longest:
+                fail("unparsed line in %s: %s" % (args.unload, line.strip()[:80]))
+            unloads[(int(words[0]), int(words[1]))] = words[2]
+    references = read_result(os.path.join(work, args.reference), len(registers))
+
+    # Gates open at each capture edge, from the netlist bench
+    opened = {}
+    with open(os.path.join(work, args.gate_log)) as handle:
+        for line in handle:
+            words = line.split()
+            if len(words) != 3 or not words[0].isdigit() or not words[1].isdigit() or len(words[2]) != len(gates):
+                fail("unparsed line in %s: %s" % (args.gate_log, line.strip()[:80]))
+            opened[(int(words[0]), int(words[1]))] = words[2]
+
+    mismatches, unknown, netlist_unknown, compared = [], 0, 0, set()
+    edges_total = 0
+    for number, _, edges in patterns:
+        edges_total += edges
+        if number not in references:
+            fail("no reference for pattern %d" % number)
+        reference = references[number]
+        for head, position, parity, flop, register in chain_map:
+            key = (number, head)
+            if key not in unloads:
+                fail("no unload of chain %d in pattern %d" % (head, number))
+            # Bit k of an unload left scan_out before its kth shift edge
+            seen = unloads[key][lengths[head] - 1 - position]
+            expected = reference[register]
+            if expected not in "01":
+                unknown += 1
+                continue
+            if seen not in "01":
+                netlist_unknown += 1
+                mismatches.append((number, flop, "x", expected))
+                continue
+            value = int(seen) ^ parity
+            if value != int(expected):
+                mismatches.append((number, flop, str(value), expected))
+            else:
+                compared.add(flop)
+
+    # Clock gates
+    print("scan capture: %-72s %6s %5s %6s" % ("clock gate", "flops", "open", "closed"))
+    reached = 0
+    for position, (gate, flops) in enumerate(gates):
+        states = []
+        for number, _, edges in patterns:
+            for edge in range(edges):
+                if (number, edge) not in opened:
+                    fail("no gate state at capture edge %d of pattern %d" % (edge, number))
+                states.append(opened[(number, edge)][len(gates) - 1 - position])
+        if any(state not in "01" for state in states):
+            fail("clock gate %s unknown at a capture edge" % gate)
+        open_count = states.count("1")
+        if 0 < open_count < len(states):
+            reached += 1
+        print("scan capture: %-72s %6d %5d %6d" % (gate, flops, open_count, len(states) - open_count))
+
+    for number, flop, value, expected in mismatches[:args.show]:
+        print("scan capture: pattern %d, %s unloaded %s, reference %s" % (number, flop, value, expected))
+    flop_count = len(chain_map)
+    summary = "%d patterns with %d capture edges, %d of %d scan flops compared, %d mismatches at %d flops " \
+              "(%d unknown in the netlist), %d unchecked Xs in the reference, %d of %d clock gates both open and closed" % (
+                  len(patterns), edges_total, len(compared), flop_count, len(mismatches),
+                  len({flop for _, flop, _, _ in mismatches}), netlist_unknown, unknown, reached, len(gates))
+    problems = []
+    if mismatches:
+        problems.append("mismatches")
+    if len(compared) != flop_count:
+        problems.append("flops never compared")
+    if reached != len(gates):
+        problems.append("clock gates not both open and closed")
+    if unknown > args.unknown_limit:
+        problems.append("more than %d unchecked Xs" % args.unknown_limit)
+    if problems:
+        print("scan capture: FAIL, %s (%s)" % (summary, ", ".join(problems)))
+        return 1
+    print("scan capture: PASS, %s" % summary)
+    return 0
+
+
+def main():
+    parser = argparse.ArgumentParser()
+    commands = parser.add_subparsers(dest="command", required=True)
+    setup = commands.add_parser("prepare", help="trace the netlist and write the patterns and bench headers")
+    setup.add_argument("--netlist", required=True)
+    setup.add_argument("--work", required=True)
+    setup.add_argument("--patterns", type=int, default=16)
+    setup.add_argument("--seed", type=int, default=1, help="seed of the first pattern, the others count up from it")
+    setup.add_argument("--edges", type=int, default=2, help="capture edges of even patterns, odd ones get one more")
+    setup.add_argument("--reset-share", type=float, default=0.1, help="share of capture edges with rst_n low")
+    verdict = commands.add_parser("judge", help="compare the unloaded flops with the reference")
+    verdict.add_argument("--work", required=True)
+    verdict.add_argument("--unload", default="unload.txt")
+    verdict.add_argument("--reference", default="reference.txt")
+    verdict.add_argument("--gate-log", default="gates_open.txt")
+    verdict.add_argument("--unknown-limit", type=int, default=100)
+    verdict.add_argument("--show", type=int, default=10)
+    args = parser.parse_args()
+    try:
+        return prepare(args) if args.command == "prepare" else judge(args)
+    except Problem as problem:
+        # The make target prints the verdict of a failed preparation.
+        print("scan capture: %s%s" % ("" if args.command == "prepare" else "FAIL, ", problem))
+        return 1
+
+
+if __name__ == "__main__":
+    sys.exit(main())
--- /dev/null
+++ b/checks/scan_capture_tb.sv
@@ -0,0 +1,156 @@
+// Scan capture of a gateway_ldpc netlist: load every chain, capture, unload
+`timescale 1ns/1ps
+
+module scan_capture_tb;
+
+    localparam integer CHAINS = 16;
+    localparam real PERIOD_NS = 4.0;
+
+    reg clk = 1'b0;
+    reg rst_n = 1'b1;
+    reg scan_en = 1'b1;
+    reg [15:0] scan_in = 16'd0;
+    reg in_valid = 1'b0;
+    reg [1:0] in_type = 2'd0;
+    reg [255:0] in_data = 256'd0;
+    reg out_ready = 1'b0;
+    wire [15:0] scan_out;
+    wire in_ready;
+    wire out_valid;
+    wire [1:0] out_type;
+    wire out_last;
+    wire [63:0] out_data;
+
+    gateway_ldpc dut (
+        .clk(clk),
+        .rst_n(rst_n),
+        .in_valid(in_valid),
+        .in_ready(in_ready),
+        .in_type(in_type),
+        .in_data(in_data),
+        .out_valid(out_valid),
+        .out_ready(out_ready),
+        .out_type(out_type),
+        .out_last(out_last),
+        .out_data(out_data),
+        .scan_en(scan_en),
+        .scan_in(scan_in),
+        .scan_out(scan_out)
+    );
+
+    `include "capture_netlist.svh"
+
+    always #(PERIOD_NS / 2.0) clk = ~clk;
+
+    string work;
+    real input_delay;
+    integer unload_file;
+    integer gate_file;
+    reg [15:0] stream [0:LONGEST-1];
+    reg [PORT_BITS-1:0] ports [0:MAX_EDGES-1];
+    reg [0:LONGEST-1] unload [0:CHAINS-1];
+    integer pattern;
+    integer shift;
+    integer chain;
+    integer edge_number;
+
+    // Inputs change input_delay after an edge, as from a tester register on the
+    // shift clock, and scan_out is strobed just before the next edge.
+    task automatic apply_ports(input reg [PORT_BITS-1:0] value);
+        {rst_n, in_valid, in_type, in_data, out_ready} = value;
+    endtask
+
+    // Gate states, sampled in the high phase of each capture edge
+    integer capture_pattern = -1;
+    integer capture_edge = -1;
+    always @(posedge clk) begin
+        if (capture_edge >= 0) begin
+            automatic integer sampled_pattern = capture_pattern;
+            automatic integer sampled_edge = capture_edge;
+            #(PERIOD_NS / 4.0);
+            $fwrite(gate_file, "%0d %0d %b\n", sampled_pattern, sampled_edge, gate_clock);
+        end
+    end
+
+    initial begin
+        if (!$value$plusargs("work=%s", work)) begin
+            $display("scan capture: FAIL, no +work folder");
+            $error("no work folder");
+            $finish;
+        end
+        if (!$value$plusargs("input_delay_ns=%f", input_delay)) begin
+            input_delay = 1.0;
+        end
+        unload_file = $fopen({work, "/unload.txt"}, "w");
+        gate_file = $fopen({work, "/gates_open.txt"}, "w");
+        if (unload_file == 0 || gate_file == 0) begin
+            $display("scan capture: FAIL, cannot write into %s", work);
+            $error("no output files");
+            $finish;
+        end
+
+        @(posedge clk);
+        for (pattern = 0; pattern <= PATTERNS; pattern = pattern + 1) begin
+            if (pattern < PATTERNS) begin
+                $readmemh($sformatf("%s/pattern%0d/scan_in.hex", work, pattern), stream);
+                $readmemh($sformatf("%s/pattern%0d/ports.hex", work, pattern), ports);
+            end else begin
+                for (shift = 0; shift < LONGEST; shift = shift + 1) begin
+                    stream[shift] = 16'd0;
+                end
+            end
+
+            // Load this pattern while the last one unloads
+            for (shift = 0; shift < LONGEST; shift = shift + 1) begin
+                #(input_delay);
+                if (shift == 0) begin
+                    scan_en = 1'b1;
+                    capture_edge = -1;
+                    apply_ports({1'b1, {(PORT_BITS - 1){1'b0}}});
+                end
+                scan_in = stream[shift];
+                #(PERIOD_NS - input_delay - 0.2);
+                for (chain = 0; chain < CHAINS; chain = chain + 1) begin
+                    unload[chain][shift] = scan_out[chain_tail[chain]];
+                end
+                @(posedge clk);
+            end
+            if (pattern > 0) begin
+                for (chain = 0; chain < CHAINS; chain = chain + 1) begin
+                    $fwrite(unload_file, "%0d %0d %b\n", pattern - 1, chain, unload[chain]);
+                end
+            end
+            if (pattern == PATTERNS) begin
+                break;
+            end
+
+            // Capture
+            // The shift has read and written the macros, so every macro gets the
+            // pattern's words and read data in the cycle in which scan_en falls. They
+            // go in at the falling clock edge, so that with delays the macros' last
+            // shift access has ended by then.
+            for (edge_number = 0; edge_number < pattern_edges[pattern]; edge_number = edge_number + 1) begin
+                #(input_delay);
+                if (edge_number == 0) begin
+                    scan_en = 1'b0;
+                end
+                apply_ports(ports[edge_number]);
+                capture_pattern = pattern;
+                capture_edge = edge_number;
+                if (edge_number == 0) begin
+                    if (input_delay < PERIOD_NS / 2.0) begin
+                        #(PERIOD_NS / 2.0 - input_delay);
+                    end
+                    deposit_macros($sformatf("%s/pattern%0d", work, pattern));
+                end
+                @(posedge clk);
+            end
+        end
+
+        $fclose(unload_file);
+        $fclose(gate_file);
+        $display("scan capture: netlist run done, %0d patterns", PATTERNS);
+        $finish;
+    end
+
+endmodule
--- /dev/null
+++ b/checks/scan_capture_reference_tb.sv
@@ -0,0 +1,108 @@
+// Reference for the scan capture test: the RTL from each pattern's state
+`timescale 1ns/1ps
+
+module scan_capture_reference_tb;
+
+    localparam real PERIOD_NS = 4.0;
+    localparam integer RESET_EDGES = 8;
+
+    reg clk = 1'b0;
+    reg rst_n = 1'b0;
+    reg scan_en = 1'b1;
+    reg in_valid = 1'b0;
+    reg [1:0] in_type = 2'd0;
+    reg [255:0] in_data = 256'd0;
+    reg out_ready = 1'b0;
+    wire [15:0] scan_out;
+    wire in_ready;
+    wire out_valid;
+    wire [1:0] out_type;
+    wire out_last;
+    wire [63:0] out_data;
+
+    gateway_ldpc reference (
+        .clk(clk),
+        .rst_n(rst_n),
+        .in_valid(in_valid),
+        .in_ready(in_ready),
+        .in_type(in_type),
+        .in_data(in_data),
+        .out_valid(out_valid),
+        .out_ready(out_ready),
+        .out_type(out_type),
+        .out_last(out_last),
+        .out_data(out_data),
+        .scan_en(scan_en),
+        .scan_in(16'd0),
+        .scan_out(scan_out)
+    );
+
+    `include "capture_reference.svh"
+
+    always #(PERIOD_NS / 2.0) clk = ~clk;
+
+    string work;
+    real input_delay;
+    integer result_file;
+    reg [PORT_BITS-1:0] ports [0:MAX_EDGES-1];
+    integer pattern;
+    integer edge_number;
+
+    task automatic apply_ports(input reg [PORT_BITS-1:0] value);
+        {rst_n, in_valid, in_type, in_data, out_ready} = value;
+    endtask
+
+    initial begin
+        if (!$value$plusargs("work=%s", work)) begin
+            $display("scan capture: FAIL, no +work folder");
+            $error("no work folder");
+            $finish;
+        end
+        if (!$value$plusargs("input_delay_ns=%f", input_delay)) begin
+            input_delay = 1.0;
+        end
+        result_file = $fopen({work, "/reference.txt"}, "w");
+        if (result_file == 0) begin
+            $display("scan capture: FAIL, cannot write into %s", work);
+            $error("no output file");
+            $finish;
+        end
+
+        @(posedge clk);
+        for (pattern = 0; pattern < PATTERNS; pattern = pattern + 1) begin
+            $readmemh($sformatf("%s/pattern%0d/state.hex", work, pattern), state);
+            $readmemh($sformatf("%s/pattern%0d/ports.hex", work, pattern), ports);
+
+            // Reset with the clock gates held open, as in the shift
+            // The state also goes in before the reset, so that the few registers that
+            // synthesis dropped, which have no reset, hold known values at the capture.
+            // Their readers do not depend on them, but an X still spreads in the RTL.
+            #(input_delay);
+            scan_en = 1'b1;
+            apply_ports({PORT_BITS{1'b0}});
+            deposit_registers();
+            deposit_macros($sformatf("%s/pattern%0d", work, pattern));
+            repeat (RESET_EDGES) @(posedge clk);
+
+            // Same state and memories as the netlist when scan_en falls
+            for (edge_number = 0; edge_number < pattern_edges[pattern]; edge_number = edge_number + 1) begin
+                #(input_delay);
+                if (edge_number == 0) begin
+                    scan_en = 1'b0;
+                    deposit_registers();
+                    deposit_macros($sformatf("%s/pattern%0d", work, pattern));
+                end
+                apply_ports(ports[edge_number]);
+                @(posedge clk);
+            end
+            #(input_delay);
+            sample_registers();
+            $fwrite(result_file, "%0d %b\n", pattern, result);
+        end
+
+        $fclose(result_file);
+        $display("scan capture: reference run done, %0d patterns", PATTERNS);
+        $finish;
+    end
+
+endmodule
