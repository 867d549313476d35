#!/usr/bin/env python3
"""Write a speed grade's design file: design.json with the grade's clock period.

Sign-off hands the design file's period to the bench and the gate simulations,
so a grade's configuration names a copy with its own period. The copy is
generated here from design.json, so the two can't drift.
"""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    with open(args.design) as handle:
        design = json.load(handle)
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == "clk"]
    if len(clocks) != 1:
        print(f"grade design: {args.design} has no single clock on clk", file=sys.stderr)
        return 1
    clocks[0]["period_ns"] = args.period_ns
    clocks[0]["target_ns"] = args.period_ns
    text = json.dumps(design, indent=2) + "\n"
    try:
        with open(args.out) as handle:
            if handle.read() == text:
                return 0
    except OSError:
        pass
    with open(args.out, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
