#!/usr/bin/env python3
"""Traces the scan chains of a gate netlist from scan_in to scan_out and writes their lengths and polarities."""

import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}
SCAN_FLOP = re.compile(r"^SDF")
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CHAINS = 16


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    instances = {}
    for match in STATEMENT.finditer(text):
        master, name, body = match.groups()
        if master in KEYWORDS:
            continue
        instances[name.strip()] = (master, {pin: net.strip() for pin, net in CONNECTION.findall(body)})
    return instances


def trace(instances):
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if (SCAN_FLOP.match(master) and pin == "SI") or (REPEATER.match(master) and pin == "A"):
                loads.setdefault(net, []).append((name, pin))

    def next_stops(net):
        """Scan inputs and scan_out ports behind a net, through repeaters, with the inversions on the way."""
        stops, todo, seen = [], [(net, 0)], set()
        while todo:
            current, inversions = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            port = re.match(r"^scan_out\[(\d+)\]$", current)
            if port:
                stops.append(("port", int(port.group(1)), inversions))
            for name, pin in loads.get(current, []):
                master, pins = instances[name]
                if pin == "SI":
                    stops.append(("flop", name, inversions))
                elif pins.get("Y"):
                    todo.append((pins["Y"], inversions + (1 if INVERTER.match(master) else 0)))
        return stops

    chains, problems, on_chain = [], [], set()
    for head in range(CHAINS):
        net, length, inversions, tail = "scan_in[%d]" % head, 0, 0, None
        while True:
            stops = next_stops(net)
            if len(stops) != 1:
                problems.append("scan_in[%d] reaches %d scan inputs or outputs after %d flops" % (head, len(stops), length))
                break
            kind, target, inverted = stops[0]
            inversions += inverted
            if kind == "port":
                tail = target
                break
            if target in on_chain:
                problems.append("scan_in[%d] meets %s a second time" % (head, target))
                break
            on_chain.add(target)
            length += 1
            inversions += 1
            net = instances[target][1].get("QN")
            if not net:
                problems.append("scan_in[%d] stops at %s, whose QN is open" % (head, target))
                break
        chains.append((head, tail, length, inversions % 2))
    flops = [name for name, (master, _) in instances.items() if SCAN_FLOP.match(master)]
    plain = [name for name, (master, _) in instances.items() if re.match(r"^DFF|^DHL|^DLL", master)]
    return chains, problems, len(flops) - len(on_chain), plain


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--plusargs", required=True, help="file of the simulator arguments that describe the chains")
    args = parser.parse_args()

    chains, problems, off_chain, plain = trace(read_netlist(args.netlist))
    lengths = [length for _, _, length, _ in chains]
    print("scan chains: %d chains of %d to %d flops in the netlist, %d flops off the chains, %d flops without scan" %
          (len(chains), min(lengths), max(lengths), off_chain, len(plain)))
    for problem in problems + ["%s has no scan input" % name for name in plain[:5]]:
        print("scan chains: %s" % problem)
    if problems or off_chain or plain:
        return 1

    with open(args.plusargs, "w") as handle:
        for head, tail, length, inverted in chains:
            handle.write("+tail_%d=%d +length_%d=%d +invert_%d=%d\n" % (head, tail, head, length, head, inverted))
    return 0


if __name__ == "__main__":
    sys.exit(main())
