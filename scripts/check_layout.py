#!/usr/bin/env python3
"""Holds the floorplan and placed DEF of gateway_ldpc to its floorplan and scan targets, the routed figures to the misses that signoff/pending allows, and the abstract LEF to the open M7 bands."""

import argparse
import glob
import os
import re
import sys

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")

# The floorplan's utilization target in percent: 62 (release 1.1), or the
# setting that sized the core (FLOW_CORE_UTILIZATION, a fraction), or --utilization
TARGET_UTILIZATION = 62.0
UTILIZATION_TOLERANCE = 1.0
MACRO_HALO = 2.0
CHANNEL_MIN = 10.0
M7_SHARE_MIN = 1.0 / 3.0
CHAINS = 16
TOP_SIGNAL_LAYER = "M7"
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

MACROS = [
    ("fakeregfile_64x64", "*posterior*u_macro", 7),
    ("fakeregfile_64x64", "*delay_line*u_macro", 6),
    ("fakeregfile_128x64", "*check_state*u_macro", 3),
    ("fakeregfile_64x64", "*slip_belief*u_macro", 1),
    ("fakeram7_64x256", "*llr_bank*u_macro", 2),
]

WEST_PORTS = re.compile(r"^(in_.*|rst_n)$")
EAST_PORTS = re.compile(r"^(out_.*)$")
SOUTH_PORTS = re.compile(r"^(scan_.*|clk)$")
BUFFERS = re.compile(r"^(BUF|INV|CKINV|HB)")


class Lef:
    def __init__(self, paths):
        self.size = {}
        self.pins = {}
        self.kind = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    self.pins[macro] = {}
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                elif macro and words[0] == "SIZE":
                    self.size[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS" and pin is None:
                    self.kind[macro] = " ".join(w for w in words[1:] if w != ";")
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    self.pins[macro][pin] = words[1]
                elif macro and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None


def unescape(name):
    return name.replace("\\", "")


def glob_match(pattern, name):
    regex = "^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$"
    return re.match(regex, name) is not None


class Def:
    def __init__(self, path):
        self.path = path
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.rows = []
        self.tracks = {}
        self.blockages = []
        self.special = []
        self.vias = {}
        self.signal_layers = set()
        self.signal_m7 = []
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"#[^\n]*", "", text)
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(v) / self.dbu for v in die.groups())
        for match in re.finditer(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            x, y, count, rows, step_x, step_y = (int(v) for v in match.groups())
            self.rows.append((x / self.dbu, y / self.dbu, (x + count * step_x) / self.dbu, (y + max(rows, 1) * max(step_y, 270)) / self.dbu))
        for match in re.finditer(r"^\s*TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text, re.M):
            axis, start, count, step, layer = match.groups()
            self.tracks[(layer, axis)] = (int(start) / self.dbu, int(count), int(step) / self.dbu)
        self.parse_sections(text)

    def section(self, text, name):
        match = re.search(r"^\s*%s\b[^;]*;(.*?)^\s*END %s\b" % (name, name), text, re.M | re.S)
        if not match:
            return []
        return [item.strip() for item in match.group(1).split(";") if item.strip()]

    def point(self, x, y):
        return int(x) / self.dbu, int(y) / self.dbu

    def parse_sections(self, text):
        for item in self.section(text, "COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", item, re.S)
            name, master, rest = match.groups()
            place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
            if place:
                status, x, y, orient = place.groups()
                self.components[unescape(name)] = (master, status, self.point(x, y), orient)
            else:
                self.components[unescape(name)] = (master, "UNPLACED", None, None)
        for item in self.section(text, "PINS"):
            match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", item)
            name, net = match.groups()
            direction = re.search(r"\+\s*DIRECTION\s+(\S+)", item)
            layer = re.search(r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
            place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", item)
            self.pins[unescape(name)] = {
                "net": unescape(net),
                "direction": direction.group(1) if direction else None,
                "layer": layer.group(1) if layer else None,
                "place": self.point(place.group(2), place.group(3)) if place else None,
            }
        for item in self.section(text, "BLOCKAGES"):
            layer = re.search(r"LAYER\s+(\S+)", item)
            for rect in re.finditer(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
                x0, y0, x1, y1 = (int(v) / self.dbu for v in rect.groups())
                self.blockages.append((layer.group(1) if layer else None, x0, y0, x1, y1))
        for item in self.section(text, "VIAS"):
            name = item.split()[1]
            self.vias[name] = self.via_extents(item)
        for item in self.section(text, "SPECIALNETS"):
            self.special.extend(self.wiring(item))
        for item in self.section(text, "NETS"):
            match = re.match(r"-\s+(\S+)(.*)", item, re.S)
            name, rest = match.groups()
            connections = []
            for pin in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0]):
                instance, terminal = pin.groups()
                if instance == "PIN":
                    connections.append(("PIN", unescape(terminal)))
                elif not re.match(r"^-?\d+$", instance):
                    connections.append((unescape(instance), terminal))
            self.nets[unescape(name)] = connections
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", rest):
                self.signal_layers.add(layer)
            if re.search(r"(?:ROUTED|NEW)\s+M7\b", rest):
                for shape in self.wiring(rest):
                    if shape[0] == "M7":
                        self.signal_m7.append((unescape(name),) + shape[1:])

    def via_extents(self, item):
        """Half widths and heights of a via's metal, by layer."""
        extents = {}
        for rect in re.finditer(r"\+\s*RECT\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
            layer, x0, y0, x1, y1 = rect.groups()
            half = (max(abs(int(x0)), abs(int(x1))) / self.dbu, max(abs(int(y0)), abs(int(y1))) / self.dbu)
            extents[layer] = tuple(max(a, b) for a, b in zip(half, extents.get(layer, (0.0, 0.0))))
        rule = re.search(r"CUTSIZE\s+(\d+)\s+(\d+).*?LAYERS\s+(\S+)\s+\S+\s+(\S+).*?CUTSPACING\s+(\d+)\s+(\d+).*?ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", item, re.S)
        if rule:
            cut_x, cut_y, bottom, top, space_x, space_y, enc_bx, enc_by, enc_tx, enc_ty = rule.groups()
            rows, cols = 1, 1
            rowcol = re.search(r"ROWCOL\s+(\d+)\s+(\d+)", item)
            if rowcol:
                rows, cols = int(rowcol.group(1)), int(rowcol.group(2))
            array_x = cols * int(cut_x) + (cols - 1) * int(space_x)
            array_y = rows * int(cut_y) + (rows - 1) * int(space_y)
            extents[bottom] = ((array_x / 2 + int(enc_bx)) / self.dbu, (array_y / 2 + int(enc_by)) / self.dbu)
            extents[top] = ((array_x / 2 + int(enc_tx)) / self.dbu, (array_y / 2 + int(enc_ty)) / self.dbu)
        return extents

    def wiring(self, item):
        """Boxes of special wiring: (layer, x0, y0, x1, y1)."""
        shapes = []
        for part in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", item)[1:]:
            words = part.split()
            if not words:
                continue
            layer = words[0]
            width = int(words[1]) / self.dbu if len(words) > 1 and words[1].isdigit() else 0.0
            points = []
            last = [None, None]
            for match in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)|(\S+)", part):
                if match.group(1) is not None:
                    x = last[0] if match.group(1) == "*" else int(match.group(1)) / self.dbu
                    y = last[1] if match.group(2) == "*" else int(match.group(2)) / self.dbu
                    last = [x, y]
                    points.append((x, y))
                elif match.group(3) in self.vias and points:
                    x, y = points[-1]
                    for via_layer, (half_x, half_y) in self.vias[match.group(3)].items():
                        shapes.append((via_layer, x - half_x, y - half_y, x + half_x, y + half_y))
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                half = width / 2.0
                shapes.append((layer, min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
        return shapes


class Report:
    def __init__(self):
        self.failed = 0

    def result(self, name, ok, detail):
        print("%-5s %-22s %s" % ("PASS" if ok else "FAIL", name, detail))
        if not ok:
            self.failed += 1


def box_of(layout, lef, name):
    master, _, place, orient = layout.components[name]
    width, height = lef.size[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = place
    return x, y, x + width, y + height


def find_macros(layout, lef):
    found = {}
    for master, pattern, count in MACROS:
        names = sorted(n for n, c in layout.components.items() if c[0] == master and glob_match(pattern, n))
        found[pattern] = (master, names, count)
    return found


def check_utilization(floorplan, lef, report, target=TARGET_UTILIZATION):
    if not floorplan.rows:
        report.result("utilization", False, "no rows in %s" % floorplan.path)
        return
    core = (min(r[0] for r in floorplan.rows), min(r[1] for r in floorplan.rows),
            max(r[2] for r in floorplan.rows), max(r[3] for r in floorplan.rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for master, _, _, _ in floorplan.components.values():
        if master not in lef.size:
            report.result("utilization", False, "no LEF size for %s" % master)
            return
        width, height = lef.size[master]
        used += width * height
    utilization = 100.0 * used / core_area
    report.result("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                  "%.2f%% of the core at the floorplan (target %.0f%% within %.0f)" % (utilization, target, UTILIZATION_TOLERANCE))
    width = floorplan.die[2] - floorplan.die[0]
    height = floorplan.die[3] - floorplan.die[1]
    report.result("outline", abs(width / height - 2.0) < 0.01,
                  "die %.2f x %.2f um, %.3f:1 with the long edges north and south" % (width, height, width / height))
    return core


def check_macros(layout, lef, core, report):
    found = find_macros(layout, lef)
    names = []
    for pattern, (master, matched, count) in found.items():
        report.result("macro count", len(matched) == count, "%d of %d %s matching %s" % (len(matched), count, master, pattern))
        names.extend(matched)
    bad = [n for n in names if layout.components[n][3] not in ("N", "FN")]
    report.result("macro orientation", not bad and names, "%d macros in R0 or MY%s" % (len(names) - len(bad), "; not: " + ", ".join(bad) if bad else ""))
    unplaced = [n for n in names if layout.components[n][1] not in ("FIXED", "FIRM", "PLACED")]
    report.result("macro placement", not unplaced, "%d macros placed" % (len(names) - len(unplaced)))
    if unplaced or bad:
        for name in ("macros in core", "pin channels", "macro halos"):
            report.result(name, False, "not judged while macros are unplaced or turned")
        return names

    boxes = {n: box_of(layout, lef, n) for n in names}
    outside = [n for n, (x0, y0, x1, y1) in boxes.items()
               if x0 < core[0] - 1e-3 or y0 < core[1] - 1e-3 or x1 > core[2] + 1e-3 or y1 > core[3] + 1e-3]
    report.result("macros in core", not outside, "%d of %d macros inside the core%s" %
                  (len(names) - len(outside), len(names), "; not: " + ", ".join(outside) if outside else ""))
    narrow = []
    for name, (x0, y0, x1, y1) in boxes.items():
        pins_east = layout.components[name][3] == "FN"
        edge = x1 if pins_east else x0
        space = (core[2] - x1) if pins_east else (x0 - core[0])
        for other, (ox0, oy0, ox1, oy1) in boxes.items():
            if other == name or oy1 <= y0 or oy0 >= y1:
                continue
            if pins_east and ox0 >= x1 - 1e-6:
                space = min(space, ox0 - edge)
            elif not pins_east and ox1 <= x0 + 1e-6:
                space = min(space, edge - ox1)
        if space < CHANNEL_MIN:
            narrow.append("%s %.2f um" % (name, space))
    report.result("pin channels", not narrow, "pin edges face at least %.0f um%s" % (CHANNEL_MIN, "; not: " + ", ".join(narrow) if narrow else ""))

    intruders = []
    for name, (master, status, place, orient) in layout.components.items():
        if name in boxes or place is None or lef.kind.get(master, "").startswith("BLOCK"):
            continue
        width, height = lef.size[master]
        x0, y0 = place
        for macro, (mx0, my0, mx1, my1) in boxes.items():
            if x0 < mx1 + MACRO_HALO - 1e-3 and x0 + width > mx0 - MACRO_HALO + 1e-3 and \
               y0 < my1 + MACRO_HALO - 1e-3 and y0 + height > my0 - MACRO_HALO + 1e-3:
                intruders.append("%s at %s" % (name, macro))
                break
    report.result("macro halos", not intruders, "no cell within %.1f um of a macro%s" % (MACRO_HALO, "; " + ", ".join(intruders[:5]) if intruders else ""))
    return names


def check_pins(layout, report):
    x0, y0, x1, y1 = layout.die
    wrong = []
    counted = 0
    for name, pin in layout.pins.items():
        if pin["net"] in ("VDD", "VSS"):
            continue
        if pin["place"] is None:
            wrong.append("%s unplaced" % name)
            continue
        x, y = pin["place"]
        if WEST_PORTS.match(name) or name == "in_ready":
            side_ok = abs(x - x0) < 1.0 and pin["layer"] in ("M4", "M6")
            expected = "west on M4 or M6"
        elif EAST_PORTS.match(name) or name == "out_ready":
            side_ok = abs(x - x1) < 1.0
            expected = "east"
        elif SOUTH_PORTS.match(name):
            side_ok = abs(y - y0) < 1.0
            expected = "south"
            if name == "clk":
                side_ok = side_ok and abs(x - (x0 + x1) / 2) <= 0.1 * (x1 - x0)
                expected = "south, near the middle"
        else:
            continue
        counted += 1
        if not side_ok:
            wrong.append("%s at (%.2f, %.2f) %s, expected %s" % (name, x, y, pin["layer"], expected))
    report.result("pin sides", not wrong and counted > 0, "%d signal pins on their edges%s" % (counted - len(wrong), "; " + "; ".join(wrong[:5]) if wrong else ""))
    high = [n for n, p in layout.pins.items() if p["layer"] in LAYER_ORDER and
            LAYER_ORDER.index(p["layer"]) > LAYER_ORDER.index(TOP_SIGNAL_LAYER) and p["net"] not in ("VDD", "VSS")]
    report.result("pin layers", not high, "no signal pin above %s%s" % (TOP_SIGNAL_LAYER, ": " + ", ".join(high[:5]) if high else ""))


def m7_bands(layout):
    """x extents of the M7 blockages that span the die's full height."""
    return sorted((b[1], b[3]) for b in layout.blockages if b[0] == "M7" and
                  b[2] <= layout.die[1] + 1e-3 and b[4] >= layout.die[3] - 1e-3)


def inside_band(shape, bands):
    return any(shape[1] < b - 1e-3 and shape[3] > a + 1e-3 for a, b in bands)


def check_m7(layout, report):
    track = layout.tracks.get(("M7", "X"))
    if track is None:
        report.result("M7 reservation", False, "no M7 tracks in %s" % layout.path)
        return
    start, count, step = track
    bands = m7_bands(layout)
    blocked = sum(1 for i in range(count) if any(a <= start + i * step <= b for a, b in bands))
    share = blocked / float(count)
    periods = [b[0] - a[0] for a, b in zip(bands, bands[1:])]
    even = bool(periods) and max(periods) - min(periods) <= 2 * step
    report.result("M7 reservation", share >= M7_SHARE_MIN - 1e-9 and even and len(bands) > 1,
                  "%d of %d M7 tracks (%.1f%%) under %d full-height bands every %s um" %
                  (blocked, count, 100 * share, len(bands),
                   "%.3f to %.3f" % (min(periods), max(periods)) if periods else "-"))
    inside = [s for s in layout.special if s[0] == "M7" and inside_band(s, bands)]
    report.result("M7 bands clear", not inside, "%d supply shapes on M7 inside the bands" % len(inside))
    crossing = [s for s in layout.signal_m7 if inside_band(s, bands)]
    report.result("M7 bands free of signals", not crossing,
                  "%d of %d signal wires on M7 inside the bands%s" %
                  (len(crossing), len(layout.signal_m7), ", first on net " + crossing[0][0] if crossing else ""))


class Abstract:
    """Outline and shapes of the macro in an abstract LEF, each shape as (owner, layer, x0, y0, x1, y1)."""

    BLOCKS = ("MACRO", "PIN", "PORT", "OBS", "UNITS")
    NAMED = ("MACRO", "PIN", "UNITS")

    def __init__(self, path):
        self.path = path
        self.macro = None
        self.size = None
        self.origin = (0.0, 0.0)
        self.shapes = []
        self.unread = []
        with open(path) as handle:
            tokens = re.sub(r"#[^\n]*", "", handle.read()).split()
        stack = []
        pin = None
        layer = None
        index = 0
        while index < len(tokens):
            word = tokens[index]
            index += 1
            if word in self.BLOCKS:
                if word in ("MACRO", "PIN"):
                    name = tokens[index]
                    index += 1
                    if word == "MACRO":
                        if self.macro is not None:
                            self.unread.append("second MACRO " + name)
                        self.macro = name
                    else:
                        pin = name
                stack.append(word)
                layer = None
                continue
            if word == "END":
                block = stack.pop() if stack else "LIBRARY"
                if block in self.NAMED or block == "LIBRARY":
                    index += 1
                layer = None
                continue
            statement = [word]
            while statement[-1] != ";" and index < len(tokens):
                statement.append(tokens[index])
                index += 1
            if statement[-1] != ";":
                self.unread.append("unterminated " + " ".join(statement))
                break
            statement = statement[:-1]
            if not statement:
                continue
            where = stack[-1] if stack else None
            if where in ("PORT", "OBS"):
                owner = "OBS" if where == "OBS" else "PIN " + pin
                layer = self.geometry(owner, statement, layer)
            elif where == "MACRO" and statement[0] == "SIZE" and len(statement) == 4 and statement[2] == "BY":
                self.size = (float(statement[1]), float(statement[3]))
            elif where == "MACRO" and statement[0] == "ORIGIN" and len(statement) == 3:
                self.origin = (float(statement[1]), float(statement[2]))

    def geometry(self, owner, statement, layer):
        keyword = statement[0]
        if keyword == "LAYER":
            return statement[1]
        if keyword == "WIDTH":
            return layer
        values = statement[1:]
        if values[:1] == ["MASK"]:
            values = values[2:]
        try:
            numbers = [float(v) for v in values]
        except ValueError:
            numbers = []
        if keyword not in ("RECT", "POLYGON") or layer is None or len(numbers) < 4 or len(numbers) % 2 or \
           (keyword == "RECT" and len(numbers) != 4):
            self.unread.append(" ".join(statement))
            return layer
        xs, ys = numbers[0::2], numbers[1::2]
        self.shapes.append((owner, layer, min(xs) + self.origin[0], min(ys) + self.origin[1],
                            max(xs) + self.origin[0], max(ys) + self.origin[1]))
        return layer


def check_abstract(path, floorplan, report):
    abstract = Abstract(path)
    if abstract.macro is None or abstract.size is None:
        report.result("abstract", False, "no MACRO with a SIZE in %s" % path)
        return
    width = floorplan.die[2] - floorplan.die[0]
    height = floorplan.die[3] - floorplan.die[1]
    report.result("abstract outline", abs(abstract.size[0] - width) < 1e-3 and abs(abstract.size[1] - height) < 1e-3,
                  "%s %.3f x %.3f um, die %.3f x %.3f um" % (abstract.macro, abstract.size[0], abstract.size[1], width, height))
    report.result("abstract read", not abstract.unread,
                  "%d shapes%s" % (len(abstract.shapes), "; not read: " + "; ".join(abstract.unread[:3]) if abstract.unread else ""))
    bands = m7_bands(floorplan)
    shifted = [(owner, layer, x0 + floorplan.die[0], y0 + floorplan.die[1], x1 + floorplan.die[0], y1 + floorplan.die[1])
               for owner, layer, x0, y0, x1, y1 in abstract.shapes if layer == TOP_SIGNAL_LAYER]
    inside = [shape for shape in shifted if inside_band(shape[1:], bands)]
    obstructions = sum(1 for shape in inside if shape[0] == "OBS")
    first = ""
    if inside:
        owner, _, x0, y0, x1, y1 = inside[0]
        first = " (%d in obstructions, %d in pins), first %s at (%.3f, %.3f) (%.3f, %.3f)" % \
            (obstructions, len(inside) - obstructions, owner, x0, y0, x1, y1)
    report.result("abstract M7 bands", bool(bands) and bool(shifted) and not inside,
                  "%d of %d M7 shapes inside the %d bands%s" % (len(inside), len(shifted), len(bands), first))


def check_layers(layout, flow_dir, report):
    high = sorted(l for l in layout.signal_layers if l in LAYER_ORDER and LAYER_ORDER.index(l) > LAYER_ORDER.index(TOP_SIGNAL_LAYER))
    report.result("signal wiring", not high, "no signal wire above %s%s" % (TOP_SIGNAL_LAYER, ": " + ", ".join(high) if high else ""))
    settings = []
    for path in sorted(glob.glob(os.path.join(flow_dir, "*.tcl"))):
        with open(path) as handle:
            for line in handle:
                match = re.search(r"set_routing_layers\s+.*-signal\s+(\S+)-(\S+)", line)
                if match:
                    settings.append((os.path.basename(path), match.group(2)))
    ok = settings and all(top == TOP_SIGNAL_LAYER for _, top in settings)
    report.result("routing layers", ok, "flow settings: %s" % (", ".join("%s up to %s" % s for s in settings) or "none found"))


def check_scan(layout, report):
    masters = {name: c[0] for name, c in layout.components.items()}
    plain = [n for n, m in masters.items() if m.startswith("DFF")]
    flops = [n for n, m in masters.items() if m.startswith("SDFH")]
    report.result("scan flops", not plain and flops, "%d scan flops, %d flops without scan" % (len(flops), len(plain)))
    pin_nets = {}
    for net, connections in layout.nets.items():
        for connection in connections:
            pin_nets[connection] = net

    def successors(net):
        """Scan inputs and scan outputs reached from a net through buffers and inverters."""
        found, todo, seen = [], [net], set()
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, terminal in layout.nets.get(current, []):
                if instance == "PIN":
                    if terminal.startswith("scan_out"):
                        found.append(("PIN", terminal))
                elif masters.get(instance, "").startswith("SDFH") and terminal == "SI":
                    found.append((instance, "SI"))
                elif BUFFERS.match(masters.get(instance, "")) and terminal == "A":
                    output = pin_nets.get((instance, "Y"))
                    if output:
                        todo.append(output)
        return found

    lengths, problems, visited = [], [], set()
    for index in range(CHAINS):
        head = "scan_in[%d]" % index
        pin = layout.pins.get(head)
        if pin is None:
            problems.append("%s missing" % head)
            continue
        net, length = pin["net"], 0
        while True:
            nxt = successors(net)
            if len(nxt) != 1:
                problems.append("%s branches to %d scan inputs after %d flops" % (head, len(nxt), length))
                break
            instance, terminal = nxt[0]
            if instance == "PIN":
                tail = layout.pins[terminal]
                for name, port in ((head, pin), (terminal, tail)):
                    if port["place"] is None or abs(port["place"][1] - layout.die[1]) > 1.0:
                        problems.append("%s not on the south edge" % name)
                break
            if instance in visited or length > len(flops):
                problems.append("%s loops at %s" % (head, instance))
                break
            visited.add(instance)
            length += 1
            net = pin_nets.get((instance, "QN"))
            if net is None:
                problems.append("%s stops at %s" % (head, instance))
                break
        lengths.append(length)
    missed = len(flops) - len(visited)
    balanced = lengths and max(lengths) - min(lengths) <= 1
    report.result("scan chains", not problems and balanced and missed == 0 and len(lengths) == CHAINS,
                  "%d chains of %s flops, %d flops off the chains%s" %
                  (len(lengths), "%d to %d" % (min(lengths), max(lengths)) if lengths else "no", missed,
                   "; " + "; ".join(problems[:4]) if problems else ""))


# Figures of the routed layout, each with the sign-off check and item that a
# pending row must name to excuse it
ROUTED_LIMITS = [
    ("unconstrained_endpoints", "constrained", ""),
    ("unmatched_constraints", "sdc", ""),
    ("illegal_macros", "macros", ""),
    ("unconnected_supply_pins", "grid", ""),
    ("unrouted_nets", "routing", "opens"),
    ("router_violations", "routing", "rules/"),
]
SLACK_LIMITS = [
    ("setup_wns_ss_ps", "slack", "setup/"),
    ("hold_wns_ff_ps", "slack", "hold/"),
]
# The shift mode's figures, where the flow repairs that mode too
SHIFT_LIMITS = [
    ("shift_setup_wns_ss_ps", "slack", "setup/shift"),
    ("shift_hold_wns_ss_ps", "slack", "hold/shift"),
    ("shift_hold_wns_ff_ps", "slack", "hold/shift"),
]


def read_pending(path):
    keys = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.append(words[0])
    return keys


def excusing(pending, design, check, item):
    rows = []
    for key in pending:
        parts = key.split(":")
        if len(parts) < 2 or not glob_match(parts[0], design) or parts[1] != check:
            continue
        listed = parts[2] if len(parts) > 2 else "*"
        if listed.startswith("*") or listed.startswith(item) or item.startswith(listed.rstrip("*")):
            rows.append(key)
    return rows


def check_routed(path, pending_path, report, design="gateway_ldpc", shift=False):
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2:
                figures[words[0]] = float(words[1])
    pending = read_pending(pending_path) if os.path.exists(pending_path) else []
    for name, check, item in ROUTED_LIMITS + SLACK_LIMITS + (SHIFT_LIMITS if shift else []):
        label = name.replace("_", " ")
        if name not in figures:
            report.result(label, False, "missing from %s" % path)
            continue
        value = figures[name]
        missed = value < 0 if name.endswith("_ps") else value > 0
        rows = excusing(pending, design, check, item) if missed else []
        detail = ("%.1f ps" % value) if name.endswith("_ps") else "%d" % value
        report.result(label, not missed or bool(rows), detail + (", pending: " + " ".join(rows) if rows else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="DEF written by the floorplan stage")
    parser.add_argument("--placed", help="DEF written by the placement stage")
    parser.add_argument("--flow", help="folder of the flow's Tcl scripts, with --placed")
    parser.add_argument("--routed", help="figures written by the route checks")
    parser.add_argument("--pending", default="signoff/pending", help="the open items of sign-off")
    parser.add_argument("--design", default="gateway_ldpc", help="the configuration's name, which pending rows name")
    parser.add_argument("--shift", action="store_true", help="the routed figures hold the shift mode's slack too")
    parser.add_argument("--lef", help="abstract LEF of the block, held to the M7 bands of the floorplan")
    setting = os.environ.get("FLOW_CORE_UTILIZATION", "")
    parser.add_argument("--utilization", type=float, default=100.0 * float(setting) if setting else TARGET_UTILIZATION,
                        help="the floorplan's utilization target in percent (default: FLOW_CORE_UTILIZATION, else 62)")
    args = parser.parse_args()
    if not args.placed and not args.lef:
        parser.error("give --placed or --lef")
    if bool(args.placed) != bool(args.flow):
        parser.error("--placed and --flow go together")

    report = Report()
    floorplan = Def(args.floorplan)
    checked = [args.floorplan]
    if args.placed:
        lef = Lef(sorted(glob.glob(os.path.join(KIT, "asap7sc7p5t_28_*_1x_220121a.lef"))) +
                  [os.path.join(KIT, m + ".lef") for m in ("fakeregfile_64x64", "fakeregfile_128x64", "fakeram7_64x256")])
        placed = Def(args.placed)
        core = check_utilization(floorplan, lef, report, args.utilization)
        if core:
            check_macros(placed, lef, core, report)
        else:
            report.result("macros", False, "not judged without the core of the floorplan")
        check_pins(placed, report)
        check_m7(placed, report)
        check_layers(placed, args.flow, report)
        check_scan(placed, report)
        if args.routed:
            check_routed(args.routed, args.pending, report, args.design, args.shift)
        checked.append(args.placed)
    if args.lef:
        check_abstract(args.lef, floorplan, report)
        checked.append(args.lef)
    print("layout check: %s (%s)" % ("FAIL" if report.failed else "PASS", ", ".join(checked)))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
