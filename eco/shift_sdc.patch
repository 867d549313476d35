--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -5,11 +5,6 @@
 set_clock_uncertainty -setup 25 [get_clocks clk]
 set_clock_uncertainty -hold 8 [get_clocks clk]
 
-# Shift on
-# scan_en is held high while the chains shift, so every flop loads its scan
-# input and the clock gates pass the clock through their test enables.
-set_case_analysis 1 [get_ports scan_en]
-
 # On-chip variation
 set_timing_derate -early 0.95
 set_timing_derate -late 1.05
@@ -25,7 +20,10 @@
 source /opt/signoff/sdc.tcl
 set outside [at_mean_arrival clk]
 
-# Every input, scan_in included
+# Every input, scan_in and scan_en included
+# The tester drives scan_en from a register on the shift clock, so it is timed
+# like the other test pins. Both of its edges are checked at every scan flop
+# and at the clock gates' test enables.
 set shift_inputs [all_inputs -no_clocks]
 set_input_delay {*}$outside -max 1600 $shift_inputs
 set_input_delay {*}$outside -min 0 $shift_inputs
