#!/usr/bin/env python3
"""Functional patch of a routed layout: the changed registers' fan-in cones of a new netlist.

Both synthesized netlists are cut at their registers, clock gates and macros. Every input pin
of those cells is an endpoint, and an endpoint of the new netlist is changed when a formal
check of the combinational logic, with the cut outputs of equal names as free inputs, can't
prove it equal to the old one. The script writes the cones of the changed and the new
endpoints as Tcl lists for the layout's ECO stage, and a summary.
"""

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL", "fakeram")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def sequential(master):
    return master.startswith(SEQUENTIAL)


def output_pin(master, pin):
    if master.startswith("fakeram"):
        return pin.startswith("rd_out")
    return pin in OUTPUT_PINS


def unescape(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        match = re.search(r"module\s+(\S+)\s*\((.*?)\);(.*)endmodule", text, re.S)
        if not match:
            sys.exit(f"eco_cones: no module in {path}")
        self.top = match.group(1)
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.aliases = {}
        for statement in match.group(3).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split()[0]
            if head in ("input", "output", "inout"):
                declared = re.match(r"\w+\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
                for name in declared.group(4).split(","):
                    name = unescape(name)
                    bits = [name]
                    if declared.group(1):
                        high, low = int(declared.group(2)), int(declared.group(3))
                        bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                    (self.inputs if head == "input" else self.outputs).update(bits)
                continue
            if head == "wire":
                continue
            if head == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                self.aliases[unescape(left)] = unescape(right)
                continue
            cell = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not cell:
                sys.exit(f"eco_cones: unparsed statement in {path}: {statement[:120]}")
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", cell.group(3), re.S):
                net = pin.group(2)
                if not net:
                    continue
                if net.startswith("{"):
                    # A bus pin, most significant bit first
                    bits = [unescape(bit) for bit in net.strip("{} ").split(",")]
                    for number, bit in enumerate(bits):
                        pins[f"{pin.group(1)}[{len(bits) - 1 - number}]"] = bit
                else:
                    pins[pin.group(1)] = unescape(net)
            self.cells[unescape(cell.group(2))] = (cell.group(1), pins)
        if self.aliases:
            sys.exit(f"eco_cones: {len(self.aliases)} assign statements in {path}, which this script does not follow")
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if output_pin(master, pin):
                    self.driver[net] = (name, pin)

    def leaf(self, net):
        """Cut name of a net that no combinational cell drives."""
        if net.startswith(("1'b", "1'h")):
            return "const:" + net[-1]
        if net in self.driver:
            name, pin = self.driver[net]
            master = self.cells[name][0]
            if sequential(master):
                return f"reg:{name}:{pin}"
            if master.startswith("TIELO"):
                return "const:0"
            if master.startswith("TIEHI"):
                return "const:1"
            return None
        if net in self.inputs:
            return "port:" + net
        return "open:" + net

    def endpoints(self):
        result = {}
        for name, (master, pins) in self.cells.items():
            if sequential(master):
                for pin, net in pins.items():
                    if not output_pin(master, pin) and pin != "CLK" and not (master.startswith("fakeram") and pin == "clk"):
                        result[f"{name}:{pin}"] = net
        for port in self.outputs:
            result["out:" + port] = port
        return result


def cut_verilog(netlist, module, leaves, endpoints, prefix):
    """A combinational module with the leaves as inputs and the endpoints as outputs."""
    ident = {leaf: "p%d" % number for number, leaf in enumerate(leaves)}
    ident.update({"end:" + end: "p%d" % (len(leaves) + number) for number, end in enumerate(endpoints)})

    def port_name(text):
        if text not in ident:
            sys.exit(f"eco_cones: {text} is neither a leaf nor an endpoint of both netlists")
        return ident[text]

    lines = []
    wires = {}
    ends = netlist.endpoints()

    def net_name(net):
        leaf = netlist.leaf(net)
        if leaf is None:
            if net not in wires:
                wires[net] = "%s%d" % (prefix, len(wires))
            return wires[net]
        if leaf.startswith("const:"):
            return "1'b" + leaf[-1]
        return port_name(leaf)

    body = []
    for name, (master, pins) in netlist.cells.items():
        if sequential(master) or master.startswith(("TIELO", "TIEHI")):
            continue
        connections = ", ".join(f".{pin}({net_name(net)})" for pin, net in sorted(pins.items()))
        body.append(f"  {master} c{len(body)} ({connections});")
    for endpoint in endpoints:
        body.append(f"  assign {port_name('end:' + endpoint)} = {net_name(ends[endpoint])};")
    inputs = [ident[leaf] for leaf in leaves]
    outputs = [ident["end:" + endpoint] for endpoint in endpoints]
    lines.append(f"module {module} ({', '.join(inputs + outputs)});")
    lines += [f"  input {name};" for name in inputs]
    lines += [f"  output {name};" for name in outputs]
    lines += [f"  wire {name};" for name in sorted(wires.values())]
    lines += body
    lines.append("endmodule")
    return "\n".join(lines) + "\n", ident


def changed_endpoints(old, new, libraries, work):
    """Endpoints of both netlists whose logic the formal check can't prove equal."""
    old_ends = old.endpoints()
    new_ends = new.endpoints()
    common = sorted(set(old_ends) & set(new_ends))

    def leaves_of(netlist):
        found = set()
        for name, (master, pins) in netlist.cells.items():
            for pin, net in pins.items():
                if not output_pin(master, pin):
                    leaf = netlist.leaf(net)
                    if leaf and not leaf.startswith("const:"):
                        found.add(leaf)
        ends = netlist.endpoints()
        for endpoint in common:
            leaf = netlist.leaf(ends[endpoint])
            if leaf and not leaf.startswith("const:"):
                found.add(leaf)
        return found

    leaves = sorted(leaves_of(old) | leaves_of(new))
    os.makedirs(work, exist_ok=True)
    gold, gold_ports = cut_verilog(old, "gold", leaves, common, "g_")
    gate, gate_ports = cut_verilog(new, "gate", leaves, common, "n_")
    if gold_ports != gate_ports:
        sys.exit("eco_cones: the two cuts name their ports differently")
    # One miter over both cuts, an output per endpoint, reduced by SAT sweeping: an output that
    # becomes constant 0 is proved equal, every other one counts as changed.
    outputs = [gold_ports["end:" + end] for end in common]
    inputs = [gold_ports[leaf] for leaf in leaves]
    miter = ["module miter (%s);" % ", ".join(inputs + ["d%d" % number for number in range(len(outputs))])]
    miter += [f"  input {name};" for name in inputs]
    miter += [f"  output d{number};" for number in range(len(outputs))]
    miter += [f"  wire g_{name}, n_{name};" for name in outputs]
    for module, side in (("gold", "g_"), ("gate", "n_")):
        connections = [f".{name}({name})" for name in inputs] + [f".{name}({side}{name})" for name in outputs]
        miter.append(f"  {module} u_{module} ({', '.join(connections)});")
    miter += [f"  assign d{number} = g_{name} ^ n_{name};" for number, name in enumerate(outputs)]
    miter.append("endmodule")
    open(os.path.join(work, "cut.v"), "w").write(gold + gate + "\n".join(miter) + "\n")
    script = [f"read_liberty -ignore_miss_func {lib}" for lib in libraries]
    script += ["read_verilog cut.v", "hierarchy -top miter", "flatten", "opt_clean", "techmap", "opt -fast",
               "aigmap", "opt_clean", "write_aiger -symbols miter.aig"]
    open(os.path.join(work, "miter.ys"), "w").write("\n".join(script) + "\n")
    environment = dict(os.environ, TMPDIR="/tmp")
    status = subprocess.run(["yosys", "-q", "-l", "miter.log", "-s", "miter.ys"], cwd=work, env=environment,
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if status.returncode != 0 or not os.path.exists(os.path.join(work, "miter.aig")):
        sys.exit(f"eco_cones: the miter was not written (exit {status.returncode}), see {work}/miter.log")
    status = subprocess.run(["yosys-abc", "-c", "read miter.aig; strash; dc2; fraig -C 100000; write_aiger swept.aig"], cwd=work,
                            env=environment, stdout=open(os.path.join(work, "abc.log"), "w"), stderr=subprocess.STDOUT)
    if status.returncode != 0 or not os.path.exists(os.path.join(work, "swept.aig")):
        sys.exit(f"eco_cones: SAT sweeping failed (exit {status.returncode}), see {work}/abc.log")
    lines = open(os.path.join(work, "swept.aig"), "rb").read().split(b"\n")
    header = lines[0].split()
    if header[0] != b"aig" or int(header[3]) != 0 or int(header[4]) != len(outputs):
        sys.exit(f"eco_cones: unexpected header in {work}/swept.aig: {lines[0][:60]}")
    literals = [int(line) for line in lines[1:1 + len(outputs)]]
    order = output_symbols(os.path.join(work, "miter.aig"))
    if sorted(order.values()) != list(range(len(outputs))):
        sys.exit(f"eco_cones: the symbols of {work}/miter.aig do not name every output once")
    changed = sorted(common[order[index]] for index, literal in enumerate(literals) if literal != 0)
    return changed, len(common)


def output_symbols(path):
    """Output index to miter output number, from a binary AIGER file's symbol table."""
    data = open(path, "rb").read()
    end = data.index(b"\n")
    _, _, inputs, latches, outputs, ands = data[:end].split()[:6]
    position = end + 1
    for _ in range(int(latches) + int(outputs)):
        position = data.index(b"\n", position) + 1
    for _ in range(2 * int(ands)):
        while data[position] & 0x80:
            position += 1
        position += 1
    order = {}
    for line in data[position:].split(b"\n"):
        if line.startswith(b"c"):
            break
        if line.startswith(b"o"):
            index, name = line[1:].split(b" ", 1)
            order[int(index)] = int(name[1:])
    return order


def tcl_list(items):
    def word(text):
        return "{" + text + "}"
    return " \\\n    ".join("{" + " ".join(word(part) for part in item) + "}" for item in items)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="netlist that the routed layout was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files with the cells' functions")
    parser.add_argument("--prefix", default="eco1_", help="prefix of new cell and net names")
    parser.add_argument("--scan-map", default="", help="OLD:NEW flop masters, as the scan swap uses")
    parser.add_argument("--work", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    old = Netlist(args.old)
    new = Netlist(args.new)
    changed, compared = changed_endpoints(old, new, args.lib, args.work)
    new_ends = new.endpoints()
    added_flops = sorted(name for name, (master, _) in new.cells.items() if sequential(master) and name not in old.cells)
    removed_flops = sorted(name for name, (master, _) in old.cells.items() if sequential(master) and name not in new.cells)
    if removed_flops:
        sys.exit(f"eco_cones: registers removed by the change, which the stage does not handle: {removed_flops[:5]}")
    added_ends = sorted(end for end in new_ends if end.split(":")[0] in added_flops)
    for end in changed + added_ends:
        if end.startswith("out:"):
            sys.exit(f"eco_cones: the change reaches output port {end[4:]}, which the stage does not handle")

    # Cones of the new netlist behind every changed and added endpoint
    cells = {}
    stack = [new_ends[end] for end in changed + added_ends]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if new.leaf(net) is not None:
            continue
        name, _ = new.driver[net]
        master, pins = new.cells[name]
        cells[name] = (master, pins)
        for pin, input_net in pins.items():
            if not output_pin(master, pin):
                stack.append(input_net)

    def reference(net):
        leaf = new.leaf(net)
        if leaf is None:
            return "new:" + args.prefix + net
        if leaf.startswith("reg:"):
            _, name, pin = leaf.split(":")
            if name in added_flops:
                return "new:" + args.prefix + net
        if leaf.startswith("open:"):
            sys.exit(f"eco_cones: net {net} of the new netlist has no driver")
        return leaf

    scan_map = dict(pair.split(":") for pair in args.scan_map.split())
    nets = set()
    cell_list = []
    pin_list = []
    for name in sorted(cells):
        master, pins = cells[name]
        cell_list.append((args.prefix + name, master))
        for pin, net in sorted(pins.items()):
            ref = reference(net)
            if ref.startswith("new:"):
                nets.add(ref[4:])
            pin_list.append((args.prefix + name, pin, ref))

    flop_list = []
    for name in added_flops:
        master, pins = new.cells[name]
        base = master.split("_ASAP7")[0]
        scan_master = master.replace(base, scan_map[base]) if base in scan_map else master
        clock_net = pins.get("CLK", "")
        twins = sorted(other for other, (other_master, other_pins) in new.cells.items()
                       if sequential(other_master) and other not in added_flops and other_pins.get("CLK") == clock_net)
        if not twins:
            sys.exit(f"eco_cones: new register {name} shares its clock with no existing register")
        flop_list.append((name, scan_master, " ".join(twins)))
        for pin, net in sorted(pins.items()):
            if pin == "CLK":
                continue
            ref = reference(net)
            if ref.startswith("new:"):
                nets.add(ref[4:])
            pin_list.append((name, pin, ref))

    endpoint_list = []
    for end in changed:
        name, pin = end.split(":")
        ref = reference(new_ends[end])
        if ref.startswith("new:"):
            nets.add(ref[4:])
        endpoint_list.append((name, pin, ref))

    with open(args.tcl, "w") as out:
        out.write("# Generated by scripts/eco_cones.py from the two synthesized netlists. Do not edit.\n")
        out.write(f"set eco_cells {{\n    {tcl_list(cell_list)}\n}}\n")
        out.write(f"set eco_nets {{\n    {tcl_list([(net,) for net in sorted(nets)])}\n}}\n")
        out.write(f"set eco_flops {{\n    {tcl_list(flop_list)}\n}}\n")
        out.write(f"set eco_pins {{\n    {tcl_list(pin_list)}\n}}\n")
        out.write(f"set eco_endpoints {{\n    {tcl_list(endpoint_list)}\n}}\n")

    masters = defaultdict(int)
    for _, master in cell_list:
        masters[master.split("_ASAP7")[0]] += 1
    with open(args.summary, "w") as out:
        out.write(f"endpoints compared\t{compared}\n")
        out.write(f"endpoints changed\t{len(changed)}\n")
        out.write(f"registers added\t{len(added_flops)}\n")
        out.write(f"cone cells\t{len(cell_list)}\n")
        out.write(f"cone nets\t{len(nets)}\n")
        for end in changed:
            out.write(f"changed\t{end}\n")
        for name in added_flops:
            out.write(f"added\t{name}\n")
    print(f"eco_cones: {compared} endpoints compared, {len(changed)} changed, {len(added_flops)} registers added, "
          f"{len(cell_list)} cone cells")


if __name__ == "__main__":
    main()
