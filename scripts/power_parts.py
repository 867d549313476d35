#!/usr/bin/env python3
"""Power of a routed netlist by part, from sign-off's power folder.

Reads power/instances.tsv and the activity that sign-off annotated, and the
final netlist for the clock domains of the registers. Prints the power of the
SRAM macros by group with the duty of each port's enable, of the registers by
unit and clock gate with their mean output toggles a cycle, of the clock tree
and of the rest of the logic, in mW.
"""
import argparse
import collections
import re
import sys

MACRO_GROUPS = [
    ("posterior", r"^g_posterior\[\d+\]\.u_posterior\.u_macro$"),
    ("delay line", r"^g_delay_line\[\d+\]\.u_delay_line\.u_macro$"),
    ("edge signs", r"^u_check_state_[01]\.u_macro$"),
    ("check state", r"^u_check_state_2\.u_macro$"),
    ("slip beliefs", r"^u_slip\.u_slip_belief\.u_macro$"),
    ("channel LLRs", r"^u_llr_banks\.u_llr_bank_\d\.u_macro$"),
]
ENABLE_PINS = {"ren_in": "read", "wen_in": "write", "ce_in": "access"}
REGISTER = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|CKBUF|INV|HB)")


def read_instances(path):
    rows = []
    with open(path) as handle:
        next(handle)
        for line in handle:
            name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            rows.append((name, cell, float(total) * 1e3))
    return rows


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                activity[name] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_netlist(path):
    """Instance -> (cell, {pin: net}) for the cells that the clock domains need."""
    text = open(path).read()
    cells = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\?[^\s()]+(?:\s*\[\d+\])?)\s*\)")
    for match in statement.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        if not (REGISTER.match(cell) or GATE.match(cell) or BUFFER.match(cell)):
            continue
        pins = {pin: net.replace("\\", "").replace(" ", "") for pin, net in connection.findall(body)}
        cells[name.lstrip("\\")] = (cell, pins)
    return cells


def clock_domains(cells):
    """Register instance -> the clock gate above it, or 'free tree'."""
    driver = {}
    for name, (cell, pins) in cells.items():
        for pin in ("Y", "GCLK"):
            if pin in pins:
                driver[pins[pin]] = name
    domains = {}
    for name, (cell, pins) in cells.items():
        if not REGISTER.match(cell) or "CLK" not in pins:
            continue
        net = pins["CLK"]
        domain = "free tree"
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                break
            source_cell, source_pins = cells[source]
            if GATE.match(source_cell):
                domain = source
                break
            net = source_pins.get("A")
            if net is None:
                break
        domains[name] = domain
    return domains


def unit_of(name):
    parts = name.split(".")
    if parts[0] in ("u_slip", "u_lane_array") and len(parts) > 2:
        return ".".join(parts[:2]) if not parts[1].startswith("g_group") else "u_lane_array"
    return parts[0] if len(parts) > 1 else "top"


def gate_label(domain):
    if domain == "free tree":
        return domain
    return re.sub(r"\[\d+\]", "[*]", domain.rsplit(".", 1)[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("power_folder", help="sign-off's output folder of a power run")
    parser.add_argument("--spec-macro-mw", type=float, default=0.0, help="the specification's macro power, added to the total")
    args = parser.parse_args()
    folder = args.power_folder.rstrip("/")
    rows = read_instances(f"{folder}/power/instances.tsv")
    activity = read_activity(f"{folder}/activity/activity.tcl")
    cells = read_netlist(f"{folder}/layout/final.v")
    domains = clock_domains(cells)
    clock = activity.get("clk")
    if not clock:
        print("power parts: no clock activity", file=sys.stderr)
        return 1
    cycles_per_second = clock[0] / 2.0

    # SRAM macros
    print("SRAM macros (Liberty power; port enable duty in the workload)")
    total_macro = 0.0
    grouped = set()
    for group, pattern in MACRO_GROUPS:
        members = [(name, power) for name, cell, power in rows if re.match(pattern, name)]
        if not members:
            print(f"power parts: no macro of group {group}", file=sys.stderr)
            return 1
        duties = collections.defaultdict(list)
        for name, _ in members:
            grouped.add(name)
            for pin, port in ENABLE_PINS.items():
                if f"{name}.{pin}" in activity:
                    duties[port].append(activity[f"{name}.{pin}"][1])
        power = sum(power for _, power in members)
        total_macro += power
        duty_text = ", ".join(f"{port} {100 * min(d):.1f}-{100 * max(d):.1f}%" if max(d) - min(d) > 0.001
                              else f"{port} {100 * d[0]:.1f}%" for port, d in sorted(duties.items()))
        print(f"  {group:14s} {len(members):2d}  {power:7.2f}  {power / len(members):5.2f} each  {duty_text}")
    missing = [name for name, cell, power in rows if cell.startswith("fake") and name not in grouped]
    if missing:
        print(f"power parts: macros in no group: {missing}", file=sys.stderr)
        return 1
    print(f"  {'all':14s} {'':2s}  {total_macro:7.2f}")

    # Registers, clock tree, logic
    registers = collections.defaultdict(lambda: [0, 0.0, 0.0])
    tree = collections.defaultdict(lambda: [0, 0.0])
    logic = collections.defaultdict(lambda: [0, 0.0])
    for name, cell, power in rows:
        if cell.startswith("fake") or power == 0.0:
            continue
        if REGISTER.match(cell):
            key = (unit_of(name), gate_label(domains.get(name, "free tree")))
            entry = registers[key]
            entry[0] += 1
            entry[1] += power
            toggles = activity.get(f"{name}.QN", activity.get(f"{name}.Q", (0.0, 0.0)))[0]
            entry[2] += toggles / cycles_per_second
        elif GATE.match(cell) or name.startswith(("clkbuf_", "clkload", "macro_clock_")):
            kind = "clock gates" if GATE.match(cell) else "clock buffers"
            tree[kind][0] += 1
            tree[kind][1] += power
        else:
            logic[unit_of(name)][0] += 1
            logic[unit_of(name)][1] += power

    print("Registers by unit and clock (mean output toggles a cycle)")
    for (unit, gate), (count, power, toggles) in sorted(registers.items(), key=lambda item: -item[1][1]):
        print(f"  {unit:28s} {gate:40s} {count:6d}  {power:7.2f}  {toggles / count:.3f}")
    register_total = sum(entry[1] for entry in registers.values())
    print(f"  {'all':28s} {'':40s} {sum(e[0] for e in registers.values()):6d}  {register_total:7.2f}")

    print("Clock gates (enable duty in the workload)")
    gates = collections.defaultdict(list)
    for name, cell, power in rows:
        if GATE.match(cell):
            duty = activity.get(f"{name}.ENA", (0.0, float("nan")))[1]
            gates[gate_label(name + ".gate")].append(duty)
    for label, duties in sorted(gates.items()):
        low, high = 100 * min(duties), 100 * max(duties)
        span = f"{low:.1f}%" if high - low < 0.05 else f"{low:.1f} to {high:.1f}%"
        print(f"  {label:60s} {len(duties):3d}  {span}")

    print("Clock tree")
    for kind, (count, power) in sorted(tree.items()):
        print(f"  {kind:28s} {count:6d}  {power:7.2f}")
    tree_total = sum(entry[1] for entry in tree.values())

    print("Other logic by unit")
    for unit, (count, power) in sorted(logic.items(), key=lambda item: -item[1][1])[:12]:
        print(f"  {unit:28s} {count:6d}  {power:7.2f}")
    logic_total = sum(entry[1] for entry in logic.values())
    print(f"  {'all':28s} {sum(e[0] for e in logic.values()):6d}  {logic_total:7.2f}")

    total = total_macro + register_total + tree_total + logic_total + args.spec_macro_mw
    print(f"Total: SRAM {total_macro:.2f} + registers {register_total:.2f} + clock tree {tree_total:.2f} "
          f"+ other logic {logic_total:.2f} + specification's macro power {args.spec_macro_mw:.2f} = {total:.2f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
