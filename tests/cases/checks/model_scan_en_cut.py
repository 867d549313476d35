#!/usr/bin/env python3
"""Bad timing model: the Liberty on stdin without any timing arc of scan_en."""

import re
import sys

pin = None
group = None
dropped = 0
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
        if pin == "scan_en":
            dropped += 1
            continue
        sys.stdout.write(text)
        continue
    sys.stdout.write(line)

# The functional models have no arc on scan_en to drop.
print("model_scan_en_cut: dropped %d timing groups of scan_en" % dropped, file=sys.stderr)
