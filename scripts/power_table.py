#!/usr/bin/env python3
"""Workload power of a sign-off run by unit, by kind and by register group."""
import argparse
import collections
import gzip
import json
import re
import sys

CLOCK_PORTS = ("core_clk", "rxa_clk", "rxb_clk", "tx_clk", "cfg_clk")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
UNITS = ("u_rx_eb", "u_descrambler", "u_decoder", "u_delay_buf", "u_rewrite", "u_tx_fifo")
KINDS = ("register clock pins", "register data", "clock tree buffers and gates", "combinational", "leakage")


def table_rows(path):
    """Rows of a tab-separated table, without comments and the header line."""
    lines = [line for line in open(path).read().splitlines() if line and not line.startswith("#")]
    return [line.split("\t") for line in lines[1:]]


def fail(text):
    sys.exit("power table: " + text)


def read_netlist(path):
    """Instances with their master and pin connections, from a flat Verilog netlist."""
    text = open(path).read()
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]+)\s*\)", body))
        cells[name.lstrip("\\")] = (master, {pin: net.lstrip("\\") for pin, net in pins.items()})
    if not cells:
        fail(f"no cells in {path}")
    return cells


def clock_network(cells):
    """Clock tree cells, and for every clocked sink its port clock and the gates above it."""
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append((name, pin))
    tree = set()
    sinks = {}
    for port in CLOCK_PORTS:
        pending = [(port, ())]
        while pending:
            net, gates = pending.pop()
            for name, pin in loads.get(net, []):
                master, pins = cells[name]
                if master.startswith(("BUF", "INV")):
                    tree.add(name)
                    pending.append((pins["Y"], gates))
                elif master.startswith("ICG") and pin == "CLK":
                    tree.add(name)
                    pending.append((pins["GCLK"], gates + (name,)))
                elif pin in ("CLK", "clk"):
                    sinks[name] = (port, gates)
    return tree, sinks


def clock_pin_energy(liberty_files, masters):
    """Mean internal energy (fJ) of one clock cycle at each register's CLK pin, from Liberty."""
    wanted = set(masters)
    energy = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        for match in re.finditer(r"\n  cell \((\S+)\) \{", text):
            cell = match.group(1)
            if cell not in wanted:
                continue
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            start = body.find("pin (CLK)")
            if start < 0:
                continue
            stop = body.find("\n    pin (", start + 1)
            pin = body[start:stop if stop > 0 else len(body)]
            totals = []
            for group in re.finditer(r"internal_power \(\) \{(.*?)\n      \}", pin, re.S):
                total = 0.0
                for kind in ("rise_power", "fall_power"):
                    table = re.search(kind + r" \([^)]*\) \{(.*?)\}", group.group(1), re.S)
                    if table:
                        values = re.search(r"values \((.*?)\);", table.group(1), re.S)
                        numbers = [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", values.group(1))]
                        total += sum(numbers) / len(numbers)
                totals.append(total)
            if totals:
                energy[cell] = sum(totals) / len(totals)
    missing = wanted - set(energy)
    if missing:
        fail("no CLK pin power in Liberty for " + ", ".join(sorted(missing)))
    return energy


def unit_of(name, cells, loads_of):
    """Unit of an instance: its own name, else that of the cells it drives."""
    def by_name(text):
        parts = text.split(".")
        if parts[0] in ("u_dir_a", "u_dir_b"):
            return parts[0] + "." + parts[1] if len(parts) > 2 and parts[1] in UNITS else parts[0] + " (direction control)"
        if parts[0].startswith("u_") and len(parts) > 1:
            return parts[0]
        return None
    unit = by_name(name)
    if unit:
        return unit
    votes = collections.Counter(by_name(load) for load in loads_of.get(name, ()))
    votes.pop(None, None)
    return votes.most_common(1)[0][0] if votes else "top level"


def register_group(name):
    """Register group of a flop: its unit path and register name without bit indices."""
    base = re.sub(r"\$_\w+$", "", name)
    base = re.sub(r"\[\d+\]", "", base)
    return base


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--instances", required=True, help="its power/instances.tsv")
    parser.add_argument("--netlist", required=True, help="the final netlist that it timed")
    parser.add_argument("--loads", required=True, help="register group load rates of the workload (load_rates.tsv)")
    parser.add_argument("--gates", required=True, help="clock edges at each gate in the workload (gate_rates.tsv)")
    parser.add_argument("--liberty", nargs="+", required=True, help="typical Liberty of the cells")
    parser.add_argument("--run", default="", help="name of the run, for the tables' title")
    parser.add_argument("--clock-share", type=float,
                        help="uW of a register's clock per fJ of Liberty CLK energy and per GHz, from an earlier run's "
                             "table, for a layout whose registers that never load are all behind closed gates")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    args = parser.parse_args()

    report = json.load(open(args.report))
    figures = report.get("figures", {})
    for figure in ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                   "leakage_power_mw"):
        if figure not in figures:
            fail(f"{args.report} has no figure {figure}")

    cells = read_netlist(args.netlist)
    tree, sinks = clock_network(cells)
    loads_of = collections.defaultdict(list)
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS and net in drivers:
                loads_of[drivers[net]].append(name)

    edges = {}
    window = None
    for gate, port_edges, gated, window_ns in table_rows(args.gates):
        edges[gate] = int(gated)
        window = float(window_ns)
    for port in CLOCK_PORTS:
        if "u_" + port not in edges:
            fail(f"{args.gates} has no edge count of {port}")

    registers = [name for name, (master, _) in cells.items() if master.startswith(("DFF", "SDF", "ASYNC"))]
    register_set = set(registers)
    energy = clock_pin_energy(args.liberty, {cells[name][0] for name in registers})

    rates = {}
    for group, flops, words, group_edges, loads, rate in table_rows(args.loads):
        rates[group] = (int(flops), float(rate))

    # Clock edges per ns at each register's clock pin, from the innermost gate above it
    def clock_rate(name):
        port, gates = sinks[name]
        # The layout copies a gate into one cell for each cluster, and every copy has its gate's enable.
        gate = re.sub(r"_copy\d+$", "", gates[-1]) if gates else "u_" + port
        if gate not in edges:
            fail(f"no edge count for the gate {gate} above {name}")
        return edges[gate] / window

    instances = []
    for line in open(args.instances).read().splitlines()[1:]:
        name, master, internal, switching, leakage, total = line.split("\t")
        instances.append((name, master, float(internal) * 1e3, float(switching) * 1e3, float(leakage) * 1e3))

    # The clock's share of a register's power is scaled from the registers that never load in the
    # workload (groups with no load at all), whose whole dynamic power is their clock's. Other
    # registers get that power per clock edge, weighted by their cell's Liberty energy at CLK.
    idle_power = 0.0
    idle_weight = 0.0
    for name, master, internal, switching, leakage in instances:
        if name in sinks and name in register_set and rates.get(register_group(name), (0, 1.0))[1] == 0.0:
            idle_power += internal + switching
            idle_weight += energy[master] * clock_rate(name)
    if args.clock_share is not None:
        per_weight = args.clock_share * 1e-3
    elif idle_weight == 0.0:
        fail("no register group without loads to scale the clock's share from; give --clock-share")
    else:
        per_weight = idle_power / idle_weight

    unit_power = collections.defaultdict(lambda: collections.Counter())
    group_power = collections.defaultdict(lambda: collections.Counter())
    kind_total = collections.Counter()
    macro_total = 0.0
    seen = 0
    for name, master, internal, switching, leakage in instances:
        if master.startswith("fakeram"):
            macro_total += internal + switching + leakage
            continue
        seen += 1
        if name in tree:
            unit = "clock tree"
            kind = "clock tree buffers and gates"
        else:
            unit = unit_of(name, cells, loads_of)
            kind = "combinational"
        unit_power[unit]["leakage"] += leakage
        kind_total["leakage"] += leakage
        dynamic = internal + switching
        if name in sinks and name in register_set:
            clock = min(dynamic, per_weight * energy[master] * clock_rate(name))
            for target in (unit_power[unit], group_power[register_group(name)]):
                target["register clock pins"] += clock
                target["register data"] += dynamic - clock
                target["flops"] += 1
            group_power[register_group(name)]["leakage"] += leakage
            kind_total["register clock pins"] += clock
            kind_total["register data"] += dynamic - clock
        else:
            unit_power[unit][kind] += dynamic
            kind_total[kind] += dynamic
    if seen == 0:
        fail(f"{args.instances} has no standard cells")

    cell_total = sum(kind_total.values())
    lines = []
    title = f"Workload power by kind{', ' + args.run if args.run else ''} (TT, mW)"
    lines += [".. list-table:: " + title, "   :header-rows: 1", "", "   * - Kind", "     - mW", "     - Share"]
    for kind in KINDS:
        key = kind if kind != "leakage" else "leakage"
        lines += [f"   * - {kind}", f"     - {kind_total[key]:.2f}", f"     - {100 * kind_total[key] / cell_total:.1f}%"]
    lines += ["   * - standard cells", f"     - {cell_total:.2f}", "     - 100%"]
    lines += ["   * - macros (model estimate)", f"     - {figures['macro_power_mw']:.2f}", "     -", ""]
    source = ("as given from an earlier run" if args.clock_share is not None else
              "the dynamic power of the register groups that never load in the workload")
    lines += [f"A register's clock share is {per_weight * 1e3:.3f} uW per fJ of Liberty CLK energy and per GHz, {source}.", ""]
    lines += [f"Sign-off figures: power_mw {figures['power_mw']:.2f}, macro_power_mw {figures['macro_power_mw']:.2f}, "
              f"standard cells {figures['power_mw'] - figures['macro_power_mw']:.2f}, of which sequential "
              f"{figures['sequential_power_mw']:.2f}, clock {figures['clock_power_mw']:.2f}, combinational "
              f"{figures['combinational_power_mw']:.2f}, leakage {figures['leakage_power_mw']:.2f}.", ""]

    lines += [".. list-table:: Standard-cell power by unit (mW)", "   :header-rows: 1", "",
              "   * - Unit", "     - Flops", "     - Register clock pins", "     - Register data",
              "     - Clock tree", "     - Combinational", "     - Leakage", "     - Total"]
    for unit in sorted(unit_power, key=lambda key: -sum(v for k, v in unit_power[key].items() if k != "flops")):
        row = unit_power[unit]
        total = sum(value for key, value in row.items() if key != "flops")
        lines += [f"   * - ``{unit}``", f"     - {row['flops']:,}", f"     - {row['register clock pins']:.2f}",
                  f"     - {row['register data']:.2f}", f"     - {row['clock tree buffers and gates']:.2f}",
                  f"     - {row['combinational']:.2f}", f"     - {row['leakage']:.3f}", f"     - {total:.2f}"]
    lines.append("")

    lines += [".. list-table:: Register groups of 48 flops and more (mW)", "   :header-rows: 1", "",
              "   * - Register group", "     - Flops", "     - Loads per word and cycle", "     - Clock pins",
              "     - Data", "     - Total"]
    for group in sorted(group_power, key=lambda key: -group_power[key]["flops"]):
        row = group_power[group]
        if row["flops"] < 48:
            continue
        rate = rates.get(group)
        rate_text = f"{rate[1]:.2f}%" if rate else "not measured"
        total = row["register clock pins"] + row["register data"] + row["leakage"]
        lines += [f"   * - ``{group}``", f"     - {row['flops']:,}", f"     - {rate_text}",
                  f"     - {row['register clock pins']:.2f}", f"     - {row['register data']:.2f}", f"     - {total:.2f}"]
    lines.append("")
    open(args.out, "w").write("\n".join(lines))
    print("\n".join(lines[:14]))
    print(f"power table: {args.out}, {len(unit_power)} units, {len(group_power)} register groups")


if __name__ == "__main__":
    main()
