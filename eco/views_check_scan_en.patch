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
