#!/usr/bin/env python3
"""Sets the block's Liberty beside its routed timing, port group by port group, as a reST table."""

import argparse
import bisect
import csv
import fnmatch
import re
import sys

GROUPS = [
    ("Receive A", ["rxa_data[*]", "rxa_valid", "rxa_cw"]),
    ("Receive B", ["rxb_data[*]", "rxb_valid", "rxb_cw"]),
    ("Transmit A, data", ["txa_data[*]", "txa_cw"]),
    ("Transmit A, ready", ["txa_ready"]),
    ("Transmit B, data", ["txb_data[*]", "txb_cw"]),
    ("Transmit B, ready", ["txb_ready"]),
    ("Trigger in", ["trig_in[*]"]),
    ("Trigger out", ["trig_out[*]"]),
    ("Register port in", ["reg_req", "reg_write", "reg_addr[*]", "reg_wdata[*]"]),
    ("Register port out", ["reg_rdata[*]", "reg_ack"]),
]

# Figure: the Liberty arcs that give it, whether only early (True) or late (False) groups count, the
# worst of a group, and how the chip's timing applies its own margins to the arc
FIGURES = {
    "setup": ("setup_rising", None, max, "uncertainty_setup"),
    "hold": ("hold_rising", None, max, "uncertainty_hold"),
    "clock_to_output_max": ("rising_edge", False, max, "late"),
    "clock_to_output_min": ("rising_edge", True, min, "early"),
    "latency_max": ("max_clock_tree_path", None, max, "late"),
    "latency_min": ("min_clock_tree_path", None, min, "early"),
}
FIGURE_NAMES = {
    "setup": "setup",
    "hold": "hold",
    "clock_to_output_max": "clock to output, latest",
    "clock_to_output_min": "clock to output, earliest",
    "latency_max": "latest register",
    "latency_min": "earliest register",
}
TABLES = ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")


def fail(text):
    sys.exit("views_table: " + text)


# Liberty: groups as (kind, arguments, attributes, children)
TOKEN = re.compile(r'/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group()
        if token.startswith("/*") or token == "\\\n":
            continue
        yield token


def parse_group(stream, kind, arguments):
    attributes = {}
    children = []
    for token in stream:
        if token == "}":
            return (kind, arguments, attributes, children)
        name = token
        token = next(stream)
        if token == ":":
            value = next(stream)
            for token in stream:
                if token == ";":
                    break
            attributes[name] = value.strip('"')
        elif token == "(":
            values = []
            for token in stream:
                if token == ")":
                    break
                if token != ",":
                    values.append(token.strip('"'))
            token = next(stream)
            if token == "{":
                children.append(parse_group(stream, name, values))
            else:
                attributes[name] = values
    return (kind, arguments, attributes, children)


def read_liberty(path):
    stream = tokens(open(path).read())
    for token in stream:
        if token == "library":
            next(stream)
            name = next(stream)
            next(stream)
            next(stream)
            return parse_group(stream, "library", [name.strip('"')])
    fail("%s holds no library" % path)


def numbers(values):
    return [float(item) for value in values for item in value.split(",") if item.strip()]


class Table:
    def __init__(self, group, templates):
        kind, arguments, attributes, children = group
        template = templates.get(arguments[0], {}) if arguments else {}
        self.variables = [template.get("variable_1"), template.get("variable_2")]
        self.index = [numbers(attributes.get(key, template.get(key, []))) for key in ("index_1", "index_2")]
        rows = attributes["values"]
        self.values = [numbers([row]) for row in rows]

    def at(self, point):
        if not self.index[0]:
            return self.values[0][0]
        spots = [point.get(variable, 0.0) for variable in self.variables]
        if not self.index[1]:
            return interpolate(self.index[0], self.values[0] if len(self.values) == 1 else
                               [row[0] for row in self.values], spots[0])
        column = [interpolate(self.index[1], row, spots[1]) for row in self.values]
        return interpolate(self.index[0], column, spots[0])


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    at = min(max(bisect.bisect_right(index, x) - 1, 0), len(index) - 2)
    x0, x1 = index[at], index[at + 1]
    return values[at] + (values[at + 1] - values[at]) * (x - x0) / (x1 - x0)


def cell_pins(cell):
    for child in cell[3]:
        if child[0] == "pin":
            yield child
        elif child[0] == "bus":
            yield from (pin for pin in child[3] if pin[0] == "pin")


def liberty_figures(library, load):
    templates = {group[1][0]: group[2] for group in library[3] if group[0] == "lu_table_template"}
    cells = [child for child in library[3] if child[0] == "cell"]
    if len(cells) != 1:
        fail("the Liberty holds %d cells, not one" % len(cells))
    figures = {}
    for pin in cell_pins(cells[0]):
        name = pin[1][0]
        point = {
            "related_pin_transition": 0.0,
            "constrained_pin_transition": 0.0,
            "input_net_transition": 0.0,
            "total_output_net_capacitance": float(pin[2].get("capacitance", 0.0)) + load,
        }
        for timing in pin[3]:
            if timing[0] != "timing":
                continue
            attributes = timing[2]
            early = "sdf_cond" in attributes
            for figure, (kind, early_wanted, worst, margin) in FIGURES.items():
                if attributes.get("timing_type") != kind or early_wanted not in (None, early):
                    continue
                # The tree paths hold the rising and the falling edge: the registers take the rising one.
                names = ("cell_rise",) if kind.endswith("clock_tree_path") else TABLES
                values = [Table(table, templates).at(point) for table in timing[3] if table[0] in names]
                if values:
                    key = (name, attributes.get("related_pin", name), figure)
                    figures[key] = worst(values + ([figures[key]] if key in figures else []))
    return figures


# Margins that the chip's timing adds to the block's arcs: its derates on delays, its uncertainty on checks
def read_margins(path):
    text = open(path).read()
    margins = {}
    for side, value in re.findall(r"^\s*set_timing_derate\s+-(early|late)\s+([\d.]+)\s+-cell_delay\s*$", text, re.M):
        margins[side] = float(value)
    for side, value, clocks in re.findall(r"^\s*set_clock_uncertainty\s+-(setup|hold)\s+([\d.]+)\s+"
                                          r"\[get_clocks\s+\{?([^}\]]+)\}?\]", text, re.M):
        for clock in clocks.split():
            margins[("uncertainty_" + side, clock)] = float(value)
    if "early" not in margins or "late" not in margins:
        fail("%s sets no plain cell derates" % path)
    return margins


def with_margin(value, margin, clock, margins):
    if margin in ("early", "late"):
        return value * margins[margin]
    if (margin, clock) not in margins:
        fail("no %s of %s" % (margin.replace("_", " "), clock))
    return value + margins[(margin, clock)]


def read_routed(path):
    routed = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            routed[(row["port"], row["clock"], row["figure"])] = float(row["value_ps"])
    if not routed:
        fail("%s holds no routed figure" % path)
    return routed


def print_table(title, header, rows):
    print(".. list-table:: " + title)
    print("   :header-rows: 1")
    print()
    for row in [header] + rows:
        print("   * - " + row[0])
        for cell in row[1:]:
            print("     - " + cell)
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--routed", required=True, help="table of flow/views_check.tcl")
    parser.add_argument("--ports-sdc", required=True, help="the views' port constraints, for the output load")
    parser.add_argument("--clocks-sdc", required=True, help="the clock constraints, for derates and uncertainty")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--tolerance-ps", type=float, default=1.0)
    args = parser.parse_args()

    load = re.search(r"^\s*set_load\s+([\d.]+)\s+\[all_outputs\]", open(args.ports_sdc).read(), re.M)
    if not load:
        fail("%s sets no load on all outputs" % args.ports_sdc)
    modelled = liberty_figures(read_liberty(args.liberty), float(load.group(1)))
    margins = read_margins(args.clocks_sdc)
    routed = read_routed(args.routed)

    # Each group's worst routed port, with the widest residual of the group
    misses = []

    def compare(port_patterns, figures):
        rows = []
        for figure in figures:
            kind, early_wanted, worst, margin = FIGURES[figure]
            found = []
            for (port, clock, name), value in routed.items():
                if name != figure or not any(fnmatch.fnmatchcase(port, pattern.replace("[", "[[]"))
                                             for pattern in port_patterns):
                    continue
                key = (port, port if figure.startswith("latency") else clock, figure)
                if key not in modelled:
                    fail("the Liberty has no %s of %s against %s" % (FIGURE_NAMES[figure], port, clock))
                adjusted = with_margin(modelled[key], margin, clock, margins)
                found.append((value, port, clock, modelled[key], adjusted))
            if found:
                value, port, clock, model, adjusted = worst(found)
                residual = max((item[4] - item[0] for item in found), key=abs)
                misses.extend("%s %s: Liberty with margins %.1f ps, routed %.1f ps" % (item[1], FIGURE_NAMES[figure],
                              item[4], item[0]) for item in found if abs(item[4] - item[0]) > args.tolerance_ps)
                rows.append(["%s (%s)" % (FIGURE_NAMES[figure], clock), "``%s``" % port, "%.1f" % model,
                             "%.1f" % adjusted, "%.1f" % value, "%+.1f" % (round(residual, 1) + 0.0)])
        return rows

    rows = []
    for title, patterns in GROUPS:
        rows += [[title] + row for row in compare(patterns, ("setup", "hold", "clock_to_output_max",
                                                             "clock_to_output_min"))]
    if not rows:
        fail("no port of the groups was timed")
    print_table("Liberty at %s against the routed timing (ps, from the clock at its pin)" % args.corner,
                ["Port group", "Figure", "Worst port", "Liberty", "Liberty with margins", "Routed",
                 "Residual, widest in the group"], rows)

    clocks = sorted({port for port, clock, figure in routed if figure.startswith("latency")})
    rows = []
    for clock in clocks:
        rows += [["``%s``" % clock, row[0].split(" (")[0]] + row[2:] for row in compare([clock], ("latency_min", "latency_max"))]
        mean = [value for (port, name, figure), value in routed.items() if port == clock and figure == "latency_mean"]
        rows += [["``%s``" % clock, "mean of early and late", "", "", "%.1f" % value, ""] for value in mean]
    print_table("Clock tree paths at %s (ps)" % args.corner,
                ["Clock", "Figure", "Liberty", "Liberty with margins", "Routed", "Residual"], rows)

    if misses:
        for miss in misses[:10]:
            print("FAIL: " + miss, file=sys.stderr)
        fail("%d figures of the Liberty are more than %.1f ps off the routed timing" % (len(misses), args.tolerance_ps))
    print("views_table: every figure of the Liberty within %.1f ps of the routed timing" % args.tolerance_ps,
          file=sys.stderr)


if __name__ == "__main__":
    main()
