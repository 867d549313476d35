#!/usr/bin/env python3
"""Utilization of the core at a stage of gateway_ldpc's layout, from its DEF: the
standard cells (taps included, filler and decap cells not) and the macros
against the core's rows, as the floorplan stage counts it when it sizes the core,
and the standard cells against the core less the macros. It measures and holds
nothing: the floorplan check (scripts/check_layout.py) holds the floorplan's
figure to its target."""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_layout import Def, Lef, KIT  # noqa: E402

FILL = re.compile(r"^(FILLER|DECAP|FILLERxp5)")


def measure(path, lef):
    layout = Def(path)
    if not layout.rows:
        raise ValueError("no rows in %s" % path)
    core = (min(r[0] for r in layout.rows), min(r[1] for r in layout.rows),
            max(r[2] for r in layout.rows), max(r[3] for r in layout.rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = macros = 0.0
    count = 0
    for name, (master, _, _, _) in layout.components.items():
        if master not in lef.size:
            raise ValueError("no LEF size for %s in %s" % (master, path))
        if FILL.match(master):
            continue
        width, height = lef.size[master]
        if lef.kind.get(master, "").startswith("BLOCK"):
            macros += width * height
        else:
            cells += width * height
            count += 1
    die = layout.die
    return {"die": (die[2] - die[0], die[3] - die[1]), "core": core_area, "cells": cells, "count": count,
            "macros": macros, "utilization": 100.0 * (cells + macros) / core_area,
            "cell_density": 100.0 * cells / (core_area - macros)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="+", help="STAGE=DEF, such as floorplan=build/floorplan/gateway_ldpc.def")
    args = parser.parse_args()
    lef = Lef(sorted(glob.glob(os.path.join(KIT, "asap7sc7p5t_28_*_1x_220121a.lef"))) +
              [os.path.join(KIT, m + ".lef") for m in ("fakeregfile_64x64", "fakeregfile_128x64", "fakeram7_64x256")])
    print("%-10s %15s %10s %10s %8s %9s %12s %14s" % ("stage", "die (um)", "core um2", "cells um2", "cells",
                                                   "macro um2", "utilization", "cells/free core"))
    for item in args.defs:
        if "=" not in item:
            parser.error("give STAGE=DEF, not %s" % item)
        stage, path = item.split("=", 1)
        try:
            m = measure(path, lef)
        except (OSError, ValueError, AttributeError) as error:
            print("utilization: FAIL, %s" % error)
            return 1
        print("%-10s %15s %10.1f %10.1f %8d %9.1f %11.2f%% %13.2f%%" % (
            stage, "%.2f x %.2f" % m["die"], m["core"], m["cells"], m["count"], m["macros"], m["utilization"],
            m["cell_density"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
