#!/usr/bin/env python3
"""Holds the largest layer latency that a bench log reports to its limit of 40 cycles at 64 lanes."""

import re
import sys

LIMIT_AT_64_LANES = 40


def main():
    if len(sys.argv) != 2:
        print("usage: layer_latency.py BENCH_LOG", file=sys.stderr)
        return 2
    path = sys.argv[1]
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        print("layer latency: FAIL, %s" % error)
        return 1

    figures = dict(re.findall(r"^FIGURE (\w+) (-?\d+)\s*$", text, re.M))
    lines = [line for line in text.splitlines() if line.strip()]
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if "layer_latency_cycles" not in figures or "lanes" not in figures:
        print("layer latency: FAIL, no FIGURE layer_latency_cycles and lanes lines in %s" % path)
        return 1
    if verdicts != ["BENCH PASS"]:
        print("layer latency: FAIL, the run in %s did not pass (%s)" % (path, "; ".join(verdicts[:3]) or "no verdict"))
        return 1

    latency = int(figures["layer_latency_cycles"])
    lanes = int(figures["lanes"])
    if lanes not in (32, 64):
        print("layer latency: FAIL, %d lanes in %s, where only 32 and 64 are built" % (lanes, path))
        return 1
    limit = LIMIT_AT_64_LANES * 64 // lanes
    detail = "%d cycles at %d lanes, limit %d, from %s" % (latency, lanes, limit, path)
    if not 0 < latency <= limit:
        print("layer latency: FAIL, %s" % detail)
        return 1
    print("layer latency: PASS, %s" % detail)
    return 0


if __name__ == "__main__":
    sys.exit(main())
