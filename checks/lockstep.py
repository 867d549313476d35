#!/usr/bin/env python3
"""Judges the lockstep runs of the low-power revision against release 1.1."""

import re
import sys

SUMMARY = re.compile(r"^lockstep: (\d+) edges compared, (\d+) differences(.*)$", re.M)
DIFFERENCE = re.compile(r"^lockstep: edge \d+, .*$", re.M)


def judge_run(number, plusargs, path):
    """One summary line for a run, and whether it passed."""
    label = "run %d (%s)" % (number, plusargs)
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        return "lockstep: %s FAIL, %s" % (label, error), False, 0

    verdicts = [line for line in text.splitlines() if line.startswith("BENCH ")]
    bench = "BENCH PASS" if verdicts == ["BENCH PASS"] else "; ".join(verdicts[:2]) or "no bench verdict"
    exits = re.findall(r"^simulator exit (\d+)", text, re.M)
    summaries = SUMMARY.findall(text)

    problems = []
    if exits:
        problems.append("simulator exit %s" % exits[0])
    if len(summaries) != 1:
        problems.append("no lockstep summary")
        edges = 0
    else:
        edges, differences, first = int(summaries[0][0]), int(summaries[0][1]), summaries[0][2]
        if edges == 0:
            problems.append("no edge compared")
        if differences:
            shown = DIFFERENCE.findall(text)
            if shown:
                problems.append("%d differences, the first at %s" % (differences, shown[0][len("lockstep: "):]))
            else:
                problems.append("%d differences%s" % (differences, first))
    if bench != "BENCH PASS":
        problems.append(bench)

    if problems:
        return "lockstep: %s FAIL, %d edges, %s" % (label, edges, ", ".join(problems)), False, edges
    return "lockstep: %s PASS, %d edges compared, 0 differences, BENCH PASS" % (label, edges), True, edges


def main():
    if len(sys.argv) != 3:
        print("usage: lockstep.py RUNS_FILE LOG_FOLDER", file=sys.stderr)
        return 2
    with open(sys.argv[1]) as handle:
        runs = [line.strip() for line in handle if line.strip()]
    if not runs:
        print("lockstep: FAIL, no bench runs")
        return 1

    failed = []
    total = 0
    for number, plusargs in enumerate(runs, 1):
        line, passed, edges = judge_run(number, plusargs, "%s/run%d.log" % (sys.argv[2], number))
        print(line)
        total += edges
        if not passed:
            failed.append(str(number))

    if failed:
        print("lockstep: FAIL, %d of %d runs failed (runs %s)" % (len(failed), len(runs), ", ".join(failed)))
        return 1
    print("lockstep: PASS, %d runs, %d edges compared, every output equal to release 1.1's" % (len(runs), total))
    return 0


if __name__ == "__main__":
    sys.exit(main())
