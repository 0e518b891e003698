#!/usr/bin/env python3
"""Metal-only patch of a routed layout: the changed endpoints' new logic on its spare gates.

Each changed endpoint's function, taken from the new synthesized netlist over the registers and
ports of the routed netlist, is decomposed into two-input steps over nets that the routed netlist
already has (found by simulation), mapped onto the spare gates' functions, and each gate is given
the nearest free spare of its master. The patched routed netlist is then proved equal to the new
netlist at every common endpoint by SAT sweeping, and the script writes the connections as Tcl
for the layout's ECO stage, with a table of the gates and spares.
"""

import argparse
import gzip
import heapq
import math
import re
import sys
from collections import defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import eco_cones  # noqa: E402



def liberty_functions(paths):
    """Output pin functions of every combinational cell, as Python expressions on the input pins."""
    functions = {}
    for path in paths:
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            cell = match.group(1)
            body = text[match.end():text.find("\n  cell (", match.end())]
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*output\s*;[^{}]*?function\s*:\s*\"([^\"]+)\"", body, re.S):
                expression = pin.group(2).replace("!", "~").replace("*", "&").replace("+", "|")
                functions.setdefault(cell, {})[pin.group(1)] = expression
    return functions


def def_places(path):
    """Cell origins and port places of a DEF, in um."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        places[match.group(1).replace("\\", "")] = (int(match.group(3)) / units, int(match.group(4)) / units)
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for match in re.finditer(r"-\s+(\S+)\s+\+\s+NET[^;]*?\+\s+PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        places["port:" + match.group(1).replace("\\", "")] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return places


class Bdd:
    """Reduced ordered decision diagrams over numbered variables, with the node table shared."""

    def __init__(self):
        self.nodes = [(None, 0, 0), (None, 1, 1)]
        self.unique = {}
        self.cache = {}
        self.weights = {0: 0.0, 1: 1.0}

    def node(self, variable, low, high):
        if low == high:
            return low
        key = (variable, low, high)
        if key not in self.unique:
            self.unique[key] = len(self.nodes)
            self.nodes.append(key)
        return self.unique[key]

    def variable(self, number):
        return self.node(number, 0, 1)

    def ite(self, f, g, h):
        if f == 1:
            return g
        if f == 0:
            return h
        if g == h:
            return g
        if g == 1 and h == 0:
            return f
        key = (f, g, h)
        if key in self.cache:
            return self.cache[key]
        top = min(self.nodes[x][0] for x in (f, g, h) if x > 1)

        def branch(x, side):
            if x > 1 and self.nodes[x][0] == top:
                return self.nodes[x][1 + side]
            return x
        low = self.ite(branch(f, 0), branch(g, 0), branch(h, 0))
        high = self.ite(branch(f, 1), branch(g, 1), branch(h, 1))
        result = self.node(top, low, high)
        self.cache[key] = result
        return result

    def weight(self, f):
        """Share of all assignments that satisfy f."""
        if f not in self.weights:
            _, low, high = self.nodes[f]
            self.weights[f] = (self.weight(low) + self.weight(high)) / 2
        return self.weights[f]


class Function:
    """A diagram with the operators of the Liberty expressions."""
    bdd = None

    def __init__(self, node):
        self.node = node

    def __and__(self, other):
        return Function(self.bdd.ite(self.node, other.node, 0))

    def __or__(self, other):
        return Function(self.bdd.ite(self.node, 1, other.node))

    def __xor__(self, other):
        return Function(self.bdd.ite(self.node, self.bdd.ite(other.node, 0, 1), other.node))

    def __invert__(self):
        return Function(self.bdd.ite(self.node, 0, 1))

    def __eq__(self, other):
        return self.node == other.node

    def __hash__(self):
        return self.node

    def any(self):
        return self.node != 0


def simulate(netlist, functions, leaf_values, wanted_cells):
    """Values of the outputs of wanted_cells, in topological order from the leaves."""
    values = dict(leaf_values)
    ones, zeros = Function(1), Function(0)
    pending = list(wanted_cells)
    done = set()
    while pending:
        progress = []
        for name in pending:
            master, pins = netlist.cells[name]
            inputs = {pin: net for pin, net in pins.items() if not eco_cones.output_pin(master, pin)}
            if all(net in values or net.startswith("1'b") for net in inputs.values()):
                scope = {pin: (ones if net == "1'b1" else zeros) if net.startswith("1'b") else values[net] for pin, net in inputs.items()}
                for pin, expression in functions[master].items():
                    if pin in pins:
                        values[pins[pin]] = eval(expression, {}, scope)
                progress.append(name)
        if not progress:
            sys.exit(f"eco_spare_map: {len(pending)} cells can't be ordered from the leaves (a loop?)")
        done.update(progress)
        pending = [name for name in pending if name not in done]
    return values


def cone_cells(netlist, net, stop):
    cells, stack, seen = [], [net], set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if stop(net):
            continue
        name, _ = netlist.driver[net]
        master, pins = netlist.cells[name]
        cells.append(name)
        stack += [input_net for pin, input_net in pins.items() if not eco_cones.output_pin(master, pin)]
    return cells


# Spares that serve as a NAND2 with their other inputs left on the tie: AOI22 with B1 and B2 low,
# OAI22 with A2 and B2 low
SUBSTITUTES = {"NAND2": [("NAND2", None), ("AOI22", ["A1", "A2"]), ("OAI22", ["A1", "B1"])]}


class Literal:
    def __init__(self, net, negated, value):
        self.net, self.negated, self.value = net, negated, value

    def __repr__(self):
        return ("!" if self.negated else "") + self.net


def hoist(chain):
    """and(a, or(b, rest)) is or(b, and(a, rest)) where b implies a: the OR then joins last."""
    while chain[0] == "and" and chain[2][0] == "or":
        a, (_, b, rest) = chain[1], chain[2]
        if (b.value & ~a.value).any():
            break
        chain = ("or", b, ("and", a, rest))
    return chain


def weight(function):
    return Function.bdd.weight(function.node)


def decompose(target, care, literals, depth=0):
    """A chain of AND and OR steps, each with one literal, that equals target wherever care is 1."""
    if depth > 40:
        sys.exit("eco_spare_map: the decomposition did not end in 40 steps")
    if not (target & care).any():
        return ("const", 0)
    if not (~target & care).any():
        return ("const", 1)
    for literal in literals:
        if not ((literal.value ^ target) & care).any():
            return ("literal", literal)
    best, best_cover = None, 0
    for literal in literals:
        if not (target & ~literal.value & care).any():
            cover = weight(~literal.value & care & ~target) - (1e-9 if literal.negated else 0)
            if cover > best_cover:
                best, best_cover = ("and", literal), cover
        if not (literal.value & ~target & care).any():
            cover = weight(literal.value & care & target) - (1e-9 if literal.negated else 0)
            if cover > best_cover:
                best, best_cover = ("or", literal), cover
    if best is None:
        sys.exit("eco_spare_map: no AND or OR step with an existing net narrows the function")
    kind, literal = best
    child_care = care & literal.value if kind == "and" else care & ~literal.value
    return (kind, literal, decompose(target, child_care, literals, depth + 1))


class Mapper:
    """Two-input spare gates for a decomposition chain, choosing each step's output polarity."""

    # (step, output positive, inputs positive): gate
    GATES = {("and", True, True): "AND2", ("and", True, False): "NOR2", ("and", False, True): "NAND2",
             ("and", False, False): "OR2", ("or", True, True): "OR2", ("or", True, False): "NAND2",
             ("or", False, True): "NOR2", ("or", False, False): "AND2"}

    # Estimated delays of a spare gate and an inverter with their wires (ps), to order the tree
    GATE_PS = 60.0
    INV_PS = 35.0

    def __init__(self, complements, arrival):
        self.complements = complements
        self.arrival = dict(arrival)
        self.gates = []
        self.costs = {}

    def literal(self, literal, positive):
        want_plain = positive != literal.negated
        if want_plain:
            return literal.net, 0
        if literal.net in self.complements:
            return self.complements[literal.net], 0
        return None, 1

    def cost(self, node, positive):
        key = (id(node), positive)
        if key not in self.costs:
            self.costs[key] = self.step_cost(node, positive)
        return self.costs[key]

    def step_cost(self, node, positive):
        kind = node[0]
        if kind == "literal":
            return self.literal(node[1], positive)[1]
        if kind == "const":
            sys.exit("eco_spare_map: a constant inside the chain")
        _, literal, child = node
        options = []
        for (gate_kind, output, inputs), master in self.GATES.items():
            if gate_kind == kind and output == positive:
                options.append(self.gate_cost(master) + self.literal(literal, inputs)[1] + self.cost(child, inputs))
        return min(options)

    def build(self, node, positive):
        kind = node[0]
        if kind == "literal":
            net, extra = self.literal(node[1], positive)
            if extra:
                return self.gate("INV", [node[1].net])
            return net
        _, literal, child = node
        choices = []
        for (gate_kind, output, inputs), master in self.GATES.items():
            if gate_kind == kind and output == positive:
                choices.append((self.gate_cost(master) + self.literal(literal, inputs)[1] + self.cost(child, inputs), master, inputs))
        _, master, inputs = min(choices)
        literal_node = ("literal", literal)
        return self.gate(master, [self.build(literal_node, inputs), self.build(child, inputs)])

    # Balanced trees of NAND2 and NOR2 for each run of like steps, since a chain of two-input gates
    # hopping between groups missed setup by 430 ps at SS (run r11's second layout).
    def build_tree(self, chain):
        net, positive = self.group(chain)
        if positive:
            return net
        # The root's complement: a NAND2 or NOR2 that drives nothing else becomes an AND2 or OR2
        root = next((gate for gate in self.gates if gate["output"] == net), None)
        if root and root["function"] in ("NAND2", "NOR2") and \
                not any(net in gate["inputs"] for gate in self.gates if gate is not root):
            root["function"] = {"NAND2": "AND2", "NOR2": "OR2"}[root["function"]]
            return net
        return self.gate("INV", [net])

    def group(self, node):
        """Builds node, returning its net and whether the net carries the node's value or its complement."""
        kind = node[0]
        if kind == "literal":
            literal = node[1]
            if literal.negated and literal.net in self.complements:
                return self.complements[literal.net], True
            return literal.net, not literal.negated
        items = []
        while node[0] == kind:
            items.append(("literal", node[1]))
            node = node[2]
        items.append(node)
        built = [self.group(item) for item in items]
        if kind == "or":
            # a | b = !(!a & !b): the same tree over the complements, and the output complemented
            net, positive = self.and_tree([(net, not positive) for net, positive in built])
            return net, not positive
        return self.and_tree(built)

    def and_tree(self, items):
        """AND of items, each a net with the polarity it carries; returns the net and its polarity.

        The two earliest items are joined first, so that the latest input meets the fewest gates.
        """
        queue = [(self.arrival.get(net, 0.0), number, net, positive) for number, (net, positive) in enumerate(items)]
        heapq.heapify(queue)
        order = len(queue)
        while len(queue) > 1:
            first = heapq.heappop(queue)
            second = heapq.heappop(queue)
            if first[3] != second[3]:
                net = self.gate("INV", [first[2]])
                self.arrival[net] = first[0] + self.INV_PS
                first = (self.arrival[net], first[1], net, not first[3])
            net = self.gate("NAND2" if first[3] else "NOR2", [first[2], second[2]])
            self.arrival[net] = max(first[0], second[0]) + self.GATE_PS
            order += 1
            heapq.heappush(queue, (self.arrival[net], order, net, not first[3]))
        return queue[0][2], queue[0][3]

    # A group has two NAND2 and two NOR2 spares but one AND2 and one OR2
    @staticmethod
    def gate_cost(master):
        return 1.0 if master in ("NAND2", "NOR2") else 1.1

    def gate(self, function, inputs):
        output = f"gate{len(self.gates)}"
        self.gates.append({"function": function, "inputs": inputs, "output": output})
        return output


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="synthesized netlist of the routed layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed layout")
    parser.add_argument("--spares", required=True, help="spare report of the layout")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--spare-cells", required=True, help="FUNCTION:MASTER pairs of the spare gates")
    parser.add_argument("--prefix", default="eco2_")
    parser.add_argument("--slack", help="worst setup slack of each net's driver (ps), from the routed layout")
    parser.add_argument("--min-slack", type=float, default=0.0,
                        help="nets with less slack than this (ps) take no new pin, so the ECO slows no start path")
    parser.add_argument("--tap-reach", type=float, default=10.0,
                        help="a gate farther than this from an existing net's driver (um) takes the net through a spare buffer")
    parser.add_argument("--no-proof", action="store_true", help="skip the SAT proof, while working")
    parser.add_argument("--changed", nargs="*", help="the changed endpoints, when already known")
    parser.add_argument("--exclude", nargs="*", default=[], help="spare cells left out of the choice")
    parser.add_argument("--inserted", nargs="*", default=[], help="endpoints that the layout inserted (scan), as regular expressions")
    parser.add_argument("--work", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    old = eco_cones.Netlist(args.old)
    new = eco_cones.Netlist(args.new)
    routed = eco_cones.Netlist(args.routed)
    functions = liberty_functions(args.lib)
    places = def_places(args.def_file)
    spare_master = dict(pair.split(":") for pair in args.spare_cells.split())
    slack = {}
    arrival = {}
    if args.slack:
        for line in open(args.slack).read().splitlines()[1:]:
            net, value, latest = line.split("\t")
            slack[net] = float(value)
            arrival[net] = float(latest)
        if not slack:
            sys.exit(f"eco_spare_map: no slack in {args.slack}")

    if args.changed:
        changed, compared = sorted(args.changed), 0
    else:
        changed, compared = eco_cones.changed_endpoints(old, new, args.lib, args.work + "/changed")
    print(f"eco_spare_map: {compared} endpoints compared, {len(changed)} changed: {' '.join(changed)}")
    if not changed:
        sys.exit("eco_spare_map: no endpoint changed")
    added = [name for name, (master, _) in new.cells.items() if eco_cones.sequential(master) and name not in old.cells]
    if added:
        sys.exit(f"eco_spare_map: the change adds registers ({added[:3]}), which a metal-only patch does not place")

    # Spares that are free: every input on the group's tie
    spares = []
    for line in open(args.spares).read().splitlines()[1:]:
        group, region, part, cell, master = line.split("\t")[:5]
        if part != "gates" or master.startswith("TIE") or cell in args.exclude:
            continue
        if cell not in routed.cells:
            sys.exit(f"eco_spare_map: spare {cell} is not in the routed netlist")
        pins = routed.cells[cell][1]
        ties = {net for pin, net in pins.items() if not eco_cones.output_pin(master, pin)}
        if any(routed.leaf(net) != "const:0" for net in ties):
            continue
        spares.append({"cell": cell, "master": master, "group": group, "region": region, "place": places[cell],
                       "tie": sorted(ties)})
    used = set()

    tap = Taps(spares, used, spare_master, args.prefix, connections := [], table := [], routed)
    routed_ends = routed.endpoints()
    trees = []
    new_ends = new.endpoints()
    for endpoint in changed:
        instance, pin = endpoint.split(":")
        if endpoint not in routed_ends:
            sys.exit(f"eco_spare_map: endpoint {endpoint} is not in the routed netlist")

        # The new function over the leaves, with the routed netlist's names for them
        cells = cone_cells(new, new_ends[endpoint], lambda net: new.leaf(net) is not None)
        leaves = sorted({new.leaf(net) for name in cells for p, net in new.cells[name][1].items()
                         if not eco_cones.output_pin(new.cells[name][0], p) and new.leaf(net) is not None} |
                        ({new.leaf(new_ends[endpoint])} if new.leaf(new_ends[endpoint]) else set()))
        leaves = [leaf for leaf in leaves if not leaf.startswith("const:")]
        routed_leaf_net = {}
        for leaf in leaves:
            if leaf.startswith("reg:"):
                _, register, register_pin = leaf.split(":")
                if register not in routed.cells or register_pin not in routed.cells[register][1]:
                    sys.exit(f"eco_spare_map: leaf {leaf} has no twin in the routed netlist")
                routed_leaf_net[leaf] = routed.cells[register][1][register_pin]
            elif leaf.startswith("port:"):
                routed_leaf_net[leaf] = leaf[5:]
            else:
                sys.exit(f"eco_spare_map: leaf {leaf} of {endpoint} is neither a register nor a port")
        Function.bdd = Bdd()
        variables = {leaf: Function(Function.bdd.variable(number)) for number, leaf in enumerate(leaves)}
        leaf_values = {}
        for name in cells:
            for p, net in new.cells[name][1].items():
                leaf = new.leaf(net)
                if leaf is None or net.startswith("1'b"):
                    continue
                leaf_values[net] = Function(int(leaf[-1])) if leaf.startswith("const:") else variables[leaf]
        new_values = simulate(new, functions, leaf_values, cells)
        target = new_values[new_ends[endpoint]]

        # Nets of the routed netlist over the same leaves: every cell whose inputs all are such nets
        fanout = defaultdict(list)
        for name, (master, pins) in routed.cells.items():
            if eco_cones.sequential(master) or name.startswith("spare_"):
                continue
            for p, net in pins.items():
                if not eco_cones.output_pin(master, p):
                    fanout[net].append(name)
        known = {routed_leaf_net[leaf]: variables[leaf] for leaf in leaves}
        inside = set(known)
        order = []
        ordered = set()
        queue = list(inside)
        while queue:
            net = queue.pop()
            for name in fanout.get(net, []):
                if name in ordered:
                    continue
                master, pins = routed.cells[name]
                inputs = [n for p, n in pins.items() if not eco_cones.output_pin(master, p)]
                if master.startswith(("TIE",)) or master not in functions:
                    continue
                if all(n in inside or n.startswith("1'b") for n in inputs):
                    order.append(name)
                    ordered.add(name)
                    for p, n in pins.items():
                        if eco_cones.output_pin(master, p) and n not in inside:
                            inside.add(n)
                            queue.append(n)
        values = simulate(routed, functions, known, order)
        divisors = {net: value for net, value in values.items() if net in inside}
        # Of the nets that carry one function, the one whose driver is nearest the endpoint's register
        # takes the new pins, then the earliest, then the strongest: the root of the core reset's buffer
        # tree, 110 um away, gave a shift-mode path from the reset port 72 ps too long (run r11).
        end_x, end_y = places[instance]

        def reach(net):
            x, y = net_place(routed, places, net)
            return round(math.hypot(x - end_x, y - end_y) / 10.0)
        by_value = {}
        for net in sorted((net for net in divisors if slack.get(net, math.inf) >= args.min_slack),
                          key=lambda net: (reach(net), arrival.get(net, 0.0), -drive(routed, net), load_count(routed, net), net)):
            by_value.setdefault(divisors[net].node, net)
        complements = {}
        for net, value in divisors.items():
            twin = by_value.get((~value).node)
            if twin:
                complements[net] = twin
        literals = []
        for value_bytes, net in sorted(by_value.items(), key=lambda item: item[1]):
            if slack.get(net, math.inf) < args.min_slack:
                continue
            literals.append(Literal(net, False, divisors[net]))
            literals.append(Literal(net, True, ~divisors[net]))

        chain = hoist(decompose(target, Function(1), literals))
        mapper = Mapper(complements, arrival)
        if chain[0] == "const":
            sys.exit(f"eco_spare_map: {endpoint} becomes a constant, which takes a tie and no gate")
        output = mapper.build_tree(chain)
        mapped = dict(divisors)
        for gate in mapper.gates:
            a = [mapped[net] for net in gate["inputs"]]
            mapped[gate["output"]] = {"INV": lambda x: ~x[0], "AND2": lambda x: x[0] & x[1], "OR2": lambda x: x[0] | x[1],
                                      "NAND2": lambda x: ~(x[0] & x[1]), "NOR2": lambda x: ~(x[0] | x[1])}[gate["function"]](a)
        if mapped[output] != target:
            sys.exit(f"eco_spare_map: the mapped gates of {endpoint} differ from its function")
        print(f"eco_spare_map: {endpoint}: {len(divisors)} nets over its {len(leaves)} leaves, "
              f"{len(mapper.gates)} gates, chain {describe(chain)}")

        trees.append((endpoint, instance, pin, mapper, output))

    # Spares for the gates of every tree, the roots first and then level by level towards the
    # inputs, each nearest to its endpoint's register: the gates after the latest input then stand
    # closest to the register, and the tree's own nets stay short. Inputs from far drivers come
    # through spare buffers beside those drivers.
    ranked = []
    for number, (endpoint, instance, pin, mapper, output) in enumerate(trees):
        level = {output: 0}
        for gate in reversed(mapper.gates):
            for net in gate["inputs"]:
                level[net] = min(level.get(net, 99), level.get(gate["output"], 99) + 1)
        for gate in mapper.gates:
            ranked.append((level.get(gate["output"], 99), number, gate["output"], gate, instance))
    names = {}
    for _, number, _, gate, instance in sorted(ranked, key=lambda item: item[:3]):
        x, y = places[instance]
        forms = [(function, pins) for function, pins in SUBSTITUTES.get(gate["function"], [(gate["function"], None)])
                 if function in spare_master]
        free = [(spare, pins) for function, pins in forms for spare in spares
                if spare["cell"] not in used and spare["master"] == spare_master[function]]
        if not free:
            sys.exit(f"eco_spare_map: no free spare for a {gate['function']} is left for {instance}")
        spare, pins = min(free, key=lambda item: (round(math.hypot(item[0]["place"][0] - x, item[0]["place"][1] - y), 1),
                                                   item[1] is not None))
        used.add(spare["cell"])
        gate["pins"] = pins
        gate["spare"] = spare
        names[(number, gate["output"])] = f"{args.prefix}{instance.split('.')[-1].split('$')[0]}_{gate['output']}".replace("[", "_").replace("]", "")

    for number, (endpoint, instance, pin, mapper, output) in enumerate(trees):
        local = {net: name for (tree, net), name in names.items() if tree == number}
        for gate in mapper.gates:
            spare = gate["spare"]
            master = spare["master"]
            input_pins = gate["pins"] or sorted(p for p in routed.cells[spare["cell"]][1] if not eco_cones.output_pin(master, p))
            if len(input_pins) != len(gate["inputs"]):
                sys.exit(f"eco_spare_map: spare {spare['cell']} has pins {input_pins} for {len(gate['inputs'])} inputs")
            nets = []
            for net in gate["inputs"]:
                if net in local:
                    nets.append(local[net])
                    continue
                driver = net_place(routed, places, net)
                if math.hypot(driver[0] - spare["place"][0], driver[1] - spare["place"][1]) > args.tap_reach:
                    net = tap.net(net, driver)
                nets.append(net)
            output_pin = [p for p in routed.cells[spare["cell"]][1] if eco_cones.output_pin(master, p)]
            output_pin = output_pin[0] if output_pin else "Y"
            connections.append((spare["cell"], list(zip(input_pins, nets)) + [(output_pin, local[gate["output"]])]))
            loads = [local[other["output"]] for other in mapper.gates if gate["output"] in other["inputs"]]
            table.append({"endpoint": endpoint, "gate": local[gate["output"]], "function": gate["function"],
                          "spare": spare["cell"], "group": spare["group"], "region": spare["region"],
                          "x": spare["place"][0], "y": spare["place"][1], "inputs": nets,
                          "load": loads[0] if loads else f"{instance}/{pin}"})
        connections.append((instance, [(pin, local.get(output, output))]))

    # The patched routed netlist must equal the new netlist at every common endpoint
    for cell, pins in connections:
        master, old_pins = routed.cells[cell]
        for p, net in pins:
            old_pins[p] = net
    routed.driver = {}
    for name, (master, pins) in routed.cells.items():
        for p, net in pins.items():
            if eco_cones.output_pin(master, p):
                routed.driver[net] = (name, p)
    if args.no_proof:
        print("eco_spare_map: not proved (--no-proof)")
        left, proved = [], 0
    else:
        left, proved = eco_cones.changed_endpoints(routed, new, args.lib, args.work + "/proof")
    left = [end for end in left if not any(re.fullmatch(pattern, end) for pattern in args.inserted)]
    if left:
        sys.exit(f"eco_spare_map: the patched routed netlist differs from the new one at {len(left)} endpoints: {left[:4]}")
    print(f"eco_spare_map: the patched routed netlist equals the new netlist at all {proved} common endpoints")

    with open(args.tcl, "w") as out:
        out.write("# Generated by scripts/eco_spare_map.py from the routed and the two synthesized netlists. Do not edit.\n")
        out.write("set eco_connections {\n")
        for cell, pins in connections:
            out.write("    {{%s} {%s}}\n" % (cell, " ".join("{%s {%s}}" % (p, net) for p, net in pins)))
        out.write("}\n")
        out.write("set eco_spares_used {%s}\n" % " ".join("{%s}" % row["spare"] for row in table))
    with open(args.table, "w") as out:
        out.write("endpoint\tgate\tfunction\tspare\tgroup\tregion\tx_um\ty_um\tinputs\tload\n")
        for row in table:
            out.write(f"{row['endpoint']}\t{row['gate']}\t{row['function']}\t{row['spare']}\t{row['group']}\t{row['region']}\t"
                      f"{row['x']:.3f}\t{row['y']:.3f}\t{' '.join(row['inputs'])}\t{row['load']}\n")
    print(f"eco_spare_map: {len(table)} spare gates for {len(changed)} endpoints")


class Taps:
    """Spare buffers that take a far gate's pin off an existing net, each beside the net's driver."""

    def __init__(self, spares, used, masters, prefix, connections, table, netlist):
        self.spares, self.used, self.masters, self.prefix = spares, used, masters, prefix
        self.connections, self.table, self.netlist = connections, table, netlist
        self.nets = {}

    def free(self, master):
        return [spare for spare in self.spares if spare["cell"] not in self.used and spare["master"] == master]

    def net(self, net, place):
        if net in self.nets:
            return self.nets[net]

        def distance(spare):
            return math.hypot(spare["place"][0] - place[0], spare["place"][1] - place[1])
        buffers = sorted(self.free(self.masters["BUF"]) + self.free(self.masters["XOR2"]), key=distance)
        inverters = defaultdict(list)
        for spare in self.free(self.masters["INV"]):
            inverters[(spare["region"], spare["group"])].append(spare)
        pairs = sorted((pair[:2] for pair in inverters.values() if len(pair) >= 2), key=lambda pair: distance(pair[0]))
        if not buffers and not pairs:
            sys.exit(f"eco_spare_map: no spare buffer or inverter pair is left for a tap of {net}")
        name = self.prefix + re.sub(r"\W", "_", net).strip("_") + "_tap"
        if buffers and (not pairs or distance(buffers[0]) <= distance(pairs[0][0]) + 5.0):
            self.add(buffers[0], "BUF" if buffers[0]["master"] == self.masters["BUF"] else "XOR2", net, name, "taps of " + net)
        else:
            self.add(pairs[0][0], "INV", net, name + "n", name)
            self.add(pairs[0][1], "INV", name + "n", name, "taps of " + net)
        self.nets[net] = name
        return name

    def add(self, spare, function, source, output, load):
        self.used.add(spare["cell"])
        master = spare["master"]
        pins = self.netlist.cells[spare["cell"]][1]
        # An XOR2 buffers with its B input left on the tie
        input_pin = sorted(p for p in pins if not eco_cones.output_pin(master, p))[0]
        output_pin = [p for p in pins if eco_cones.output_pin(master, p)]
        self.connections.append((spare["cell"], [(input_pin, source), (output_pin[0] if output_pin else "Y", output)]))
        self.table.append({"endpoint": "tap", "gate": output, "function": function, "spare": spare["cell"],
                           "group": spare["group"], "region": spare["region"], "x": spare["place"][0],
                           "y": spare["place"][1], "inputs": [source], "load": load})


def drive(netlist, net):
    if net not in netlist.driver:
        return 0.0
    match = re.search(r"x(p?)(\d+)", netlist.cells[netlist.driver[net][0]][0].split("_ASAP7")[0])
    if not match:
        return 0.0
    return float("0." + match.group(2)) if match.group(1) else float(match.group(2))


def load_count(netlist, net):
    if not hasattr(netlist, "load_count"):
        netlist.load_count = defaultdict(int)
        for name, (master, pins) in netlist.cells.items():
            for p, other in pins.items():
                if not eco_cones.output_pin(master, p):
                    netlist.load_count[other] += 1
    return netlist.load_count[net]


def net_place(netlist, places, net):
    if net in netlist.driver:
        return places[netlist.driver[net][0]]
    if "port:" + net in places:
        return places["port:" + net]
    sys.exit(f"eco_spare_map: net {net} has neither a driver nor a port place")


def describe(chain):
    if chain[0] == "literal":
        return repr(chain[1])
    if chain[0] == "const":
        return str(chain[1])
    return f"{chain[0]}({chain[1]!r}, {describe(chain[2])})"


if __name__ == "__main__":
    main()
