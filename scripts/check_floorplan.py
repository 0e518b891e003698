#!/usr/bin/env python3
"""Holds a layout's DEF and the flow settings to the floorplan and scan targets of the lane."""

import argparse
import os
import re
import sys

PIN_PLAN = [
    # pattern, edge, part of the edge
    (r"rxa_.*", "west", "lower"),
    (r"txb_.*", "west", "upper"),
    (r"rxb_.*", "east", "upper"),
    (r"txa_.*", "east", "lower"),
    (r"trig_(in|out)\[\d+\]", "north", "beside_b_macros"),
    (r"reg_.*|cfg_clk|cfg_rst_n", "north", "any"),
    (r"core_clk|core_rst_n|tx_clk|tx_rst_n", "south", "centre"),
    (r"test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\]", "south", "any"),
]
SIDE_LAYERS = {"west": "M4", "east": "M4", "north": "M5", "south": "M5"}
TRACK_PITCH = {"M4": 0.048, "M5": 0.048}
PIN_TRACK_STEP = 4
MACRO_COUNT = 12
UTILIZATION_TOLERANCE = {"floorplan": (-1.5, 1.5), "global": (-1.5, 4.0), "placed": (-1.5, 8.0)}
CENTRE_WINDOW = 0.1
TRIGGER_REACH = 15.0


def read_settings(path):
    text = open(path).read().replace("\\\n", " ")
    values = {"FLOW_HOME": os.environ.get("FLOW_HOME", "/opt/orfs/flow")}
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*\??=\s*(.*)$", line)
        if not match:
            continue
        name, value = match.group(1), match.group(2).strip()
        value = re.sub(r"\$\(([A-Z_0-9]+)\)", lambda m: values.get(m.group(1), ""), value)
        values[name] = " ".join(value.split())
    return values


def read_lef_sizes(paths):
    sizes, pin_sides = {}, {}
    for path in paths:
        if not os.path.exists(path):
            continue
        text = open(path).read()
        for macro in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M):
            name, body = macro.group(1), macro.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if not size:
                continue
            width, height = float(size.group(1)), float(size.group(2))
            sizes[name] = (width, height)
            xs = []
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                if "USE SIGNAL" not in pin.group(2):
                    continue
                for rect in re.finditer(r"RECT ([\d.]+) [\d.]+ ([\d.]+) [\d.]+", pin.group(2)):
                    xs.append((float(rect.group(1)) + float(rect.group(2))) / 2)
            if xs:
                mean = sum(xs) / len(xs)
                pin_sides[name] = "left" if mean < width / 4 else ("right" if mean > 3 * width / 4 else "spread")
    return sizes, pin_sides


def statements(text, section):
    match = re.search(r"^%s\b[^;]*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip()]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count_x, count_y, step_x, _ = match.groups()
        rows.append((int(x) / units, int(y) / units, (int(x) + int(count_x) * int(step_x)) / units))
    components = {}
    for statement in statements(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, master, rest = unescape(match.group(1)), match.group(2), match.group(3)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", rest)
        components[name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
            "halo": [int(v) / units for v in halo.groups()] if halo else None,
        }
    pins = {}
    for statement in statements(text, "PINS"):
        match = re.match(r"- (\S+) ", statement)
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if match:
            pins[unescape(match.group(1))] = {
                "layer": layer.group(1) if layer else None,
                "x": int(place.group(1)) / units if place else None,
                "y": int(place.group(2)) / units if place else None,
            }
    nets = {}
    for statement in statements(text, "NETS"):
        match = re.match(r"- (\S+)(.*)", statement, re.S)
        if match:
            # Pins only: the wiring of a routed layout follows the first '+'
            connections = match.group(2).split(" + ", 1)[0]
            nets[unescape(match.group(1))] = [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", connections)]
    regions = re.findall(r"^\s*- (\S+) ((?:\( -?\d+ -?\d+ \) ?)+)", (re.search(r"REGIONS.*?END REGIONS", text, re.S) or re.match("", "")).group(0), re.M)
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets, "regions": regions}


class Checker:
    def __init__(self):
        self.failures = []
        self.groups = {}
        self.passed = 0

    def expect(self, condition, message, group=None):
        """A failure with a group is reported once, with a count and the first few names."""
        if condition:
            self.passed += 1
        elif group is None:
            self.failures.append(message)
        else:
            if group not in self.groups:
                self.groups[group] = []
                self.failures.append(group)
            self.groups[group].append(message)
        return condition

    def report(self):
        lines = []
        for failure in self.failures:
            if failure in self.groups:
                names = self.groups[failure]
                lines.append("%s: %d, such as %s" % (failure, len(names), ", ".join(names[:4])))
            else:
                lines.append(failure)
        return lines


def check(layout, settings, stage):
    result = Checker()
    die_lx, die_ly, die_ux, die_uy = layout["die"]
    width, height = die_ux - die_lx, die_uy - die_ly
    components = layout["components"]

    lefs = (settings.get("SC_LEF", "") + " " + settings.get("ADDITIONAL_LEFS", "")).split()
    sizes, pin_sides = read_lef_sizes(lefs)
    result.expect(sizes, "no cell sizes could be read from the LEF files in the settings (%s)" % " ".join(lefs))
    if not sizes:
        return result

    # Outline
    aspect = float(settings["CORE_ASPECT_RATIO"])
    result.expect(width > height, "outline is %.2f x %.2f um, not wider than tall" % (width, height))
    result.expect(abs(width / height - aspect) <= 0.05 * aspect,
                  "outline ratio is %.3f, planned %.2f" % (width / height, aspect))

    # Core from the rows
    result.expect(layout["rows"], "the DEF has no rows")
    if not layout["rows"]:
        return result
    core_lx = min(r[0] for r in layout["rows"])
    core_ly = min(r[1] for r in layout["rows"])
    core_ux = max(r[2] for r in layout["rows"])
    core_uy = max(r[1] for r in layout["rows"]) + 0.27
    core_area = (core_ux - core_lx) * (core_uy - core_ly)

    # Utilization: cells other than taps and fill, flops at scan-flop area, and macros, over the core
    scan_map = dict(pair.split(":") for pair in settings.get("SCAN_FLOP_MAP", "").split())
    cell_area, unknown = 0.0, set()
    for component in components.values():
        master = component["master"]
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        base, _, flavour = master.partition("_ASAP7_75t_")
        if base in scan_map:
            master = "%s_ASAP7_75t_%s" % (scan_map[base], flavour)
        if master not in sizes:
            unknown.add(master)
            continue
        cell_area += sizes[master][0] * sizes[master][1]
    result.expect(not unknown, "cells of unknown size: %s" % " ".join(sorted(unknown)[:5]))
    utilization = 100 * cell_area / core_area
    target = float(settings["CORE_UTILIZATION"])
    low, high = UTILIZATION_TOLERANCE[stage]
    result.expect(target + low <= utilization <= target + high,
                  "utilization is %.1f%%, planned %.0f%% (%+.1f to %+.1f points at this stage)" % (utilization, target, low, high))

    # Macros: count, rows flush with the core edges, pins facing each pair's channel, keep-outs
    macro_name = settings["MACRO_NAME"]
    macros = {name: c for name, c in components.items() if c["master"] == macro_name}
    result.expect(len(macros) == MACRO_COUNT, "%d %s macros, planned %d" % (len(macros), macro_name, MACRO_COUNT))
    macro_width, macro_height = sizes.get(macro_name, (0, 0))
    pins_at = pin_sides.get(macro_name, "left")
    facing = {"N": pins_at, "FS": pins_at, "FN": "right" if pins_at == "left" else "left", "S": "right" if pins_at == "left" else "left"}
    halo = float(settings["MACRO_HALO"])
    channel = float(settings["MACRO_CHANNEL"])
    for direction, edge in (("u_dir_a.", "south"), ("u_dir_b.", "north")):
        row = sorted((c["x"], name, c) for name, c in macros.items() if name.startswith(direction))
        for x, name, c in row:
            if edge == "south":
                result.expect(abs(c["y"] - core_ly) < 0.001, "macro %s is not flush with the south core edge (y %.3f, core %.3f)" % (name, c["y"], core_ly))
            else:
                result.expect(abs(c["y"] + macro_height - core_uy) < 0.001, "macro %s is not flush with the north core edge (top %.3f, core %.3f)" % (name, c["y"] + macro_height, core_uy))
            result.expect(c["status"] in ("FIXED", "FIRM", "COVER"), "macro %s is not fixed" % name)
            result.expect(c["halo"] is not None and min(c["halo"]) >= halo - 0.001, "macro %s has no keep-out of %.1f um" % (name, halo))
        for pair in range(len(row) // 2):
            (west_x, west, west_c), (east_x, east, east_c) = row[2 * pair], row[2 * pair + 1]
            result.expect(facing.get(west_c["orient"]) == "right", "macro %s (%s) does not face its pin channel to the east" % (west, west_c["orient"]))
            result.expect(facing.get(east_c["orient"]) == "left", "macro %s (%s) does not face its pin channel to the west" % (east, east_c["orient"]))
            gap = east_x - (west_x + macro_width)
            result.expect(abs(gap - channel) <= 0.5, "pin channel between %s and %s is %.2f um, planned %.1f" % (west, east, gap, channel))

    # Keep-outs: no standard cell inside a macro's halo, once the cells are legal
    boxes = [(c["x"] - halo, c["y"] - halo, c["x"] + macro_width + halo, c["y"] + macro_height + halo) for c in macros.values()]
    intruders = []
    for name, c in components.items():
        if c["master"] == macro_name or c["x"] is None or c["master"] not in sizes:
            continue
        cw, ch = sizes[c["master"]]
        for x0, y0, x1, y1 in boxes:
            if c["x"] < x1 - 0.001 and c["x"] + cw > x0 + 0.001 and c["y"] < y1 - 0.001 and c["y"] + ch > y0 + 0.001:
                intruders.append(name)
                break
    result.expect(stage != "placed" or not intruders, "%d cells inside macro keep-outs, such as %s" % (len(intruders), " ".join(intruders[:3])))

    # Pins: every one on its planned edge and layer, four tracks apart
    b_macros = [c["x"] for name, c in macros.items() if name.startswith("u_dir_b.")]
    by_edge = {}
    for name, pin in layout["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        plan = next(((edge, part) for pattern, edge, part in PIN_PLAN if re.fullmatch(pattern, name)), None)
        if not result.expect(plan, name, "pins not in the pin plan"):
            continue
        if not result.expect(pin["x"] is not None, name, "pins not placed"):
            continue
        edge, part = plan
        distances = {"west": pin["x"] - die_lx, "east": die_ux - pin["x"], "south": pin["y"] - die_ly, "north": die_uy - pin["y"]}
        actual = min(distances, key=distances.get)
        result.expect(actual == edge, "%s on %s" % (name, actual), "pins off their planned edge")
        result.expect(pin["layer"] == SIDE_LAYERS[edge], "%s on %s" % (name, pin["layer"]), "pins off their planned layer (M4 west and east, M5 north and south)")
        if part == "lower":
            result.expect(pin["y"] < (die_ly + die_uy) / 2, name, "pins not in the lower half of their edge")
        elif part == "upper":
            result.expect(pin["y"] > (die_ly + die_uy) / 2, name, "pins not in the upper half of their edge")
        elif part == "centre":
            result.expect(abs(pin["x"] - (die_lx + die_ux) / 2) <= CENTRE_WINDOW * width, name, "pins not at the centre of their edge")
        elif part == "beside_b_macros" and b_macros:
            row_lx, row_ux = min(b_macros), max(b_macros) + macro_width
            beside = (row_ux <= pin["x"] <= row_ux + TRIGGER_REACH) or (row_lx - TRIGGER_REACH <= pin["x"] <= row_lx)
            result.expect(beside, name, "trigger pins not beside direction B's macro row")
        by_edge.setdefault(edge, []).append(pin["y"] if edge in ("west", "east") else pin["x"])
    for edge, places in by_edge.items():
        places.sort()
        step = TRACK_PITCH[SIDE_LAYERS[edge]] * PIN_TRACK_STEP
        closest = min((b - a for a, b in zip(places, places[1:])), default=step)
        result.expect(closest >= step - 0.001, "pins on the %s edge stand %.3f um apart, less than %d tracks" % (edge, closest, PIN_TRACK_STEP))

    # Regions: each direction's cells in its band
    region_names = [name for name, _ in layout["regions"]]
    for region in ("region_dir_a", "region_dir_b", "region_trigger"):
        result.expect(region in region_names, "the DEF has no %s" % region)

    # Scan chains
    plan = settings.get("SCAN_CHAIN_CLOCKS", "").split()
    result.expect(len(plan) == 16, "the settings plan %d scan chains, not 16" % len(plan))
    if stage in ("global", "placed"):
        check_chains(layout, result, len(plan))

    # Routing layers
    result.expect(settings.get("MIN_ROUTING_LAYER") == "M1" and settings.get("MAX_ROUTING_LAYER") == "M7",
                  "signal routing layers are %s to %s, planned M1 to M7" % (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")))
    high_pins = [name for name, pin in layout["pins"].items() if pin["layer"] in ("M8", "M9") and name not in ("VDD", "VSS")]
    result.expect(not high_pins, "signal pins above M7: %s" % " ".join(high_pins[:5]))

    return result


def check_chains(layout, result, count):
    components = layout["components"]
    loads, drives, port_net = {}, {}, {}
    for net, pins in layout["nets"].items():
        for comp, pin in pins:
            if comp == "PIN":
                port_net[pin] = net
            elif pin in ("QN", "Q", "Y"):
                drives[(comp, pin)] = net
            else:
                loads.setdefault(net, []).append((comp, pin))
    scan_flops = {name for name, c in components.items() if c["master"].startswith("SDF")}

    def next_step(net, end, seen):
        """The next scan flop or the chain's end from a net, through up to four buffers."""
        frontier = [net]
        for _ in range(5):
            following = []
            for current in frontier:
                if current == end:
                    return "end", None
                for comp, pin in loads.get(current, []):
                    if pin == "SI" and comp in scan_flops and comp not in seen:
                        return "flop", comp
                    if pin == "A" and components.get(comp, {}).get("master", "").startswith("BUF"):
                        following.append(drives.get((comp, "Y")))
            frontier = [n for n in following if n]
        return None, None

    seen = set()
    for index in range(count):
        net = port_net.get("scan_in[%d]" % index)
        end = port_net.get("scan_out[%d]" % index)
        length, last, kind = 0, None, None
        while net is not None:
            kind, flop = next_step(net, end, seen)
            if kind != "flop":
                break
            seen.add(flop)
            length += 1
            last = flop
            net = drives.get((flop, "QN"))
        result.expect(kind == "end" and length > 0, "scan chain %d does not run from scan_in[%d] to scan_out[%d]" % (index, index, index))
        if last:
            result.expect("stage_q" not in last, "scan chain %d ends on the synchronizer stage %s" % (index, last))
    result.expect(len(seen) == len(scan_flops), "%d of %d scan flops are on no chain" % (len(scan_flops) - len(seen), len(scan_flops)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--stage", choices=("floorplan", "global", "placed"), default="placed")
    args = parser.parse_args()
    try:
        settings = read_settings(args.settings)
        layout = read_def(args.def_file)
    except (OSError, AttributeError, KeyError, ValueError) as error:
        print("check_floorplan: cannot read %s or %s: %s" % (args.def_file, args.settings, error))
        return 1
    try:
        result = check(layout, settings, args.stage)
    except KeyError as error:
        print("check_floorplan: setting %s is missing" % error)
        return 1
    for line in result.report():
        print("FAIL %s" % line)
    print("check_floorplan: %s, %d checks passed, %d failed" % (args.def_file, result.passed, len(result.failures)))
    return 1 if result.failures or not result.passed else 0


if __name__ == "__main__":
    sys.exit(main())
