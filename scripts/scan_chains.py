#!/usr/bin/env python3
"""Traces the scan chains of a stitched netlist from scan_in to scan_out."""

import argparse
import re
import sys

CHAINS = 16
SCAN_FLOP = re.compile(r"SDF[HL]x\d+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"(BUFx\w+|HB\dxp67)_ASAP7_75t_\w+$")
INVERTER = re.compile(r"INVx\w+_ASAP7_75t_\w+$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def fail(text):
    sys.exit("scan_chains: " + text)


def net_name(text):
    return text.strip().lstrip("\\")


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail("cannot read %s: %s" % (path, error))
    module = re.search(r"^module\s+(\w+)", text, re.M)
    if not module:
        fail("%s holds no module" % path)
    flops = {}
    loads = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), net_name(match.group(2))
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net_name(net) for pin, net in PIN.findall(match.group(3))}
        if SCAN_FLOP.match(cell):
            for needed in ("SI", "SE", "QN", "CLK"):
                if needed not in pins:
                    fail("scan flop %s has no %s connection" % (name, needed))
            flops[name] = pins
            loads.setdefault(pins["SI"], []).append(("flop", name))
        elif BUFFER.match(cell) or INVERTER.match(cell):
            if "A" not in pins or "Y" not in pins:
                # A spare cell, tied at its input and open at its output, carries no chain.
                continue
            kind = "inverter" if INVERTER.match(cell) else "buffer"
            loads.setdefault(pins["A"], []).append((kind, name))
            drivers[name] = pins["Y"]
    assigns = {}
    for target, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
        assigns.setdefault(net_name(source), []).append(net_name(target))
    return module.group(1), flops, loads, drivers, assigns


def next_stop(net, loads, drivers, assigns, chain):
    """The scan inputs and scan_out port reached from a net through buffers and inverters."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == "scan_out[%d]" % chain:
            found.append(("port", current, inversions))
        for target in assigns.get(current, []):
            pending.append((target, inversions))
        for kind, name in loads.get(current, []):
            if kind == "flop":
                found.append(("flop", name, inversions))
            else:
                pending.append((drivers[name], inversions + (kind == "inverter")))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stitch-log", help="log of the scan stitch stage, whose chain lengths must agree")
    parser.add_argument("--tsv", required=True, help="chain, position and instance of every scan flop")
    parser.add_argument("--plusargs", required=True, help="lengths and inversions for the testbench")
    args = parser.parse_args()

    top, flops, loads, drivers, assigns = read_netlist(args.netlist)
    if not flops:
        fail("%s has no scan flops" % args.netlist)

    chains = []
    placed = {}
    for chain in range(CHAINS):
        members = []
        inversions = 0
        net = "scan_in[%d]" % chain
        while True:
            stops = next_stop(net, loads, drivers, assigns, chain)
            if not stops:
                where = members[-1] if members else "scan_in[%d]" % chain
                fail("chain %d stops after %d flops: %s reaches no scan input and not scan_out[%d]"
                     % (chain, len(members), where, chain))
            if len(stops) > 1:
                fail("chain %d forks after %d flops, at net %s: %s"
                     % (chain, len(members), net, ", ".join(stop[1] for stop in stops)))
            kind, name, inverted = stops[0]
            inversions += inverted
            if kind == "port":
                break
            if name in placed:
                fail("chain %d reaches %s, which is already in chain %d" % (chain, name, placed[name]))
            placed[name] = chain
            members.append(name)
            # The scan flop has only QN, so every stage inverts.
            inversions += 1
            net = flops[name]["QN"]
        chains.append((members, inversions % 2))

    left_out = sorted(set(flops) - set(placed))
    if left_out:
        fail("%d scan flops are in no chain, for example %s" % (len(left_out), left_out[0]))

    if args.stitch_log:
        try:
            log = open(args.stitch_log).read()
        except OSError as error:
            fail("cannot read the stitch log %s: %s" % (args.stitch_log, error))
        reported = {int(index): int(count) for index, count in
                    re.findall(r"^scan chain\s+(\d+): \S+, (\d+) flops", log, re.M)}
        if sorted(reported) != list(range(CHAINS)):
            fail("the stitch log %s reports chains %s, not 0 to %d" % (args.stitch_log, sorted(reported), CHAINS - 1))
        for chain, (members, _) in enumerate(chains):
            if reported[chain] != len(members):
                fail("chain %d has %d flops in the netlist and %d in the stitch log"
                     % (chain, len(members), reported[chain]))

    with open(args.tsv, "w") as out:
        out.write("chain\tposition\tinstance\n")
        for chain, (members, _) in enumerate(chains):
            for position, name in enumerate(members):
                out.write("%d\t%d\t%s\n" % (chain, position, name))
    with open(args.plusargs, "w") as out:
        for chain, (members, inverted) in enumerate(chains):
            out.write("+chain%d_length=%d +chain%d_invert=%d\n" % (chain, len(members), chain, inverted))

    for chain, (members, inverted) in enumerate(chains):
        print("chain %2d: %4d flops, output %s" % (chain, len(members), "inverted" if inverted else "true"))
    print("scan_chains: %s has %d scan flops in %d chains" % (top, len(placed), CHAINS))


if __name__ == "__main__":
    main()
