#!/bin/bash
# Equivalence of a layout netlist with the RTL, in functional mode
# usage: tools/equiv.sh NETLIST WORK_FOLDER FILE_LIST BUDGET_SECONDS LIBERTY...
set -euo pipefail

netlist=$(readlink -f "$1")
work=$2
file_list=$(readlink -f "$3")
budget=$4
shift 4
libraries=()
for library in "$@"; do
    libraries+=("$(readlink -f "$library")")
done

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs one level below.
mkdir -p "$work"
work=$(readlink -f "$work")
rm -rf "$work/inputs" "$work/report.json" "$work/equiv.log"
mkdir -p "$work/inputs"

# Reference from the RTL
# scan_out is tied low in the RTL and driven by the chains in the layout, so
# both sides lose the port, and scan_en is held at 0.
lib_args=()
for library in "${libraries[@]}"; do
    lib_args+=(--lib "$library")
done
gatesyn ref --top gateway_ldpc "${lib_args[@]}" --remove-port scan_out \
    --findings "$work/inputs/reference.findings" -o "$work/inputs/reference.v" \
    -I "$(dirname "$file_list")" -f "$file_list" > "$work/reference.log" 2>&1 \
    || { tail -20 "$work/reference.log"; exit 1; }

# Netlist without the scan outputs
python3 - "$netlist" "$work/inputs/netlist.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
head, body = text.split(");", 1)
head = re.sub(r",\s*scan_out\b", "", head)
head = re.sub(r"\bscan_out\s*,\s*", "", head)
body, count = re.subn(r"\boutput\s+(\[\d+:\d+\]\s+)?scan_out\s*;", r"wire \1scan_out;", body, count=1)
if count != 1:
    sys.exit("equiv: no scan_out port in " + sys.argv[1])
open(sys.argv[2], "w").write(head + ");" + body)
EOF

# Job
quoted=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: 'gateway_ldpc'
verilog_design2_top: 'gateway_ldpc'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
report_json: 'report.json'
log_file: 'equiv.log'
threads: ${THREADS:-8}
budget_wall_s: $budget
EOF

cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
tail -5 eqcheck.out
case $status in
    0) echo "equivalence: PASS, $netlist equals the RTL" ;;
    1) echo "equivalence: FAIL, not equivalent (report in $work/report.json)" ;;
    2) echo "equivalence: FAIL, no answer within the budget of $budget s" ;;
    *) echo "equivalence: FAIL, exit $status" ;;
esac
exit $status
