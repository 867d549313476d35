#!/usr/bin/env python3
"""Group the endpoints that miss timing by path class.

Reads the tables that flow/timing_ends.tcl writes for each corner (ends_CORNER_max.tsv,
ends_CORNER_min.tsv, ports_CORNER.tsv, and with --breakdown late_CORNER.tsv) and prints, for each class, the number of
endpoints that miss setup and hold at each corner with the worst slack, then the
worst late path of each class at the first corner with where its time goes. With --groups
(the sinks table of flow/clock_groups.tcl), a path into a clock gate's enable and a path
between registers of different clock groups, one of them behind a gate, are classes of their
own. Exits 1 if a table is missing or a line can't be read.
"""
import argparse
import csv
import os
import re
import sys

# SRAM wrappers by instance name
SRAM_GROUPS = [
    (r"^g_posterior\[\d+\]\.u_posterior\.", "posterior SRAMs"),
    (r"^g_delay_line\[\d+\]\.u_delay_line\.", "delay-line SRAMs"),
    (r"^u_llr_banks\.", "LLR bank SRAMs"),
    (r"^u_check_state_\d\.", "check-state SRAMs"),
    (r"^u_slip\.u_slip_belief\.", "slip belief SRAM"),
]

# Register classes by the endpoint's name, first match wins
REGISTER_CLASSES = [
    (r"_clone\d+", "register copies"),
    (r"^u_lane_array\.", "lane groups"),
    (r"^u_slip\.u_evidence\.", "slip evidence sums"),
    (r"^u_slip\.u_belief_array\.", "slip belief array"),
    (r"^u_slip\.u_(old|new)_marginalizer\.", "slip marginalizers"),
    (r"^u_slip\.u_normalizer\.", "slip normalizer"),
    (r"^u_slip\.u_(previous|next)_neighbour\.", "slip neighbour terms"),
    (r"^u_slip\.", "slip node, other"),
    (r"^u_(read|write)_shifter\.", "shifters"),
    (r"^u_(sequencer|read_scheduler|writeback_scheduler|write_select)\.", "sequencer"),
    (r"^u_packer\.", "output packer"),
    (r"^u_loader\.", "input loader"),
    (r"^u_reset", "reset tree"),
]

INPUT_GROUPS = [
    (r"^(in_valid|in_type|in_data)", "port: LLR input"),
    (r"^rst_n$", "port: reset"),
    (r"^scan_", "port: test inputs"),
    (r"^out_ready$", "port: out_ready"),
]
OUTPUT_GROUPS = [
    (r"^(out_valid|out_type|out_last|out_data)", "port: output data"),
    (r"^in_ready$", "port: in_ready"),
    (r"^scan_out", "port: test outputs"),
]


def first_match(table, name):
    for pattern, label in table:
        if re.search(pattern, name):
            return label
    return None


def is_port(name):
    return "/" not in name


# Clock group of each register instance, "free" or the gate above it
CLOCK_GROUPS = {}


def read_groups(path):
    for row in read_tsv(path):
        if row["kind"] == "register":
            CLOCK_GROUPS[row["pin"].rsplit("/", 1)[0]] = row["gate"]


def crossing(end_inst, start_inst):
    """Class of a path between two clock groups, or None."""
    end_group = CLOCK_GROUPS.get(end_inst)
    start_group = CLOCK_GROUPS.get(start_inst)
    if end_group is None or start_group is None or end_group == start_group:
        return None
    if start_group == "free":
        return "free to gated registers"
    if end_group == "free":
        return "gated to free registers"
    return "between gated groups"


def classify(end, start):
    """Class of a path from its endpoint and startpoint pins."""
    if is_port(end):
        label = first_match(OUTPUT_GROUPS, end)
        if label is None:
            raise ValueError(f"output port of no group: {end}")
        return label
    if is_port(start):
        label = first_match(INPUT_GROUPS, start)
        if label is None:
            raise ValueError(f"input port of no group: {start}")
        return label
    end_inst = end.rsplit("/", 1)[0]
    start_inst = start.rsplit("/", 1)[0]
    for pattern, label in SRAM_GROUPS:
        if re.search(pattern + r"u_macro$", end_inst):
            return f"SRAM write: {label}"
    for pattern, label in SRAM_GROUPS:
        if re.search(pattern + r"u_macro$", start_inst):
            return f"SRAM read: {label}"
    if CLOCK_GROUPS and end.endswith("/ENA") and re.search(r"clock_gate", end_inst):
        return "clock-gate enables"
    label = crossing(end_inst, start_inst) if CLOCK_GROUPS else None
    if label:
        return label
    for pattern, label in SRAM_GROUPS:
        if re.search(pattern, end_inst):
            return f"SRAM registers: {label}"
    label = first_match(REGISTER_CLASSES, end_inst)
    return label or "other"


def read_tsv(path):
    if not os.path.exists(path):
        raise FileNotFoundError(path)
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", help="folder of the tables")
    parser.add_argument("--corners", default="ss,tt,ff")
    parser.add_argument("--below", type=float, default=0.0, help="slack under which the tables list endpoints, in ps")
    parser.add_argument("--breakdown", action="store_true", help="late_CORNER.tsv gives each late path's breakdown")
    parser.add_argument("--groups", help="sinks table of flow/clock_groups.tcl, for the classes of gated paths")
    args = parser.parse_args()
    if args.groups:
        try:
            read_groups(args.groups)
        except (FileNotFoundError, KeyError) as error:
            print(f"timing classes: FAIL, no clock groups, {error}")
            return 1
        if not CLOCK_GROUPS:
            print(f"timing classes: FAIL, no registers in {args.groups}")
            return 1
    corners = args.corners.split(",")

    counts = {}
    order = []
    worst_end = {}
    try:
        for corner in corners:
            for side in ("max", "min"):
                for row in read_tsv(os.path.join(args.folder, f"ends_{corner}_{side}.tsv")):
                    slack = float(row["slack_ps"])
                    label = classify(row["end"], row["start"])
                    if label not in counts:
                        counts[label] = {}
                        order.append(label)
                    count, worst = counts[label].get((corner, side), (0, float("inf")))
                    counts[label][(corner, side)] = (count + (slack < 0), min(worst, slack))
                    if corner == corners[0] and side == "max":
                        best = worst_end.get(label)
                        if best is None or slack < best[2]:
                            worst_end[label] = (row["end"], row["start"], slack)
        late_path = os.path.join(args.folder, f"late_{corners[0]}.tsv")
        late = {row["end"]: row for row in read_tsv(late_path)} if args.breakdown else {}
    except (FileNotFoundError, KeyError, ValueError) as error:
        print(f"timing classes: FAIL, {error}")
        return 1

    port_rows = []
    try:
        for corner in corners:
            groups = {}
            for row in read_tsv(os.path.join(args.folder, f"ports_{corner}.tsv")):
                label = first_match(INPUT_GROUPS + OUTPUT_GROUPS, row["port"])
                if label is None:
                    raise ValueError(f"port of no group: {row['port']}")
                for side in ("setup_ps", "hold_ps"):
                    if row[side] != "none":
                        value = float(row[side])
                        groups.setdefault((label, side), []).append(value)
            port_rows.append((corner, groups))
    except (FileNotFoundError, KeyError, ValueError) as error:
        print(f"timing classes: FAIL, {error}")
        return 1

    heads = ["class"] + [f"{side} {corner}" for side in ("setup", "hold") for corner in corners]
    rows = []
    for label in sorted(order, key=lambda name: min(v[1] for (_, side), v in counts[name].items()) if False else (
            min([v[1] for (_, side), v in counts[name].items() if side == "max"] or [float("inf")]),
            min(v[1] for v in counts[name].values()))):
        cells = [label]
        for side in ("max", "min"):
            for corner in corners:
                count, worst = counts[label].get((corner, side), (0, None))
                cells.append("-" if worst is None else f"{count} / {worst:.1f}")
        rows.append(cells)
    widths = [max(len(str(r[i])) for r in rows + [heads]) for i in range(len(heads))]
    print(f"Endpoints below 0 ps by class and the worst slack of those below {args.below:g} ps: count / worst in ps")
    print("  ".join(h.ljust(w) for h, w in zip(heads, widths)))
    for cells in rows:
        print("  ".join(str(c).ljust(w) for c, w in zip(cells, widths)))
    print()
    print("Worst slack through each port group, met or not: setup / hold in ps")
    labels = sorted({label for _, groups in port_rows for (label, _) in groups})
    for label in labels:
        cells = []
        for corner, groups in port_rows:
            setup = min(groups.get((label, "setup_ps"), [float("nan")]))
            hold = min(groups.get((label, "hold_ps"), [float("nan")]))
            cells.append(f"{corner.upper()} {setup:.1f} / {hold:.1f}")
        print(f"  {label}: " + ", ".join(cells))
    print()
    print(f"Worst late path of each class at {corners[0].upper()}: slack, start -> end, logic / wire / skew ps, gates, length um")
    for label in sorted(worst_end, key=lambda name: worst_end[name][2]):
        end, start, slack = worst_end[label]
        detail = late.get(end)
        parts = ""
        if detail:
            parts = (f"{detail['logic']} / {detail['wire']} / {detail['skew']}, "
                     f"{detail['gates']} gates, {detail['length']} um")
        print(f"  {label}: {slack:.1f}, {start} -> {end}; {parts}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
