# Breakdown of each late path by the layout tool (laypnr's report_failing_paths):
# logic, wire and skew of the worst late path of every endpoint below $below
# ps, into $breakdown_file. Sourced by flow/timing_ends.tcl through
# ENDS_BREAKDOWN.
report_failing_paths -format tsv -bits -slack_max $below -file $breakdown_file
