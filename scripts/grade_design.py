#!/usr/bin/env python3
"""Write a variant's design file: design.json with the variant's clock period.

Sign-off hands the design file's period to the bench and the gate simulations,
so a variant's configuration names a copy with its own period, and with the
RTL of the variant's copy of the project where it has one. The copy is
generated here from design.json, so the two can't drift.
"""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--rtl-root", help="folder of the variant's copy, which the RTL files and include folders are taken from")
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
    if args.rtl_root:
        root = args.rtl_root.rstrip("/")
        design["files"] = [f"{root}/{path}" for path in design["files"]]
        design["inc"] = [f"{root}/{path}" for path in design.get("inc", [])]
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
