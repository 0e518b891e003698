#!/usr/bin/env python3
"""Insertion and skew at every clock gate cell whose enable or leaf the ECO changed, before and after, from
the clock reports of the start and the ECO, as a table for the run record."""

import argparse
import re


def gate_rows(path):
    rows = {}
    for line in open(path):
        words = line.split()
        if len(words) == 8 and "u_icg" in words[0] and words[2].isdigit() and words[3].isdigit():
            rows[words[0]] = (int(words[3]), float(words[4]), float(words[5]), float(words[6]))
    if not rows:
        raise SystemExit("eco_gate_table: no local gate rows in " + path)
    return rows


def touched(def_path, patterns):
    """Gate cells that drive the clock pin of a new or spare flop of the ECO's DEF."""
    text = open(def_path).read()
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    found = set()
    for statement in nets.split(";"):
        match = re.match(r"\s*- (\S+)(.*)", statement, re.S)
        if not match:
            continue
        pins = re.findall(r"\( (\S+) (\S+) \)", match.group(2).split(" + ", 1)[0])
        clocked = [name for name, pin in pins if pin == "CLK" and any(re.match(p, name.replace("\\", "")) for p in patterns)]
        if not clocked:
            continue
        for name, pin in pins:
            if pin == "GCLK":
                found.add(name.replace("\\", ""))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--before-slow", required=True)
    parser.add_argument("--after-slow", required=True)
    parser.add_argument("--before-fast", required=True)
    parser.add_argument("--after-fast", required=True)
    parser.add_argument("--enable-changed", default=r"u_match\.g_rule\[\d+\]\.u_cg_mask\.u_icg",
                        help="gate cells whose enable the ECO changed (a regular expression)")
    args = parser.parse_args()
    patterns = [r"spare_", r"u_match\.g_rule\[\d+\]\.(jam_count_q|limit_q)", r"u_match\.action_written_q"]
    tables = [gate_rows(path) for path in (args.before_slow, args.after_slow, args.before_fast, args.after_fast)]
    clocking = touched(args.def_file, patterns)
    enabled = {gate for gate in tables[1] if re.match(args.enable_changed, gate)}
    if not enabled:
        raise SystemExit("eco_gate_table: no gate cell matches " + args.enable_changed)
    gates = sorted(clocking | enabled)
    print(".. list-table:: Gate cells whose enable the ECO changed or that clock a new or spare flop (ps; sinks, latest arrival and skew, start then ECO)")
    print("   :header-rows: 1")
    print()
    for title in ("Gate cell", "Change", "Sinks", "SS latest", "SS skew", "FF latest", "FF skew"):
        print("   %s %s" % ("* -" if title == "Gate cell" else "  -", title))
    for gate in gates:
        missing = [index for index, table in enumerate(tables) if gate not in table]
        if missing:
            raise SystemExit("eco_gate_table: %s is missing from report %d" % (gate, missing[0]))
        before_slow, after_slow, before_fast, after_fast = (table[gate] for table in tables)
        print("   * - ``%s``" % gate)
        print("     - %s" % ", ".join(name for name, found in (("enable", gate in enabled), ("new sinks", gate in clocking)) if found))
        print("     - %d, %d" % (before_slow[0], after_slow[0]))
        print("     - %.1f, %.1f" % (before_slow[1], after_slow[1]))
        print("     - %.1f, %.1f" % (before_slow[3], after_slow[3]))
        print("     - %.1f, %.1f" % (before_fast[1], after_fast[1]))
        print("     - %.1f, %.1f" % (before_fast[3], after_fast[3]))


if __name__ == "__main__":
    main()
