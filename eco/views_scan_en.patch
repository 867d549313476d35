--- a/Makefile
+++ b/Makefile
@@ -114,13 +114,20 @@
 	@python3 flow/gds.py --def $(B)/final/$(DESIGN).def --out $@ > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }
 
 # Hand-off views, one session a corner
-VIEWS := $(foreach corner,$(VIEW_CORNERS),$(B)/views/$(DESIGN)_$(corner).lib $(B)/views/$(DESIGN)_$(corner).spef) \
+MODE_MODELS := $(foreach corner,$(VIEW_CORNERS),$(B)/views/$(DESIGN)_shift_$(corner).lib)
+VIEWS := $(MODE_MODELS) $(foreach corner,$(VIEW_CORNERS),$(B)/views/$(DESIGN)_$(corner).lib $(B)/views/$(DESIGN)_$(corner).spef) \
 	$(B)/views/$(DESIGN).lef $(B)/views/$(DESIGN).v $(B)/views/$(DESIGN).gds $(foreach mode,$(VIEW_MODES),$(B)/views/$(mode).sdc)
 
 $(B)/views/$(DESIGN)_%.lib: $(B)/stamps/views.inputs
 	@mkdir -p $(B)/views $(LOGS)
 	@echo "views at $*, log in $(LOGS)/views_$*.log"
 	@VIEW_CORNER=$(shell echo $* | tr a-z A-Z) $(call run_layout,flow/write_views.tcl) > $(LOGS)/views_$*.log 2>&1 || { tail -20 $(LOGS)/views_$*.log; exit 1; }
+# Models of the shift mode, in which scan_en has arcs, on the parasitics that
+# the functional view of the same corner wrote. A static pattern, so that the
+# corner rule above never takes these names.
+$(MODE_MODELS): $(B)/views/$(DESIGN)_shift_%.lib: $(B)/views/$(DESIGN)_%.lib
+	@echo "shift-mode view at $*, log in $(LOGS)/views_shift_$*.log"
+	@VIEW_CORNER=$(shell echo $* | tr a-z A-Z) VIEW_MODE=shift $(call run_layout,flow/write_views.tcl) > $(LOGS)/views_shift_$*.log 2>&1 || { tail -20 $(LOGS)/views_shift_$*.log; exit 1; }
 $(B)/views/$(DESIGN)_%.spef $(B)/reports/clock_latency_%.txt: $(B)/views/$(DESIGN)_%.lib
 	@test -f $@
 $(B)/views/$(DESIGN).lef $(B)/views/$(DESIGN).v: $(B)/views/$(DESIGN)_ss.lib
@@ -142,12 +149,12 @@
 SDC_EDIT ?=
 ABSTRACT_LEF ?= $(B)/views/$(DESIGN).lef
 MODEL_CHECK_DIR = $(B)/views_check
-MODEL_CHECK_RUNS = $(foreach corner,$(VIEW_CORNERS),$(corner)-layout-func $(corner)-model-func) ss-layout-shift
+MODEL_CHECK_RUNS = $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(corner)-layout-$(mode) $(corner)-model-$(mode)))
 views-check: $(VIEWS)
 	@rm -rf $(MODEL_CHECK_DIR)
 	@mkdir -p $(MODEL_CHECK_DIR) $(LOGS)
-	@for corner in $(if $(MODEL_EDIT),$(VIEW_CORNERS)); do \
-		python3 $(MODEL_EDIT) < $(B)/views/$(DESIGN)_$$corner.lib > $(MODEL_CHECK_DIR)/$(DESIGN)_$$corner.lib \
+	@for model in $(if $(MODEL_EDIT),$(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner) $(DESIGN)_shift_$(corner))); do \
+		python3 $(MODEL_EDIT) < $(B)/views/$$model.lib > $(MODEL_CHECK_DIR)/$$model.lib \
 			|| { echo "views check: FAIL, $(MODEL_EDIT) wrote no model"; exit 1; }; \
 	done
 	@for mode in $(if $(SDC_EDIT),$(VIEW_MODES)); do \
@@ -157,7 +164,7 @@
 		set -- $$(echo $$run | tr - ' '); \
 		log=$(LOGS)/views_check_$$run.log; \
 		CHECK_CORNER=$$1 CHECK_SIDE=$$2 CHECK_MODE=$$3 CHECK_DIR=$(MODEL_CHECK_DIR) \
-			CHECK_MODEL=$(if $(MODEL_EDIT),$(MODEL_CHECK_DIR),$(B)/views)/$(DESIGN)_$$1.lib \
+			CHECK_MODEL=$(if $(MODEL_EDIT),$(MODEL_CHECK_DIR),$(B)/views)/$(DESIGN)_$$([ $$3 = func ] || echo $$3_)$$1.lib \
 			CHECK_SDC=$(if $(SDC_EDIT),$(MODEL_CHECK_DIR),$(B)/views)/$$3.sdc \
 			$(call run_layout,flow/check_models.tcl) > $$log 2>&1 || failed=1; \
 		grep -q '^models:' $$log && sed -n '/^models:/,$$p' $$log || tail -5 $$log; \
--- a/flow/check_models.tcl
+++ b/flow/check_models.tcl
@@ -21,10 +21,10 @@
     "LLR input" {in_data* in_valid in_type*}
     "ready"     {in_ready out_ready}
     "output"    {out_data* out_valid out_type* out_last}
-    "scan"      {scan_in* scan_out*}
+    "scan"      {scan_en scan_in* scan_out*}
     "reset"     {rst_n}
 }
-set shown {in_data[0] in_data[255] in_valid in_type[1] in_ready out_ready out_data[0] out_data[63] out_valid out_last scan_in[0] scan_in[15] scan_out[0] scan_out[15] rst_n}
+set shown {in_data[0] in_data[255] in_valid in_type[1] in_ready out_ready out_data[0] out_data[63] out_valid out_last scan_en scan_in[0] scan_in[15] scan_out[0] scan_out[15] rst_n}
 
 proc number {value} {
     expr {[string is double -strict $value] && abs($value) < 1e6 ? [format %.3f $value] : "none"}
--- a/flow/write_views.tcl
+++ b/flow/write_views.tcl
@@ -6,6 +6,8 @@
 # clock-to-output at every corner and hides hold at the top.
 set corner $::env(VIEW_CORNER)
 set suffix [string tolower $corner]
+set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
+set library gateway_ldpc_[expr {$mode eq "func" ? "" : "${mode}_"}]$suffix
 set views $build_dir/views
 set reports $build_dir/reports
 file mkdir $views $reports
@@ -18,14 +20,15 @@
 
 # Constraints without the driving cell
 # A timing model counts the clock port's driving cell into every arc, so the
-# model is written from a copy of the functional constraints without it. The
-# top gives its own drivers.
-set handle [open constraints/func.sdc]
+# model is written from a copy of the mode's constraints without it. The top
+# gives its own drivers. The shift mode's model is the one with arcs on
+# scan_en, which the functional mode holds at 0.
+set handle [open constraints/$mode.sdc]
 set constraints [read $handle]
 close $handle
 set drivers [regexp -all -inline -line {^set_driving_cell .*$} $constraints]
 set constraints [regsub -all -line {^set_driving_cell .*$} $constraints ""]
-set model_sdc $reports/views_model.sdc
+set model_sdc $reports/views_model_$mode.sdc
 set handle [open $model_sdc w]
 puts -nonewline $handle $constraints
 close $handle
@@ -37,13 +40,18 @@
 
 # Parasitics
 # The kit has one set of extraction rules, so every corner's SPEF carries the
-# same wires.
-extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
-write_spef $views/gateway_ldpc_$suffix.spef
+# same wires. The functional view writes it, and the shift view reads it.
+if {$mode eq "func"} {
+    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
+    write_spef $views/gateway_ldpc_$suffix.spef
+}
 read_spef $views/gateway_ldpc_$suffix.spef
 
-write_timing_model -library_name gateway_ldpc_$suffix -cell_name gateway_ldpc $views/gateway_ldpc_$suffix.lib
-puts [format "views: %s setup WNS %.1f ps, hold WNS %.1f ps" $corner [worst_slack -max] [worst_slack -min]]
+write_timing_model -library_name $library -cell_name gateway_ldpc $views/$library.lib
+puts [format "views: %s %s setup WNS %.1f ps, hold WNS %.1f ps" $corner $mode [worst_slack -max] [worst_slack -min]]
+if {$mode ne "func"} {
+    exit
+}
 
 # Mean register clock latency, which the hand-off SDC names
 # The driving cells go back first, so that the figure is the one under the
