#!/usr/bin/env python3
"""Threshold-voltage mix, starting utilization and outline of the lane's layout."""

import argparse
import os
import re
import sys

# Targets of the specification (floorplan and cell budget sections)
SLVT_SHARE_MAX = 25.0
START_UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 1.5
OUTLINE_RATIO = 1.5
OUTLINE_TOLERANCE = 0.02
FLAVOURS = {"_L_": "LVT", "_R_": "RVT", "_SL_": "SLVT"}
LEFT_OUT = ("WELLTAP", "SPACER", "ANTENNACELL", "ENDCAP")


def fail(text):
    sys.exit("cell_mix: " + text)


def read_settings(path):
    """LEF files and the scan map from the flow settings, as make would expand them."""
    try:
        text = open(path).read().replace("\\\n", " ")
    except OSError as error:
        fail("cannot read settings %s: %s" % (path, error))
    values = {"FLOW_HOME": os.environ.get("FLOW_HOME", "/opt/orfs/flow")}
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*\??=\s*(.*)$", line)
        if match:
            value = re.sub(r"\$\(([A-Z_0-9]+)\)", lambda m: values.get(m.group(1), ""), match.group(2))
            values[match.group(1)] = " ".join(value.split())
    for name in ("SC_LEF", "ADDITIONAL_LEFS", "SCAN_FLOP_MAP"):
        if not values.get(name):
            fail("settings %s have no %s" % (path, name))
    return (values["SC_LEF"] + " " + values["ADDITIONAL_LEFS"]).split(), values["SCAN_FLOP_MAP"]


def read_lefs(paths):
    """Size, class and flavour of every macro in the LEF files."""
    cells = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail("cannot read LEF %s: %s" % (path, error))
        name = os.path.basename(path)
        flavour = next((value for key, value in FLAVOURS.items() if key in name), None)
        found = 0
        for macro in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M):
            body = macro.group(2)
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS ([A-Z ]+?)\s*;", body, re.M)
            if not size or not kind:
                fail("macro %s in %s has no SIZE or CLASS" % (macro.group(1), path))
            cells[macro.group(1)] = {
                "area": float(size.group(1)) * float(size.group(2)),
                "class": kind.group(1),
                "flavour": flavour,
            }
            found += 1
        if not found:
            fail("no MACRO in %s" % path)
    return cells


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail("cannot read DEF %s: %s" % (path, error))
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not die or not section:
        fail("%s has no UNITS, DIEAREA or COMPONENTS section" % path)
    scale = float(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]

    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        fail("%s has no rows" % path)
    boxes = []
    for _, x, y, count_x, _, step_x, _ in rows:
        x, y = int(x) / scale, int(y) / scale
        boxes.append((x, y, x + int(count_x) * int(step_x) / scale))

    components = re.findall(r"^\s*- (\S+) (\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        fail("%s declares %s components but lists %d" % (path, section.group(1), len(components)))
    return die_box, boxes, [master for _, master in components]


def core_area(boxes, row_height):
    """Core area from the row boxes, one row height tall each."""
    low_x = min(box[0] for box in boxes)
    low_y = min(box[1] for box in boxes)
    high_x = max(box[2] for box in boxes)
    high_y = max(box[1] for box in boxes) + row_height
    return (high_x - low_x) * (high_y - low_y)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="layout whose cells are counted by flavour")
    parser.add_argument("--floorplan-def", help="layout of the floorplan stage; default 2_floorplan.def beside --def")
    parser.add_argument("--settings", help="flow settings, for the LEF files and the scan map")
    parser.add_argument("--lef", nargs="+", help="cell and macro LEF files, in place of the settings'")
    parser.add_argument("--scan-map", default="", help="flop:scan flop pairs, as SCAN_FLOP_MAP")
    parser.add_argument("--row-height", type=float, default=0.27)
    args = parser.parse_args()

    if args.settings:
        lefs, scan_pairs = read_settings(args.settings)
        args.lef = args.lef or lefs
        args.scan_map = args.scan_map or scan_pairs
    if not args.lef:
        fail("give --settings or --lef")
    if not args.floorplan_def:
        args.floorplan_def = os.path.join(os.path.dirname(args.layout), "2_floorplan.def")

    cells = read_lefs(args.lef)
    failures = []

    # Threshold-voltage mix of the standard cells, taps and fill aside
    _, _, masters = read_def(args.layout)
    counts = {"LVT": 0, "RVT": 0, "SLVT": 0}
    unknown = set()
    for master in masters:
        cell = cells.get(master)
        if cell is None:
            unknown.add(master)
            continue
        if not cell["class"].startswith("CORE") or any(word in cell["class"] for word in LEFT_OUT):
            continue
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        if cell["flavour"] is None:
            unknown.add(master)
            continue
        counts[cell["flavour"]] += 1
    if unknown:
        fail("%d masters of %s are in no cell LEF, such as %s" % (len(unknown), args.layout, sorted(unknown)[0]))
    total = sum(counts.values())
    if total == 0:
        fail("%s has no standard cells" % args.layout)
    share = 100.0 * counts["SLVT"] / total
    print("cells of %s: %d (LVT %d, RVT %d, SLVT %d)" % (args.layout, total, counts["LVT"], counts["RVT"], counts["SLVT"]))
    verdict = "ok" if share <= SLVT_SHARE_MAX else "FAIL"
    print("SLVT share: %.1f%% of cells, at most %.0f%%: %s" % (share, SLVT_SHARE_MAX, verdict))
    if verdict == "FAIL":
        failures.append("SLVT share %.1f%%" % share)

    # Starting utilization: synthesized cells with flops at scan-flop area, and macros, over the core
    die, boxes, masters = read_def(args.floorplan_def)
    scan_map = {}
    for pair in args.scan_map.split():
        flop, _, scan = pair.partition(":")
        if not scan:
            fail("scan map entry %s is not FLOP:SCAN_FLOP" % pair)
        scan_map[flop] = scan
    area = 0.0
    for master in masters:
        cell = cells.get(master)
        if cell is None:
            fail("master %s of %s is in no LEF" % (master, args.floorplan_def))
        if any(word in cell["class"] for word in LEFT_OUT) or master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        base, _, flavour = master.partition("_ASAP7_75t_")
        if base in scan_map:
            twin = "%s_ASAP7_75t_%s" % (scan_map[base], flavour)
            if twin not in cells:
                fail("scan twin %s of %s is in no LEF" % (twin, master))
            cell = cells[twin]
        area += cell["area"]
    core = core_area(boxes, args.row_height)
    utilization = 100.0 * area / core
    verdict = "ok" if abs(utilization - START_UTILIZATION) <= UTILIZATION_TOLERANCE else "FAIL"
    print("starting utilization of %s: %.1f%% (%.0f of %.0f um2), planned %.0f%% +- %.1f: %s"
          % (args.floorplan_def, utilization, area, core, START_UTILIZATION, UTILIZATION_TOLERANCE, verdict))
    if verdict == "FAIL":
        failures.append("starting utilization %.1f%%" % utilization)

    # Outline, wider than tall
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = width / height
    verdict = "ok" if width > height and abs(ratio - OUTLINE_RATIO) <= OUTLINE_TOLERANCE * OUTLINE_RATIO else "FAIL"
    print("outline: %.2f x %.2f um, ratio %.3f, planned %.1f:1 wider than tall: %s" % (width, height, ratio, OUTLINE_RATIO, verdict))
    if verdict == "FAIL":
        failures.append("outline %.2f x %.2f um" % (width, height))

    print("FIGURE cell_mix slvt_share_pct=%.1f start_utilization_pct=%.1f outline_ratio=%.3f" % (share, utilization, ratio))
    if failures:
        print("cell_mix: failed: %s" % ", ".join(failures))
        return 1
    print("cell_mix: every target met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
