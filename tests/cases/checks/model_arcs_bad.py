#!/usr/bin/env python3
"""Bad timing model: the Liberty on stdin without the setup arc of in_valid, and out_valid 20 ps later."""

import re
import sys

SHIFT_PS = 20.0

pin = None
group = None
table = None
dropped = shifted = 0
for line in sys.stdin:
    match = re.match(r'^    pin\("([^"]+)"\) \{', line)
    if match:
        pin = match.group(1)
    elif line.startswith("      timing() {"):
        group = [line]
        continue
    if group is not None:
        group.append(line)
        if line.rstrip() != "      }":
            continue
        text = "".join(group)
        group = None
        if pin == "in_valid" and "timing_type : setup_rising;" in text:
            dropped += 1
            continue
        if pin == "out_valid" and "timing_type : rising_edge;" in text:
            lines = []
            for item in text.splitlines(True):
                if re.match(r"^\s*cell_(rise|fall)\(", item):
                    table = True
                elif re.match(r"^\s*\w+\(", item) and not item.lstrip().startswith("values("):
                    table = False
                if table and (item.lstrip().startswith("values(") or item.lstrip().startswith('"')):
                    item = re.sub(r"-?\d+(?:\.\d+)?", lambda m: "%.2f" % (float(m.group(0)) + SHIFT_PS), item)
                lines.append(item)
            text = "".join(lines)
            shifted += 1
        sys.stdout.write(text)
        continue
    sys.stdout.write(line)

if not dropped or not shifted:
    sys.exit("model_arcs_bad: found %d setup arcs of in_valid and %d clock-to-output arcs of out_valid" % (dropped, shifted))
