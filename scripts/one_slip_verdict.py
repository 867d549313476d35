#!/usr/bin/env python3
"""Verdict line of the one_slip bench run from its simulator log."""

import re
import sys


def main(name, log_path):
    try:
        text = open(log_path).read()
    except OSError as error:
        print(f"one slip: FAIL, {name}: cannot read {log_path}: {error}")
        return 1

    total = re.search(r"set one_slip: (\d+) input beats", text)
    codewords = int(total.group(1)) // 40 if total else None
    wrong = sorted({(int(c), int(s), int(k)) for k, c, s in
                    re.findall(r"\(codeword (\d+) beat \d+, column (\d+) state (\d+)\)", text)})
    summary = re.search(r"one_slip: (\d+) of (\d+) codewords wrong", text)

    if "BENCH PASS" in text and not wrong and codewords:
        print(f"one slip: PASS, {name}: {codewords} of {codewords} codewords decoded with their slip states")
        return 0
    if summary and wrong and int(summary.group(1)) == len(wrong):
        listed = ", ".join(f"column {c} state {s}" for c, s, _ in wrong)
        print(f"one slip: FAIL, {name}: {len(wrong)} of {summary.group(2)} codewords wrong ({listed})")
        return 1
    print(f"one slip: FAIL, {name}: no complete verdict in {log_path}")
    return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
