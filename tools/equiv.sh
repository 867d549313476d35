#!/bin/bash
# Equivalence of a layout netlist with the RTL in functional mode, through the synthesized netlist
# usage: tools/equiv.sh NETLIST SYNTH_NETLIST WORK_FOLDER FILE_LIST BUDGET_SECONDS LIBERTY...
set -euo pipefail

netlist=$(readlink -f "$1")
synth_netlist=$(readlink -f "$2")
work=$3
file_list=$(readlink -f "$4")
budget=$5
shift 5
libraries=()
for library in "$@"; do
    libraries+=("$(readlink -f "$library")")
done

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs one level below.
mkdir -p "$work"
work=$(readlink -f "$work")
rm -rf "$work/inputs" "$work"/*.json "$work"/*.log "$work"/*.out "$work"/*.yaml
mkdir -p "$work/inputs/pairs"

# Reference from the RTL
# scan_out is tied low in the RTL and driven by the chains in the layout, so
# every design loses the port, and scan_en is held at 0.
lib_args=()
for library in "${libraries[@]}"; do
    lib_args+=(--lib "$library")
done
gatesyn ref --top gateway_ldpc "${lib_args[@]}" --remove-port scan_out \
    --findings "$work/inputs/reference.findings" -o "$work/inputs/reference.v" \
    -I "$(dirname "$file_list")" -f "$file_list" > "$work/reference.log" 2>&1 \
    || { tail -20 "$work/reference.log"; exit 1; }

# Netlists without the scan outputs, and register pairs by name
# A copy made by placement is named after its original with a _cloneN
# suffix, so every layout register must find its namesake in synthesis.
python3 - "$netlist" "$synth_netlist" "$work/inputs" "${libraries[@]}" <<'EOF'
import gzip
import re
import sys

layout_path, synth_path, inputs = sys.argv[1:4]

flop_cells = set()
for path in sys.argv[4:]:
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    parts = re.split(r'\bcell\s*\(\s*"?([\w.]+)"?\s*\)', text)
    for name, body in zip(parts[1::2], parts[2::2]):
        if re.search(r"\bff\s*\(", body):
            flop_cells.add(name)

def without_scan_out(text, path):
    head, body = text.split(");", 1)
    head = re.sub(r",\s*scan_out\b", "", head)
    head = re.sub(r"\bscan_out\s*,\s*", "", head)
    body, count = re.subn(r"\boutput\s+(\[\d+:\d+\]\s+)?scan_out\s*;", r"wire \1scan_out;", body, count=1)
    if count != 1:
        sys.exit("equiv: no scan_out port in " + path)
    return head + ");" + body

def registers(text):
    found = []
    for master, name in re.findall(r"^\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\(", text, re.M):
        if master in flop_cells:
            found.append(name[1:] if name.startswith("\\") else name)
    return found

layout = open(layout_path).read()
synth = open(synth_path).read()
open(inputs + "/layout.v", "w").write(without_scan_out(layout, layout_path))
open(inputs + "/synth.v", "w").write(without_scan_out(synth, synth_path))

synth_registers = set(registers(synth))
lines = []
copies = 0
for index, name in enumerate(registers(layout)):
    original = name if name in synth_registers else re.sub(r"_clone\d+$", "", name)
    if original not in synth_registers:
        sys.exit("equiv: layout register " + name + " has no namesake in the synthesized netlist")
    copies += original != name
    lines.append(f"word layout{index} = A:@q:{name}")
    lines.append(f"word synth{index} = B:@q:{original}")
    lines.append(f"map layout{index} = synth{index}")
open(inputs + "/pairs/hints.lec", "w").write("\n".join(lines) + "\n")
print(f"equiv: {len(lines) // 3} layout registers paired, {copies} of them copies, {len(synth_registers)} in synthesis")
EOF

# Jobs
quoted=$(printf "'%s', " "${libraries[@]}")
cat > "$work/rtl_synth.yaml" <<EOF
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/synth.v', 'inputs/reference.v.boxes']
verilog_design1_top: 'gateway_ldpc'
verilog_design2_top: 'gateway_ldpc'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
report_json: 'rtl_synth.json'
log_file: 'rtl_synth.log'
threads: ${THREADS:-8}
budget_wall_s: $budget
EOF

# The layout netlist is the golden, because a register copy can power up
# unlike its original, and those behind the slip clock gate stay so until the
# gate opens. eqcheck proves the pairs rather than taking them on trust.
cat > "$work/layout_synth.yaml" <<EOF
input_paths: ['inputs/layout.v', 'inputs/synth.v']
verilog_design1_top: 'gateway_ldpc'
verilog_design2_top: 'gateway_ldpc'
liberty_files: [${quoted%, }]
mode: replace
clock: ['clk']
constants: {scan_en: 0}
hints: ['inputs/pairs']
report_json: 'layout_synth.json'
log_file: 'layout_synth.log'
threads: ${THREADS:-8}
budget_wall_s: $budget
EOF

cd "$work"
result=0
for job in rtl_synth layout_synth; do
    status=0
    eqcheck --config $job.yaml > $job.out 2>&1 || status=$?
    grep -h 'Verdict' $job.out | tail -1 || true
    case $status in
        0) echo "equivalence: $job PASS" ;;
        1) echo "equivalence: $job FAIL, not equivalent (report in $work/$job.json)" ;;
        2) echo "equivalence: $job FAIL, no answer (exit 2; budget $budget s)" ;;
        *) echo "equivalence: $job FAIL, exit $status" ;;
    esac
    if [ $result -eq 0 ]; then
        result=$status
    fi
done

if [ $result -eq 0 ]; then
    echo "equivalence: PASS, $netlist equals the RTL through $synth_netlist"
else
    echo "equivalence: FAIL, exit $result"
fi
exit $result
