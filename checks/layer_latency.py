#!/usr/bin/env python3
"""Holds the layer latency of bench and core-bench logs to its limit of 40 cycles at 64 lanes."""

import re
import sys

LIMIT_AT_64_LANES = 40
CORE_LINE = re.compile(r"^core checks: (\d+) codewords measured, largest layer latency (\d+) cycles, "
                       r"(\d+) replies compared, (\d+) delay-line writes\s*$", re.M)


def read_log(path):
    """Figures, core-check totals and the problem of one log, if it has one."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        return None, None, str(error)

    figures = dict(re.findall(r"^FIGURE (\w+) (-?\d+)\s*$", text, re.M))
    verdicts = [line for line in text.splitlines() if line.startswith("BENCH ")]
    if verdicts != ["BENCH PASS"]:
        return None, None, "the run in %s did not pass (%s)" % (path, "; ".join(verdicts[:3]) or "no verdict")

    core = None
    if "core checks:" in text:
        found = CORE_LINE.findall(text)
        if len(found) != 1:
            return None, None, "the core-check line of %s cannot be read" % path
        core = [int(value) for value in found[0]]
        if core[0] == 0 or core[3] == 0:
            return None, None, "the core bench measured nothing in %s" % path
    return figures, core, None


def main():
    if len(sys.argv) < 2:
        print("usage: layer_latency.py BENCH_LOG...", file=sys.stderr)
        return 2

    lanes = None
    reported = None
    core_runs = []
    for path in sys.argv[1:]:
        figures, core, problem = read_log(path)
        if problem:
            print("layer latency: FAIL, %s" % problem)
            return 1
        if "layer_latency_cycles" in figures and "lanes" in figures:
            lanes = int(figures["lanes"])
            reported = (int(figures["layer_latency_cycles"]), path)
        if core:
            core_runs.append((core, path))

    if reported is None:
        print("layer latency: FAIL, no log has FIGURE layer_latency_cycles and lanes lines")
        return 1
    if lanes not in (32, 64):
        print("layer latency: FAIL, %d lanes in %s, where only 32 and 64 are built" % (lanes, reported[1]))
        return 1
    limit = LIMIT_AT_64_LANES * 64 // lanes

    latency, path = reported
    detail = "%d cycles at %d lanes, limit %d, from %s" % (latency, lanes, limit, path)
    if not 0 < latency <= limit:
        print("layer latency: FAIL, %s" % detail)
        return 1
    for core, path in core_runs:
        if core[1] > limit:
            print("layer latency: FAIL, %d cycles at the macros in %s, limit %d" % (core[1], path, limit))
            return 1

    if core_runs:
        detail += "; at the macros in %d runs, %d codewords, largest %d cycles, %d replies equal to the strobes" % (
            len(core_runs), sum(core[0] for core, _ in core_runs), max(core[1] for core, _ in core_runs),
            sum(core[2] for core, _ in core_runs))
    print("layer latency: PASS, %s" % detail)
    return 0


if __name__ == "__main__":
    sys.exit(main())
